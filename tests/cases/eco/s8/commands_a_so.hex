323ba23bbbb3332a
bb80802333bbbba2
3808333332aa233b
32a1933331933bb3
a233913bbbb32913
bb0808080bb33332
ba1919b8aa19333b
2808333280bb333b
89bb329133913233
bb333332aa233bba
3bb90bbb33333333
332a2a33bb2abbb3
2803333bbb3291bb
33bbbbb1bbb33280
33bbbb2a33bbb191
2913333280333318
2a191923380bbbb3
1333bb3bba1bbbb3
bbbbbb90bbbbb329
33380bb3332a90bb
92a2199080bbb192
0bb332ab33193291
0bbb082a32919128
332ab32a90bbbbba
8ba233bbbbb19193
aba2180380bb9110
3bbbb919bbb19332
33338080bba23391
a23bbb2a2bbba233
803329192322abbb
33a219332aa21803
8180b91bbba1bb19
1ba191923bbbb080
3bb333bbbbbb1919
333333bb2a2ba233
9191319a23bba218
3b91bbb1923bbb32
193b2a332913bbb3
0833bbba23339133
a2380bb319333bbb
bbb33bba23333bbb
2a33a2bb8a91380b
9a22aa23191bb2a3
2919232912808331
b191923bba233193
2bb2a22a32a333bb
808080bbb33333ba
91333bbbbb191922
bb808080808bbb33
3380bbbbbbbba22a
a19babb333193293
b333a2a2332bb2a2
bbbb33bb2a2a23bb
33291291bb1ba233
ba1bbb33bbb33380
91ba218083191ba1
bb19133291333332
2a2bbbbbb3318080
bb2bbba233bb2bbb
b329132abbba8bbb
bb191aa23391bbbb
bb32a32919131990
3bb2a2bbb2abb33b
1bbb333bb3391bb3
808080b91bbb3329
a232aa2391b3bb32
2919191bb33332a2
2aa21990bb08233a
ba0898bba1ba0891
bbbb32a23391913b
ba23bbbba0bba233
bbbbbbba0bba1bbb
2aa23bb808980bbb
bb2b32a91180bbb3
9aa2319a1bb33391
b333ba291990bbbb
91bbb2bb3328033b
9191280832912aa1
9a0890bbb33bbbb1
bbbbbb808ba19131
32919333913bba0b
b808aa23333912ab
bb1bbb329333bbbb
b332aa233919191b
bb080b2a2bbbba0b
bba0bbb333bbbbbb
180333380ba2bb98
b33bb331933a2aa2
80bb191bb193b2a3
1bb3291bb3291332
bbbbbbb0822932a9
2a332a91bbba2333
2ab33bbbb3333193
3bb3319333bba233
329132919333bb33
bbbb33280bba2333
bbb2bbbbbb808b91
1933339191bbb33b
bbb32aa0bbb32a33
9191bb1ba2280ba1
b33a2a232aa0bb32
19233bbbb33a2bbb
3bb33b9118033bbb
32a911080bb2a333
3803bbb33ba1bb33
8080898bba0bbb19
2913ba2ba2280280
b2bb33ba21932933
808aa23bb19133bb
33bb91bbbbba1bbb
333bbba2380bbb33
913bba23bbbb32a3
bb33bbbbbbbb880b
3bb1923bbbbb32ab
3ba1bbb333ba2bb3
2aa231802333bba2
23338033bba0bbb3
0bbbb9a80bbbbb2a
33bbb1922180bb08
08031933bbba0bb3
bbbba23333331802
3333bba2bbbb33bb
bb0833bbbb0833bb
2333a2ba23333280
bbb191933a291bba
bbbbbbbbbb083333
b2a23bb3ba22ab33
3bb333ba23332a23
990bb080bbbbb2a2
bb19333bb2bbbb31
b321919ba193a233
0ba23bba2ba2bbbb
bb1bbb32913b9128
33191391923bba2b
2332a913191bb912
ba2bbb33291332aa
bba219b3391ba233
bb33380bbbb3ba23
bbbb33a2a2ba2bbb
b2bbba8bbbba233b
bbb3bba0bba23bbb
32a29133b91bbbb2
a2ba233332aa2319
ba0bbb19ba23bbb2
33bbb2a233913bbb
bbb33183332a2a23
a2bbbbbb3339191b
3bbb32a291bb32ab
9191931933a2aa23
280308aa08333bb1
b90bb2ba23391b91
bbb2a3a2332aa1bb
8033bbb32a33bbbb
32aa233bba0bb332
2aa232a232913291
3333333bba2bbbb3
2a23bbb331932abb
ab3333bbb3339193
a22abbb31933a2a2
8bbbbbb33322333b
b1bb199133bbbbba
80bb3bbbbb1933bb
133bb90bb3332802
332abbbb3333bb19
91ba2bb333a22a91
9232abb080833bb3
8a233210808bbbb1
333b2a33ba1bbbb0
bbbb33191bba2333
bbb08333bbbbb333
1bb333bbb3bbb333
a1bbbb2bb33333b9
33331932abbba2bb
332a90bb32a2a2b3
332ab3193380bbb3
80bbb33329133ba2
bbb91bbbbb2a2ab0
933193333bb2a23b
bbb33bbbbba23331
ba2bbb1913bbba23
bbb31998abb33bbb
33bbbb1923333291
b32ab08333bbb083
1bb1932aa22aa23b
2a232a3291bbbbba
191bbbb19193332a
bb32a33328033333
9333329191bb333b
bb2a2a23bbb31931
08033333bba23803
13333bbb291a08a8
1933bbbb33919329
ba233333bbb98bb3
33ba2380bb333bbb
bbb329332a913bb3
8bbb33333bbb2a2b
2a32932933333199
1ba2bb2a23bb33b3
b1933ba232aa1bba
32a2bb33380ba1bb
b08329133333bbbb
193333bb2ba2333b
8033bb291a2bbbb3
ba23bba0bba19333
33ba2bb33bb2bbbb
a23333bbb1932a33
319b080bbb3333bb
bbbb33332a233bb3
8bbbbbbbb333bb91
3333318080380200
3bbb2a32aa23bba2
32a91bbba0bb89a2
333808319332aa23
3333332a32a21919
bbbba23bbba23333
ba0bbbbbbbbbbb33
bb3333191333bb3b
b913bbbbb32a33bb
333bbbb3bbbb3391
bbb33332803bb32a
bbbb08238080bbbb
08333a2a2bb32a33
3bb080bbbb3291ab
a233ba2ba2280833
3193291332abbbbb
0bb191bbb32a2319
bbbbbbb329133328
91bb333280332a33
b33233bbbbb3a2a2
3a33911932a333bb
3318080bb1932ab3
91333291bba0ba08
bbb3323339133bb1
ba191bba2bb2a22a
b19133bbb08b33a2
b3bbbb19b0833bbb
b333bb33bb911193
3338032180bba2bb
191bbbb32a2bba23
33bbba0bbb33ba29
bba2318081193391
a232803332a2a23b
928030898bb1922a
808080bbb32a8021
b333333391aa2280
9119989b0821912a
9193293291919333
bbbb083280bb3291
1bbba0bbbbb191bb
91bb2bb33a2333b9
13228033bb329191
bbbb080ba233bb29
33291183333233bb
a32a33332a3333bb
333bbbb333b91232
bbb33bbbbbbb3293
a913bbb2a191bbbb
192333333bbb0832
333bb90bbb319329
bbb333bbbb333193
91bbba0bb3333380
332a33b33bb32a33
3193333bba1ba2bb
1933bbb080bbbb19
bbbbbb33391bbbb3
a21801833a219191
33332a33293391bb
3913bbb080bbbb19
9233bbbb2a22ab33
33333bb33bbbb191
bbb33bbbb1932aa2
1bbb19a233333280
a233ba2a2ba233b9
bbbb2a2319b0832a
a233ba2bb339133b
3380bbbbba2333a2
33bbbb3391bbbb33
3333bb3bba233bb3
233bba080bbb33bb
3a22aa2280bb0808
abba8abb333bbb2a
b8bb2a3ba1bb93a2
a1bb33ba233bbbbb
b1913333bb33a22a
a2391bbb2bb333bb
32ab332a332aa193
19a23bb333ba2ba2
bb808ba23bbb2aa2
332a2a232abb33bb
a23391933b2a32a3
280990ba1bb3332a
a23bba0bbb32a333
b1912ba19b0833b2
ba0bb2bb333bbbbb
bba1bbb3180bb33b
91bb32ab33a33bbb
280333bbbb191932
803bb33a2aa23803
33bbba0bbb333333
329191919232ab2a
a3333333bba2bbbb
0833332aa23391b2
12080b91bba21808
933380333333bb29
3a23bbb33bbbbb31
3332913333333333
91bb1933a2a23ba2
b2bbb191912ab333
13ba2ba19193a2bb
1280333391923329
a0bbb1932a332808
133bb2a33b2a232a
2abbba2bb1923339
bbbb193332a33333
332a2a2913bba2bb
912803332a2a2bbb
33391291bb32a332
ab32913331933803
120803391912ab32
bb080bb8808bb199
bbbb2a2bb31913bb
19232aa0890bbb91
333bbb1918080bbb
b333bbbbb1913333
803291bbb33912ab
bb1913208022ab33
332abb32a23391bb
291bb33919233ba2
3bbba2bbb3391bb3
1930808133ba2bb3
1932a33391923333
b91bbbb1bbbb90bb
833333bbbbba23bb
a2a2332a33ba2280
2a22aa228032aa22
bbbb91bb1922a913
33ba2bbba1bbbbbb
3b911808080b90bb
32a32ab0808133bb
bba8bb19a23bb2a3
91913bb90bb2b91b
bb2913803bbbbbb1
a2333bbb32a91333
bba2ba22803332ab
32913391b91bb080
b19133391bbb3333
33ba23ba2bbbbbbb
8032ab080bba232a
2912ab082380bbbb
3bbbbbb082332803
192333280333bbb3
23bbb80801333bbb
380bbbbb91bb19ba
a2280813b91ba233
2180bbbbbbbbbb1b
bb3291ba232a3380
3391aa083332912a
bbbbbb33bbb19193
3380332aba89a080
923333333bb19233
2bbba0bb91180bb1
bbb1923333391bba
32ab33bbb1bb3391
2380ba2332919333
933bb90bb3332aba
13bbba0bbb32a331
3328033bbbbba1b9
33318333bbb19133
bb1933bbbba9bbbb
a2ba228080bbb2a2
3bb1933bbb192333
bb333bbb332abbb3
3333333bb33bbbbb
bbb3319338083391
91333bb080813333
191319a2380bb332
291990bba8abb329
9081333193380bb3
082280280bbbb331
bbb1923bbba23338
338033bba2333913
0bb32abba22a2913
080bbba119b08228
1333bba080bba1bb
ba233bb333333199
31932a33bbb3380b
3bbbbb32ab333bbb
0333b91333ba2333
2aa233bb33183328
b333332803bb3192
bb2a3bb90bbbba0b
913333bbb1913333
bbbb9100233bbbb2
2a3280333bb33bbb
b91333ba23333a2a
a2319333bb32a33b
333bbb33333bbbb2
180bb1933bbb3329
80bb1912ba080919
3bbbbbb1933bbb32
3ba1bb33bbb32919
8a91bbbbb1933391
8333bbba23208080
329191bb33ba2bb0
8bbbb331933bbbb3
02191bbbba2ba08a
33391bbb2bbbbbb8
b3391bb2a3331933
bba2333bb3b2a32a
332a90bbb19b080b
333a2a2a91bb3291
32aa23bbbb083293
080bb913bbbbb193
b2a2bbbb1923bbbb
3bbb33bbbbbb808b
333329133bb2a233
bbb080bb808ba191
bb180208bb193391
bb2aa23bb19191bb
333332913333a233
3bb32aa232a3bba2
a22ab808bbbbbbb3
1bbba2180ba233bb
333a2b3b2a33a2aa
91319b33333a23bb
b2bbb33bbbbbb333
33391933bbbb080b
233bbbbb90b91bb3
2a23ba1932aa22aa
bb3bbb3333bb291b
bbbb2bbbb33180bb
3a2aa2333218080b
3bbb3319332a2a2b
80333bbbbb1932a3
bb1bbba1bbbb8032
332a2333bb33333b
2380bba1bbb1932a
3bbb33191333bbba
3332aa1bbb33ba23
2331913803319913
b2a2b2a23bbb193a
3380a9080ab333bb
3bb32a3293333bb3
bbb1bba1bb333333
ba23391bb3193191
332aa1bbb80808bb
a333bba191ba23bb
319318080bbbb332
91b91bbbbbb19133
9133332ab9bbbb31
9133333bb90bbbb2
80380bbba2ba2332
21919ba191bb3291
933bbbb0b2a2bb91
923bbbb2a233bb31
3333bb333bbbbbb1
b90bbba232ab3191
bb3193a233bb191b
33083291bbb32a33
bb2bba233bbb0833
2a3333bbb19191bb
bbb32913bbbb2bb3
192291bb08020808
2280308bbbbb3319
1933a23bbbbbbb08
bbb1933bba23bbbb
3308333bbbba2333
3280ba2333333333
ba1ba233bb2a2333
21933913bb32913b
bbb1932a2ab808aa
2a23333bbbb90bbb
333bba2bbbbbbb3a
833180833bbbba23
31933bbbbb081280
bbb333bbb333332a
83332aa2380ba2bb
33a2a2a333191921
1923339191380808
1933bb3b3bb2a32a
82280812ab080bb3
333333339191bbb0
2a2ba23ba233ba23
080833ba2bbba1bb
ba233bbbbb33bb08
319b332a33bb2913
9133bbb0890bb191
a2bbb2a2a2a2bbb3
191bb33bb391bbb2
bbbaa80bb33bbb19
3333bbbb3b329133
bb33bb2a2b91bbb3
32a3391bbbb333bb
23233339191a23bb
a23bbbbba2333a2a
bb19333333bba0bb
2331933a2191923b
192329132332aa23
bb3391bb19331919
191932931932a333
2a3391bbb1bb33bb
3bba233bbb329133
bb333bbbb3333333
2a2333291280ba1b
bbb191933bbb3291
333bb3391bbbbbbb
30833bbbb33bb193
bb88bbb080832aa2
a220833bb19191bb
33ba2333bbb33bbb
2ab331932a191ba2
b33319a080bba233
3913bbba2ba1bbbb
3a2abbbbba232a23
bbb193191bbb0833
319333a2391933bb
9191923332a23ba2
208bbbba0bba2333
a22803333333bb91
331932808333332a
3333ba2bba2333bb
3ba2291932919133
1333bbbbb19b3291
33bb329131931808
bba232aa0bb31933
bb33bbb1913bbbb2
333bb192380bbbbb
ba2bbbb329133333
bb1913331933a2b3
a2a23bb191990bbb
0bb19191bb083332
bb333332a23280ba
bbbbbb2ba2bba2bb
b91333bbbb33b91b
913bbb1bb2a2bb33
9b33bb3391aa2332
33bbbbbb33bbbbb1
32a22ab33bbb2a19
ba0bbbbb32919133
28080bb332a33280
bbbb19333180bb33
33bbba0bba8bba23
219a233108bba0bb
333333bbb1922a2a
323bba2333333319
933a2a2a233bbba2
9bb192332ab19191
2a23bba1bb333199
2ba2bbbba23bbbb3
380bbbbbbbb32aba
3291bbb32ab33333
1932aa23bbb332ab
3bbbbbba0bbbb329
bbb2bbb33bbbb193
b90bb3319a8bbb2b
abb8032a31933bbb
bbb8abbbbb333332
bbbbb3331008ba23
119912803322333b
bba1bb2a23319339
0ba2333ba1bbbbbb
28080bbbb98b9128
bb1933ba23329192
3bba2333bbbba1bb
b3b2a23391333333
33280bbbbb32a2a2
3bb8080808ab32a3
2a33a2bba22aa233
3ba1bb0832ab32a3
bb33333193391bb3
3280280bba23bba2
bbba23333180bbbb
29133bb31933333b
193333bbb32a9133
a1919bbbba899133
bbbb91008bbb9180
29191333bba23333
bbba1bbb19232803
80808abbbbb91180
31980bb1919b8abb
a232ab08080813bb
bba2333bba2aa22a
bb33280bbba2ba23
33bb2a2bb3328080
33ba2a2bbb193291
1a2bbba1b91ba233
33bbb33bbb193329
bbbbb332aa219a23
3333bb191ba2380b
3ba22a91bbbbbbb3
bbbbbbbbb3331991
333bbbb33bba2280
bb33bbbb33bbbb33
bba2333ba23b91bb
9228080833b3291b
b191aa0bb1bbbbb1
391aba219912380b
3333380380bbbbb3
ba230808bb333191
33bb3380833bbb33
b332a233291ba208
a23ba2bb3329191b
3bba2bb291aa0833
3a233333333bbbb3
333bb1933bba1bb3
bb0821932abbbb19
2a2912bb2a339133
b33293332ab8bb33
a2a2ba1933b90bbb
ba233191280bbb33
bb1919333bba2333
333331933a291bbb
08132a2a3391bb33
bbbbbbbb08083338
3a2a2a232a80080b
832a319192333083
3291b3b3a2332ab0
bbb3333333bb3291
333391291b913bbb
33bbbbbb3391aa23
ba23291bb3333bbb
8032a2a291ab9bbb
19191bbb33bbbb80
33bbb33bbb1bbbbb
333308883bbbbbb3
2a3b3333913bb319
3333332a2b33bbbb
2bb33bbb193391bb
1bbbb19233bbb333
2aa23bb2a31988a9
bbbbb080bb080803
3b2a23291bbb0823
bbbba2bbb2a2bbb3
bba1bb1933a29133
ab3191913bb2bb33
1bb333bbbbbbba22
2911939133391339
3ba2180333bb32a3
3a2bb33bbba1bb33
a0bba2bb32913333
2380bba2bbb33bbb
bbbbba2bb191ab08
bb0823329190833b
ba191919a233ba2b
b3333bb912333bbb
332919133338080b
238080bb080bbba2
1bbbb33318080bba
3319333bbb319339
a2291bb2ab32aa23
3191bbbbbb33bb32
a0bbbbbbb3333ba2
32a2391bb333280a
ab080bbbbb32aba2
33bbbba238083332
2a23b91bb32a9133
9133333319133391
22abbbbbbbbbb32a
1919ba2332191bba
0bbbbbba0bbbbbb9
bbba232aa2293328
bb333bbb1933bbbb
19191bb080808080
bb33bb32a21933b3
b90bbb33a2bbb0bb
91bbba2333bbbbbb
33bb291bb08babbb
a233280bb0bbba23
1931932aa0bbbbbb
a9bbb1913bb333bb
2aa0bbbb33bbb319
133333bbba220833
bbb1bbbb329132a9
8080833333332a33
b2a33bb33a230833
13bbb32a3193333b
30808bbba2331919
3bb1919191ba2208
bb339191bbb33bb3
21991bb2bbba2280
0bb19333332912aa
b193333b912332a9
3391bb33291933bb
3a2199808ba2ba23
bb333bbbbbbb3193
bbb3280823ba1bb0
b9ba233bbb33333b
91bbba0808b080bb
bbbb2a3bbb080bb1
3bb332a33bbba23b
bbb33bbbbb2a2a23
32a32a32a2a33a2b
ba2333bbbb1933bb
bb33bba2ba2333bb
1bb1932aa2331933
33291bbbbbbb3339
1933913bb2a29133
33331932913bbbbb
8913333333329133
ba2380ba2bba2bb0
aa23291933bbbbbb
33bb2a2a2a22aa22
333193391bb31913
333bbbbbb1922a91
191933bb90bbba23
a2bbb19233bbb33a
a19a23218081333b
333803333bb3391b
a2bb2bbb082a2aa2
bba2bbbbbb33bbbb
223ba231932aa22a
32a2a2a22ab91333
29080bbb19228083
bbb319339132aa23
8083391bba9bb191
132080808aa08912
bbb0808193391919
a33291333bb0813b
33333bba232a22a2
38080333ba1ba233
39132a319319a081
91913bba22808083
2bb0832aa2331933
0833a23bb1919291
a0bbbbbbb3332808
33bb192a232a33bb
9131913ba232ab08
23bba191932ab083
333bb0822aa2333a
1bb3291933333333
19319191333bbbbb
23319333bbb3a2bb
1923ba19b8bbbbba
33329191ba231919
9333333bb2bb2a2a
93329191bb083331
a33bb29133391bb1
13ba2a2a23bb1932
1bbb19332a319329
bbb333319a0bb329
3bbb32a333333332
3bbb192333bba233
bb33a2a232ab3291
2aa23bbbb3391933
b3bb29132280bb33
bbb31933ba2333bb
0833b91bb3391bbb
9193330898aa2328
a1bbb33291329191
bbb33bbb33bb191b
33339191333a2b91
9a9abb808ba19b33
8080bb280bb1bb31
3bb333bbba232aa0
1bbbba2bbbbbbbb3
b2bbbbb2a233bb29
33291bb31923333b
9192333bbb333322
31933bbb31933bb1
0ba228033bbb1919
913bbbb0bb331808
b19a23bbb32a32a2
aa23291180bba0bb
332aa232a3391332
33bbbbb0833a2803
b19333328080bbbb
b3333bbbb2bb33bb
bb2ab3332a2333bb
bbb32aa2333333a2
33bba1bb2a2bbbbb
191332a333bb1913
bbbb33328080332a
39133333bbbb280b
bb33bb32abbbbb19
b191bbbbbbbbb2bb
31913bb2ab31990b
3a2b32933bb33bbb
32919233a2a2ba23
3bb33333bbbbb319
bbbbb332912ab083
91bbb3338080bba2
bbb32a32a3193333
93bb33a33b90b90b
9a191bb32a2a2bb1
3ba232ab80808021
bb332aa232332913
a329133bbb1933bb
133180bb33bba2a2
bbb3391bb2a232a9
b333333291333191
2a233bb3280bbb2b
b1932a22a2aa23bb
bbb33bbab9133bbb
3bbbb1802aa233bb
2aba9bba8bbb3333
3bbb319332919333
ba22ab32a90bb193
33bbbbbb90bbbb33
b2a33a2a2332abb3
29132a23a2bb191b
bb339191bba23333
bbb08b082332a90b
bbbbbb9133bbbb33
bb0811933391bbbb
b080bb081333b91b
1bb91bbbb08333bb
ba1bbb1919133bba
b3b2a33bbbb9080b
a2a2a329191bb2a3
bbbb080bbb31933b
ba0808080bb333bb
329133333bbb332a
3a2a23bbb33bbb19
b319a08080833bb3
a33ba23191933bbb
0332aa2338033a22
b080832ab3319328
bbbb3332ab3391bb
0bbb8bbbb1919233
3333223333bbbbba
3380b913bb32ab08
a1998ba2291bb2a2
33bbb333bba2ba22
33bb319a23333391
33bb3bbbbbbb1919
332aba2280bba2bb
823391bbbb32abbb
2abb33bbb0833380
bbbb32ab08080813
2a2b913bb1933380
bbbbb332a90bb8aa
b2a33bbbbbbbb333
bbb32913bbb3291b
32913380b91bbba0
3333291bbb2a19a2
3333bbb083319192
080832919132aa23
3ba23280bb319328
bb1923bb19332aa2
bb3333bb19232aa1
32803191933bba22
0bb33bbb80108bbb
2333bb3328083338
32a90bb2a2a29131
33333bbbba218083
b32a9132a3b33333
bb32a233bbbbba0b
2bbb1bb2a233333b
bba219180280bbba
92191ba228081333
0bbb080bbbb19191
bb193319b919bbba
21933bb19a233333
913bba233bb33919
bb80b808bbbba233
1bba2332a3080bbb
318332a1933b91ba
2a3310801208bbb3
b32a33913333ba23
0808b91bbba1bbbb
1923bbbb31912ab8
bbba231919132919
32aa22808131980b
08331933ba2a2ba2
333b9133391a9128
a23319333bbb3319
bb3a2333332333bb
a2a2b3a2ba233333
2a33bba233293332
2a91332a2a291333
8033bbbb33bbbbb3
bb9bbbbbb33bba23
3bbba2bbbbbbbbbb
319a080bb3333333
3ba233ba23291933
232ab33bbb291913
a9133191bbba1bba
a2a23ba232aa2332
bba0bbbb9ba2bb32
bb08b9bb33bbbbbb
bb1923bbbbbbbb90
a1ba1bb333bbbba2
33bbbba232a91bbb
b3333bbb2a2b332a
3319328028080bbb
3ba21808080bba23
08bbb080bb98bbb3
391bb33293310808
bbba233bbb33bbb3
1333ba2280bb1923
33bbbb3291bb32a9
91bbbb2a2bbb1923
9191ba2333208ba1
b1933bbb33bbb191
3332332a33bbbb8b
2a332a3291919280
9332aa0bb3291333
b33bba2bbbbbbb31
33bbb080991ba2bb
3280bb1919133ba2
a33913ba23331913
332802ab33332a32
ba2bb08333191ba2
a913bbba080bbb33
b91bba8ba2bbbba8
bb33bbb329331933
3919232913ba2bbb
3233191bb33bbbb3
8bba233bbbb08291
333329133a2a9130
231998bb193b3391
808bbbb2bb1923ba
b33bbbba23bbbbbb
1923bb2a2333bbbb
80ba8bbbb191bbbb
32a22abb33332802
a232aa23bb291333
b19232abbb333bb2
3199083333333bbb
1933332a3b3b2913
9192a2a233bb1919
80bbbbbb19133bb1
bbbbbb33333ba080
a23332ab32a3333b
1aa1bbbba0bb2a2b
a2333bb2a2bb1919
bbbbbb32aa23bb19
a32913322bbba9bb
31933bba21923332
2bbbbbb8bbb8089b
b32a33bbbb3233ba
0833bbbb1bb3332a
bbbbb33ba2a19a08
32ab803193391933
bbbbb33913bbb319
333bbbba8ba2333b
bbba23333ba233bb
92333ba233a22a33
bba23bb191913bb1
80bbbba1bb333233
1933329191a91332
91bbba23228080bb
0bb32a32a32913bb
3333bbbbbb32aa08
8bbbbbbb32a90ba2
9133330833919980
a233319191919191
1933ba233380bb1b
a0bb32a2aa1ba2bb
33333bbbbba1bbbb
80831933bba23333
913ba19a0bb32ab0
bb0809a228081332
b3329108019bbbbb
832a22a2a232913b
333328031990bbb0
bb91bbb19191932a
a2333319b3291ba1
23bbbb80808b91bb
91923391180bbb2a
3bbb339191bbb332
b33bba0bb33bbb33
3bbbb33333bbb90b
bbbb3291333bb193
08ba080bbbb3333b
92331933bb913208
2aa2291bba1bb331
ba0bbb33bb3333bb
31919132aa23bbbb
1933ba2233333bbb
ba23333333280833
91bb19333bbb32a2
1180bbbb191bb191
319b808bb1932a29
bbba2280bbb9a913
0bb191333bbbb080
9191a90bb2bbb199
a89b91208ba19191
b90bba2331933919
23bb190898bbba2b
280bbbbb333bbbba
9bbbb29191ba2380
ba80ab90b90bbb91
1923333bb2bb32ab
ba23193391ba23bb
bbbbbb1933ba1bbb
a233bbbbba2bb90b
33bbbb319338080b
2802803329133391
bbbbbbb3391bbbb3
91bbb1919329133b
bbb3291380bba8bb
28080bbbb33a2a33
2ab33bb33a2a2a23
33bbba2333333bb3
832aa1bbba1bbb33
2aa232aa23ba2180
232a32a2333919b3
bbbb33bbbbbb2b2a
3333bba23bb19191
bbbb33bbbbba1919
802ab333bbbbba2b
2080802192ba2331
bb2a2333bbbbba23
bbb333bbbbb333bb
bb31932912aa0ba0
329180333323333b
919191bbb191abbb
bb1913bbb2bb3332
ba233391bbb3333b
0bbba080a19a233b
333332913280bb08
12a913333913bb19
080bb3bbb19b3339
33bb32a3391ba228
ba801280bbb2a233
a23339133bb1923b
bbbb329118333bbb
1bbbbb33bbba1ba2
19b808bbbbbb33b9
bb3319118080bbb3
329133333bbba1bb
3b33bb32a2a23193
a191bbba2bbbb083
ba233ba1932a23bb
32a2b2a23bbbbbbb
32a3a23ba2193319
1919b08083280333
b19191aa9bb333bb
bb3193280b2ab90b
1bbb1932919191bb
380ba23193380329
ba0bbbbbbbbb2ba2
28028083380bbbbb
33bbb333bba23333
0bb3bbb08080bbbb
91332ab98bbbbb08
ba1bb33a23bbbbb2
332a3329333bbba0
80bbbb32a3338082
b3291923bbbbb080
333333bb33332abb
8bbbbba2333ba233
1bbbb333333bbbba
bbbbb192333333b9
9191ba22aa2332ab
332208080333bb32
2abb33332aa0ba23
33bbbbb331933913
3bba1bbb19329192
91329191333bb2a3
bb191bbb2a23bbb1
3332abb32a333bbb
bbba1ba08a083193
1bb192a2ba1bbba1
3332008082919bba
bbbbbb1bb333bbbb
39191923bbbbba1b
33bbb2a233bbbb33
0832933ba232aa19
a2322aa1bbbbbb08
923bbb180108032a
80bbb32a2291a191
33bbbbb080a2a332
abbb33a2a3332913
3380b0890bbb19a8
bbbbbbbbb3333208
33913333280bb180
0bbbbbbb193b3319
291bbb19333bbbba
3bbba19333391323
23bbbb1bb1923333
33bbb9bbbb19232a
1913bb3333280813
23291333b9132919
1bb32a22933bbb2a
133bba1bbb33bbbb
bbbb1933a2bb3329
a23193b31933280b
bbb08233bbb2a23b
33bb91bbba233333
19a8bbbb33291ba2
91bbbb1933a2a233
b90bba0bbb9ba23b
b33bb19191bb33bb
bbbb1919339133bb
bbb291bbbb2a23bb
bb908a913ba2080b
333bbbbb32a3332a
33bbb3332abb3318
80bb33bba2280bb3
3193391919319802
b333391bbbb32abb
bba1bbbbbbba9bbb
0bbbba219a23bb33
bba1bbbb191ba218
2bb32a32a2291bbb
19332280ba22abbb
911233bbbbbbbb33
bbba8bbbba23bbbb
b33bbb3bbb33bbb2
3291933913bbbbbb
2a3333bbb33bbbbb
3bba232abb33ba23
3bbb33bb90bb3291
32933bbbbb193191
32aa2333bb2a1923
abba233bb1913280
a2bbb3291bbbb191
91bbb1923331933b
280332aa21919191
1bba1bb333bb1913
1999bbbbba0bb339
33bbbb2bba193333
391bbb33a2bbbb33
18080bba2333bb33
bbb33ba232a33280
3ba2bbb329193333
bba2333bb191bb33
132ab332913333bb
b33913ba2bbb1919
b3333bbb33bb3333
ab08329339191bbb
28018080332aa232
bbbb333808080bb3
3319333329191ba1
332aa23ba2328033
a2bb333333391b91
a19a232ab33bba0b
a1bb2280bb33913b
8bb2a2332aa22abb
a1bba2333ba23bb0
33bba2233332280b
391bbbbb33bbb193
3333280832aba233
108bba23bbb19229
3bb33bbb080bbb33
29133bbb191bba23
3391919191913333
33bba219b08080bb
33bbbbb2aa2332ab
1bbbbb291333bbbb
ba93bbb191bb1919
391bbb333bb1913b
33bbb191aba22ab3
b9ba233ba2380333
3a233319333bbb80
913bbb19b33bb193
2803332aa22ab32a
232a91333bb33233
08aa23bbb3331933
19233a2bbbbbb808
291bbbb33bbbbb19
32a33bbb3bba0833
ba2bbbbb0823bb19
332ab080bba21833
3ba2bbbbbbb2ba23
0bbbba2b91bbbbb3
380811832a2a33ba
bb1ba23332808081
193391bbbb19333b
3333ba2bb31998ba
333333bbbbb19193
933332ab33bbbb33
91bbbbb080bbbbb1
23bb90ba080bbbb1
bb33bbbbbb333bba
bbb332a23bbbbb2b
3bb19333380ba2bb
bb2a2a23ba2bb192
bbbbb0809b329191
abb3291380bbb2ab
b88990bbbbb319a9
ba0ba0bb2a23bba0
2a319133380bbba0
3329133291bba233
08080bbba808bbbb
33a23bbbb333bbbb
ba2333333332a913
3bbb1bbbbb083391
b191333391bb32a3
8bb08128332a90bb
91919192191bba80
33bbbbbb2a23bb33
0bba0b90bb338033
319b08339132aa08
bbbbb08332ab3280
b19a8bbbbb3391bb
80bba899191ba2bb
3bbb19132913ba22
bbb33ba1bb333b91
12a91208308bb2a2
bb2ba23319333329
91bbb3333193333b
23331990bb2a32a2
0803193193333a2a
bbbbb080b9120800
3bbb3291bb19191b
1bbbbbbbb080bb33
2aa233bbb1932919
2a2b2a23bbbb1913
b191bbbbb329192a
b32aa232a1933bbb
22a23332913b913b
a1bb33bb2bbb91ba
bbbb3391ba2bb33b
bbb3319b33a2a2a2
93291933bbbb3333
32a2bbbb8bbbb191
bbbb1919133332a3
b33291bb332a3391
bb319333ba23391b
9333bbbb3333bbbb
1ba1bb0833280331
8bbba0bbb2ab3339
bbb0833bbbb0bb80
1bbbb91bbbba8991
a233319333333bba
bb2a233bba228019
91bbb90bb1933bbb
a0ba1bbbb2a32a33
291ab33803bbb2bb
ba9bba8890bbbbb3
19a191bba08080bb
b329191922abb2a2
33bbba233bb333bb
bb32913bbb333bb3
333bbb3bbba2333b
2233bbb083333ba2
a233bb3b91ba2b91
13bbbba23ba1bb32
119b332919132919
3bb2a23b2a233919
331808333180bba2
80bbba0bbbbb1933
ba2180bb19191380
33291919191bbba1
b33a2bbba1bbbbb3
80833bb1932a91bb
91333208333bbbb0
391bb32a33bba219
a232803308329133
b91bb3b33319232a
3bbba808080808bb
bba0bbbbbbbba233
333332aa0bbbb2a2
922ab08232919133
0bbb0833bb319191
33bbbb333bbba238
131991bbbbb19192
319b33bb332a3329
1808331931933913
0812aa080bbb0833
33bbbb1933bb33bb
b331933ba19b3333
23391bbbb90bb0bb
1bbbbbbbbbbbb33a
bba1bb3333bbbb19
ba0ba23bbbbb3333
333bbbbba223bbbb
a2bbb3333bbb1919
b333bbbb1923bbbb
3391bbba2bbbb33b
bbbbbba193333328
23319333332aa22a
bbb2a23332ab082a
3bb333319b08080b
b33bbb3291bbba23
2a2a2a33bbbbb33b
1bbb19191a3a2a2a
080808ba080ab339
b3332a2a232ab800
332933912aa2333b
b19232ab33391ba2
2abbbbbb913ba23b
0bb32aa232a22a2a
32808080bb319338
bb3332913391ba19
b32a332a80bbbbbb
199133333380aa0b
191abb333333bbb3
3913333391b32919
9191913280bbb083
a2333a23bb2ba191
33193a2abbbbbbbb
b91bb2bb080bbbbb
333333ba22ab33bb
13ba2332abb2bba2
ba808bbbb0833a29
bb331933a2bba1bb
080bb19332ab3391
a0bb33bbb33bbbbb
33ba19192319332a
bba233310012abbb
b91bbbb32a2a33a2
1bbb33bb1ba2180b
3bb191923bba23ba
233bb1923333bbb3
bb90bba88a89b33a
32aa233bb1923333
32a2a2a291ba2bbb
32a23ba23bbbbbbb
a2bb808aa23bbbbb
bbb333b91bbb32a3
13332a911991bbbb
912ab33bbbb080b9
3919a08080ba23bb
a391333333bb3193
ba23bb33291333a2
bba232a33ba233bb
9333bbbb08a8890b
80ba2bb1ba2bb331
132aa1932a32a333
919333bb2a3bbb29
bb3bba2333bbb332
0bb19231833ba1bb
bba0ba1bbb98bbba
803bb080ba2bb3bb
2ba2bbbba2180333
bbbbbb083333bbba
ba2bb333bbbbb333
08082abb33193391
333332a33bbbb320
b33bbbbb333a2a23
10833a232a2291bb
33333122ab0833b9
8033bbb191919191
3bbb19332a332a22
b3380323333bbba2
33bbb328028033bb
932a2bbb33bbbbbb
bbba23bbbba2bb32
b333bbb191923333
32a2bbbb8a91380b
19191ba233bbbbb3
bb19238080bbbbb3
13bbb3ba180333bb
80808bba2bbb2a29
333bb33bbbbb3320
9329132a33913bbb
3291333bbbb0bbb1
13233bbba23333bb
33333bbb33ba2339
b2a231991bba23bb
3333333bb191bbbb
913bb3191bbbbbb3
3319329329130832
33233280bb2a2a23
bbb2a3332aa0bba2
12a91bb333333333
2bbbb3333332a229
a191bbbbb19191ba
b33bb908333ba2bb
bb080813329133bb
0bbbb1bba0bb90bb
33a2ba2bb3193338
3b91280980ba2bbb
33bb33328019b083
933329191bbbbba2
3333333291339131
832a2913333bba23
9132aa0833bbb080
a23bbbbbbb2ab333
913bba23391ba2bb
0829132ab080bb31
b333193180802808
ba1ba1912aa1bbbb
33bbbb33333bb191
80bbbbbbbb32aa23
3333bbb331913333
a2319a8bb1913191
2bbba22333bbb2a2
bbbb1922a2a2bbbb
228033333a22aa23
bbb3332ab08333ba
3b913bbba23333bb
333ba2bbbbba2333
a232180bb332aa23
2bba2333bb3391bb
a2333333329133bb
bbb339132aa1ba2b
bb192329133333bb
808bbba2332a33bb
333bb33bbbb3bbba
93a2bbb33bbb1913
28033bba23333bb1
33a2a23bbbbba232
32aba22abb33bb19
3ba2bb19233bba23
91919233ba219b33
932a33bbba8bbb33
2ab19192a232ab31
ababbbb33ba2bba2
3ba232aba2319332
ba0bbbbb2a23bbb3
09a080bbb192333b
333b3391bbb33338
a33a291333bbbb33
33319b80808bbbb2
a3333bbb1933bbbb
a332a33bba233332
913bb2a232808232
2333bb1933a2a232
2ab33bbbb33ba1ba
8aa233333bbb2a2a
18080bb3333bbbba
912a91bba22aa233
b8bbbbbb2bb19232
339133bbbb333bbb
3bb2ba23bb2a332a
b33bbb808bbb1923
9333bba2380bba0b
33ba231808333331
23391919132912ab
a91bbbb333333a2a
803333bba1931932
a0bb33bbbb082333
a23380ba23bbb319
3b913331833bbb33
93391923bba8abb3
2bb29119a2331932
bbbbb331913b91ba
91bbb19191bbbbb1
133333bb332a233b
a2a2bbbb32913329
33bb193332a33bb2
93331932ab33bba2
32333ba2bba23331
3bbbba083391bba2
bb1923bbb2a2a233
b2b91332a32ab33b
180332a2912913bb
19bbb8bbb808bb19
332ab338033bbbb9
3bba2bb333a22aa2
332a2bb191933a23
1333ba23bba23191
33913bbbbbbbb329
a23333bb33bbb308
b3191bbb8bbbb33b
319a8bbb3bbbbbbb
bbbbb2bba2319a23
13bbb89a081333a2
0bbbba8aa219a239
32a33913331932aa
0bbb191919191913
ba2bbbbbba0bb089
0bba23391b333280
191bb2a2a3391bba
33ba2333bb912333
333329329319332a
19132aa231919233
8bba2332abb2aa23
822ab33bbb33bbb9
2808080bbb333180
3b91380333193333
a0bb33bbbb8bba23
b91ba2bbbbba080b
bbba2bbbb3291bbb
bbbb33222333bba8
919b31933391bb33
333bb2a23bbb3332
b19238083391bbb3
0bbb1ba2280833bb
1bbb333bb1923328
380bb2bb19193339
b319a8abb3291280
bbb332a32a1933bb
91ba2bb33bb33913
a233291332919191
bba2280bbbbbba0b
2a33bb1933919191
8080832aa8ab1933
91919a233391bb90
b31933bbbbb19232
13bbbbbb2bbb191b
3ba2b2a2332a22a9
13bbbb33b91bbba2
a0833bbbbbbbb329
bbbbb333bb2abbbb
bbba8bbb333333bb
108b91ba080bbbb9
0bb333911923b912
bbb33bbbbb319908
8a9bbb2bbbb33088
b1919a23180bbbb0
bbbbb33a2bbb33bb
3919332a33191923
333912aa233bbb33
aa22abbb32912808
333332aa08080802
32a32a33333333bb
bb33bb19332aa219
bbbb333bb2a233bb
3b913333a2bbb8bb
b2a23180331932a3
3bbbbb33a2a33333
22abb33291333291
91931998bbbb32aa
2913333bbba1bbb1
3bbb339192bbbb33
bbbbbbb333ba2bb3
91333333913bbb90
ba1bbbb32abbbb32
ba1bbb2bbb333bbb
ba23319b3333333b
b91bb2a23bbb919b
191333bbb3319133
3bbbbb33b2a22ab3
132ab33bb2a233bb
bbbbbbbbbbbb3329
32aa23bb2ba23333
a23bb91bbbbb9aa2
91bbbb3291aa1bbb
bbba2180bb083291
391b3bbbb32a33bb
913231932aa1bb33
aa23bbbbb191308b
2a33bbb319319332
a90bbbba1bb32933
13332a2ab3391332
1bbb919bbba2bb19
2ba23333bbba1bba
bbbb32803332a22a
933a191bbba23bbb
31980bbbba8bbb31
bb1931932a32a333
3332aa23bbb33913
22abbbbbbb0bbbbb
b2ba2bbb180bbbba
a23bb333bbbbb2bb
bbbbb3291913332a
913332ab808a913b
a908b08333333332
32aa23bbb0808808
80ba2bbb808a90bb
3333bbbba2280280
ba8b91ba191183a2
291332aa233ba2bb
b2bbbbba2333b3b3
b19233bbb333bbbb
bbb3bbbbb0ba23bb
ba21833333bb2913
bbbbbb33333380bb
bbb91280bba8bb33
1923bb19b8a91280
b90bbba80808bbbb
a3391bb332ab808b
a333333ba232ab32
a2bbb33bbbb33bb2
bb33291bbba1ba1b
033333333380833b
b3291333bb193328
3bbb31918081333b
a1ba2bbba2319333
bb33a2a233bbba2b
280332a2a2333bbb
333bbba23332ab33
93380ba1bb33bbbb
1932a333bb319331
bb3391bbbbbb1919
3333bbb331932aa1
80808ba2bbbba233
2919332a80108080
2a31933291319333
19191332ab339133
933bbbb2a2a23bbb
ba23b91bbb193331
b2ab32918033bba1
32aa0bb3331991bb
2a233191933ba232
813329133ba2333a
2bbb332a3291bbb0
bbb319a23333bb2a
3b3b2a233bb1933b
bbba2bb1919b32a3
91933bbbba2333bb
33391a90bba2bbb1
0bbbb1913bbb1bbb
bbb9ba2a233bbb08
bbbba2ba2333b91b
123218080bb2bb33
33bbbbb1932a33b9
a2bbbb33ba2bbbbb
ba233bbba23bb33b
bb90bb191180833b
ab32a91ba2191bbb
29193333bbb33912
0808bbbbbbba2333
3bbbbb8bbb3319a8
1319333bbb329133
81323332912ab329
333bbb3291913280
332a913233339192
bb808aa080812833
32abba2bbbbbbbb1
280bbb19b3291380
93333bbbb912bbb3
33291a2b3bb33332
3bbbbb080bbbb192
ab33bb32a3193291
bbbbba2ba2333bb2
233bbb333bbb1933
33332913332a33ba
bbb9132ab3293380
bb3391bb33318080
3339193a2bb191bb
391bb3333bbb0833
3331919191912233
3bb32ab333bbbbbb
8033333bbbbb1933
a233333bb1913333
333a2a232abb919b
bbbbb2bbbbbb0823
2a233bbbbb08080b
1bbba233bb191bb3
12113291bb3391ba
2912ab33b2a233b9
193331933a2a2a23
bbbbbb191abb3bbb
0bb2a2a912aa233b
191abbb19133bbba
b080bbbbb333bbbb
3bbbbbbbb8bbba1b
bbb33bb90bbbbbb3
33ba1ba1ba1bba1b
b33bbb19a2391913
080bbbbb1933a2bb
b1ba2280bbbb0808
bbbbbb32a291333b
23333391bbbbbb33
bb333ba23319a88a
333bbb8abb291280
2913329191bba1bb
33b3a23bbbbbbb33
bbb3332aba21832a
91ba0bb192333bbb
91bbba219b80808b
1bbbb32a22a91332
9329133280833329
19333bb191b33291
bbbbbb08a8ba22aa
33bbb1919233333b
33bbbb33bb2abbbb
990bb33293bbbbb3
2308bbba1bbb3331
ba1ba1bbb33bbbba
bbb33332a3391bbb
33bb19232abb2a23
803333332ab33b19
3ba233bb32aa2332
3333bbb333ba2bb3
b2a333333391bbbb
80280832913bbbbb
bb333b3339193332
0180bb33ba0bbb1b
32aa23ba23333328
33bbb193319332ab
a913333ba1bbbba2
1933bbb333331912
b32ab082332ab2a2
3bbbb33ba1913bbb
bb33391bba233333
19a0bbbb2a22abab
80bb33bbbba0bbba
333bbbb8bbb19332
b33bbbbb2a23bb33
80bb1ba2bb33ba2b
803332ab3391bbb0
bbbba0bbbb331912
b2a91bba2330833b
bbbbbb1bbb33333b
bbbbbbbbb3329133
119a233bba2bb2a2
a232ab332a2a2339
bbb2a23ba23bb2ab
080bba22aa233ba1
2913bbb193a2319a
b19333ba1bbb3333
b3329191332aa23b
a22aa1bbba23280b
8020808b91ba2b2a
b33bb191aa232911
2803291bb33bba1b
b911832933bb2a23
3291932a333bbb8a
3391333bbbbb193b
b33bb33ba233bbbb
32aa23280bb3bb3b
332aa23332808180
2a3291bbbb339192
19b080bb19233333
3ba22ab083333bbb
33a2a2ba191bbb33
80833bbbbb291bb3
b291332919193331
809b33bbba0bba1b
2333b9118080ba22
bbbb31932a2913ba
3bb3332ab33bbb33
93a2ba23bbb33291
80ba2380bba1bbb1
39192329191bb332
333bbb0831990bb3
3bb333ba233bbb33
80bbbbb319bba233
33bbb19333280bb0
808a080833ba2bbb
333bbbb319331801
391bb32913333bb3
a2bba21003bbb083
33b91bbbbb33191b
bbbb1ba1bbbb32a2
bb191a2a2a33333b
19ba1933ba23333b
293333333180bbb9
b32a291380bb3333
b90bbb192332aa8b
32ab33ba191bbbbb
19332a2a2191ba23
bbb2bba1bb33bbb3
bb333ba080833a2b
8328080808080bbb
a3333b2a32a90832
b3333bbbb1919332
bbb33329193391bb
b2a21933333ba2bb
a2333332a33ba23b
331832919233333b
3ba2333333328032
080808bbbba1bbb3
80180bb083320013
3291bb8089191319
bbbbbbb33bb19233
bbbba2180bb33333
89b3391ba1bb33bb
3bbbb33bbb33319a
ab91280bb1919233
bbb333bb3391bb32
b191bbb333bbb33b
32ab80083331833b
31998ba233bbb2a3
2332913bbb080833
a33bbbb0833bbb19
3bbbb32ab3291932
a23bb19119b08333
bbb9bb32a23bba1b
aba233bba2bb333b
3919a8ba2a333332
919132ab808abbb3
bb8880bba2bb3332
b90bbbb3333a291b
91ba2233391bb33b
333bbbb083331932
3bbba1bbb3329333
33ba191933ba2ba2
bbb19233bbbbb333
3391923bb192333b
1bbbbbba0bbb1933
33ba23333bb19339
bb332aa219333318
8aa23310808a91bb
bb1918033293319a
81332233ba233333
1bbb33bb2a233380
280bbbb192333329
3bbb32a2912aa233
32ab08080bbbbb33
1bbbb33919233bbb
91921932a333bbba
ba1bbb32a391bb31
333bbbb3bb3bbb3b
32919132913bba23
bbbba23333803191
bbbbbbb32a3291bb
bbbbb332ab333ba2
218320808bbbb33b
191b31932a333913
b19233bbb30898aa
32808339191aa0bb
b3291922aa23bb33
808083291b90bbbb
33bbbbbb33a2a232
ba233bbbbbb33333
bbb32a33ba233bbb
08bb1933bb19133b
2333333321080808
9a22a2bb33bbbb08
b1908080bb2a2bb1
280bb080bbbb2bbb
8bbbbbbb3391bbb3
a2280bbb080bba90
28032a91333bb32a
a2bbbb1933333291
bbbb3333bbb2a333
3bbba2bbb333332a
9133bbbbbbb08083
9191bb333bba2bb1
80ba233233ba2ba1
2a33ba22abb31933
23bb32aa22abba23
b33380333bbbbb2a
333bbbbbbbbbb33b
91bb2a233391ba23
1933bbbba233bb32
bbbb2a3333333219
b19391bbba233291
32233380bbb080bb
183083380bbb3333
919291bb33332a91
3ba1933380280332
b3333bbb32aa2333
3332913280180bbb
2913319132a32913
ba1bba2280bbbb2a
b3ba2333bbbbb080
191333bb19233391
b33bbbbbbbbb3329
bba2a08a8bbba2bb
19a0ba23bbb33391
bbbb33ba232ab339
3bb291200080bbbb
3803bbbb2a2333bb
391333391aa0bbb3
22aa233331908083
33333333333bbb19
b329193291932913
29329133332a291b
2ab333bbbbbbb193
933a233bbb32a333
91b91bbb33911931
bbbbbbb191933391
080bbb33ba19b33b
2332a2a229133bbb
bbb3291923bbb3ba
bb32aa23bbbbb33b
0bbbbba0bb19ba2b
391ba1bbbbb33328
19a90bbbbbb32a2b
332808099088080b
2332aa808aa22a19
bbbb333bbbbbbbba
291933ba23319391
3333bb332ab33083
33a232ab33bbb319
332aa23333310013
1ab808033bbbb083
29133291922ab339
1bbbbbbb19333333
9133bbbb33bbbbba
080bb3308333bb31
2319339132ab0808
808ba2280bbbb2aa
1ba232ab333bbbbb
99bbbbbbba0bb339
231932919232a219
b0833bba228080ba
a33b339191bb33bb
bb3333bb31919232
2aba231980bbbb2b
2808080ba2ba1ba2
33bba0bbbbb33193
bbb332319b083291
92333bb919333bbb
291ba2bb33bbb191
19332aa2333bbb33
ab331932aa080bbb
33bb2a3bb3291bb2
3a2291bb32aa2183
2333a29130808bb3
2913bb3ba2bb33ba
b333bb191bbb2bb3
3380808080bb33bb
a2a3333bba2bbbbb
380bbb3391bbbbb2
ba19b33280332aa2
ba2ba23291bb3333
b19319333a2b33bb
8ba232308a91080b
9133ba2bba221080
22a2a2a2333bbb32
b2a329191bbbbbba
9332aa23bba2ba2b
2a33ba1ba23bbbb1
9bbb32913332abb3
333bbbb1932912ab
1bbb191bba233291
b1919191923280ba
0833bba23332aa0b
133291bb2a2bbbbb
a2333bbbbbb2ab39
ba233bb3328032ab
2a2a333191333bbb
ba0bba233bbba233
391bba2328028080
1bb3330808bbbb33
2391bbba0808b339
32083391919132aa
19233bbba0bbbbb3
3bbb319b329191bb
3333bbbba2333333
00133bba2bb08319
b329133391913332
91bb33a2bba2332a
bbbb19233803bbb1
ab32913333bb3333
9191bbb3191bb332
bbba8abb3bb19191
bb33333bbba23bbb
333329133ba23bbb
1ba219a8abb33bbb
aa1bb3333bb33319
bbb32a329191ba22
2ab333380890bbbb
bb33bbbb3332aa23
33bbbb329191933b
11919bba2333bb33
bb33913bbba1bb91
3bbb080bbb08080b
380333331932a2a2
2333bbbb33919133
1931932ab082332a
2808033ba2331913
33bbba2bbbbb1933
8080bb2a2a33bbbb
9b80808089908080
bb33333bbb32a331
bbb3bba1bbba2180
3391ba233bbb3333
3333329191a19a23
bb332919191bbba2
ba2280bbb1933bbb
333bbba22aa0bbbb
bbb33913333bb192
1bb333332aa2333b
33333280319b0809
a0bbbbb31932a280
ab333280bb1933bb
9133bba1ba8bbb32
ba0bb3331933bb32
1ba2a2bbb3391bbb
3291191bba1ba1ba
32abba1bb19232ab
bba2bba233391ba2
9132a32a233bba8a
bbb333a2a2ba2333
219989a08082a233
a808ab33bba2bb08
1932803332aa2319
2808a0bb08233333
bbb3191333bbbba2
9332a2b2a3a23bbb
93391bbb333bb191
33291bb191933b91
33193380bb91bbbb
191919191b91ba23
32808329191333bb
bb2a2a33bb339133
3bb32a33bba1bb33
9b0833919191bbbb
a2a98bb919bbb331
bbba22aa1bbbbb33
bbbb193391913bbb
133332aa23bba23b
2bbba08b80233339
bbbb33bbb33333bb
33ba2bba2bb1933b
bb91280bb19233bb
913bbb19232ab33b
a2a32a33a2bbb193
3bb332913bba2bb2
91280a2bb33bb191
2332331933ba23bb
33333bbbb1bbbb19
3291ba233bb1ba23
bbbb3391bbbbbbb3
bbb0808081802abb
bba22bbb33bba1bb
19119b32a33b91bb
233bba2333180bbb
bb3280333333bbba
032a33919191bba1
33ba2ba89b32a338
331990bba2333319
133bbbb2bbb08233
b1933291333bb329
9bb2a23333bbbbbb
933ba2bbbbbbbbba
91380833333bbbb1
3bb2a233bbbba191
ba23bbbbb33bba23
ba2bbb32912a3391
b32ab333bba23bbb
31919333bba22bbb
08083331933bbbbb
b2a33ba2b2ab32ab
b3391bbbbb32a90b
91333233bb32a33b
aa233bbb33193391
b191ab0808083332
b33bb08308a9bbbb
3318080bb329132a
28033bbbba232a23
33332a333bbbbb33
3bbb191bb3291bbb
133b91ba23332a23
bbbbbba1bbbb3329
193391aa22ab808b
b91bbb333bb33bb3
ab332a912ab08080
2b3bbbbb33233332
bb191333333bb33a
bbbbb082333bb33b
332bbbbbbb2bb33b
ba0ba23bb3ba2333
bbb191bbbb1b913b
2a2a22ab31933bbb
933391919191332a
3bbbba233333bbb1
bbbbb0832a23b2a2
bb90bbb2ab3391b3
bb32a33bbbba1bbb
b2a2a912108ba2bb
bbb8ba233bbbb33b
bbbbbb33bbb08080
a233bb19191bbbbb
233333180bbb3bbb
3293332a3333bbba
30890bba0bb08229
1933a231933bb333
3912aa080a2a2333
aa2280ba23333193
b33291ab32aa0bb2
191aba21933bba0b
3ba2ba2bb33333ba
ab32913bbbbb32a2
3bbb33bba0bba232
333bbbb33bbbb333
339191923333bbbb
0bb33291919191ab
bb3319b080b91bb9
233bb191919191bb
332ab0833ba2a19a
291bbbba0bbbb192
231933bbb191ba23
080bb8023bbb1919
23bbbbbba22a91bb
80bbb1919233bb19
bbbb2ba2bbb19a22
329332aa2333ba1b
a1bb33a192913333
91bb32a2a2a233bb
b33919b333a2ab33
9191bb1919133bbb
3bb1923bb1919332
a080833bbbbb3333
1923bbbbb191332a
80bba23bb3291919
080bbbb32a33ba23
3332a2333291bbba
219b08080bbbba23
1808080bbbba0bba
bba2bbbbbbbb19a2
2ba22180bbbbba1b
b29191bb2bb33bba
08333912ab333bbb
8033bbb3bbbbbb08
80bbba2333913231
b32a3333bb191380
b1933b91080ba2bb
b33919133380333b
2333391bb31933bb
922913bbb33333ba
3332abb33bbbb331
3bb1912aa23ba193
80bbba2329191923
32008bbb33333380
333bba2bb0833333
bbbbb329133bb333
1922a9118080bba0
32913391bbbb1919
bbb32ab333ba2333
3338033bbba2333b
332aa2333ba19192
bbb31933bbbba233
ba2bbbbb3331933b
bbbbba1919191933
0bbb3291bbbbb080
3280833333291328
3328080ba1bb2913
33a23bba23332913
2329133333318329
bbb2a291bba1bb2a
bbb080bb2ab3391b
a23bb2bba2332a23
b191ba1bb332aa1b
19332808339191bb
abb080bb90bbb193
19331919bbbb8032
3bbb1913bbbbbbbb
bbb1933391ba1ba2
93333bbbbb33bb90
3333280bbbbb3391
3280bb3291923332
2a2a22aa23333913
a23318081932a233
1ba23bbba0bba1bb
bb3bb333291ba2ba
13218333bb333ba2
bb808bbba2a2a329
329191bba080bbbb
bbbbbbb331919191
bbb2abbb33391923
bb19233bb33bbba1
bbb333330833280b
32913bbb33bbb33b
1b90b90bb3191913
bba233bbb1913bb9
3333333bb33391bb
bbb33bb91bb19802
33bb2a2bba2bb913
bbbbb29133bbbbb3
3380280bbba232ab
bba2bbb1923bbb33
b192913bb332aa1b
b33bbbb2ba23332a
a2b91ba2b19a23bb
bbb08233ba233333
ba23bbbbbb333bbb
3bbb3193338033bb
233ba2333bbba233
2a91280bbba22222
bbbbbbbbbbbbbbb3
ba08a233bbbb3bbb
bb3bbbb808bbbb33
391bbbbbb3391bb3
abb191913bba2333
80833ba23bba2332
33ba192333ba2180
2333bbbb333bbb2a
bb9133333a23a2aa
bbb919108033333b
19191bbb1933333b
ba23bb332a2bbb19
92333803bba1ba0b
bbba2208332ab331
a23bbbba23bb32ab
331932a339191919
bbba23bb1bb3391b
332ab33ba2a2a333
933332aa191919a2
1319a89bbbb33ba1
80ba2bba808ba219
28033bbbbb082280
1332a233332a3293
bb33bbb331932a29
391aa0bbbbbbb33b
3391bb333bb2bbb3
2a3293332aa23333
3bb08b33bb1933b3
91bb32a2a191bb33
32a33193391bbb33
a3391923bbbb3bbb
b2abb31998aa2332
bb3bbb8ba233bbbb
280bbbbb9bbbba0b
b3bbbb191080bba2
233bbbb33bbbba1b
0bb391322ab33919
aa23bbbbb3333bba
a98a91333332a332
a2bb193333bbb808
3333bbba2ba1bbbb
23332932aa1bb192
19133391b9122bba
3bb1932aba233bba
233333bbbb32aa23
bbbba2bbbba232aa
bbbbbbb0833bb33b
808ba233bbbba23b
23913ba2332a2bbb
3913bb319333333a
2803bbbbbba0bb33
280333bbb0bba233
2a32a233bb332a23
33ba233291933919
b191923bba21933a
a08b80802280280b
bb1932a19339132a
8033bba2bbb08233
3193331933a2a231
23ba1bbb3333ba23
a2bbb808b91333ba
33ba23233332a3b3
22aa22803333bba2
91bb3bb90ba1bb2a
b3bba0ba22801012
3331933ba2bba8ab
a233b91bba2bbb33
33bb33bbbba1bb19
8081280331933ba2
232a91bba8bbbbb0
80bbb2a2333bbb19
bb2a291180bbb332
1bb33ba1bbbb3333
23bbbb1bbb1bbbba
33bbb080bba0809a
380bbb32ab080833
30808bbbb3331933
b333ba2bba2bbba2
bbba2319a080bb2a
ba2320808bb2a2bb
ba22803bbb081233
bb2a32919130808b
3bbbbb91bb192333
a1bbbb1932ab3193
bb32912a2a23391b
2aa1bbbb19193391
833319191333bba2
1bb32913bb191bb0
333bbbb319333bbb
aa0890ba0bb33bbb
bb808bb32a2a2332
91ab32a33391bba0
91a2a291bbbbbb33
932933bbba0bbbb1
b328028080bb3291
333bb2913bba23bb
bbbbba1bb0833913
3ba23bbbbbb1913b
bbb2a3b33391bb33
80208080808bbbbb
a3391319333ba232
0bb08083391b2a32
bbbbb32aa2333199
391bbba1bb332803
3bb318080bb19192
832a2a19339192a2
29332a3391bbbbb0
bb3b2a33bbb08083
1322080233bbb191
b333329133bbb199
91332219132912ab
ba2bbb33bbbbbb31
3bb33bbbb1919233
a191bbbbbbb2ba23
191319a8ba1bbb2a
bbbbbbb319332919
2919191332a19a8a
a32a2333bb2a2333
823bbbb339191922
80bba180bbbbb080
331808133bbb3332
330833b3bb333191
3bb33291bb2bb333
2aa23bbb19a9bbb3
2a9128033bbbb333
3331933bba9bb193
32913b91333bbb19
a2a3391a1932a233
bb33bbbb33331933
191bbbbb3329191b
2a33b2a2331933ba
2aa0891333333bbb
b329133329133333
b2a2ab333191ba1b
ba233bb333319a0b
a230833329130833
191aa0bb080bb332
a23bbbbbb2bba1bb
193a2ab333a2a32a
a23bb2912280bbbb
3bbb1919132abb32
9191bbba2bb32ab3
bb33333380bba191
0b91bbba1bb33291
33b3391bb3329128
19b0833bbb90bb2a
bba08a8aa23291b9
33391bbbbbb33bbb
1ab33a2a2329192a
333bbbb2bb90bb19
380809b08a233333
9339133bbbb33333
2803bb33ba1bb191
bb32ab33380bbbb3
bbb32ab32918032a
a193283328033bb2
31932a2ba23bba0b
bb19338082332913
191280833bbbbb33
213391a33913391b
3333a2aa2333ba23
80bbb333b3b33291
bb191933bbb1bbbb
23bbb1923bba080b
b3380bbbb332a33a
3bba1bb91ba0bbbb
a080bbbbb193391b
a233bbbbb1923bbb
91bba3391bbbba8b
3291333bbba1bb32
391b19233bbbbb19
111bb2333bbb2a33
