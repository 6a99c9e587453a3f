da2200da
003199c8
00000000
