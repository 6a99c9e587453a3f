332ab33bbba23319
bb19280332abbba2
2918011132ab333b
32a2a23320823bb3
9232a23bbba23803
bb2a2a2a2bb33331
ba2b3bb08b08333b
0818032291bb333b
2abb329130800001
ba231133bb333bbb
3bbb3bbb33310133
332a2a33bb2abbb3
3081333bbb3291bb
32abbbb3bbb33291
23bbbb1933bbb2a2
3803210180112108
3b193a232a2bbbb3
0333bb3bbb2abbb3
bbbbbbb19bbbb338
33291bb3333ba2ab
a2a23bb291bbb3a2
0bb333bb331932a2
2abb083803808028
332ab33bb2abbbbb
0bb333bbbbb2a291
abb3191391bba238
3bbba080bbb2a332
012291b3bbb332a2
b33bbb2a3bbb9120
0833291913308bbb
23a219232aa22803
8280bb2abbb2ab19
2aa2a1933bbbb2a0
3bb332abbbbb2a2a
813332ab192ba233
919132ab33bbb320
3ba2bbb1933bbb32
08291b331923bbb3
1933bbba23219132
a2380bb319233bbb
bbb33bba22232abb
2a23919b0bb3391b
ab33bb33291ab2a3
3a2a231933a2a232
b2a1923bba233083
3bb2a22a32a233bb
a2a291ab913232ab
91332abbbb192a22
bb191919191aba23
3291bbbbbbbbb33b
80988b9133803191
b333b2913319b191
bbbb33bb2a2a33bb
33191391bb3bb333
bb3bbb33bbb33380
92bb319191391bb3
ab19132191321221
2a3bbbbbb332a280
bb2abba233bb2abb
b32a232abbba2bbb
bb191bb333b3bbbb
bb32a22a39132a91
3bb2a3bbb3bbb33b
2bbb333bb3391bb3
a2a291bb3bbb332a
a232ab33a2a3bb33
193a291bb3333193
3bb33ba2ab19332a
bb19b1bbb2ab19b3
abbb33a232a3a23b
bb33bbbbb3bbb332
bbbbbbba2bbb2abb
3bb33bb080bb2abb
bb0833ba2380bbb3
1bb333bb2ab33391
b333bb391bb2abba
91bbb3bb3329133b
a2a2391923913bb3
bb3bb3bbb32abbb2
bbbbbb191bb29133
32a2a232a23bbb19
a080ab33331923bb
bb3bbb32a233bbbb
b333bb332a2a2a3b
ba1919193bbbb91b
bbb3bbb333bbbbbb
280233291bb3bba2
b33bb33191391b91
91bb3a2ab192a3a2
2bb33a2bb3391331
9bbbbbb0832913ba
29133ba2abb91331
3bb33bbba2333082
3bb3319233bbb333
22913193a233bb33
abbb33391bb91322
bbb2abbbba191bb2
2a2332a2b3bbb33b
bbb33bb2abb33a23
91a2bb2ab3380bb3
a2391a233bb2ab33
2a333bbbb33a2abb
3bb33bb328033bbb
33ba21080bb39133
3913bbb33bb3bb33
9191b91abb2abb19
2a23bb2ab3291291
b3bb33bb31913803
191ab33bb19233bb
33bbb3bbbbba2bbb
332abbb3391bba23
b33bbb33bbba2280
bb33bbbbbbbb080a
3bb1923bbbbb32ab
3bb3bbb333bb3bb3
3ba220800133bba2
23329133bbb2abb3
1abb90bb3bbbbb3a
33bbb1921180bb19
80832913bbb91bb3
bbbb913101220813
3332abb3bbbb33bb
9b0833bbbb0833bb
233192b913222291
bbb3b1933b3a2bba
bbbbbbbbbb291333
b2a23bb2ab33bb33
3bb333b913221923
a91bb2a2bbbbb2a2
bb19233bb3bbbb32
a231919ba193a233
0bb33bbb3bb19bbb
bb2abb32913bb338
230823a2a23bbb3b
2333ba232a2bb802
bb3bbb33391333ba
bbb32ab3380bb333
bb333a2bbba2bb33
bbbb3391b3bb2abb
b2abba19bbbb333b
abb3bbb3bbb33bbb
23a29133bb3bbbb2
91b9121233bb3319
bb2abb2abb33bbb2
33bbb2a332a23bbb
bbb33291332a3913
b3bbbbbb332a3b2a
3bbb32a280bb32ab
a2a2a22a23a2bb33
191380bb19332ab2
ba2bb2ab332a2ba2
bbb2a291333bb19b
9133bbb32913bbbb
33bb333bbb2ab332
3ba232a3329132a2
2310133bbb3bbbb3
2a33bbb331923bba
bb3333bbb333a2a3
b32abbb31923a2a2
2bbbbbb33180333b
b2ab3ba232abbbba
80bb2abbbb0833bb
233bba2bb3322913
3319bbba2332aa2a
91bb3bb332a23b91
a233bbb191913bb3
aa232108080bbbb2
333b2a33bb2abba2
abbb33191bba2322
bbb19333bbbbb332
2bb333bbb3bbb333
b2abbb3bb33232aa
32220823bbbba2bb
333ba2bb33a2a291
332ab3191380bbb3
a2bbb3332a233ba2
bbba2bbbbb3a2bb2
923291333bb2a33b
bbb32abbbb913331
bb3bbb1933bbbb33
bbb33bb2abb33bbb
32abbb2a232222a2
b32ab19333bbb193
2ab1933ba23bb33b
19131923a2bbbbba
2a2bbbb3b2a23319
bb33803118011233
80333192a2bb333b
bb3b2a33bbb31913
01923232aba22913
03332abb391b08b8
1923bbbb33a29138
b8021233bbb91bb3
33bb3380bb333bbb
bbb328033bb33bb3
2bba23333bbb2a2a
19228030823332aa
2ab2ab2a23bb32a2
b1933bb333bb3bbb
2391bb33391bb2ab
b80108101232abba
280333bb2aa23319
9133bb391b3bbbb3
bb33bbb2abb2a233
33bb3bb33bb2abbb
a22233bbb1933913
33bb2a2bba2333bb
abba23332a233bb3
1bbbbbbbb333bbb2
2112319191391219
3bbb2a33bb33bb91
32ab3bbba19b1bb3
232a2a22a233ba23
1112331913a23b2a
bbbba23bbba23100
bb2abbbbbbbbbb33
b91221191333bb3b
bb319bbbb32a23bb
233bbbb3bbba2391
bba23331913bb32a
bbbb08329191bbbb
19232a3a2bb33a23
3bb193bbbb3391bb
a233bb2ab33a2a23
21923913319bbbbb
1bb193bbb33a2319
bbbbbba238033329
91bb332291331923
a221219bbbb3a2a3
3913911923a233bb
3329191ab0833ba2
802223a2bbb08b08
bba210122a2319b0
bb391bbb3bb2a22a
b2a232abb19b33a2
080bbb19b0833bbb
b333bb33bba22808
2228031291bbb3bb
2a2bbbb33b3bb913
32abba2bbb33bb3a
bbb3319191191391
a232802332a2a23b
828032aa19b0833b
a2a2a3bbb33b9120
a2320122a2bb32a2
a22aa19b0822a23b
91922912a2a2a333
bbbb801191ab3291
3bbbb19bbbb193bb
91bb2ab3391333bb
03119133bb33a2a2
bbbb191bb332ab28
33192180318332ab
81380333291333bb
233bbbb333b91210
bbb33bbbbbba2308
ba23bbb3a2a3bbbb
191311232abb0833
332aba2abb329139
bbb333bbbb333291
a2bbbb2ba2333391
331922a33bb32a22
2391333bba2bb3bb
1923bbb1919bbb19
bbbbba232a2bbbb3
b30810813912a2a2
13332a231923a2bb
3913bbb3a2bbbb29
a232abbb2a23bb33
31223bb32abbb193
bbb33bbbb1933b91
2bbb3ba232121291
b333bb2a2bb333ba
bbbb2a2319b0833b
a233bb3bb339132a
32a2bbbbb91332a3
32abbb33a2bbbb33
3333bb3bbb333bb3
233bbb3a2bbb33bb
2a23bb3291bb192a
0bbb2abb333bbb2a
a1bb193ba19b0808
a2ab33bb332abbbb
b1802233bb32a23b
a23a2bbb3bb333bb
33bb33291319b192
3bb33bb333bb3bb3
bb080bb33bbb3bb3
33192a232abb33bb
b332a2a33a2a2280
280a80bb3bb3333b
a33bba2bbb338032
b2912ab19b1933a2
ba2ba2bb332abbbb
bba2bbb3280bb33b
91bb33bb32a22abb
291333bbbb2a2a23
913bb33a2bb33913
32abbb19ba231121
33a2a2a3a233bb2a
a2322332abb3bbbb
1803122ab333a2a2
12191ba2bba21919
913280222232ab29
1923bbb32abbbb32
3211801100083333
a2bb1933b1923ba2
b3bbb2a2a23bb333
23ba2ab2a2a2a2bb
1308133192913319
b2abb1923a232a29
233bb3b33a2b333b
19bbba2ab391333a
bbbb391331913113
33193b3a23bbb2ab
913082333a2b3bbb
33291391bb33a232
b912802220823083
328082391a23bb33
bb0809b0890bb2ab
bbbb3b3bb31923bb
2a233bb3bb2abb91
133bbb3a2a2a2bbb
b333bbbbb2913100
803193bbb33a23bb
bb2a23191923bb33
232abb33a232a2bb
291bb3391a233ba2
3bbbb3bbb3380bb3
0820828033bb2ab3
1933a232a2913222
ba2bbbb19bbba2ab
801232abbbbb33bb
a291330823bb3291
1923bb339133ba22
bbbb91ab1933ba23
33bb2abbb19bbbbb
3ba22919191a91bb
31933bb1929133bb
bb91bb2ab33bb2a3
a2913bba2bb2ab3b
ab2912913bbbbbb2
a2333bbb33b91332
bba2bb32081332ab
31921291b91bb191
b291332a2bba2213
33bb33bb2abbbbbb
8032ab193bba2319
2a22ab083391bbbb
2abbbbb192331913
391322280333bbb3
33bbb08391332abb
291bbbbba2ab2abb
b3291913bb2ba233
2191abbbbbbbbb2a
ba2391bb33191380
3391bb193331923b
abbbbb33bbb2a2a3
1280332ab91bb191
9232100119b19111
2bbbb2ab91280bb1
bbb0810123193bba
32ab33bbb2ab3391
2291b91331939133
933bb91bb3332aba
33bbbb2abb33a231
2219232abbbba2ab
33319133bbb08000
bb1933bbbba1bbbb
a2bb33a2a2bbb3b3
3bb1923bbb291332
bb333bbb332abbb3
3201233bb33bbbbb
bbb3308239191380
91332ab191913333
29132aa2380bb333
391ab2bbb2abb32a
9191333081380bb3
2a22a2391bbbb331
bbb0833bbba2332a
239133bba2331923
0bb32abba22a2913
2a2bbba208b08238
1333bbb2a2bba2bb
ba233ba2311232a9
31932a33bbb32a2b
2abbbb33bb333bbb
0232a91233ba2223
3bb333bb33180328
9132220813bb3192
ab193bba2bbbba1b
802233bbb2913332
bbbba219133bbbb2
2a2380333bb33bbb
b80222ba22222a2a
a2319133bb32a33b
233bba23332abbb3
391bb1933bbb332a
80bb29119b191a08
19bbbbb1933bbb33
3bb3bb33bbb33a19
1bb2abbbb19332a2
8232abbb33191919
32a291bb33bb2ab0
2abbb331923bbbb3
83391bbbba2aa2aa
22192bbb2abbbbb0
b3391bb3a2322802
bb91333bb3b1933b
333bb3bbb3bb3a2a
332a291b91bb3391
33bb33bbbb082380
2a2bba23bbbbb2a3
b193bbbb1933bbbb
3bbb33bbbbba080b
11232a233bb2a233
bbb080ab0809b180
ba180380bb193391
bb3bb33bb3b3a2ab
200211911222a233
3bb33bb33193bb91
a22ab080abbbbbb3
2abba2280bb332ab
332a2a2a1933a2bb
a232aa23331933bb
b2abb33bbbbbb332
332a2a33bbbb191b
333bbbbb91ba2bb3
2a32ab1923bb33bb
bb3bba2333bb2a2b
bbbb2abba23191bb
2a2b91212219191a
3bbb33192319291a
80332abbbb193193
bb19bbb08bbb8032
133a2333bb33333b
2391bbb3bbb19239
3bbb33291332abba
1133bb2abb33bb33
133081380320b802
b2a2b1933bbb1939
3391b91a2ab333bb
2ab32a2380333bb3
bbb2aba2bb331123
ba23291bb3280380
333bb2aba080a2ab
a333bbb291bb33bb
30823a2a2bbbb332
91bb2abbbbb29133
80212319b1bbba23
8000133bba2bbbb2
91391bbbb3bb3320
28080bb2a2bb32a2
933bbbb08083bb91
923bbbb2a233bb31
2233bb332abbbbb1
ba2bbbb333ba2280
bb3291a233bb3b3b
22082391bbb32a23
bb2aba233bbb1913
380333bbb192a2bb
bbb32a23bbba2ab3
291391bb19319191
3081380bbbbb3319
1933a23bbbbbbb08
bbb1933bba23bbbb
3308232abbb91333
1191b91211100803
ba2bb332ab081012
31923913bb32a23b
bbb1923a2bb080ab
1803232abbba2bbb
232abb3bbbbbbb39
923191923bbbb912
21923bbbbb083291
bbb333bba2211119
80332aa2380bb19b
23a2a29133192a22
2a23319291391919
1923bb3b3bb2a33a
83081913bb191bb3
00012332a2b2abb0
2a3bb33bb333b912
191913bb2abba2bb
bb3319bbbb33bb19
32ab332a23bb1923
9133bbb2aa2ab191
a3bbb3b3b3a2bbb3
391bb33bb2a2bbb2
abb9908ba23bbb19
3332abbb3a22a232
bb33bb2a3bb3bba2
32a33a2bbbb333bb
12001219191a33bb
b33bbbbb91332919
bb2a222233bba2bb
0130823a2192a23b
1a2318010132a912
bb33a2bb2a330839
192912931933a233
192391bbb2ab33bb
3bbb333bbb339133
bb333bbb91320013
291332082380bb3b
bbb192a23bbb3291
333bb33a2bbbbbbb
30833bbbb33bb2a2
bb80bbb2a2a33bb3
a230823bb2a3b2ab
33ba2333bbb33bbb
2ab331923a2a2bb3
a2332ab2a2bba233
2a23bbbb3bb2abbb
3b2abbbbba232a23
bbb291391bbb1933
319232a33a1933bb
9191912220833bb3
380bbbbb2aba2322
a23803112333bba2
331923a28032333b
1333bb3bb91333bb
3bb32a1913918011
0332abbbb19b32a2
32ab339131911918
aba233bb2ab32803
bb33bbb1923bbbb2
232ab193391bbbbb
bb2abba219111111
bb280233081391b3
92a23bb2a2bb2abb
2ab2a2a2bb082331
ba221222a23380bb
bbbbbb3bb3bbb3bb
ba2332abbb33bb2a
923bbb2ab2a2bb33
ab33bb3391b91331
33bbbbbb33bbbbb2
31933bb33bbb3a19
bb19bbba22808022
29191bb332a23391
bbbb2a233291bb33
32abbb3bba2bbb33
23ba233280bba2bb
132333bbb1932a2a
322aba2210083329
a23a2b2a232abb91
0bb291332ab193a2
2a23bba2bb333089
2bb3bbbba23bbbb3
191bbbbbbbb33bba
3391bbb33ba23112
2a23bb33bbb333bb
3bbbbbbb2abbb33a
bbb3bbb33bbbb193
b91bb332aa2bbb2a
9bb0833911923bbb
bbb08bbbbb333331
bbbba2310080bb33
22aa23803208333b
bba2ab291320832a
1bb3333bb19bbbbb
3a291bbbb91bb339
bb1933ba2332a193
3bba2332abbbb2ab
a291921081000123
332a2bbbba22a2a2
19b0808080ab3391
2a22a3bba23ba233
3bb2ab0833bb32a3
bb33222082391bb3
3291391bbb33bba2
bbb9132322a2bbbb
19233bb328022319
192333bbb33ba233
09191abbba2ba233
9bbba2180bbb0828
19180332ab912231
bbbb3bbb2a232913
193a2abbbbba2391
33b91ab191bb19bb
b332ab19191913bb
bba23319b91bb33b
bb332a2bbba2bb33
33bb3a2bb332a291
33bb3a2bbb192391
1b2abba2ab2ba233
33bbb33bbb2a3339
bbbbb333bb33ba23
3333bb2a2bb3391b
3bb33bb3bbbbbba2
bbbbbbbba23319a2
332abbb33bbb3391
bb33bbbb33bbb913
bb91332ab33bb3bb
9239191923a22919
b2a2ba2ab19bbbb1
3a2bbb33ba23280b
33332a22a2bbbbb3
ba230808b9132191
33bb3391933bbb33
b3329133192bb308
913bb3bb3319280b
3bbb3bb3a2ab0823
19121000123bbbb3
232ab0833bba2bb3
ab0830823bbbbb2a
2a2913bb1923a232
b33291332aa1bb33
a2a2ab1933bb19bb
bb333082391bbb33
bb1939133bba2333
211331933b2a2bbb
29132a2a2391bb33
bbbbbbbb2a2a232a
3a2b2a332a91080b
8329129191333082
33a2a2a2a23319b0
bba2310133bb3291
233291291ab33bbb
32abbbba2291b912
ba23291bb3333bbb
0813919191bb08bb
2a3a2bbb33bbbb08
33bbb33bbb2abbbb
133319b180bbbbb3
2a2a2332a23bb329
332123192b33bbbb
2bb33bbb2a2391bb
2abbb2a233bbb333
2ab33bb2a33b91bb
bbbba2a19b191913
3b3a232a2bbb0833
abbbb3bbb2a3bbb3
bba2ab0833a2a232
bb3192803bb2ab33
1bb332abbbbbba23
29118080332a2339
3bb3380333bb3291
192bb33bbba2bb33
a2bba2bb33803222
2380bbb3bbb33bbb
bbbbbb3bb1919b08
bb19133192a0833b
ba2a2a2bb333bb3b
b3332ab9111319bb
332919133329191b
339191bb2a2abb91
2bbba23308391bbb
3308233bbb31923a
a23a2bb3bb33b913
32a2abbbbb33bb32
b08bbbbba2333bb3
32a32a2bb333391b
bb2a2bbbbb33bba2
32abbbb329180333
2a23b91bb33b8022
9120002219233291
319bbbbbbbbbb33b
0808b91211191bbb
2bbbbbbb2abbbbb8
bbba232ab338033a
bb332abb1933bbbb
19291bb191919191
bb33bb32a21922a2
ba2bbb32a3bbb2ab
a2abb913319bbbbb
33bb2a2bb809bbbb
9132280bb19bba23
1931933bb2abbbbb
a2bbb1933bb333bb
3bb19bbb33bbb32a
1211219bba220823
bbb19bbb339133b9
9191801101331923
b2a33bb32a230823
13bbb32a2291333b
19191bbb91331929
3bb2a2a3a2bb3293
bb32a391bbb33bb3
23ba2bb2abba2391
19b08021230823ba
b291332a801232aa
32a2bb332a1933bb
3a219a191ab2ba23
ab332abbbbbb3192
bbb3391923bb2ab2
a1bb333bba23332a
a2bbbb2a2ab2a2bb
bbbb193bbb291bb2
3bb332a23bbbb32a
bbb33bbbbb2a3a23
31932a23b3a22a3b
ba2332abbb1933bb
bb33bba2ba2332ab
2bb0833ba2330823
223a2bbbbbbb332a
1933912ab1919132
11220832a23bbbbb
9913200001119111
ba2391bb3bba2bb1
bb33192a23bbbbbb
33bb3a2b1923bb33
333081391bb32803
232abbbbb1933b91
1a0833bba2abb912
b3bbb2a233bbb339
91b913108191333b
322802232ab3391b
b3bb2abb08291b91
bbb2abbbbb33bbbb
012ba230823bb33b
32a2a2a32ab80200
29191bbb19329191
bbb319239133bb33
9191391bb90bb193
131808080bb19b32
bba19191923a2a29
a333803319b0823b
00133bbb332a23b2
29180332ab2ba231
39131931932ab083
b3913bba23919192
2ab0833bb3330833
1922a23bb1919191
b2abbbbba2331919
33bb2a2a231933bb
8031923bb332ab08
33bbb2a1913bb082
332ab0833ba23319
2bb3291913322183
19129180332abbba
23319233bbb3a2bb
2a23bb2ab19bbbba
23319191ab33192a
9111233bb2ab2a2a
a3319280bb2a3331
913bb280322a2bb2
23bb3b1922ab1932
1bbb19231931923a
bbb322319a1ab339
3bba238031000122
3bbb291333bb9133
bb3391a232ab32a2
3bb33bbbb33a2a23
b3bb38031191bb33
bbb32a23ba2333bb
2913ba2bb32a2bbb
9391331991bb3319
b2abb332a233a2b1
bbb33bbb33bb2a2b
2222a28033192ba2
aa19bb191bb2aa23
a291bb380bb2ab32
3bb332abba233ba2
2abbbb3bbbbbbbb3
b2abbbb2a233bb3a
33291bb32912333b
9280333bbb333180
30823bbb31923bb1
0bb328033bbb1908
a23bbbb2ab332a28
b2ab33bbb32a23a2
aa23192391bbb2ab
122ab33192380332
33bbbbb192191802
b291331291b3bbbb
b3333bbbb3bb33bb
bb3bb333291333bb
bbb33b91201332a2
32aba2bb2a3bbbbb
2913329133bb1913
bbba23218080332a
18032232abbb391b
bb33bb32abbbbb19
b193bbbbbbbbb3bb
31923bb3bb32aa2a
2a2a31913bb33bbb
32a2a232a2a3ba23
3ba23332abbbb319
abbba231922ab083
a3bbb33391a2bbb2
bbb3291291280332
93bb32913ba2ba2b
bb2a2bb32a2a2bb1
3bb332ab08080823
bb333b9120121923
9239132abb2a33bb
131191bb33bbb3b1
abb3391bb3a233b9
b332232291332191
2a233bb3291bbb3b
b1932a32a2ba23bb
bbb32ab8a8033bbb
2abbb1913bb333bb
2ab91bbb2bba2223
3bbb329131939133
bb33bb33ba2ab193
32abbbbba2bbbb33
b2a239191332abb3
19231923a2bb3b3b
bb33a2a2bba23122
bbb19b192333bb3b
bbbbbba233bbbb33
bb08229132a3bbbb
a191bb191332aa2a
2aba2bbbb08333bb
bb3bbb1919132abb
a2a1933bbbb91a2a
a2a280380a2ab2a3
bbba2a2abb32a33b
ba1908080bb332ab
228021133bbb332a
3b1933bbb33bbb19
b32aa08080833bb3
933bb332a1933bbb
8233bb3339132911
b190833bb3308130
abba2333bb32a2bb
3bbb2bbbb2a2a232
1321083332abbbbb
3391b913bb33bb19
80a80bb3291bb3a2
33bbb333bba2ba22
23bb32a9132332a2
33bb2abbbbbb2a19
232abb3391bba2bb
9132a2bbbb319bba
2abb33bbb19332a2
bbbb33bb19192913
3a2bb32ab1923391
abbbb332a91ab1bb
b2a32abbbbbbb332
abb32a23bbb32a2b
32a23391bb2abbb2
21223a2bbb2a3bb3
1233bbb193319280
080813919133ba22
3ba23380bb318038
ab1933bb19333bb3
bb3332ab2a233bb2
33913191923bbb33
0bb33bbb91380bbb
8333bb33193a2338
33ba2bb2a2a19220
111319bbbb319191
b33ba23191913211
bb32a233bbbbba2b
3bbb2ab39132333b
bbb32a2a2391bbbb
91291bb319180333
2bbb2a2bbbb3b3b1
bb2a332ab191bbba
31913bb199122333
a23bba233bb33a2a
bb19b191abbba232
2aba233192191bbb
319132a1933b91bb
191318081380bbb3
b32803802233bb33
8080bb2abbb2abbb
1923bbba21913bb0
bbba231929130829
33bb32919132a91b
29131933bb391bb3
333ba2222a2bb32a
a23319233bbb3319
ab291222200133bb
92a2a291b9122232
1923bba232191331
3b91331919180333
9133bbbb32abbbb3
b90bbbbbb33bba23
3bbba2bbbbbbbbbb
319b080ba2321123
3bb333bb332a3a23
232ab33bbb2a3913
ba2322a2bbba2bba
a2a23bb333ba2333
bbb19bb90bb2ab33
8b08a8aa23bbbbbb
ab0833bbbbbbbba0
a2ba2bb332abbba2
23bbbba232ab3bbb
a2333bbb391b3319
220822a23a291bbb
3bb32919191bba23
91bbb2a2bb91bbb3
391bb332a2319191
bbba233bbb33bbb3
1333bb3391bb2a33
319bba2391bb33b9
a2bbbb3a2bbb3913
a291b91211280bb3
b0833bbb33bbb2a2
1108331933bbba08
1923192291919180
9233ba2bb3380333
b33bbb2abbbbbb31
33bbb191b91bb3bb
2291bb192a233bb3
913913ba22211913
331913ba23320832
bb2ab19131191bb3
bb33bbba2b2abb33
ba2bb91bb2abbb91
bb33bbb328030833
3a2a231923bb2abb
0000180bb33bbbb3
0bbb332abbb08080
21232a233a2ba238
332a919b19191280
191abbb2ab1933bb
b33bbbbb33bbbbbb
2a33bb191332abbb
08b91bbbb2a2bbbb
31933bba23311912
a233bb33bb180111
a2a232abbb333bb3
319b180322232abb
2803321919191803
a19391a233bb2a19
a2abbbbb2a232ab2
bbbbba23333bb2a2
a222319b33913319
2bb2abbb91ab2a2b
a2333bb2a3bb2a3a
bbbbbb33bb33bb3b
913803222abb91bb
31923bba22a23221
2abbbba1bbb080bb
b32913bbba2222ab
1913bbbb2ab3333b
bbbbb33bb391ab19
23bb8030833b2a33
bbbbb32a23bbb319
332abbb91bb3332a
bbb802233bb333bb
a2333ba232a22913
aba23bb2a2a23bb2
a2bbbba2ba230022
2a2332a291b91333
a2abb913219191ab
1bb32a22a22a23bb
21219bbbbb32ab19
1abbbbbb32ab1b91
8012238032a2ab29
a233319191919191
1933ba232291bb19
91bb32a2ba2bb2ab
83332abbbbb3bbbb
91921923bb912110
923bb2ab2ab32ab1
bb191ab339191331
b3208180380bbbbb
932a22a2a231923b
033229133bb2abb1
aba2bbb193a19238
9110232ab3391bb2
23bbba19080bb3bb
a2a23291391abb2a
3bbb33a2b3bbb332
b33bba2bb33bbb33
3bbba23332abb91b
bbbb3380332ab193
08ba2a2bbba23319
a2330833bba23280
3bb33a2bba2bb332
bb3bbb33bb3333bb
32a29133bb33bbbb
1913ba2100132abb
b912100023192a23
91bb19333bbb3291
23a2bbbb3a2bb193
308b080ab1932a2a
bbbb3391bba0b803
2ab191332abbb2a3
a291b91bb3bbb3ba
b19b91308ba2a2a2
ba2bb9122082380b
33bb191a919bbb3b
391bbbbb333bbbbb
0bbbb3a291bb3391
b9080b91ba2abb08
1913333bb3bb32ab
ba23082391bb32ab
bbbbbb1933bb2abb
b333bbbbbb3bba2b
33bbbb308139191b
1803803329133291
bbbbbbb33a2bbbb3
a2bbb1929139133b
bbb32a2391bba2ab
3a2a2bbbb3391a33
3bb33bb33b2a3a23
32abb91100233bb3
923bb3bbbb3bbb33
3ba233bb33bb32a1
2319139133192ab3
bbbb33bbbbba2a2a
2333bbb33bb192a2
bbbb33bbbbb91a19
823bb333bbbbbb2a
1919191291b91320
bb391333bbbbba23
bbb333bbbba232ab
bb31932a23bb2bb3
22a208132008333b
a3a2b2abb3b19bba
bb1913bbb3bb3332
ba2333a2bba2333b
2bbba19191bb333b
132231923391bb2a
23b912331913bb19
191bb3bbb2ab332a
32ab32a2391bb339
bb082380bbb29133
a2332a233bb1933b
abbb319228032abb
2abbbb33bbba2ab2
3bb191bbbbbb33bb
bb331923a291bbb3
328021132abbb19b
2a23bb3291a23192
a2b2abba2bbbb193
bb332ab2a22a33bb
23a2b2a33bbbbbbb
3192913bb3191319
2a3bb19191208133
b08080980bb333bb
bb31913080809b08
2bbb2a33a2a2b3bb
380bb3308239133a
bb2abbbbbbbb2ab3
08239192391bbbbb
33bbb333bb912112
1bb3bbb2a2a3bbbb
80332aba2abbba19
ba2ab33a23bbbbb3
3319232a233bbba2
a2bbbb339132a291
b32a2a33bbbbb193
100023bb333319bb
2abbbb91233ba221
2bbb91311319bbba
bbbbb191100122ba
a291bb33ba23319b
111081808133bb32
2aba233319b1b912
32abbbb331923913
3bbb2abb2a32a291
91119191332ab193
bb2a3bbb2a23bbb1
3332abb329132abb
bbba19b08b082391
19b193a2bb2abbb3
2332191918080bbb
bbbbbb3bb332abba
192a2a33bbbbbb2a
33bbb3a232abba23
0821923bb3319b19
a2322ab19bbbbb19
933bbb180108032a
91bbb3291391a191
319bbba19191a333
9bbb3391a2322912
1308a2ba2bbb3bb1
bbbbbbbba2211108
23803232291bb391
19bbbbbb192a2308
291bbb19332abbbb
2abbb28021180111
33bbbb19b1911123
33bba2bbbb192319
2a23bb3333191803
23391333b913192a
2ab32a32913bbb2a
233bbb3bbb33bbbb
bbbb1933a2bb332a
a23193a22913391b
abb2a333bbb2a33b
33bba2abb9131122
2ab19bbb33291bb3
b3bbbb1933a2a233
ba2bbb19b90bb33b
b33bb2a2a2bb33bb
bbbb3b1923a233bb
bbb2a2bbbb2a23bb
ba808b913bb3291b
232abbbb33913319
33bba2332abb3319
80bb33bba2380bb3
32a2291a0833b913
b3332a2bbbb33bbb
bbb2abbbbbb91bbb
1abbba23bb33bb33
bbb2abbb291bb339
3bb32a23a23a2bbb
29132191bb32abbb
800032abbbbbbb33
abb91abbbb33bbbb
b33bbb3bbb33bbb2
32a1933a23bbbbbb
291332abb33bbbbb
3bbb333bbb33bb33
3bbb33bb91ab32a2
31923bbbbb193192
33ba2332ab2a2a23
abba233bb1923291
b3bbb33a2bbbb2a2
b3bbb2912330833b
380333bb33b3a2a2
1bba2bb333bb1923
2aa19bbbba2bb339
33bbbb2abb380333
2a2bbb32a3bbba23
19191bba2333bb33
bbb33bb331923192
3bb3bbb339191333
bba2332ab2a2bb33
233bb331801232ab
a32a23bb3bbb2a2a
a2333bbb33bb3332
9b0833913b3a2bbb
19119180333bb331
9bbb332919180bb3
211913332a291ab1
332ab33ba2310813
a2bb331122291b91
b3bb333bb33bba2b
a2ab2291bb33913b
8ba291332ab32abb
b3bba2333bb33bb0
33bb91100111291b
2a2bbbbb33bbb2a2
82332a1933bb9123
291bbb33bbb19230
3bb33bbb2a3bbb33
19233bbb193bbb33
3291919191801122
33bba22ab08080bb
33bbbbb3ba2332ab
2bbbba280333bbbb
ba080bb192bb2a19
3a2bbb333bb1933b
33bbb2a2abb33bb3
91bb333bb3308333
38033308333bba19
a23bbb2ab33bb192
2802332aa23bb33b
132a91233ba21001
08ba23bba2310800
2a232a2abbbba808
3a2bbbb33bbbbb2a
31933bbb3bbb1923
bb2abbbb0833bb19
332ab193bbb31913
3bb19bbbbbb2aa23
19bbba2bb2abbbb3
380810833b2a33bb
bb19a23321919191
082391bbbb19333b
3233ba2ab33ba19b
183332abbbb19380
923332ab33bbba23
a2bbbbb2a2abbbb1
33bb91ab2a2bbbb2
bb33bbbbbb333bbb
bbb332a23bbbbb2a
3bb2a233291bb2ab
bb2a2a23bb2ab2a2
bbbbb2a2ab33a2a2
9bb3291391bbb2ab
991bb19bbbb33bb1
ba2ab19b1923bb91
19239133291bbba2
3329132192bba233
3b2a2bbb91a2abbb
32a23bbbb332abbb
b91210000233ba23
3bbb2abbbb192391
b1911222a2bb32a2
09b08329133bb2ab
a2b3b192391bbb18
32abbbbb2a33bb33
2aba19a1ba230833
319b08339133bb2a
bbbbb08332aa2380
a2ab19bbbb33a2bb
91bba19b191bb3bb
2abb2a231923bb33
bbb33bb3bb333ba2
23b91280380bb193
bb2ab33329133319
a2bba2332191333b
13332aa2ab2a32a3
10833a2291332a29
bbbbb2a2ab328008
3bbb33a2bb2a3b3b
2abbbbbbb291bb33
3bb332abb193391a
2a2b1933bbbb2a23
b192abbbb319192a
b33ba232a0823bbb
31913331923ba23b
b2ab33bb2abb91bb
bbbb3391bb2ab33b
bbb332ab33a2a2b3
923a1923bbbb3333
32a3bbbb2abbb2a1
bbbb080801123191
b332a2bb332a23a2
bb32a233bb33291b
9332abbb3332abbb
1bb19b1933391331
0bbbb2abb3bb3339
9bb0833bbba08b08
2abbbb2abbba2ab1
9133318032232abb
bb3a233bbb32913b
a2bbb91ab0833bbb
b2ab2abbb1922a33
3a2ab33913bbb3bb
b91bba1bb19bbbb3
3bb3a2bbb2a291ab
b32a2a2a23bbb2a2
32abba233bb333bb
bb32a23bbb333bb3
333bbb2abb91332a
1132abb291333ba2
a233bb2aa2aa2b91
23bbbba22ab19b33
32ab332a29132a3a
3bb2a23b2a23291b
330829133191abb3
a2bbbb19bbbb2913
bb3191bb2a1932a2
332a2a3a2b3bbb91
b32a2abba2abbbb3
91913bb1933ba2bb
91212208232abbb1
291bb32a23bbb32a
b333913308139133
ba19b3913319333b
2abb91a2a2a2a2ab
bbb2abbbbbbba233
111133bb19bbb2a2
a23bb19231918021
0bbb0833bb3192a2
32abba232abbb338
133bb2abbbb2a2a2
319b33bb332a3329
1929130820813803
0823bb2a2bbb2a23
32abba1933bb33bb
b331923bb2aa2333
232a2bbbb91bb2ab
2abbbbbbbb9a913a
aba2bb3333bbbb3b
b91bb32abbbb3332
233bbbbba232abbb
b3bbb3333bbb2a2a
b333bbbb1923bbbb
1391bbbb3bbbb33b
bbbbbbb280311219
13219111232ab32a
bbb29122219b0839
3bb333319b19391b
b33bbb33a2bbba23
2a2a2a33bbbbb33b
1bbb2a2a2a2a2a2a
919191bb191bb339
a233193a232ab912
331913913ba2333b
b2a233bb33291bb3
2abbbbbba23bb33b
0bb33bb331922a3b
23919191bb319138
ba23319233a2ab08
b33a233ba2bbbbbb
2a91321332a2bb19
1a3bba211233bbb3
3803222291a22919
a2a29133a2bbb082
a2331933bb2ab2a2
33191919bbbbbbbb
b91bb2ab2a19bbbb
310133bb33bb33bb
23ba2332abb2ab91
bb191abbb0833b2a
bb331923b3bbb3bb
2a2bb2a333bb3380
a2bb33bbb33bbbbb
33bb3b2a2319133b
bb9132318032abbb
ba2bbbb32a2a32a2
2abb33bb2ab3391b
3bb2a1923bba23bb
233bb3913333bbb3
bba19ba08b0bb33a
33bb333bb2913333
32a3a2b2a2bb3bbb
32a23bb32abbbbbb
91bb808a913bbbbb
bbb333bb3bbb32a2
01233ba23bb2abbb
913bb33bbbb080b8
391ab19191ab33bb
a291322333bb3192
ba23bb33391332a2
bbb331933bb332ab
9233bbbb19a1bb2a
91bb3bb2ba2bb331
232ab1932913a232
a2a233bb193bbb2a
bb3bba2332aba232
2ab2a330823bb2ab
bba2bb2abb91bbba
913bb191bb3bb2ab
2ab2abbba2380321
bbbbbb291332abbb
b91bb3319bbbb333
919108ba23082391
083331933bbbb331
b33bbbbb333a2913
20833a232a23a2bb
22100833bb80319a
8033bbb2a2919191
3bbb19132a231922
91280208333bbba2
33bbb328038032ab
913b3bbb33bbbbbb
abbb33bbbba2bb32
b333bbb191913232
3193bbba2bb3380b
2a2a2bb332abbba2
bb193291a2abbbb3
23bbb3bb380333bb
19191bbb3bbb2a2a
333bb33bbbbb3319
9339131923a23bbb
3391332abbb3bbb1
111219bb913333bb
33333bbb33bb3219
b2a233ba2bbb33bb
2101333bb2a2bbbb
a23bb33a2abbbba2
3208228028030832
20833391bb2a2913
bbb2a2333bb2aba2
13bb2ba231083333
2abba23211219329
b2a3bbbbb2a2a2bb
b33bba19233bb3bb
bb193913319233bb
1bbbb3bbb2aba2ab
33a2ba2bb32a2339
3ba2380b80bb2abb
33bb33319119b083
a2332a3a2abbbba2
111002319232a232
91291803333bba21
91319b0823bbb192
b32abbbbbb3bb333
923bba232a2bb3bb
1939133bb191bb31
b332081291912919
bb2ab2a23bb19bbb
32abba23333bb291
a2bbbbbbbb33ba23
3333bbb332913332
a2319b19b8018019
19bb911133bbb291
bbbb1923a2b3bbbb
220823331923bb33
bba23319b19233ba
3bb33bbb912232ab
222ab2abbbb91223
9121180bb333b913
2aba2333bb33a2bb
a2211113319233bb
bbb339133ba2ab2b
ba2a33191122319b
1919bba2331923bb
232ab33bbbb2abba
93b3bbb33bbb1801
19132ab913332ab1
33a2a33bbbbb9131
32abb33bbb33bb19
3bb2ab2a333bba23
a2b2a233bb33bb33
a32a23bbba2abb33
3bb2a2a3a233bb32
aa1bbbb33bb3bbb3
3bb332aba2319232
bb2abbbb2a33bbb3
1bb191bbb2a2333b
331923a2bbb33329
a23a291332abbb33
23319b08080abbb2
91333bbb1933bbba
a231933bba221221
923bb3a23291a232
3332ab1933b2a231
2bb33bbbb33ba2bb
1b9132232abb2a3a
19191bb3332abbb9
a23ba2abb33ba232
b2abbbbb3bb19332
139132abbb333bbb
3bb3bb33bb3a2329
b33bba080bbb1923
8333bbb3391bba19
33ba231929132230
232a2a29131923bb
bb2abba232232a2a
803333bbb2a21913
a2bb33bbbb192122
913380bb33bbb32a
3b911110823bbb33
91391923bba2abb3
2ab2a23ba2330812
8bbbb331923ba2bb
a2bbb193a2bbbbb0
012333bb332a233b
a2b3bbbb33803218
33bb192331923bb3
92330833bb33bba2
10132ab3bb913331
2abbbb1923a2bb91
bb1933bbb1919133
b3ba2330823bb33b
18033192912913bb
80bbb2abb080ab19
332ab338032abba0
3bbb3bb332a23ba2
332a2bb3b1933a23
1333bb33bbb33291
23913bbbbbbba239
911233bb33bbb308
a2391bbb2abbb32a
32ab2bbb3bbbbbbb
bbbbb3bba232aa23
23bbb19b19133193
19bbba2bb33ba23a
31913803330823bb
2abb193919191913
bb2abbbbba2bb2ab
3bbb33280a232291
2a2bb3b2a33a2bbb
23ba2332ab802122
013319129319232a
19233ba231919131
2bbb33319ba2bb33
a23bb33bbb33bbba
29191a2bbb333192
3ba2308333280233
b2bb33bbba2bbb33
ba2bb2abbbbb291a
abbb3bbbb33a2bbb
bbba23180333bba2
a19b32913391bb33
333bb1933bba2332
b19329192391bbb3
1bbb3bb3291923bb
2bba2319b1913339
380bb2ab2a2a2319
b33bb2abb32a2280
bbb331923b1923bb
a2bb3bb33bb33a23
a23329133192b2a3
bbb3391bbbbbba2b
2a23bb192391b2a2
9080833ba1bb1933
a2a2b9133193bb91
b32a23bbbbb2a332
23bbbbbb3bbb3a2b
3bb19191331933ba
23bbbb33bb3bbba2
b1923bbbbbbbb33a
bbbbb332ab19bbbb
9bba2bbb332232ab
280bb3bb1919bba1
1bb332911933bb33
bbb33bbbbb32ab19
9a1bbb19bbb33191
b2a2bb33291bbba1
bbbbb33a2bbb33bb
391a332913193a23
232a23ba233bbb33
bb32abbb32a23a2a
221232ab19191913
12913803200122ba
bb33bb19233ba219
bbbb333bb3a233bb
3b912332a3bbb19b
a2a33291330832a2
2abbbb32a1913332
33bba23280222192
a1933ba2bbbb33bb
2913332abbb2abb2
3bbb329193bbbb33
bbbbbbb333ba2bb3
80211331923bbba2
bb2abbb32abbba22
bb3bbb3bbb332abb
ba23319a2311233b
bb3bb2a23bbb080a
380333bbb3319233
3bbbbb33a2a23bb3
233bb33bb3a233bb
abbbbbbbbbbb332a
33ba23bb2aa23332
a23bba2bbbb90bb3
b3bbbb33a2bb2abb
bbba2391bb0833a2
291b2abbb32a23bb
b32120813ba2bb33
bb33bbbbb192380b
1923bbb32a32a333
bb19bbba2bb33913
12332a2bb3391333
2aba080abbb19b19
1b912232abba2bbb
bbba230823319119
a23a2a3bbba22abb
33ba2bbbb91bbb32
bb19319219138033
3332ab33bbb32913
32abbbbbbb19bbbb
b2ab3bbb291bbbbb
b33bb332abbbb3bb
bbbbb3280802232a
911232ab080bb32a
ab2ab19211083331
33bb33bbb1919080
80bb3bbb191bb19b
3332abbba2280380
b919b19b19118080
380333bb333bb2ab
b2abbbb91332a2a2
b2a233bbb332abbb
bbb2abbbb2ab33bb
bb32803333bb2a23
bbbbba23112192bb
bbba2391bb91bb33
1923bb19b1bb3391
bb3bbbb2a2a2bbbb
a2391bb332ab191b
9132233bb333bb32
b2abb33bbbb33bb1
bb33192bbba2bb2a
010833233191923b
b3391332ab192318
3bbb32a08280333b
b2ab2abbb3329133
bb3380b333bbba2b
2802219291332abb
332abb802232ab33
91380bb3bb33bbbb
1933a233bb319331
ab33a2bbbbbb2a2a
1232abb331913ba2
08080bb19bbb9131
2a2a233ba2280808
1922a232a2319133
19191332ab339133
833bbbb3a2a23bbb
ab33ba2bbb2a2330
b3bb33919132aba2
12ab2bb3333ba2bb
2a2332a1933ba221
913219233ba2332a
3bbb331923a2bbb1
bbb32a913333bb2a
3b3b3a232ab1933b
bbba2bb3a2ab32a2
a2b33bbbb91232ab
332a2ba2abb3bbb2
1bbbb1923bbb2abb
bba1bb2a233bbb29
bbbba2bb3332aa2b
121108180bb2ab33
33bbbbb1922a23b9
b2abba23bb2abbbb
bb333bbba23bb33b
bb919b191291933b
bb33ba2ab33a2bbb
2a2a2333bbb33913
91919bbbbbb91223
2abbbb2abb3319a1
2319133bbb339133
80100230822ab32a
333bbb33b2912191
332a91100232a2a2
8b080ab2a1923082
319bbb2abbbbbbb0
380bbb2ab32a2380
803319bbba22abb3
33192a2a2ba23332
3bbbbb2a2bbbb2a2
bb33bb32a3192291
bbbbbb3bb3333bb3
333bbb332abb1933
13210800130833bb
bbba232ab3291308
ba2391bb33319391
33192a3a2bb193bb
2a2bb3333bbb1923
3330808088008033
3bb33bb333bbbbbb
0803332abbba2a23
80322308b0802000
232a2a2319ba808b
bbbbb2abbbbb1911
2a232abbbb2a2a2b
2abba233bb2a2bb3
32083391bb3391bb
1923bb33a2a333bb
2a2331933b3a2a23
bbbbbb3b2abb3bbb
2ab2a2ba23bb332a
3b2abbb2a232abba
b191abbbb332abbb
3bbbbbbbb2abbb2a
bbb33bba2abbbbb3
33bb3bb3bb3bbb19
b33bbb2ab3291913
2a3bbbbb1932a3bb
b2ab3391bbbb083b
bbbbba229191333b
13333192bbbbbb33
bb333bb33319a1b9
333bbb19bb291380
191332a2a2bba2bb
23a2a33bbbbbbb33
bba2332aba219319
b2ab19b1913319bb
93bbba219b08080b
2bbbb32a33b91331
913913308280332a
2a332ab191a232a1
bbbbba19a1bb32aa
33bbb2a291201319
32abbb33bb19bbbb
9a1bb331919bbbb3
2380bbbb3bba2321
ba2bb2abb33bbbba
bbb33331933a2bbb
33bb2a232aba2a33
802100232ab33a19
3bb333bb33ba2332
3333bbb333ba2bb3
b3a231123192bbbb
921929129219bbbb
bb333b332a3a2331
0180bb33bb3bbb3b
33bb33b911001218
32abb192319233bb
b912232ab19bbba2
1933bba232120833
b33bb192332ab2a2
3bbbb33bb1923bbb
bb332a2bba230833
2bb2abbb2a22ab0b
91bb33bbbba19bba
332abba2bbb2a232
b33bbbbb2a23bb33
91bb2ab3bb33bb2a
802232ab33a2bbb1
bbbbb19bba220812
b3bb3bba2330823b
abbbbb2aba23233b
bbbbbbbbb332a232
23bb333bba2bb2a3
a233bb332a2a232a
9bb2a23bb32ab2ab
191bbb33bb333bb1
1923bbb193a232ab
b19333bb3bbb3333
b3319180332aa23b
b33bb19bb913391b
8118080bb3bb2a3b
b33bb2a3bb330810
29122a2bb33bba2b
ba21830813bb2a23
22a2a32a233bbb2a
2380332abbbb193a
b33bb33bb333bbba
33bb33391bb3bb3b
333ba2333192a291
1923a2abbb33a291
2ab2a2bb19211123
3bb33bb192333bbb
32a3a2bb2a2bbb33
81923bbbbb391bb3
b391332a2a291320
91ab33bbbb2abb3b
3333bb329180bb33
bbbb31933b3a23bb
3bb3332ab33bbb33
93a2bb33bbb33192
91bb3391bbb2abb1
2a2a232a291bb333
332abb0823ba2bb3
3bb333bb333bba23
92bbbbb319bb9133
33bbb2a232280bb1
809b191913bb3bbb
333bbba229131913
391bb33803333bb3
b3bbb21803bbb192
33bb2abbbb33191b
bbbb3bb3bbbb32a2
bb2a2a2a2a23333b
809b1933ba23333b
191310021191aba0
b32a291380bb3222
ba2bbb2913319a1b
22ab33bb2a2abbbb
29132a291291b913
bbb2aba2bb33bbb3
bb333bb2a1932a3b
931919191b2a2bbb
91333a19319b0812
a2332abbb192a232
bbb333192a2391bb
b19129133319b19b
a2200130833ba22a
110821928032233b
3ba2210111108000
808080bbbbb3bbb3
91380ab082328031
11919b808a29132a
abbbbbb33bb29123
bbbba2280bb33332
19b3391b91ab33bb
19bbb33bbb33319b
ab91380bb1919133
bbb333bb3391bb32
b2a3bbb333bbb33b
32ab80193330833b
319a1bb333bbb2a3
1321923bbb2a2a23
a33bbbb0833bbb29
2abbb33bb33a2a22
b33bb2a22ab19233
bb90bb32a33bba2b
aba233bba2bb332a
380ab08b08012332
929132ab1919bbb3
bb1b91bbb3bb3331
ba2abbb333193a2b
91b91112191bb33b
233bbbb193331923
3bbbb2aba2328021
32ab2a1923bb3bb3
bbb2a232abbbb333
3192a23bb391332a
2bbbbbbb2abb2a23
23ba23332ab2a32a
bb333bb328032108
2bb33329191bb19b
ab2a2913329132aa
91318032aa221232
1bbb33bb29133192
291bbbb191111119
3bbb33b2a23ba232
33bb19191abbbb33
2abbb33a2a233bbb
92911923a233bbbb
bb2abb319280bb31
232abbb3bb3bbb3b
32a29131933bb912
bbbb912222913192
abbbbbb32913a2ab
bbbbb333bb333bb2
180308291bbbb33b
080830833a233913
b3a233bbb32a908b
3191923a291bb2ab
b32a2a23bb33bb33
919192391bb2abbb
319bbbbb33b2a231
bb332abbbbb33201
bbb31933ba233bbb
91bb1933ba2a233b
2331083321919191
ab32a2bb33bbbb2a
b2a19191ab2a2bb2
380bb2a2bbbb2abb
09bbbbbb33a2bba2
b3391bbb2a2bb908
38033ba2333bb33b
a3bbbb2913233192
bbbb3333bbb2a332
3bbbb3bbb3211208
9132abbbbbb19192
a2a2bb333bbb2ab1
80b8020022ab2ab2
1933bb33bba22803
33bb33bb32abba23
b33380332abbbb2a
333bbbbbbbbbb33b
a19b391322a2ba23
1933bbbba233bb33
bbbb391320000108
b193a2bbba2333a2
08033291bbb291bb
193192391bba2321
92a291b913332aa2
2ab2a23291380331
a2333bbb33ba2333
2221923192391bbb
2913219231912802
bb2abb3391bbbb2a
a2ba2333bbbbb191
291332ab291332a2
b33bbbbbbbbb3319
bba291ab2abbb3bb
2ba19b33bbb332a2
bbbb33bb333bb33a
2ab191108308bbbb
3912abbb391332ab
380333291bb2abb3
23ba231121908080
21111222233bbb19
b32a2a23b1913803
080280212308391b
3bb333bbbbbbb082
923a233bbb339133
91bb3bbb32911931
bbbbbbb192a232a2
191bbb33bb2ab33b
233192913a233bbb
bbb33b1923bbb3ba
bb33ba23bbbbb32a
2bbbbba19b19ba2b
391bb2abbba2332a
809b19bbbbb3192a
2329180a80808080
1332ab191bb33b19
bbbb333bbbbbbbb9
3a2a23ba233083a2
1333bb333bb33082
32a233bb33bba239
332aa22100120813
0ab080833bbbb291
29133192a23bb338
2abbbbba19132122
9132abbb33bbbbbb
080bb3319233bb32
3308239132ab1918
191bb33a2bbba2bb
0bb333bb332abbbb
a1bbbbbbb91bb338
330833a2a231932a
b0833bbb329180bb
9239129191bb33bb
ba2332ab32a2a231
3bba233ba2bbbb2a
3919180bb3bb2ab3
33bbb19bbbb33192
bba231108b083391
91333bbb28032abb
2a2bb3bb33bbb2a2
19333ba2332abb33
bb331923bb191bbb
33bb193bb3391bb3
3a22a2bb33bb3291
2332a19228080bb3
2913bb2aa2bb33ba
b333bb2a2bbb2ab3
3391919191bb33bb
a2b3333bbb3bbbbb
391bbb33a2bbbbb3
bb3bb33391332ab3
bb3bb33192bb3333
b1931923391b33bb
0bb322280bb3191a
9133bb3bbb331918
22a3a291333bbb32
b2a32a2a2bbbbbba
a233bb33bbb3bb3b
2a23ba2ab33bbbb2
1bba23803232abb3
332abbb1922912ab
3bbb2a3bba221191
b192a3b2a23391bb
1933bba23333bb2a
133291bb2a3bbbba
a2332abbbbb2ab39
bb333bb3339132ab
2a2a233291332abb
bb3bbb332abba233
2a2bbb332a229191
1bb3329191bbba23
32a2bbbb2a2aa229
32803192a2a232ab
2a232abbb19bbba2
3bbb32ab32a291bb
1332abbba2310133
08133bba2ab08339
b338033280801122
91bb32a3bba2332a
abbb19232913bbb3
ba22802133bb3332
a3a2bba2191bb333
bbbb2abb3bb3a2b2
ba23232abbb33bbb
233319233bb32abb
1bb33bb2bbb33bba
bb2ab2333ba23319
bbb31923a2a2bb33
3ba233192ba2abbb
bb33bbbb3333bb33
319bbb32a2a2a23b
28080bba2333ba23
bb33a22abbb2ab91
3bbb2a2bbb2a2a2a
080011220823a2a2
1333bbbb33919121
1931923bb2a23329
2a29133bb3321923
33bbbb3bbbbb2a33
9180bb3a2a33bbbb
ab1919191ab2a192
bb33333bbb329132
bbb3bbb2abba2291
32a2bb333bbb3333
30023192a2a2aa23
ba232a2b2a3bbb91
bb3291bbb1933bbb
332abba23bb19bbb
bbb32913333bb391
2ba232232aa2333b
21122191319b080a
b2abbbb32a22a280
bb333391ab0833bb
9133bba1b91bbb33
ba2bb3330823bb33
2ab3a2bbb33a2bbb
2291391bbb2ab2aa
32abba2ab2a333ba
bbb3bb9133191bb3
9131912a233bbb2a
bbb332a2a2bb3332
33ba08b083a29133
b1919b33bbb2ab08
0813082332ab332a
291b908b08230022
bbb32913319bbba2
a332a2b2a3a23bbb
91391bbb333bb2a2
332a2bb2a1933ba1
33082380bbb2abbb
192a2a291b91ba23
21919139180332ab
bb3b1933bb338033
3bb32a23bba2bb33
9b0833a2a391bbbb
91a91bb808bba231
bbbb33bb2abbba22
bbbb1932a2a23bbb
122132ab33bba23b
19bbb2ab19233229
bbbb33bba23223bb
33bb3bbb2ab1933b
bba2391bb19333bb
a23bbb19333bb33b
a1932a23a2bbb193
3bb332a23bbb3bb2
91380b2ab33bb192
1110120833bb33bb
21132abbb19bbb19
33a2bb333bb1b913
bbbb33a2bbbbbba2
bbb192a2a3912abb
bbb33bbb33bbb2ab
2a22ab32a23ba2ab
233bb91332291bbb
bb3208131132abba
032a33a2a2a2bba2
33ba2ab19b319138
332ab2ab91212308
232abbb2abb19212
b1933391332ab33a
1bb29132319bbbbb
933bb2abbbbbbbb9
a2291913333bbbb1
3bb2a333bbbbb2a2
bb33bbbbb33bba23
bb3bbb33912a3291
b33bb333bbb33bbb
32a2a233bbb33bbb
19191330833bbbbb
b1923ba2b3bb33bb
b33a2bbbbb33ba19
80210022ab31933b
bb333bbb33082380
b2a3bb2a2a291333
b33bb1923ba19bbb
3219191bb339133b
29132abbba232913
223319233bbbbb33
3bbb3a2bb33a2bba
233ba2aa21231933
bbbbbbb19bbb332a
191391bb33bb191b
bb3bbb333bb33bb3
ab333ba22ab19180
2a3bbbbb33083332
bb191111333bb33a
bbbbb2a2333bb33b
112abbbbbb3bb33b
ba19b33bb2aa2111
bbb3b3bbba2ab33b
3b2a32aa32a23bbb
9333a2a291913319
3bbbb9132232abb1
bbbbb0832a23b2a3
bba2bbb3bb3391b3
bb32a23bbbbb2abb
b192b912180bb2ab
bba1bb332abbb33b
bbbbbb33bba19191
a233bb2a3a2bbbbb
131111291bbb3bbb
219132191333bbb9
319a1bbb08b80280
08239130833bb333
3912ab0808080322
aa2380b802233082
b333a2bb33bb3bb2
192aba21923bba2b
3bb3bb3bb33332ab
ab32913bbbbb32a2
3bbb33bbb2abb332
333bbbb33bbbb333
339191802132abbb
1bb332a2a2a2a2bb
bb332ab191b91bb9
333bb19391a2a3bb
3319b0833bb391bb
3a2bbbbb2abbb291
230833bbb2a2bb33
2a2bb9133bbb2a19
33bbbbbba23ba2bb
91bbb2a2a232ab19
bbbb3bb3bbb3bb33
329133ba2333bb2a
a2bb33a192803113
91bb32a3a2a233bb
b3291bb333a2bb33
a291ab1919132abb
2ab1923bb2a19232
b2a1933bbbb91333
2a23bbbbb291332a
80bbb33bb32a291a
192abba21933ba23
2332913322a2bbbb
33bb19191abbb913
2a2a291bbbba2bbb
bbb2abbbbbbb2ab3
2bb333a2bbbbbb2a
b291a2bb3bb33bba
19232a23bb333bbb
9133bbb2abbbbb2a
91bbba2321801111
b3391332ab192391
b1933ba2280bb3bb
b339191312803319
23322a2bb31923bb
922a23bba21123ba
3332abb32abba231
3bb1933bb33bb391
a2bbba23192b2a23
10080bbb33332191
333bba2bb1913200
abbbb339133ba222
1923ba228091abb2
32a232a2abbb2a2a
bbb33bb333b91213
3229132abb91332a
233ba2332ab2a291
bbb31913bbbb9120
bb2abbba2330833b
abbbba2a19191933
2bbb33a2bbbbb3a2
21929133332a233a
3219180bb2ab3803
23a23bba22112802
2329122112108219
bbb2a3a2bbb2ab2a
bbb2a2bb3bb33a2b
b33bb19ba2331933
b2a2ba2bb333bb2a
2a332a2a23a2a2bb
bbb191aba2bbb193
19230808bbbb8033
3bbb2a23bbbbbbbb
abb2a33391bb2ab3
a2333bbbbb33bbb2
33322a2bbbbb32a2
2291bb33b2912108
193a23ba23322913
a232081919139133
2ba23bbba2bbb3bb
bb3bb3332a2bb2ab
13308233bb333bb3
bb191abbb3b2a239
32a391bbb2a2bbbb
bbbbbbb330829191
bbb19bbb332a2a23
bb2a233bb33bbbb3
bb9121230823391b
31933bbb33bbb33b
19b1b91ab32a2803
bba233bbb1923bba
3100133bb332a2bb
bbb33bba2bb2a082
33bb2a2bbb3bba23
bbbbb29133bbbbb3
3291391bbba2319b
bba2bbb2a33bbb33
b192913bb332ab19
b33bbba2ba232319
92ba2bb2a19b33bb
bbb2a233ba232221
bb33bbbbba233bbb
3bbb32a2339132ab
333ba2332abb9123
3ba2391bbba23108
bbbbbbbbbbbbbbb3
bb2ab333bbbb2abb
bb3bbba191abba23
2a2bbbbbb3391bb3
abb2a2a23bba2333
80813bb33bba2332
33bb391332ab2180
23319bbb332abb2a
bb9122232a22a2ba
bbb808080082332a
3a2a3bbb2a23333b
bb33bb333b2abb2a
a2332913bbb3bb2a
bbba2308233bb332
a23bbbba23bb32ab
33192291391b3b3b
bbba23bb3bb3391b
332ab33bb3a2a233
913332aa19193b91
232ab08bbbb33bb2
91bb2ab9080ab32a
39133bbbbb083391
1311913221082191
bb33bbb331913919
391bb2abbbbbb33b
2291bb333bb3bbb3
191380332aa22001
3bb19b33bb1932a2
91bb33a2a2a2bb33
339131923a2bbb33
923a2a23bbbb3bbb
b3bbb32a91bb3331
bb3bba2bb332abbb
391bbbbb1bbbbb2a
b2abbb391291bbb3
233bbbb33bbbba2b
2ab291322ab33a2a
bb33bbbbb3333bba
a80b912112319233
b3bb193332abb808
3332abba2bb2abbb
23331913bb2ab291
38033391b9132aba
3bb1933bba233bbb
231132abbb32aa23
bbbba2abbba232aa
bbbbbbb0833bb33b
080bb333bbbba23b
22a23bb323193bbb
2a23bb328033332a
2913bbbbbb91bb33
280333bbb2abb333
1923a233bb332a23
13ba233191923919
b2a1923bba219239
b08b08082380280b
bb1933b19339132a
9133bbb2abb19233
319133192391b332
33bb2aba2333ba23
a2bbb191bb3333bb
32ab2208333192a2
23b912802133bbb3
80bb2aba2bb2ab2a
b3bba2bb31801803
1231933bb3bbb2ab
b333ba2bbb2ab913
33bb32abbba2bb3b
9191380330823bb3
232aa2bbb2abbba1
91bbb391333bbb3a
bb3a2a2391bbb333
2ab33bb2abbb3333
32abbb3bbb2abbba
32abb2a2bbb191ab
391bbb33bb083803
30880bbbb3331923
b333bb3bbb2abba2
bbba232ab2a2bb3b
bb3329191bb2a3bb
bb32913bbb180133
ab2a22918038080b
3bbbbb91bb191332
b2abbb0833bb3192
bb33912a3a23391b
3bb2abbb2a193391
923319180332abb3
19b32913bb391bb1
332abbb32a233bbb
ab19a1b91bb33bbb
9b191bb329191332
91bb32a233a2bba1
9191a2a2bbbbbb32
a22913bbba2abbb1
b329139191bb32a2
333bb2a23bbb33bb
bbbbba19b0823803
3bb33bbbbbb2a22a
bbb2a2a232a2bb33
91380808080abbbb
92391319333bb331
19b19192391a2a31
bbbbb33ba23332aa
2a2bbba2bb332913
3bb329191bb2a2a2
823b3b1932a2a2a2
2a232a2391bbbbb0
bb3b2a33bbb19193
1321919233bbb3a2
a233319233bbb3b9
80211080813913bb
bb3bbb33bbbbba22
3bb33bbbb2a2a233
b2a3bbbbbbb2ab33
291319a1bb2abb3b
bbbbbbb339133a2b
192a291332a2bb19
92391332ab291332
933bbba22a2a2a21
a2bbb391abbbb191
330829133bbb3332
120833a2ba233291
3bb33291bb3bb321
2ab33bba08a0bbb3
3b9138033bbba233
1330833bb80bb083
31923ba2332abb29
9191380b08239133
bb33bbba23330823
3a2bbbbb332a2a2b
2a33a2a2330823bb
2ab2a91310133bbb
a228022119110012
b193bb333191ab2b
bb333bb33232ab19
a231913319130833
191b919b180bb332
b33bbbbbb3bba2ab
193a2bb333a1933b
a23bb29132a2bbbb
3bbb1919132abb32
a2a2bbba2bb33bb3
ba22112291bbb3a2
1bb3bbba2bb332a2
3280380bb3319239
2ab0833bbba2ab19
bb919b1bb333a2ab
132a2bbbbbb32abb
3bb33a2a23192a39
333bbbb2ab91bb2a
291a2ab19a232008
a239133bbba22122
2913bb33bb2ab2a2
bb33bb333a2bbbb3
abb33ba22919132a
a803192339133bb2
30832a2bb32abb80
ab19339191332913
083291923bbbbb32
083391b339132a2b
3332a2ba2332aa22
a2bbb333a2b33391
bb2a1933bbb3bbbb
33bbb1933bba2b3b
b3391bbbb331923b
3bbb3bba2bb19bbb
91a2abbbb193391b
b332abbbb1933bbb
a2bba2391abbb91b
2380332abba2bb32
291b19232abbbb08
211bb1333bbb2a33
