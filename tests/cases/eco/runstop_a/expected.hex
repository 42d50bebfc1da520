0000000a00000a72
0000000b00001f29
0001000900004b3b
0001000b00004630
