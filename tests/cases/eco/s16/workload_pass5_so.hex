765df76effd5773b
ff2a591774cfffc4
4b39133374ce677f
74c4c47750847ff7
b575d57fffd57a27
ff3b3b3b3ee67663
fd5e6ef19f19777f
3b4a2755b3ff777f
4cff74a250810877
ec462366ef777ffe
7ffe6efe67620276
775d4c77ff4cfff7
6083777fff75a2ff
74cffff6eff774a2
57ffff4c67fff5c4
5915311191123308
6e3b7c474c4fffe6
1777ff7fff5dfff7
ffffffd4cfffe679
765a2ef7777fe5df
d5c46ee4a2eff7c4
0ff776ef773b65d5
5dff2a6916919158
775df77fd5dffffe
1ff776effff4c5b3
cfe63a27a2ffc469
7fffb191fff4c674
0354b3d5ffe674c5
e67fff5d7fffa241
08774b3a27619fff
56c43b575dc43917
9480ff5dffe4cf4c
4dc4d2a67fffe3b1
7ff774cfffff5d4c
827775df3b5fd577
b3a274ce67ffe650
7fd5eff3b67fff75
085a2d673b47fff7
2a77fffc4742a265
d5780ff73b577fff
fff77ffc45574cff
4b36a2bf1ff77b3f
df77fe674b3df4c6
6d5c473b75d5c475
f5d3b57ffd577197
7ff5c44c75c477ff
b3b3b3dfb37465df
a2776effff3b4c55
ff2a2a2a2a2dfe67
75c4ffffffffe67f
91a99fa2768072a4
f776e5b3762af2a2
efff77ff5d5d67ff
763b37b3ff6ef776
ff6eff77fff77791
a4ff73a2a26a2ff7
cf2a2533a2343452
4c6efffff774c491
ff5dffd577ff4cff
f75c474cfffc4eff
ff3b3ef776e6efff
ff75d54c6b375db3
7ff5d6fff7fff77f
5fff777ff77a2ff7
c4c4b3ff7ffe675d
c475de67c4d6ff76
3b5c4b3fe67773b6
7ff76ed4cf2a675d
fd4cd4ffe5df3be6
dfff77d575d6c47f
fe66efffe6eff775
fffffffd5eff5dff
6ee67ff191ff5dff
ff2a77fd5691eff7
1ff776ee5df776b3
e676ef7b3ff5dffd
c4ffe6ff775b377f
c4c46c4c56b37ff6
ef6ee6eff76efff4
ffffff2a2ef4b376
75d5c475c47fff3b
d080fc47763b57ff
ff7fff74c477ffff
f776ef774c5c4d7f
fe3b3b2a7ffffb3f
ffe6eff777ffffff
4804664b3ff7ffd5
e67ff772a37b3eb3
a3ff6c4df2a5d6d5
4ef77c4ff76a2762
bffffff1974a27fc
6c477fc4effa2773
6ef77fffd5776195
7ff772a377ffe677
44b373b6c477ff77
dffe676b3ffb3634
fff5dffffe2a2ef5
4c4774c5e6fff77f
eff77ff5dff76c47
b3d5ef4ce6791ff6
d56b3d577ff4cf76
4c677ffff76d5dff
6ef77ff749177fff
76ed53191ff6a277
7a27fff77fe6ff77
b3b3eb3dff5dff3b
4c47ff5df74b35b3
f6ef77fe63b37917
2a2df77ff3b477ff
77ffe6effffd5fff
775dfff77a2ffd57
e67ffe66effe6591
ff77fffffffe080d
7ff3b57fffff74cf
7ff6eff777ff6ef7
7fc440810376efd5
4775a277fff5dff7
3cffb1ff7fffff7c
77fff3b533a2ff3b
91974a27fffb3ff7
ffffb37312541936
6775dfe6efff77ff
bf1977ffff1977ff
4754c4fb364555b3
efe6e2a76e7c4ffc
ffffffffff4b3776
e4c57ff5df77ff77
7ff777fb36452a57
eb3df5c4effff4c4
ff3b577ff6efff76
d562a2afd3b7d577
1ff77fff6ef3bfff
ff5dfe65b37fe679
461955c4c57fff7f
4776ec453b3ef914
ff7fff776b3775dc
fff75de6791ff777
ff776c4fffd5ff77
ffff77b3e6ff5dff
f5dffd4cfffe677f
dff7ffe6eff77fff
56d5b376ee6ffff5
b3fb352576ee673b
ff5dff3bfd57fff4
76eff5d674c47fff
ffe674a2774c6b37
d5ffffff774c6d5d
7fff75d591ff74cf
d5d4c54c57d5fe67
3a2780ff2a676ef5
fb3ff5de674c4fc4
fff4c5a2776ef3bf
b375dff74b37ffff
76ef777ffe5ff775
7fd574c675b374c4
6731366eff7ffff7
5d67fff772a57ffe
fe6776eff777e4c6
e65dfff72a57d5d5
4fffffe67380776e
f5df6ed574cffffc
91ff4cffff2a67ff
577ffd5ff7754b37
773bfffc4775dd5d
b3fe6ff775d57fb3
c576eff2a2a37ff6
cc475219191ffff4
576e4c67ff4cffd4
dfff773b3ffc4643
fff3b676efffe675
5ff777fff7fff777
e5dffe6fe67555dd
74540844cfffd5ff
776ed5ef75d5c4b3
765df72a3791ffe6
c4ffe6774c577fd5
fffc4fffff6e6ff4
a474a2776ef4c67f
fff76effffb35762
fe6fff3b76effe67
fff77fe4cff77fff
76efff4c474455c4
f75df2a677fff2a7
4cf3b76ed57ff77f
2b373b57c4fffffd
4c4effe6e4c4762a
ff75915319113577
807764c4c4ff777f
ff6e5d67fff72a36
02a57574cfc45a27
07775dfe691e08f8
3b57ffff76c4a278
f9153576effb3ff7
77ff7791ff777fff
ffe659176ee67ff7
4ffd56777fff5d6e
3b348078075574cc
5df4cf4c47ff75d5
f3b77fe677fe6fff
57b3ff775a2ff5df
f08349142475dffd
491776ef5de6773b
b377ff6b3f7ffff7
ff77ffe4cff5d576
76ef7ff77ff5dfff
c45576eff2a66b37
77ff5d5efd5776ef
cffd57774c577ff7
3ffffffff776efe4
522562a4a26a264b
7fff4c77fe67ffb3
75de6fffc2af2af7
574c4b35b376ed57
1234552a36d56e4c
efffd57fffc46200
ff5dffffffffff76
fb35332a3777ff7f
fe63bffff74c47ff
376efff6effd57a2
ffc47763b37ff74b
efff1975b3b3ffff
3b574c7c4ff76c46
7ff2a6fffe67b3ef
d576ef4cf77d4c57
43b47a2772afffff
3ff2a7ffd56d573b
ffffffc47a27766b
a2ff7754a2772a47
c44253bffff6c4d7
6a26a22a56d577ff
675b3a2cf1977fd5
915556c4ffe19f19
ffc430246c473bd1
ff7b3fff6ef5d55d
e4c475dff3be67d5
080fff3bf1977fff
f777ff77ffb35808
44591634b3ffe6ff
5c4fffe66d5ffb36
75dffe6fff77ff7d
ffe672a2a32a27a2
d564914573b5d57f
84a273bc3bf2a77f
c4c4e6fff77fa240
d5741255c4ff74c4
c45dd3bf1954c47f
c3b66a26e6e4c676
ffff802191df76c4
6effd4cffff3b7ff
a2ff4cf76a2776ef
1633b376ef76c4c4
ffff2a2ee675df59
772a4280730033bf
936806764a2777ff
476efff777fb3431
ffe66efffffd5708
fd57fff7e5d6efff
2a2632574cff0877
774cfd5dfe64a26a
fff776effd5764c4
c4fffe5fd57777a2
773b55d67ff75d55
56b3777ffd5fe6ff
3b47fff4c4cfff3b
fffffe674c5ffff7
e61931947c46e6d5
37774c473b47c4ff
6b37fff6c4ffff6b
c475dfff4c57ff77
73356ff75dfff3b6
fff76efff3b77fc4
5fff6ec4753444a2
e676ef5d5ff776ed
ffff5c472af1977f
c477fe6ef77b375d
74c4fffffb3774c6
75dfff77d5effe67
7777ff7ffe677ff7
576eff6c4fff77ff
5c47fe65a2ff3b5d
1fff4cfe677fff5d
c3ff3b5ec2af1919
d5df77ff775dffff
e2913477ff75c47f
d56c4fff6ef777ff
76ef774a273bf3b5
6ef77ff777fe6fe6
fd2a2ff77ffe6ff7
772a5b374cff77ff
e676e4c67c4c5591
480d80ff7ff7776e
d67ffd5eff769175
f4b35df3bf2a77d5
fd5fd5ff775dffff
ffd5ffe65a2ff77f
b3ff76ef75c45dff
4a2776efff6e4c47
b37ff77c4ee67a27
65dfff3bfc472333
76c4d5d6c476ef6e
c4744674cff7ffff
3a25344ce675c4c4
342a2fd5ffd53b3b
a27580544575df4b
3b57fff76efffe65
6532912211870447
c4ef3b67e3b57fd5
e6fff4c4c47ff776
57fd4cf4c4c4c5ff
16083762a5b3772a
f5dff3b57c474b39
477ff7e67c4e677f
2afffd5df6b3776c
ffff6b3764a24236
773b6e6c46eff5df
a26085775d5d5fff
774b36b3ff76c474
fb35805451947196
6491947a2d56ef77
fe191af08a0ff5de
fffe6e6ff73b57ff
5d577ff6ee4cffb3
266eff6d5c4c4eff
f777fffff4a24300
9172a6ffe67c45df
fe5d573b3b47ff77
564cff77c475d5ff
5b3ff76c4d577fd5
7fffe6fff7791ff7
1951949177ff5df7
2a66c475d5a26434
fd5efff3bfffb3df
803474cffffe67ff
b3b3671957ff75b3
3b57fe669175dd53
ffffb3df2a67fc47
77ff5dfff3bfffff
6ed54a2a2a2ca2ff
73b77fe2a5b377ff
ffb3ff4ce67ff4c6
c5b37ffc4ff5de6e
cf4b35b37fffffe4
c4777fff77fb3774
ffd5fe65083774cf
53b435b3fb3ff3b3
f5a2775d5ffd5535
77fe67ff5dffffff
0857ff3b7ffd573b
5c44cf1977a2ffff
4cfffff4c4773b37
5a2544480776eff7
67fff196a2775dff
5b3fffffc4df4cfe
f74b3a27ff5fd577
63b3cfffffffff4c
fd56a2ff772a3791
76b3ef2a6773b57f
cfffff77fff4c5d6
2491774cfb3ff3b3
a42411132af2a323
5fffe4cfa2591ff2
fff19313473b6ffd
75df77ffe4cf77b3
55a2fa2772a6b377
a77ffb3ff7775dfd
67fffe4cff77c472
343b475dffffc4ce
6773a277fff19111
ef2a77ffffc3fffe
c5ff76c4c4fff6e6
7ff2a47fff4b3764
fe676eff774cffe6
7312477ff77fffff
eff772a57b3a2791
a2775df2a2a26776
5b374cc4791ff776
7b3ee6ffe6fff75d
b3b3376193791ff7
4c54c46a2fffe673
fff2a67fffc4774c
55a277ffd5763b47
0ff75dffd54c4a27
5d5fffd52af08478
2777ffe5d5ffd5ff
fc477fd5622473ba
72a75d67fff74c4f
4cffff77ff777fff
0575da2576ec4667
7ff777ff77391758
a275542a47ff72a5
cf3b7ffd5ffffd2f
914577fff4a24664
ffffd53b377fffe4
4c5791777ff76eff
f91543fb33355d5d
d572a377ff74c67f
377ffd57775dfff6
6a2ff2a77fff774b
91ff5a23bf2a2c19
3bfffff2a77ffe66
7fe6ff77ffe66c3b
2ff5dffff3b675c4
9575dfff763a2a2a
74c4b3ef77ff5df1
4fffe672a47ffff7
867b3ffffd5dd4cd
563b6fff5dfffff0
d57a2ff7c4754914
ffb3776ef7e4c77f
777ff6eff7ff6c4e
774c4b3fb3ff76a2
75df77ffff085780
5d5efd57fffff4c6
f4c6efff3b66effe
5dff77fffffd191f
33554c476ef5c477
fff191cf080bf391
fd391780ff2a77b3
ff6ef77ff6e6d5df
310333a23456d577
7ff77fe672a7ffb3
d56ef2a2dffffff7
4cffc4380fd575df
775d5d5d3b76c4ff
c475dc47773b57ff
f4cff77ffffff775
774c4c57ffff3b3f
776effffa2fc4fe6
4c65df3b47ff77ff
ff7ffd5776ef4c4f
ffff4cffd573b3ff
4c4fb353442a4b3d
7fff773b473b4b3c
91774cffff2a72a6
ff3bfff19fff9154
376c4777fe67776e
57b3ffe6fff2a56b
7fff775b3775dffd
2367ff5dff77fe67
377193780641f914
f5c4f3b67fff3b7b
75b3fb3c4df777ff
5df74c4791777ff7
fff6efd5fd562137
fc475b3ff7491691
777ff4cfd2a2d5df
c677fff5a2ff77ff
71946c4c4ffff774
a2ff5dfffff4a267
9153473bd2fffd56
9211276efd5efff5
a27a2fffe6fe6731
48080ef4c4ff74c4
a77fffe19197ffb3
b57ffff5d576ef72
5567ff775dfffff3
fd5effe676ed5591
fe64b3b377ff6e6f
558054c4eff74c47
ff4cfd577fff2a47
691776eff3b5d5ff
fff74c46effd4cf7
5a26a2ef3b34a2a2
6082791ffffd573b
2a76d56effffff08
eff2a77ffd57ffff
7719575dfffb3776
23a2fa2532211807
fd5fd574cf192124
73b57a27ff74c47f
fff3b56c4ff080cf
4a26674cfffd5eff
465dfe6fffffff6c
b472a3b57ffffa25
41947fffff1975b3
ffe676efc4523319
91775dd5791ff4cf
57c4d5b3762a5c45
4c5773b5b37a2a2a
3b47ff6e6ff4c76d
97192a36ef2a2ff7
00123664c4e5dff1
5d6fe67ff777fc43
2a2a37ff4cffd5ef
fe673bfffe67ff2a
75df774c57ff3b47
b377fff5dd4cf2a2
e6eff6e6e6d5fff7
6b3ff77ff5c4fff6
dffab19fb36eff3b
6775dfff6c45c475
ff77ff5d6fe6ffc4
74c67c4fffe676ef
2408775d5c4e67ff
f77fffffb3764c4a
ff4c444476efd5ff
0261956e63b5c47f
3d572a220274cb34
ff76c4ff5d57196b
4c4a25a72a66c477
1947b3ffe5df77ff
6eff777ffe66a277
fe676effb3741027
4b36642a4791ff6e
fff3b5d57fff74b3
776ef76d5fffffff
71967fffe67ff4c5
ff91fff4c4c67ff7
d560847ff4c6e5df
77fd5776eff77fff
5df773b56c4c4ff7
d5774cf4c4ffd577
5c47fffe6ff5dfff
6e4cfffffc475d57
fff4a27a2fff2a77
72a575d66d3b77ff
b3b3a25451977ff7
680ffffe4cfc4654
d55805334676efc4
772a56c49175776e
3577ff6efb3755df
7ff75c3b36b38032
0775dffff3be64b3
75de66b372a42a38
dfd576ee4cf75917
fe67fff3b47ffff5
473bf2a77b3fffff
ef5dffc42a222123
fe3913661937b3f6
b5c47ff5c4ef4cff
4cf4c4c4ff194773
fc442353b57691ee
fffffe6ff6eff7ff
fc4675dfff77ff5d
a57ffe5df5c4ff77
df77ff77a2fa2772
57fffffe67ffffe5
62a77ff77fff6d3b
ff3bfffd54808044
4b3b3ff774c577a2
fffe4c4763a2ff77
75dffe6efe5ffe67
47fd576491efc4ff
275776eff3b65d5c
544cfc442008774a
c47d5e5d575dffa2
1ff4b3775df2a6d5
5d57ffe6ff77719a
5ff6efffd57ffff7
3b3ffffffff76efd
77b3fff77fd57334
4c47ff77fff777ff
7fffffff4cfff76c
fff5dff77ffff3b7
fb3ff776ee5fff4c
aff0876b33b37fff
eff19ffffe676672
ffffc4730180ff76
45dc47917308777f
ffd4cf4a2660866c
2fe6776ef2afffff
6c4b3ffffa2ff75a
fe4c77fd5774c3b6
6efc4774cffff4cf
c4b2a42192110257
774c5ffffd55c4c4
3bf0808080df76b3
4c55d6efc47fd577
7fe4cf0877fe64c6
ff774440847b3ff7
65a27a2fff77ffd5
fffb375655c4fffe
3b577ff75915573b
3b4777fff77fc475
2b3b3dfffc3fb376
bfffc4380fff195a
2a380775dfb35573
fffe6eff4c575a27
3b7d5dfffffd57b3
76ea2df3b3ef3bff
e675df2a2a2a37ff
ffd5774cfb3ff77f
ff775c4fffc4ff77
77ff6d5ff775d5a2
76ef7d5eff2a56a2
3f4cffd4cf4fc477
77fff77fff4c676b
fffff777fe66ed57
7777ff5c4ff77b3f
7fe67ff6efffffd5
ffffffffd5772ad5
675dfff77fff76b3
ff77ffff77fffb36
ffb3775df77ff5df
b56b3b3b57d54b3b
f6d5fd5df2affff3
6d5ffd56ed56591f
77773b45c4fffff7
fd570808fb3733a2
77ff76a2a67ffe67
f775b3772a4fe619
b37fe6ff773b391f
7ffe6ff7c4df1956
3b353100255dfff7
374cf1977ffd5ff7
cf1961937ffffe3b
5d5a26ef3b47c474
f775a2774ce3ff77
d5d5df2a67ff3bff
fe6761946a2fff76
ff3b6b376efc4776
522773b76e5d5fff
6b374c5d56b3ff77
ffffffff4c5d574c
7d5e4c575dc42a2f
955b34b3a2777194
75d5d5d5c4773bf1
ffc4721376ef76b3
4775b35b3ce67fff
75dffffd55a2fa24
fc475b3ff7776eff
0847c4c4a2ef19ff
4c6c4fff76efff08
77fff77fff4cfffe
37773bd391ffffe6
5c4d5774c47ff74b
7732463b5e67ffff
5ff77fff4c47a2ff
5dfff5c477fff776
4cf77ff4c76eb3ff
ffffb3b3bf2a2b37
7d5c475d5fff1967
cfffe6eff4c6fff7
ffd5df1977e6c474
ff73b4917ff5df77
3ff775dffffffc47
49138080775c476b
7ff7680777ff74a2
2a4ff76effc4ff77
d5efd5ee66807434
5791fff7fff77fff
fffffe6ff3b3bf08
ff3b3762a5d1977f
fd5d5d5de677ff7f
e6765dfa22373bff
764a2a26664b3b3f
67b3b3ff6d5dffb3
4fffd577196b3ffe
672a576efe63b57c
d56c4ff6ef77fb36
75d4cffffe67ff75
f2afffffc4777ff7
74c65c4fe6775b3e
ef4c4fffff76efd5
74cffff74b391776
5d57fb3ff77f8044
b35187773b4774b3
73bffffffffff77f
0808fa25423a2fff
4efffffd4cfffff8
fffc475df76a276c
ef775dfe3b77ffff
2a5a2ff3b3b3b3b3
ff77ff74c53b55d5
fd5efe65d6fff4cf
c4cffb3772afffff
76ef4c4ff08e8bff
b375591ff2affc47
2a62a67ff5dfffff
c3fff3b77ff776ef
7ff2afff77fff75d
352243bffd550857
fff2afff76b377fb
b3b3913202673b57
f4c67ff75c471946
37fff74c45b3776e
4a3a2fffb3772a5b
7ff5d4c6d5fe64a2
ef75d5b3fff77ff7
57fd5ff4cffc47a2
19f19153462a67fd
f4b3775d912474cc
64c4ff775d4c57ff
6c43bc2a2df5ed57
cf775dffffff72a5
fff76b3b47ff4cf4
c1ff776efd57775d
c4fffd4c4cf4c4ff
ffff3b7fff5b3ff6
7ff774c47fffe64c
fff77fffff5d6d57
73b75d56e6d55d7f
fc4775dfff2a77ff
ff77ffd5ed5775df
4ff1977fd5760857
456c4ffffffe674c
3b67b34cf2a2a254
12451975b36effff
cb3741877633b333
fc46a2ff6efd5ef4
fe673b4c57ffffff
77ff6d5f3b57fe67
5772a37a2ff75917
565dfffff2a77fb3
4c2a67ffd5effb35
f6eff5d577fff76c
a2fa272192a2777f
654804575de67a2f
e6ff5dff195b3fb3
fff5dffffe67ffff
135fd571947ff76e
74c5d5d65df91410
5b3b3eff2a65c4b3
fff73b47b376ee67
b3b37b3ffa1ff3b7
373919191ff3be66
ffd3b2a3b47c4d5b
c67691773bf2a57f
00266efe674c57e4
5b380775df4fc473
7b373b63b55df2a7
d5b37ffe66a2a2a4
6ef0877fe6771966
3b56c47ff2a2a2a2
e5dfffffc4762a3b
67ff5c4c473b67ff
9172a57fe674cf19
67ffe6e4b37ff195
774cf2a77fd5773b
5ff75b3b36554287
3b34b391774cfffd
4762a577fff6d5ff
6c47fe5df3bffffc
4773b3b3df772a6e
a233476ef4cf4c4c
c673b591ff4c4763
b37ff591655c4ff4
47fe6f3b55df2a75
3fff3b473b63b56c
ffe65563bd3bf77b
6efd568063101235
7fff5b3776efb367
ff77b3d575de65c4
6ef77fffe67c4c57
f7ff7a2723a2ff77
fff74c47fd5777ff
4b37fd5ff75c4fff
b5a2772ab2ff772a
f5dff774c476c4d3
fff77fff77ff5c4f
4554c491763b4fc4
dc3bfe2a2ef4cd57
c5c4ff791ff4cf75
7ff775dffd576ed4
5dfffe6effffffe6
f4cffff5d576ef7d
765b3ff75b35576e
b491776efe675280
71947fff73b57ff3
1ff759177ffe3b19
c47ffff4cf774c49
f5df77fff75d66d5
dd573b47a2ffe5df
355de673b4791775
77fffff2a42a2804
f5b37634a2e6efff
e6776effe6ff77ff
ff7fe6764b3776ef
fff77fc4302575d5
75dfc4ff5d6effff
3b3774b376ef2a27
fffc47528080673b
3a265574cfff6b3f
ff77ff74cffffe3b
f2a7fffffffff6ef
73b47ff7ff76ec4c
5d4c74b37ff77fff
65d5c475d4c6fe66
7fe67774cffff73b
efffd573b55df087
d6eff776b3d5eff6
ffe65b35b3591775
b7ff75b37fe4fc4f
ff5d5ff74c5c4ff3
7ff774cf19191947
ff777fa240253b57
b56a275dff4c77ff
3722a2ff77ffe6e3
dfe67b3ef7c477fb
e6733544b37643b3
4c577ff74a2fff7f
f3b65d64c5fd57ff
ffe65df9c9177fff
4cfff2a37fe677ff
5dfb3ffd4ffd5446
7fff75b373b6a277
ff77ff77fd4cf3b6
75dfffffc4ffff77
f4c46b3b3775dfe6
3b473b57d5ff6e6e
ff77c4d5ffc47345
fff3bf3b4777fe6e
ffffffb376efff77
ff1955a274c6efff
c2a2ef2a2775dd5d
4cfc4efff19676ef
fe6fff2a2a275dff
d5e3b76efffb3d5d
d5d591791c4cf4c6
fffd4c4cff74c67f
fd3b19191ff775df
449142376eff775d
7f4c77ffe67fff2a
f75dd19191977ff7
c77fe674c2a67fff
8577ff776a274c44
f3b2a67ff7719370
dffd5775df75d5ff
6ffe4ffff3b5c475
3242087774cffffe
76a2fa27ff76ef2a
91b91ff75b3ef6c4
76eff777ffc4ec44
57ff75da273556c4
77ff6effffff5d3b
574cfe67b3ffd5ff
b375d5ffff73bffd
4cff77fff3b674c5
ffff77fe2a195a27
7c4fe64cf3b577b3
cfffe675db3cf3bf
f4c75dffffffe674
cff74b37fff74c4f
75c476b3ff5dffe4
62456c4fff5d6ef7
2476eff3b773b480
191937a2a276ec45
7fd56691ff739179
cf2a67ff2a675df7
ff7775df4c577fe4
67a273b3b57ffe67
1ff77fffa2680ffe
8777ff773b6c4779
77fc4ff4c6e2a550
33363bfffe63b3b3
f77fc473b3b37412
ff75c477fffffc4f
7fff4cf4b375677f
efe66e4c46a2ffff
b34b3ff73b391776
4fff5d5ffff5d5d4
ef4c674cf2a2effc
63b37ff3bb344676
c47ffd577ff76c4c
ff3be3b3cfffd574
6efc4653b43b3eff
73a274c2a77fb3ff
3b3738082780fff7
e64917805576ee67
9191ff5dffe5dfff
3b47fffd53b36ef1
fffc472a4a27195b
76ef75a2a275db3f
4b372a67ff7c4ff7
777fc4554c4ff75c
d5773b577fff773b
cf4a2544300276ef
b3b3b3b3fb354574
3b57ffc4753a2763
6ea2752a2a291777
a276efff75dffff7
fb1ffffff77ffd57
6effd5ffffffffff
73bf191fc4632257
7ff777fe674c6c47
575df77fff4c6b37
ec4754c4effd5efd
d5d57ff776ed5776
fff2affa1ff5df76
9f08c0ff77ffffff
df1966efffffffc1
d5fd5ef774cfffc4
57ffffc475df6eff
c4776eff6b3e672a
541954c47c4b3eff
7fe64b3a2b3ffd56
b3ffe6e6ffc4fff7
7a2ff774c472a3b3
effd577fff77ffe6
3776ef77a2ff4c56
63bffd57b3ff77fb
c4ffff7c4eff6a27
b3a2fa2543580ff6
f1977fff77fff3b3
2208773b77fffc19
2a573b55a2a2a280
b476ed5ff7591567
f77ffe6effffff73
77fff3b3eb3ff7ff
44a2ff2a5c477ff7
c46b37fc43323a27
753b37fd57661964
fe5df3b3732a2ff7
ff76effd5e5dff77
fd5ffb3ff4cfffb3
ff77fff749171977
6d5d573b47ff5dff
0011291ff77ffff7
1ffe675dfff08080
42453b576d5ed579
774cb3bf2a2a2491
2a2cfff4cf3b67ff
f77ffffe67fffffd
4c56ef3b3774cfff
08fa2ffff5c4ffff
72a66efd57733915
c476ee66ef491423
e4c574cffd576ef5
73bf391744575dff
5917642a3b3b3916
c3b6b3c476ee4c3b
c4dfffff3b375df4
fffffc46677ff4c5
c45453bf76a2773b
5ff5dfffb3cf4c4f
d5776ef5d6ff4c6d
ffffff76ee67ff5d
a47a27645dffb3ff
73b57ffd54c47542
5dffffd3ffe191ef
f74b37fffd5445df
3b37ffff4ce6776e
fffff77ff7b3df3b
46ef8071976e4c67
fffff75c47fff73b
774cfffc3ff7774c
fff915477fe677ff
c4777fd575d54b37
cfd57ff5d5c46ef5
c4efffd4fc471054
5d5774c4c4fc4766
d5dffb3742a2a2df
2ff74c44c45c47ff
4343bfffff75df2a
3efffffe65de3fb3
9133568074c6ef4b
b37663b3b3b3b3b3
2a77fc4755a2ff3f
b3ff75c4fc4ff5df
87774cffffe6efff
b3b54c57ffb34221
b47ff5de5df76ef3
fe3b3cf76a2a2773
f7519280780fffff
a76d55d6d573b47f
07754b377fe4cff2
dfd5fff2a7d2a578
c421473bd57b3ff5
47fffd2a191ff7ff
c5c474b36b3dff5c
7fff77c4e6ffe674
f77ffd4ff77fff77
7fffc47774cffb3e
ffff7691774cf4c7
08fc4d5effc4774c
c5771967ffc46491
7fe67c4ffd5ff774
fe6eff77ff7777ff
75d5b375de67ffff
3a27fd5200265dff
fc453187773b5d57
b3ff3b677fff75c4
47c4ffff6c4ef3b6
619f080df3b65d5c
fffe66b3ffc0f807
4cf2a2775dfff5d7
c5a2fa2ff6eff6ec
f2afa2708fd5d5d4
fd5efb344194791f
66ef3b3cb3bfff7f
7a2ffffe677ffffe
1fffe6d5b3ef75b3
fb191fa2fc4dfe19
3b37777ff7ff75df
fd561957a2fe64cf
ffffff2a67ff4cff
f776effffe6efd5e
76efff71937a2a2e
380780755b3775b3
fffffff77c4ffff7
c4fff3b4a26a276e
fff74c47a2ffd4cf
6d5b3ffff76c4e77
6ef77ff77e4c5d57
75dffb3311477ff7
a67ff6efff7ffe67
7fd576ef77ff75c2
373b46b3773b5df7
fffe67fffffd3b3b
5777ffe66ef3b5d5
ffff77fffffb3d3b
957ff777fffffe5d
3a2a2a26a2fa2751
ff6b3776effffe67
eff776efffd575df
ff73b75c47fe5ff6
54c408374108777f
c6c4f5dfe6e4cffd
ff2a27fff7fe6774
fd5777d5efd5777f
5fffd3b3b3df777f
263453b476b3ff5d
56eb35674b35de2a
3b3ff7fff6ef775d
75df75c47b3ff77b
ff083791fff5b377
b3765c476ef2a66e
dffe63b459175dff
5dffff77fffd5ef5
6ef2a2efffff77fe
fe672a65c4a2ffe6
74a243374cfff3bf
6c47ff75b3c473b5
d5e5dffd5ffff2a7
fe675df4c45d67ff
56c4f4c65dffffff
72a5b37ff73b373b
4c7ff3b3a2308377
f08080a80ff776ef
fe63b3608080af08
5fff4c66d5c4e6ef
791ff771947a276d
fe4cfffffffe4ce6
1947b3b57a2fffff
77ffe676efb34234
3ff7fff5d5d6ffff
91774cfc4cfffe3b
fd5df77c47ffffe6
773b474c477fffc4
d5fffe66b374c4b3
f75d5d66effff2a6
210157ff77772aff
4dffffb3576ec442
5fffc462272afffc
fffff2a3200355fd
c4b3ff77fd5772af
342082a2a377ff74
5dfc47673bf3fb35
75dfffe672a47a27
7fff5dff4c65c4b3
a322a2a2675df3b7
fe5d7fff4c57fff2
7675dff74b376eff
effd3bf2af2a46a2
3bf3b7c4ff4cffe6
5774191919180fff
fffffe5df775dffd
3b5d5d67fffffe6e
77fff6c474cffd57
1964c47fe672af2a
c4754cf3bffffe3b
a67fff280280837f
a2fff75a26a2d3b2
63bfffd2a2a2d676
bfff77b3c4755a27
2708c4fc4eff6ef3
ffffffffc4523208
478065655b3ff6b3
4cffffff3b5c4719
5b3fff3b775dfffe
5dfff58053291223
66efff2af2a32347
76efd3ffff3b573b
5c47ff76763b3917
576a2776eb362a5d
5df75d64b37fff5d
477fff5dff77fffe
ffff3b76c4ff776c
d572a6d54b376b3f
cff4c577fff4c67f
77ffd5effb363254
4cf2affe675c4ff7
e6ffff3b77d5c477
fd5eff2afb0ff76e
e67ff6e6c4ff77ff
ffff6e2a57b376ef
fff5c4ffff5d56ef
fc808f916ee64b3f
475dfffe65b3772a
76efd5575dff773b
91ff77ffc4680ff7
74c45b3f1956ea27
e6776d5ffff77fff
fff4cffffffa2fff
3dfffd56ee67ff77
ffe5dfff5b3ef76b
6ef74c46c47d5fff
4a2743b3ff74cffe
910275dfffffff77
cffb3ffffe67ffff
f77fff7fff77fff4
75c3b66c47ffffff
5a2774cfe66effff
7ffe676eff77ff77
7fff77ffb3ff75c4
72a47fffff2a62a5
77fd5775df4c4c47
cffc476ef3b534b3
e6fff77d5effe4c4
e6fff5a25571977f
591775de67f6d5d5
2ffd5ef777ff3b57
4cd4cffffd5ff77a
76efff5dff791777
5d5fff76e6effd57
3b3a2ffc4777ff77
fff77ff773b573b5
7ff6efe66b3b3777
ffc4775df5d5ff77
477ff773a23475df
c65d57ff6eff4c4c
c4776efe67ff7774
bf0876b36e6c4fff
3a23a280776ee673
afff775b3b3a2ff7
332a37774c4c4ef2
775df77fc4621921
c4ff7732433b3fb3
f7fe676ef77ffc4f
c4cf45a2ff77a27f
8fc4a2775df75dff
f7ffd5776ef76ef0
77ffb31011324a2f
5d5efffe67fff4b3
06554c3b57ffb367
5a2fff77fff3b468
7ff77fff6e6fff77
3b477fff3b7ffe67
77b3b3a2a2914245
77ffd55df2a2a2ff
67fffff7fc4664cf
5ffffc491776effe
fc180ff3b5ff5d4c
7c4fff776ef3b77f
77fff6e5dfd57ff7
a2ff777ff7508577
79177719677ffd2a
d57fff5de67ff2a4
7085776ed56ef77f
264cb3576fd53087
08fc46efc4730810
4c475d5dffffd808
7d5effe67ffffe4c
72a67fff7fff3b57
ff5dffff2a67ff2a
775df3b6fff73a27
7ff3bfffffe6ed57
3bfffd5ef4cffff7
780820837e5d77fe
ff3fb37642a3b3a2
1947b3ffff3b577f
6577fd5df77fc2af
200374cffff3b691
b47774cf77fffc46
c4ffffe6e5dffff3
67ffb3df5c4ffff6
ff77ffffff777ffe
ffe674c57fffff5d
7ff3b5774b3ff5df
ef5d5d57fe5df4c5
fffff4c4de67b3c4
bff75c47a2fff5df
ab2ff3bffff75de3
fc4cf2af2a57ffb2
2a46b3775a2fffd4
774b3763b5ffd576
6e5c4fffb3c4cfff
75d57fffe675dfff
fa2410001476ec47
7fff4cffff2a47a2
f2a22544c4ff75c4
1cf0865b377fe5df
d5e6f3b47b3ffe29
74cfffff4c67ff77
4dfd2ad2fa278044
72af0877b376ef4c
fffff19775dc4791
d5df3bffff77c4ef
a2ffc2af2a2ff6ef
5dff4c473b47ff77
fff77ff7ff777fd5
56ec4480780ff3b6
ff5de6764a27772a
d5ffc46643a2777f
37774cc4cf4c75d6
21976c45b3775c4b
ffffe4c4df749119
7ffd57b3ff5d6e6f
4cfffffff4b3ff77
7fe675dff2a76b3d
5c4e3b67ffff5c47
f3b5dffff73b3b5d
f77fd574c1957fff
63b36662a47fd57f
e5df77ff4cffb3ef
effe67a2ff5df77f
efe674cf77d5d5e6
b46c3b57fffe6776
75d7fffe5dfff5d3
fffe0808022453b3
f765c4ff774c56d5
ff75d577ff774b3f
a575dffe6775dfff
3ff2af2a776a2772
2fffe5dff7ff777b
bff1967fffd2af2a
5dfffd5dfffc4cf3
b377639175475dfe
ff6c476efe64b36e
c4fffb3cf1977fff
e5df4cfff4c55d67
7c4df77a27fff7ff
fa2ffd3bf2affff7
6ef7c4fff4c4b3df
f74c5d5d56eff4c5
75dffd577ff777ff
ff75c47fff777ff7
776eff5dffb3774c
2275dff4b3776ed5
c476ef4cc4dc4fb3
47ffffd55df3bf76
64ce674c5b374c6c
7ff5c47e5d575c4e
66196b3772a2cfe6
c4fffe3bffff5a27
de53a2ef5d2a75d5
775d4c7c4e6effa2
f75d5dffd5dfffe6
b3b37ff3b67fc4ff
a2413508575dfff3
5b3ff75c47ffe64c
f776a2770837a277
fc3bf7b3762a677f
5dffa2c4c4c4c4ef
ffe4cfffffffc477
332366ef3bfff4c6
d57ff3b573a28042
1fff1977ff72a5d5
75dffd574cffe679
377ff5dffff4c5c4
72ae67ff774c675b
2a6b371961937917
1957ff5c4fff4c47
75dffd3b77ff76ef
f772a47ff5de6777
475d5ffffb3ff5df
5dfffffffecdb37c
dfc4ff7776efff6e
fc4ff76efffe6775
677fffffc474cfff
e6fff7777fff4c5d
f777ffff3b57ffff
26a2ffff6efff77f
fffffff48072252a
2742a323474cf74c
fff4b35354cf196a
7fe67663bf2a7b3f
f77fff77c4fffd57
4c5d5d76effff77f
3fff4c4c4c4c4c4c
a2a2a2ff3b3ef77b
d5773b6c475dfb34
771946a27fc4565d
f5d577ff775b3fe6
5dffffffc47ff76e
1ff77fe673b65d7e
46b3b3b3ff72a279
fc4763b576c4df19
f76c477fd5efffff
5db3743664b3fe3b
2e6efc422577fff7
79164445b3d54b3a
d5d6a277c4fff194
b3663b67ff5df5d5
672a3b3bffffffff
fb3ff5df4c3bfffe
621366ef77ff77ff
47fe6764cff5dfb3
fe4b3dfff1977f4c
ff772a57e6ffe6ef
5d5ff4c676ef7791
e6ff77fff76effff
77fe6e4c573b477f
ffb375638074cfff
fd5effe65d5d75d5
5dfe67ff5df76b3e
7ff5d4c47ffd57ff
377ff5a25676eff7
efd3bfc8098bb37b
77fe676ef5b37676
75d6c4f5c4ff7fff
75c47ff76effffff
b3ff808db37fffff
fff777fe6fff75c4
13576ed57ff5dfff
b36ef76effe191f9
7b3df3b2a2df77ff
c4a2743577ff73b4
fc47ff776b3774c4
ffd572a67fe675df
b576efff4cd3ff4c
b3fe6ef4fc4ff773
474cf2a75c46d574
c4c576ef3b7fff6c
ff7ffc4775dfd574
4cf4c671957ff5df
ffc4ff5dffb3effd
a26ef3b3ff7ff5df
5df6efffc4591543
ffffff3b3775dfff
fe6ff774cffff777
a2a219fd571966b3
187772a57ffff762
f77ffffe676e4b36
41957c474c47d5df
54320877ff8073bc
9177fff3b3b2a2a2
7ffe3b374c573b56
b3480408777fffd5
77ffe659169175df
a27e6fff77ffffff
cffe67ffffc4ff75
f777fff3b3b37664
73b7fffd4ff7791f
5c4d5ff774cfffd5
ff4c75b3d4cfffe6
47fff6ef680776ef
3b3a2fff7fff5d5c
777ff76effff772a
b66b373b66c47fff
76a2775dffe6eff3
24243bffb36566ef
77676eff77ff742a
e4c477fd5ffe67ff
5312677ff6d5ffff
c47ff76c4effffd5
5519459149170874
408777a2ff4c4a24
fff5d5777ff5dfc4
37fe6fe663187777
5dffd5632252a64b
e6e7fffff4c5d5ff
f77ffe3b476ef7ff
ff3b6b3763b477ff
3ffff6efe4cfd4cf
66c4fc4ef75d577b
7fc4680f80ff5dfe
77fe6774a24cf197
c4775d6d5effffc4
23100463b475c474
b35a2916676efc42
b373bf1957fff2a4
f76effffff7ff777
b47ffd575c4ff7ff
2a6b375df3b3ff73
e6751944c4a25a2a
ff4ce4c46ef3bfff
74cffd57676ef5b3
c4ffffffff77fc47
6777ffe675b37775
c473bd2af802802a
4cffa23277fff5c4
ffff2a66d5e6efff
540847773b65dd57
ffd5773bf2a577fd
6ee66effb34475df
454cf6effffb3446
b352191ff776eb36
4cfc4776ef76d5ff
c442123663b477ff
fff76c477fd4cf4f
fd4c673a234573bf
3b3cffc4772a37ff
375df77ffff4cffd
b7e6fff77fff2912
3a275dfb36774cf3
77d4c66effffb373
74cfe67fff77ff3b
7ff5df4c676efc47
c4e5d577ff76ef77
b75d57fffc4fff77
6ef4c4c6c476ef73
cc2ffff77ff7ffe6
7fe675dfd573b574
fe5dffff5d67fff7
3ee3b3fff4c4776e
773b56c4ffe6775b
d57c4a2774cffe67
5773bf2a2a2dfff5
b3776eff3b76effd
c473b67ffc452343
b57ff6e675b3d574
5674cf2a66e5c473
4ff77ffff76ee5fd
3fb374474cff4c7c
2a2a2ff7775dfffb
c57fd5dfd57fd574
e4cffffe6ef2a674
37a274cffe676eff
7ff6ee66ef6d574b
f77ffd191fff3b67
a577ffe67b3ffe2a
77fd573b5a274462
475d5d5b372a47ff
ff6effc463474c5c
917776efe4c53b47
c4ff77fffe2a4245
b37791ff77fff75d
7fa22330847fff77
b37b3b57ffd4cff7
5df4c56ed5771945
9fffe672a47fd5ff
d5fff3b7c4fffff1
234677ff775d577f
c4e7fffd5791743a
76ef3b5772a57ff7
b5771977ff77ffd5
31266ef7ffb36553
6effff2a57d5ffb3
ff2a67fff2a2a277
e6fd5771957ff77f
291673b4a25a27ff
91ffe4cfe191df2a
764cf779175dffc1
7ffe6ff774c57fc4
776d5ef6e3b67c47
2777ff77ffe654b3
56b37fffffffd57a
b32477ff77fff719
d56c4efe4cfff75d
74ce4cff6effffff
effff6efc474cd57
47ffe19f191772a6
3bfffc4ff76ed56c
62a37a27771957ff
5dff3b3b3b3b3a27
ff5dfffffc4ef6ee
6efe67491c4756b3
3b3ef7e4c67c4ffe
57fc4675df913355
02662a25a72a575d
3b576ed573b3a251
4ffe6773bfe6fe67
c47ff77fff77fffc
5b3b3c4ffe6772a4
7fc4608776380365
f6ff77fffd4fff77
fc4ef5dfffff4b3e
dfff7fffe67d5eff
fffc47280776efd5
c3bf75c477b3ff77
777ff4c67ffd5764
f3b75c4c57b3ffe6
3ffe6ef74b3b47ff
5ffd573bf2a2766b
791ff5df5d4c574c
f77fe4cff74c4591
ffe673b56e2a57ff
d5fe6ff77ff77c47
c4764b3773b4f5d7
ffe67a2efffffd4f
4c47ff3b56b3e6d5
a191977fc2ff2a77
c5d5fb3772a6ffb2
f74c47fffff5d774
57ffffff7fff6c4f
5df2a2a2772a77fd
37ffff77ff6effd5
d2a47ffffffff76b
ffffe675df3bffff
bffc4ffe675575df
491ff6ef4c3bffd3
2ff774b33b67fe65
fff77fffff74ce2a
cd4fff3bfff772a2
f4c4ee675b3effd4
fffff77d5fff77ff
7b3c775b373b6c47
475c47fd576eff77
ff74cfff74c66c4c
532574cf2a2a2a27
24a27917410255fd
ff77ff3b577fe63a
fffe677ff6c475df
7fa25674c6ffe3bf
e5d674a2761974c5
5dfffe64c2a26566
77ffe674914552a5
d2a67fd5ffff77ff
5b37774cffe5dff5
7fff75b3b5ffff77
effffff777fd5ff7
80412573b47fffc4
fe5dfff74cfffc44
ff7fff6eff775dff
fc4563bd5731476e
fe6ff5d57ffe080d
691676eff773b477
7fffff77e4c46ee6
476ef77fe6d577ff
dfffffffffff774c
76ed57ff5dd57775
c47ffc4ffffb1ff7
e6effe67c4ff4cff
fffc46a2ef0876d5
5b3f5dfff75d57ff
e64341937fe6ef77
ff76effff3b3780f
3b47ffe64c44c677
fe3bfffc4ff76a27
25665d5ef77a2777
4cfd191dffe3bf2a
3fb34475dffd5fff
fffc46085773b33b
c67c4c7fffd56eff
76eb3ffffb3fff74
ff2a72a42a369177
6775de67fff76b37
64cffffffe2afffe
f6ef7fff6b3ffffe
f77ff774cffff7ff
ffffe6491805464c
a23475df191ff75d
df4cf3b432087753
77fe67fff3b2a080
91ff6eff3b3ef3bf
7775dfffe6591791
fb3ff4cf3a239180
791766ef777ff4cf
f4cffffb3775d5c4
f6c476eff775dfff
fff4cfffe4cf76ef
fe65917776ef5b37
fffffc463353b5ff
fffc47a2ffb3ff77
3b57ff2ae2ff76b3
fe6fffe4c4c4ffff
c47a2ff775df2a2f
b364577fe676ef75
f5dff77fffe66ef3
ff773b4fffd5ff5d
8472087774b3b47f
f76a2775df5b3740
6efe64c19491777f
f5df4cffd573a277
ff77a2d576effd5f
591552a5b3774cff
675dff914355de67
a2791ff6ef77fffe
3b56c477ff73b672
cf76d5efffff4c4c
1475dff773b37fd4
2a2a2ff3bfffb362
4c5d576ec45a2a2a
3b55c475c473b377
3b3b3674ce67a277
877ffff7d5d57fff
df77fd5fff4c4760
f7ff76b3b374cfd5
34cf4ef7776ed5ff
5c4773b2a67fd552
a2753b577fc4775d
5fff773b46c4fff3
fff75db37775df6d
7e5d6c475df2a77f
fffd5ff7e5df74c4
c6e67ffffb3564cf
674c4fc4dfe6fff4
3ffff3b47fff4cfe
ffc2ff5d577fff6b
ffffc4fe6675dd5f
233208291ff4cf77
77fffff2a64c57fa
f5dffe67ff5dffff
fe676effd57ff77f
ffb3bf3b34b3b67f
ff77fc4df77d5fff
4c6c4777fff76b37
b3b3bffffffb3446
4cfffe4cfe674ce3
473b377ffe67a277
80201462a45de66c
777fff76e5b352a2
775db3287775d5c4
9f080cf4c2a47084
73bffe5dffffffe1
791fff5de64c4791
91773bfffc44cfe6
773b4c4c4fc46674
7ffffe5d5efff4c4
ef77ff74c73b55b3
fffffe6fe6776ef6
676efe675dff4c77
37311911361967fe
fffc475df7691619
fd57b3fe6772a6a2
773b5d6d5ff4c6ff
4c4fe6777fff2a57
6761919199119177
7ff77ff776effffe
8001474cfffc3b37
91754608d0804110
565c4c473bfd808f
fffff4cfffff2a32
5c476effff4c4c4e
5dffc477ff5d5ff7
740877b3ff77b3ff
3b47ff77c4c777ff
5d5772a66e6d5d57
fffffe6f4cff7fff
5df4c5fd57fe675d
5f4cfff4c474cffd
f3b3cfffe674cffd
6effffffe5dffe5d
fff77ffc4cfffff7
76fe6ff7ff7fff3b
f77fff5df75b3a27
5d6fffff3b75d6ff
f4cf77b3ffff196e
effffd54b391667f
276673b5ffffff76
ff777fe6772ad2fa
777fff3bff6a2791
2a2775c4d5ffd5ff
56e5d67fffffff76
ffd5773bfc44b73b
f5df2af2a2773bff
b6fffc42af08080f
5ffff74c67fb3763
a37a27619591775d
4d775df191d574c2
fffffc3bc3ff75dc
77fff4c4a242373b
75dffe67ff3bffff
ad2ff772a3bfffe6
5791fffe6ffd5652
fd5ef5dff76efffd
ffe67562a67c4fff
77ff5c474cfd5d67
913201474cf77d3b
7ff777ff77fd5763
6777fff777fd5ff7
d5c4732474b3fffe
a42a4b35b43bffff
ff776e675d6c4772
1291ff77ff6eff6e
77fe67fb33003429
76eff3b472a476ef
fb35475df2afffd5
3b67ffd563351977
f77ff2a4774cf4c4
7ffff76ef3b47fff
ff775d5ffc461877
5ff4cfff4c53be0f
b3ef77ffffd3bffd
775dffd4fff5d575
f77fffff5d57ff77
b3ff5df7ff77ff5d
804475df76c4fff3
fffff3bffd541924
f7ff7ffc4760857f
dfffff5dfc45465d
efffffffe674c575
56ee677ffd5ff5d6
d576ef774c5c474c
bff4c67fe66ef4cf
3b3ffe67ff777ff3
3b57fff3b7c474cf
f3b777ff6efd5656
f763a291674cd57f
e67ff3bffb375a2f
a239191ff6ee5d5e
f77ff4c6ff772a32
5a253b5ff77ffd5f
fc43a72a27ff5d57
55d5d65d577ffe4c
5791775dffff3b6d
f77ff77fe677fffd
75de676a2ff7ff6e
776ec47772a4c4a2
2a57d5dffe66c4b3
4cf3b3ef2a322136
6ef76ef3b4777fff
75d5d6ff5d5fff77
93b47fffff7b3ff7
f7a2775d5d5b3751
a2cf77ffff5dfe6e
6777fe64a291ff77
ffff73b67e6c47fe
7ff7775df77fff77
b7c4ff77fff773b5
a2ff76a2ffe5dff3
5c4d576d5b3ff776
775dff1956ec4ff7
7ff776ee677ffd57
b5ffffe62affb377
77ffe5c475591ff3
91bf3b2a37ff5dff
777fffd54b372a36
6b3fe66a27777fe6
f7fff62917fff2a5
77fd5dfffe673b3f
ffff6ef7ffff75c4
ff5c4d4c4c47776e
80af2a77fc47777f
2a27300443b3dfc0
f75c4a2780ff6454
fc4eff5b3772ac2f
54cf77ff4c5dffff
4b375c4b34a2fa26
fff5dfc4ff77fff7
fe676ef3b2a65d7f
a24a2a2a3f4c5fff
b3776d3b73bf1945
d5774cfff4c4c575
ffe6773b5c47b3ff
f3b34b37773bf3bf
d5400361967fd55d
240846c4a275466f
6fd5411132218010
919191ffffe6efe6
a27a2cf195749171
33b3bf808c4a274c
dffffff77ff5a256
ffffd5591ff77775
3bf77a2fe5df76ef
3bfff77ffe6773be
dfb3691ff3b3b377
ffe677ff77a2ff75
f4c6efe677fff76e
75df803b6771977f
73bc3ff777fff5d6
3743b47fff4c5c47
c67ffff1967fff5b
4cfff77ff76e5d54
f76ef4c45df2a577
ffa8eb35d66efd5f
dfc477ffe6ff775d
791ce08f08054675
b5a275de3b2affe6
fe3fb3ffe6ff7763
fd5dffe6773b7d5f
a2ea22242a4ff77f
476effe2a7772a46
6efff5dfd5748043
75df5d3b57fe6ff7
fff4c575dfffe677
74c5d57ff6b3776e
5ffffffe6eff5d57
57fc47774cf3b76d
ff776ef759174308
4ff7764b3a2ff2af
cf4c4a2774a274cd
b3728075dd533474
3fff77ff4b3773b5
6a2ffff2a223332a
7fff77e5d57fe676
77ff3b3b3dfffe67
4cfff76c4d577fff
b4b33b56d576efff
fe5dff73b491ff73
575dfff6ef7fff6e
74c4a273b57ffc46
ffffb34544b373b5
dffffff74c47d5df
ffffe676ef777fe5
20872a2a2effe67f
191961977c475a27
f6c476eff75db19f
73b4c56d5b3ff4cf
f75d5c47fe67ff77
b3b3b46b3ee5dfff
63bfffff77e5d573
fe675dfffff77522
fff73b67fd576eff
91ef3b66ed5d577f
4763187752a39191
df75c4ff77ffff4c
f5d3b3b3df4c5ff5
780ff4c4ffff5dff
1cffffff76c4ffd5
f77b3fff5d5efb19
79177fc4667ff77f
e6efff4b345672a4
fffe6777fff5d676
7fffe6fff7422519
b374cffffff3b3b5
c4c4ff777ffe5df3
80f8041145df4ce4
3b77ff76efd54807
67ff76ef75dffd57
f77780674cffff4c
776effffffffe67f
c3bf7a2754c4fc47
5d67ffffc476ef77
ffff7c4751877519
f3b5d5fffc4766c4
180775b3fff5b3ff
3b72a57b3ffc4642
b4c4b3fb37775dc4
4cf4c575a2791763
d5777fff77fc4767
3432a372a37b3eff
5a2632a323a25805
ff5dfe67b3ffff5d
e6fd5776effff3b3
4a2775df4b3774c4
f76efffffffe673b
ffd5a2ce4cffe6ff
4fc2af77fff774c5
ffff77fe676ef76c
5df2a2280780efff
7a26efff6a2775df
7917775b3ff4cff7
57fc473342a19191
42112444476eff2a
f74c5c47c2a36916
1805805336197a2f
6ef776effffff195
a47c477fff76a277
b3fe6eff74b32a72
fffffff3b5c474c5
3b3fff77fe5df77f
6772a5b36c477fff
fff76e3b57fff7fe
ff77fd56effff75d
5fffffd3bf3bfd5f
6c4fe5dfffd5764c
80bf2affffe63b5d
575a291c91908080
3774ce2a2ef77f3b
ffff776efffffffb
7c4c57fd577195c4
2777ff777ff77085
74c476ef77ffd56a
776ed55208773a27
1df080877ffff4b3
5a2562a4c57fe679
6efffffd2a263244
b375dfff76effffe
080ff772a577ff75
671957b374cf1918
2a2ff76c4effd5fe
2ff777ff774cfffd
c3bffffffa2ff77a
771976d5c473b65d
f1977ffe65a291ff
b56b35b3a2ff76ef
fc4775df75d6c473
6efd577fc4efff4c
7a2a291ff7ff5df7
77ffe4cffff772a4
ffc462308f0876a2
b3776efe59175dff
5b3fe6ff77fff4c4
3b776ed5775dfe67
ff772a57ff3b3fff
77ff3b7fe67b3ff7
7c44c5ff77ff74b3
5774c3b468080ff7
4c47ff5de6ef77fd
e677ff5d5ffe5df7
76b3b3b3b3ff77ff
d5d6777fff7fffff
7b3ffe67d5fffff6
ff6ef777a2775de6
fe6ff773b4fe6777
f2a72a476c4e66ef
1ff654491fe63a2c
b377ff7fff763a29
44c6d5b3777fff75
f5d74c4d5ffffffc
c576ef77ffe6ff6e
5c47fd4cf77ffff4
2ffd56806574cff7
774cfff2a54b35de
7fff5d6ffb3533b3
f4c5d6e5d577b3ff
2a77ffc47776ef4c
3764b3ff5d5ffffc
c4776efffff4ce6b
fe677ff776b374cf
4c4c4763b4775dff
ff7ffe675dffc477
4c5ffe674c45a2a2
2ff774a2a2fffd57
75d6fffe4c4cc45a
758073b5c4d574cf
4c474cffe4cfffd5
7fff75de65c4a2ff
3775dfffc4510257
19377ffd5df0866b
f779175391913145
a2ff75d6ffc4774c
dfff3b574a27fff6
fd54914366ee6775
c6d5ffd53a2ff777
fffe4cff6ef6d5e4
fc47464cffe67fff
47763b577ff76eff
3ef76ee4cff77ffc
ff5de5776ed5753b
fff74c47c4d5ff77
7fd5772a4fc4efff
ff77ffff7776ef77
73bfff74c5c4c57f
59191ffc4777fe67
fe66d55dffe5dfa2
7ffe4c4eff4c4d5d
191122340866c4d5
3776effe66a2a242
2a62a47ff4c5775b
3b6a277fe6752a47
77fffe6effff4c57
a291ff7e4c77ffff
cf2a2b3b3cf4c194
ff76776eff75b374
eff7fff5dffb34a2
75c4ff777ffe6776
511563b5c4d5dc47
fd575c4e5d6effa2
fd56b3fff3b67fff
775dffd57ff3bfff
fff75a26676ef6b3
4fc474475dd5776e
312443b373bf191c
d5dffff73b43b380
ff7776b3df2a77ff
b376efc4fc4fff77
fd5ff7771957ff76
4cf7d5fff77d5eff
55a26a2ffe5de5ed
74cffd4cf4c676ed
fff6efb3763b3fe6
b373b35d577fff4c
fff775d5d5fe6774
66ec19f085c4b377
f2a2bf77fff5df19
1927085775de675d
5b3fb19f19471034
fff75a2773bfffc4
d675d5f5d6d56eff
a37b3fff777ff4c5
675c4ef4c2a76ed2
650847a2ffe5dffe
2a5c4c4b3fb3fd56
53b3b36b391774cf
ff7f3b77fe678066
7ff74c57ffc4ff77
bf0877c4c5b3ffff
a2ea2bf919ffc473
fffe67ff4cfffd55
ffff2a75b3b46eff
254374cf77ffd57f
3bffe4cf1941545a
ffff77ffd56466ef
77ff7ffd5df2a77f
ffd57a2ff3b677ff
c46eff3b775df77f
c3b73b47d5fff3b6
7ff774c57ffd5ff4
b3691e5df77ff3b4
3320251967ff77ff
42374cfff4cfff3b
75c4fe675df3fb37
ffff76c4ffffffd5
fff3b5d5d6b35dff
ffe66eff77ffe5df
3b35df74c67fd5df
476efb36644a2fff
ff7408373364cffc
174c67d5d5d5ffd5
77fd4cf3bf74b379
676ee5dfb3423708
475dfff6eff19415
f3b777b3775df76c
2ff4b36573bfffff
b67ff4cffffffffb
c54b3a27777ffff3
7ff4c676efffe4c4
ff76effff77ffd57
fe6fff76b34c65c4
f76ef777fff76eff
74c4c477ffd57fff
3b3b3771967fffff
f3b57fd5f6ef77ff
f77d5effff77fd3b
91410045df72a67f
ef777fff77194791
f4c6ff4c4e4b3776
f77ff2a55dc4ffff
742a2a2ff76b377f
4b374cfffd575b37
44663b476efffe67
7fff6d5ff77c4ffc
475dd4cd42353b57
fffffff3bfff774c
4a27a2ff77ff3b3e
ff7fff777ff77ff7
df777fd55df3b391
5d6efffe66197775
ff2a2222676ef77d
fffff4c5776ef77f
344cffffff7ff77f
fd3bf77ff4cc4322
ffe6e6fffe5de67f
6e5d65dd74c57fff
b777c4c4b3a2772a
6efffc464375dfe3
effff1975c47e4c6
ffc4fff6ef76b3f6
ff74c47ffffe5dff
f2a4fa25380ff4cf
ffc3ff774cffe67f
ffffff77ffe3b3b3
d577ff4c6e6effff
3732444b3fff7fff
0780753b3776effb
63be3fff19f08508
0846b371977ff777
6b34ce0808080644
dc4691f915466194
f777c4ff77fe6ff5
2a5dfd53b47ffd5f
7ff7fe6ff77774cf
df74b37fffff75d5
5dff77ffe5dfe675
677ffff77fffe677
77c4c4a25474cffe
3ff775d5d5d5d5ef
fe674ce3b3eb3ffb
777ff2a7b3d5d5ff
452af1977ff7b3df
7d5efffe4cfff4a2
571967fff4c4ff77
5c4ffa276efe5d2a
77ffffffd57fd5df
b3fff5d5c475df2a
fffe6fe6fff6ee67
75b377fc4776ef4c
c4ef76d3b4916227
b3ff74c6c4c477ff
f75c4fe677d5ff76
c4b3df3b3b374cff
5df3b47ff5d2a575
e3b3b67ffffb3777
4c57fffff5b3773b
91ffe67ff74c4b3c
4c5dffd52a77fd56
5664c47665d5effd
67ff3b3b3dfffa25
5d5d5b3ffffd5efe
ffe6efffffff5df7
6ee675c4ffffff3b
f5c4d5ff6ef77ffe
2a575c47ff776eff
a277fff4cfffff4c
a2fffc4741911222
e6691775df2a46a2
f3b77fc4491fe6ff
d56a2a253491773b
55554c4ff73b57ff
b55c47ffc42255fd
7774cff75dffd573
6ef2a77ff77ff6c4
d5effd573b4e5d57
21191ffe676653a2
576efd5ff3b33310
efffe66b377fe654
3b57fc4591c4cfd5
73b574c5dffe4c4c
ffe67ff776eb3336
744b375dffa2775d
376ed5774ce3b3b3
fff73a27ffffa241
ff5dfffe6771967f
dffffd4c3b3b3b77
4fff77c4effff6d5
42a3a276774c476c
543b391ff5df7807
46c47ffc44234914
453b33323530843b
fff5d6d5fff5df5c
fff4c4ff6ef77c4f
f77ff3bfd5773b67
f5d5fd5ff777fe4c
5d674c4c46c4d5ef
efe2a2dfd5eff2a6
3b571919ffff8076
6eff4c47fffffffe
cff5d677b3fe6ef7
c4776efffe67ffe4
07645c4effff75c4
55a2ff77d5b35208
3b6c47fc46744b37
d576194c4b37a277
5de66effd5fff6ef
ff7ff7765d5ff6ee
27619477ff777fe6
ff3b3dffe6e4c57a
74c6c4fff5c4efff
ffffffe67195b3b3
eff3bffe675d5c47
ff4c477ff77ffff6
ffb3514619576b3f
72a67fff77fff76e
2ad2fa2df74c5917
ffd576eff2a47ffd
7301356ef775d5ff
dfe67ffc4ff5d085
77ff5d5fff6efd55
fffff5b376efffe6
74b36b3fffc473bf
ffd5fff4c57ffe67
f3b6b37ff775df3b
f76effd5fd56463b
b5fd5ee5d3bf77ff
ffe3b377fd574553
fe66effffe677fff
6eff74c677a275df
777fc4775dffb357
6ed57b3fffd56208
fffffffffffffff7
ff4cf776efff5dff
ff6effc2a2cffd57
5c4ffffff76a2ff7
cff4c5c47ffc4777
91947ff77ffc4674
77fe5a2565de5291
4773bffe675dff6e
ffa254564c55c4fc
fff919191807775d
6d5e6fff4c47776e
fe67ff777e4cfe5d
c5774b37ffe6ff5d
fffd5608577ff774
d57ffffd57ff74cf
672a55b36b3f5d6e
fffc47ff6ef77a2e
775df77ff7c4c677
a27674cd3b2a6fc4
474cf08ffff77ff5
a2ef4cfb080df75c
6a277fffff1977a2
2732a264431953a2
ff77fff772a35b3a
7b3ff4cffffff77f
44b3ff777ff6eff7
3a2680775dc44102
6ef3bf77ff2a75c4
b3ff77d5d5d5ff77
66a272a47d5ffd56
a66d5d57ffff6efe
f7ffe64cb3ff7772
ff7ffd4ff775dfff
7b3ffffd3fffff4c
f5dfff6b35b3ffe6
476efff77ffffc4e
4cf491554cf77c4c
ef76efffe6776efd
c80f80422462a476
e6ef3b6774cff808
7775dffd5ff6efff
46672a37fe5df4b3
691766a2fa264cfc
6ef2a76efc477fff
473374cfff75dd57
ffffd5dfffd575dc
fffffff1977ff77f
191ff776efffd56e
55c47fe6663b7fff
5c47ff759176774c
3a26efffffb3ff77
591777fff5dfe677
3b47c477ff775c47
27fd5773b2a56b3b
f4c3b57ffd53b47a
e19f19194691591f
ef2a76e2a66a275d
b377fff4cff3b576
73a2772a47b3e674
77ff4cfc4777fd57
e6ffe2a2fe6776ef
75df53197772a4c5
57fc43803365dfe6
91ff5dfc4fe5df4c
f7ffd5ff72912917
3572a67ff7ffe4cf
f777fe6fff5dfb37
77ff76efffc4ef6e
a2a3780760847ff7
575dd5ffe4cfffd2
b3fff6b3777fff6d
ef7d5c47b3fff776
4cf77ff4cffe6776
65dffe6eff4cfffd
65dff5d5efe3b3ce
6b3fff77ff196917
70891fffe6772a57
f777fe6eff5dffd5
fffd574ce4c4ff7f
ef776a2a2ff4c6ef
fe65a27fff391366
df5d55a29178080f
7fffffb3df3b3775
f4cfff2a77ff73b4
ff77b34c6c476b3f
7ff5dfff5d2a67a2
b5752a291775dfe6
3bf75b37ff5b3ef3
675dffe64c577fff
ce3bd2fa2ff77ffe
af191ff75b3b3774
b3ff75d576c4ffc2
b3b3c4c5ffffff76
c64a27fffd5dfff3
f75a26a2a2ff76e4
776ef5c47ffe65df
fffffd2af0857807
7ff77ffffff4c55d
fff5c4d574c5ff77
a26a2a2a2a2dffff
b67b373b677ff772
3bf3b2a57b3e4c73
fffff76ec47674cc
6c4fffd5ef774b37
7ff74b3b3ef4c4c5
947f6e3b75c4c5c4
5c474c57b3fffff1
ff6e4c67fff4c3b7
3752a3b477fff6c4
c47773b477ffe6eb
91432081927a26ef
ff7fff76effffd54
6ef77ffff5d5c477
e5d7fffffff5df77
4b373bc2ff4cff6e
ffffffe66a276c4d
2a4c4a2765d5ff3b
b47b3774cf4b3765
b66effd55d5d5c43
c4eff7b3dfffe3b3
77195a277ffe6775
240867d5fd5764b3
7ff775b3ff7fe641
4cf77ffd2ad2fff7
7fb378076effd567
3771967ff91ff196
63b57fc4665dff5b
b3b3791f1947a277
ff77fffc47771947
7b3fffff775d5e6e
4c76d5c4760847ff
3be3cb3621276eff
c44804532a221024
f4c7fe6773b3ce4f
ff777fe66564ce4c
d573b3752a370867
3b3fb3bf291ff776
f77ffffff6efd4cf
2a7c4ff777d4c77f
c57ff5c474c5ffff
7fff3b3b374cfe64
d5d5fffc4ef77ff7
fd552455a2fff6c4
2ff6effd5ff775c4
6591791ff762a57a
4cf0877fffc4df3b
ffb3be3ff776c4de
375d5ffffff75dff
6ff76c4c472a5d6b
775dfff5dfb3ff6e
5b3c4df2ad574187
c57a277fffc44345
4a27ff77fd4cf4c4
fe67ff776c4efff7
cff76ed53b39175d
c8072a476a277ff4
61965d5ff75dfe80
df3b76b3b3763b37
1965b3b57fffff75
0877a2e67b374c4f
7765c4fc4775de65
c4fff776d5e676a2
fe5d2a67fff6efff
67fff3b67ffd5e6e
f77b3ffff773b56e
7ffe6efc4ff3bfff
b3d4cffff3b76b3f
f775dffff3b67fff
c4ffd57b3dfffb3f
4791774cffc4ff76
5a2e2a574cffff19
432ff2776efe5d77
