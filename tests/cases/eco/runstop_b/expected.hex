0000000000001d2c
0000000a0000183f
00010000000025c6
0001000600000ba1
