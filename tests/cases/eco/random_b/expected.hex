00040003000050af
000402020000303d
0008030000004814
0008030100003435
0007000100002513
