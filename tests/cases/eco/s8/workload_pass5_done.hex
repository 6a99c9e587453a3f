da2200da
0031f3a9
00000000
