000c000300002b25
000c000700001a71
00210100000020ac
0021010100000f4a
003f00010000256d
003f000200001c0d
003f000b000011f2
003f000c00001e38
003f01060000407a
003f010b00000991
003f020100001167
003f0205000007f6
003f020700000b15
003f020c00003013
