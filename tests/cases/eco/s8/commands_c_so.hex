747fe65dffd57508
ff19491775dfffc4
3a29174574cd577f
75d3b47751977ff7
b474c47fffc46a27
ff2a2a2a2fd57773
fb3b3cd2fe2a576e
2a3a275591ff777f
3fff74b352802147
fc464576ed577ffc
7ffc4ffd57743477
774b3c67ff4cffe6
5087777ffd5491ff
75dfffe6fff77791
77ffff3b76eff4b3
5917554680645519
5d2a4c474a2fffe6
1777ff7ffd5fffe6
ffffffc4ffffe679
76591fd5777fc4ff
c4c44cc291fff6b3
0ff775de672a73b4
5fff194a24a29148
775de67fb3fffffd
8fc476effff3b3b4
cff72a76a2ffa240
7fffc808ffe3b574
2574a2d5ffc474c4
d57fff4c5effb353
08773b3a2753bfff
47c43b475dc42916
9780fc4fffd5ff3b
3fc3b3b56effe2a1
7fe675dfffff3b3b
053677ff3b4fc477
c4a273bd57ffd538
7fc4fff3b57fff74
197b3c573b37fff7
1977fffc4753a267
c4780fe62a777fff
fff77ffb35675dff
3b54a2ac0ff77a2e
cd56ed573a2fe4c6
4c5c473b76b3b374
f3b3b47ffc477197
5ff4c43b74c476ef
a2a2a2ffc47476ed
b3776effff3b3b65
fe080808080fff77
75a2fffffffff76e
a2aa9fc4750875a2
e675d4a2754ff3a2
efff77ff6e4c57ff
774b35a2fd4fe676
fe6fff77fff77791
b3fe6291934a2fd5
ff2a2653a2755673
3b6efffff772a280
fe6fffc477ff4cff
f75b374cfffb3fff
ff3b3dd577c4dfff
fe64c53b5b373ba2
7ff4c4fff6eff77f
3fff776ef77a2ff7
b3b3a2fc4ffe676b
c474cd57b3c5ff75
3b5c4a2fd57773b5
7fd54cb3ff2a475d
fb19b1ffc4fd2ac4
efff75c474c5b37f
fd55dfffd4ffd576
fffffffd4ffd5fff
5dd55df080fc4fff
fd2a66ec4491ffe6
0fe677fc4ff777a2
e675de6a2fc4fffb
a2ffd5ff774a277f
c4c76a2a74a27ff4
fe6fc4fff75dfff4
ffffff080ff4a277
73b4b374b36efd5f
f080fd57774c46ef
fd5fff73b777ffff
f775dd575d5c4c5f
fe2a2a2a5ffffb3f
ffc4ffe677ffffff
3806675a2fd5ffb2
d57fe672a77b3db3
91ff4b3fe2a5d5d5
3fe66b3ff74a2753
dffffff0873b77fb
4b375db3fffb3775
6ef77fffd5777197
7fe672a377ffc477
74a273b4c477ff77
fffd56591ffb3656
ffe5dfffff080fd5
2a3774b3d5fff77f
ffe67fe5fff74c47
a2b3fd5fd5691fd5
e65b3c475dd3fe65
3b476efff75d6eff
6ef77fd539177ffe
76ec42180ff5a277
6a27ffe67fd5ff77
a2c4cc3ffd5fff2a
4b37fd5ff73a23a2
e6ff76ef72a75a27
080fe67ff3b377ff
77ffc4fffffc4fff
776effe67a2efd57
c46efd55dfff74a2
ff77fffffffc0f6e
7ff2a36efffe65df
7fd5ffe677fd5ff7
6ed552802477ffc4
47759177ffc4ffe6
3cffb9f91fffff5c
77fff3b44280ff3b
80874c77fffb2ff7
ffffc47345651914
6775dfc4ffff76ef
af0876efff0877fe
4773b5eb375665a2
efe4c2a75d6b3ffc
ffffffffff2a2776
f3b47ff7fd56ee67
7ff776eb36573b47
ba2ff3a2fffff3b3
ff3b477ff7ffff73
d551919fd2a7d577
0fc47ffd5fe6ffff
fe6fff73b37fc468
571977b3b76efe6f
4775db374b3ef913
ee6fff775b3775dc
efd54cf76a2fd576
ff777a2dffd5fd56
ffff77b3c4fd5dff
f5dffc3ffffd576e
fff7ffc4ffd56eff
74c5a276ec4ffff7
b3fa253775dd572a
fd4fff3bfd56eff4
76eff4c574c77fff
ffe673a2773b5b37
c4ffffff773b5c4c
7fff73b591ff75df
b3b3b42a76c4fd57
291708ce2a477ff3
fa2fd5fc475b3ec4
fff3b5b3777fd5ff
a275dff73b36efff
75dd577ffc4fe674
6ed574c574b374b3
6743577ffe6ffff7
4c56eff771975dfe
fd5776eff776c3b7
d54cfff72a77e6c4
3fffffc46201576e
d5ff5dc475dffffb
80ff5dffff1977ff
477ffb3fe6754915
774cfffd5776ec4c
a2fc4ff774c47fa2
b376eff191927ff6
ab365329180ffff3
776e3b57fe4cffd2
dffe672a2ffb3665
fff2a576efffe675
3fe677ffe6efe677
c4cffd5fd57666eb
74751974cfffc4ff
777fb3ff73b4b3c4
767ff72a7791ffe6
b3ffd5774b377fc4
fffb3ffffe5c4ff3
b373a2777ff4c47f
eff75dffffb36773
fd5ffe2a57fffd56
fff75dc3fff77fff
75dfff4b374675a2
e64cf2a577fff195
4fe3b55dc46ed57f
3b373b47b3fffffc
3b3fffe5d4c4773b
fe64917438055777
917774c4b3fe677f
fe6e4c57fff72a74
00837576efc46917
17776efd591d08f8
1977ffff76b3a259
fa254777fffa1ff7
76ed5791ff777fff
ffe649175dc47fe6
2ffc47777ffe5d5d
2a73b748077674cb
5fc4ff4c47ff75d6
f2a57fc477fd5ffd
75b3ff77591fd5ff
f0877a253775dfff
391777fe6fc4775f
a277ff5a2d5fffe6
fe66efc4ffe3b477
76ed5fe67ff7ffff
c45677fff2a65b37
77ff4b3efd5777ff
fffd57774c476ee6
1fffffffe676efc4
544772a2a47a2529
7ffe4c65dd56efb3
75dc4fffb2fd1fe6
475a2a73b375dc47
5567773b34c44c3b
efffd57fffc47444
fd5fffffffffff76
fc46472a3777fe6f
fc43bffff74c77ff
375dffe6efff76a2
ffc47773a27ff73b
dfff0874a2a2ffff
2a774c6b3ef74c75
7ff4b3ffff77a2ff
d577fd5ff76c2a47
72a75a2773bfffff
2ff2a5efe64c472a
fffffff77a27765a
a2fe675391773b37
c44275dffff7d3b5
5c47a22a75d577ff
7739191ff1975df7
915676b3ffc08f08
ffc432577a274cf1
ed4a2ffc4ff4c44c
f3b375dfe2af77c4
c4cffe3bf1975dff
f776ef77ffa22194
76580634a2ffc4ff
4b3fffe65d5ffb36
75dffc4fff76ed5c
ffd57192a22a76b3
e666806674c3b46e
949172ab2ff2a56e
c4c4c4fff77f9141
d5752577b3df73b7
b33bb2ff1933b37f
b2a73b74c4c3b775
ffff803291ff74b3
4fffc4fffff3b5ef
a2fe6ff77a2777fc
1576a276ef76b3b3
ffff191fd576ee59
672a3391742254cf
a45917774a2777fe
665dfff777fa2472
ffe65dffffff7480
bc47fff5c4d5efff
3a2744775dff8063
775dfb3fff72a74b
ffe676effd5773b3
b3fffd4fd57776a2
772a74c57ff73b74
74b3777ffc4fc4ff
2a77ffd2a2cfff2a
fffffd574b3ffff7
c41971976c44c4b3
37774b372a76c4ff
5b37fff4a2ffff4b
c474cfff3b47ff77
65566ff75dfff2a4
fff77ffff2a76ec4
4fff4cc476565591
d575dd4c4fd575dc
ffff5b372af1975d
b377fc4ff77b375d
74a2fffffb3774c5
75dfff76c4dffe67
7776ff7ffd576ef7
476efe4a2ffe67ff
5b37fc4691ff2a2a
bffc4ffd577fff4c
b0ff3b5dd2ae97c3
d5ff77fe674cffff
f2804677ff75c47f
c45b3ffe6fe676ef
75de673a274ce3b5
4ce67ff777fd5fd5
fe080fe67ffd5ee6
763b4b374cff77ff
c476d3b77f3b4491
308c08fa2fe6776e
c47ffc4fff759174
f4a23bc19f1976e4
fb3fd5fe675dffff
ffc4ffc4391fe67f
b3ff76ef74c75dff
391777ffff4c3b56
a27ff77c4cf75a26
54cffe2afc472553
66b3d4c5c475df4c
c4757775dfe6fffe
4a26465dd576b3c4
24191fb3ffe62a4c
b47780666676ef5a
3b47fff76effff73
7757916342223377
a2ff2a47e3b37fc4
e6fff4c4c46ef777
47fc4fd4c3b3b5ff
17087773b4a2773b
d5fff3b75c473b39
377fe4c56b3c477f
3bfffd5ff5a2777b
ffff4b3774a27347
673b6d5b36efd5df
a27805775c4c4ffe
774b35a2ff74c473
da27805570817807
4580876a2c46ef75
fd808ba0f80ff4cc
fffe6d5ef72a46ef
4c477fe6fb3fffb3
477ffe4b3a2a2fff
e677fffff3a27432
9172a3fff75b35df
ff3b36580877ff77
565dff75c475b3ff
4b3ff75d5c477fc4
7fffd5fff77a2ff7
197192a277fd5ff7
3b54c474c5a27547
fc4cffe3bfffa2ff
805475dffffd55df
b3b3772a77ff73b3
3b46ec459175dd53
ffffb3ff2a56eb37
77fd5fffe3bfffff
6fb34919191bb3ff
72a76ed2a5a277fe
ffa0ff4cd57fe4c5
c4b36efb3ff7fc4f
df4c44a27fffffe4
c4777fff75db3775
ffc4fc45087774cf
75b376a2fb3ff3a2
f491777c4ffc4547
77fd57fe5dffffff
8077ff4c4efd572a
4b34cf0877a2fffe
5dfffff3b3774a27
6a2775480776eff7
57fff08491776eff
7a2fffffb3ff4cfd
e63a2a27fb3fc476
53a2fffffffffe6f
fc4691fd572a2791
77a2df197773b36e
ffffff77fff4c5d5
4580675dfa0ff3b3
a37553357ff4b365
4fffc4ff91380ff2
fff39154675c4efc
74cf77ffd5ff76b3
75a2fc4672a3b376
a77ffa2fe6775dff
35dffd5fff75c472
673a275dffffc4fb
67739177fff29123
df2a77ffffa1fffe
c4ef76b3b3ffd5c4
7ff2a37fff3a2677
fd575dff773bfff7
7454677ff77fffff
fff771976a2a75a2
91777ff2a6917777
4b374cc4791ff776
4a2cb3ffc2fff74c
c291777192791ff7
3b73a2791fffe674
fff2a46effc4776b
669177ffc4773b37
0ff74cffd54c4a27
4b3fffc42af08268
2777ffe3b3ffc4ff
fc477fd5645773ba
71974c77fff74b3f
5dffff75df777fff
0577fa2676eb3667
7fd577ff772a7778
c475672a27fe62a4
ff3b6efc4ffffc3f
805677fff4917675
ffffc419777ffff6
3b4691776ef76eff
f91557fb33475d5d
b372a276ff73b56e
777ffc47775dfff4
591df2a76eff773b
80ff4912ad191f2a
7ffffff1977ffd54
7fc4ff76eff74b3b
1fe6fffff2a574b3
9475dffd56491919
73b3a2ff77fe4cf1
3fffd572a75dfff7
054b3ffffd4cc3fc
474c4ffe6efffff8
f77a2ff7c4753807
ffb3777ff6e3b76e
777fc4fff7ff4a2c
775d5b3fa2ff76a2
74cf77ffff087591
3b3efc47fffff3b5
f5d5efff2a55dfff
6eff77fffffc808f
55774b377ff4b377
fff080ff080ff691
fd280608fe2a77b3
fe5dd57ff4c4b3ff
443666916575c477
7ff76ed572a7ffb3
c44cf191fffffff7
5fffc4380fc475df
674c4c4c3b67c4fd
b374cc47773b57fe
f4cff76effffe675
775b3b75dffe2a2f
677fffffa2fc4fd5
4c47fe2a37fe66ee
ff6efc4777ff6a2e
fffe6fffd562a2ff
3b4eb354643a2a2f
7ffe673b373b5b3f
91775dffff2a72a7
fe3bffe19fff9154
476c4777fd57677f
77a2ffd5ffe2a75c
7fff773a2775dfff
4477fd5fff77fd57
377191791752fa24
f3a2e3b47fff2a6b
76a2db2a2ff777ff
5df73b75a2777ff7
ffe6ffb3fd564457
fc476a2ff73a23b3
677fe6ffc080c4df
b577ffd4a2fe67fe
72a75b3a2fffe673
a2fc4ffffff49167
9164672ab0fffe64
9153476efc4ffff7
91791fffd5fc4753
41919fe3a2ff74b3
a77fffd2f2a5ffa2
937ffff4b376ef72
6677ff775dfffff1
fb3fffd575dc4491
ff73a2c476ef4c4e
470877b3dff73b37
fe3bfd577fff2a27
5a2776efe3b5c4ef
fff73b45dffe6ff7
4b34a2ff2a269191
7081791ffffd572a
2a75d55dffffff08
eff2a76efc46efff
7708774cfffc4776
4591fc4665432236
fc4fd577ff391546
62a77b36ef73b47f
fff2a76b3df080fe
4917675dfffb3fff
577ffd5fffffff6c
a47191975dfffb34
72a76effff0843a2
ffe675dfc463573b
91775dd5791fe4cf
77d5d4b3772a3b34
2a3775b3a2691919
2a77ff6d5ff3b57c
843a2a34cf191ff7
33456775b3d5eff0
5d5fd57fe676eb34
2a2a77fe4cffd5fe
fd574cffff76ef2a
74cf773b77ff3b37
a277ffe6fb3ff3b3
d6eff5d5d6c4fff7
3a2fe67ff5b3ffe5
cfeaf80fe66eff3b
7776efff5d54b374
fe67ff5d5ec4efc4
63b76b3fffe676ef
2512574c4b3d56ee
d57fffffb3775c4a
fe3b474776efc4ff
1471975d52a3b47f
4c4769151675db33
ff75b3ff4c47197d
4b3913971974c477
2a77a2ffd5fe67fe
7ffd577fff75a277
fd575dffc4754357
5b37672a3691fd5f
fff3b3b77fff74b3
776ef75c4fffffff
60876effe67ff4c4
ff80fff2a2a76ed5
d550877ff3b4d5df
77fc4776eff76eff
5de672a74c2a2fe6
d5676ee3a2ffc477
6b37fffd5fd5ffff
5d4cfffffc474c47
fff3b34a2fff1957
72a474c56c2a77ff
b3b3915572a57fe6
508ffffd4ffc4676
c45917567776efb3
771975a29176775d
5776ed5ffb3667ff
7ff74b2a73b39154
1776effff3bf73a2
76ee65b371972a79
dfc475dc4fe64917
fe67fff2a37fffe5
574cf2a77a2fffff
fe5dffe65a254465
fe4805771976b3f7
b4c47ff4b3fc4fff
4ff3b3a2ef192773
fc463674c47480fc
fffffe6fd5ffd5ff
fb3776efff77fd4c
a47ffd5ff7b3ff77
cf77ff77a2dc4772
75dffffe67ffffd4
73b55df77ffe5c2a
fd5ffffd55918055
3a2a2ff773b77591
effe3b476391ff77
75dffd4ffb2ffd56
34cc475380ffb3ff
276777fff2a44c4b
555dfc442212453a
b77c4d4c475dffb3
8ff4a2775df2a4b3
4c46efd5fd577088
4fe6ffffd56efff7
5a2ffffffff75dfc
75a2ffe65dc47455
3b36ee67fff777ff
7ffffffd5ffff75b
ffe6ffe67ffff2a5
fb3ff774cc3fff4c
aff8073b72a77fff
ffd2ffffff776772
ffffc4620108fd57
43ba24807311576e
ffc4ff5a2671974c
1fc4777fe3bfffff
6b3a2ffff91fd559
ff3b77fc4774c2a7
6efc4775dfffe4cf
b3b3b34491433677
776b3efffe63b3b3
6ff0808080ff75b3
3b74c6efc47fb377
7fc4ff1966ee63b7
fe675571977b3ff7
73b76a2ffd56efc4
fffc47676591ffff
3b377fd54916674c
2a3777fff77fb377
08080ffffb2fd577
cfffb3108fff0808
2a380676efb35574
fffd5fff4c474a27
19191cfffffd55a2
74c91ff2a2bd2fff
c473bf19191937ff
ffc4775dfb3de66e
ff777a2fffc4fd57
76ef5c4ff774b3a2
76ef6c4eff2a74a2
2d4cffc4fc4fc467
76efe67fff3b576a
fffff775dd54cc47
7777ff4b3ff77a2f
7fd55dd5dfffffd5
ffffffffd5772af7
776efff77fff77a2
fe66effe66effc46
ffb3676ed57fd5ff
a74a2a2a75d74c7f
f4c4db3ff4cffff2
6c4dfd54cc45680f
77774b35a2fffff7
fc450808fd5773a2
77ff7791976efe67
e674b3773a2ff719
b37fc4fe673b791f
7ffc4ef5b3be0874
4c475333577ffff7
374cf2a77ffc4fd5
cf1972a75dfffe3b
4c4915ff3b77b374
f774a2774cc2ff77
d5c4cd2a77fd5fff
fd5772a3791fff75
ff3b4b376efb3777
545772a75d4b3eff
4a274c5d66b3fe67
ffffffff3b3b773b
7c4e4c474ca2291f
973b53a2a2777197
75b3d5d5b3774cf1
ffd5743576ef74b3
5775b34b3fb37fff
75dfffff77b3ea25
fc475a2ff7776eff
8074c4c491bd1fff
3b6b3fff75dfff80
77fff76efe6ffffe
37675db380ffffe6
4c4d5775a27ff72a
5745674c4d57ffff
5ff77fff3b56a2fd
6ffff3b377ffe675
4ce67ff4c74c91fe
efffe191bf2a2b37
6e5b376b3fff1946
dfffe6eff3b5fff7
ffb3ff1956e6a275
de62a3a27fe6ff77
2fe676effffffc45
3a228080775b376a
7fd5480777ff73b4
4b3fe65dffb3ff77
c4ffc4fd54917557
3791ffd5fff77fff
fffffc4ff4b3bf08
ff3a2773b3b0875d
fc3b3b3cc477fe6f
d5667ff912474cff
765a2a267679191f
77a2a2ff4b3dffc4
3fffc477197b3eff
7719775dfe62a76b
c55b3ff6ef76eb37
74b3cffffd57fe64
d19fffffd5777fd5
73b55b3fd577591d
ff2a2fffff75dfd5
75dfffe63a291777
4c56eb3ff75d9145
a24235673b3774b3
63bffffffffff75d
2a2afc45564a2ffe
2dfffffc4ffffffa
fffc475df74a277a
ff775dff2a77ffff
2a391ef2a2a2a2a2
ff77ff74c42a75d5
fc4ffd55d5ffe5ff
b3fffb3774cfffff
77ff6a2ef19eafff
c476580ff5fffc47
3b52a57fd5ffffff
a1fff3b57fe677ff
7fe6ffff77fff72a
244464cffc470877
fff2afff74b375da
b3b3917334773b77
e4c57ff75c470876
36eff73b43b3777f
2a791fffc4772a3b
7fe3b3c5c4ff73b7
fe63b4a2fff77ff7
57fa2ff5dffc4591
3ff2a255573b45dd
f3a2777f912675db
75b3fe674c3b77ff
6d52aa080fe6fc47
fe674cffffff7197
fff74a2a47fc4fd4
b0ff777ffd57775d
a2fffc2a2af2a2ff
ffff3b6fff380ff5
7ff773b77fffd54c
ffe67fffff4c5d57
73b73b74c6d54c6e
fc4777ffff2a77ff
ff76efc4fc4775df
3ef1956ec4771977
676b3ffffffe675b
2a75b37ff3b39165
45671974b35dffff
ba2763334676a274
fc4791fe6ffc4ff3
ed572a2a77ffffff
77ff6c4d3b45dd56
5771977a2fe63916
677ffffff2a57fa2
3b2a77ffb3fffb35
e6eff3b476efe65b
c4cb36259191777f
767806576ef77b3e
d5ff7fff3b3b7fc4
ffe4cfffff77ffff
357fd571975df74c
73b4c4c44cfa2533
4a2a2fff2a73b3b4
fff72a75b375dd57
a2a75c4dfa9fd4c4
372808080fe3bc44
ffe2a193b76c4c4b
c57691674cf1935d
33577ffd574c45d4
4a280777fd5fc474
5b372a72a73bf084
c4a27ffc44919197
7ff1975dd5772a74
1975c46ee2a2a591
c4ffffffc4764919
77ff3b4c472a77ff
a272a37fd574cf19
57ffd3b3b34cf197
675df1946ec4774c
5ff74b3c47676323
3b73b391775dfffd
4772a477ffe5c4ff
5b37fc3bd3fffffc
4773b3b3fd572a4c
9164677fe6ff4c4c
b572a391fe2a5772
b37fe591676a2ff3
36ed5e3b34cf1974
3fff2a473b52a74b
ffc46773bc3ff75b
7ffd549175434556
6eff4b3776efb367
ff77b3c475de63b3
4cd56efff76b3b77
d5ff69163491ff77
fff72a77fd5777ff
2a37fb3fe65b3fff
b3a2772aa2fe664a
e6fff773b374c3b3
fff77fff77ff4a2f
5775b391674c4fb3
aa1fff191ff4cc47
b3a2fe680ff6fe62
7ff775dffd576ec3
4dfffd5fffffffe6
f4cffff4c476ef7c
565a2fe63b36677f
a4a2777ffd574201
62a77fff72a77ff2
1fe649177ffd4c2a
b37fffd5fe672a29
f4ce66eff74c74c5
cd572a3591ffd5ff
765dd573b4791774
76effff1943a2087
f3b3765691d5ffff
e6777fffd5fe67ff
fe6ed5773b3775df
ffe66eb3325775c4
76efb3ff5d5dffff
4a2774b377ff3a26
fffc47538080775d
39176775dfff7a2e
ff77ff74cfffff3b
f3b6fffffffff5df
73b37ff6ef73bb2f
6c4c74c77fe67fff
74c5c475d3b4fd57
7fd57775dffff72a
ffffd573b34cf086
c4dff777b3b3dfd5
fff74c74b3391777
a5ff74c77fb3fb3f
ee3b3ff73b4b3ff2
7fe674cf08080876
ff776ea232574c47
b74a275dff2a56ef
254291ff76efd5d3
fff77b3cf5c477fa
d5746776a27673a2
4c477ff73b7ffd5f
f3b44c54c6ec47ff
fff74cf9eb377fff
5dfff2a26ed577ff
4cf90ffc2ffc4557
7fff74b373b4b377
fe66ef77fb3ff3b5
75dfffffb3fffe67
f3b55c4b3775dfd5
3b373b46c4fd5c4f
ff75b3c4ffb36467
ffe6ff2a3777fc4f
ffffffb377ffff77
ff0873a274c5dfff
b191ff291777fb3f
3bfb3ffff19476ef
fd5fff3b3a276efd
c4d2a75dfffb2a2f
c4c4c75a2a2ff4c6
fffc2a2cff72a76e
fe1908080fe675df
479153676efe674c
6d3b56efe66eff19
f73bc08080867ff7
b67fd573b1977fff
0775de676a274b33
e191976ee6719258
dffd5776ef74b3ff
3ffb1ffff3b4b375
2644026774cffffd
77a2fb37fe64cf2a
80980ff74a2ff7b3
76efe677ffc4fa23
77ff74ca265777a2
77ff6effffff4c2a
574cff77a2ffc4ff
b375c4efff73bffd
4cfe67fff2a473b3
ffff75dc2a2a2a27
7b3fc47ff3b776a2
dfffe676f91fd2ff
f4c65dffffffe675
fff73b37ffe64b3f
74b376a2fc4fffd5
63675b3fff5d4cd5
3676eff1967193a2
191974a2a275db36
7fc45580ff719149
ff2a47ff2a574ce6
fd5776ef3b477fc4
77a272a2a37ffc46
0ff77fff91408fff
1477ff774b3b7778
77fa2fe2a2a20870
65575dfffd52a2a7
f75db373b6b37555
ff74c477fffffc2f
6ffe5ff6a276776e
ffd54c491791fffe
a34a2ff73b391777
4fff4a2ffff5d5d2
ff3b472ae080fffc
72a77ff4cb366777
c46efc477ff77c4c
fe19c191ffffd574
5ffb3774c43b3fff
729173b2a77fa2fd
3a2741914680ffe6
e63a27916676ed57
8080fe5dffc4ffff
2a46effe62a23be0
fffd572a3a272a3a
75df74b3a274ca2f
3b372a57fe5b3fe6
777fb3574b3df73b
c4773b477fff772a
ff5a2667541677ff
b5b3f5b3fb365777
3b77ffb375491773
5d91674c4c491677
a276effe64cfffe6
fb8efffff77fff75
6effc4ffffffffff
73bd191fd5755477
7fe677fd576c4b37
474cf77fff3b4b37
eb3674b3fffc4ffc
c4c47fd575dc4776
ffe2affb8fb3ff74
ff08c9ff76efffff
bf1974cfffffffb3
c4fc4fe674cfffc3
76efffc475dd5dff
c4777fff6a2d572a
671973b75b391fff
7fd53a2a2a2ffb36
91ffd3b3ffa2fff7
7a2ff773b7719191
dffd576eff77fff7
3776ec4691ff3b45
64cffd56b3ff75db
a2ffff6b3dff4a27
c4a2fa2444408fd4
f1977ffe67ffe4c4
4421472a77fffb1f
3b473b74a2a2a380
a774cc3fe6491777
f76efd5dffffff72
77ffe2a2fc4fe6ff
4491ff3b5b377fe6
b75b37fc44443a27
754a26ed57772a73
fc4ff2a2763a2fd5
fd56effb3b3dff77
fc4ffa2ff5dfffa0
ff77ffe649171977
7e4c473b37ff5dff
12463a2ff77fffe6
1ffd575dfff19191
64574c475c4dc479
573ba2ff3b3b3591
080fffe6ff3b47fd
f75dfffd56efffff
3b47ff3a2775dfff
08fa2ffff6a2ffff
73b55dfe67743804
b376ed57ff491545
f2a474cffe676ef5
75dd291666777fff
4917673b3b3b3806
b3b4c4c477fe4c3b
b3dfffff3b377ff3
fffffc46777ff4c4
b35564cf74a2774c
4fd5ffffb3ff5c4f
c4777fe5c4ff3b4c
fffffe65dd57ff5d
b37917556fffa1ff
72a77ffd55b37573
5dffffc1ffc080ef
f73b36effd5457fe
1976efff6fd5775d
effff76ee6c3bd19
74cf8072a75c3b76
fffff74b36eff72a
774cfffa1fe6774c
fffa26577fd577ff
b3777fc475d53b77
dfc47ff4c4b37ff5
a2ffffd4fd562275
4c4773b4c4eb3775
c4fffb3633a2a2ff
1ff73b73b74c46ef
4457ffffff74ce19
1ffffffe65dc4fc4
9154770877c4cd29
c46673b4c5c4c4c4
2a77fc475791ff5f
b2ff76c4fb3fd5ff
24675dffffc4ffff
b3b72a77ffb34543
b47fe3bc3fe67ff3
fd191cf74b391773
e6539108708fffff
964c44c5c473b37f
177679177fc4fff1
ffb3fff2a5d19459
b334574cf76a2fd5
36effe08080fe6ff
c4c474c44a2fff4b
6eff75b3d5ffd574
e67ffc2ff77fff77
6effd57775dffa2f
fffe6591776ed3b5
08fe3b3fffd5774c
b4771977ffa25380
7fe66b3ffc4fe673
fc4ffe67fe6777ff
72a3b374cc47ffff
2917fc4333476eff
fb365423773b3b47
a2ff3b577fff74c4
45a2ffff4a2ff3b4
72af808ff3b54c5c
efff77a2ffa0fc46
2ff391776efff4c4
b4a2fb3ff7fff4ca
d3ffa2519ff3b4c3
fb3ffb3572a3691c
57fe3b2ab2fffd5f
6a2ffffe677ffffd
0fffe5c4a2fe64c4
fa808fa2fc4ffc08
3a27777fd5ff73bf
fd571975a2fc47ff
ffffff2a77fd5fff
d576effffd5ffb3f
76efff719269191f
391791776a2775b3
fffffff77b3fffe6
b3ffd2a2a74b376e
eff73b3791ffa2ff
5b391ffff75c4c66
5df76ee67f3b4c47
76effb3434677ff7
977fd5fffd5ffd57
5dd575dd57ff73a1
473b75b3773b4ce7
fffe66effffd3b5c
4777ffd57fe3b5b3
ffff77fffffb3b3b
927ff777fffffd4c
48080874b3fb3771
ff4b3777fffffe65
ffe677ffffd575df
ff72a74b35dc3fd5
62a480533312366e
d5b3d5dfe5d4cffe
fe2a27ffe6fd5775
fb3776c4dfc4777f
3fffc191d4cd577f
374573b37491ff3b
46ea25774b37fe3b
2a2ff7ffe4ce674c
75df74c76a2ff75a
fd804391fff5a277
b3775b377ff3b45d
dffd52a73a275dff
4dffff77fffc4fd5
4cf191ffffff77fc
fd571974a291ffd5
749174575dffd2af
4c47ff74b3c473b4
d4c4effc4ffff197
fd576ee3b73b57ff
74b3e3b45dffffff
72a3b37ff73b7719
4c4cf19191780447
e08080a88fe677ff
ff7192480808ea19
3fff3b55c4b3c4ef
791fd571975a275b
fd4ffffffffe6fc4
2a25a2a76a2fffff
77ffe675dfb35347
1ff7ffd4c5c4ffff
91775dfa2fffff19
fd5ff75c46effff7
773b373b777fffb3
c4ffff74b373b3b3
f73b4c56effff195
543377fe67773bff
3fffffb3677fb355
4fffb363474cfffc
fffff4a2523667fc
b4b3fe66ec4773bf
442380808777ff73
5dfc47777fc4fc46
76efffd572a76a27
7ffd5fff3b53b4b3
a2539191677ff3b6
fe4c5fff4c47fff6
7675dff74c776eff
fffc4fe08f0873a2
5ff2a5b3fe6fffd5
4774191918080ffd
fffffe5fe675dffc
3b3b3b55dffffd5f
77fff5b374cffe67
1973b77fd5719e19
c4647ff4cfffff19
a47ffe280208075d
91fff74b35a2b3b2
64cfffd191d5d575
ffff77c4c4754917
1608b3fc4ffe4cd2
ffffffffc4645419
37917675491ff6a2
5fffffff2a5c4708
6c4fff2a575dfffd
6efff48065791526
75dffe5ff3a25467
77ffc1ffff3b372a
4b37fe67773b3917
475a2777fb373b4c
5ff74c73b77fff4c
377ffd5ffe66effd
fffe2a75c4fe675b
c472a5d54b377a2f
eff2a477fff4c57f
77ffb3fffb354466
3bc3ffff774a2fd5
c4ffff2a67e4b377
fc4ffe5ffc9fc46e
d57ff4c4b3ff76ef
ffff4c1975b376ef
fff5b3ffff3b46ef
fd919eb37fd5391f
774cffff74b3772a
76efc4675dfe6719
80ff77ffb3580fe6
73b76a2a1974c915
e6776c4ffff75dff
ffd5fffffffa1fff
2ffffc44cd57fe67
ffd5ffff3a2fe64a
5ff73b74c47c4eff
39173691fe64cffd
a21477fffffffe67
dffb2ffffd56efff
d57ffe6eff77ffe5
74b2a74c46efffff
4a2775dfe65dffff
6efd575dff77fe67
7fff77ffa2ff73b3
72a77fffff2a53b3
76ec4777fe5d4b37
cffd577ff4b36391
c4fff77b3dffe3b4
c4fff6a26672a77f
491775dd54c4c4c4
2ffc4fe677ff3b37
2aa2fffffc3ff77a
76effe5dfd4a2777
5c4ffe65d5effe67
2a2a2ffc4777ff77
fff77fd573b473b7
7fe6eff74b3c4777
ffc4677ff4c4fe67
376ee676915576ef
c64c47fe5dff4b3b
d5776efe67ff7774
bf0874c74c5a2fff
2a719780776ed573
bffe676a2a291fe6
473b37774a2a2fe3
775de67fb3640816
c4fd5744774b3fb3
c4dd575df77ffb3f
c4ff5591ff76b37f
9fc4a2775de65dff
d5ffc4777fd57ff1
76efa2334454480f
6b3dfffe66eff3b3
06574b1975dfb367
480ffd57fff2a348
7ff77ffe4c4eff76
4b377fff3b4ffd57
75b3b3a2a2916467
77ffc43bf19180ff
76effff7fc4754cf
3ffffe591677ffff
fb97fff4b3fd4c3b
7b3ffe677fe3b55d
77ffd5d5dfc46ef7
a1fe677fd5708776
7a277719777ffd19
c47fff4cf77ff2a7
7807776ec45df75d
377fa2677fc44154
08de65dfd5733804
5c475d4cffffe919
5b3fffe66efffd3b
73b77ffe6ffe2a77
fe6fffff1944cf2a
777ff3b3ffe62917
7fe4cfffffe6fc47
5ffffd5fd5ffffe6
691922a76d4c77fd
fe2ab36654a2a2a2
1977a2ffff2a577f
6577fc4fe63ba2ff
323675dffff3b5a2
b37675df76effc46
a2fffff3b3dffff3
56efa2ff3a2ffff6
fe67ffffff776efd
ffe673b56effff7f
7ff3b4774a2fd5df
ff5d4c47fd5df3b3
fffff3b3cf74b3b3
fff73b77a2fff5df
f91fd4ffffe63bc1
fc3fd4ff3b46efa1
3b54a277591fffb3
774a2774b3ffc477
4c4b3fffb2a2ffff
75c47fffe675dfff
fc4543435775db37
6efe6fffff1977b3
f3915676a2ff73b7
0ff1973b777fc4ff
d5d5d2a44a2ffc18
75dfffff3b46ef76
2ffb19b1fd578055
62af1975b377fe2a
fffff08574cc4791
c2ac2fffff77b3ef
91ffb0fe3a2fe6ff
7fff3a273b37fd56
ffe67fd5fe677fb3
45db3380480ff3b4
ff7fd5773a27772a
c4efc4775391777f
27773ba2ff4c64c6
70874c74c4776c4a
fffff2a2fb328008
6efd55a2ff4c4c4f
4dfffffff2a2fe67
6ed575dff1964b3c
4b3f3b57ffff3b37
e3b5dffff73b3b7c
f76ed573b1977fff
53b37673b37fb37f
d5ff77ff5dffa2fd
efff77a2fd5ff77f
ffd573bf77c4c4d5
a73b2a77fffe6777
75c4fffd3fffe3b2
fffd0808053673a2
d574a2ff774c55c4
fe63b477fe677a2f
a775dffe6775dfff
2fc2af1957491772
0fffd4ffe6ef776a
fff0877fffc2fd08
4ffffc4ffffc2fe6
c477739175676efc
ff5c475dff73a24c
b3effa2ff1977fff
c4fc4ffff4c54c67
6b3cf75a27ffe6ff
fa0ffb1fe5ffffe6
5dd4a2fff3a291ff
f73b5d4c45dff3b3
74cffd577ff777ff
ff73b37fff776ee6
776eff6effc4775d
2476eff3a2776ec4
b377ff7fb3fd5fa2
37ffffc47fc4fd54
43bf774c5b374c5b
7ff4c45d5c475b3c
67197b3772a2ffd5
b3fffd4fffff4a27
fb3291fd4c2a65c4
776c3b6c4c4effb3
f77d5dffc4ffffe6
a2a77fe2a77fb3ff
91436519775dffd2
5a2ef73b77ffd56f
d57591760877a277
fb3fd5c4772a475d
5dffb191919191df
ffd5ffffffffc477
665477fd5ffff3b4
b47ff2a473b38054
0fff0877fe62a3b3
75dffd574cffc478
276ed5fffff4c5b3
72af77ff773b474a
2a3b371971976a27
1927ff3a2fff3b37
76effd2a77ff75df
e672a77fe4cd5777
474b3efffb3ff5ff
5dffffffffdef75c
efb3fe6777fffe6d
fb3fe65dfffe6776
776effffc467ffff
d5ffe6777fff4c4c
f777ffff2a47ffff
75b3fffd5dfff77f
ffffffd39163463b
2772a274574ce64c
fff3a25463bf195a
7fd57667fe2a6a2f
f77fff77b3fffd57
3b3b3b75dffff77f
3fff3b7c4c5b3b3b
808080ff2a2df77b
d5774c5c474cfb32
772a74a26eb3577f
f4c476ef774a2fd5
4cffffffb37fd57f
1ff76ed573b44c6e
74a2e6b3ff72a279
fc4674b377b3ce19
f74c476eb3ffffff
4ca2755776a2ec3f
2d5dfc444677ffe6
7a275556a2d73a2a
c4c4a275a2fff195
c4674c47fe6ff4c4
672a2a2affffffff
fa2fe6fd3b3cfffe
643576ed57fe67ff
37fc4565dff5dfb3
fd191ffff1976e3b
fe671947d5efd5ff
3b3ff3b574cf76a2
c4ff77ffe66effff
66ed5d4b372a277f
ffb376738074cffe
fc4fffe65d4c75d5
6ffe67fe6ff74a2f
7ff4c3b37ffc47fe
477ff6a27776eff7
efb3ffa0fc0ff76c
66ed577ff5b37776
63b5c4e5b3fe6ffe
74c47fd55dfffffe
b3de080ff76effff
fff776ec4fff74b3
24675db37fd5ffff
b35df75dfff2a2fa
6a2be2a191fe65df
b6a2766777ff72a7
fd57ff776a2777c3
ffd572a77fe675df
b476effe2ac2fe4f
91fc4fe5fc4fe673
374ce1974c74c476
d3b477ff3b7fff4b
fe6efc4775dfd575
4fe4c471977fd5ff
ffc4fe6fffa2fffc
917fd2a2fc4ff5df
5ff5dfffb3680653
ffffff2a2777fffd
fc4fe674cfffe677
808019fd571975b3
224672a77fffe651
f77ffffe675d5a26
78073b474c46c4df
65432042af0874cd
9177fff3b3b2a2a2
7ffd5e673b472a44
a2480313476effd5
77ffd549179177ff
a25d5eff77ffffff
dffe65dfffc4ff73
e677fff3b5b37675
73b5fffb2fd5791f
4b3b3fd575dfffd5
ff2a74a2a2cfffd5
37ffe6ff580777ff
19191ffd5ffe5c4b
676ef76effff7729
b65b373b55b37ffe
74a2775dffe5fff3
25364cffb36677ff
67576eff77fe654a
f4c477fb3ffd57fe
7545777ff5b3ffff
c47ff75b3fffffd5
671974c74a260874
42254591ff4c4a26
fff5c4777fd5ffa2
37fb3fc464323677
5dffd5753572a54b
c4d5fffff4c4c4fd
e66efc19775dd5ff
ff2a4a2773b376ef
2fffe6ffc4ffb3ff
65c4fc4fe63b477a
7fb3580f80fe6ffe
76ed5774913bf197
a2775d5c4dffffd5
66433673b375b372
973b3917676efc44
a273be1977fff191
d55dffffff6ee677
b36efc476b3fd5ff
194b374ce2a2ff73
e6771972a2915919
fc4fc3b37fe3bfff
74cffd57677ff4a2
b3efffffff75dc47
4777ffd575917777
b3719a0ff1931191
3bffb33477fff5b3
efff2a46c4c4efff
478055774c44cd56
ffd5773bf19376ec
7fc47fffb35576ef
567fe5dffffc4657
b363280fe675db36
4cfc4777ff75c4ef
c454546773b377ff
fff75b377fc4fd5f
ff2a475a265774cf
191fffb3772a36ef
476ef76efff4cffe
a5d5eff77fff4915
79176efb36774cf2
57e3b45dffffb363
74cfd55dfe67ff3b
7fe6ff3b476efc47
c4c4c476ee65de67
a73b77fffb2fff77
7fe3b3b5c475df72
ab0fffe67fe6ffc4
7fd574cfd572a472
fc4fffff4c46eff7
2be2a2fff3b3776e
774c47b3efe6766a
c56d5a2775dfff77
5772af08080ffff4
b3777ffe1975dffd
b472a77ffb344673
a37fe6c474c4c573
4777ff2a54c5b372
3df76efff77fd5fc
2fd565576eff4c5b
2a2a2fe6776efffb
c47fc4ffc46eb367
d3fffffe6ff2a474
76a274cffe677fff
7fe6fc47ff5d673b
f76efd808fff3b47
a776eff77a2ffc19
77fc473b3b375672
474c4d6a272a36ef
fc4fffc465674c6c
917776efd2a72a77
b3ff76efff3a2757
c47691fe67fff74c
7fa23441977fff76
c76c3b47ffb2fff7
4ff3b34cc4771974
9fffd571926eb3fc
b3fff2a5b3fffff1
176777fe674c477f
b3d5effe67917549
77ff3b4773b77ff7
b4771976ef77ffc4
42576ed5ffb36673
6efffe1975c4ffa2
ff2a47fff3b3b377
d5fb3772a76ef75d
380674c4a23a27ff
08ffc2ffc97ffe3b
565df76a275dffc8
7ffc4ff774c46eb3
775c4fe4c3b75c47
2777fe67ffd576a2
74b35dfffffff77a
b34677fe66eff708
e64a2ffc2ffff77f
73bc2fff5dffffff
fffff7ffc474cc47
37ffc1ff491673b7
6ffffb2ff74cd57b
73b77a27772a77fe
4fff2a2a2a2a2917
fe6ffffffc4fe6fc
4ffd57691c475691
3b3ff5d3b77b3efc
77fc4676ef913577
35773b73b72a773b
3b376ed572a2a263
2ffc4774cfe6fd57
946ee67fff76effa
5a2a2b3ffd577291
6ea2608777380567
c4ff77fffc2ffe67
fb3ff4cffffe291f
fffd5fffe65c4fff
fffc45112477ffb3
b3bf73b376a2ff77
777ff3b46efc4775
f1976a2a77b3ffd5
2ffd5fd5591977ff
3ffd573bf191775a
791fe6ff4c3b473b
f74cc3fff73b3491
efd573b54c1976ef
c4fc4fe66ef75b36
c4774a2773a2e4c5
ffc45a2ffffffc3f
3b37ff3b56b3e5b3
8080874cb0ff2a67
b4c6ec4773b3ffa0
f72a76effff4c573
47fffffe6fff4a2f
7fd3b3b3773b66ec
37ffff77fd5fffc4
d1977ffffffff74b
ffffe677ff4cffff
fffb1ffd576776ef
380fc4fd3b3cffc1
1fe677a22a47fb35
ffe67ffffe63bc19
9b1fff4cfff77191
e3b3dc46491ffff1
effff75c4fff77ff
7b2a774a272a3b46
774b37fc476eff77
ef74cfff73b76b3b
444773bd19191916
73b75a27634577fc
ff77ff3b775df72a
fffe677ff6b376ef
7fa26775c4ffd3ff
d4c47391771973b7
4cfffe64c3b36675
66efd576916572a4
b2a75db3ffff76ee
4a27775dffd5fff3
7fff76b3b7fffe67
ffffffe677fc4ff7
91534774b37fffb3
fd5ffff73bfffd54
fd5fff7fff775dff
fc4573bc4744676e
ec4fe4c56eff808e
491676efe672a276
6effff77f4b35dc4
375de67fd5c476ef
efffffffffff773b
75dd57fe6fc47776
c46efb3ffffc8ed5
c4effe65b3fd5fff
fffb3491ff0866d5
4a2e5dfff73b76ef
914372a27fc4fe67
de65dffff3a2708f
2a36eff72a72a775
fc4ffffb3ff74b37
16775c4df76a2777
3bfe808fffd3bf29
4fa25475dffc4ffd
fffd55806774c45c
a77d3b4effd55dff
77fa2ffffa1fff72
ef2a53b43b74a277
6774cd57fff75a26
64cffffffe5ffffe
f7fd5fff591ffffe
e67fe674cfffe6ff
fffff74a2915574c
a26475df191fe65d
fe6ff2a263233657
75dd56efe1919080
91fe6ffd080fd2ff
7776efffc4491491
fb1fe6fd2a7197a2
791667fe677fd5ff
e3bffffb3775d5b3
f4b376efe676efff
fff4cfffd4fc46ef
fe63917776ef6b37
effffd564474b3ef
fffb3591ffa2ff76
2a34cc19c1fd5791
fc4fffd19191ffff
b57a2fe673bf191f
c475777fc477ff73
d4cff77fffe67ff4
ff772a7fffc4fd5f
042232377591977f
f77a2776ef3b3768
6efc43b197a2777f
d5ff4cffd562a277
ff77b3c476effd5f
580673b6b3775dff
575dffa25475df77
91691fd5fe67fffd
2a74c477fe63b571
ff75c4dffffe4a2a
4675dff772a77fc4
08080ff4cfffc474
5d4c475da2391919
3b73b374b372a277
2a2a2675df77a277
877ffff6d4c47fff
fd57fb3fff3b3760
d5ff75b39175dfc4
57fd5fe6777fb3ff
4b3773b1977fc443
80673b377fb3775d
4ffe673b75a2fff2
ffe64cb37676ee6c
6e5d5c475df2a57f
fffc4ff5c4cf73b7
b3b57ffffb3576ef
574b3fc4ffc4fff5
2ffff2a27fff4cfd
ffb0ff4c477fff4a
efffc4fc4676eb3f
235319291ff7fe66
77fffff2a72a77fa
d5dffe67fd4cffff
fd576effc47ff77f
ffa2fd2a23a2a77f
ee67fb3fd55b3fff
6d4b3777fff75b36
9191fffffffb3567
4cfffd3ffd573be1
372a276eff77a277
80215673b34cf73b
776eff76d4a264a2
776ea2324677e3b3
ff080be2a2a34807
74cffd4cffffffd3
691ffe4cd53b37a2
91774cfffa27ffd5
773b3c4d5fd57775
5dfffe3b3ffff3b3
df76ee64c62a73b3
fffffd5fc4777fe5
576efd575dff2a57
27634915472a77fd
fffb377ff74a2608
fe67b3fd577193a2
775b3b5c4ff3b3ff
4b3fd5777fff2a47
6771919190810177
7ff75de675dffffe
8033775dfffd2a57
b376572af1915443
575c4b374cfe919f
ffffe4cfffff2a25
4c475dffff3b3b3f
5fffc477ff4b3ff7
438073b3ff76b3fd
3b36ef77f3b577fc
4c4772a75d5d4c47
fffffd5d4cff7fff
4ff4c4ec46ed576e
5d4cfff2a274cffc
f3b3ffffd575dffd
6effffffd3fffc4f
ffe67ffb3ffffff7
77fc4fd5fd5ffd3b
f77ffe4cf74c4a27
7b3effff2a75d6ef
e6fd5691ffff195e
effffe64b391677f
476774c4ffffff76
fe677fd5673bc2fc
777ffe3fff4a2691
2a2775b3c4ffb3ff
75d4c57ffffffe67
ffd5774cfe72a74c
a2fd3ff3b3774cff
c4fffc42af80808f
3ffff73b55da2674
a75a2762a291776b
3b574cf2a2f773b2
fffffc2ab2ff74cb
77fff4c4a253474c
75dffd57ff4cffff
bb3ff762a7ffffd5
4780fffd5ffd5563
fc4fd5ffe65dfffc
ffd57572a77c4fff
76ef3b373bfd3b47
917335674cf76e2a
7fd576ee66ec4774
7777fff777fc4ff7
f4c4744675b3ffff
b34a2a73b74cffff
fe675d674c4b3773
0380fe67fd5ffe6f
76ed57fb33237558
76eff2a372a275df
ea25477fe3bfffc4
2a77ffc474571946
e65df2a2774cf4b3
6efff74ce2a37fff
fe677c4efb363257
4fd4fffe3b42ac8f
a2ff77ffffc4fffc
776effd2fff4c465
f76effff4c47ff77
91fe6fd5fe67fd5f
805575df75b3fff1
ffffe5fffd551916
e6ed5efc4750876e
dffffe6ffc45476e
dfffffffe674c475
44cd576efc4ff7d5
c476ed574c4c474c
fff4c57fc47ff4cf
2a2ffc45dd577fe6
3b47fff2a6b373bf
f3b677fe6ffd5667
f7639191675dc47f
c47fe6fffc46591f
9139191fd5fc4e6e
f77ff4c4ed571971
69175b3ef77ffc4f
fd71973b77ff4c47
54c4c74c777ffc2f
4791776effff2a5d
e67ff77fd576effc
75dd56591fe6fe6f
776ec47774919491
2a36b3dfff75c4b3
3bf2a2ff3b374367
6ed57ff2a7777ffe
76e6c4ff5b3ffe67
91975dffff6a2fe6
f691775d5d4a2742
91ae77fffd5ffc4f
5777fc439180fe66
fffe62a56d5a27fd
7ff7775df77fff77
a6c4fe67ffe673b3
91ff75a2ffc4ffe2
5d5c475c4b3ff775
777fff1946fa2ff7
7ff776ed577ffc47
a2ffffe62affc477
76eff3b375580ff4
80ad191977fe5dff
777fffe63b352914
5b3ff75a27777fd5
c4ffd42977fff197
77fc4ffffe672a2f
fffe6fd5ffff74c4
ff4b3d5d5b37776e
19fc2a77fc47777f
3a27323653a2ffc9
f74c4a2780fd5567
fb3fff4b3772aa1f
55de67fd5f6effff
3b374c5c44a2fb35
ffe5dfc4ff77fff7
fd576ed2a2a54c6f
b74c7e4a2f7a2fff
a2777d3b63bc0873
c4775dfff3b3b574
ffd5774b3b77b3ff
e4c63a27775dd4cf
c4422672a77fc47f
550873b4a276577f
7fc4544566538032
808080ffffd5ffd5
91480af19773a761
74b3bf808b3b373b
dffffff77ff3a276
ffffc4480fd57775
2ff77a2fc4fe66ef
4cfff77ffd5772ac
dfa2480ff3b4b377
ffe677ff77a2ff75
f4c4dfe677ffe66e
74cf80194761977f
72ab2fe677fff5d6
2764b37ffe3b3b47
b77fffe1977fff3a
4cfff75df74c4c73
d57fe4c44cf19377
ffb9fd54c46efc4f
cfc477ffc4ff775d
691bc1ff3b355774
b4a274cd191affd5
fd2fc4ffc4fd5773
fb3fffe6774c6c4f
a2fc43374b3fe67f
577fffe196771975
5dffe4cff7748064
75de5c2a77fd5fd5
fff3b475dfffe677
74c4c47ff4b3776e
4efffffd4ffd3b57
77fc47776ee3b75c
ff775dd539164419
2fe67549191fe6ff
fe4c491774a273bb
91531257fc455677
3fff77ff3a2773b4
691ffff4a264573b
7ffe66e4b36ec475
77ff3b3c4ffffe67
6ffff75d5c476eff
a4b32a74c575dffe
fd5fff73b7a2ff72
576effe6ff7fff5d
74c49173b46efb36
ffffb34675a273b3
cffffff73b76c4df
ffffe674ce677fd4
40873a2a2dffe66e
080870875c475a27
e4b375dfe62aa2ff
6591974c4a2fd4ff
f74b3b46ed57fe67
a2a2a54a2fb3ffff
74cfffff75d4c472
fd575dfffff77635
fff72a77fd577fff
80ff3b56ed4c477f
3774323533918080
dd55b3ff76efff3b
e3b19191ff4c4fe5
580ff3b3fffe5dff
8bffffff75c4ffc4
f76a2fff3b3cfa80
59176eb3567ff76e
d5efff3a276773b3
fffe6777ffe4c577
7fffd5ffe653463b
b375dffffff2a2a7
b3b3ff777ffc4fe3
a2fa262367fd5fc3
3b67fe65dff72a77
57ff75dd53bffd57
f77780675dffff3b
777ffffffffff77f
b3fe6a2776b3fc47
2a77ffffc477ff74
ffff5c476323333a
f2a4c4fffc4775a2
21277491fff391ff
2971975a2ffc4642
b3b5b3fd57774cb3
5de3b77791791773
d5777ffe65dc4767
5573b372a75a2fff
4a2673b363a24916
fe6ffe65a2ffff4c
d5fc4777fffff191
3a2777ff4a2775b3
f75dfffffffe672a
ffb3a19b1fffc4ff
3cc3fd57ffe674b3
fffe67fe676ee67b
7ff3912975a2ffff
7a25dfff5a2777ff
5917776a2ed4fff7
45dc474472a08081
76546676577fff2a
f73b4c75d1925917
39169155572a5a2f
5de675dffffff2a4
a76c476eff74b377
a2fc4fff73b71972
fffffff3b4c474c4
2a2fff77fd4cf76e
4772a4c46b377fff
fff75d2a47ffe6fc
ff76ed55dffff75d
3fffffc3ff3bfd5f
6b3fd5ffffe6775b
2aea2fffffe64c4c
475a2a2ab2a8080d
3773be080ff75d3b
fffe676efffffffb
5b3b77fb377197c4
2777ff776ee66087
75c475df77ffe63a
775db36423551977
1bf808076efff3a2
491774b3b46ed579
4fffffff2a275477
a275dfff75dffffc
080ff7719377ff74
571976b373bf1918
080ff77b3dffd5ed
2fd576ef774cfffe
a1fffffffb3ff77a
571974c4b373b53b
f1977ffd53a2a2fd
a75d56b3a2ff77ff
fc4666ef72a4c472
5dfd576ea2fffe4c
6a2a280fc4fd5fe6
77ffc4ffffe672a3
ffc45352af8073b3
b3776efc39175dff
4a2fc4ff77fff3b6
3b575dc4775dfe67
ee671975de191fff
77ff3b6fe65a2ff6
5c43b3ff76ef73a2
4774c3a268080ff7
3b37ff7fc4ff77fc
d577ff6c4ffd5ff7
77b3b3b391ff76ef
c4c5777ffc4fffff
7a2dff76c4fffff6
fd5ff77691775df7
fd5fd573b3fd5777
f1953b775b3d55df
0fe654780fb3291f
b377fe6ffe653808
43b4c5b3777fff74
e4c64b3d5ffffffc
b475dd57ffc4fd5f
4c77fc4fe66efff3
0ffc47917574cff7
776efff3b73a23bb
4fff6c4efb3676a2
f3b5d6e4c476a2fc
1977ffc47777fd4f
2764a2ff6c4efffd
c4776efffff4cd5a
fd577ff777a275df
4c4b3773a2776eff
fd5ffc476effc477
4c4ffd575a249191
2ff7769191fffe67
64c4effd5f4ce65a
748073b3e4c474ce
3b374cffd5ffffd5
7ffd54cf73b3a2ff
2776efffc4633677
19777ffc4ff0864a
d579177591914474
91ff75d6ffc4674c
efff3b474917ffe4
dd56915477fd5776
c6c4ffc4391fe675
fffc3fff6ee4c4e4
fc47475dffd57fff
57773b376ee65dff
2fe63bc2fff75dfd
fe6fd5776ed5773a
fff73b75c4b3fd57
6ed5773a2fc4ffff
fe67ffff7776ed57
74cfff74c3b3b77f
20808ffb3777fd57
fe64c45dffd3bf91
7ffe2a2fff3b3c4d
480454571974c4c4
3777ffff76a29174
1972a77fe2a4775b
3b39177fd5773b37
77fffd5dffff3b47
9191ff5d2a77ffff
af080a2a2ad2a2a2
fd57777fff74b372
ffe6ffd5fffb3391
76b3fd577ffd5777
524772a3b3d3bc47
fd576b3d5c4effb3
fc4691fff2a77fff
775dffd57fd5ffff
fff75a27777ff6a2
4fc475774cc4776e
5447549173bf191c
c4fffff73b34c580
ee677591df1977ff
b377ffb3fc3ffe66
fd4fe6772a37ff74
4ff6b3fff75b3eff
64b34a2ffd5fc4fc
74cffc4ff3b474ce
ffe5dfb3774a2fc4
a273b33b477ffc3f
fff774c5c4fd5775
43bb2ff194c7b377
e191ff77ffc4cf19
1977806774cd573b
4b3bc3ff2a273267
fff7391775dffff7
c774c4f4c5c46eff
a76b3ffe677ff4c4
674a2ff3b2a74cc2
77197791ffc4fffe
2a4c5d6b3fb3fc45
4391973b491767ff
fe5d3b67fe679167
6ff73b77ffb3ff77
af0877b3b4b3fffe
a2cb2ff919efd572
fffd57fd5fffff75
ffff1974b3b45dff
274475dd56efc47f
4cffc2af1937675a
ffff77ffd56477ff
77fe6ffc4cf1976e
ffb3691ff3b477ff
b36eff2a474cf77f
c3b73b77c4ffe2a6
7ff773b47ffc4fe4
a2580c4fe67ff3a2
2742471976ee67ff
64576effe3bfff5a
75a2fc477ff6fc47
ffff75b3ffffffd5
fff2a2a2a4a24cff
ffd57fff76efd5ff
3b34cf72a77fc4ff
476efa2665491fff
fe6708264677fffc
273b56d3b3b3ffc4
77fb3bd2ff72a75a
777fc4ffb3536719
374cfff7fff2a375
f3b577a2776ef77b
0ff5a26674cfffff
a77ff4cffffffff9
b3391927777ffff2
7ff4c576efffd3b3
fe66effff76efc47
fd5fff74b33b74b3
e65de676efd56eff
74c3b377ffc47fff
2a2a2771977fffff
f4c77fc4d5ee65df
f77c4dffff76ec3f
91543266ee62a77f
de676efe671977b3
f5c4ff3b3c3a2775
f76ef19719a1ffff
7629080ff74b377f
4a275dfffd575b37
46673b377ffffe67
6eff4c4ff76b3ffc
377fc4fc44574c47
ffffffd5ffff773b
3b77a2ed55df2a2f
fc4ffe677fe67ff7
ce676ec44cf2a291
4c6ffffd54125674
ff591545777ff75c
fffff2a3776ee67f
556ffffffe6ff77f
fc3fd57fe6fb3545
ffd5c4fffd5fc45d
4c4c54cc72a76eff
a675b3b3a2a2773b
6efffc465577ffe2
effff1974b36e4c4
ffb3ffe5df75b3d5
ff74c77ffffd5fff
f3b3ea23308fd5df
ffa0ff774cffe67f
ffffff77ffd19191
d577ff4c5c4dffff
475465491fff7fff
7491773a2777fffc
53bb3ffd3ff0833b
1976b371977fd577
4b33bb080b3a2757
dc4691fb35677197
e676a2df77fc4ff5
2a5dff72a77ffb3f
7fd5fc4ff77777fd
df74b36effff74c5
5dff77ffd4ffc475
677ffff76effe677
74c4c4a25575dffe
2fe674c4c4c4b3df
fe673bf2a2fb3ffa
577ff2a5b3c5c4ef
653bf1956ee5b3cd
5b3ffffc4ffff3a2
371977fff4a2fd57
3a2ff9167ffd3b2a
76efffffd57fb3ff
a2fff5d4b377ff2a
fffd5fc4ffe5df76
74a275db3777fd5f
b3ff76e2a4916447
a2fe63b6c4b377ff
f74b3fe676c4ef76
b3a2fe3b3b375dff
7ff3b37fd4c3b474
e2a2a76efffc4777
3b75dffff4a2773b
91ffd57ff73b3b3b
4e6effd52a77fd54
6774b37675b3fffc
54cf2a2a2ffffb36
3b3b391ffffc4ffd
ffd5fffffffe4cf7
4fc46591fffffe3b
f6b3b3fe6ff77ffc
2a474b36ee676eff
9177fff4cfffff2a
91fffb3755914352
d5491777ff2a37a2
e2a77fa2280fc4ff
f75b39165580776e
46676a2ff72a77ff
a33b47ffc43477fc
7775dfe65dffd572
7ff2a46ed56ef4b3
d5fffd573b3f4c47
53280ffe676764a2
776efc4ff2a27532
fffff75b377fd565
2a46eb348091ffc4
74c474c4effd2a2a
ffe66ef776ea2457
775a276effb3676e
676eb3777fd3b3a2
ffe62a75dfffb343
fe6ffffd5772a76e
dffffc2a2a2a2a77
2fff77b3effff4b3
73b3b377774b375a
6439191fc4ff7806
75c47ffb35654916
476a27445750873b
fff4c5c4ffd5ff4c
fff2a2ff6ef77b3f
d57ff4cfc4773b57
f4c4fb3ff777fd5f
3b573a2a74b3c4df
ffe2a2ffc4fff2a5
3b471919ffff8077
6efe3b37ffffffff
fff4c677a2fc4fe6
c4776efffd57ffb3
34475a2fffff74c4
5580ff76d4915221
3b5c47fc47765a27
c47529191975a277
5fc45dffc4ffd5ff
fe6fe6775b3fd5fd
27419777fe677fc4
ff191fffd5d3b77a
75c4a2ffe3a2ffff
efffffe67193b3a2
fff3bffe674c4c46
ff3b377ff77fffe6
ffc4537719776a2f
72a47fff76eff75d
3fb3fb3ff72a4917
ffc475dff2a27ffb
7445567fe674b3ff
dfe67ffb3fd3b083
77ff5c4ffe6ffb35
fffff5a277ffffe6
75b36a2effc472af
ffc4fff3b47ffe67
f3b4b37fe677fd5f
f75dffd5fb35575d
c5fb3fc4f3be66ef
fff2a476ec475674
fd55dffffe677fff
6eff72a777a275df
376ec4776effb357
5df76a2fffb32110
fffffffffffffff7
fd3bd576efff4cff
ff6effc080fffd57
5b3efffff77a2fe6
dff3b4b36efb3677
80877fe66efc4675
66ef4a2667fc4280
3774cffe675dfe5d
ffa255775c45c4eb
fff919180807776e
7c4c4fff4b37776e
fc47ff776c4dfd4c
b3774a27ffd5fd5f
fffc4708777fe673
c46efffc47ff73bf
572a73b75a2d5d5d
fffc47fd5ff77a2d
775de66ee5c3b577
a27677fc4f3b6eb3
374cd4ffffe67ff4
91fe4cfa919fc43b
4a277ffffe195591
1774a275572a73b7
ff77ffd572a35c49
7b3fd5fffffff77f
76a2ff777ff6eff7
3a2491776eb35324
7fe3bf76ef2a74c6
b3ff75d5d4b3fe67
74a271975c4efe67
a77c4c47ffff6eff
e6efd52a91fd5772
fe6ffc2fe675dfff
791efffc1ffffd4f
f5dffe491391ffd5
476efff77ffffc4f
4fd591555df76c4c
de65dfffd5777ffc
ca1fc4545673b375
c4ff3b5774cffa2a
7775dffc4fd5ffff
35773b77fd5ff5a2
491777a2fb366ffb
7ff2a55dfc477fff
364575dfff75dc47
ffffc4cfffd574cb
fffffff1977ff77f
080fe675dfffc47f
44c47fc4565c4ffe
4b37ff73a276774c
4a25dfffffb3ff77
480777ffe4ffc477
4c75c477ff774c57
77fc4774c1977b3b
f3b3b45dfe71975d
c08e08087491480f
fe2a65d1975a273b
a277ffd4cff2a377
73a2772a76b3d573
57fe6ffc4777fc47
d5ffd180fc4776ed
77fc44224772a3b6
56eb36805576efd5
a2ff5dfa2fc4ff4c
e6ffb3fd52a72977
3772a77fd5ffd3ff
d577fc4ffd4cfc46
77ff75dfffb3fe5d
9192791771977fe6
475dc4ffc3fffff1
a2fff5a2777fff5c
ef6c4a25a2ffe675
4ff77fe6fffe6776
55dffe6fff4cfffc
57ffe3b3ffc191cd
6b3fff75df195916
780c4fffe6772a77
f777fd5ffe5dffc4
fffc473be2a2ff6e
fe6748080ff4c5ef
fe63a27fff480477
ef4c74a29150808f
7fffffa2ff4a2676
d5ffff1956ef72a7
ef74b33b6c477a2f
7fd5ffff4c1937a2
a37529191777ffd5
5ff74b37ff5a2ff2
575dfff73b777ffe
fd3bb3fb3ff76efd
fe080ff74b3b3777
a2ef74c777b3ffb3
b3c4c4b3ffffff75
b73b75dffc4ffff3
f74c44a2a2ff75c3
776ee4c77ffc45df
fffffc19f0837917
6ee66efffff3b35d
fff6c4d573b3fe67
91591919191fffff
b75b372a577fe672
2ff2a2a75b3c3b53
effff75dc46774ca
5b3fffc4ff772a26
7fe62a191ff4c4c4
934c4c2a74b3b3b4
3b773b77b3fffff1
fd5d4c57fff2a2a7
2752919777ffe4a2
c47774b376efe5da
80533219172a35df
fd5fff75dffffd53
7fe67fffd4c4b377
d4c5fffffff7fd57
4a272aa1ff7fff5d
fffffff73a275b3c
3b3b391774c4dd4f
b45b3777ff4a2777
a46effe64c4c3b33
a2ffe5a2ffffe2a2
77193a277ffe6775
570876d5fd5763a2
7fe674a2fd5fd552
4ce67ffd08a0fff7
5db379167fffd567
3771975df98ff2a7
74c47fb3666eff3b
b3a2691d2a75b377
ff76effc47771976
6a2ffffe674b3c4e
3b66d5a2771977ff
7fd3ba2643577fff
d56915666a263356
e5d6ee6773b3fc4f
fd577fe67573bc2f
c47197774a270877
3b5db3ff280ff774
e67fffffe6ffc4ff
2a6c4ee676d3b76e
b57ff4a275a2efff
7ffd2a29174cfe63
b3b3fffb3ff75df7
fd55357791ffe4c3
1fc4fffc4ff775a2
4491791ff772a369
2af0877fffb3ff3b
ffb19b1ff775a2fc
474b3ffffff75dff
4ef75c4b373b3b4c
576effe5dfa2ff5c
5a2a2ce19b374232
b77b376effc45456
4a27fe67fc4fe3b3
fe67fe677b3dfff7
ffe66ee63b39175d
f8072a774a277ff7
71974c4fe64cfe80
ff2a75b3b3775a27
1935a2a77ffffe67
0176a2c67b374b3e
7777c4fb3777fb34
a2ffe674c5d675a2
fd4b1977ffe6ffff
57fff2a56efe3b3f
f77a2fffe672a75d
5ffd5ffa2fd5ffff
b2a2ffffe3b75b3d
e674cffff2a77fff
b3ffd77b3cfffa1f
7591775dffc4ff76
4a2f2a374cffff19
321fe3776efe4c67
