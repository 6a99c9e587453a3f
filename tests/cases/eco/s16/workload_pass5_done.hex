da2200da
0031e3b6
00000000
