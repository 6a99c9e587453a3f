da510003
00000019
da510003
00000029
da510003
00000039
