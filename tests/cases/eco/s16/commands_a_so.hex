332ab33bbbb3332a
bb80802233bbbbb3
2808133332aa233b
32a2a33331933bb3
a233a23bbbb33913
bb0808080ab33332
bb1919b88908333b
1808133291bb333b
89bb329132913232
ba233332aa233bbb
2aba0bbb33333333
333a2b33bb2abbb3
2803333bbb3291bb
33bbbbb1bbb33280
33bbbb1933bbb192
2913333291333319
3a2a2a23380bbbb3
1333bb3bbb1bbbb3
bbbbbba0bbbbb329
33380ab3332a91bb
a2a2199080bbb193
0bb332ab332a23a2
0bbb083913919128
332ab32a91bbbbbb
0bb333bbbbb192a2
aba2280380bba228
3bbbb919bbb19332
33338080bbb333a2
b33bbb2a2bbba233
803329192332abbb
33a219232aa22913
8180ba1bbbb1bb19
1ab191933bbbb080
3bb333bbbbbb1919
033333bb2a3bb333
9191319a23bbb318
3b91bbb1933bbb32
192a2a332913bbb3
0833bbbb33339133
a2380bb319333bbb
bbb33bbb33333bbb
2a33a2ab9a91380b
aa23ba23191bb2a3
3919232a23808232
b191923bbb333193
2bb2a33b329133bb
808080bbb33333ba
a2333bbbbb080802
bb808080808bbb33
3380bbbbbbbbb33b
91ababa233193391
b333a2a2332bb191
bbbb33bb2a2a33bb
33391391bb0bb333
bb1bbb33bbb33380
a2bb318081291ab1
bb19133291333332
2a2bbbbbb3319180
bb2bbbb333bb19bb
b32a233bbbba8bbb
bb080ab33391bbbb
bb32a22a29131990
3bb2a2bbb2abb33b
1bbb333bb3391bb3
919191aa2bbb3329
a232aa23a2b3bb32
2a29191bb33332a2
3ba21990bb08333a
bb08b8bba19b08a2
bbbb33a233a2913b
bb33bbbbb0bbb333
bbbbbbbb8aba1bbb
2ab33bb808980bbb
bb1933ba2280bbb3
999132aa1bb33391
a232aa291aa0bbbb
91bbb1bb3328033b
9191380823913bb1
9b08a0bbb33bbbb1
bbbbbb808b919231
32919233913bba0b
b808b913333a23bb
bb1bbb329333bbbb
b332ab333919191b
bb0809193bbbba0b
aba0bbb333bbbbbb
191333380bb2bba8
b33bb331923a2aa2
80bb191ab1919193
1bb33a2bb3291332
bbbbbbb0832913ba
3a232a91bbba2333
2ab33bbbb3333193
3bb3319133bbb333
329132919233bb33
bbbb33280bbb3333
bbb2bbbbbb808a80
1923339191bbb33b
bbb32ab0bbb33a23
a2a2ab1bb3380bb1
b33a2b332ab0bb32
19333bbbb33a2bbb
3bb33ba218033bbb
32a911080bb19233
3803bbb32aa1bb33
8080988abb0bbb08
2a23bb19b3280280
b19b33ba22933803
808a913bb19233bb
33bba1bbbbba1bbb
333bbbb3380bbb33
a23bbb33bbbb3291
bb33bbbbbbbb980b
3bb1923bbbbb32ab
2ab1bbb333bb2bb3
2aa231913333bba2
33338033bbb0bbb3
8bbbba980bbbbb19
33bbb1933180bb80
08031913bbbb8a91
bbbbb33333331913
3333bba2bbbb33bb
ab0833bbbb0833bb
3333a2ba23333291
bbb191933a291bbb
bbbbbbbbbb082333
b2a33bb19b33bb33
3bb333ba23332a23
990bb080bbbbb2a2
bb19233bb2bbbb31
b331919ba193b333
0bb33bbb2ab1bbbb
bb1bbb33913ba238
33191391923bbb2b
2332a913191bba23
ba2bbb332a2332aa
bbb319b3380bb333
bb33380bbbb2ab33
bbbb33a2b3ba2bbb
b1bbbb8abbbb333b
bbb3bba0bbb33bbb
23a2a232aa2bbbb1
a2ba233333ba2319
bb89bb19ba23bbb2
33bbb19333913bbb
bbb33193333a2a23
a2bbbbbb3329191b
3bbb33a291bb22ab
9191932a33a2bb33
280308aa19333bb1
ba0bb19b333a2ba2
bbb193a2332ab0bb
9133bbb32913bbbb
32aa233bbb0bb332
3ba232a233913291
3333333bbb2bbbb3
3a23bbb331923bbb
bb3333bbb3339193
a22abbb31933a2a2
8bbbbbb33322333b
b0bb19a233bbbbbb
80bb2abbbb0833bb
233bba0bb3332802
333bbbbb3333bb2a
91bb2ab333a23b91
9332abb808022bb3
8b333200808bbbb1
333b2a33bb1bbbb0
bbbb33191bbb3333
bbb08333bbbbb333
1bb333bbb2abb333
a1bbbb19b33332a9
33331913bbbba2bb
332aa1bb32a3b3b3
332ab3191308bbb3
80bbb33329133ba2
bbba0bbbbb191ab0
913191333bb2a33b
bbb33bbbbbb33331
bb3bbb1913bbbb33
bbb32aa89bb33bbb
33bbbb1933333291
b32ab08333bbb083
1bb1932a913ba23b
2a23291391bbbbba
191bbbb19193332a
bb32913319133333
933332a2a2bb333b
bb3b3a23bbb31912
08033333bba23913
13333bbb291b08b8
1923bbbb33919239
ba233333bbba8aa2
33bb3380bb333bbb
bbb328032aa23bb3
8bbb33333bbb2a2b
2a23913803333199
19b1bb2a23bb33b3
b1933ba232aa0bbb
33a2ab33380bb1bb
b80319233333bbbb
191333ba19b3332a
9133bb2a2a2bbbb3
bb32aba0bbb19333
33ba2ab33bb2bbbb
b33333bbb1933a23
32ab080bbb3333bb
bbbb33332a233bb3
0bbbbbbbb333bba1
3333318081391308
3bbb2a33ba23bba2
33b91bbbb0bb9991
233808208232ab33
3333332913a22a2a
bbbbb33bbbb33333
bb0bbbbbbbbbbb33
bb3333192333bb3b
ba22abbbb32a23bb
233bbbb3bbbb3391
bbb33332913bb32a
bbbb08338080bbbb
08333a2a2bb33913
3bb080bbbb3391bb
b332ab19b3391933
32a23a2332abbbbb
1bb191bbb33a232a
bbbbbbb33a233329
91bb333191332913
b33233bbbbb2a2a2
3913911933b333bb
3318080bb0833ba2
91333291bbb80b80
bbb3323329133bb1
aa191bbb2ab2a33b
b19133bbb08b33a2
808bbb19b0833bbb
b333bb33bba22080
3338032191bba2bb
191bbbb33a2bbb33
33bbbb0bbb33ba29
bbb3318081083391
a232913332a2a23b
8391308989a1933b
919191bbb33b8020
b333333391ba2291
9119a89a1932a23b
9193391391919333
bbbb802080bb3291
2bbba89bbbb191bb
91bb19b33a2332aa
13229132ab339191
bbbb808a9133bb29
33191183333222ab
93391333291333bb
333bbbb333b91331
bbb33bbbbbbb3280
ba23bbb19191bbbb
192333333bbb0833
332aba0bbb32a239
bbb333bbbb3332a2
91bbbb0bb3333380
332a33b33bb33a23
32a2333bba1bb2bb
1923bbb808abbb19
bbbbbb33391bbbb3
b30800833a22a191
33332913291391bb
3913bbb080bbbb19
a233bbbb2a33bb33
33333bb33bbbb192
bbb33bbbb1933ba2
1bbb19a233333280
a233ba2a2bb333b9
bbbb192319b0833b
a233ba2ab339133b
3380bbbbbb3333a2
33bbbb3391bbbb33
3333bb2abb333bb3
233bbb080bbb33bb
3a23ba2291bb0808
9bba89bb333bbb2a
b9ba2a3ba19b9191
a1bb33bb333bbbbb
b1913333bb33a23b
a2391bbb19b333bb
32ab33291319b193
2aa23bb333ba19b3
bb808b913bbb2ab3
331919232abb33bb
a233a2a33b3b3291
208a08b91bb3332a
b33bba0bbb329133
b1912ab19b1933b3
ba0bb2bb333bbbbb
bba1bbb3191bb33b
a2bb32ab33913bbb
191333bbbb191933
913bb33a2ab33803
33bbbb08bb333332
32a2a2a2a233bb3b
a3333333bbb3bbbb
1923332aa233a2b2
23080b91bba22919
a23380333333bb2a
2a23bbb33bbbbb32
3332913333233333
91bb1933a2a23bb3
b2bbb080803bb333
23ba2ab19192a2bb
138033329192332a
a0bbb1933a232808
133bb2a33b3b332a
2abbbb1bb2a23339
bbbb192332a23333
332a2a2913bbb2bb
913803332a2a2bbb
33391291bb33a233
ba22913331913803
228082391912ab33
bb808aa8088aa19a
bbbb2a2bb32a23bb
2a333bb08a0bbb91
333bbb1919191bbb
b333bbbbb0823333
9132a2bbb33913bb
bb1923180823bb33
332abb33a23391bb
391bb33a2a233ba2
3bbbb2bbb3391bb3
1911919133bb19b3
1933a23391923333
ba2bbbb1bbbba0bb
813333bbbbbb33bb
a2a2331923ba2280
2a23ba238032ab32
bbbba1bb1932a913
33ba2bbbb1bbbbbb
19a218080809a0bb
32a33ba0808133bb
bbb9aa19a23bb2a3
91913bba0bb08a0b
bb2913913bbbbbb1
b3333bbb32a91333
bba19b32803332ab
32913291ba1bb808
b19233391bbb3333
33ba23bb3bbbbbbb
8032ab080bbb332a
3912ab083380bbbb
3bbbbbb083332913
193333280333bbb3
33bbb80801233bbb
380bbbbba1bb19bb
b3280813ba1bb333
3080bbbbbbbbbb08
bb3391bb33191380
3391bb083332913b
bbbbbb33bbb19193
3280332aba89a080
833333332ab19333
2bbbb89b91280bb0
bbb0833333391bba
32ab33bbb19b3391
3391bb3332919233
933bba0bb3332abb
13bbbb0bbb33a231
3329133bbbbba1b9
33328033bbb19233
bb1933bbbbb9bbbb
a2bb338080bbb2a2
3bb1923bbb193333
bb333bbb332abbb3
3333333bb33bbbbb
bbb3319138082391
91333bb080823333
19132aa2391bb332
2919a0bbb8abb329
9192333191380bb3
192291380bbbb331
bbb0833bbbb33329
328033bbb3332913
0bb33bbbb32a3913
080bbbb108b08338
1333bbb080bbb19b
ba233bb333333199
31933b33bbb3391b
3bbbbb32ab333bbb
0332a91333ba2333
3ba233bb33183328
9133332913bb3192
bb2a3bba0bbbbb89
913333bbb1923333
bbbba218333bbbb2
2a3391333bb33bbb
b91322ab33333a2b
a2319133bb32a23b
333bbb33333bbbb2
191bb1933bbb3329
80bb19119b080919
2abbbbb0833bbb32
3ba1bb33bbb33a2a
0bb1bbbbb0833391
8333bbbb33280808
329191ab33bb19b0
8bbbb331913bbbb3
01080bbbbb19b089
333a2bbb2bbbbbb8
a2391bb2a3331913
bba2333bb3b2a33b
332aa0bbb19b080b
3339191b91bb3291
32ab33bbbb083380
080bba23bbbbb193
b2a2bbbb1933bbbb
3bbb33bbbbbb808b
33332a233bb19333
bbb808aa808ba2a2
bb191308bb193391
bb2ab32ab19191bb
333332913333a233
3bb32aa232a2bba2
a22ab808bbbbbbb3
1bbbb3180bb332ab
333a2b3b2a33a2ba
91319a23333a23bb
b19bb33bbbbbb333
33391923bbbb080b
333bbbbb90bb1bb3
2a33bb1923bb33bb
bb3bbb3333bb2a2b
bbbb1bbbb33191bb
2a3ba2333218080b
3bbb3319232a2a2b
91333bbbbb1932a3
bb19bbb19bbb8031
133a2333bb33333b
2380bbb1bbb19339
3bbb332a2333bbba
3332aa0bbb33ba23
2331913913319a23
b2a2b2a33bbb193a
3391ba0809b333bb
3bb33a2391333bb3
bbb0bba1bb333333
bb33391bb3283080
332ab0bbb80808bb
a233bbb191ab33bb
318028080bbbb332
91aa1bbbbbb19233
a233332ab9bbbb32
9133333bba0bbbb2
80380bbbb2ab3332
20808ba191bb3291
933bbbb808089b91
933bbbb19332ab31
3333bb333bbbbbb1
ba0bbbb332aa2291
bb32919132ab191b
32081391bbb32913
bb19bb333bbb0833
291333bbb19191bb
bbb32a23bbbb19b3
291291bb80810808
3080308bbbbb3319
0833a23bbbbbbb08
bbb1933bba23bbbb
3308333bbbbb3333
3291bb3333333333
bb0bb333bb192333
12a33913bb32a23b
bbb1933b3bb808a9
3a23333bbbba0bbb
333bbb2bbbbbbb2a
823180823bbbba23
12933bbbbb083280
bbb333bbb3333329
80332aa2380bb2bb
33a2a2a333191921
1933329191380808
1923bb3b3bb1933a
83280812ab080bb3
333333339191bbb0
2a2ba23bb333ba23
080813bb2bbbb1bb
ba232abbbb33bb08
32ab333a23bb2a23
9133bbb08a0bb191
a2bbb2a2a2a2bbb2
080bb33bb3a2bbb2
bbba980bb33bbb08
3333bbbb3b32a233
bb33bb191b91bbb3
32a2391bbbb333bb
2323333a2a2b33bb
b33bbbbbb3333a2a
bb19333333bba0bb
2331933a2191923b
193329133332aa23
bb3391bb19331919
191913830833a233
291391bbb0bb33bb
3bbb333bbb329133
bb333bbbb3333333
3a23332a2380bb1b
bbb082a23bbb32a2
333bb33a2bbbbbbb
31933bbbb33bb193
bb98bbb080833bb3
b330833bb19191bb
33ba2333bbb33bbb
2ab331923a191bb3
b33319a080bbb333
3913bbbb19b1bbbb
3a2bbbbbbb332a23
bbb191291bbb0833
319233a23a2a33bb
9191923332a33bb3
208bbbbb89ba2333
b32803333333bba2
331803808133333b
3333ba2bba2332ab
3ba2291913919133
1333bbbbb08a2291
33bb33a231912919
bbb332aa0bb32913
bb33bbb1923bbbb1
332ab193380bbbbb
bb2abbb32a233333
bb1923331933a2b3
a2a23bb1919a8abb
0bb19191bb802332
bb333332a23280ab
bbbbbb19b1bbb2bb
ba2333bbbb33ba2b
a23bbb0bb2a2bb33
9b33bb3391ab3332
23bbbbbb33bbbbb1
32a33bb33bbb2a2a
bb0bbbbb32919133
28080bb332a23380
bbbb08333280bb33
33bbbb0bbb9aba23
22aa233108bba0bb
133333bbb1932a2a
322abb3333333319
933a2b2a333bbba2
9aa2a2333bb19191
3a23bbb1bb333199
2bb2bbbbb33bbbb3
380bbbbbbbb33bba
3291bbb32ab33333
1923bb33bbb333bb
3bbbbbbb0bbbb329
bbb1bbb33bbbb193
ba0bb3319a8bbb1b
abb8031921913bbb
bbb99bbbbb333332
bbbbb3332180bb33
22a912803322333b
bbb0bb2a2330833a
1bb3333ba19bbbbb
38080bbbba8a9129
bb1933bb3332a2a2
3bbb3333bbbbb1bb
a2a2a23291333333
33291bbbbb32a2a2
2ab8080808aa23a2
2a33a2bba22aa233
3ba1bb0833bb32a3
bb33333192391bb3
3280380bbb33bbb2
bbbb33333280bbbb
2a233bb31913332a
192333bbb33ba233
91919bbbbb899133
bbbba2080bbb9180
29191333bbb33333
bbbb1bbb19332913
80808abbbbba2191
32a80bb080ab99bb
a232ab08080813bb
bbb3333bba2ab33b
bb33380bbbb3bb33
32ab191bb3329191
33bb2a2bbb193391
1a2abbb1bb2ab333
33bbb33bbb193329
bbbbb333ba219a23
3333bb191bb3391b
3ba23ba2bbbbbbb3
bbbbbbbbb33319a2
333bbbb33bbb3391
bb33bbbb33bbbb33
bba2332aa22aa1bb
9339191933a2391b
b191aa0bb1bbbbb1
3a2bba219913280b
3333380380bbbbb3
ba230808bb333192
33bb3380833bbb33
b332a233291bb319
a23ba2ab3329191b
3bbb2ab2a2ab0833
3b333333333bbbb3
333bb0833bbb0bb3
bb0830813bbbbb19
2a2912bb1933a233
b33293332ab8aa23
a2a2bb1933ba0bbb
bb333191380bbb33
bb1919233bbb3333
333332a33a291bbb
19132a2a3391bb33
bbbbbbbb08083329
3a2a2a332a80808b
833a229192333193
33a2b3b3b3332ab0
bbb3333333bb3291
3333912919a23bbb
33bbbbbb33a2ba23
bb33291bb3333bbb
9132a2a2a2bb9abb
19191bbb33bbbb91
33bbb33bbb1bbbbb
3333089080bbbbb3
2a3b3333913bb319
3333332a3b33bbbb
2bb33bbb193391bb
1bbbb19333bbb333
19b33bb2a32a80bb
bbbba0809b080803
3b3a232a2bbb0833
abbbb2abb2a3bbb3
bba1bb0833b3a232
ab3191803bb19b33
1bb333bbbbbbba22
29128080333a2339
3bb3280333bb3291
2a2bb33bbbb0bb33
a0bbb2ab32913333
3380bbb1bbb33bbb
bbbbbb2bb191ab08
bb0833329191933b
bb19191ab333bb2b
b3333bba22233bbb
332919133338080b
338080ab080bbbb3
1bbbb33319191bbb
3319233bbb319239
a22a2bb19b33ba23
3291bbbbbb33bb33
b0bbbbbbb3333bb3
32a23a2bb333380b
ab080bbbbb33bbb3
33bbbbb328081332
3a23b91ab33b8033
9133333319233391
32abbbbbbbbbb32a
1919ba2332191bbb
0bbbbbba0bbbbbb9
bbba232ab3291338
ab333bbb1933bbbb
2a291bb080808080
bb33bb32a32a33b3
ba0bbb33a2bbb8ab
a1bbbb3332abbbbb
33bb2a2bb08bbbbb
a233280bb0bbbb33
1932a33ba0bbbbbb
a9bbb1913bb333bb
2aa0bbbb33bbb319
233333bbbb228033
bbb08bbb339133ba
8080813333332a23
b2a23bb33a230813
13bbb32a22a2333b
28080bbbb3331919
3bb1919191bb3280
ab329191bbb33bb3
22aa1bb2abbb3391
0bb19333332a23ba
b082333b912332a9
3391bb332a2a23bb
3a2199080bb19b33
bb333bbbbbbb3193
bbb3391923ba19b0
b9ba233bbb33333b
91bbbb0808b080bb
bbbb193bbb080bb1
3bb333913bbbb32a
bbb33bbbbb2a2a23
32a33933a2a33a2b
bb3333bbbb1933bb
bb33bba2bb3333bb
1bb0833ba2331923
33291bbbbbbb3339
1933913bb1919133
33331923913bbbbb
8a2333333332a233
ba2380bb2bbb19b0
aa23291923bbbbbb
33bb2a2a2a22aa22
3332a2391bb31913
333bbbbbb1933ba2
2a1933bba0bbbb33
b3bbb19333bbb32a
a19b33219191333b
333803332ab3391b
b2bb2bbb082a2aa2
bbb2abbbbb33bbbb
222ab331913ba23b
32a2a2a22aba2333
29080bbb19238082
bbb32a239132aa23
8081391bbb9aa191
132080808a919a22
bbb08080823a2a29
a33391332ab0823b
33333bbb333a23b2
38080333bb19b333
39132a32a32aa082
91913bbb33808082
3bb0833bb3331923
1933a23bb0808081
b8abbbbbb3332919
33bb192a232a33bb
9131913ba232ab08
23bbb191913bb083
333bb1933ba2333a
1bb3291933333333
1922a291333bbbbb
33319233bbb3b3bb
2a23bb19b8abbbbb
333291919b33192a
9133333bb2ab2a2a
93329180bb083331
913bb29133391bb1
13bb2a2a23bb1933
1bbb08332a32a239
bbb333319a0bb329
3bbb329133333332
3bbb193333bba233
bb33a2a232aa22a2
2aa23bbbb3391923
b2ab2a232280bb33
bbb32913ba2333bb
1913ba2bb3391bbb
9192330898a91319
b0bbb33291329191
bbb33bbb33bb191a
3333a29133291b91
9a99bb808b919b33
9191bb291bb19b31
3bb333bbbb332aa1
2bbbbb2bbbbbbbb3
b2bbbbb19133bb2a
33291bb32a33333b
92a2333bbb333322
31913bbb32a23bb1
1bb328033bbb1919
a23bbbb08b332919
b19b33bbb33a23a2
aa23291280bbb0bb
332aa232a2391332
33bbbbb0833a2913
b19333328080bbbb
b3333bbbb2ab33bb
bb2ab3332a2333bb
bbb32aa2333333a2
33bba1bb2a2bbbbb
2a23329133bb0823
bbbb33328080332a
19133333bbbb191b
bb33bb32abbbbb19
9191bbbbbbbbb2bb
31923bb2ab319989
3a2b33933bb33bbb
23a2a233a2a3ba23
3bb33333bbbbb32a
bbbbb332a23bb083
91bbb3338080bbb2
bbb33a23a2291333
93bb33913ba0b80b
8b080bb32a2a2bb1
3bb332ab80808020
bb333ba232332913
a339133bbb1933bb
132191bb33bbb2a2
bbb3391bb2a233b9
b3333332a2333191
19333bb3380bbb2a
b1932a33a2aa23bb
bbb33bbaa9133bbb
3bbbb0813ba233bb
2abb9bba8bbb3333
3bbb32a232919233
bb32ab32a90bb193
33bbbbbba0bbbb33
b2a33a2a2333bbb3
29132a23a2bb191b
bb339191bbb33333
bbb08b083332a90b
bbbbbba233bbbb33
bb08208133a2bbbb
a080ab082332a91b
19ba2bbbb80232ab
bb1bbb0808033bbb
b3b2a33bbbba080a
a2a29139191ab2a3
bbbb080abb32a23b
bb0808080bb333bb
339133333bbb332a
3a2a33bbb33bbb19
b32aa08080833bb3
a33ba23291933bbb
0332ab3338033a22
b080833bb3319138
bbbb3332ab33a2bb
8abb9bbbb1919233
3333223333bbbbbb
3380b803bb32ab08
91a98a91291bb2a2
33bbb333bbb2ab32
23bb319a23333391
33bb3bbbbbbb1919
332abb3391bbb1bb
823391bbbb32abbb
2abb33bbb0833280
bbbb33bb08080813
191ba219b0833380
bbbbb332a91bb899
b2a33bbbbbbbb333
bbb32913bbb32a2b
32913391ba1bbbb0
3333291bbb1919b3
3333bbb083319191
080833919132aa23
3ba23280bb318038
bb1933bb08332ab3
bb3333bb19332aa1
33913191923bba22
0bb33bbb91208bbb
2333bb3329192338
32a91bb2a2a29131
33333bbbba218083
912a913193b33333
bb32a233bbbbbb89
3bbb1bb2a333333b
bbb32a291280bbbb
92191bb329191333
0bbb080bbbb19191
bb193319b808bbba
21913bb19a233333
913bba233bb33919
bb80a808bbbbb333
1bbb333291191bbb
318332a2a33b91ab
2a2320801208bbb3
b32913913332aa23
0808a91bbba1bbbb
1923bbbb31912ab8
bbbb331929131919
32aa23808131980b
08231933bb2a2bb3
333ba2333a2ba228
b33319233bbb3319
bb2a2333333333bb
a2a2a2a2bb333333
2913bbb333191332
2a91332a2a2a2333
9133bbbb33bbbbb3
bbabbbbbb33bbb33
3bbba1bbbbbbbbbb
319a080bb3333333
3bb333bb33291933
2319b33bbb192913
aa233191bbba1bba
a2a23bb332ab3332
bbb0bbbb9a91ab33
9919b9bb33bbbbbb
9b0833bbbbbbbba8
b0bb1bb333bbbba1
23bbbbb332aa2bbb
b3333bbb2a2a232a
3319139128080bbb
3ba21808080bbb33
08bbb080bba8abb3
391bb33280310808
bbbb333bbb33bbb3
1333ba2280bb2a33
33bbbb32a2bb32a9
91bbbb191bbb1923
9191ba2333208b91
a1933bbb33bbb191
3332332a23bbbb99
2a232a3391919180
9332aa0bb3291333
b33bba2bbbbbbb31
33bbb0809a1bb2bb
3291bb0808133bb3
913913ba23331923
332803bb33331923
ba19b08233191bb3
a803bbbb191abb33
b91aba8a91bbbbb9
bb33bbb328031933
3a2a332913bb2bbb
3333191bb33bbbb3
0bbb333bbbb80083
33332a233a2aa238
331990bb083a23a2
919bbbb19b1933bb
b33bbbbb33bbbbbb
1933bb191333bbbb
80ab8bbbb191bbbb
32a23bbb33332802
a232aa23bb2a2333
b19333bbbb333bb2
3199192333333bbb
1923332a2a2a2913
9192a2a232ab1919
80bbbbbb08333bb1
bbbbbb33333bb080
b33332ab3291333b
1ba0bbbba0bb191b
b3333bb2a2bb1919
bbbbbb32aa23bb19
a23913332bbbb9bb
12933bbb31933332
2bbbbbb9bbb80899
b32913bbbb3222ab
0813bbbb08b3333b
bbbbb33bb3a2ab08
13bb8031933a2a33
bbbbb32913bbb319
333bbbbb8a91333b
bbba23333ba233bb
93333ba233a22913
aba23bb191913bb1
91bbbbb0bb333232
193332a2a2ba2332
a0bbbb33218080ab
0bb32a23a23a23bb
3333bbbbbb32aa08
0bbbbbbb32aa0bb3
9233330833919908
b33332a2a2919191
1933ba233380bb08
b8aa22a2aa0bb2bb
33333bbbbbb1bbbb
80832a23bbb33333
913bb08b0bb32ab0
bb0809b338081332
b3328008108bbbbb
933a22a2a232913b
1333280319a0bbb1
bba1bbb080808339
b3333319a2391bb1
23bbbb80808b91bb
a2a23391291bbb2a
3bbb339191bbb332
b33bbb89913bbb33
3bbbb33333bbba1b
bbbb3291332ab2a3
08ba080bbbb3333b
a3331933bba23208
2aa2291bbb0bb332
bb0bbb33bb3333bb
32919132aa23bbbb
2803bb3333333bbb
bb33333333291923
91bb19333bbb33a2
1291bbbb191bb191
319b808bb2a33a29
bbbb3391bbb9a803
0bb191333bbbb080
a291aa0bb1bbb19a
b89b91208ba2a2a2
ba0bba233192391a
32ab080888abbb2a
280bbbbb333bbbbb
9bbbb2a2a2ab3391
ba80bb90bb0bbb91
1933333bb2bb32ab
bb33192391bb32ab
bbbbbb0833ba1bbb
b333bbbbbb2bba0b
33bbbb319138080a
2803803329133391
bbbbbbb3391bbbb3
91bbb1919139133b
bbb3291380bbb8ab
28080bbbb33a2a33
2ab33bb33a2a2a23
33bbbb3333333bb3
933ba0bbbb1bbb33
3ba233ba23ba2191
332a23a2333919b3
bbbb33bbbbbb1919
3333bbb32ab19191
bbbb33bbbbba1919
913bb333bbbbbb2b
2080803193ba2331
bb2a3333bbbbbb33
bbb333bbbbb333bb
bb31933913ba0bb0
32a280333333333b
a2a2a2abb191abbb
bb0803bbb2bb3332
bb333391bbb3333b
0bbbb080809b333b
333332913291ab08
23ba23333913bb19
191bb3bbb19b333a
32ab33a2391ba229
bb802180bbb19333
a2333a233bb1933b
bbbb329128033bbb
1bbbbb33bbbb0bb2
2ab808bbbbbb33b9
bb3319119180bbb3
329133333bbbb1bb
3a23bb32a2a23192
b080bbba2bbbb083
bb333ba1933b33bb
33a2b2a23bbbbbbb
3291923bb3193319
2a2ab08082380333
b19191ab9bb333bb
bb3192308080bb0b
1bbb1932919191bb
380bb33191380329
bb8abbbbbbbb19b3
28038082380bbbbb
33bbb333bbb33333
0bb3bbb08080bbbb
91332ab98abbbb08
bb1bb33a23bbbbb2
33291329133bbba0
80bbbb3291329192
b32a2a23bbbbb080
333333bb33332abb
8bbbbbb3333ba233
1bbbb333332abbba
bbbbb1933333319a
9191bb33bb3332ab
332108080333bb32
2abb33332aa0bb33
33bbbbb332a23913
3bbb1bbb19329192
82329191333bb2a3
bb191bbb2a33bbb0
3333bbb329133bbb
bbbb08b08b083082
08b083a2bb1bbba1
3332080800808bbb
bbbbbb0bb333bbbb
29191933bbbbbb1b
33bbb2a233bbbb33
0833933ba2319b19
a23319b1bbbbbb08
933bbb1801080319
80bbb3391391a191
32abbbb080a2a332
abbb33a2a3332913
130891a90bbb19b8
bbbbbbbbb3333208
33913333280bb191
8abbbbbb083b3319
2a2bbb08333bbbbb
3bbbb19133291322
23bbbb08b0833333
33bbb9bbbb08332a
2a23bb3333280813
33391333b913192a
1bb33a22913bbb2a
133bbb0bbb33bbbb
bbbb1933a2bb3339
a23192a22913280b
bbb19333bbb2a33b
33bba1bbbb333333
19a8abbb33291bb3
a2bbbb1933b2a333
ba0bbb0bbbab913b
b33bb19191bb33bb
bbbb1919339133bb
bbb2a2bbbb2a33bb
bb919b802a91080b
333bbbbb32a2332a
33bbb3332abb3319
80bb33bbb3380bb3
32a239191922a912
b333391bbbb33bbb
bbb0bbbbbbba9bbb
1bbbba22aa23bb33
bba1bbbb080ab319
19b32a23a2391bbb
19133291bb32abbb
a21233bbbbbbbb33
bbba9bbbbb33bbbb
b33bbb2abb33bbb2
3291933913bbbbbb
291332abb33bbbbb
3bbb332abb33bb33
3bbb33bba0bb3291
32913bbbbb0832a2
32aa2333bb2a1933
bbbb333bb1923191
a2bbb3291bbbb191
91bbb1923331933b
280333bb32a2a2a1
0bba0bb333bb1923
19a8bbbbbb0bb338
33bbbb2aba2a2333
3a2bbb33a2bbbb33
28080bbb3333bb33
bbb33ba232a23280
3bb2abb33a2a3333
bbb3332ab191bb33
132ab332913333bb
b33a23ba2abb1919
b3333bbb33bb3333
9b08338038080bbb
18018080333ba231
bbbb333808080bb3
2319233329191ab1
332aa23ba2328033
b2bb3333333a2ba2
a2ab332ab33bba0b
b0bb2291bb33913b
8bb3a2332aa23bbb
b1bbb3333bb33bb0
33bba2233332280b
391bbbbb33bbb192
0333280823bba233
180bbb33bbb19328
3bb33bbb080bbb33
29133bbb080bbb33
2391919191923333
33bbb319b80808ba
33bbbbb2ab33319b
1bbbbb291333bbbb
bb919bb191bb1919
391bbb333bb1913b
33bbb191abb32ab3
aba9133bb3380333
3a233319333bbb80
913bbb19b33bb193
2803332aa22ab33b
332a91333bb33333
08aa23bbb3331913
19333a2bbbbbb919
291bbbb33bbbbb19
33a33bbb3bbb0833
ba2bbbbb0833bb19
332ab080bbb31803
3bb1bbbbbbb2ab33
0bbbbb19a1bbbbb3
380810833a2a33ba
bb08b33332919191
192391bbbb08333b
3333ba19b32aa89a
333333bbbbb19192
833332ab33bbbb33
91bbbbb080bbbbb0
33bba08b080bbbb1
bb33bbbbbb333bbb
bbb333a23bbbbb1b
3bb19333380bb2bb
bb2a3a23ba2ab2a3
bbbbb080ab329191
abb3391380bbb2ab
8b8880bbbbb319b9
880bb0bb1933bba0
2a22a233380bbbb8
332a233291bbb333
08080bbba808bbbb
33a23bbbb333bbbb
bb3333333332aa23
3bbb1bbbbb083391
b192333391bb32a2
8bb08228332aa0bb
a2a2a192191bbb80
33bbbbbb2a33bb33
0bba808899138033
319b08339132aa08
bbbbb80232aa2391
b08b9bbbbb3391bb
80bbb899191bb1bb
2abb19232913bb32
bbb33bb1bb333b91
23b91280280bb191
bb08b3332913332a
91bbb3333191333b
23331990bb2a33a2
00833a22a3333a2a
bbbbb080aa228008
3bbb3291bb19191b
1bbbbbbbb080bb33
2aa233bbb0832919
2a2b2a33bbbb1923
b191bbbbb329192a
b32aa232a1923bbb
32a33332913b912a
a1bb33bb2abba1bb
bbbb3391bb19b33b
bbb3319b33a2a2a2
91291933bbbb3333
32a2bbbb8bbbb191
bbbb080803333291
b332a2bb333a2391
bb319233bb33391b
9333bbbb3333bbbb
1bb08b0833280331
9bbbb8abb2ab3339
bbb0833bbbb80bb1
0bbbba1bbbbb8991
a233329133333bba
bb2a233bbb32912a
91bbb91bb0833bbb
b0bb1bbbb1933a23
2a2ab33803bbb1bb
bb9bbb8880bbbbb3
19a191bbb08080bb
b32a2a2a23bbb192
33bbbb333bb333bb
bb32913bbb333bb3
333bbb2abbb3332a
2233bbb083333ba2
a233bb2aa2bb2aa2
23bbbbb32ab08b32
219a232919132a2a
3bb2a23b2a233a2a
331919233191bbb3
91bbbb89bbbb1923
bb3191bb19191391
332a2a2a2a2bbba1
b22a2bbba1bbbbb3
80813bb1933b91bb
a2333208333bbbb0
391bb33913bbb319
a232913319339133
ba1bb3b33319232a
3bbba808080808bb
bba0bbbbbbbbb333
333332aa0bbbb2a3
923bb19332919133
0bbb0833bb319291
33bbbb333bbbb338
1319a1bbbbb19192
319a23bb332a2329
1919231922933913
0822ab080bbb0823
33bbbb1933bb33bb
b331923bb19b3333
23391bbbba0bb0bb
1bbbbbbbbbbbb33a
bba1bb3333bbbb19
ba0bb33bbbbb3333
333bbbbbb332bbbb
b2bbb3333bbb1919
b333bbbb1923bbbb
8308bbbb2bbbb33b
bbbbbbb191332320
23319233332ab33b
bbb2a23332ab083a
3bb333319b08080b
b33bbb3391bbbb33
08082a33bbbbb33b
1bbb080808080808
808080bb080ab339
b3332a3a232ab911
332913803ba2333b
b19332ab33391bb3
2bbbbbbba23bb33b
0bb33ba232a33b3a
23808080bb319138
bb3332a23391bb08
b33a232a91bbbbbb
19a233333391bb0b
1a2abb333333bbb3
3913333391b32919
9191913291bbb083
b3333a23bb19b191
33192a2abbbbbbbb
ba1bb08b080bbbbb
333333bb33bb33bb
23bb3332abb19ba2
bb808bbbb0833a2a
bb331923a2bba1bb
080bb19332ab3391
a0bb33bbb33bbbbb
33ba19192319132a
bbb333320833bbbb
ba1bbbb32a2a33a2
1bbb33bb1bb3191b
3bb191923bbb32ab
233bb2a33333bbb3
bba89ba88989a23a
32aa233bb1933333
32a3a2a2a2bb3bbb
33a23ba23bbbbbbb
a2bb919a913bbbbb
bbb332aa2bbb33a2
33333b9119a0bbbb
912ab33bbbb080bb
391ab08080ab33bb
b3a2333333bb3192
ba23bb332a2333a2
bbb332a23ba233bb
a233bbbb08b8880b
91bb2ab0bb2ab332
232aa1933a23a233
a2a233bb2a3bbb2a
bb2abb3333bbb332
0bb2a331933ba1bb
bba0bb1bbb98abba
802ab080bb3bb2ab
19b3bbbba2180332
bbbbbb082333bbbb
bb2ab333bbbbb333
08082abb33193391
333332a23bbbb321
b33bbbbb333a2a23
10833a23391391bb
333331219b8032a9
8033bbb19191a2a2
3bbb19332a232a23
a2380323333bbbb3
33bbb338038032ab
913a2bbb33bbbbbb
bbbb33bbbbb2bb32
b333bbb080823333
32a2bbbb8991380b
19191bb333bbbbb3
bb19238080bbbbb3
13bbb2ab191333bb
80808bbb3bbb2a29
333bb33bbbbb3320
933a232a23913bbb
3291333bbbb0bbb1
23332abbb33333bb
33333bbb33bb333a
b19131991bbb33bb
3333333bb080bbbb
a23bb3191bbbbbb3
3319238038030833
32233280bb2a2a23
bbb193332aa0bbb3
13ba1bb333333333
2bbbb3333332a329
b191bbbbb19191bb
b33bba08333ba2bb
bb080823329133bb
0bbbb1bbb0bba0bb
33a2ba2ab32a2338
3b91380a80bb2bbb
32ab3333802ab083
92333a2a2bbbbba2
3333333291339131
833a2913333bbb23
9132ab0833bbb080
b33bbbbbbb19b333
913bbb33391bb3bb
0829132aa080bb31
b333180280803808
bb19b1912ab1bbbb
33bbbb33332ab191
91bbbbbbbb32aa23
3333bbb331923333
a2319a9ab1933191
19bbb32233bbb192
bbbb0833a2a2bbbb
228033333a22aa23
bbb3332ab08233ba
3ba23bbbb33333bb
332ab3bbbbbb3333
a232180bb332aa23
1bbb3333bb3391bb
b3333333329133bb
bbb33a232aa1bb2b
bb19332a233333bb
808bbba2332913bb
332ab33bbbb2abbb
93a2bbb33bbb1923
28033bba23332ab1
33a2a33bbbbba232
32abb33bbb33bb19
3bb19b19333bbb33
91919333ba22ab33
a33a23bbbb8abb33
2ab19193a232ab32
aaabbbb33bb2bbb3
3ba232abb3319232
ba0bbbbb2a33bbb3
1ab080bbb083333b
33391391bbb33339
a33a2a2333bbbb33
33319b80808bbbb2
92333bbb1933bbbb
a232a23bbb333331
a23bb2a332919332
3332ab1933a2a232
2bb33bbbb32aa1bb
899133333bbb2a3a
19191bb3333bbbba
a22a91bbb33ba232
b8bbbbbb2ab08333
139133bbbb333bbb
3bb1b912ab2a3329
b33bbb919bbb0833
9333bba2391bbb08
33ba231919333331
23391919132a23bb
ba1bbbb333333a2a
803333bbb1921913
a0bb33bbbb083332
a23380bb33bbb319
3b913331833bbb33
833a2a23bbb8abb3
2bb19219a2331913
8bbbb331913b91ab
91bbb08080bbbbb0
133333bb332a233b
a2a2bbbb32913329
32ab083332a23bb2
92331933bb33bbb3
33333ba2bbb33331
3bbbbb0833a2bba2
bb1933bbb1919333
b2aa2332913bb33b
291332a2912913bb
19bbb9abb808bb2a
332ab338033bbbb9
3bbb2bb333a23ba2
333a2bb2a2a33a23
1333bb33bbb33192
33913bbbbbbbb329
a23333bb33bbb308
b3191bbb9bbbb33b
319a8abb3bbbbbbb
bbbbb1bba2319a23
23bbb88a082332a3
0bbbbb89912aa23a
32a23913331923bb
0bbb191919191913
bb2bbbbbba0bb08a
0bbb33391b333291
2a2bb2a2a3391bba
23ba2333bba23333
333328038308333a
19232aa231919233
8bbb3332abb2ab33
823bb33bbb33bbba
2808080bbb333180
2a91380333180333
b0bb33bbbb9bbb33
ba2bb2abbbbb080a
abbb2bbbb32a2bbb
bbbb33222233bba8
a19b32a23391bb33
333bb1933bbb3332
b19339192391bbb3
0bbb1bb3280823bb
1bbb332ab1913328
380bb19b08083339
b319a89bb32a2380
bbb332a23a1923bb
91bb2ab33bb33913
b333291332919191
bbb3280bbbbbbb0b
2913bb1933919191
8080833ba9aa1933
91919a233291bb90
b32a23bbbbb19332
13bbbbbb2bbb191b
3bb19193332a33b9
13bbbb33ba2bbbb3
b0823bbbbbbbb339
bbbbb333bb19bbbb
bbbb9bbb333333bb
180bb19b080abbb9
0bb332912a23ba23
bbb33bbbbb319a08
8b9bbb1bbbb33180
b080aa23180bbbb0
bbbbb33a2bbb33bb
3919332913291923
233913ba232abb33
ab32abbb32913808
333332ab08080802
13923913333333bb
bb33bb19333ba219
bbbb333bb2a233bb
3b913333a2bbb9ab
b3b33291331933a2
3bbbbb33b2a23333
23bbb33291333291
91932a98bbbb33ba
2a23333bbbb0bbb1
3bbb339192bbbb33
bbbbbbb333ba2bb3
91333333913bbba0
bb1bbbb32abbbb32
bb1bbb1bbb333bbb
ba23319b3333333b
ba2bb1913bbb919b
291333bbb3319133
3bbbbb33a2a22ab3
132ab33bb2a233bb
bbbbbbbbbbbb3329
32aa23bb19b33333
a23bb91bbbbb9aa2
a2bbbb32a2aa1bbb
bbba2291bb0833a2
391b3bbbb33a23bb
913231913ba1bb33
ba23bbbbb191308b
2913bbb329319333
a90bbbbb1bb33913
13333a2ab3391332
1bbb919bbbb19b19
2bb33333bbba1bbb
bbbb32803333a22a
a33a2a2bbbb33bbb
32a80bbbbb9bbb32
bb1932a32a229133
3332aa23bbb33913
32abbbbbbb89bbbb
b19b1bbb191bbbbb
b33bb333bbbbb2bb
bbbbb3291913332a
913332ab808a913b
a919b08333333332
32aa22abb0808808
80bb1bbb808a90bb
3333bbbbb3380380
bb8a91ab19110801
291332ab333ba1bb
b2abbbbb3333b3a2
b19333bbb333bbbb
bbb2abbbb0bb33bb
bb31833333bb2a23
bbbbbb33333391bb
bbba2280bba8aa23
1923bb19b8980280
ba0bbbb80808bbbb
a2391bb332ab808b
a333333ba232ab32
b2abb33bbbb33bb2
bb33291bbbb19b1b
033333333280813b
b3291332ab193338
3bbb32a19191333b
b1bb2bbbb3319133
bb33a2b333bbbb2a
291332a2a2333bbb
333bbba23332ab33
91380bb1bb33bbbb
2a33a233bb319332
bb3391bbbbbb192a
3333bbb332913ba1
08080bb2abbbb333
2919232a91280808
2a22913291319333
19191332ab339133
933bbbb2a2a23bbb
bb32a91bbb083331
b2ab33919132aba1
219b0bb3332a91bb
2a3332a1933bb332
81332a233ba2333b
2bbb33291391bbb0
bbb319a23333bb2a
3b3b3a233bb1933b
bbbb2ab191ab32a3
92a33bbbbb3333bb
33391b90bba2bbb1
0bbbb1923bbb0bbb
bbb9aa2a333bbb08
bbbba2bb3332a91b
133219180bb19b33
33bbbbb0832a23b9
a2abbb33ba2bbbbb
bb333bbbb33bb33b
bba0bb191291933b
bb32a919b32a2bbb
39193333bbb33913
8080bbbbbbbb3333
3bbbbb8abb3319a0
2318033bbb339133
91333332912aa22a
333bbb32a2a23291
332aa2323333a2a2
bb808a9191913803
32abbb2bbbbbbbb0
280bbb19b32a2380
80333bbbba22bbb3
332919191bb33332
3bbbbb080bbbb193
ab33bb33b32a2391
bbbbbb2ab3333bb2
233bbb333bbb1933
33331913331923ba
bbba232ab3291380
bb3391bb33319180
3329193a2bb191bb
391bb3333bbb0833
3331919191913233
3bb32ab333bbbbbb
8033333bbbbb0833
a233332ab1913332
333a2a232abb919b
bbbbb2bbbbbb0833
2a233bbbbb08080b
1bbba233bb191bb3
22102192bb3391ba
2913bb33b2a333ba
193332a33b3b2a33
bbbbbb191abb3bbb
0bb2a3ba22aa233b
191abbb08232abbb
b808bbbbb333bbbb
3bbbbbbbb8abbb08
bbb33bba0bbbbbb3
32aa1bb1bb1bbb1b
b33bbb19b3391923
808abbbb1933a2bb
b1bb3280bbbb8080
bbbbbb32a291333b
13333391bbbbbb33
bb333bb33319a889
333bbb8abb2a2391
2a2332a2a2bbb2bb
23b3b33bbbbbbb33
bbb3332aba22933a
809b0bb193333bbb
a2bbba219b80808a
1bbbb32a23ba2332
a33a233280813329
2a333bb080b332a2
bbbbbb08b8aa22aa
33bbb1919233333b
33bbbb33bb2abbbb
9a0bb33291bbbbb3
2308bbbb1bbb3331
bb0bb1bbb33bbbba
bbb33332a2391bbb
33bb2a232abb2a33
913333332ab33b2a
2aa233bb33ba2332
3333bbb333ba2bb3
b2a333333380bbbb
80280823913bbbbb
bb333b3339192332
0180bb32ab0bbb1b
33ba23ba23333318
33bbb192319132ab
ba23333ba1bbbbb3
2a33bbb333331923
b32ab083332ab2a2
3bbbb33bb1923bbb
bb33391bbb333333
19a0bbbb2a22abab
91bb33bbbba0bbbb
333bbbb8abb19332
b33bbbbb2a33bb33
80bb1bb3bb33bb19
913332ab3391bbb0
bbbbb0bbbb331913
b2aa2bbb3330833b
bbbbbb0bbb33333b
bbbbbbbbb332a233
22aa233bba2bb2a2
a232ab332a2a233a
bbb2a33ba22ab19b
080bbb32ab333bb1
2a23bbb193a2319b
b19333ba0bbb3333
b3329191332aa23b
a22aa1bbba23291b
8030808a91aa191a
b33bb191ab332911
29132a2bb33bbb1b
b912833913bb2a33
22a2a32a333bbb8a
3391333bbbbb083a
b33bb33ba233bbbb
32aa23280bb2bb2a
332aa23332808280
291391bbbb33a2a2
08b080ab19333333
3bb32ab083333bbb
33a2a2bb191bbb33
80823bbbbb2a2bb3
b2a2332a2a2a2331
80ab33bbbb0bbb0b
3333ba218080bb32
bbbb31933a2913bb
3bb3332ab33bbb33
93a2bb33bbb33291
80bb3380bba1bbb1
39193339191bb333
333bbb0832a90bb3
3bb332aa233bbb33
08bbbbb319bba233
33bbb19333280bb8
809b080813bb2abb
333bbbb32a231912
391bb32a23333bb3
b2bbb21002abb083
33b91bbbbb33191b
bbbb08a0bbbb32a2
bb2a2b3b2a33333b
19b91933ba23333b
291333333180bbb9
a22a2a2380bb3333
ba0bbb193332aa8b
32ab33bb080bbbbb
19133a291291bb33
bbb2aba1bb33bbb3
bb333bb080833b3b
8038080808080bbb
a2333b2a32aa0833
b3333bbbb0808332
bbb33329192391bb
b1931923332aa2ab
b3333332a23ba23b
330833919233333b
2ab3333333328032
082919bbbbb1bbb3
80280ab083320833
3191ab8089191319
bbbbbbb33bb19233
bbbbb3180bb33333
8891391ba19b33bb
2abbb33bbb33319a
ab91280bb1919333
bbb333bb3391bb32
b080bbb333bbb33b
33bb80083331833b
319a8a9133bbb193
3332a23bbb080833
b33bbbb0833bbb19
3bbbb33ba23a2a33
b32ab1912ab08333
bbbaba23a23bbb1b
bba233bbb2ab333b
391ab89919333333
a291319b808abbb3
bb8880bbb1bb3332
ba8abbb3333a2a2b
91bb3323291bb33b
333bbbb801331923
3bbbb1bbb3328033
32ab2a1923bb2ab3
bbb19333bbbbb333
32a2a23bb193333b
1bbbbbbb0bbb1933
33ba23333bb2a339
bb332aa219333219
89913328080ab0bb
ab1919133280319a
91333233bb333332
2bbb33bb2a233291
280bbbb19233332a
3bbb33b3a23bb333
32ab08080bbbbb33
0bbbb33919233bbb
91921933a233bbbb
bb1bbb329191bb31
333bbbb2ab3bbb2a
32a29132a23bbb33
bbbbb33333913192
bbbbbbb32a23a2bb
bbbbb332ab333b91
208030808bbbb33b
191931933a233913
b2a333bbb3089899
32808239191bb0bb
b3291923ba23bb33
808082291990bbbb
33bbbbbb33a2a232
bb333bbbbbb33333
bbb32a23ba233bbb
80bb1933bb2a233b
3333333321808080
9b32a2bb33bbbb08
b1908080bb2a2bb1
380ab080bbbb2bbb
9bbbbbbb3391bbb3
a2291bbb080bbb91
38032aa2333bb32a
a2bbbb1933333291
bbbb3333bbb2a333
3bbbb3bbb333332a
9133bbbbbbb08082
9191bb333bbb2ab1
80bb333233bb19b1
2a33ba22abb32913
23bb32aa23bbbb33
b33380333bbbbb2a
333bbbbbbbbbb33b
91ab3a233391bb33
1933bbbba233bb32
bbbb2a3333333219
b19391bbbb333291
32233380bbb080bb
183082380bbb3333
9192a2bb33332a91
2aa1933380380332
b3333bbb32aa2333
3331923291280bbb
2a23319232912913
a91bbb3291bbbb2a
b3bb3333bbbbb808
191333bb19333391
b33bbbbbbbbb3329
bbb2a08a8abbb3bb
2aa08b33bbb33391
bbbb33ba232ab33a
3bb291200080bbbb
3803bbbb192333bb
391333391bb8abb3
33ba233331908081
33333333333bbb19
b32a2a23a2a23913
291391333319291b
2ab333bbbbbbb083
933a233bbb32a233
91ba1bbb32911931
bbbbbbb192a23391
808bbb33ba19b33b
333192a23a233bbb
bbb32a2a23bbb19b
bb33ba23bbbbb33b
1bbbbbb0bb19ba2b
3a2ba1bbbbb33319
08a80bbbbbb32a3b
3328080aa088080b
2332aa808ba22a2a
bbbb333bbbbbbbba
391923ba23319291
2333bb332ab33083
33a232ab33bbb319
332aa23333310833
1bb808033bbbb083
29133291923bb339
1bbbbbbb19333333
9133bbbb33bbbbbb
080bb3319233bb32
3319339132ab0808
808b91291bbbb2ab
1bb332ab333bbbbb
99bbbbbbba0bb339
331923919232a219
b0833bbb328080bb
a239139191bb33bb
bb3332ab32919232
3bbb331991bbbb19
3808080bb2ab1bb3
33bba8abbbb33291
bbb333219b083391
92333bba19133bbb
291bb2ab33bbb191
19332aa2333bbb33
ab331923bb080bbb
33bb2a3bb3291bb2
3a22a2bb33ba2293
3333a2a230808bb3
2a23bb2ab2ab33bb
b333bb2a2bbb19b3
3391919191bb33bb
a2a3333bbb2bbbbb
380bbb33a2bbbbb2
bb19b33291332aa2
bb2ab33291bb3333
b08308333a2b33bb
0bb333380ba2180b
9133bb2bbb321808
32a2a2a2333bbb32
b2a229191bbbbbbb
9332aa23bbb2ab2b
2913ba19b33bbbb1
9bbb33913332abb3
333bbbb1932913bb
1bbb191bba2332a2
b1919191933391ba
0833bbb33332aa0b
233291bb2a2bbbbb
b3333bbbbbb19b3a
bb333bb3329132ab
2a2a333192333bbb
9b0bbb333bbbb333
391bbb3329128080
1bb3330808bbbb33
23a2bbbb0808a239
32083391919132aa
19233bbbb0bbbbb3
3bbb32aa239191bb
2333bbbbb3333333
08333bba19b0832a
b339133391913332
91bb33a2bbb3332a
bbbb19333803bbb1
bb32913332ab3333
9191bbb3191bb333
bbbb8abb19b19191
bb33333bbbb33bbb
33332a233bb33bbb
1bb319a8abb33bbb
bb1bb3332ab33319
bbb32a239191bb33
3ba233291b90bbbb
bb33bbbb3332aa23
32abbb32a2a2a23b
10808bba2333bb33
bb33a23bbba1bb91
3bbb808bbb08080a
380333331933a2a2
2333bbbb33919133
1921913bb083333a
2918033bb3331913
33bbbb2abbbb0833
8080bb2a2a33bbbb
9b80808089808080
bb33333bbb329131
bbb3bbb1bbba2191
33a2bb333bbb3333
3333329191a19b33
bb332919191bbba2
ba2291bbb1933bbb
333bbbb32aa0bbbb
bbb33a23333bb193
0bb333332aa2333b
33333291319b8088
a8abbbb32a23a291
ab333291bb1933bb
a233bbb08b8abb32
bb0bb3331923bb32
0bb2a2bbb3391bbb
1280280bbb08b08b
33bbba0bb19332a9
bbb2aba233391ba2
9132a22a333bbb8a
bbb333b3b3bb3333
308988a080829133
a808aa23bbb19b08
1933803332aa232a
3919a0bb08333333
bbb3191333bbbbb3
9333a2b2a3a23bbb
93391bbb333bb191
33291bb191933b91
33191380bba2bbbb
191919191b91bb33
32808139191333bb
bb2a2a33bb339133
2ab32a23bba1bb33
9b0833919191bbbb
91a98ab919bbb331
bbbb32aa1bbbbb32
bbbb193391913bbb
133332aa23bba23b
19bbb08b80233329
bbbb33bbb33333bb
33bb3bba2ab1933b
bba2280bb19333bb
913bbb19332ab33b
a2a22a33a2bbb193
3bb332a23bbb3bb2
a2280a19b33bb192
3333331933ba23bb
33333bbbb1bbbb19
3291bb333bb08b33
bbbb3391bbbbbbb3
bbb0808082803bbb
bbb33bbb33bba0bb
0802ab32a23b91bb
233bba2333180bbb
bb3380333333bbba
033a23919191bbb1
33ba19b889129138
331991bbb3333319
233bbbb2abb08333
b1933291332ab33a
9bb2a33333bbbbbb
933bb2abbbbbbbbb
91280823333bbbb1
3bb19333bbbbb191
bb33bbbbb33bba23
bb2bbb33912a33a2
b319b333bbb33bbb
31919233bba22bbb
08082331923bbbbb
b2a33ba2a2ab32ab
b3391bbbbb32a90b
91333232ab32a33b
ab333bbb33193391
b191bb0808082332
b33bb08308a9bbbb
3328091bb329132a
29133bbbbb332a23
33332a233bbbbb33
3bbb191bb3291bbb
233ba2bb33332a23
bbbbbbb1bbbb332a
291391bb32ab808b
ba1bbb333bb33bb3
ab333ba22ab08080
2b3bbbbb33233332
bb192333333bb33a
bbbbb083333bb33b
332bbbbbbb1bb33b
bb88803bb2ab3333
bbb191bbbb1b912a
2a2a32aa22a33bbb
933391919191332a
3bbbbb333333bbb1
bbbbb0833a23b3b3
bba0bbb19b3391b3
bb32913bbbbb1bbb
b2a3b912108ba2bb
bbb9a9133bbbb33b
bbbbbb33bbb08080
b333bb19191bbbbb
333333180bbb3bbb
038033191333bbbb
308a0bbb88b08338
1933a231933bb333
3912aa080a2a3333
9a2391bb33333193
b33391bb32aa0bb1
191abb31933bba0b
3bb2aa2bb33332ab
ab32913bbbbb32a2
3bbb33bba8aba232
333bbbb33bbbb333
33a2a2a23333bbbb
8a913291919191ab
bb3319a0809a1bba
333bb193a2a2a2bb
332ab0833bb2a2ab
291bbbbb8abbb192
231923bbb191bb33
080bb9133bbb0808
33bbbbbbb32aa19b
91bbb1919233bb19
bbbb19a1bbb19b33
338032aa2332aa1b
a1bb33a2a2913333
91bb32a3a2a233bb
b33919b333a2bb33
9191ab1919133bbb
3bb1923bb1919332
b191933bbbbb3333
1923bbbbb082332a
80bbb33bb3291919
080bbbb32a33ba23
3332a3333291bbbb
32ab08080bbbbb33
1919191bbbba0bbb
bba2bbbbbbbb19a2
19b33180bbbbbb1b
b2a2a2bb1bb33bbb
08333912ab333bbb
9133bbb2abbbbb08
08bbbb3333913221
b3291333bb192308
b2a33b91180bb2bb
b33a29133280332a
3333391bb32a23bb
923a23bbb33333bb
3332abb33bbbb331
3bb1912ab33bb2a3
80bbbb3329191933
32080bbb33333280
333bba2ab0833333
bbbbb329133bb333
0823b9118091bba0
32a23391bbbb0808
bbb32ab333ba2333
3329133bbba2333b
332aa2333ba19192
bbb31803bbbba233
bb2bbbbb3331933b
bbbbbb1919191933
1bbb3391bbbbb080
32808233333a2329
3328080ab0bb2913
33913bbb33332913
232a233333319339
bbb2a2a2bbb0bb2a
bbb080bb2ab3391b
b33bb19bb3332a23
b191ba1bb332aa1b
08332919239191bb
abb808ab90bbb083
0833193bbbbb8032
3bbb1923bbbbbbbb
bbb1933391bb1bb3
93333bbbbb33bba0
3333191bbbbb3291
3280bb33a2a23332
2a2a23bb33333913
b33318081933a233
1b913bbbb0bbb1bb
bb3bb3332a2bb19b
13208333bb333ba2
bb808bbbb2a2a339
329191bbb080bbbb
bbbbbbb331919191
bbb19bbb33391923
bb19233bb33bbbb1
bbb333331933391b
32a23bbb33bbb33b
08a0b80bb3291913
bbb333bbb0823bba
3333333bb33391bb
abb33bba1bb08803
33bb2a2bbb1bba22
bbbbb19233bbbbb3
3380280bbba232ab
bba2bbb1933bbb33
b192913bb332aa1b
b33bbbb19b33332a
b3ba2bb1919b33bb
bbb08333bb333333
bb33bbbbbb333bbb
3bbb32a3338033bb
232aa2333bbbb333
2aa2291bbbb33222
bbbbbbbbbbbbbbb3
bb08b333bbbb2abb
bb3bbbb808bbbb33
391bbbbbb3391bb3
abb191913bbb3333
80823bb33bbb3332
33ba192333ba2180
3333bbbb333bbb2a
bba233333a23a2bb
bbb919108033333b
19191bbb1933333b
bb33bb332a2bbb19
a2333803bbb08b0b
bbbb3280322ab332
a23bbbbb33bb32ab
33192391391b3b2a
bbba23bb1bb33a2b
332ab33bb2a2a333
923332aa191919a2
2319b89bbbb33ba1
80bb2aba808ba22a
39133bbbbb083380
2332a23333191391
bb33bbb331913a2a
391aa0bbbbbbb33b
3391bb333bb2abb3
291391332aa23333
3bb08b33bb1933b3
a2bb33a2a2a2bb33
33913191391bbb33
91391923bbbb2abb
b3bbb31998991332
bb2abb8a9133bbbb
380bbbbb9bbbbb8a
b2abbb191180bba2
233bbbb33bbbba0b
0bb2a2332ab33919
ab33bbbbb3333bba
a98a913333319132
b1bb083333bbb919
3333bbbb2ab1bbbb
33332913ba1bb193
19133391ba232abb
3bb1933bba233bbb
233333bbbb319a23
bbbba2bbbbb332aa
bbbbbbb0833bb33b
808ba233bbbbb33b
23a23bb3332a2bbb
3a23bb32a233333a
3803bbbbbba0bb33
280333bbb0bbb333
1923a233bb332a23
13bb333291923919
b191923bba229339
b08b80802180380b
bb1933b2a239133b
9133bbb19bb08333
3193331933a2a332
33bb1bbb3333ba23
91bbb808b91333bb
33bb333233319191
33ba22913333bbb3
80bb2aba08b0bb2a
b3bbb0bb32802001
3332a23ba2abb8ab
b333b91bbb19bb33
33bb33bbbba0bb19
8082380331913bb3
332a91abb8abbbb0
91bbb192333bbb19
bb2a291291bbb332
0bb33bb1bbbb3333
23bbbb0bbb1bbbbb
33bbb080abb0809a
380bbb33bb080813
30808bbbb3331933
b333ba2bbb2abbb3
bbbb3319a080bb2a
ab3320808ba2a2bb
ba22913bbb081332
bb2a33919131919b
3bbbbba1bb193333
b1bbbb0833bb3192
bb33912a3a23391b
2aa1bbbb19193391
833319191333bbb3
08b33913bb191ab0
333bbbb32a333bbb
ab08a0bb0bb33bbb
8b808bb32a2a2332
91bb32a33391bba0
8080a2a2bbbbbb33
a22803bbba0bbbb0
b338028080ab33a2
333bb2a23bba22ab
bbbbba08b0833913
3ba23bbbbbb1923b
bbb2a3b333a2bb33
80308080808bbbbb
a3391319233ba232
0bb08083391b2a32
bbbbb32aa2333199
391bbbb19b332913
3bb319191bb19192
833b2a2a339192a2
29332a2391bbbbb0
bb2a2a33bbb08083
2321808233bbb191
b333329133bbb19a
91332108031913bb
ba2bbb33bbbbbb31
3bb33bbbb1919233
b191bbbbbbb19b33
191319a9a91bbb19
bbbbbbb329132919
2919191332a2aa8a
a23a2333bb2a3333
833bbbb33a2a2a22
91bbb191bbbbb080
331919133bbb3332
330833a2bb333192
3bb33291bb2bb333
2ab33bbb08b9bbb3
3b9138033bbbb333
2331923bbbabb193
32913ba2333bbb19
a2a2391b1933a233
bb33bbbb33331933
191bbbbb332a2a2b
1933b3a2331933bb
19b19a2333333bbb
b329133329133333
91b2ab333191ab1b
bb333bb333319a89
a231933329131923
0808a0bb080bb333
a23bbbbbb2bba1bb
083a2ab333a2a33b
a23bb1923291bbbb
3bbb0808132abb32
9191bbbb19b33bb3
bb33333380bbb191
1ba1bbbb1bb33291
3391391bb3319239
19b0833bbba0bb2a
bbb08b8a913291ba
23391bbbbbb33bbb
1ab33a2a23191919
333bbbb2aba0bb19
380809b809133333
9339133bbbb33333
2913bb32aa19b191
bb33bb33391bbbb3
bbb32aa22918032a
b802193338033bb1
31933a2bb33bbb80
ab19338082332a23
192380823bbbbb32
2133a2b339133a2b
3333a2ba2333bb33
90bbb333b3b33391
bb191933bbb1bbbb
33bbb1933bbb080b
b3380bbbb332a23b
3bba1bba1bb0bbbb
a080bbbbb193391b
9133bbbbb1933bbb
91bba2391bbbbb9a
3391333bbbb0bb32
391b19333bbbbb08
221bb2333bbb2a33
