323bb32abba23208
bb08280332abbb91
2918020232aa233b
32a2913330833bb3
9232a23bbb913803
bb1919191ba23231
b91a2bb2bb19233b
1918032280bb333b
2bbb329121800833
b9120133ba233bba
3bba2bba23200133
332a1933bb19bbb3
2081333bba2280bb
32abbbb3bbb33380
33bbbb1923bbb391
3913108319132208
2a192a23191bbbb3
0333bb3bbb2abbb3
bbbbbba19bbbb338
32280ba2333ba2bb
a2a23ba280bbb391
0bb333bb33192192
2abb082802808028
332ab33ba2abbbbb
8ba232abbbb19391
9bb3193291bb9120
3bbba080bbb2a231
023291a2bba232a2
a23bbb2a2bbb9110
0823191803219bbb
239119232aa23802
8380ba2abba2bb19
1ba2a1923bbba190
3bb332abbbbb2a29
803333bb192ba233
a29132aa23bba220
3ba2bbb1923bbb32
08391a231923bbb3
1933bbb913118023
a2380ba219233bbb
bbb33bb912232abb
1922919a1bb3391a
ab33ba23191bb2a3
2a29131933a29132
b2a1923bba233083
3bb2911932a233bb
919191ab913133bb
91332abbbb192a32
bb080808080bbb33
3291bbbbbbbbb33b
80888ba233803191
b333b391322bb180
bbbb33bb3a2a23bb
332a2291bb3ba233
bb3bbb33bbb33380
91bb319191291ba2
9b08021380311231
2a3bbbbbb3319180
bb2abba233bb2abb
b3291319bbba2bbb
bb291aa233a2abbb
bb32a22a39133b91
3bb2a2bbb3bbb33b
2bbb333bb3391bb3
a2a291ba2bba232a
a232aa23a2a2bb32
192a291ba23332a2
3bb33ba2bb19232a
ba19a1bba2bb19a2
bbbb33a232a2913b
ba22abbba2bba233
bbbbbbba2bbb2abb
2ab33bb191ba2bbb
bb1933ba2280bbb3
1bb333ba2bb33291
b332ab391ba2bbb9
91bba2bb3339133b
a1933a1932913bb3
bb3ba2bbb32abbb2
bbbbbb191bb29133
32a29132913bbb19
9080ba23332a23bb
bb3bbb32a233bbbb
b332ab332a2a2a2b
bb1919192abbb91b
bba2bba232abbbbb
308133291bb3bb91
a23bb33192391b91
91bb391bb192a2a2
2bb3391ba2380321
abbbbbb0831913ba
29133ba2abb91332
3bb33bbba2333083
3bb3319133bb9133
33913192a233bb33
abba23291bb80112
bbb2abbbbb191bb2
19133291a2bbb33b
abb33bb3bbb32a23
91a2bb3ba2380bb2
b3391a233ba2bb32
39133bbbb32a2abb
3bb33ba228033bbb
33ba21080bb38033
3913bba23ba2bb33
91a2ba2bbb3bbb19
2913bb3bb3192191
b3bb33bb31932803
191bb33bb19133bb
33bba2abbbba2bbb
332abbb3391aba23
a23bba22abba2380
bb33bbbbbbba1b3b
3bb1912abbbb32ab
3bb3bba233bb3bb3
3b9118308333bba2
13338033bba2bbb3
19bb90ba2bbbbb39
33bbb2912180bb2a
91931913bbb91bb3
bbbb913001220812
3332aba2abbb33bb
9b0833bbbb0833bb
133291b912123291
bbb2a1932a3a2bb9
bbbbbbbbbb180333
b1923bb3ba23bb33
3bb333b912231923
b91bb291abbbb291
bb19133bb3bbbb33
a220808ba193a233
0ba23bba2bb2abbb
bb2abb32913ba238
230833a2a23bbb3b
2332a913291ab801
bb3bbb33391332aa
bba22ab3391ba233
bb33291abba2bb33
bbbb3391a2ba2abb
b2abba2bbbba233b
abb3bba2aba23bbb
22a29133ba2bbbb2
80b8010333ba2319
bb3bbb2aba23bba2
33bbb2a232a23bbb
bba2328033193913
a2bbbbbb33192a19
3bbb319280bb32ab
a2a1921922a2ba23
180380ab19233bb2
b91bb3ba232a2ba2
bbb2a291333bb2ab
9132abb32a22abbb
33ba233bba2bb333
3ba232a232913391
2300133bbb3bbbb3
2a23bbb331933bba
ba2333bbb333b193
a22abbb31933a2a2
1bbbbbb33180333b
b3bb3ba232abbbb9
80bb2abbbb1933bb
233bb91ba2322913
3319bbba2332a91a
91ba2bb332a23b91
9133bbb191913bb3
b9122119180bbbb2
233a1923bb2abba2
abba23191bb91211
bbb19232abbba232
1bb333bbb3bba233
a2abbb3ba23223b9
21230832abbba2bb
333ba2bb32a29191
323bb3193391bba2
91bba23339133ba2
bbba2bbbbb2a2bb2
913180333bb2a23b
bbb32abbbb912331
ba2bbb1923bbba23
bbb33ba2bbb33bbb
32abbb2912123291
b33bb19233bbb192
2bb1922aa23ba23b
19131923a2abbbba
2a2bbbb2a2913319
ba23802118011233
803332a291bb333b
bb3b2a23bbb31912
00813133bba23913
02332aba280a08b8
1933bbbb33a18038
b8011333bbb91bb3
33ba2380bb333bbb
bba228033ba23bb3
2bb913333bbb2a2a
19118030833232aa
2ba2bb2913bb32a2
b1923ba233bb3bba
3291bb33291bb2ab
b08018010232abbb
280333bb3b91333b
9133bb391b3bbba2
ba23bba2bbb2a233
33ba2bb33bb2abbb
912233bbb1933913
33bb2a2aba2333bb
abba23332a233bb3
0bbbbbbbb333bba2
1113319192391218
3bbb2a33ba23bb91
32aa2bbb91ba1bb3
232a19119132aa23
1112231912a22a19
abbba23bbb912000
bb3bbbbbbbbbbb32
b91213191333bb3b
ba219bbbb32a23bb
132abbb3bbbb3391
bb913331913bb329
abbb08329191bbbb
192319391bb32a32
3bb2a2bbbb3391bb
a233bb2ab33a1923
21923913319bbbbb
1bb193bba23a2319
bbbbbba238033329
91ba232280331923
911032abbbb3a193
2a23911922a233bb
33191809b0832ab3
801233a2bba08b08
bb910013391319b0
bb391bba2bb2a22a
b29132abb19b32a2
080bbb19b0832abb
b333bb33bb911808
1228023291bba2bb
291bbba22a2bb912
32abba2bbb33bb3a
bba2308193193391
a22280223191922a
918033b91bb1923b
a2a2a2bbb33b8021
a2310133a2ab3193
912aa2bb1911913b
91931912a2a19333
bbbb081280bb3291
2abba19bbbb2a2bb
91bb2ab3391333ba
02329133bb32a2a2
bbbb191ba232aa28
231912802000219b
91380233291333ba
232abbb333b91121
bba22abbbbba2280
aa23bbb3a2a2abbb
180211232abb0832
332aba2abb319139
bbb332abba233291
a2bbba2ba2333391
331922a23bb32a22
2291333bba2ba2bb
1933bba2a2abbb19
bbbbba232a2bbbb3
a20830833a22a291
13332a231933a2bb
2913bbb391bbbb29
91319bbb2a23bb33
21133bb32abbb192
bbb33bbbb1923b91
2bbb3b9132122291
a233bb2a2ba232aa
bbbb391319b0833b
9133ba2bb339132a
3291bbbbb91332a2
32abbb33b2abba23
3333bb3bba233bb3
233bbb391bbb33bb
2a23ba2380bb192a
0bba2bba233bbb2a
91bb192a919b0808
a2bb33bb3319bbbb
a0081333bb32a23b
a2291bbb3bb332ab
33bb3319132ab192
2ab33bb333ba2ba2
bb191bb33bba2bb3
331929132abb33bb
a233b1923a291280
180b80ba2ba2333b
a23bba2bbb328032
b39119a19b0833a2
b91bb3ba232abbbb
bba2bba2280bb33b
91bb33bb32a22abb
380333bbbb3b2a23
913bb33a2ab33913
32abbb19b9120121
3391a2a29132ab2a
91312332abb3bbbb
1801122aa232a191
12080ba2bba21919
913380222233bb39
1923bbb32abbbb32
3210800010083333
91bb1923b1913ba2
b3bbb3a2a23bb333
23ba2ba2a192a2bb
0208133192913319
b3bbb1932a231918
133bb2a2291a233b
19bbba2bb3913339
bbbb391323912013
33193b3912abb2ab
803081333a2a2bbb
332a2291bb32a232
b913081330813083
238083391a23bb33
ba0809b1b91bb2aa
bbba2a2bb31923bb
2a233bb3ba2bbba2
133bbb3a29191bbb
b333bbbbb3803100
803192bbb32a22ab
bb2913291933bb33
232abb32a232a2bb
291bb32a2a233b91
3bbbb3bbb3391bb3
0830839133bb2ab3
1922a232a2803113
ba2abbb19bbb91bb
080332abbbba22ab
9191331933bb3291
1922aa238033bb31
bbbb91bb1923b913
33bb2abbb19bbbbb
3ba22919191ba2bb
31933bb1929133bb
bb91bb2aa23bb2a2
a2912ab91bb3ba2a
bb2912913bbbbbb2
91333bbb33b91333
bb91ba22080332ab
32913391b91bb291
b380333a2bb91113
33bb33bb2abbbbbb
8033bb192bba2319
2912ab083391bbbb
2abbbbb291332913
280212380333bbb3
23bbb08280332abb
291bbbbb91bb2aba
b3191803ba2ba233
31919bbbbbbbbb2a
ba2380ba23191380
3291ab192331923b
abbbbb33bbb2a2a2
1280232ab91bb2a2
913110013bb28021
2bbba19b80180bb2
bbb18011232a2aba
32ab33bba2ab3391
3291ba2231929132
833bb91ba2332abb
12abbb3bbb32a230
2339132abbbba2a9
23318033bbb08000
bb1933bbbb91bbba
a2bb32a2a2bba2a2
3bb1913bbb180232
ba232abb3319bbb3
3001233bb33bbbbb
bbb330833a180380
80332ab191803333
39132a91380bb332
291ba2bba2bbb32a
9180233081380bb3
2a2192291bbba231
bbb1922abb91332a
228033bba2331913
0bb319bba2191803
2a2bbba219b08138
1333bba2a2bba2bb
ba233ba2201232a9
31931933bbb32a2b
2abbbb33bb333bbb
8133b91233b91223
3ba233bb33280320
9122231913bb3192
bb193bba2bbbba2b
081333bbb2802233
bbbbb319333bbba2
192380333bb33bbb
b80123b911132a2a
91319133bb32a23b
133bb913332abbb2
291bb1923bbb3319
80bb28019b191a19
19bbbbb1923bba22
3ba2bb32abb32919
1bb3bbbbb1923391
9132abba23291919
319191bb33bb2ab1
2bbba231922abbb3
02291bbbba2ba2ba
13192bbb3bbbbbb8
b3391bb391313803
bb91333bb3b1933b
333ba2bbb3bb2919
332a2a2b91ba2380
32ab33bbbb081280
2a2bba23bbbbb2a2
b2a2abbb1922abbb
3bbb33bbbbba080b
033339133bb39133
bbb0809b0808b008
ba180380bb193391
bb3bb33bb3b391ab
100212802133a233
3bb33ba23193bb91
a23bb191abbbbbb3
2abba2180ba232ab
332a2a2a1933a2bb
9132a913331923bb
b2abb33bbbbba233
332a1932abbb2a2b
332abbbb91ba2ba2
2a23bb1913bb33bb
bb3bba2333bb291b
bbbb2abba23191bb
191b9121232a291a
3bbb331913191919
80332abbbb193193
bb19bbb08bbb8023
13291333ba23233b
3391bba2bbb19329
3bbb33391332abbb
1133bb3bbb33ba23
133080280220b801
b291b1923bbb1929
3291b9191bb333bb
3bb3191380333bb3
bbb3bb91ba221013
b913391bb3191291
333bb2aba080a2ab
9233bba280bb33bb
30833a291abbb331
91ba2abbbbb28023
80212319a1bbbb32
8000133bba2bbba2
93391bbba2ba2310
20808bb291bb32a1
933bbba2b192bb91
913bbbb29133bb31
2233bb332abbbbb1
ba2bbba233ba2380
bb3191a233bb3a2b
13083391abb31913
bb2aba233bbb2802
291333bbb192a2bb
bbb31922abba2bb3
291291bb19329180
3081380bbbba2319
1932a22abbbbbb08
bbb1933bba23bbbb
3308132abbb91333
1291b91210000083
ba2ba232ab180112
31933913bb31923b
bbb192291ab080ab
1802232abbba2bbb
232abb3bbbbbbb39
a23081932abbb801
31933bbbbb0832a2
bbb332ab91202319
80332aa2380bb19b
33a2a29133192912
291332a191391919
1933bb3a2bb2a22a
83191912ab191bb3
00112332a2a2abb0
2a2ba23bb333b910
191933bb2abba2bb
ba2319bbbb33bb19
32ab331933bb1913
9133bbb3ba2bb191
a3bbb2a2a3a2bbb3
291bb33bb2a2bbb2
9ba0b91bb33bbb19
2332abbb2a229131
bb33bb2a2ba2bba2
31933a2bbba232ab
0183332a291a23bb
a23bbbbb91332918
bb29121233bba2bb
8331932a2192a23b
080183008333b910
bb32a2bb2a231808
2a1911931932a233
193391bba2bb33bb
3bba233bbb339133
ba232abb91210013
291323191380bb3b
bbb2a2a33bbb3391
333bb32a2bbbbbbb
30833bbba23bb391
bb80bbb2a1923ba2
a230833bb2a2b2ab
33b91333bbb33bbb
3bb331922a191ba2
a2333bb291bb9133
3913bbba2bb2abbb
3b19bbbbba233a23
bbb291291bbb1923
319232a23a1933bb
9191802121933bb3
380bbbba2bb91232
913802112332ab91
330831928032333b
1333bb3bb91233bb
3bb32a1931918011
0332abbbb19b3191
32ab329131931918
aba233ba2bb32803
ba23bbb1913bbbb2
132ab193391bbbbb
bb2abb9118011011
b9108133083391b3
92a23bb391ba2bbb
2bb2a291bb191331
b9110232a23280ba
bbbbbb3bb3bba2bb
b91332abbb33bb2a
923bba2bb291bb33
ab33bb3391b91331
32abbbbb33bbbba2
31923bb33bbb3a19
bb19bbba22808011
19191bb331923380
bbbb2a232180bb33
32abba2bba2bba23
22aa232280bb91bb
032333bbb1922a2a
222ab91111083318
a23a2a2a232abb80
0bb291332ab192a2
2a23bba2ba233088
2bb3bbbba23bbbb3
291bbbbbbbb32aba
3391bbb32aa23113
1913bb33bbb333bb
3bbbbbbb2abbb33a
bbb2abb33bbbb192
b91bb333ba2bbb2a
abb0832a21913bbb
bbb08bbbbb332332
bbbbb3308319ba23
219913803108333b
bba2bb280230832a
1ba2333bb19bbbbb
2a291bbbb80ba229
bb1933ba2332a193
3bb91332abbbb2ab
9190810080100123
332a2abbbb329191
3bb0808080bb3291
1932a3bba23b9133
3ba2ab0823ba2193
ba23123083391bb3
3192391bba23bba2
bbb913223291bbbb
29133ba228022319
191333bbb33b9133
19191bbbb91ba233
9bbb91180bbb1919
19180233bb912231
abba2bbb2a232913
192a2abbbbba2391
33b80bb291bb2bbb
a232ab19191913bb
bba2332ab91bb33b
bb33291bbb91ba23
33bb391bb332a291
33bb3a2abb193291
1b2abba2ba2b9123
33bbb33bbb192339
bbbbb333ba22a913
3333bb291bb3291b
3bb33ba2abbbbba2
bbbbbbbba23319b3
232abbb33bbb3291
bb33bbbb33bbb912
bb91233bb33bb2ab
9229191932a31919
b2a2ba2bb19bbbb1
3a2aba22aa22380b
3333291291bbbbb3
b9128080bb331280
33bb3391933bbb33
b3339133191bb308
913ba2bb3319280b
3bba2bb391ab0832
19121000133bbbb3
132ab1933bba2ba2
ab0831932abbba19
2a2803bb19239132
b33291332aa2bb33
a2a2ab1933bb19bb
ba233193291bbb32
bb2a29133bb91333
101331932a2a2bbb
29132a2a2391ba23
bbbbbbbb2a2a2319
3a2a2a233b91180b
8229129180233081
3291919191332ab0
bba2200233bb3291
2332912919913bbb
32abbbba2280b801
b913291bb3333bbb
0833a2a280ab1bbb
2a391bbb32abbb08
33bbb33bbb2abbba
13232aa280bbbbb3
291a2332913bb319
2311232a2a23bbbb
2bb33bbb2a2391ba
2abbb29133bbb332
2ab33bb2a33b91bb
bbbbb1919b180913
3b39132a2bbb1923
abbbb3bbb192bbb3
bba2bb1923a29132
bb3192803bb2ab33
1bb332abbbbbba23
1801808033391339
3ba2380333bb3180
192bb32abb91bb33
a2bb91ba23803113
1380bba2bbb33bbb
bbbbba2bb291ab08
bb1913319190832a
b91a291aa233bb3b
a2223bb800132abb
3229180233391a2b
339191bb291abb91
2bbba233083a2bbb
3319232aba21933a
a2391bb3bb33b912
32a19bbbba23bb32
b08bbbbba2333ba2
31922a2ba233380a
bb291abbbb32aba2
32abbbb319280333
2a23b91bb33b8012
9120833329133291
319bbbbbbbbbb33b
0808b91222291bbb
1abbbbba19bbbbb8
bbba232ab3291339
bb332abb1933bbbb
19191bb19191a291
bb33bb32a21922a3
ba2aba22a3bbb3bb
a19bb913319bbbbb
33bb291ab80b8bbb
9132280bb19bb913
2a21923bb3bbbbbb
91bbb1923bb333bb
3bb19bbb33bbb32a
111122abba230833
bbb19bbb329133b9
9191802001331933
b2a23bb32a230833
13bbb3192291333b
19391bbb91331929
3bb2a192a2bb3193
ab32a391bbb33bb3
23b91bb2abbb3391
08b08011231922aa
b280333b800232a9
3291bb332a1923bb
3a2199080bb3ba23
bb332abbbbbb3193
bbb32a2a23ba2bb3
91bb333bba23332a
91bbba193bb291bb
bbbb193bbb280bb3
3bb331933bbba22a
bbb33bbbbb2a2a23
31931932a3a2192a
b91332abbb1923bb
bb33bba2b91332ab
2bb0823ba2330833
233a2bbbbbbb332a
19329119b1918021
11230832a22abbbb
a913208332128020
bb3391bb3bba2bb2
bb33191933bbbbbb
33bb391b1923bb33
233083391bb33803
232abbbbb1923b91
1a0823bb91bbb912
b3bbb29133bbb339
a2b912028080333b
213802233bb3391b
a2bb3bbb19193b91
bbb19bbbbb33bbbb
023ba230812ab32a
32a2a2a22ab80100
29191bbb19319291
bbb319239133ba23
91932a2bb80bb2a2
131808080bb19b32
bba19081933a2a29
a23280232ab1912a
00133bba232a23a2
2a280333ba2b9121
291319319319b083
a2913bba22919193
2ab0823ba2331932
1932a23bb1919280
a2bbbbbba2322919
33bb291a231933bb
9131913ba2319b08
23bba2a1912ab081
332ab0823ba23319
2bb3291912232083
2a219180332abbba
13319133bbb2a2bb
2913ba2bb2bbbbb9
13319191aa23192a
8011233bb3bb2a29
a2319280ba2a2321
913bb28023391bb2
13ba2b1912ab1932
1bbb191319219329
bba22233ba2bb339
3bba228021000112
3bbb391333bb9133
bb3391a232ab3191
2ab33bbbb33a1933
a2bb38021280bb33
bbb31913ba2333bb
1913ba2bb32a2bbb
9291331991bb3319
b2abb332913391a1
bbb33bbb33bb291b
1232918023192ba2
aa2bbb191bb2aa22
9391bb380bb2ab32
3bb332abba233ba1
2abbbb3bbbbbbbb3
b2abbbb2a233bb3a
32291bb32912233b
9180333bba232180
21913bbb31933bb1
0bb328033bba2a19
913bbba2ab331918
b2ab33bbb32a32a2
aa23192380bba2ab
333ba23191380332
33bbbbb193191081
b291321380b3bbbb
a2333bbba2bb33bb
bb3ba233291332ab
bbb33b91101332a2
32ab91bb2a2abbbb
1913329133bb1803
bbb9132280803319
18022232abbb391a
bb33bb319bbbbb19
b193bbbbbbbbb2ab
31913bb3bb32a91b
3a2a31933bb33bbb
32a2a232a192ba23
3ba23332abbbb319
abbba231922ab082
a2abb33291a2abb2
bbb32a2291280333
92bb32913ba2ba2b
bb291bb319291bb1
3bb332ab08080833
bb332ab308332a23
9329132abb1923bb
121180bb33bba2a1
abb3391ab39133b9
a221131280323291
2a233bb3291bba2b
b1922a2193ba23bb
bbb319a0ba233bbb
2abbb1913ba233bb
3bb91bba2bb91223
3bbb329131929133
bb33bb33ba2bb192
32abbbbba2bbbb33
b2a239191332aba2
19131923a2bb3a2b
bb3291a2bb912123
bbb3bb191333ba2b
bbbbbb9133bbbb33
bb08319132a2abbb
9191bb280333ba2a
19ba2abbb19233bb
ba2bbb1919132abb
a2a1932abbb91a2a
a2a29129191ab2a2
bbba2a2abb31933b
ba1908080bb332ab
118010133bba232a
3b1923bbb33bbb19
b32aa08080833bb3
933ba23190833bbb
8333bb3339132911
b190833bb3308130
abba2333bb32a2bb
2bba2bbbb1929132
02210833319bbbba
3391b913bb33bb28
80b80bb3291bb391
33bbb333bb91b912
23bb32a912123391
33bb2abbbbbb2a19
232abb3391bba2bb
9132a2bbbb319bba
2abb33bbb1923192
bbbb32aa19192913
391ba23bb1923391
abbba233b91ba2bb
b2a32abbbbbba232
abb31923bbb3291b
32913391ba2abba2
20233a2bbb3a2aa2
1232abb192319280
080813919133b912
3bb32280bb308028
bb1923bb19232ab3
ba2333bb19133ba2
33913191923bba23
0bb33bbb80208bbb
8333bb33192a2338
33b91bb3a2a19120
21132abbbb319191
b33b913191913111
bb329133bbbbb91b
3bbb3bb28031333b
bba22a291380bbbb
91291bb319180333
2bbb391abbb2a2b1
bb2a2319b191bbba
31913ba2b9122333
a23bba233bb32a2a
bb3ba191abbba232
3bb9133291291bbb
318032a1933b91bb
291310802380bbb3
a23802802233bb33
9191bb2abba2abbb
2a22abba21912ab1
bbba23191913082a
33bb32919133b91b
29131923bb391bb3
233b91232a2bb319
a23319233bbb3319
bb280123108333bb
91919191b9121233
1923bb9132280331
3b80331919180233
9132abbb32abbbb3
b91bbbbbb33bbb33
2abba2bbbbbbbbbb
319b080ba2211133
3bb333ba232a2913
232ab33bbb2a2913
b91232a2abba2bba
a2a23bb333ba2333
bbb19bb90bb3bb32
8b0890bb33bbbbbb
ab1922abbbbbbb90
a2ba2bb332abbba2
22abbb9132ab2abb
91333bbb391a2319
230831923a291abb
3bb31918091bb912
a2bba2a2bb91bbb3
380bb33191308391
abba233bbb33bba2
1333ba2391bb2a22
32abba2391bb33b9
91bbbb3a2aba2803
9180b80222280bb3
b0833bbb33bbb191
2108331933bbba08
1923193291919180
9133ba2ba2380233
b33bba2abbbbbb31
33bbb2a2ba2bb3bb
1280bb1939133bb3
922913b911112803
331913ba23231921
ba2bb38032191ba2
bb33bbb91a2abb33
ba2bb91bb2abbb91
bb33bbb328030833
3a2a231913bb2abb
0012191bb33bbbb3
1bba232abbb08080
112329132a2aa239
232a91bb19180280
1919bbb3bb1923ba
b32abbba22abbbbb
2a23bb191332abbb
08b91bbbb291bbbb
31922aba23211802
9133ba23bb280111
a191319bba233bb3
32ab180112232abb
3803222919191802
a193a2a233bb2a19
a2abbbbb29133bb2
bbbbb912333bb3a2
912122ab32803319
2bb3bbbb91bb3a2b
91333bb2a2bb192a
bbbbbb32aa23bb3b
913803223bbb91bb
31933bba21912232
2abbbba2bba080bb
b32913bbba2123bb
1913bbbb2aa2332a
abbbb33bb3a2ab19
22ab8031933b1922
bbbbb32913bbb319
3319bbb91ba23319
bbb802233bb333bb
91333ba232a22913
aba23bb2a2913bb2
91abbba2b9120032
29133192a2b91333
a2bbb913119191bb
0bb32a21922a23bb
11219bbbbb32ab18
0bbbbbba23ba2b91
8011230833a2ba28
9133319191919191
1933ba232380bb2a
91bb32a2ba2bb3bb
83332abbbba2bbbb
a1931923bb911110
923bb3ba2bb33bb2
ba191ab329180331
b3218080380bbbbb
922a22a2a231913b
023238033ba2bbb1
bba2bbb192a08138
9100232ab3391bb3
22abba19180bb3bb
a29132a2291abb2a
2abb32a2a3bba232
b33bba2bb33bbb33
3bbba23332abb91b
bbbb3380333ba192
08bb2a2bbba23319
91330833bba22180
3ba2391bba2bb332
ba2bbb33bb3333bb
31939132aa23bbbb
1803ba2000132abb
ba22118333192a23
91bb2a233bbb32a2
2391bbbb391bb192
308b080bb1922a3a
bbbb3391bb91b912
1bb180332abbb3a2
9291ba2bb3bbb3b9
b19b91308bb192a1
b91bb9123081380b
23bb2a2ba2bbba2b
391bbbba233bbbba
1bbbb3a291ab32a2
b9080ba2ba2bba19
1913333bb3bb319b
ba23083291ba219b
bbbbbb1933bb2abb
a232abbbbb2aba2b
33bbbb308139191b
1803803229133291
bbbbbbb33a2bbba2
91bba2a19129132a
bbb3193391bb91bb
3a291bbbb3391a33
2ab33bb33a192a23
32abb91101233bb3
833bb3bbba2bba23
3ba232aa23bb32a0
1319239133192ab3
bbbb33bbbbba1919
1333bba23bb192a2
bbbb33bbbbb91919
813bb333bbbbba2a
2808081192b91330
bb391333bbbbba22
bbb332abbba232ab
bb31932a23ba2bb3
219108031108333b
a291b2abb3b19bba
ba1913bbb3ba2332
b91333a2aba2333b
1bbba191a2aa233b
121231913291bb29
23b912332912ab19
191bb3bbb2aa232a
32ab32a3291bb339
bb083280bbb28033
913329133bb1923b
abba219128032abb
2abbbb33bbba2bb2
2ab191bbbbbb33ba
ba230822a280bba2
238021232abbb19b
2a23bb3391913192
a2b2abba2bbbb193
ba233bb1921923bb
22a2b1922abbbbbb
3192913bb3191308
192bb2a180108033
b08080880bb333bb
bb3191208080ba08
2bbb1922a291a2bb
380ba2308339132a
ba2abbbbbbbb2aa2
19329193291abbbb
33bba232ab911113
1bb3bba2a2a2bbbb
80332ab919bbba19
ba2bb32a23bbbbb3
33191319233bbb91
a2bbbb3291319291
b3192a22abbbb192
100033bb332319bb
2bbbbb91233b9111
2bbb91201319bbba
bbbbb080183333ba
9291bb33ba23319b
121081919133bb31
2ab913233ba2b912
32abbba231923913
3bbb2abb1922a291
80108080233bb192
bb2a3bbb2a23bbb1
2232abb329132abb
abba19b08b081380
2bb19291bb2abba2
1332191918080bba
bbbbbb3ba232abb9
192a2a22abbbba2a
33bbb391319bba23
0831933ba2308b08
91313bb19bbbbb19
923bbb193080833b
91bbb3291291a191
319bbba191a2a233
9bbb33a291322803
0308a2ba2bbb3bb1
bbbbbbbb91101108
13802232291bb391
2abbbbbb192a2308
3a2bbb19232abbba
3bbba20813180102
22abbb19b1801123
33bba2bbbb191319
2913ba2333191803
23391333b9132a2a
2bb32a31913bbb2a
133bba2bbb33bbba
bbba193291bb3339
a23192a22913391a
abb19233bbb2a23b
33bba2bbb9121122
3bb2bbbb33291ba2
a2bbbb1923b29133
ba2bbb3bb90bb33b
a23bb3b391bb33bb
bbbb2a08339133bb
bbb291bbbb2a22ab
ba808b913bb3291b
132abbbb32913319
33bb91232abb3319
80bb33bb91280ba2
3192291b0822a913
a2332a2bbbb32abb
bbb2abbbbbb91bbb
1bbbba22ab33bb33
bba2abbb291bb329
2bb31932a23a2abb
18031391bb32abba
800133bbbbbbbb33
abb91bbbba22abbb
a23bbb3bbb33bbb2
32a1932a22abbbbb
380332abb32abbbb
3bba232abb33bb33
3bbb33bb91bb3191
31913bbbbb192192
33ba2333bb2a2913
9bba233bb2912380
a2bbb33a2abbb2a1
a2bbb3802231933b
380332aa22a2a2a2
1bba2bb333bb2913
2aa2bbbbba2bb339
33bbbb2abb280333
2a2bbb32a3bbba23
19191bb91333bb33
bbb33ba231923193
3bb3bbb339191333
bb91333bb2a2bb33
133bb331801132ab
932a23bb2abb2919
a2333bbb33bb3331
9b0832a32a291bbb
19308080333ba231
9bbb333a19180bb3
1319133329191bb1
333bb33b91210800
a2ba221123191b91
a2ba233bb33bb91b
a2bb2380bb33913b
8b9180333bb32abb
b3bb91333bb32ab0
33bb80001121280b
2a2abbba22abb291
81332a1932ab9123
280bba23bbb29130
3bb33bbb3a2bbb33
29133bbb192bba23
3391918080800123
33bba22ab19180bb
33bbbbb3ba2322ab
1bbbba280233bbbb
b9008bb2a2bb2a19
2a2bbb333bb1923b
33bba2a2aba23bb3
91bb333ba2308232
38033308333bba19
a23bbb2ab33bb191
3083333ba22ab33b
333b91233bb32083
08bb33bba2308308
2a232a2abbbba808
3a2abbb33bbbba2a
31933bbb3bbb1933
bb2abbbb1922ab19
333bb191bbb31803
3bb19bbbbbb3b913
19bbba2bb19bbbb3
391931932a2a33bb
bb19912222919191
193391bbbb19233b
2233ba2ab32a91bb
000232abbbb19280
913232ab33bbb912
91bbbba2a2abbbb3
23bb91bb291bbbb2
ba23bbbbbb333bba
bba231923bbbbb2a
3bb29133291bb2ab
bb2a2a23bb3bb191
bbbbb2a2ab32a291
bbb32a3391bbb2ab
b91bb19bbbb32aa2
ba2bb3bb1923bb91
19239133291bbb91
33391332a2bb9133
2a291bbb9191abbb
32a23bbbb332abbb
b91100001233b913
3bbb2abbbb193391
a180123391bb3193
0bb08329133ba2bb
b2a2b191291bba18
32abbbbb2a23bb33
1bb91991ba238022
319b08339133bb29
bbbbb08232a91380
a2ba2bbbbb33a2ab
91ab91bb291bb3bb
2abb39131913bb33
bba23ba2bb333ba2
22a91180280bb192
bb3ba23338033319
a2bb91231280333b
13333b91bb2a32a3
30832a2291332a29
bbbbb191ba218008
3bba2391bb2a2a2b
2abbbbbbb280bb33
3ba232abb193291a
291b1923bbbb3913
b192abbbb319193b
b33ba23190813bbb
21913231913b913b
a2bb33bb2abb80ba
bbbb3391ba2ab33b
bba2319b33a2a2b3
932a1933bbba2333
32a2bbba2bbbb2a1
abbb808080323191
a23291bb332a22a2
ba22a233ba23291b
9232abba2332abbb
1ba19b1923380331
1bbba2bbb3bb3339
abb0833bbba2ba19
2abbba2abbba2bb2
9133218031233bba
bb39132abb31912a
a2abb919b0833bbb
a2ba2abbb2a22a33
3a2ab32913bbb3bb
b91bb91bb19bbbb3
3bb391bbb391919b
b3193a2a22abb191
32abba233bb333bb
bb31923bbb333bb3
333bbb2abb91332a
0133bbb280333ba2
9133bb3ba2b91b80
13bbbba23ba19a22
22aa232a29132a29
3bb2913b3a23391a
230839133191bba2
91bbbb19bbbb2802
b91180bb2a1932a2
333a193a2a2bbb91
b33a2abba2abbba2
91913bb1933ba2bb
80002308332abba1
291bb31923bba22b
a233803308038033
b919a2913319233b
2abb91a2a2a2a2ab
bbb2abbbbbbb9133
211133bb19bbb192
923bb19122910813
0bbb0833bb3192a1
32abba232abba238
133bb2abbbb2a291
319b33bb33192329
1929130830813803
1913bb291bbb2913
32abba1933bb33bb
b331923bb2aa2323
232a2abbb91bb3bb
2abbbbbbbaaaa23a
ab91ba2333bbbb2a
b91bb32abbba2332
232abbbba232abbb
b3bbb3333bbb2a2a
b333bbbb1923bbbb
12a2bbbb2abbb33b
bbbbbba208031319
13118021232ab32a
bba1801123bb1919
3ba23223bb19391b
b33bbb32a2bbba23
2a2a2a32abbbb33b
1bbb193a192a2a2a
808080bb2a2ab339
a2332a29132ab911
331932913b91233b
b2a233bb33291ba2
2abbbbbb913ba23b
0bb33ba231922a3b
3291b391bb319138
ba2332a233a2ab19
b32a233ba2abbbbb
2a9131133391ba2b
1a2bb9111233bbb3
2803123391a32919
a2a2913391bbb191
91232a23bb3bb2a2
33191919bbbbbbbb
b91bb3ba2a19bbbb
200133bb33bb33bb
13b91232abb2ab91
ba191bbbb0833b19
bb330823b3bba2bb
291bb19232ab3391
a2bb33bbb33bbbbb
33bb2a291319133b
bb9122210833bbbb
ba2bbba2192a32a2
2aba23bb3bb3291b
3bb2a1923bba23bb
233bb2802233bbb3
bba19b980b89b33a
33ba233bb2913333
3192a2a291bb3bbb
32a23bb32abbbbbb
91bb080ab32abbbb
bbb333ba2bbb32a3
01232aa23ba2bbbb
913bb32abba080b8
3919b19191bb33bb
9180211233bb3193
ba23bb33391332a1
bba231933ba232ab
9232abbb2aa2bb3b
91ba2bb3ba2bb331
132ab1932a22a232
a19233bb193bbb29
bb3bb91332aba232
2bb2a230833bb2ab
bba2bb2abb91bbba
913bb2a2ba2bb2ab
2ab2abbb91280221
bbbbbb180333bbba
ba2bb3319bbba233
808008ba23083291
083331933bbbb320
b33bbbba233b2912
30832a232a23a2ab
22310833bb80319b
8033bba191908080
3bba2a2319231922
91180183333bbba2
33bba228038032ab
912a2bbb33bbbbbb
abba22abbba2bb32
b333bbb191913232
3192bbba2ba2380b
2a291ba232abbba2
bb193291a19bbba2
13bbb3bb380333bb
19180bbb3bbb3a29
333bb32abbbb3319
9229131922a23bbb
3280332abbb3bbb1
010219bb912233bb
23233bbb33bb3218
b2a233ba2bba23ba
2101333bb3a2bbbb
a23bb3291abbbba2
2308329129130832
10833380bb191802
bbb391333bb3bb91
13ba2ba221083333
2abba22101319229
a2a3bbbbb2a2a2bb
b33bba19332ab3bb
bb191913329133bb
1bbbb3bba2aba19b
32a2ba2bb32a2339
3b91380b80bb2abb
33ba23329119b083
91332a2a2abbbba2
2208333191329131
a3291802233bb911
91319b0833bbb082
a22abbbbbb3bb333
913bba23391bb3bb
1939133bb191bb31
a233083191923919
ba2ba2a23bb19bbb
32abba23233bb291
a2bbbbbbbb33b913
0333bba222803332
9131991bb0811808
19bb800133bbb291
abbb1922a2a2abbb
210813331922aa22
bba2333bb19133ba
3ba23bbb911232ab
122ab2abbbb91223
9121180bb333b912
2aba2333bb32a2bb
91101023319133bb
bbb339133ba2ba2b
ba1922180212319b
1919bb91331913bb
133bb33bbbb2abbb
93b3bbb33bbb2801
28032ab912333bb1
23b1922abbbb9131
32aba22abb33bb19
3bb3bb29133bb913
a2a2a233bb32ab33
931933bbb91bbb33
3bb2a192a232ab31
9a1bbbb33bb3bba2
3ba232aba2319231
ba2abbbb2a23bbb3
1bb191bbb291332a
332a23a2bba23339
a22a280232abbb33
23319b19191abbb2
91333bbb1932abba
a231933bb8011232
923bb3a23291a232
1333bb1922a29131
1ab33bbbb33ba2b9
1ba221232abb2a39
19191bb3332abbb9
a23ba2aba23b9133
a2bbbbbb3bb19232
239132abba232abb
3bb3ba23bb2a2319
b33bbb080bbb1913
9233bbb3391bba19
33ba231928021231
232a2a28031913bb
ba2bbb9121232a3a
803332abb1931933
a2bb33bbbb191313
913380bb33bbb33b
3b801130833bbb33
a33a1923bba2bbb3
2bb2912a91330832
8bbba231913ba2ba
a2bbb193a2bbbbb0
022233bb332a233b
91a3bbba23803128
33bb291331933bb3
91330833bb33bba2
10133bb3bb912231
2abbbb1932a2bb80
bb1923bbb1919133
a2b91331933bb32a
00833192911913bb
80bba2bba180bb08
232ab339132abb90
3bba2bb332a23b91
332a2bb2a1932a23
1333bb33bba22291
32a22abbbbbbb339
911233bb33bbb308
b3291bba2bbbb32a
32aa2bbb2abbbbbb
bbbbb3bb9132aa23
13bba2bb28033193
19bbb91bb32aa239
21913803331923bb
2abb191919191803
bb2abbbbba2bb3ba
2aba232809133391
291ab3b1933a2bba
23b91233bb801133
0133193191193319
19233ba222918020
1bba23319bb3ba23
913bb33bbb33bbb9
29191a2bba233191
3b91308132108033
a2bb33bbba2bba23
b91bb2abbbbb180b
bbbb3bbba23a2abb
bbba23008333bba2
919b32913391bb33
333bb2a23bb91332
b193391933a2bba2
1aba2bb3191913bb
2bba2319b0803329
380bb3bb2a192319
b33ba2bbb3192280
bba231922a0833bb
a2ba2bb33bb33913
913339133191b2a2
bbb3391bbbbbba2b
1923bb192391b3a2
8080832aa1bb1933
92a3b9133192bb90
b31923bbbbb2a231
23bbbbbb3bbb291b
2ab19191331933ba
13bbbb33bb2abba2
a1933bbbbbbbb329
bbbba233bb19bbbb
bbba1bba232232ab
280ba2ba2a19bba2
0bb333801923ba22
bba23bbbbb319a18
991bbb2abbb33080
b2a2aa23291bbba1
abbbb32a2bbb33bb
3919332913192a22
132913ba233bbb33
bb32abbb31933a19
1113319b19191913
01803803183333b9
bb33bb19233ba218
bbba233bb39132ab
3b912332a2bba2bb
a2a2338033082192
19bbbb3191912233
33bba23280223192
a1933ba2bbbb33bb
2803332abba2abb2
3bbb33a2a3bbba23
bbbbbba233ba2bb3
80101332a23bbb91
bb2abbb319bbb911
bb3bbb3bbb332abb
b91232aa2311233b
ba2bb2a23bba080b
380233bbb3319133
3bbbbb33b1912aa2
132ab33bb3a233bb
abbbbbbbbbbb3329
32aa23bb3b913332
a23bb91bbbb90bb3
a2bbba2391bb2abb
bbba2291ab0822a2
291b2abbb31922ab
801131913ba2bb33
ab32abbbb191308b
1923bbb319219332
ba19bbb91bb32913
02332a2ab3391333
2abb080bbba19b18
1b912132abba2bbb
bbba238023319219
933a192abba22abb
33ba2bbbb91bbb31
bb19219219128033
2332aa23bbb32913
32abbbbbbb19bbba
b3bb3bbb391bbbbb
b33bb3319bbbb3bb
bbbba2280801232a
802132ab191bb32a
bb3bb28021008333
32aa23bbb1809080
91bb3bba180ba2bb
3332abbba2291291
b91bb3bb19308080
380233bb333bb2ab
b2abbbb91332a291
b39133bba232abbb
bbb2abbba2ba22ab
ba22803333bb3913
bbbbb9121132a2bb
bbbb3391bb91bb33
1913ba19a1bb3391
ba2bbbb19191bbbb
a2391bb332ab191b
9121233ba233bb32
b2abb33bbba22ab1
bb33193bbba2ba2b
010832133391913b
b3380333bb192318
3bba21908180333b
b3bb2abba2238033
bb3391a232abba2b
280232a291332abb
232abb801133ba23
81391ba2bb33bbba
1922a233bb319230
bb32a2abbbbb1919
0232abb331913ba2
08080bb2abbb9120
2a2a232a91280808
1921913291319133
19180232ab339133
833bbbb3a2a23bbb
ba23ba2bbb291330
a2bb32918032aba2
13ba2bb3333b91bb
29133190823b9110
803329133b91332a
2bbb33192291bbb3
bbb32a913233bb2a
3b2a29132ab1923b
bbba2bb3a2ab3193
a2a23bbbb91232ab
232a2ba2bba2bbb2
1bbbb1913bbb2aba
bb91bb2a233bbb39
abbba2ba2333ba2b
112108180bb2ab32
33bbbbb1931923b9
b2abba23bb19bbbb
ba233bbb913bb33b
bb91ba2b3291933b
bb33b91ba23a2bbb
2a291333bbb32913
91a19bbbbbb91123
19bbbb3bba233ba2
1319133bba238033
08001231912ab329
333bbb33a1913190
333b91083332a291
bb080bb2a2913083
319bbb2abbbbbba2
380bbb2aa2191380
803319bbb913bba2
33191a2a2ba23332
2abbbb2a2bbbb391
bb33ba22a3193191
bbbbba2ba2333bb3
233bba232abb1923
02201801130833ba
bbb9133ba2380208
ba2391ba23308291
332a2a2a2bb192bb
291ba2333bbb1913
2330808088008033
3bb33bb332abbbba
0803332abbba1913
91322308b8083000
233a291319ba808b
bbbbb2abbbbb1801
29132abbbb2a291a
2abba233bb291bb3
32083291bb3391bb
1913bb33a2a233bb
291331922a3b3913
bbbbba2b19bb3bbb
2bb2a2ba23ba232a
2b19bbb39132abba
b2a19bbba232abba
3bbbbbbba2bbba2b
bbb33bba19bbbbb3
33ba2bb3bb3bbb19
b33bbb2ab3391803
2a2bbbbb1932a3bb
b3bb3391bbbb192b
bbbbba219180233b
232332a2bbbbbb33
bb333ba23319a1ba
333bbb3bba280280
08033391a2bb91bb
22a2a23bbbbbba23
bb913319bb31932a
a2ba2bb1913319bb
a2bbba219b08080b
2bbbb31923b91332
913803319280333a
1a232ab180b332a1
bbbbba1991bb32a9
33bbb1918010132a
32abba23bb19bbbb
b91bb33193bbbba2
2380abba2bba2223
ba2bb2abb32abbba
bba23231933a2bbb
33bb291319ba1923
802001232ab33a19
3bb333bb33ba2322
2333bbb333ba2bb3
b291211232a2bbba
92291931912abbbb
ba233b332a291331
0180bb33bb3bbb3b
33ba23b910003228
32abb191319132ab
b802132ab19bbba2
1923bb9121130823
b33bb191332ab291
3bbbb33bb1913bbb
ba233a2bb9120013
2ba2bbbb2a219a1b
91ab33bbbba19bba
333bbba2bbb2a222
b32abbbb3913bb33
91bb3ba2bb33ba2a
081332ab32a2bbb1
bbbbb19bba211802
b3ba2bba2330832a
abbbbb3bb912133b
abbbbbbbb332a232
22ab333bba2bb2a2
a233ba232a291319
abb2a23ba23bb2ab
191bba23ba233bb2
1923bbb1939133bb
b19233bb3bba2223
b3228080232aa23b
a23bb19bb912280b
8018080ba2ba2a3b
b33bb2a2ba230830
3803391bb33bba2b
ba30831913bb2a23
22a2a22a233bba2b
2380332abbbb192a
b33bb33ba233bbba
32aa23380bb3bb3b
333ba23332919180
1913a2abbb339191
3bb191bb29120023
3ba23bb191333bbb
32a2a2bb2a2bba23
91932abbbb391bb3
b380332a2a280321
809b33bbbb2aba2b
2333ba229180bb33
bbbb31923a2913ba
3bb3332ab33bbb33
93a2bb33bba23192
80bb3291bba2abb1
2a2a232a291bb332
333bbb1913b91bb3
3bb333ba233bb913
91bbbbb308bb9133
33bbb29132280bb2
809a191933bb2abb
333bbba229121802
291ba23803333ba2
a2bbb31933bbb083
33ba2abbba23191b
bbbb3bb3bbbb32a2
bb2a2a2a2913333b
80bb1933b913333b
380300023191bb90
b329191380ba2122
b91bbb391333b91b
22ab33bb2a2abbbb
29132a2a2291b912
bbb2aba2bb33bbb3
ba233ba191922a3b
932a3b291b291bbb
91333a19319b0831
a2332abbb2a2a233
bba2332a1923a2bb
b2a23913332ab19b
91100231933ba23b
230831928032133b
3b91100100000802
819191bbbbb3bba2
912809b083318030
11808b080b29132a
abbbbbb33bb28022
bbbba2280ba23332
1bb3391ba2bb32ab
19bbb33bba23319a
ab91280bb1919133
bbb333bb3391bb32
b3a2aba233bbb32a
319b08391320833b
31991bb333bbb2a2
1322913bbb192913
933bbbb0833bbb39
19bbb33bb32a2a21
a23bb2a23bb19133
bb80bb32a22aba2b
aba233bba2bb333b
3919a1bb08101332
a29133ba2a19bba2
ba2ba2bba2ba2332
ba2bbba233193a2b
91b91013191bb33b
233bbba192330822
2abbb2aba2318011
32ab3a1923ba2bb3
bbb39132abbba233
32a2a23bb391333b
2abbbbba2bba2a23
33ba23333bb1932a
bb332aa228021308
1ba23229180bb19b
bb2a28033291319a
a2218333b9121233
2bbb33bb18033192
380bbbb280211319
3bbb33a1913ba232
33bb291a2abbbb33
2abbb32a2a233bbb
93911922a232abbb
bb2abb319391bb31
232abbb3bb3bbb3b
32a28031923bb912
bbbb911232913191
abbbbbb31933a2ab
bbbba232ab333bb2
108319191abbb33b
080820832a231803
b39132abb32a91bb
3291932a291ba2bb
b32a2a23bb33ba23
919192291ba2bbbb
319bbbbb32a2a231
ba232abbbbb33101
bbb31923ba233bbb
80bb1923ba2a233b
0331083321808080
aa2391bb33bbbb18
b2a19191bb2a2bb2
380bb2a2bbbb2abb
2abbbbbb32a2bba2
b3391bbb2a2bb91b
38033b91233bb33b
a2abbb2802233191
bbba2333bba2a232
3bbba2bba2201219
9132abbbbbb19193
a291bb333bba2bb1
80b8020023bb2aa2
1933bb32aba21803
23bb33bb319bba23
b33380332abbbb2a
333bbbbbbbbbb33b
919a28033391b913
2a33bbbba233bb32
bbbb3a2320833308
b193a2bbb9133391
08033291bbb291bb
193083291bb91211
92a291ba22332aa2
2ab1923380380331
a2333bbb33b91323
3221923192291bbb
2802219122801081
bb2abb3391bbba2a
a2ba2333bbbbb191
180333bb28033291
b32abbbbbbbb3319
bb9191ba2bbba2bb
2ba2ba23bbb332a2
bbbb33bb333bb33a
3bb180183391abbb
3912abbb380333bb
280333391bb3bbb3
23b9121131908080
11001122233bbb19
b32a2a23a0803802
180180112319391b
2ab332abbbbbb191
933a233bbb329133
91ba2bbb32a30831
bbbbbbb193a23192
191bbb33ba2ab33b
2331939139133bbb
bbb32a1913bbb3ba
bb33ba22abbbb32a
2bbbbba2bb2aba2b
391ba2bbbba2333a
08b919bbbbb32a2a
2318080b8088080a
1332ab191bb33b19
bbba232abbbbbbb9
3a1933b9133083a2
0333bb333bb33083
32a232ab33bba238
333bb32183321803
09b080833bbbb291
380332a1923ba238
2bbbbbbb08021022
9132abbb32abbbba
080bb3308133bb32
23082291319b1808
191bb3391abba2ba
1ba233bb3319bbbb
91bbbbbbb91bb339
230832a29131922a
b0833bba219191ba
932a229191bb33bb
ba2333bb3193a231
2aba233b91bbbb2a
3919180ba2ba2bb3
33bba2bbbbb33083
bb9120219b803191
91333bba28032abb
291ba2bb33bbb191
2a233b91332abb33
bb330833bb191bbb
33bb193bb3391bb3
2a2191bb33bb3191
2332a19138080bb3
2913bb3ba2bb33ba
a233bb2a2bbb2ab3
3391919180bb33bb
91a2333bba2bbbbb
391abb32a2bbbbb3
ba2bb33280332ab3
ba2ba23191ba2333
b1921923291a32ab
0bb332380ba2180b
9133bb3bbb321808
12a2a291333bbb32
b2a3291a2bbbbbb9
9232ab33bba2ba2b
2a23ba2bb33bbbb1
1bb913802232abb3
332abbb1921912aa
2bbb2a2bb9123291
b2a2a3a2a23391ba
0833bb913333ba2b
033291bb2a2bbbba
91332abbbbb2aa28
ba233bb3339132ab
1919133391332abb
ba2bba232abb9133
192bba2329129191
1bb3319191abba23
32a3bbba192ab329
328032a2a2a232ab
291319bba19bbba2
3bba22ab319291bb
1332abbb91200133
08133bba2ab08239
a238032180800023
80bb32a3bb91232a
bbbb2a232913bbb3
ba22801133ba2333
a2a2bba2180bb333
bbba2bbb3bb3a2a2
b912132abba23bbb
233319133bb32abb
1ba23ba2bbb32aba
bb3ba2333ba23319
bbb31922a291ba23
3ba233191ba2bbbb
bb33bbbb3333ba23
32abbb32a2a2a33b
18080bb91333ba23
ba22a22abba2ab91
3bbb291bbb291a2a
108131130832a2a2
1333bbba21800812
0831913bb2913329
1928033ba2331913
33bbbb2abbbb1923
9180bb3b1933bbbb
9b1919191bb19081
ba22333bbb329131
bbb3bbb2abb91180
3391ba233bba2333
2003319191a2a913
ba23391a2a2abb91
bb3391bbb1933bbb
332abba23bb19bbb
bbb32803333bb391
2b9121232a91333b
03122391319b080a
a2bbbbb308308008
ba233291ab0833bb
9133bb91ba2bbb33
ba2bb3331913bb32
2bb3a2bbb32a2abb
3291291bba2ba2ba
32abba2bb2a232ab
bbb2ab9133291ba2
9131912a233bba2b
bbb332a2a2ba2333
12a908b082a29133
b1919b33bba2ab08
1913081332aa232a
291ba2bb28020022
bbb33803319bbbb3
a332a2b2a2a23bbb
932a2bba233bb2a2
23291bb2a1933ba1
33083391bba2abba
192a2a391ba2b912
22919319280333bb
bb3a1923bb338023
3bb31933bb91bb33
9b0833a19291bbbb
91b91bb808aba231
bbba23bb2abbbb33
bbbb1932a2a22abb
031132ab33bba23b
19bba2bb18022238
bbbb33bba22133bb
33bb3bba2ab1933b
bba2380bb19233bb
912abb19232ab33b
a1931933a2bbb193
3bb331923bba2bb2
91380a2ab33bb191
0218330833bb33bb
10232abbb19bbb28
3291ba233bb3b912
bbbb32a2bbbbbba2
bbb2a2a192912abb
bba23bbb33bba2ab
2a22ab31933ba2ab
133bb91222291bbb
ba2108300232abb9
131923b391a2bba2
33ba2aa2bb319339
333ba2bb91102308
132abbb3bbb18021
b2a23391333bb339
0bb28022319bbbbb
933bb2abbbbbbbb8
a3192913333bbbb1
3bb2a232abbba2a2
bb32abbbb33bba23
ba2bbb3291193291
b33bb333bba22abb
32a19133bba23bbb
2a291330823bbbbb
b2a33ba2b3bb33bb
b33b2abbbb33ba2b
80100033bb31923b
bb333bbb33081391
b2a2bb291a291333
b33bb1922aa2bbbb
3219080bb339133b
38032abbba233913
122319132abbba23
3bbb3a2bb3391bb9
133ba2b911232a23
bbbbbbb19bbb3329
193391ba23bb291b
ba2bbb333bb33bb3
ab333ba23bb19180
2a3bbbbb32083332
bb180101333bb32a
bbbbb291333bb33b
123bbbbbbb3bb33b
ba2ba23bb3b91101
bba2a2bbba2aa22a
2a2a22aa31932abb
9333a2a191803319
2abbb9121233bba1
abbbb0822913b2a2
bb91bbb3bb3291a2
bb32a33bbbbb2abb
b191b801108bb2ab
bb91bb332abba23b
bbbbbb33bba19191
a233bb2a2a2abbbb
121023291bbb3bbb
038032291333bbb9
23ba2bba19b08118
08339130833ba233
2911990808080213
ba2380b912233083
a23391ab33ba2bb3
192abb31933bb91b
3bb3ba2bb33333bb
ab32913bbbbb32a2
2abb33bba2bba232
233bbbb33bbba233
329191801132abba
1bb332a2a2a291ab
ba233ba2a2ba2bb9
233bb19291a2a2ab
2219b0823bb391aa
3a2abbba2bbbb380
130833bbb391ba23
291bb8033bba2a19
23bbbbbba23ba2bb
91bbb2a29133bb19
bbba2ba2bbb3bb33
329133b91333bb2a
91bb32a291802003
91bb3193a29133bb
b32a2bb333a2bb32
a291bb1919132abb
3bb1913bb2a19232
b191933bbbb91333
2a22abbbb280333b
80bba23bb3192a2a
2b2abba21933ba22
1332913233a2abba
23bb19191abbb912
2a2a280bbbba2bba
bba2abbbbbbb2ab3
2ba23391abbbbb19
b291a2bb3bb33bba
19132a23bb332abb
8033bbb2abbbbb2a
91bbb91311801021
a2280332ab191291
b1933b91180ba2bb
a22918021280333b
2223391bb31933bb
912a23bb911133ba
3332abb32abba231
3bb1923ba23bb391
a2bbba23192b2913
11080bba23232191
333bba2bb2802100
bbbbb339133ba221
1923b9128091bba2
32a23192abba2a2a
bbb33bb333b91113
3129132abb91233b
233b91333bb19191
bbb31912abbb8010
bb2abbba2331933b
abbbba1919191933
1bbb33a2abbbb3a2
2191913233291339
2129180ba2bb3802
32a23bb911213802
1228021112308319
bbb2a2a2bba2bb39
bbb291bb3bb33a2b
a23bb2aba2331923
b291b91bb333ba2b
1923191932a2a2ab
bbb2a2bba2bbb192
19130808bbbb8033
2abb1913bbbbbbbb
bbb2a23391ba2bb3
91332abbba23bba2
3313291abbbb3291
2280bb32a2803008
192a23b913321803
913308192a239133
2ba22abba2bbb3bb
bb3ba2332a2ba2ba
13319333bb333ba2
bb191abba2a19239
32a291bbb291bbbb
abbbbba230829191
bbb19bbb332a2a22
bb29133bb33bbbb3
bb9110230833391b
31923bbb33bbb32a
1b91b91bb3191803
bba232abb1913bb9
3001123bb332a2ab
aba23bb91ba2b081
33bb2a2bbb3bba22
bbbbb38033bbbbb3
3291391abba2308b
bba2bbb2a23bba23
b2a2913bb333bb19
b32abba2b912232a
92ba2ba2b2ab33bb
bbb19133b9121231
ba22abbbba233bbb
3bbb3192339132ab
333b91332abb9123
2ab3391bbb913108
bbbbbbbbbbbbbbb3
bb2aa232abbb2abb
bb3bbb9191abba23
2a2abbbbb3391bb3
abb2a2913bb91333
80813bb33bb91332
33ba280233ba2080
13319bba232abb2a
bb8012332a22a2b9
bbb808080803332a
3a2a2bbb2913333b
ba23bb333a2aba2a
91332913bba2bb3b
bbb91308133bb332
a23bbbba23bb319b
23193192291a2a2a
bbb913bb3bb3391a
332ab33bb391a233
803233ba19193b91
1319b08bbbb33bb2
80bb19b8808ba229
29133bbbbb083391
0211802123193193
bb33bba231911918
391ba2abbbbbb33b
3291bb333bb3bbb3
191380333b911001
3bb19b33bb1932a2
91bb33a2a291bb33
329130812a2bbb33
922a2a23bbbb3bbb
b3bba21991ba2331
bb3bba2bb332abbb
391abbba2bbbbb3b
b2abbb391280bbb3
132abbb33bbbba2b
2ba280223bb33a29
ab32abbba2333bba
a80ba21012319232
a2bb2a23319bb808
3332abba2bb3bbbb
12331913ba2bb280
38033391b9123bb9
3bb1922aba233bbb
120132abbb32aa23
bbbba2abbba232a9
bbbbbbb0823bb33b
080bb332abbba22a
22913ba2222a2bbb
2913bb328032332a
1912abbbbb91bb33
380333bbb3bba233
2a22a233bb332a23
13ba2332a0833a19
b2a1922abb319329
a08b08083291280b
bb1922a08329132a
9133bbb2abb19133
319133193391a231
23bb2ab91333ba23
a2bbb180ba2333ba
33ba2208333192a2
23b912081333bba2
91bb2ab91ba2bb2a
b3bb91bb31930833
1330833bb3bba2bb
a233ba2bbb2ab912
33bb32abbb91bb2a
9191380330813bb3
232aa2bba2bbbba1
91bbb291333bbb2a
bb3b2a2391bba232
2ab33bb2abba2333
22abbb3bbb2abbba
23bbb2a2bba191aa
291bbb32ab082803
380a2bbba2331923
b333bb3bbb2abb91
bbba233bb291bb3b
bb3329180bb2a2ab
bb31913bba108133
bb2a22918028080b
3bbbbb91bb280233
b2abbb1923bb3193
bb3291192a23391b
3bb2abbb2a083391
913128080332aba2
2ab32913bb391bb1
232abbb319233bbb
bb3b91b91bb33bba
bb080bb339191333
91bb32a232a2bb91
a2a2a2a2bbbbbb32
931912abba2abbb2
b32a229191bb32a1
333bb2a23bba22ab
bbbbba19b0813803
3bb33bbbbbb1912a
bbb391a23191bb33
81391919191abbbb
93291319233bb330
1bb19193291a2a21
bbbbb33b913333b9
2a2bbba2bb331913
3bb319180bb2a2a2
812a2a1932a2a2a2
1923193391bbbbb0
ba2a2a23bbb2a193
1321919233bbb391
9133329133bba2b9
80211180832912ab
bb3bbb32abbbba23
3bb33bbba2a29133
a2a2bbbbbbb3ba23
29131991bb2abb3b
bbbbbbb329133a2a
2919180332a2ba19
92391333bb280233
922abba22a2a2911
91bbb391abbbb2a1
330829133bba2333
130832a2ba232280
3bb33291ba2ba210
2ab33bba1991bbb3
2a9138033bbba223
1330833bb80bb193
31923b91232abb29
9191380b19239133
bb33bbb913330833
391bbbbb332a2a2b
2a32a291330833bb
3ba2b80200133bbb
a228012128020012
b2a3ba233191ba2b
ba233ba23233ba2b
a231913339130833
192a908a008ba232
b33bbbbbb3bba2bb
192a2bb333b1933b
a23bb2913391abbb
3bbb1918032aba22
a2a2bbb91bb32ab3
ba21013291bbb391
1ba2bbba2bb33291
2380380bb3319239
19b0833bbb91bb19
bb919a1bb33391ba
132a2bbbbbb32abb
2bb3291913192a39
232abbb2ab91bb3a
29191aa2b9131833
9339133bbb912123
2913bb33ba2bb2a1
bb33bb333a2abbb3
abb33bb31918032a
b803191339133bb2
3083192bb32abb80
bb19329191331913
083291933bbbbb33
803391933913291b
3232a2b91333b912
91bba232a2a23391
ba2a0833bbb3bbbb
33bbb1923bba2a2b
b3391bbbb331922a
3bba2ab91bb19bbb
91a2abbbb193291b
b332abbbb1923bbb
a2bba33a2abbb91b
1380332abba2bb32
291b19132abbbb08
210ba1332aba2a23
