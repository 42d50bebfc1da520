VERSION 5.8 ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 12 ;
    - a NAND2x1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - b INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - c INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - d BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - e NOR2x1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - f NAND2x1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - g DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - h INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - i HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - j AOI21x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - t TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - m fakeram7_64x256 + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
