da2200da
0031edb9
00000000
