da2200da
0032a4bd
00000000
