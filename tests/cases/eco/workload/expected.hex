0000000900000348
000000130000069c
0000001600001325
0000001700001f05
000000180000049a
0000001e0000051f
00000024000018a8
00000036000014c6
00000037000002a9
0000004400002227
0000004800000449
0000004a000021a5
0000004b00000218
0000004d000017f2
0000004e0000169b
0000004f00000b48
0000005100001514
0000005200000cbe
0000005300000e2d
0000005a00000fc3
000000640000212e
0000006500002390
0000006600001d8b
000000670000234e
0000007500000942
00000076000023e5
0000007700000ca9
0000007a00000edc
0000007c00001675
0000007d0000216d
0000007e000033d2
0000008100000910
0000008300000755
0000008700001364
000000970000081f
00000098000007b1
000000990000113d
0000009b000040ad
0000009c00002cda
000000a400001a15
000000a500000d94
000000aa000002eb
000000ad000008f6
000000cd00000851
000000ce00001240
000000db0000056a
000000e4000011cc
000000e50000082f
000000ec00000549
00000112000005f9
00000116000011a2
0000011700002f6a
00000124000020bb
0000012d000015aa
0000012e00000295
00000136000021e0
0000013a000005d5
0000013b00001652
0000013c0000098b
0000014700000fa6
00000148000025cd
0000014a000003a9
00000153000006c8
0000015400000f05
000001580000060c
0000015b00000207
0000015d000016f6
000001640000150b
0000016500000d5b
00000168000005f8
0000016900000799
00000177000011c0
0000017800001df3
0000017d00000d49
0000018300000570
00000186000001be
0000018a00000872
0000019800000da7
000001a30000053d
000001a40000030b
000001a900000f39
000001aa000023aa
000001ac0000056b
000001b500000891
000001c4000003df
000001cd000019ec
000001ce00002b4b
000001cf00000826
000001d1000008ff
000001d200000a77
000001d6000006fe
000001d900000269
000001de00000364
0001000a00000499
0001000e000003ea
0001001900000431
0001002100001190
000100220000084f
000100240000218f
0001002500000e9b
00010026000028d8
00010027000016af
0001002800001423
0001002c00000b2f
0001002e00000a59
0001003200000c83
0001003d000017c4
0001003e000007dd
0001003f0000079e
00010043000006ae
0001004b00000a59
0001004d00004ccc
0001005200001a8a
0001005500001f43
0001006500000a32
0001006b0000222c
0002000500003e95
000200070000068e
0002000900000ae2
0002000f0000218c
00020011000031ba
000200120000071d
0002001800000933
00020023000015a8
0002002400002263
0002002800002f35
000200360000032b
00020038000006a7
0003000700000811
0003001000001f97
0003001900000b4c
0004000800000bc2
0004000b000011e4
