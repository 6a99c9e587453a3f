da510003
00000029
da510003
0000001b
da510003
00000039
