00090000000bf714
000a0000000c599a
000a0001000d30ec
000a0002000d4e6d
000a0003000d2947
000a0004000d577e
000a0005000d6098
000a0006000d6320
000a0007000d38d2
000a0008000d4ae7
000a0009000d5c35
000a000a000ce57b
000a000b000d1fb7
000a000c000d695c
000a000d000d31eb
000a000e000d4f2b
000a000f000d3645
000a0010000d272d
000a0011000d0ee6
000a0012000d5543
000a0013000d51c5
000a0014000d1106
000a0015000d3b19
000a0016000d6a76
000a0017000d2406
000a0018000d5777
000a0019000d63d3
000a001a000d0595
000a001b000d00da
000a001c000d4fd8
000a001d000d0761
000a001e000d5603
000a001f000d3ae1
000a0020000ce233
000a0021000d45f9
000a0022000d0aa1
000a0023000d1316
000a0024000d49f3
000a0025000d159f
000a0026000d1b50
000a0027000d35a9
000a0028000d0fa3
000a0029000d53a8
000a002a000d43ce
000a002b000d20d2
000a002c000d7ff9
000a002d000d1b01
000a002e000cfb0a
000a002f000d2cff
000a0030000d3d1e
000a0031000d2bc6
000a0032000d1f05
000a0033000d4aaf
000a0034000cf33d
000a0035000d3b9c
000a0036000d10c9
000a0037000d2d68
000a0038000d17ec
000a0039000d1ec5
000a003a000d2717
000a003b000d0f52
000a003c000d5396
000a003d000d2323
000a003e000d1d74
000a003f000ce439
000a0040000cefb5
000a0041000d8497
000a0042000cf427
000a0043000d2121
000a0044000d2015
000a0045000d027a
000a0046000d3e88
000a0047000cf9e7
000a0048000d51ff
000a0049000d3db4
000a004a000d56d1
000a004b000d3f4d
000a004c000d40db
000a004d000d547e
000a004e000d36ba
000a004f000d25f6
000a0050000d52dc
000a0051000d5bb0
000a0052000cf598
000a0053000d1322
000a0054000d2c18
000a0055000cfafe
000a0056000d1f97
000a0057000d5975
000a0058000d3089
000a0059000d7e2b
000a005a000d6c31
000a005b000d2db2
000a005c000d2afc
000a005d000d6fb6
000a005e000d1acc
000a005f000d2210
000a0060000d3303
000a0061000d3105
000a0062000d3948
000a0063000d1502
000a0064000cff8f
000a0065000d6ea9
000a0066000d74f9
000a0067000d1bd7
000a0068000d599c
000a0069000d64c3
000a006a000d32a3
000a006b000d2d8a
000a006c000d3b51
000a006d000d233f
000a006e000d3344
000a006f000d15e2
000a0070000d3906
000a0071000d352b
000a0072000d48e2
000a0073000d2a8d
000a0074000d46e0
000a0075000d27f7
000a0076000d10da
000a0077000d3980
000a0078000d09fa
000a0079000d3deb
000a007a000d37b4
000a007b000d2a3d
000a007c000d2121
000a007d000d15b3
000a007e000cf77d
000a007f000d1181
000a0080000d435f
000a0081000d3365
000a0082000d6d6c
000a0083000d3882
000a0084000d2901
000a0085000d2dfc
000a0086000cfc37
000a0087000d3e9d
000a0088000d2cc6
000a0089000d2a25
000a008a000d12c2
000a008b000d56da
000a008c000d4e97
000a008d000d2b86
000a008e000d54b6
000a008f000d5682
000a0090000d5637
000a0091000d55fa
000a0092000d85b2
000a0093000d4e65
000a0094000d3026
000a0095000d6387
000a0096000cfdea
000a0097000d6646
000a0098000d4d24
000a0099000d6b0f
000a009a000d5feb
000a009b000d422a
000a009c000d3039
000a009d000d8272
000a009e000d722e
000a009f000d045a
000a00a0000d2fba
000a00a1000d47a5
000a00a2000d2b48
000a00a3000d1fe2
000a00a4000d1133
000a00a5000d3f12
000a00a6000d2370
000a00a7000d2250
000a00a8000d12e0
000a00a9000d22ed
000a00aa000d1c82
000a00ab000d3b5f
000a00ac000d265d
000a00ad000d2a2d
000a00ae000d3e0f
000a00af000d032f
000a00b0000d294a
000a00b1000d43b0
000a00b2000d2690
000a00b3000d49c0
000a00b4000d3b9c
000a00b5000d53b8
000a00b6000d1a4a
000a00b7000d4f98
000a00b8000d17b3
000a00b9000d56b7
000a00ba000d75f4
000a00bb000d6119
000a00bc000d5d1f
000a00bd000d7455
000a00be000d3edc
000a00bf000d28a5
000a00c0000d2ef9
000a00c1000cfe38
000a00c2000d1830
000a00c3000d3961
000a00c4000d3984
000a00c5000d6891
000a00c6000d4b0c
000a00c7000d0b95
000a00c8000d434d
000a00c9000d3a0a
000a00ca000d2612
000a00cb000d3843
000a00cc000d141d
000a00cd000d25ed
000a00ce000d533c
000a00cf000d8b93
000a00d0000d0de6
000a00d1000d4a07
000a00d2000d5104
000a00d3000d41be
000a00d4000d3fe1
000a00d5000cf14f
000a00d6000d105a
000a00d7000cf699
000a00d8000d1b00
000a00d9000d4b29
000a00da000d2a14
000a00db000d2a75
000a00dc000d1eb1
000a00dd000d0ec4
000a00de000d3884
000a00df000d28c9
000a00e0000d1da0
000a00e1000d1e10
000a00e2000cf92a
000a00e3000d1677
000a00e4000d259d
000a00e5000d00eb
000a00e6000d1114
000a00e7000d19bc
000a00e8000d1b60
000a00e9000d0c00
000a00ea000d210f
000a00eb000d3693
000a00ec000cb916
000b0000000c1f75
