00040000ffffed9e
00050000ffff9f58
00060004000018fa
0006000900000ffc
0006000d00001655
00060010000015f6
0006001b00000f3b
0006001c00004102
0006002800003920
0006002c00001afd
0006003500001465
0006003800001968
0006004f00000a62
0006005300000cfc
0006005d00001621
0006006400000a40
0006006800002c21
0006006a00001881
