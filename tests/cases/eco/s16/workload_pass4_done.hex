da2200da
00320dc1
00000000
