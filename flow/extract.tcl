# extraction of a routed DEF with OpenROAD's extractor, the one that sign-off
# uses; the place-and-route tool's own extraction read the link_clk trunk up
# to 5 ps early at FF, which hid that much hold on the link inputs
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram7_256x256} {
    read_lef $platform/lef/$sram.lef
}
read_def $::env(PDET_EXTRACT_DEF)

# cut resistances from the platform's wire values, in kilohm there, which
# the extractor takes from the technology in ohm
set handle [open $platform/setRC.tcl]
set cuts 0
foreach {match layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (V[0-9]) -resistance (\S+)} [read $handle]] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
    incr cuts
}
close $handle
if {$cuts < 8} {
    error "found the resistance of $cuts cut layers in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(PDET_EXTRACT_SPEF)
