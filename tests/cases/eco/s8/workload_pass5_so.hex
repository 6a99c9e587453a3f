647fe65dffc47408
fe19580774cfffb3
4b38051475dd577f
75d4b37771977ff7
b474c57fffb36916
ff3b3b3b3fc46573
fb3c4ee4fe3b576e
2a39174591ff777f
5fff74a242801877
fb341377fd577ffd
7ffc4ffc47410277
674c3b67ff3bffe6
5192777ffd5591fe
75dffff6eff77691
77ffff3b56eff7b3
7a2730872a274419
5d2a5c473b3ffff7
1777ff7ffe4cffe6
ffffffc3bfffe679
75591fd5777fd5ff
c5c47fd491ffe6a2
0fe676ee672a53b4
5dff194914919148
775de67fc4cffffe
8fc475dffff3b7b3
bff73b75b3ffa240
7fffc191ffe4c573
0474a2d5ffc474c4
d57fff4c5effa231
08573a291652afff
47b33b475dc46915
8780fd5dffd5ff3b
3fc4c3b56effd3b0
7fe674cfffff4c4b
806677ff3b4fc477
c4a274cd57ffc440
7fd5fff3b56eff74
087b3c472a47fff7
2a76effb37329157
c4780fd52a477fff
ffe67ffa24475dff
3b55a2bd3ff77b3d
ce67fd573a2ff4c6
4c5b373b67d4b374
e5d3b47ffc477196
6ff4b33b74c476ef
b3b3b3cfb36366ee
a2775dffff3b4c64
fe191919191ffe67
75b3fffffffff76e
80888fc4778073b3
e676e6a2755fe280
effe67ff6d4c57ff
774c45b3fe6fd576
fe6eff77fff77691
b3fe62a2a35b3fd5
ae19143691623473
4c6efffff772a280
ff5dffc477ff4cff
f75b373bfffc4fff
ff5b3dd576d4cfff
fe64c54c6a277fa2
7ff4c5fff6eff77f
4fff777ff77a2ff7
c4c4a2fd5efd574c
c474cd56c4c5ff75
3b4c4a2fc47674c5
7fe67fc4ff2a475d
fc3bc3ffc4fe3bc4
efff77c474c5b36e
fd54cfffd5ffd576
fffffffd5ffe4cff
5df76ef2a2fd5fff
fe2a66ec4491ffe6
2fe677fd5ff775b3
e675df7a2fd5fffb
a2ffd5ff777a277f
c3b76c2a74a27ff6
fe6fd5fff75dfff5
ffffff2a2ff4a277
74c5b374b36efe2a
b080fc47674c47ff
fe6fff74c476efff
f775de675d5c4c5f
fe3b2a2a5dfffa2f
ffd5ffd575dfffff
6082774b3fe6ffb3
d57fe672a46b3fa2
a2ff6b3ff2a5d5c4
4ff76b3fd5691753
cffffff1973a27fc
4b376ec4dffa2674
6ef77fffc4777197
7fe673a277ffb367
76a273b5c477ff77
dffc465a2ff91334
fff4cfffff2a2fe5
3b3774b3d5fff77f
dfe67ff7fff75c47
a2c4fe6fd5791fe5
e66b3c477fd5fe65
6b376efff74c5dff
6ef77fd549177fff
76ec42191ff69177
6a27ffd57fd5fe67
b3d5fd5ffe6fff3b
4b37fe6ff73b43b3
e6ff77ff72a75917
2a2fe67ff3a276ef
76efd5dffffd5fff
775dfff77a2dfd57
d56efd55dffd5791
ff76effffffd2f6e
7ff3b35dfffe64cf
7ff7ffd577fe6ff7
6eb338708777ffc4
37779177ffd5ffe6
3bffa1fd5fffff7b
77fff4b34380ff5c
a2a73b37fffb3ff7
ffffa26113551924
6775dfd5dfff76ef
af1976efff0877fe
3774b3fa253475b2
efe5d2a75d6c4ffb
efffffffff391776
e3b47ff6ed56ef76
7ff777fa24463b46
fa2ff5a2dffff4b3
ff3b377ff6efff77
c451919fd3b6c477
0fc47ffd5fe4cfff
fe5dfe64b37fc478
471977c4c56efe6f
4775db374b3df802
ff7fff776a2775dc
ffd55df76a2fd577
ff775b3cffd5fe67
fffe67b3d5fd4cff
f5dffc4ffffd576e
dff7ffd5dfd56eff
44c4a276ed5ffff5
91f9131676ed572a
fe6fff4cfd56efd4
76eff5c474c47fff
ffd57491773b6a27
d5ffffff773b5d3b
6eff73b591ff75df
c4c3b43b55c4fd57
291780df2a477ff4
fa2fe6fc475c4ec4
fff4c4a2777fe4cf
a275dff74c45dfff
76ed577ffc4fe676
7fd575c475b376b3
5611377fff7ffff7
4c57ffe672a76efd
fd5776efe676e3b7
d54cfff72a77c4c4
3ffffff77280776e
e6ff6ec474cffffb
80ff4cffff2a77ff
477ffb3fd5744a26
673bfffc4775db3c
a2fd5ff774c57fa2
b376eff2a2a27ff6
fa25432a291ffff4
576d3b57ff4cffd4
dffd572a2ffb3533
eff2a475dfffd575
3fe677fff7ffd576
d4cffe6fc46456eb
53571974cfffc4ef
777fc4fe64c4b3b3
657ff72a77a2ffd5
b3ffd5777b377fc4
fffc4ffffe5c4ff4
b37391777ff4c46e
fff75dffffa25773
fd5ffe3b56effd57
efe67fd5fff76eff
75dfff4a252475b3
f77ff2a476efe2a4
4fe3b55dc46ed57f
2b373b47c4dffffc
4c4effe5d4b3762a
fd57914228023577
807674c4b3fe677f
ff6e4c57ffe62a24
01926376efd57a27
05775dfd591d19f8
2a77ffff77d39178
f9132676effa2ff7
77fd5791ff776eff
ffd549176ec47fe6
4ffb36676efe5d5d
2a339170877574cc
5fd5ef4b37ff75d5
f3b57fc477fe6ffd
75b3ff775a2fe5df
f08129121574cfff
480777ff7fb3766f
a276ef6a2f7fffd5
fd56efd5fff4c477
76ed5ee67ff5dfff
b34576eff2a67b37
77ff5c4dfc4776ef
cffc46674c577fe6
1fffffffe676efc4
322672a3b47a2539
7ffe4c66ed56efa2
75dd5fffb3fd3fe6
475c3b33b375dc47
2234573a24c45d3b
dfffc47fffa25001
fe6ffffffffffe65
fb34363b3776ef7f
fc43bffff74c47ff
375dfff6efff77a2
ffb37773a27ff74b
cfff0874b3b3efff
3b473b6b3ef74c74
7ff4c4fffe67b3ff
c477fe5df77d2a47
42a57a2772afffff
2ff2a6ffd56c473b
efffffc47917775a
a2fd574591773b46
b33164cffff7c3b6
5c47a22a45d577ff
773a291bf1975df7
913576c4ffd19f19
ffa210376a273be1
ee6a2ffd5ee5c44c
f4b375dfe2af75c4
080fff3bf1975dff
e676ef77ffa23808
34480565a2ffd5ff
5b3fffd55d5ffa24
75dffc4fff76ef6d
ffc47193b72a77b3
c455804573b3b45d
a29177fb3ff2a57f
c4c4d5fff77f9142
c4630377c4df73b7
b34cc4ff2a33b37f
b2a73a24c4c3b776
ffff083591ff75b3
5dffd3bffff4c5ef
a2fe4cf76a2777fd
0565a276ef74c4c4
ffff2a2fc475dd58
572a3480510043bf
b37805764a2777fd
564cffe677fa2353
ffd55dfffffc4580
dc47fff7c4c5dfff
291522574cff0875
775dfc4cff73a26a
ffe675dffc4774a2
c4fffd5fd57776b3
672a54c57ff74c54
54a2777ffc4fd5fe
2a77ffd4c4cfff2a
effffd574c4ffff7
d51971976c45d5b3
27774c472a76c4ff
5b36eff6a2efff5a
b373bfff4c47ff77
43366ff74cfff3b5
fff76efff3b57fb3
4fff6eb3642545a2
d576ee4c4fd575dc
ffff6a272af1976e
b377fc4ff77a274c
74b3fffffa2774c5
74cfff76e4cffd57
6776ff7ffd577ff7
476eff6a2ffe67fe
5c47fd5791ff2a4c
0ffd5ffd577fff5d
b3ff3b5db2ae1808
d5ff77fe673bffff
c0083777ff75c47f
c45b3ffe6fe674cf
76ef773a274cf3b5
4ce67ff776ed5fd5
fe2a2fe67ffd5ee6
663b5b374cff77ff
d576e3b56d5b3591
380f80fd5fd5776e
c47ffc4fff759174
f6a23bd2af1976d4
fb3fe6fd574cffff
ffd5ffc4491fe67f
b3ff76ef74c44cff
691776efff6e4c46
a27ff77c4cf77a26
64cffe2afb351343
67b3c4c5b375df4c
b3634675dff6effe
2912255dd575d3b3
24191fc4ffc43a2a
a27680444576ef7a
3b57fff75dffff74
6421801131087767
b3ff2a47f3b37fc4
e6eff6c4c47ff777
47fd5fd5c3b4c5ff
14192773b4a2773b
e6fff3b75c473b39
377fe5d55b3c477f
2afffd5fe6a2776b
ffff7a2756a25137
673b6e6b35dfe4cf
917082776c4d5ffe
774c45a2ff74c475
fa26082771927087
5691976a2c46ef77
fd191be2fa2ff5dd
fffd5d5fe62a46ef
4c477fe6fc4fffc4
367fff6c4a2a2ffe
e676effff6916200
9172a4efe65c45df
ff4b375a2a77ff77
565dff75c474c4ff
4b3ff75c4c477fb3
7fffe6fff77a2ff7
197197a277fe5df7
3b55c475d5916327
fc4cfff3bfffb3ff
080774cffffd55df
a2a2672a77fe64a2
3b45dc479176ef72
ffffb3ff2a56eb37
77ff5dffe3bfffff
6ec44a2a2a2fc4ff
72a77fe2a5a277ff
ffa2ff4cd57fe5c4
c4b35dfb3ff7fd5d
ef4b34a27fffffe4
b3777fff76ea2776
ffb3fc44191774cf
74b377b3fb3ff5a2
f780777c4ffb3327
77fe67ff5dffffff
8077ff3b4efc472a
4b34cf1976a2effe
4cfffff4a2774a27
591534780676eff7
57fff19591775dff
5b3fffffb3ff4cfd
f73b3917fc4fc477
73b3bffffffffe4c
fc4691fd572a2791
75b3df2a4773b46e
cfffff77fff5d5d5
2480574cfa2ff4c4
a26221137ff49143
5effd3bf91380ff5
fff39132474c5dfd
74cf77ffd4cf76b3
75a2fc4572a5a275
977ffa2fd5774cff
35dffe6fff75c471
576a274cffffc4cb
57739177fff18010
ff2a76efffb3fffd
c4ef74c4c4ffd5c4
7ff2a27ffe391574
fd575dff773bfff7
6112577ff76effff
fff771977c391791
91775df2a2806677
6b374cb3791ff765
5b3fc4ffd5fff74c
a291577192791ff7
4c53b55a2fffd572
eff2a45dffb3774c
459177ffc4773b36
0ff73bffc43b3917
5c4fffc43bf19268
2777ffd5c4ffc4ff
fc477fc4512474ca
72a73b77fff74c4f
4cffff76ef777fff
8377fa2477fa2457
7fd577ff77480650
b354572a27fe62a4
ff3b6efc4ffffc4f
082777ffe4805566
fffff72a777fffc4
3b4791776ef76eff
f80347fb32375c4d
b372a276ff74c56e
377ffb37765dfff5
5a2ef2a56eff773b
91ff5913be2a2c2a
2afffff2a57ffd55
7fc4ff75dff74b2a
2fe6effff3b477b3
a375dffd565a2a2a
73b3a2ff77fe5df2
5fffd572a45dfff7
054b3ffffd5fc4fd
373b5fff6efffff8
f77a2ff6b3637806
ffa2776ef7f3b66e
677fd5fff7ff5a2b
774c5c4fa2fd5691
74cf77ffff083580
5c4efc47fffff4c5
f4c5dfff3b54cfff
6eff77fffffc180f
07676b377ff7a277
fff191bf0808e008
fc280680ff3b66b3
fe6ee67ff6e6b3cf
210434804376c477
7ff77fd572a7ffa2
c47ff3b3dfffffe6
4cffc4380fc475df
674c4c4c3b66c4fe
b374cb37773b57fe
f4cff76effffd577
775c3b75dffe4c4f
675dffffa2fc4fd5
4c57ff2a37fe67fe
ff7ffc4777ff4a2e
ffff4cffc473b3ff
3a2fa242574c4b3c
7ffe673b373b3b3b
91774cffff3b62a7
ff3bfff08fff9147
374b3777fd57577f
76b3ffd5fff2a75b
7fff776a2775dfff
2377fe6fff77fd57
376191580540f803
f4a2f3b47fff3b5b
74a2eb3b3ee677ff
7ff73b3791777ff7
ffe6ffb3fc442137
fb376a2ff73a24b3
677ff5dfc191d4cf
b577ffd591fe67fe
71976d5b3dffe673
a2fd4cfffff48056
8042473bd3fffe65
8011376efc4fffd5
b77a2fffd5fc4731
40808fe5a2ff74c3
a76effd4f2a5ffa2
a36efff4b376ee62
5467ff775dfffff2
fc4fffd576ec4680
ff73a2c476ee6c4e
370877b3dff73b37
ff4cfd577fff5915
5a2776efe3b5d5ef
fff73b45dffd5ff7
5b35a2ff2a64a291
7082791efffd572a
2a74c55dffffff08
eff3b76efc46efff
7719374cfffb3776
24a2fb3431111087
fc4fc474cf380324
63b77b36ef73b47f
fff3b44b3df191ce
3915574cfffc4fff
475dfe6ffffffe6b
c47193b75dfff913
72a76effff1974c4
ffe675dfb341472a
80775dd5791ff3bf
77d4c5a2773b5b34
4a2775d3b36a2a2a
2a77ff6d5fe4c55d
973b3b35df2a2ff7
00224674c4d5dff1
5d5fd57fe677fa21
3b3b77ff4cffd5ff
fc473bffff77ff3b
74cf773b77ff3b37
a276efe6fc4fe3b3
d6eff5d5d6c4fff7
4a2ee67ff5c4ffe5
bfc0fb3fe66eff2a
5675dfff5c44b373
fe67ff5d5ed5efc4
63b66c4fffd575df
1387774c4b3c56ee
d57fffffa2774b39
ff5b352576efc4ff
8772a75d53b4c47f
191387008777fa21
ff75c4ff5c463919
5c3a23a72a74c477
2a77b3ffd5fe67ff
7ffd577ffe67a277
fd575dffb3521037
4a26572a3691fe6f
fff5c4c77ffe67b3
776ef75d5effffff
70876effd57ff6b3
ff80fff4c3b57fd5
c460877ff4c4e4cf
77fb3776eff76eff
6ee672a44c2a2fd5
c4676ef5b3ffb377
6b37fffd5fe4cfff
6e3bfffffc476c47
fff4a25b3fff2a47
72a474c56d2a77ff
b3b3914352a67fe6
680ffffd5ffb3574
b37805235675dfb3
771973b48064776e
3677fe6efa2566ff
7ff75c3b73b38022
1775dffff3bf73b3
75de65b372a72a29
dfc477fc4fe65917
fd57fff3b37ffff5
374cf2a67b3fffff
ff5dffa239132133
fb2083770877b3f7
b4c47ff6b3fd5fff
4ff4c4b3ef2a2773
fa231474c47591fc
fffffe6fe6efd5ff
fb3675dfff77fe4c
a47ffd5ff5b3ff77
cf77ff77b3eb3772
75dffffe66efffd4
62a56ef77ffe6d2a
fe3bfffc44808033
3a2a2ff773b47691
efff4c475391ff77
75dffd5ffc4ffd56
45dc475491ffb3ff
164776eff2a44c4c
445dfa2322087739
c47c4d5c474cff91
0ff5a2774cf2a4c4
4c47ffd5fd577199
4ff6efffd56effe6
4a2fffffffe64cfc
76a2ffe65dc46237
2a36ef77fff777ff
6efffffe4cfff76c
ffe5dfe66effe3b5
fa2fe677fd5fff4c
cff0875c42a37fff
ffe19ffffe665674
fffff761972afc47
43bb37807308776e
ffc4fe591561974c
2fc4777ff2afffff
5c4a2efff91fd55a
fe3b67fc4774c2a7
6efb3774cfffe4cf
b3b0830180200347
774c4dfffe65b3b3
6ff1919191ff75b3
3b74c6efc47fb366
7fd4cf1956ed53b6
fd563471977b3ff7
73b46a2ffd57ffc4
fffa264575b3efff
5b377fc44804473b
3a2777fff77fb377
2a2a2ffffb3fc477
bfffb3280fff2a2a
2a280576efa24473
dffd5fff4c474a26
2a4d4cfffffd56b3
77f91ff4b3fe5ffe
c474cf2a2a2a37ff
ffc4774cfb3ee67f
ff774b3fffb3fd57
77ff6b3ff774c4a2
76ef7c4dff2a74a2
2e4cffc4fc4fb357
76efe67fff3b576a
fffff776ed55db37
7777ff5b3ef75b3f
7fe66ed5dfffffc4
efffffffc4772af7
575dfff77fff75b3
fe66effe66effb35
ffb3576ee67fe5df
a54b2a2a75d73b3b
f4c4fc4ff3bffff2
6d5dfd55dc45791f
66774b34b3effff7
fb358080fe662591
77ff77b3b76efe67
e676a2772a3ff719
b37fc4fe672a491f
6efd5ff7b3cf1975
2a242010367ffff7
374cf2a77ffc4fd5
cf1962a74cfffd3b
4c4916ff3b46b374
f774a2774cd4ff77
d5d4ce2a77fe3bff
fd5772a74a2fff75
ff4c5b376efa2777
313772a75d4c4eff
5a274c5d57b3fd57
ffffffff5d4c573b
7c4d4c477fb3391f
944b34a291567083
74b3b3b3b3774cf1
ffc4511476ef75b3
4775b35b3bb37fff
75dffffc4491f913
fb375a2ff7776eff
0877c4c491de3fff
4c6b3fff75dfff08
77fff76eff4cfffd
27575dc480ffffe6
5b3c4774a27ff73a
4622574c4d57ffff
5ff76eff4c56a2fc
5dfff4b377ffe675
4ce67ff4c76ea2fe
efffe2a2bf291b37
7e6b375c4fff2a46
cfffe6eff3b5fff7
ffc4ff2a56d5a274
ef72a5917fe5df77
3fe675dffffffc46
39128080776b376b
7fc4780777fe6391
3b4ff75dffb3ff77
c4ffb3fc47806336
3791ffd5eff77fff
fffffc4ff4b3cf08
ff3a2773b3b0874c
fb3c4b3cc477fe6f
c4557ff801374cff
754a2915667a2c4f
77b3b3ff5b3cffb3
4fffc467197c4eff
672a475dfd52a76c
c56b3ff6ef77fa25
75c3bffffd57fe64
e19fffffc4777fd5
73b55c4fd577691c
ff4b3dfffe65dfc4
74cffff73b491777
4c56eb3ff76e8034
b34087775b3774b3
62affffffffff77f
1919fb34454b3ffe
3cfffffc3bffffe9
fffc475df75a277b
fe674cff2a76efff
2a3a2ff3b3b3c4b3
ff77fe64c42a45d7
fc4dfd55d6fff7ff
c3bffa2673bfffff
77ff4b3de80f8eff
b375591ff3bffb37
4c52a57fe6ffffff
b3fff3b57fe677ff
7ff3bfff77fff74c
232244cffc470877
fff2afff75b377fa
a2a2804002772a77
e4c47ff74c470876
36efe63b44a2777f
2a7a2fffb3772a4b
7fe5d3b5c4ff73b7
de64c6b3fff77ff7
57fb3ff4cfff76a2
19f19133472a45dd
f491777f911574cb
74b3fe674c2a47ff
6d53ba191fe6fc47
fe674cffffff72a7
fff74c4c47fd5fe6
b2fe677ffc47674c
b3fffc3b7ff4a2ff
ffff3b7fff591ff7
7ff773b77fffd54c
ffe66effff5d5c47
73b73b74c6d53b5d
fb3775dfff2a57ff
ff76efc4fb3674cf
4ef1957fc4771977
477c4efffffe674c
3b75b33bf2a29153
23471974c44cffff
db37418764349151
fe67a2ff6efc4ff5
fe672a3b76efffff
77ff6b3e3b46ee67
4671977a2fe66916
465dfffff2a57fa2
3c1947ffb3fffa24
f6eff4b376efe66b
c4fa25149191677f
536805476ef77b3e
d5ff7fff3b3b7fb3
ffe3bfffff77ffff
147fd571935df74c
75d5c4c44cf91300
5b3b3fff2a63b4b3
fff72a47b376ed57
b3b75c4ff91ff4c5
372919191ff3bf74
ffd3b193b76c4c5b
d57591574cf2a35d
00366efd574c46d5
4c480777fd5fb352
5a272a62a73bf197
c4a26efd55a2a2a7
4cf1956ed5772a74
2a74c47ff3b3b591
d5ffffffc4754a2a
77ff4b3c472a77ff
a272a37fd573bf19
57ffc4c3a24cf193
775df1947fc4773b
4ff75b3a25465187
4c43b391774cfffc
3772a377fff5c4ff
5b37fc4fe5fffffb
3773b3b3dc472a5d
9122577fe6ef4c4b
c472a491fd4c4752
b37fe580576b3ff4
36ed5f3b34cf2a74
3fff3b373b52a74b
ffc45567fc4ff76b
7ffc448042101335
6eff7a2776efa267
ff77b3c475de63b3
5de66efff76d3b77
d5fe69152491ff77
fff73b37fd5777ff
3b37fc4fe65c4eff
a5a2772aa2fe672a
f5dff774b376b3c2
eff77fff77ff5a2f
3574b380573b4fc4
cc4fff2a2ff4cc45
b7a2ff791ff5de64
7ff774cffc476ec3
4cfffe6effffffe6
f4cffff5c476ef7c
755a2fe64a25577f
a291676efd565280
52a37fff72a77ff2
1fe659177ffd5d2a
b37fffd4ce672a29
f5de66efe64c65d5
dd572a4691ffd4cf
767fc473b3791775
76effff2a73a2193
f5a2653691e6ffff
d5776effd5fe67ff
ff7fd5774a2775df
ffe67fa2202675c4
75dfb3ff5d5dffff
3a2774a277ff3916
fffb36458080673b
28054574cfff7a2d
ff77ff73bffffe2a
f3b6fffffffff5df
63b37ff6ef75db3f
6c4c73b77ff77ffe
74c5c475d3b4fd57
7fd57774cfffe62a
dfffc473b44cf195
d5dff775b3c4dfe5
fff74c44b3480777
b5ff74b37fc4fc4f
ff5b3ff73b5b3ff3
7fe674cf19191977
fe675de718774c47
a75a275dfe3b56ef
253291ff76efd5d2
cff77b3cf6b377fa
d5523634916574b3
5c477ff74b3ffd5f
f3b44c53b6ec47ff
ffe72ac0fd577fff
4cfff2a27fc477ff
6efa2ffc4ffb3447
7ffe64b373b4a277
fe66ef77fc4ff3b5
74cfffffc4fffe67
f4c56b3a2775dfd5
3b373b47c4fe6c4f
ff75b3c4ffa24247
fff7ff3a2777fd5f
ffffffa276efff77
ff1973a274c4cfff
b2a2ff591677fd5d
3bfc4dfff2a476ef
fd5fff3b3a275dfe
c4c2a75dfffa2c4d
c4c4b35a2b3df4c5
fffc4c4cff72a76e
fd2a19191fe674cf
228021376efd574c
6e2a56efe66efe2a
e64cc19191967ff7
b67fd573b1976eff
8776ee677a274b33
e3b1977fe6719270
cffc4776ef74c4ff
5ffc4ffff3b5b374
0543087773bffffd
77a2fb37fe67ff48
80f80ff75b3ff7b3
76efe676efb3fa24
47ff74ca243576a2
77ff5dffffff5d2a
574cff77a2ffc4ff
b374c5efff73bffd
4cfe67fff3b473b5
efff75dd2a2a4a27
7b3fc46ef3b477b3
cfffd577fa2fd5ff
f4c64cffffffd574
cff73b47ffe64b3f
75b377a2fd4cffd4
41576c4fff7c4dd5
2475dfe2a572a491
191926a2a276eb34
7fe65580ff719159
ff3b47ff3b575de6
fd5776ef3b377fd5
77a273b2a47ffc47
1ff77fff80408fff
8777ff772a4c4779
77fb3ff6d5d2a340
43374cffff72a3b3
f76eb372a2a26222
fe65b376effffb3f
6ffe6fe59163677f
efd55d5a2791fffe
b34a2ff73b391776
5fff7b3dfff4c4f3
ff4c473bf2a2fffd
72a27fd4fa244677
c46efc477ff75d4c
fe6ec3b3cfffc474
6efb3674b34b3fff
739174c2a77fb3fe
4a2730804691ffe6
c47805804477fe67
a2a2ff4cffd4cfff
4c45dffd52a24cf2
fffc473b3a27194c
76ef74b3a277fb3f
4b372a57ff6b3fe6
577fa2574c4ef73b
c4773b477ffe672a
fe491357318777ff
b3b3b3a2fa253567
3b47ffb374491773
6e91673b3b391577
a275dffe64cfffe6
fb2ffffff77fff77
5dffd5ffffffffff
72ae191fc4532267
7fe677fd574c4b37
474cf77fff4c5b37
fa2564c4dffd5ffc
d4c47fe676ec4777
ffe2affa1fe6ff75
9f08b0ff76efffff
cf2a44cfffffffb1
c4fc4fe674cfffc4
45dfffb375de5dff
b3777fff7a2d573b
471973b46c4a2dff
7ff73a291a2ffa25
c4ffd5d5ffa2fff7
791ff773b37197b3
cffc476eff77ffd5
3776ed57a2ef4c44
64cffd56b3ff76eb
b3efff7c4dfd5916
b391f91444580ff6
f1976eff77ffe3b3
4208772a66effc19
3b472a74b3b3b380
a377fc4fd5680567
f76efd4cfffffe62
77ffe4c4fc4fe6ff
3591ff3b7b377fe6
b45b37fb32324917
773a26ed57562a53
fd5ff691653a2fc4
fe66effb3d5dff77
fd5ffa2ff4cfffa2
ff77ffe649171977
6c4c473b37ff4cff
00253a2ff77fffe6
2ffc475dffe08080
32474b375d5dc47a
574ca2ff2a291480
2a2bffe6ff3b47fd
f75dfffd55dfffff
4c47ff3a2774cfff
08fa2ffff5b3fffe
73b55dfc46532804
b376ed57fe480223
d3b373bffd577ff6
75df380334575dff
6916544a2a2a2805
c2a6c4c477fe5c3b
c4cfffff4b377ff4
fffffb35677ff6c4
a24354cf7591773b
5fe6ffffb3ff6c4f
b3776ef4c4ff3b4d
fffffe65dd57ff6e
a27917447fffb3ff
72a77ffc43a25475
5dffffc4ffc191ef
f74b36effc4357ff
2a36efff5dc4775d
dffff76ee6d4ce2a
44cf8072a66e3b55
fffff74b36eff72a
773bfffa2fd5773b
eff804477fe677ff
a2777fc474c54b36
cfc47ff5d5b37ff4
b3dfffc4fb350074
4b3773b4d5fa2776
c4fffa2633b3b3ff
1ff74c43b44c46ef
3253bfffff75de39
1ffffffd57fc4fb3
8022570876c4fd49
b36672a2a2a2a2a2
3b67fc474791ff4c
b3ff75c4fc4fe6ff
87774cffffd5ffff
c3b72a47ffa23331
b47fe6fd5fe67ff4
fd3b3df75a291773
e6539180680fffff
a54c44c5c473b37f
057569177fd5fff2
ffc4fff2a5c19378
a211474cf77b3fe6
45dffd2a291fe6ff
c4b374c45a2cff4c
5dff75c4d6ffd574
e67ffc4ff77fff77
6effc47674cffa2f
fffe6780776ed3b5
08ff4c4fffc4773b
b3771977ffc45380
7fd57b3efc4fe675
fc4ffe67fe6776ef
73b7b375dd56efff
2917fc4101275dff
fc453287773b5c47
a2ff4c577fff74c4
46b3efff6b3ff3b4
619f080ff3b54c6c
efff77a2ffb2fb35
2ff391675dffe6d5
b5a2fc4ff6eff7fa
e2afa2608ff3b4c3
fb3ffa257193791f
57fe5d5fc4fffd5e
7b3ffffd576efffd
2fffe6c4b3de65c4
fa080fd5fc4ffd2a
2a26777fe6ff73bf
fc471975a2fc43be
ffffff2a77fe4cff
d575dffffe5dfc4f
76efff71936a2a2f
380680655a2775b3
fffffff77c4effd5
b3ffd4c3a25b375d
eff73b76a2ffb3ff
6d5a2ffff76b3c66
5df77fe67d3b5c47
75dffa2302477ff7
977fe6fffd5ffc47
6ed575dd57ff74c1
373b47a2773b5df7
fffe66effffd3b3b
3777ffd57fe3b5c4
fffe67fffffb3b3b
837ff776effffd4c
49191923b4fb3760
ff7a2776effffd55
ffe675dfffd575df
ff72a74c47fc4fe6
42a219163208776e
d5b3e5dfe6e3bffc
fd3b37ffe6fd5775
fb3776d4cfc4777f
3fffc3b3d5dd577f
252473b375a2ff5b
47fa24674b34cf2a
3a2ff7ffe5dd574c
75df74c75b3fe66b
fe087591ffe59167
b3774b377ff3b47f
dffd52a349174cff
4cffff77fffc4fe5
5df3b3ffffff77fd
fd571955c491ffd5
569152474cffe2af
4c47ff76b3b373b4
d5e5dffc4efff2a7
fc476ef3b43b56ef
44c4f3b54cffffff
73b5b37ff73b3719
3b5ff4c291308167
e08080980ff777ff
fe62a2408080fd08
4eff3b45d5b3d5ef
791fd571976a275c
fd4cfffffffe5dc4
2a75b2a75a2dffff
77ffd575dfa23237
3ff7ffd4c4c5ffff
80674cfb3bfffc3b
fd5ff75c46efffe6
773b373b476effb3
d5effe65b373b4a2
f73b4c55dffff2a4
210167fe67572aff
4fffffa2577fb332
4fffa251373bfffc
ffffe191287767fc
b4b3fe67fc4772af
243192a2a377ff73
4cfb36577fd5fb34
75dfffc472a56a27
7ffe5dff3b54c4b3
91219191577ff3b5
fe4c6fff4c47fff2
5575dff74b375dff
dffc3bf19f192691
5ff2a5b3ff4cffd5
37642a2a29191ffd
fffffe6fd575dffb
3b4c4c55dffffd5d
77fff7b373bffd57
1973b77fc4719f19
b3637ff3bfffff3b
a47ffe2a7180877f
a2fff74b35a2c3b2
63bfffc2a2c4c476
bfff76c4b3745916
1708c4fd5ffe6fe3
efffffffa2313319
279154655a2ff7a2
4cffffff3b4c4719
6c4eff3b574cfffd
6effd50827391315
55dffe2af2912247
77ffc4ffff3b372a
4b37fd56673a2917
477a2777fb374c4c
5ff74c63b37fff5c
377ffd5fff76effd
fffd3b65b3fe676b
c472a5d54b377a2d
dff3b476eff4c57f
77ffc4fffa242355
7fe5fffe674a2fd5
d5efff3b56e5a277
fc4ffe6ffa1fe66e
d57ff6e6b3ff76ef
ffff5d1977b376ef
fff5b3ffff4c45df
fc808fb37fe64a2f
374cfffe65b3772a
76efb3575dfe672a
80ff77ffb3580fd5
63b54a2e1944ca26
d5775d5efff75dfe
ffe4cffffffa2fff
3ffffc44ce67ff77
ffd4cfff5a2fe65b
5ef73b74c46d5dff
391636a2fe64cffd
800276effffffe67
dffb3ffffd55dfff
d57fff6eff77fff5
75c2a74c45dfffff
791775dfe64cffff
7ffd575dff77fe67
7fff77ffa2fe63b3
72a37fffff2a42a4
77fc4777fe5d5b37
bffc477ff4b35691
d5fff77c4dffe4c3
c4efe6914572a67f
791775dd55d5c4c4
3efc4fe677ff4b37
4cc4fffffc4ff77b
76effe5dfe591767
5d5ffe65d6effd57
3b3a2ffb3777fe67
fff77fd573b472a7
7ff6eff77b3b3777
ffb3677ff5c4fe67
377fe662912375df
b64c47ff5dff4a2b
c4776efe67ff7773
bf0874c74c5b3fff
2a719180776ed573
affe677d3b391ff7
263b37774b3b3ff2
676ef77fb3520800
c4fc4522573b3fb3
c4ed576ef77ffb3f
c4ff5691ff76b36e
9fb391776ef75dff
e6ffb3776ee65df1
76ef91102243491f
5d4cfffd55dff4a2
82775d2a75dfa257
591ffd57fff4a270
7ff77ffe6d5eff76
4b377fff3b5ffd57
76b3b39191801257
77ffc44cf2a280ff
76effff7fc4655df
3ffffc480576efff
fa019ff5c4ff4c3b
5c4ffe677fe3b56e
77ffd5d5dfc46ef7
a2fe677fd5619475
69166719777ffc2a
c47fff4cf77ff3b3
7087776ec45df76e
777fa2577ff75087
08ee66efd5618708
4c474c4cffffc808
6c4dffe66efffd4c
72a77fff7fff2a77
ff5dffff2a44cf2a
777ff2a3ffe62917
7ff3bfffffe6fb36
3bfffd5fe3bfffe6
7a2a72a74c4c77fe
fe3ba25544a2a2a3
2a77b3ffff3b477f
4477fc4de65db3ff
101474cffff3b491
a27575df76effb34
b3ffffd5c4dffff6
56efa2ff5b3efff5
fd57ffffff776efd
ffd573b56effff5d
7ff4b3774a2fe4cf
ff5d4c47fe6ef3b3
ffffe4c4cf75c4b3
fff74c76a2fff4cf
fa2fe3bfffe64cc4
fc4fe6ff3b46efa2
2a57a2775a2fffb3
666a2774c4ffb377
5d5b3fffa2b3cffe
75c46effe675dffe
fb3310102576eb37
6eff4cffff2a77b3
d3803476b3ff73b7
0ff1974b377fd5ff
e4c5e2a35b3ffc28
74cfffff4c46ef76
3ffb2ab2fc468044
62af1977b377ff4b
fffff19574cb3791
c4fd5fffff77c4cf
a2dfb3ff5a2ff6ef
5dff6a273b37ff77
ffd57fd5fe677fc4
45db3380580ff3b4
ff7fc4766916772a
c4efb3563491777f
26677fb3ff4c64c6
71974c54b3775c4a
fffff3b3fc439119
6efd56b3ff4c4c5e
4cfffffff491fe67
7fd575dff2a65b3d
5b3e3b56efff6b37
e3b4cffff73b3b7f
f76ed573b1937fff
52a26572a37fb37f
d5ff77ff5dff91fd
efff77a2fd4cf77f
ffd573bf77c4c4e6
a74c3b77fffc4777
74c5effd5fffe4c2
dfff8080806573a2
d574a2ff774c55d5
fd54c477fd574a2f
a474cffd5774cfff
2fd3be2a57791772
2fffd5fff7ff776a
dff1977fffc4fd2a
5dfffd4cfffc4ff5
b377539163576efd
ff7b375dfe63a25d
c4dffa2bf1967fff
c4fd4cfff4c44c66
7c4cf75a27fff7ff
fa2ffb3ff2afffe6
6ee6b3fff6b3a2bf
f73b6c4c45dff3b3
74cffc477ff777ff
ff73b47fff777fe6
776eff5dffb3674c
1276eff491777fc4
b377ff7fc4fb3f91
36efffc47fd3bd55
44cc474c5b374c5b
7ff5b36e6c477b3c
57197b3772a2ffd5
b3fffe3bffff5915
fb3391fe5d2a65d5
776d3b6c4d5effb3
f76d4cffc4cfffd5
b3a27ff2a77fc4ff
80115719774cffd3
4b3ef73b47ffd55f
d577917708179177
fb3bc4b3773b477f
4cffb3c4c5d5c4cf
ffe4cfffffffb377
432277fe3bfff3b4
b47ff2a354a20826
1fff1977ff72a4c3
74cffc474cffd579
277fe4cffff4c5b3
73bf77ff773b574a
2a5b371971927917
2a27ff5a2fff4a27
75dffc3b67ff76ef
e672a47fe4cc4757
474c4dfffa2ff7ff
4cfffffffdcdd56c
dfb3fd5776effe5d
fb3fe65dfffd5775
575dffffc464cfff
e6ffe6777fff4c5d
f776efff2a47ffff
25c4fffe5dfff77f
ffffffd40806373a
27229142474cf74c
ffd3913357ff3b3a
7fc46557ff2a6a2f
f77fff75c4fffc47
4c5d4c74cffff77f
3fff3b7c3b5c4c4c
919180ff4c4df76b
c4774c5b374cfb33
772a75b37fb3467f
f5c477ff774a2fc4
4cffffffb37fd57f
1ff77fd573b44c7f
74a2e6b3ff72a279
fc4674c476c4ce2a
f74c477fc4dfffff
5da2633776a2ec4f
2d5efb322577ffe6
59163476a2c74a2a
c4c5a276b3fff3a2
b3574c47ff6ef5c4
672a2a2affffffff
fa2ff7fd5d3bfffe
411377fe67fe66ef
37fb3564cff5dfa2
fd3a2ffff1977f3b
fe671946e6efd5ef
5b3ff3b575df76a2
c4ff77ffe66effff
67fe5d4b373a277f
ffa244530876effe
fd5fffd53b4c65d5
5dfd57fe6ff75a2f
7ff5d3b47ffc47ff
477fe5915576eff7
efc2afa80f8bf76c
77fd577ff5a26676
63b5c4d5b3fe6fff
74c47fe65dfffffe
b3ef191df75dffff
ffe676ed5eff74c6
13575dc47fd5ffff
a26ef74cffd191f9
7b3be3b2a2fe66ef
b391533577ff72a7
fc47ff776a2774c3
ffc472a77fd574cf
b475dffe4cc4ff7f
a2fc4fe6fc4fe673
274cf2a74c44c474
d3b477ff3b7fff5a
ff6efb3775dfc475
4fe4c471977fe5df
ffc4ff5dffa2fffc
a27fe4c4fd5ff4cf
5df5dfffb3580543
efffff391776effd
fd5fe673bfffd576
808019fd571975b3
087772a76effe651
f76efffd576e4b35
70875c474c47c4df
44621976ef8073bf
9176efd2a2a08080
6efd5d573b472a45
a2280287776effc4
77ffc449169174cf
a25d5eff76efffff
cffd55dfffc4ff74
e677fff2a2a26564
72a5fffc4fd5791f
5c4b3fd574cfffd5
ff3b74a2c3bfffd5
37ffe6ef780676ef
2a291ffe6ffe6d4b
677ff75dfffe672a
b55b373b55c47ffe
7591774cffe6fff3
13143bffa25567ff
56476eff77fe6429
e4c477fc4ffd57fd
5213777ff6c4ffff
c47ff75b3dffffc4
571974b34a260874
30877691fe3b3915
fff6b3777fe6ffb3
27fc4fc453187777
5dffc4521362a54a
c4d6effff4c4c4fe
e66efc2a775df7ff
ff3b3a2774b376ef
3fffe6efd4cfc3bf
65c4fc4fe64c477b
7fb3680f80ff5dfe
77fd5764a23bf197
a2774c5c4dffffc4
44187773b375b373
c75a2805476efa23
a273bf1977fff194
d55dfffffe6fe676
b36efc477b3ee6ff
3b6b377ff3b3ff73
d5771972a3b46b3b
fd5fc4c47ff3bfff
74cffc46577ff5a2
c4effffffe66eb37
1777ffd554917775
b372ab2ff1932808
3bff911377fff5b3
dfff3b45c4d5dfff
430827673b54cd55
ffc4777ff2a377fc
7fc47fffa23475df
355de5dffffa2446
b352280fe677fa25
5dfc4777ff75d5ef
b321214673b377ff
ffe67b377fd5fd5f
fd3b4539143573bf
3b3bffb3772a36ef
376ef76efff4cffe
a6e6eff77fff4803
58075dfa25776ef2
57f3b45dffffa262
74cfd55dfe67ff3b
7ff7ff4b376efb37
c4c4c476ee65de67
b73b76effb3fff76
7fe4c3b4c475df73
bc2fffe67ff7ffc4
7fd575dfd572a473
fd4cffff4c46eff7
2ff3b3fff4a2775d
774c46c4efd5776a
d55c491564cffe67
4773bf2a2a2dfff5
b3776eff2a74cffc
c472a77ff9122474
b47ff7c474a2c474
3677ff2a45d5b373
3df76efff77fd5fb
2fc453475dff4c6b
2a2a2fe6775dfffa
c47fd4cfc46eb367
d5fffffe6ff2a474
46a274cffd575dff
7ff7fc47ff5d573b
f77ffe191fff3b37
a476eff77b3efc2a
77fc472a49152572
474c5d59172a36ef
fd5fffb353474c6c
807775dfe3b72a77
c4ff76efff2a2737
b37791fe67fff77f
7f912371977fff77
c77d3b47ffc4fff7
5ff4b35db3771974
8fffc472a36ec4fd
c4fff3b6c4effff0
054577ff775c477f
b3d6effd56806358
77ff4b3772a77ff7
b3770876ef77ffc4
20376ee6efa24473
5dfffe2a75d5ff91
ff2a47fff3b3b377
d5fb3672a76ef75d
108773b4a23a27ff
91ffd5ffd280ff19
564cf76a274cffb1
7ffc4ff774c57fb3
775c4fe5d3b75c47
2777fe67ffd555a2
74c45dffffffe67a
a22577ff77fff719
e65b3ffd5ffff74c
74cd4fff5dffffff
effff6efb374cc47
37ffc4ff480672a6
3bfffb3fe65dd57b
53a26916772a47ff
5dff2a2a2a2a2917
ff5dfffffc4ff6ed
5dfc46591b3776a2
4b3df7e3b77c4efd
57fb3576ef802367
03673b73b32a773b
3b476ed554a29140
3ffc4673bfe6fd57
b36ef77fff76effb
5a2a2c4ffc4772a3
7fa2619374208177
d5ff77fffc4ffd57
fb3ff4cffffe391f
fffe6effd57d5dff
effc46108777ffc4
b3bf74b377a2ff76
777ff4c46efb3775
f2a76b3b77c4efc4
2dfd5fe62a2a37ff
4ffc473bf191675a
791fe6ff5d3b473b
e67fd5ffe63b4491
efd573b55d1976ef
c4fc4fe66ef76b36
b3777a2773b3e4c5
fff76a2ffffffc4f
3b47ff3b56b3e6c4
9080875dc2ff2a67
b5d7fb3772a4efa1
f73b46efffe4c473
57ffffff7fff5a2e
4ce2a2a2773b66ed
36efff77fe5dffc4
d2a76efffffff74b
ffffd577ff3bffff
fffc3ffc464575df
480fc4fd4c3bffd4
1fe667912a47fd55
ffd56efffe63bc29
bb3fff4cffe67191
e5d5dc465a2fffd3
dffff75d5fff77ff
7b2a674a272a4c45
374b37fc476eff77
ff74cfff73b67d3b
322673be2a2a2a27
13917916287767fb
ff77ff3b476ec439
fffd577ff6b375df
7fa25674c5ffd5ff
d5c47691771953b5
3bffff72a2a24577
76efd565805472a4
c2a77fd5fffe67ff
5916674cffd5dff4
7fff76c4c7fffd56
ffffffd577fc4ff7
80302774c47fffb3
fe5dfff73bfffb32
fe6fff6eff775dff
fb3464cc4622476e
ed5fe4c57ffc191f
780576efe672a276
6effff77f3b35dc4
375de67ff6c476ef
dfffffffffff774b
75dd57ff6eb37675
c46efb3ffffa1ff7
d5effd56b3fe4cff
fffd55a2cf0855c4
4a2f5dfff73b55df
803272a27fc4fe67
de64cffff3a2608f
2a46eff72a43b775
fd3bfffb3ff75a27
04674c4df77a2777
5dfe191fffd3be28
2fa24374cffc4ffe
fffc47804672a42a
a77d3b5dffc45dff
77fc4ffffb3fff72
ff2a53b43a259166
5774cd57fff75b37
64cffffffe2afffd
f6ee6eff7a2efffe
e67fe673bfffe6ef
ffffd5591803474c
914375df2a2fe64c
fe6ff49152108776
75dd56efe391a191
a2ff6efd280fd4ff
6775dfffc44a25a2
fb3ff6ef3b719191
791567fe677ff4cf
e4cffffa2774c4a2
f7b376efd575dfff
eff4cfffd5fc45df
fd54917776ef7b36
effffb352274c4ef
effe66a2ffb3ff76
3b37fd3bc3ff77a2
fc4fffe3b3a2ffff
c57a2fe675df3a2f
a252577fc477ff74
e4cff77fffd55df3
ff772a7fffc4fd5f
0208752676b3b37f
e6691776ef3b5728
6efc43b19291777f
e6ff4cffd5569177
ff77a2c475dffd5f
480464c4a2774cff
474cff913366ed57
927a2fd5fe66effc
2a44c477fe63b571
ff75d4cfffff3a2a
1475dff772a37fd5
19191ff4cfffb351
4c4c475db3491919
3b53b374b373a277
2a291575df76a277
877ffff6c4c47ffe
fd57fc4fff4a2770
d5ff75b39175dfc4
37fd5fe6777fb3ff
5a2773b1947fb331
80665b377fb3675d
4ffe673b45b3fff6
ffe65da27576ee5c
6e5d5b375df2a57f
fffc4ff7c4cf73b7
c4c57ffffa2465df
574c4fc4ffd5eff4
2ffff3a27fff4cfd
ffb3ff4c477fff6a
dfffc4fc4676ec4f
224319291ff4ce65
77fffff3b73b47fa
f4cffd57fe3bffff
fd576effb37ff77f
ffb3fd5f74b2a77f
ee67fb3fd56c4eff
5d4b3777fff75b36
b3c3bffffffa2347
3bfffe6ffd576ed4
373a276efd579177
08003472a34cf74b
776eff76d3a273b1
776fb3187775d5a2
ff191fe4c5b37087
73bffe4cffffffc4
791fff5dd53b3791
91773bfffb37ffd5
773b3c4d5fc46765
4cfffe5d5efff6a2
ef76ed54c62a73b3
fffffd5fc4777ff6
576efd575dff3b57
14412802271977fd
effb377fd5791419
fd57b3fd577194a2
775c4c5d5ff3b4ff
4b3fc4777fff3b37
5771919199119177
7ff76ee675dffffd
0806774cfffc3b37
a2644719f8087110
476c4b373bfd919f
fffff4cfffff2802
5b374cffff5d5b3d
5dffc477ff5b3fe6
640875b3ff76b3fe
2a36ef77d4c577fe
5b3772a45d6e6b37
fffffd5e3bff7fff
4ff4c4ed56ed575d
5e3bfff6a274cffc
f4c3bfffd574cffd
6effffffd5fffc4f
ffe67ffc3bfffff7
77fd5fe6fe6efe3b
f77ffe5df77b3917
4c4effff3b64c6ef
e6ff77a2efff2a5e
effffc43a291567f
474674c4ffffff76
fe677fd5673bc3fc
776efe6ffd591591
191776b3c4ffb3ff
55d4c56efffffd57
ffb3773bff72a74c
d5fd5ff3a2773bff
c5effc42ae08080f
4fffe63b56ea2664
a2691672a491776c
3c574cf291e674c2
fffffc3bb3ff75db
77fff3b39131374c
74cffd57ff3bffff
fb3ff772a7ffffd5
4791dffd5ffc4557
fc4fe5dfe65dfffc
ffc46472a76d5eff
66ef4b373bfc3b47
805002474cf77c2a
7fe677ff77fc4755
5777ffe677fc4ff7
e5b3522475c4fffd
a44b3b73b34cffff
fd576e674c5b3772
0380fe67fe6fff6e
77fd57fa21016448
75dff3b372a375df
f914375df2afffc4
3b57ffb353361947
e67ff3a2775df5b3
6effe67ff2a36eff
fd577c4efa240037
4fd5ffff4c43bd2f
a2df76efffd3bffc
676effd5ffe5c455
f75dffff7b37ff77
b3fe6fd5fe67fd5d
082775df75c4fff3
fffff3bffd532805
f6ed5efc4770875d
cfffff7ffb34366e
cfffffffe674c474
45de676efd5ff5d4
c476ed574c4b373b
cff4c47fc47ff5df
3b3ffd56ed577ff4
3b47fff3b6b377ff
f3b577ff7ffc4557
e6559180575dc47f
c47ff3bffb35591f
9129191fd5fd4c6e
f77ff5c4fd571971
69176b3ef77ffd5f
fd71973a27ff5c46
54c4c54c577ffd5f
4691675dffff3b5d
e67ff77fd576effc
75dd56691fe6fe6f
776ec47774b3b391
2a37c4cfff77b3a2
6ff3b3ff4a241147
6ed57ff3b3777ffe
75d4c4ff4c4ffd57
a3b74cffff7a2fe6
f791774c4c491742
91af77fffe5dfd5f
5777fd54a280fe67
fffe62a56d5a27fd
7ff7775df77fff77
a7c4fe67ffd573b4
91ff75a2ffd5dfe2
5c4c475d5b3ff775
776eff2a37fa2ff7
7ff777fd577ffb36
b3fffff719ffb377
76eff5b374591ff5
80ad2a2a77fe5dff
777fffd54b352915
5b3fc47917677fc4
d5ffe62a77fff197
77fd4cfffd572a2f
fffe6fe6fffe64c4
fe4c4c4c4a26776e
80ff2a77fb36677f
7916101573a2ffb0
f74b3a2780fc4344
fb3fff6a2776fb3f
55df77fe4c5dffff
4b374c5c44a2fa24
ffe5dfc4ff77fff7
fd577fd3b3b54c6e
b74c7f4a2f4b3eff
a2777d3b63be1973
c4764cfff4c4c477
ffc4774c3b57c4ff
e5d57a27675de3bf
b3200472a77fd57f
470873b49164367f
7fb3211211100805
92a2a2ffffe6efd5
a2591af197739171
22919e080f4b374c
cfffffe67ff59155
ffffc4491fc47774
3ff77b3fc4fe65df
3bfff77ffd5773bd
dfa2580ff3b3a266
ffe677ff77a2ff75
f6c4dfd577ffe65d
73bf087a2750877f
73bb3fe676eff5d5
2654b37ffe3b4b37
b77ffff1977fff6a
3bfff76ef74c4c43
d57fe4c47ff2a377
ff90ff74c45dfd5f
cfc477ffc4ff776e
7a2bc3fe19213774
c4a277fd4c2affd5
fd5fd5ffc4fc4674
fc4fffd5773b6c4f
a2fb31273b3ff77f
476effd2a5771955
5dffe5dfc4738032
75de6d2a47fd5fe6
fff6b374cfffd576
74c4c47ff6a2776e
5dfffffd5ffd4c47
77fc47776ee3b74c
ff775dd549152719
3fd5754a291ff3bf
ff4c480774a273bc
c4529777fb343577
4fff77fe391773b4
791ffff49142362a
7ffe66d3b37fc475
77ff4b3d5dfffe67
4cfff75c4c476eff
b6b32a44c475dffe
fe4cff73b7a2ff73
475dffe6ef7fff6e
75c49173b46efa25
ffffa23574a273b3
cffffff73b77d4cf
ffffd575de677fe4
30873b3b3cffe66e
191951975c473916
f7b375dfe64ca2fe
65b3b74c5a2fd5ff
f74c5c46ee67fd57
a3b3b55b3fc4ffff
73bfffff75d4c472
fc475dffffe67303
ffe62a57fc477fff
91ff3b56ec4c476e
1763187743919191
dd56b3ff76efff39
e5d2a2a2ff4c4ff5
691ff5d5efff5dff
4cffffff74c4ffc4
f77b3ffe5c4ffa2f
79176eb3567ff76e
d5dfff59154672a3
fffd5777ffd5d575
7fffd5ffd541252a
b374cffffff3b2a7
c4b3ff777ffc4ff3
80f8040157fe5dc4
3b67fe65dfc42806
47ff76ee63bffc47
f77680675dfffe4c
776efffffffff77f
b2ad591776b3fb36
4c77ffffc477ff74
effe6c4741877719
f3b6d5effb3776b3
180774a2fff5a2ff
2a71975b3ffb3433
b4c5b3fc45775dc4
5df3b47691680773
c4777ffe66eb3657
7453b472a45a2fff
491553b344913082
ff4cfe67b3fffd4c
c5fc4777fffff3a2
391777ff491774b3
f75dfffffffe672a
ffb3a2fc4fffd5ff
4fc4fd57ffe674c5
fffe67fe676ef76c
7ff3912976a2cfff
7a25dfff791777ff
4806766a2fe6fff7
46eb352373b19180
32113354477fff3b
f74c4c46c1916804
38038033462a6a2f
5de675dffffff2a2
a76c476eff75b377
a2fc4fff74c71972
fffffff3b6c473b4
3b3fff77fd4cf76e
4773b6b36b377fff
fff75d2a37ffe6fc
ff76ed55dffff75d
4effffc4ff4cfd5f
6b3fd5ffffd5776c
19eb2affffe64c4c
4639180f8088080d
2774cf2a2ff76e3b
fffd575dfffffffa
6d3b77fb377196d5
1777ff777fe67087
74c475df77ffc469
776ef75297752917
1bf080877ffff4a2
691674c3b47fd579
5ffffffe19152155
a275dfff74cffffd
080ff7719377ff74
471945b373be2918
2a2ff77b3cffd5fc
2fd577ff773bfffe
b3fffffffb3ff77a
571974c5b372a54c
f1977ffd53a2a2fd
a74c54b3a2ff77ff
fc4666ef73b7c472
5dfc477fb3ffff4c
7b3b391fd5fd5ff7
77ffd5ffffe67197
ffb34142af8073b3
a2776efd49174cff
4b3fc4ff77fff3b3
4c576eb3775dfe67
fe671977ff3b3fff
77ff3b6ff76a2ff7
5c43b3ff76ef73a2
4774c3b368080ff7
4b37ff6ec4ff77fc
d577ff5c4ffe5df7
77b3b3b391ff76ef
b3c4777ffd5effff
6b3dff75d5effff7
fd5ee67591775df7
fc4fd573b3fd5777
f2a53b475b3d65df
0fe664780fc4291f
b377ff7ffe653918
35d5c4a2777fff75
f4c64b3d5efffffb
b475de67ffc4fd5f
4c47fd5fe66efff3
2ffb37805474cff7
665dfff3b53a24cc
5fff5d5efa2564a2
f4c5d6d4c476a2fd
1977ffb37777fd5f
1774a2ff5d5efffc
b3775dfffff4cc49
fc477ff766a274cf
3b3b3776a2775dff
fd5ffc475dffa267
3b4ffc475b34a2a2
2ff773a2a2dffd57
64c6effd3b4ce65a
748075c4c4c474ce
4b373bffd3bfffd5
7ffd54cf73b4a2ff
2775dfffa2410367
19276efc4cf1957a
d579175380800157
91ff75d6efb3574c
efff4c474a27fff6
ec45803267fd5776
c5c4ffc4391fe676
fffc4fff7fe6c4d4
fb35275dffd57fff
47773b376ee65dff
2fd57fd5fff75dfc
fe6fc4777fc4773a
fff73b45d5b3fc47
6ec4772a3fd5ffff
fe66effe6776ed57
74cffe64c4c4c77f
38080ffa2677fc47
fd54c45dffd4cfa2
6eff4b3fff4b3d5d
208272371974c4d5
2776effc43800825
1972a37ff4b3774a
3b59177fd5773b37
76effe5dffff3b47
a291ff6e3b77ffff
bf2a2b3b3ee3b193
fc45777fff74b373
fff7ffe5dffb3391
76b3fd577ffc4777
401672a3b3d4cb37
fd577b3d5d5dffa2
fe67a2fff2a76eff
774cffc47fe3bfff
fff74916677ff6a2
4fb352575db3776e
162546a273bf191c
d5fffff719719108
ed5775a2cf1977ff
b376efb3fd5ffe66
fc4fe6772a37ff74
5fe6c4fff75c4dff
64b35b3ffd5fc4fd
74cffc4ff4c474ce
ffe5dfa2774a2fc4
a273b34c577ffd5f
fff774c4c4fd5777
35db19f084c4b377
f2a2bf77ffd5df19
2a27082774cd574c
4a2ec4ff49140055
ffe6791773bffff7
c674c4e5d5c46eff
a75c4ffd577ff4c4
574a2ff4c2a77fc2
670877a2ffd4cffd
2a4c5d6b3fc4fb34
54b3b73b491767ff
fe6d3b57fe669146
6ff72a77ffb3ff77
af0877c3b5b3fffe
a2fa2ff808dfd572
fffd57ff4cfffe66
ffff2a74c4c44cff
162375de66efc47f
3bffc4ff39154469
fffe67ffc45367ff
77ff7ffc4df2a76e
ffc4791ff3b477ff
b35dfe3b475df77f
d3b73b76d5ffe3b6
7ff773b47ffc4fe5
a2680d5de67ff3a2
1528771977fe66ef
31475dfff3bfff49
75b3fc477ff7fb35
ffff75c4efffffc4
fff4c4c3b5a24cff
ffd57fff77ffd4cf
4c44cf73b77fd4cf
376efa25544a2fff
fd5319711464cffb
273b57f6b3c4ffc4
77fc4cd4ff73b76a
777fd5ffa2314719
374cfff6eff39153
e4c576a2766ee67b
1ff4915473bfffff
b77ff4cffffffff9
c63b4a27676efff3
7ff4c575dfffd4c4
fe65dffff76efc47
fd5fff74b33b64b3
e66ee676efd55dff
75d3b377ffd57fff
4c4a2771956effff
f4c77fd5e6ee67ff
f76e4cffff77fd5f
80210066ee62a57f
ee676efe671936a2
f4c4ff4b3c4a2776
f77ff2a44cc4ffff
752a080ff77b377f
69174cfffc476b37
35573b375dfffd56
6efe6c4ff76b3ffb
377fc4fb32474c47
ffffffe3bfff774b
3b77a2ed57ff4b3f
fd5ffe677fe67ff7
de676ec47ff3b391
4c6effff74087775
ff280212676ef75c
fffff5a2776ee67f
347ffffffe6ff77f
fc4fd57fe6fb3313
ffd5d5fffd5dc45d
5d4c54cc72a75dff
b676c4c3a291772a
5dfffa253476efd3
dffff1954b37e4c4
ffb3ffe6ef75b3d5
ff74c77ffffe5dff
f2a2f912308fe5df
ffa2ff774cffd57f
ffffff77ffd3b3b3
c477ff5c4d5dffff
3521475a2fff6eff
1780644a2776effb
57fc4ffd2af19339
1977b371977fd576
4b33bb0808080537
ec4691fb34467197
d576b3df77fd5ff6
2a5dff72a77ffb3f
7fe6fc4fe67677fe
df74b36effff74c5
5dff77ffd5ffc475
577ffff76effd577
75b3b3913374cffd
2fe675d5d5d5b3df
fd577fd4c4fc4ffa
577ff2a5b3c5d5df
553bf1956ef7b3dd
6c4dfffc4ffff691
371977fff6a2fd57
5a2ef9167ffd5d3b
56efffffd57fc4ff
a2fff5d4b377ff2a
fffd5ed5ffe6ef77
74a276eb3777fe4c
b3ff75d4b3804117
b3fe63b6c4b377ff
f74c4fe676c4ef75
c4a2ff3b3a274cff
7ff3b37fe5d3b474
f3b2a76efffb3677
4c55dffff591676e
91ffd57ff73b4c4c
4f5dffd52a77fd54
3774b36576c4dffc
57ff3b3b3cfffa24
4c4c491ffffd5ffd
ffd5dffffffe5de6
4fc476a2dffffe3b
f5a2c4fe6ff77ffc
2a374c46ee675dff
9177fff4cffffe4c
a2fffa2733802142
d5591775df2a35a2
f2a77fb3380fc4ff
c44a29153480676e
45576b3ff72a77ff
b34c47ffb32267fc
7674cfe64cffc473
7ff2a46ed56ee6a2
d5effc473b4f4b37
32191ffd574653a2
676efc4ff5915210
ffffe67a277fd543
2a47fb3480a2ffd5
74c473b5dffd4c4c
ffe66ef776fa2236
734a275dffa2576e
476eb3777ff3b3a2
fff73a25dfff9121
fe5dfffd5772a76e
cffffc3b3b3b2a77
3eff76c4dffff6c4
43a2a265775b376b
534a291fc4fe6805
75c47ffa23436805
344915223570873b
fff5d5c4ffd5ff7b
fff4a2ff6ef77c4f
d57ff4cfc4772a57
f4b3fb3ff777fd5f
3b573b3b74c4d5df
efe4c4efc4fff3b5
3b370808ffff8076
5dff3b37ffffffff
ffe4c577b3fc4fe6
b3775dfffd57ffc4
77375b3dffff74b3
5591ff75c4917118
3b5c47fb36643917
b377193b4c57a277
5fc45dffc4ffe6ff
fe6fd5775c4fd5fd
2772a777fe677fd5
ff3b3dffd5d3b56a
74c5b3fff5a2ffff
dfffffd57194b3a2
eff3bffe674c4c45
ff4b377ff77fffe6
ffa2305719776a2f
72a57fff77fff75d
3fb3fb3ff73b3917
ffc475dff2a26efb
7102357fe674c4df
dfd57ffb3fd5f082
77ff5c4ffe6efc45
fffff69177ffffe6
74b37b3dffc4719f
ffd5eff4c47ffd57
f4c5b37fe677fe3b
f75dffd5fa24475d
b5fc4fc4f4cf76ef
fff2a277fb353573
fd55dffffd576eff
6eff73b577a274cf
777fb3775dffa247
5de66b3fffb36319
fffffffffffffff7
fe4cd575dfff4cff
ff6effb2a2dffc47
5c4dfffff76b3ff7
cff4c5b36efb3677
80837fe66efb3674
66ed591567fd5180
3773bffd575dfe5d
ff8034675d54c4eb
fff919191807775d
6c4c4fff4a26776e
fc47ff776d4cfd4c
b3774b37ffd5fe6f
fffb3719377ff774
c46efffc47ff73bf
572a73b45a2c5d5d
effb37fe6ff77a2d
775de67fe6b3c576
916477fc3b2a7fb3
373bf08fffe67ff5
91ff3bf9808fc44b
5a276efffe1976a2
15329153472a73b7
ff77ffd572a33b39
7b3fd4cffffff77f
75a2ff777ff6eff7
2a2780667fb33002
7ff3bf77ff2a64c5
b3ff76d5d4b3fe67
74a271935d5efe67
a45d4c47ffff7fff
e6efd53ba2fd5772
ff7ffc4fe674cfff
7a2dfffd4ffffe6f
f5dffe6a2491fff7
375dfff76efffc4f
4fc491447ff76d5b
de65dfffc4777ffc
c91fc4312473b475
c4ff4c4773bff919
6674cffc4fe6efff
24672a37fd5ff591
680777a2fa256ffa
7ff3b55dfc477ffe
341375dfff75dc47
ffffd4cfffc475db
fffffff1957ff76e
191fe675dfffc45d
45b37fc4554c5fff
5b37fe649164774c
3a24cfffffa2fe67
780777fff7ffc477
5c45c477ff774c57
37fc4774c1977c3b
f4c3b45dfe72a75b
c19e080874a2480f
fe3b55d1975a274c
a277ffe4cff3b377
73a2772a77b3c473
57ff4cfb3677fc47
d5ffe280fc4776ed
77fd54187772a4c5
57fa25082776efd5
a2ff5dfb3fd5ff4c
e6ffb3ff72a71977
2671977fe6efd5ff
d577fd5ffe4cfb35
77ff75dfffb3fe5d
a2a2780771937fe6
475dd5efd5ffffd2
a2ffe5a2677fff5c
ef6e5c46a2ffd575
4cf77ff4cffd5776
54cffe6fff4cfffc
56efe5d5efd3b3cd
5b3fff75df195806
780c4fffd5772a47
f777fe6eff5dffb3
fffc476ef4b3ff7f
ff775a291ff4c5df
fe63a27ffd308277
ef4c45a29159191f
6effffa2ff491576
e4cfff2a56ef72a7
ef75b33b5c477b3f
7fe5dfff5d1967a2
a27349191775dfd5
4cf74b37ff6a2ff3
574cffe63b577ffe
fe6fb3fb3ff77ffd
ff191fe66a2a2777
a2ef74c575c4efb3
c4c4c4c4ffffff75
b73a24cffd4cfff5
f74c44b3b3ff75d3
676ef4c47ffd55df
fffffc2af0827806
6ee66efffff3b34c
fff6b3c473b3ff77
926a2a2a2a2cffff
b75b372a577fe671
3ff3b2a75b3c4c53
efffe66eb36677fb
4c4fffc4ff773a26
7ff73b291ff4c4c4
925d5d2a74c4c5c4
3b473b77b3effff1
fd5d4c57fff4c2a7
2652a3b477fff6a2
b37774b376efd5fa
80432280875b35df
fe6eff74cffffc46
7ff77fffd4c4a277
d4c5efffffe6fd57
4a273bb3ff5dff6e
fffffff74a277c4c
4b3b380675c4fd3b
b46a2777fe491567
b55dffd54c5d4a23
b3eff7a2cfffe4c3
77195a277ffd5776
370875d5fc474591
7fe674a2fd5fc431
4cf77ffd2ab2fff7
4cb378067fffc457
2771977ff91ff2a7
73b47fb3565dff4a
b3a2691e2a46a276
ff76effb36671976
7a2efffe674c4d5e
4c65c4a2771977ff
7fc4f91410377ffe
c448034349140034
e4c6ed5773b3fc4f
fd577fd56467fd5f
c472a2776a270877
3b5db19d108fd574
f76effffe6efc4ff
2a5c4fe676e2a66e
c57ff5a277b3dfff
7ffe3b39174cfd54
d5c4fffb3ff75df7
fc431375a2fff7b3
2fd5fffc4fe674a2
4791791ff772a57a
3bf0877fffb3ff3b
ffb3bc3ff776b3ec
374c4ffffff74cff
4ef75b3b372a4c6b
575dfff5dfb3ff6c
5b3b3cd4fa262876
b77a276effb34347
4a27ff77fc4ff4c3
fe67fe677c4dfff7
dfe66ef73b39175d
f8072a377a277ff5
71973b4fe64cfe80
ff2a75b3a2773a27
1975b3b77ffffe67
8076b3b67b374b3e
6575c4fb3677fb34
b3ffd575c4d577a2
fd5c1977fff6efff
66eff2a56efc4c4e
f77b3fffe672a44c
6efd5dfb3fe3bfff
b3c4cfffe3b75b3e
e674cffff2a57fff
c4efd77c4cfffa2f
3791775dffc4ff75
4a2f3b374cffff19
421fd3775dfd5d57
