764cf76effe6772a
ff2a291775dfffd5
4919176674ce677f
74c4c57761977ff7
b475d57fffe67a27
ff2a2a2a2ef77773
fd4c4ce19f19777f
193a2765a2ff777f
3fff75b373a23245
ec475575de677ffe
6efd4fff77763476
775c4c77ff4cfff7
6084777fff75a2ff
75dffff5dff77491
77ffff2a77fff4c5
5a276643a2755408
5d4c5c475b3ffff7
2777ff7fff4cfff7
ffffffe3bffff76a
77691ef7775dc4ff
b4c45dd2a2eff5c4
0ff775df773b45b3
2aff085a26a2a268
775df77fc4fffffe
0ff776effff3b4c4
cfd53a2791ffc458
7fffc808fff3b774
2564b3d5ffe674c5
f77fff4c7fffc464
80773b3a2772afff
66c43b575dc43917
9480fe5dffe2af2a
3cb3b2a67fffe2a1
7ff775dfffff3b3b
075675df3b6fd577
c4a274ce67ffe648
7fc4fff2a77fff74
085b3e673b47fff7
1977fffd5764b375
d5780ff73b677fff
fff77ffd56675dff
4c57b3bf8cb37a2f
ce67fe674b3ef4c7
6c4c473b56a2a474
f3b3b57ffe677196
6ef4c55d75c477ff
b3b3b3dfd57675de
a2776effff191955
fe080808080dfe67
76a2fffffffff76e
b3bb9fc4760877a2
f776e5b3774cf3b3
efff77ff5d5d67ff
774a27a2ff3ff776
ff6eff77fff77791
b4ff739191691ef5
ef2a2763b3765663
3b6efffff774b380
ff5dffe677ff4cff
f74c475dfffc2fff
ff2a2ef776d5efff
ff74c45c4b374cb3
7ff5d6fff6eff77f
4fff777ff77a2ff7
c4c4b3fe6eff775c
c474cd57c4e6ff76
3b5c4b3ff77774c6
7fe64cc3bf19775d
fd19d1ffe4cf2ae6
dfff76d575d6c47f
ff76efffe4fff775
fffffffd2fff4cff
5df76ef808c80fff
ff1977fd5691fff7
9bb375dd5df776b3
e675df6b3ee4cffe
c4fff6ff774b377f
a2a36a2a46b37ff4
df3bd3fff75dfff2
ffffff080ef4b375
74c4b375b37ffe2a
e808ea27774c56ef
ff6eff74c477ffff
f776ef775c4c4d6f
ff191a2a6ffffc2f
ffd5fff777ffffff
4807775a2ff7ffd2
d67ff772a47b3eb3
a2ff5c4df2a5d5d5
4df76c4ff75a2763
cffffff0870827fc
6b376eb3effb3774
5df77fffe67772a4
7ff772a477ffe677
63b373b5c477ff77
ffff776a2ffc4766
fff4cffffe808f91
3b5774c4d5fff77f
dff77ff5dff75c47
b3c4de4cf7791ff5
e66b3d576ee3ff76
3b677ffff76d5dff
6ef77fe649177fff
76ec43191ff4b377
6a27fff76ee5ff77
a2a2ca2fff5dff2a
4c57ff5df74a25a2
f5df77fd52a37917
080df77ff2a477ff
77ffe6fffffd5dff
776efff77a2ffe67
807fff76efff74a2
ff77ffffffff908a
7ff3b57fffff75df
6ef5dff777ff5df7
7fc462912577ffe6
57759177ffe4fff7
1cffeac80fffff4c
77fff3b43391ff19
80873a27fffc1ff7
ffffd57655751927
6776efd5efff76ef
cf0877ffff0877ff
5773b4fc476765a2
efe4c2a76e6b3ffd
ffffffffff2a4776
e4c57ff5df77ff77
7ff776ec47662a57
ba2ff3b3effff3b4
ff3b577ff6efff73
e662a2afc2a6d577
0fe67fff6ef4cfff
ff4cff74b37fe678
672a46b3b57fff6e
4776ec464c4ffa25
ef7fff775b3775dc
fff74ce6780ff776
ff776b3fffd5ef77
ffff77b3d5fe5dff
f4cffd2fffff777f
cff6efd5fff77fff
46c4b376ed5ffff4
c4fc475776ee672a
ff2fff3bfe67fff4
76eff4c674b37fff
fff774a2774c5b37
d5ffffff774c6d5e
7fff75d591ff74cf
b3b3b53b57c4fe67
3a2708cc3b675df3
fc3ff4cf775c4fd5
fff3b6b3776ef4cf
b376eff74b37ffff
76ee677ffe3ff774
7fd574c675b374b3
6763477fff6efff7
5d57fff772a57ffe
ff7776eff776c4c7
e65dfff72a57d5d5
1fffffe67301475d
f4ff5dd575dffffd
80ff4cffff1977ff
577ffc4ff7763a26
774cfffe6775dd5d
b3fe6ef775d56ec4
b574cff080837ff5
ad576319191ffff3
776e4c67ff4cfff2
dfff773b3ffd5776
fff19776effff775
4ff777fff6eff777
e4cffe5df77674cc
76651947ffffd5ff
775dc4ff74c5c4c4
775df72a3780fff7
b3fff7774c577fd5
fffd5fffff5d5ef3
a473b3777ff4c67f
fff75dffffd57772
fe6fff2a77ffff77
fff76ed3fff77fff
76efff4c575665b3
f74cf2a777fff197
3bf3b75dc47fe67f
4c473b47b3fffffd
4c4ffff5d4c5774c
ff74a27639175777
917763b5c4ff777f
ff6e4c67fff71936
01967675dfd55a27
17776eff6a2e08f8
2a57fffe65a2a269
fa265777fffb1ff7
77fe6780ff777fff
ffe649175dd57ff7
2ffe67777fff5d6e
3b449178077774cb
4ce4cf3b57ff74c4
f2a77fe677fd5fff
67b3ff77691fe5df
f8042a324676effe
391777fe4ce6773b
b377ff5c4e6ffff7
ff76efd4cff4c576
76ee6ef77ff5dfff
d56776eff1976b37
76ef4c4ffe6776ef
cffe67774c577ff7
2ffffffff776efe4
755772a29169153a
7fff4c76ed56efc4
75dc4fffd08f89a2
574a2a72a475dd57
5677773b36d55d4c
efffe67fffe67644
ff4fffffffffff76
fd57652a5777ff7f
fe62affff73b47ff
476efff6effe67a2
ffd57773b37ff74c
ffff0876a2a2ffff
2a574c6b3ff75c47
7ff2a6fffe67b3ef
e676ee4cf77b3b57
44c47b3773bfffff
2ff2a7fff76d573b
ffffffe66a27775a
91ff7773a2773b37
d55364cffff6d4c6
6a26a22a56d577ff
775a291cf0877fd5
916666b3efe08f08
ffe653565c474cd1
ff5b3ffe5df5d65d
f3b375dff2ae67c4
080fff2af0877fff
f776ef77ffb34808
76791743b3ffe6ff
5b3ffff76d5ffd57
76effd5fff77fe6d
ffe66291911927a2
e674917774c5d57f
85a272ab2ff1977f
c4c4c4fff77fa250
e6774566c4ff74c4
c44cc2ff1961957f
a2a4691491919675
ffff9132a2ff75a2
5effd3bffff3b7ff
a2ff4cf77a2776ed
2753b376ef76c4c4
ffff080ef776ef6a
772a4491752143bf
966917774b3776ef
775dfff777fb3661
fff76efffffe6680
ad57fff4c4d5efff
3b3754775dff8062
774cfc4cff73b36b
fff776efff7773b4
c4ffff4ff77777a2
773b65d67ff75d56
55b3777ffd5ff6ef
2a47fff191cfff19
ffffff774c4ffff7
d51911977c45d4c4
47774b373b47b3ff
6b37fff3b3ffff4c
c475dfff3b67ff77
76566ff75dfff2a5
fff76efff1977fc4
5fff4cc477554491
e676ee5d6ff776ed
ffff4c473bf0877f
c477fd5df77b375d
74b3fffffc4774c6
76efff77c4efff77
7777ff6eff777ff7
577fff4c4fff77ff
5c47fd55a2ff3b3b
8ffd3fff777fff4c
d8bc3b6ec2af8080
d5ff77fe675dffff
f2a26677ff75d57f
c46c4fff5df777ff
75df774a273bf3b5
5df77ff777fe6ef7
fe080ff77ffe6ef7
773b5c474cff77ff
e676d4c67d5d5591
480d80ff6ff7775d
d67ffd4fff75a276
f3b43bf2af1977d5
fd3ff7ff775dffff
ffd5ffe64a2ff77f
b3ff76ef75c46eff
4a2776efff3b3b47
b37ff77c4ee66a27
66efff2afd575553
75c4d5d5c476ef5d
d5777775dff7ffff
3a27564ce676c4e5
452a2fc4efe63b3b
b37680777776ef5c
3b57fff75dffff74
7764a27543223467
b3ef2a67e3b57fe6
e6eff3b3b37ff776
57fd4cf4c4c4c4ff
27084773b4b3773b
e4fff2a67d574a2a
477ff5d67c4e676e
2afffe4cf4c4775c
ffff4c4774a27447
773b6d5c46eff4cf
a26807775d5d5fff
774b37b3ff75c474
eb36917751947086
4480837a2d56ef76
fe080af8808fc4dc
ffff6e6ff73b47ff
4c677ff2ad2fffb3
477fff4c4b3b3fff
f777fffff3b37632
a272a5fff76c46ef
ff3b57391957ff76
674cff76c476c4ff
5b3ff75d5d577fd5
7fffe6eff7791ff7
1931929177fe4cf7
2a76d575d5a27654
fd5dfff2afffc4cf
807575dffffe66ef
c4b3771957ff74b3
3b57fe669175de65
ffffc4cf2a76ec47
77fe5dfff3bfffff
5dd54919191b91ff
73b77fd3b3b377ff
ffb0ff3be67ff4c6
c4b37ffb3ff3be3e
df4b35b37ffffff4
d5777fff77fb3775
ffd5de66084774cf
74c475a2fa2ff2a2
f4a2776c4ffe6767
77fe67ff5dffffff
9175df3b6ffe673b
5c45df197791ffff
4cfffff2a5774a27
4c4776480776eff7
66eff085a2775dff
5a2fffffd5ff4cfe
f7491927fe5ff776
62a2dfffffffff3b
fe66a2ff772a3791
76b3ef2a7773b47f
cfffff77fff3b5d6
4491772afa0ff191
a57754354cf4c477
5fffd3bfb3591ff2
fff2a275574c5ffd
75df77ffd4cf77b3
65a2fe6762a4b377
a77ffb3ff7775dfe
66efff3bff76c472
663b376effffc3be
7773a277fff3a234
ef2a77ffffc0ffff
c4ff75b3b3fff6d5
7ff1947fff4c4764
ff776eff774cfff7
7645677ff77fffff
fff772a379193791
a2776ef2a5a27777
3b374cc4791ff775
6b3cd3ffd2fff74b
d2a47772a3791ff7
3b45b3791ffff775
eff0867fffd5774b
65a277ffe6763b46
1ff75dffe64c6b37
3b3fffe419f80129
2777ffe3b3ffd5df
fd576ed5755773ba
72a75d67fff74b3f
5dffff76ef777fff
0776eb3676ec4677
7ff777ff772a2758
f777762a37ff72a5
df3b7ffc4ffffe2f
a25777fff4b37775
ffffd52a377ffff5
4c5791777ff76eff
fa2665dd55565d5d
d572a377ff73b67f
477ffd57775dfff5
691ff1977fff774c
80ff4b32af191c19
4cfffff1977ffe65
7fd5ff77ffe65b3b
1ff5dffff2a675c4
8676effe66391919
74c4a2ef77ff4cf0
2ffff772a47ffff7
033b3ffffe4cd2ae
664c4fff5dfffff8
d57a2ff6d5773917
ffc4777ff6e4c77f
775de5fff5df4c4e
775c4b3fb3ff75a2
75df77ffff8052a2
3b3ffd57fffff3b6
e4c7ffff2a77ffff
6eff77fffffe808f
76774c476ef4c577
fff080cf808dc4a2
fd291780ff1977b3
ff5df76ef4c4c4ef
544664a27675d577
7ff77fe672a5dfc4
d54cf080dffffff7
4cffd5380ff775df
775d5d5d4c77c4fe
c474cc47773b57ff
f4cff76efffff775
775b3b57ffff191f
777fffffb2fa2ff7
4c66ef3b47ff77ff
ff6efe6776ef4c4f
ffff4cffe673b3ff
4c5fc475642a2a2e
7fff773b473b5b3d
91775dffff196197
ff3bfff19fffa264
376d5777fe67777f
57a2ffe6eff1956b
7fff775c4775dffd
4476ee5dff77fe67
4772a3791763fb36
f4c4f3b57fff2a7c
76a2fa2b3df777ff
5df74c46a2777ff7
fff5dfd5ff775467
fd575b3fe6491591
777ff2afd080c4ef
c677fff4b3ef77ff
72a36b3b3ffff774
a2ff5dfffff3b377
b375572ac0fffd55
a273476efd5ffff5
91791ffff6ee6764
40808ed4c4ff74b3
a77ffff808019fb3
a57ffff4c476ef72
7777ff776efffff2
fc4ffff775dd55a2
fe64c4c475df4c4e
640847b3fff73b47
ff3bfe677fff1957
6a2776eff3b5c4ff
fff74c47fffe3bf7
5a26a2ef2a24a291
6082780fffff773b
1976d56effffff08
eff2a77ffd57ffff
7719575dfffd5776
44b3fd5766432236
fd4ff776ef3b3756
73b57a27ff74c47f
fff2a56c4ef080cf
4a27775dfffd5fff
576efe6fffffff4c
9473a2a57ffffb35
32a47fffff086591
fff775dfd575552a
91775dd5791ff4cf
57c4e4c4772a4c45
3b5773b3a2780808
2a47ff6e6ff3b77d
86081935df191ff7
33456774c4d5dff0
5d5fe67ff776ec46
2a2a37ff4cffe4ff
fe674cffff77ff2a
75df774c57ff3b47
b377fff3bd3df2a2
d6eff5d6e6c4fff6
6a2ff77ff5c4fff5
dffcb08fc46eff2a
7776efff5d55c475
ff77ff5d5ee6ffd5
73b67b3ffff776ef
2732564c4c4d77ff
f77fffffc4775c4a
ff4c576676efc3ff
2561947c43b3b47f
4c575a253575db36
ff76b3ff3b772a4c
3b3915971966c477
2a37a2ffe4cf76ef
7fff777fff76a277
ff776effd5764357
7c47762a4791ff6e
fff2a2a57fff74c4
777ff76c4fffffff
71977ffff77ff3b6
ffa2fff2a2a67ff7
e660847ff4c6d5df
77fe6777fff77fff
5df773b57c4c4ff7
e6774cf4c4ffe677
5b37fffe6ef5dfff
7e5dfffffd575d57
fff3b37b3fff1977
72a575d56c3b77ff
c4c4a27672a77fe6
508ffffe3bfd5775
e65917667776efc4
772a26a29177776e
5776ee6efc4775df
7fe64b3b35b39175
1775dffff2ae64b3
75de65b372a42a29
cfe675dd4ff74917
ff77fff2a47ffff4
674cf2a67a2fffff
ef4cffe64b375456
ff4a27771937b3f6
b5c46ef3b3ce3fff
3ff3b3b3ff085773
fd565674c47591de
ffffff6ef6eff7ff
fc4776efff77fe5d
a57ffe4cf4c5ff77
cf77ff77a2fd5772
67ffffff76effff4
72a76ef77fff5d3b
ff3bfffe63918066
4b3b3ff774c576a2
ffff2a7774a2ff77
75dffe3ffd1fff77
46ed576491ffc3ff
277776eff2a75d5c
664cfd553222452a
b57c4e5d676effc4
0ff3b3775df2a5b3
5d57ffd5ef777089
5ff7ffffe66efff7
4a2ffffffff76efd
77a2fff75dd57544
3b47ff77fff777ff
7fffffff4cfff75b
ffe4cff77ffff2a7
fc4ff774cd1fff3b
aff8051951947fff
eff08fffff777772
ffffd5742280ff76
44cb35807410476e
ffe4ff5b3760866c
2fe6777ff3bfffff
7b3a2ffffb2ff65a
ff3b77fd5774c3b5
6efd5775dffff4cf
d5c4d554a2433577
775c4fffff74c5c4
3bf0808080df76b3
4c56d5dfc46ed577
7fd4cf0877fe64c6
ff777650847a2ff7
6491791fff76efd5
fffd577755b3fffe
3b476ef74917673b
2a4777fff77fc477
08080dfffc2ff777
cfffd5280fff0808
3b380776efc46674
fffe6eff3b674a27
19191dfffffd55b3
75da2ff191ce1fff
e674cf08080837ff
ffe6774cfb3ff77f
ff775b3fffd5ff77
76ef5d5ff775c4a2
76ef7d5eff2a66a2
3e4cffe4fc4ee677
77fff77fff3b776b
fffff776ed55dd57
7776ef3b3ff76b3f
7fe66ee6effffff7
ffffffffe6772ad5
776efff77fff76a2
ff77ffff76effd57
ffc4775de67fd5ef
a56a2a2a77d54a2a
f4c4ec3ff2affff2
6c4ffe65dc46591f
77774b35b3fffff7
fd570808fc4763b3
77ff7691967fff77
f775b3773b3fd519
b37fe6ef772a391f
7ffd5ff5c4cf1956
5d576433466efff7
775df1977ffd4ff7
cf1961937fffff2a
5d5a26ef3b57c474
f775a2773bd1ff77
c4c4ce2a67fd3bff
ff777194791fff76
ff2a5c476efd5777
755773b77e5c4fff
3b374c6d56b3ff77
ffffffff3b3b674b
7c4e4c574ca2191f
975c44c4a2777194
75c4f7d5c4773bf1
ffe6754576ef75b3
6775a25a2ce67fff
75dfffff76b3fb36
fe675b3ff7777fff
9173b3b3a2df0fff
3b7b3fff76efff91
77fff77fff4cffff
37773bd391fffff7
4c5d5774c46ef73b
7765674c5e67ffff
5ff77fff3b57a2ff
4cfff3b577fff776
4cf77ff4c75da2ff
ffffc2a2cf2a2c47
6e6c475d5fff0877
cfffe6eff3b6fff7
ffc3bf1977e6c474
ee62a3917ff5df77
3ff776effffffd56
4a249191775c476b
7ff7580777ff74b3
3b4ff75dffc4ff77
d5ffd5df75917755
5791ffe6eff77fff
fffffe5df2a2af08
ff2a5773b4c1977f
fe3b3b3de677ff6e
f7776efb33474cff
774b3a27764a2a2f
66a2a2ff4c4effc4
4fffe677194a2ffe
7719576efe63b57c
d56c4ff5df77fc47
75c4dfffff77ff75
f19fffffe6777fe6
74c66c4fe6776a2f
ef2a2fffff76efd5
75dfffe649191776
5d57fb3ff77f8055
b37335663b5775b3
73bffffffffff76e
1919fb36533b3fff
3ffffffe3bfffff9
fffd575df75a276b
ef775dfe2a77ffff
3b4a2ff2a2a2a2a2
ff77ff74c54c55c4
fd5dff76d5fff3ff
d4cffc4773bfffff
77ff4c4ff08fbeff
c476591ff2affe67
2a72a67fe4ffffff
b1fff2a77ff776ef
7fe3bfff77fff73b
364464cffe540857
fff19fff75c476eb
9191917535773b57
f4c77ff75c471937
37fff74c45b3776e
193a2fffc4772a3b
7ff4c4c6d5fe6497
ef74c5b3fff77ff7
56ec4ff4cffd57a2
3bf2a275672a57fd
f2a4776e913576eb
74b3ff774c4c57ff
6c43bb191df5dd57
ff775dffffff72a5
fff75a2a47fe3bf2
d8fb376efe67775d
c4fffe2a2bf2a2ef
ffff2a7fff2a2ff5
7ff774c47fffe64c
fff77fffff4c6d57
73b35b77d5d55d6e
fe6776efff1977ff
ff76efd5fe6775df
4ff1977fd5771957
665b3fffffff775c
2a77b36ef3b3a276
56771965b36effff
ac4774334664b376
fd56a2ff6efe5df2
ee673b3b47ffffff
77ff5d5d3b56ee66
7772a37a2ff74a27
576efffff1977fb3
3c2a67ffc4fffc46
f6eff3b576eff75b
d5ed5742a3a2777f
775917775df77b3f
e6ef4cff084c4fc4
fff4cfffff77ffff
356ef771937ff76e
75d5d5d65dfa2643
5b3b3eff1955a2a3
fff73b47b376ee67
a2a37b3efb9dc4c4
273919191ff2ad55
ffd2a2a2a37b3b3a
c676a2774cf1957f
33576eff774c57f4
59180777fe4ce675
7b373b53b74ce195
c4b37ffd55919194
5df0877fe6772a56
2a56c47ff1919191
e2ffffffe6763a2a
67ff4c5c473b67ff
9172a47fe674cf19
67ffe4c3b36ef086
674cf1977fc4773b
5ff75c4c47777423
3b45c4a2775dfffe
5772a577fff5d5ff
4c47fd3bf1fffffd
5774c4c4df772a4c
a275677ff5df5d5d
b673b491ff3b7773
b37ff5a2765b3ff3
37fe6e3b55df2a75
3fff2a573b63b56b
fff66772ac2ff77b
6eff759176434566
7fff4c5776efc477
ff77b3d575de64c4
5df77fffe66b3b57
f6ef5a273491ff77
fff73b47fd5777ff
3b37fc4ff74c4fff
b4b3772aa2ff772a
f4cff774c475c4c3
fff77fff77ff3b3f
7774c491763b4fc4
bb1ffe080ff3be67
c4b3ff691ff3bf73
7ff776effe675dc4
4effff5dfffffff7
f4cffff4c477ff7c
455a2ef75b37777f
a5a2776efe676200
61947fff73b57ff2
1ff759177fff2a19
c47ffff3bf774b39
f4cf77fff75d66d5
dd573b3791ffe4cf
574ce673b4791775
77fffff1966b3916
f3b47744a2c4ffff
f7776effe6ef77ff
ff6ef7774c4776ef
fff76ec4534776d5
76efc4ff6e6effff
5b3774b376ef2a27
fffe67739191774c
3a277775dfff6b3f
ff77ff74cfffff3b
f2a7fffffffff5df
72a47ff6ef74cb2f
5c4d64b37ff77fff
56c4c475d5d5fd57
7fe67774cffff73b
dfffe673b55df087
d5eff776b3b3eff5
fff75b35b3591776
a7ff75b36ed2fa2f
ff4c4ff74c4b3ff2
7ff774cf08080847
ff776eb363473b47
b56a276eff3b77ff
3732a2ff77ffe5d3
efe67a2ef6d576eb
f7767774b37753b3
4c677ff74a2fff6e
f2a64c64c6ed57ff
fff75dfbea277fff
5dfff1937fe677ff
3bfb8dfc2ffe6557
7fff74c473b5b377
ff76ef76ec4ff2a7
76efffffd5ffff77
f3b56c4c4776efe6
3b474c47c4ff5d5e
ff76c4d5ffd57677
fff2af2a5775dd4f
ffffffd577ffff77
ff0855a275d5ffff
d191df193775dc4c
3bfc4efff08677ff
fe6fff1919175dfe
c4e3b77ffffc2a2d
c4c491791c4cf4c7
fffe2a2cff74c67f
fd2a19191ff775df
669174576eff775d
6e4c67fff77fff19
f74cd08080877ff7
c77fe673b2a67fff
0775df776a274c44
e191977fe6719378
dffe6775df74c4ff
2ffd1ffff3b5c475
4763115775dfffff
76a2fa27ff75df19
91b91ff75b3ef6d5
77fff777ffc4dc43
57ff74cb376775c4
77ff5dffffff3b3b
674cfe67a2ffd5ff
b375c4ffff73bffe
5dff77fff2a774b3
ffff76ee19193a27
7c4fe64cf2a577a2
cffff774cb2af1ff
f4c75dfffffff774
bff74b37fff74c4f
75c477a2fd5dffe3
74665b3fff4c5df7
4676eff2a773b491
080846b3b375dc46
7fd56680ff738078
cf1966ef2a775df7
ff7775df3b677fd4
76a273b3b57ffe67
0ff77fffb3680fff
0476ef773b4c4778
76ec4ff3b3b39130
65574cfffe62a2a3
f76ec472a7c47755
ff74c577fffffd1f
7fff3bf6c477777f
eff75d5b3691ffff
b35a2ff73b391776
3fff4c4ffff4c4c3
ef4c673bf080effc
42a37ff4cb366776
c47ffe677ff76a2a
ff19e191dfffe674
5dfd5763b33b3eff
73a274c2a77fb3ff
4b3750804691fff7
f74a27917775de67
8080ff5dffe4cfff
2a47fffe62a35df0
fffd572a4a272a4a
75df75a2a274ca2f
2a372a67ff6c4ff7
777fc4664c4fd54a
e6772a577fff773b
ef6b3777643576ef
b6c4e5b3fb376776
3b47ffd5773a2773
5da2773b6c4a2777
a276efff75dffff7
fd9cfffff77ffe67
6effd5ffffffffff
73be191ff7764477
7ff777fe674c5c47
574cf77fff3b5b37
eb3753b3effc4dfd
d5d57ff775dd5776
fff19ffb9d91df75
9f08eaee67ffffff
cf1966efffffffc1
e3fb3ff775dfffd4
57ffffd575de6eff
d5776eff6c4e673b
761945b37b3a2fff
7fe64b3b3b3ffe67
a2ffe3b3ffb2fff7
6a2ff774b372a2a2
fffe677fff77fff7
3776ee6791ff4c67
74cffe66b3ff77fb
c4ffff6c4eff5b37
b3b3fb3654580ff4
f1977fff77fff3b3
7432372a67fffc0f
3b573b4591919480
a475dc3ff75a2777
f76efe5dffffff72
76eff191d91ff7ff
55a2ff2a5c477ff7
c46b37fc46543b37
773b37fe67761955
fd5df2a3743b4fe6
ca26effe4c4dff77
fc4efb1ff4cfffb8
ff77fff74a271977
5d5d574b37ff5dff
02332a2ff77ffff7
0fff775dfff80085
75674c576c4ec478
773ba2ff2a6b37a2
080cfff3bf2a67ff
f77fffff77fffffe
3b67ff3b3775dfff
08f91ffff5c4ffff
72a66efe67744915
c476ee67ff5a2745
f3b674cfff777ff5
73be3a2766775dff
3a27763b4c4c4917
b3b4c4c475de3b3b
c4dfffff2a575df3
fffffd57777ff4c4
d57673be66a2774c
5fe5ffffc3ff5d5f
e6776ef5d6ff4c6d
ffffff75de67ff5d
b37a27755dffb0ff
22a77ffe64c47763
5dffffe8afd808ba
f74b37fffe4446ef
1937ffff2af7776e
fffff76ee6c4ce19
46ef9171966d4c67
fffff74c47fff72a
775dfffc1ff7774c
fffb37676ee677ff
c5777fd575d54b37
cfd57ff4c4c47ff4
b3efffe3bf773264
4c6774c4b3fb3765
d5fffc4743b3b3df
1ff74c45c46c47ff
5454cfffff75df19
2fffffff75dd3fb3
a275760857b3de2a
e67773b5c4c4c4c4
2a77fc4765a2ff2a
c1ff75c4ec4ff4cf
22575dffffe6efff
91971957ffc46543
b47fe3bd2ff75df1
ff191cf75a2a2773
f7629108708fffff
a75c45d5d573b47f
17774a275dd4cff2
dfd5fff2a2a2a669
c444673bd57b3ff5
47fffd08080ff6ef
c5c475b36a2eff4c
7fff76c4e6ffe674
f77ffc1ff77fff77
7fffe67775dffc4f
ffff7591774ce3b7
08fd3b3fffe6774c
c5771967ffc46480
7fe66c4ffd4ff774
fe4fff77ff7777ff
74b3a275de67ffff
3a27fd5433476eff
fc476434773b3b57
a2ff2a677fff74c4
36b3ffff4c4ef3b6
719f808dd4c65d5b
ffff76a2ffc0ff77
4ff2a2776efff3b3
c4a2fa2ff6eff4cc
e2afb3619fd4c4c4
fc4ffc456194791e
75df191991ffff6e
7a2fffff777fffff
8ffff6d5b3ef75b3
fc808f91ff4cff80
4c47777fe6ff75df
fe660847a2fe65df
ffffff1977fe4cff
f776effffe5dfd5f
76efff719279191e
391791774b3775b3
fffffff77b3ffff7
c4fff2a2a26a276e
fff74b3791ffc1ff
6c4b3ffff76c4e77
6ef77ff77e4c5d57
76effc4544677ff7
b57fe5ffff6fff77
7fd576ef77ff74b3
573b46b3773b4cf7
ffff77fffffe3b3b
5777ffe65df3b5c4
ffff77fffffc4c3b
947ff777fffffe5d
48080826a2fa2761
ff5c4776effffd56
fff776efffe675df
ff72a76c47fd3ff5
73b680743222365d
d6c4e5dff4c4cfff
ff1917fff6ef7775
fd5777c4efe6777f
3fffe2a2a2df777f
476673b476a2ef3b
57fb36774b37fe4c
3b3ff7fff4cf775d
75df75c47a2fe66b
ff084791fff5c477
c4775c476ef2a66e
dffe63b45a275dff
5effff77fffe3ff5
4cf080ffffff77fd
ff772a46b391fff7
74a275575dfff2af
6c47ff74c4c473b5
d3b3dffd5ffff197
ff775dd3b55d67ff
56c4f4c56effffff
72a3b37ff73b373b
4c4ce19192780757
f08080a88fd576ef
ff73b3708080bf08
4fff3b77c4c4d5ef
791ff772a37a276c
fe2fffffffff3be6
2a27a2a4791fffff
77fff775dfc46455
1ff7ffe4c4c4ffff
a2775dfc3ffffe19
ff4cf77d57fffff5
773b374c477fffd3
c4ffff75b374b3b3
f74c4c67fffff197
553477ff77773bff
2fffffd5677fd575
5effd574473bfffd
fffff3b4333565fd
c4b3ff77fd5772af
532180808377ff74
5dfd57775de3fb37
76effff773b47b37
7fff5dff3b75d5b3
b474b3b3776ef3b7
ff4c7fff3b67fff3
7775dff74b376eff
dffd19f08f0855b3
2af2a7b3fe4cffe5
67742a2a28080ffe
fffffe3ff775dffe
4c4c4c67ffffff5d
77fff4c574cffe67
1955b77fe672af19
c4755df3bfffff19
a67fff291219174c
a2fff75a26a2c2a2
73bfffe191c4d776
ffff76c4d5774a27
2708b3fb3fff3be2
ffffffffd5755408
479177755a2ff5b3
3fffffff2a6d5719
5c4fff2a776efffe
5dfff39175491434
67ffff2af2a47567
75dfd0ffff2a573b
5c47ff77773b3917
676a2776eb372a5d
4cf75c44b37fff4c
476efe5fff76effe
ffff2a76c4ff775c
d572a6c44b376a2f
dff3b677fff3b67f
77ffd5dffc475565
3be2ffff775b3ff7
d5ffff2a77d5c477
fd3fff2afdafb35d
f77ff4c4c4ff77ff
ffff4c2a57b376ef
fff4c4ffff4c57ff
fd919fa24cd43a2f
476effff75c4772a
76efe6675dff772a
91ff77ffd5680ff7
73b35a2a1956ea26
f7776c4ffff76eff
fff3bffffffb1fff
2efffe65de67ff77
ffe4cfff3b3ee65a
5df74c46c47c4fff
3a2744a2ff74cffe
a21276efffffff77
cffb1fffff76efff
f77fff6eff77fff4
75b3b66b37ffffff
4a2775dff76effff
7ffe675dff77ff77
7fff77ffb2ff74c4
72a37fffff197194
76ed5776ef5d3b47
dffe676ef3b574b3
d5fff77c4efff3b5
d5fff5b37772a77f
591775de66e6d5d5
2ffc4ff777ff2a57
2ab1fffffd3ff77a
76efff4cfd5a2777
5c4fff75d5ffff77
3a291ffd5777ff77
fff77fe673b473b3
7ff6eff75b3c4777
ffd5775df4c4ff77
576ef775a25575df
c65c47fe5dff3b3d
d5776eff77ff7774
af0866b36d5b3fff
29129280776ee672
bfff775b3b491ff7
662a47775b3b3ef3
775df77fc4750837
f7ff7765664b3fb3
e6ee676ef77ffc2f
d3ff45a2ff76b37f
8fd5b3775de65dff
f7ffe6776ef76ef0
77ffc4434453491f
5c4fffff77fff2a4
07764b3b67ffb357
591fff76eff2a558
7ff77fff4c4fff77
3b477fff3b7fff77
76a2a2a3b3a27567
77ffe64cf19191ff
77fffff7fd5763bf
4ffffe5a2777ffff
fd808ff5d5ff4c4c
7b3fff777ff3b76e
77fff5d5dfe66ef7
a1ff777ff7708677
7a277719677ffe19
d57fff4cf77ff2a6
4917775dd55df77f
575db3677fd55334
08ec46efd5752917
3b375d5dfffff919
6c4ffff77fffff3b
64c57fff7fff2a57
ff5dffff0866ef19
775df3b6fff73a27
7ff3bffffff6ee67
4cfffd5fd4cffff7
708028072a5d77fd
ff2ad57763a2a2a2
1957a2ffff2a677f
7777fc4df75db2ff
423574cffff2a691
a57774cf77fffd57
c4fffff3b3effff2
77ffb3ff3b3ffff5
ff77ffffff777fff
fff774c57fffff4c
7ff3b6775a2ff5df
ff5d5d57fd4cf3b6
fffff2a2de66c4c4
fff74b3791fff4cf
8b0ff2fffff74cd1
ff2af2af2a57ffb0
2a46b377591fffd2
774b3763b4ffe677
3b3b3fffc2a2cfff
75d57ffff775dfff
fe6743345775dc47
7fff4cffff1957b3
f3b37665b3ff75c4
0bf0845a277fd5ff
c4c4c3b36b3efe08
74cfffff3b67ff77
2cfd19d1ff778065
72af0877b375df2a
fffff80473bc47a2
d2ae1fffff77b3ff
a2dfc0ff2a2ff6ef
5dff3b473b37ff77
fff77fe6ff777fc4
56eb3480680ff3b6
ff4ce6774a27772a
c4ffe67763a2776e
37773bb3ff4c75d7
08072a65c4775c4b
fffff2a2ee640840
6efd56b3ff4c6e6f
4dfffffff2a2ff77
6ee675dff1977b3c
4c4c3b67ffff3b57
f2a5dffff73a2a4c
f76ed573b1947fff
74c47773b47fc46e
d4ff77ff4cffc4ff
ffff77a2fe4cf77f
fff773bf77d5e6e6
a25a2a57ffff7777
76d5ffff2fffe3b3
ffff0808075673b3
f775b3ff774c56c4
ff74c577ff774b3f
a676efff7776efff
2ee19f19776a2772
8fffe3fff6ef777a
aff0867fffd80f80
5dfffd4cfffd1ff2
c47773a277676efd
ff4c576eff73b36e
b3fffb3bf1977fff
e3ff4cfff3b65d57
7c4ef77a27fff7ff
fa8bfb0ff2affff7
6ef5c4fff2a2a2cf
f74c4c4c56eff3b5
76effe677ff777ff
ff74c47fff777ff7
776eff5dffd5775d
3375dff2a4776ed5
c477ff5dc4dd5fc4
47ffffe65de3bf75
54ce674c5b374c6c
7ff4c56e5d575c4d
77193b3773b3ffe6
b3fffe2affff4b37
fe63a2ff4c3b75b3
776d4c6c4d5fffb3
f44c4effd4cffff7
91927ff3b77fb3ff
b3646508776efff1
5b3ff75c47ffe63b
f775a2770837a277
fc3bf7c4772a676e
5dffb2a2a2a2a2ef
ffe4ffffffffe677
675475df3bfff3b5
b57ff3b673b39175
0fff0877ff72a4b3
76efff775dfff778
376ed5dffff3b5c4
72ae67ff774c575b
2a3b371931937917
1956ef3b3fff2a57
75dffe3b77ff76ef
f772a57ff4ce6777
575c4ffffc3ff4ff
5dffffffffeed56d
dfc4ff7777ffff5d
fc2ff76effff7775
677fffffd564cfff
e6fff7777fff3b5d
f777ffff1967ffff
1791ffff5dfff77f
ffffffe391743639
3772a376674cf75d
fff4c47563bf087b
7ff77774cf2a7a2f
f77fff76b3fffe67
2a2a3b76effff77f
3fff2a2a2a2a2a2a
a2a191ef191ef77b
d5774c5c475dfb33
772a36a27fc4776e
f4c577ff775a2fe6
5dffffffd57ff76e
1ff77fe673b55d6d
47a2a2a2ff72a279
fe6773b576c4de19
f76c477fc4efffff
3bb3766775b3fd3f
3e5dfd544777fff7
7a277655b3e64b3b
b3b3a277b3fff086
d5774c57ff3bf3b3
772a4c4cffffffff
fb3ff4cf3b3cffff
754576ee66ef77ff
47fe6764cff4cfc4
ff191efff1977e4c
ff772a57d5ffe6ff
3b3ff3b776ef7791
d3ff77fff76effff
76ed5d4c573b376e
ffc477738074cfff
fd5ffff75d5d76c4
5dff77fe5df74a2f
7ff4c3b47ffe67ff
477ff5c47776eff7
efc3ffd80f9bc47c
76ee676ef4c47776
74c6c4f5c4ff7fff
75c47ff75dffffff
b5ff919dc47fffff
fff776ed5eff75b3
15676ec46ee5ffff
b35df76efff191f9
7a2cf2a2a2df77ff
d6a2776777ff72a4
fd57ff775b3776c4
ffe673b67fe675df
b577ffff19d1ff3f
a2fe5df3fb3ef773
474ce2a66c46d575
d4c576ef3b7fff4c
ff6efd5775dfe675
3bf3b672a77fe5df
ffd2ff5dffb3fffe
a25df2a2fe6ff5df
4cf6efffd5591753
ffffff2a4776effe
fd5ff774cffff777
a2a219fd571957a2
324672a57ffff762
f77fffff774c6b37
20877c474c47c4ef
76431142af9173ba
9177fff3b6b3c4c4
7ffe2a774c573b55
b3680512476effe6
77ffe659169175df
a27d5fff77ffffff
dfff76efffd5ef74
f777fff2a5b37775
73b6fffd1ff7791f
4c4c4ff775dfffe6
ff3b75a2a2dffff7
47fff5df591777ff
2a291fff7fff4c5c
777ff76effff772a
b76b374c56c47fff
75a2775dffe3fff3
35453bffd57775df
77776eff77ff764b
f3b376ec4fff77ff
7645776ef4c4ffff
c47ff75c4effffe6
7619259129171976
521446a2ff5d5b37
fff4c5776ef4cfc4
37fd5ff775323677
5dffe6765572a64b
e5d7fffff3b5d5ff
f77ffd19776ee6ff
ff2a5b3773b477ff
2ffff5dfe4ffc4ff
75c4fc4df74c577a
7fb3680e80ff5dff
76ee6774a24cf197
c4776d5c4effffd5
67543673b475b374
945b3917776efd55
b374cf0877fff191
f75dffffff5df777
b47ffe675c4fe6ff
194b375de2a2ff73
f7751924a2915919
fe3be3b37ff3bfff
74cffe67775df4c4
b3ffffffff76ed57
5777fff774b37776
c472ac0ff1951191
3bffc44477fff3b4
ffff1966d5d5ffff
558076774c55dd57
ffe6773bf19577fd
6ee66effc45575df
554cf5dffffd5667
c463291ff775dc47
4cfd5776ef76c4ff
d575566774b377ff
fff76c476ec4ff5f
ff3b675a276774cf
191cffd5773b37ff
575df77ffff4cffe
a7d5fff77fff4b37
3a275dfc47774cf2
77d5d66effffc474
75dfe66eff77ff3b
7ff4cf3b677ffd57
c4f5d577fe65df77
c74c57fffc2fff77
5df3b3b6c475de64
ab8cfff77ff7ffe6
7fe675dfd573b572
fd4cffff4c67fff7
2de2a2fff2a5776e
773b47b3fff7776a
c66c4b3774cfff77
6772ae08080dfff4
b3777fff2a77fffe
c473b67ffd575673
b47ff5d675b3b574
5774cf2a66e6c473
3ff77ffff76ed5fd
2ff776675dff4c6b
2a2a2ff7775dfffc
c57fc4dfe67fd574
e1ffffff5df19774
37b375dfff776eff
7ff5de65df5d674b
f77ffd080fff2a67
9577ffe67a2ffd19
77fd572a4b377671
475c4c4b373b47ff
fe5dffd576774c5c
917776efe3b53b37
c2ff77ffff2a5775
b37791ff77fff73b
7fb34431977fff77
a27a2a57ffc2fff7
5df3b55dd5771925
8ffff772a47fc4fe
c4fff2a7b3fffff0
277777ff775d577f
d5e6ffff7691774a
75df3b5773b57ff6
a4771967ff77ffe6
52476ee6ffc47772
6effff1967c4ffb3
ff1967fff2a2a277
f6fd5772a47ff77f
291773b5a25a27ff
19ffc1ffe080ff2a
774cf77a275dffd9
7ffe6ff774c57fc4
776d5ef4c4c67c47
2777ff77fff774b3
77b37fffffffe66a
b34676ef77fff719
e65b3dfe1ffff77f
72ad1fff5dffffff
fffff5dfd573bd57
47ffe1ff3b3772a7
3bfffc1ff75dd56c
73b37a27772a47ff
4dff195c4c4c4b37
ff5dfffffc4ff4cd
5dff776a2d5765a2
4c4ef6e4c67b3ffd
57fd5776efa25576
456728058708675d
3b576ee673b4a275
2fff7774cfe6fe67
a47ff77fff76effc
6b3b3c4fff7772a2
5dc4780767380777
e3ff77fffd1fff77
fc4ef4cfffff191c
ffff6efff77c4eff
fffd57201376efc2
c4cf75c477a2ff77
777ff3b67ffd5775
f2a66a2a57b3ffe6
3ffe4cf7391947ff
4ffe674cf2a2775b
791ff4cf3b3b574c
f75dd3fff74c4591
fff773b56d2a57ff
c4fe6ff77ff76c47
f7774b3773b4f5d7
ffe66a2efffffd3f
4c47ff3b67b3e5d5
8080877fb0ff1977
b3b5fb3773b4ffb0
f74c47fffff3b774
57ffffff6eff4c4f
6ef3b3b3773b77fd
37ffff77fd5effe6
e1957ffffffff75b
fffff776ef3bffff
bffd1fff777675df
491fe4cf191bffd8
2ff774b33b67fd55
fff77fffff73bd2a
9c0fff3bfff772a2
f3b3de674a2effe1
fffff77c4fff77ff
7b3c775b373b4c47
475c47fd576eff77
ef74cfff74c47a2a
654774ce2a2a2a26
72a26a27744577fe
ff76ef2a576ec43a
ffff777ff5d576ef
7fa26775d5ffe1ff
d5d674a2771964c5
5dffff76d4c47775
77fff775a27662a5
b2a67fc3ffff77ff
4b37775dffe4cff3
7fff75a2a5ffff77
fffffff777fc4ff7
91744774b37fffc4
fe5dfff74cfffe65
fe6fff5dff776eff
fc4773bd5764576e
ed5ff3b37fff808f
591775dff773b476
7fffff77e4c46ee6
375df77fe6d576ef
efffffffffff774b
76ed57ff4ce67776
d57ffc4ffffd9cc4
d5fffe66c4fe5dff
fffd55a2ef0876d5
5b3e5dfff75d57ff
916441937fd5df77
ff76effff194708f
3b47ffd54b73b577
dd3ffffc4ff76a27
27776d5ef77a2775
3bff919ffff3bf2a
4fc45575dffd5fff
fffe65807774c46c
c67d4c6fffe65dff
75da2ffffb1fff74
ff1971941936a277
7775de67fff75a27
74cfffffff19ffff
f4ce6fff4b3fffff
f77ff775dffff6ef
fffff74a2917674c
a27674cf080ff76e
cf3bf2a474333664
76ed56eff191a080
91ff4cff191df2ff
7776efffe6591791
fb0ff3be29128080
691775df777fe4cf
f3bffffd5776d5c4
f4c577fff776efff
fff4cfffe2af76ef
ff74917776ef6c47
fffffe675454c4ff
fffc46a2efb1ff77
2a56ee19d0ff76a2
fd5fffe19191ffff
c47a2ff774cf080f
c477776ee675df74
f5dff77ffff77ff4
ff773b4fffd4cf4f
053333477491937f
f75a2775df3b5758
6efe64c19391776e
e5df4cffe673b377
ff77a2e677fffe6e
691772a6b3774cff
775dffb36574cf77
a2791ff5df77ffff
3b65c477ff73b672
cf76c4ffffff3b3b
4675dff773b37fc4
19191ff3bfffc475
4c5d575db3491919
3b54b375c473b377
3b3b3774ce67a277
877ffff6e5d57fff
cf77fd5fff3b5770
e6ff76c4b374cfc4
44ce4ff7775dc4ff
4c4773b2a67fe663
92773b577fc4775d
5fff773b46b3fff1
fff74cc47776ef6d
7e6e6c475df1977f
fffd5ef5d5de64c5
b5d67ffffd5565df
674b3fb3dfe6eff3
3ffff2a47fff3bfe
ffc8ac2a677fff3b
ffffd5fe6675dc4f
354308380ff3bf77
77fffff1971957fb
e5dffe67ff5dffff
fe676effe67ff77f
ffc2af2a24a2a77f
ff76eb3df75c4fff
4c5c4777fff76b37
9191cffffffd5677
4cfffe2fff773bd1
473b377fff77a277
91334662a45de65c
777fff75d5c473b3
775db3424775d5c4
8f080af191937807
74cffe4cffffffe0
791fff4ce64c4791
91774cfffc44cfe6
773b4c4c4fe67775
7fffff3b3efff3b5
df77ff75d64c45b3
fffffe6ee6777ff5
676eff776eff3b77
47743a27561967fe
fffd575df74a2708
fe67b3ff7772a5a2
773b3b5c4ff3b5ff
4b3fe6776eff1967
7771919190810257
7ff76ef776efffff
8033675dfffe2a77
a277672ad1917443
775c4c474cfe919f
fffff3bfffff2a47
5c476effff19191f
5dffd576ef4c4ff7
430877a2ff77b3fe
3b47ff77d4c777fc
3b6772a66d5d5d57
ffffff6e4cff7fff
3ff4c5fd57fe676e
5d4cfff2a574cffd
f191dffff775dffe
6effffffe2fffe3b
fff77ffc4cfffff7
75dd5ff5df5eff3b
f77fff3bf75c4a27
5d5fffff2a76d5ff
f5df77a2ffff197f
effffe63b4a2776e
777774c4ffffff76
ff777fe6773bc2af
777ffe2fff5a2791
3b3775c4d5ffd5ff
57d5d67fffffff77
fff7774cfc43b76d
91df2af2a2774cff
c5fffd52af80808e
4ffff74c67fb3764
a47a2762a291775c
4d775df191e674c2
fffffd19d1ff75dc
77fff3b5b373474c
75dfff77ff3bffff
ad2ff772a2affff7
5780fffe6efe6762
fd3ff5dff76efffd
fff77772a57b3fff
77ff4c574cfd4c77
a27434673bf77d3b
6ef776ef77fd5774
7777fff777fd5ff7
f4c5754574b3ffff
a23a2a35b33bffff
ff776e775d5c4773
1291ff76ef4fff5d
77fe67fc45345529
76eff2a572a476ef
fb36576ef2afffe6
3b67ffe676571967
f76ef195774ce4c4
6efff76ef2a57fff
fe676c4efc473247
5de4ffff2a72ad8d
a2ef77ffffd3bffe
775dffd1fff3b675
f77fffff4c57ff77
91ff5df7ff77fe4c
917675df77b3fff1
fffff2affe661927
f6ee6ffd5760857f
dfffff4cfd56576e
effffffff774c575
55de677ffd5ff6e6
e676ef774c6d574c
bff4c67fe65df4cf
2a2ffe66ef777ff3
3b57fff2a6b374ce
f3b777ff5ffe6777
f773a291774cd57f
e67ff4cffd576a2f
9129180ff5de3b3d
f77ff4c4ff772a22
5a274c4ff77ffd5d
fc43870827ff4c57
44b3b65d577ffe1f
6791775dffff2a6c
f77ff77fe677fffe
75de676a2ff7ff6e
776ec47773a2a4a2
2a47c4efff76c4c4
3bf3b3ef3b576467
6ef75df2a5777fff
75d6d5ff6d5fff77
a2a47fffff6c4ff7
f5b3775d5d4b3762
91cf77ffff4cfe4f
7777fd54a280ff76
efff73b67e6c47ff
7ff7775df77fff76
a7c4ff77fff773b4
91ff76a2ffd4cff2
5c4c575c4b3ff776
775dff0865db2ff7
7ff776ee677ffe67
a2fffff72affc477
77fff3b575591ff2
91bf191937ff5dff
777fffe64b372a26
7b3fe65b37777fe6
f7ffe41977fff195
77fd5dffff773b3f
ffff3fb3ffff74c4
ff4c4c4c4c47776e
19ba2a77fd57777f
3a27623543a2efe9
f74c5b3780ff7677
fd4fff4c4772ab0f
64cf77fe3b3dffff
3b375c4b35a2fd57
fff4cfc4ff77fff7
ff776ef2a2a66e6f
a26a2a2a3f4c4fff
b3776d4c74cd1935
e6774cfff2a2a575
fff7773b4c47b3ff
f3b73b37774ce4cf
d5633572a67fd56e
540873b4a277776e
6ee6754566648043
080808ffffe5dff7
a2691cf195740877
54b3cf919c4b374c
effffff77ff4b377
ffffe6591ff77776
2ff77a2fa2cf76ef
4cfff77ffe6772ad
dfb3691ff3b3b377
fff777ff77a2ff75
f4c4fff777fff77f
75df912a6771977f
72ab2ff777fff3b7
4753b57fff3b3b57
c67ffff0877fff3b
4cfff76ed55c4c54
f76ef4c45df19677
ffdafc45d66efd5f
dfd577ffd5ff776e
791ce1ff4c476775
b5a274ce191bfff7
fe1f91ffe6ff7773
fd3ffff7774c7c4f
a2fe64453b3ff77f
677ffff087772a47
6efff4cfe6758075
74ce4c3b57fe6ef7
fff3b675dffff777
74c4c57ff4c4776e
5fffffff3fff3b77
77fd57775de3b76d
ff775df749176319
2ff7764a2a2ff2af
df5d4a2774a273bc
91742255de555675
4fff77ff4c4773b4
691ffff3b375543b
7fff75d5d57fd576
76ef2a2a2dffff77
3bfff76c4c577fff
b3b33b56d576efff
fe4cff73b391ff73
675dfff5df7fff5d
74c4a272a57ffc46
ffffd56765b373b5
cffffff74c47c4df
fffff775df777fd4
308729191ffff77f
808038072a677b37
f4c576eff73bb19f
73a2a56c4b3fe4ff
f74b3b47fe67ff77
a2a2a36a2dd4ffff
74cfffff76d5d573
ff775dfffff77744
fff73b67fd577fff
91ef2a77fd4c477f
6776323532a29191
ce65c4ff77ffff2a
f3b2a2a2df4c5ff4
780ef2a2ffff5dff
8cffffff76b3ffd5
e67a2fff2a2dfc80
69176ec4677ff76e
e6ffff3b477773b4
ffff7777fff5d776
7fffe6fff754462a
a275dffffff08085
b3b3ff777ffe4cf2
91f9163365df3be3
3b77ff75dff73a27
77ff75df75dffe67
f77780775dffff3b
777ffffffffff77f
c3bf7b3774c4fd57
3b67ffffe676ef76
ffff5c4774334319
f2a5c4fffd5776b3
201675a2fff3b3ff
3971957a2ffd5753
b3b3b3fe67775da2
4ce3b675a2691773
f7777fff76ed5777
7652a573b37a2fff
5b3752a473a26917
ff4cfe67b3ffff5d
e6fd5777fffff191
4a2776ef3b4774c4
f76effffffff773b
ffd4b19b1fffe6ff
4dc19f77fff774c4
ffff77fe676ef76c
5df3a2308708ffff
6a26efff4b3776ef
7a27775b3ff3fff7
66ed575562a19192
77556777677fff19
f74b3b37b2a46917
8022a27566196a2f
5df776effffff802
a77c477fff75b377
b3fd5eff74a21972
fffffff2a4c475c4
191fff77fd4cf77f
6772a5b36c477fff
fff75d3b57fff6ee
ff76ed56effff75d
4fffffe2ff3bfd5f
7b3fe5dfffe6764c
19fa2bfffff73b5e
575a291c9198080e
4774ce191df76e4c
ffff776efffffffc
7a2a57fd577195b3
3777ff776ef77082
74c475df77ffe64b
775dc47533541937
2df808075dfff2a4
4a2762a4c57fe66a
5dfffffe3b377577
b376efff76effffe
080ff772a577ff74
671957b374cf1918
080ff76c4fffe6ee
2ff776ef775dffff
a1fffffffb3ff77a
771956b3b472a62a
f0877fff74a291ff
b46b35b3a2ff76ef
fd5775df74b3b473
6efd575db3ffff4c
7919191fe5df4cf7
77ffd3fffff772a3
ffe674419f0876a2
c4776efe4a275dff
5b3fe6ef77fff4c4
2a776ed5775dfe67
ff772a57fe2a2fff
77ff3b7fe66b3ff7
7c44c4ff77fe64b3
6775d3b468080ff7
4c47ff5dd5df77fe
f777ff5d5ffe4cf7
76b3b3b3b3ff76ef
d5d6777fff7fffff
7a2fff77d5fffff5
ff5df776a2775dd5
fe6ff774b3fe6777
f19719476c4e66ef
1ff655480fe6391c
b377ff7fff754919
53b6d5b3777fff75
f4c74b3d5ffffffd
a676ef77ffe6ff5d
4c47fc4cf77ffff2
0ffe66917774cff7
775dfff1954a24cd
6fff4c6ffc4654b3
f3b3b3b3b577a2fe
1977ffd57775de3b
3764a2ff5d5ffffe
d5776efffff3be6b
ff777ff775b375df
4c5c4773b4776eff
ee5fff775dffd577
4c4ffe674b35a2a2
2ff7749191ffff77
75d5fffe2a2ca25a
748073b4d4c675df
3b475dffe3bfffe6
7fff74ce65c4a2ff
3775dfffd5743577
19377ffd3bf0876b
f7791776a2a26465
a2ff75d5ffd5774c
efff2a674a27fff4
ee66a27575de6776
c5c4ffd53a2ef776
fffe3fff5de5d5d4
fd57575dfff77fff
57773b477ff76eff
3ef74cc2fff76efd
ff5de6776ee6763b
fff73b47b3d5ff77
7fd5772a3fb3ffff
ff77ffff7776ef77
74cfff74b3b3b57f
48080ffd5777fe67
ff75d56effd4cfa2
7ffe2a2eff3b3c4e
591655551975c4d5
4777ffff76a2a275
2a42a47ff3b6776c
3b3a277fe6772a47
77fffe5dffff2a67
a291ff5d3b77ffff
ce191b3b3ce3b193
ff77776eff75b374
fff6efe4cffc45a2
75b3ff777ffe6777
744773b5c4d4cd57
fe675c4e6e6effc4
fe65b3fff2a67fff
775dffe66ef3bfff
fff76a27776ef4c4
5ee677775dd5776e
755763a274cf080d
d3fffff73b45d591
ef7776a2ef1977ff
b377ffc19f1fff76
fe3ff7771947ff75
3ff6d5fff77c4fff
44a26a2ffe3be3bb
75dffd3bf3b675dc
fff5dfc4774a2fe6
b373b35d577ffe2f
fff775d6d5fe6774
65dc19f085c4b377
e191bf77fff4cf08
1927807774ce674c
5b3fb19f19575466
fff74a2774cfffe6
c675c4e5d6d57fff
a77b3fff776ef4c4
775b3df2a2a76ec2
76193791ffe5dfff
2a5c4c4b3fb3ff77
5391972a391774cf
ff5d3b77ff779176
7ff73b57ffc4ff77
bf0877b3b5b3ffff
a2da1ffa2affd573
ffff77fe4cfffe65
ffff1976b3b46eff
276574cf77ffe66e
3bfff2af1957775a
ffff77ffe67566ef
77ff7ffd5df2a77f
ffd5691ff2a677ff
c46eff2a775df77f
c3b43b47c4fff2a6
7ff774c57ffd5ef4
c4691e4cf77ff2a4
4763461967ff77ff
64575dfff3bfff3b
76b3fe676ef2ae67
ffff76c4fffffff7
fff2a2a2a5a25dff
ffe66eff77ffe4cf
2a25df74c57fc4ef
576efc46754a2fff
ff7608375575dffd
174c57c4d5d5ffe5
77fc3bf2ff73b379
775dd4cfb3646719
475dfff4cff2a577
f2a775b3775df75c
0ff4c47674cfffff
a67ff4cffffffffc
a3291927777ffff2
7ff4c777ffffe2a2
ff76effff76efd57
fe6fff76b34c55b3
f75de677fff76eff
74c4c477ffe66eff
2a2a3771967fffff
f3b67fd5d5df75df
f77c4effff76ec2f
91753365df72a67f
df777fff771947a2
f4c6ff3b3b3b4775
f76ef08608b0ffff
76391a2ff75b376e
4b374cfffe675c47
56773b477fffff77
7fff4c4ff77b3ffd
477fd5fe64573b57
fffffff3bfff774c
3a27a2ff75df080e
fe6fff777ff77ff7
cf776ed55df2a291
5d7ffffe67224674
ff3b3755776ef77d
fffff2a5776ef77f
445dffffff5ff77f
fd2ff77ff5dd5544
fff5d5fffe4ce66e
5c4c65dd74c57fff
a776b3b3b3a2773b
7ffffd576575dff2
effff0875c47e4c6
ffd3fff5df76b3e6
ff74c47fffff5dff
f2a4fa25380ff4cf
efb0ff774cfff76e
ffffff77ffe19191
e677ff4c4c4effff
5764544a2fff7fff
72a2773b3776effd
72ad2fff19f80380
0847b371977ff777
6b35dd080b3b3775
dd56a2fe67777194
f776b3ff77fd4ff5
3b5dfd52a47ffc3f
7fe6ed5ff77774cf
df74b37fffff74c5
6eff77ffd3ffe675
777ffff77ffff777
76c4c4a26575dfff
2ff775d5d5d5c4ef
ff773be2a2ed5efb
777ff2a6b3d6d5ff
763bf0877ff6b3df
6c4ffffe3ffff3b3
571957fff4c4ff77
3b3ffb376efe3b2a
77ffffffe65dc4cf
a2fff5d4c576ef2a
ffff6ee6eff5de67
75a276ec4776ee4c
c4ff76d3b5917557
a2ff74c6c4c477ff
f74b3fe677c4ff76
b3b3ef3b3b375dff
5df3b57ff4c2a575
e3b3b77ffffd5777
3b57fffff2a4773b
91fff77ff74b3a2b
2a2dffe62a77fd56
7774c47765c4fffe
76ef19191dfffc47
4c4c4a2ffffd3fff
ffe5dfffffff4ce6
5de665b3ffffff3b
f4c4d5ff5df77ffd
2a575c47ff776eff
a377fff3bfffff2a
91fffe6774a24432
f75a2776ef2a4691
f3b77fb3491ff7ff
f76b3a2755a2773b
67765b3ff73b57ff
b54c57ffe64576ee
7775dff75dffe673
6ef2a76ef76ef5c4
c4fffe674b3b3b57
432a2fff777773a2
776efd5df2a47642
fffff75c477fe675
2a57fc4491b3cfd4
74c475c4fffe2a2a
fff75df777fb3667
764b376effb3776e
675dd5776ee4c4b3
fff72a27ffffb364
ff5dfffe6771977f
dffffe2a2a2a2a77
3fff77c4fffff3b3
72a3b377775c476b
743a291ff4ff7917
76c47ffd56654917
574b37656740873b
fff4c6d5ffe4cf4c
fff2a2ff6ef77b3f
f77ff3bfd5773b67
f3b3fb3ff776ed4c
19673b3b46c4c4ef
cff080dfd4fff197
2a67194cffff9174
6eff3b47ffffffff
cff4c777a2fe5ff7
d5777fffff77ffd4
23445c4fffff75c4
6591ff75d5a27422
3b5c47fd57776b37
e67519291947a277
4fc45dffe4fff6ef
ff7ff7775c4ee4ce
27519777ff677fd5
ff080effe6e4c57a
74c4b3fff2a2ffff
fffffff77193b3a2
dff3bfff775c4c47
ff3b577ff77ffff5
ffd5747719576b3f
72a57fff77fff76e
08c0f80ff73b4917
ffe676eff1947ffc
4445676ef774c5ff
dff77ffc4cf3b805
77ff5d5ffe6efd55
fffff4c476effff7
75a26a2fffd573bf
ffd5fff3b67fff77
f3b4b37ff775de3b
f76effe5de67673b
b5fd5fd4c2af77ff
fff2a776ed576663
ff76efffff777fff
6eff73b577a275df
375dc4776effd567
6ed57b3fffd54100
fffffffffffffff7
ff3bf777ffff4cff
ff6effd080dffe67
5b3ffffff76a2ff7
cff3b3b47ffc4777
80837ff77ffd5774
77fe4b3775dd5280
4774cfff776eff5d
ffb366774c55c4fc
fff919108055776e
6d5d5fff3b37777f
fe67ff776d5dfe4c
c5774b37ffe4cf4c
fffe6608576ef774
e67ffffd57ff74cf
672a45a27a2f6d5e
fffe67ff5ff77a2e
775df77fe6d4c777
b37774cd2a2a6fc4
375df19ffff77ff4
91ef4cfc808fb35b
6a277fffff197791
3764c477651935a2
ff77fff772a46d5b
7b3ee4cffffff77f
55a2ff777ff6eff7
4a2691775dc47324
6ef2af77ff1975c4
b3ff77d5c4d5ff77
75a272a47c4ffe66
b46c4c47ffff5dff
f7fff73ba2ff7773
ff6efd1ff775dfff
7a2ffffe8dffff2f
f5dfff4b35a2ffe6
477ffff77ffffd3f
4cf6a2764cf77b3b
ef76effff7777ffd
c91ff7755772a476
e4cf2a7775dffa2a
7775dffd5ef6efff
47772a37fe5ff3b4
5a2777a2fa274cfc
6ef2a76efc477fff
475574cfff74cd57
ffffe4cfffe675dc
fffffff0877ff77f
808fc476efffe66e
55c47fe6654c4eff
5c47ff74a277774c
4a27ffffffc4ff77
591776eff4ffe677
1946c477ff774c57
27fd5773b2a37919
f2a2a57ffc43b77a
e08f808052a2680f
ee2a76e2a56a275d
a277fff4cff2a576
73a2772a47b3d574
77ff4cfd5776ed57
d5ffe080ff7776ef
75de55324772a3b6
66ec45915576efe6
80ff5dfb3fb3cf4c
f7ffd2ff72802807
5772a67fe6ffe2ff
f777fd5fff4cfd57
77ff75dfffd4ff4c
8083780761947ff7
575dc4ffd3ffffe0
a2fff5c4777fff5d
ef6d5b36a2fff776
3bf77ff4cfff7776
65dffe4fff3bfffd
75dff3b3dfe191ce
6b3fff76ef195917
780d5dfff7772a47
f777fd5eff5dffe6
fffe674ce3b3ff6e
ef7759191ff3b6ef
fd54a27fff3a2776
df5d55919170808f
7fffffb3ff3b3775
f4cfff1977ff72a4
ff76b34c6c476b3f
7fe5dfff3b2a57a2
a5772a291775dff7
3bf75b37ff4b3df2
775dfff74c677fff
ce2ac1f91ff77fff
9f191ff75b3b3774
b3ff74c577b3ffc1
9191d4c4ffffff75
c54a27fffd4cfff1
f75a26a2a2ef76d4
776ef4c47ffe65df
fffffd08f0867917
7ff77ffffff3b56e
fff4c5e674c4ff77
91680808080dffff
b67b373b677fe672
2af191947b3b3b73
fffff75dd57774cb
6c4fffd5df773b37
7ff73b3a2ff4c4c5
856e5d3b56a2a3b4
5c474c57a2fffff0
ff5d4c67fff19196
4752919477fff4c4
d57774c477fff5dc
91753008062a46ef
ff7fff75dffffe63
6ef77ffff4c4c477
e6e6fffffff4cf77
4b372ab0ff4cff5d
fffffff75a276b3e
2a4c4a2774c4ce2f
b46b3776ef5c4777
967fffd55b3b3b43
b3fff5b3effff191
772a3a277fff7775
550877d5fe6773b3
7ff775b3ff7ff764
4cf76efd80a8eff7
6ec479176effe667
4772a67ffa9ce2a6
73b47fc4775dff4c
c4b3691e1956b377
ff76effd57771957
5b3fffff775c4d5f
3b77d5c4760847ff
3be3bc4743577fff
f76917764a274346
f5d6ee6773b3de5f
ff777ff77673bd2f
d572a4772a371967
191d91ff2a2ff775
f77ffffff6efd3bf
197c4ff776d4c67f
c57ff4c474c4ffff
7ffe2a2a274cff74
c4c4fffd5df76ef7
fe67356691fff4c4
2fe6fffd5ff775b3
6591791ff772a47a
3bf0877fffd3ff3b
ffc19e1ff776b3dd
375c4ffffff75dff
4ef76c4c472a5c4b
576efff5dfb3ff4c
5b3b3cf19d576322
b57b377fffe66566
4a27ff76ed3bf3b3
ff77ff776b3ffff7
cff75dd53b49175d
b91619376a277ff4
71965c4ff75dff91
df2a76a2a3774c47
2a47a2a57fffff75
1146c4d76b375b3f
7775c4fc4776ed56
c4fff776d5e676a2
fe4c2a67fff5dfff
67fff2a77ffd4c4e
f77a2ffff773b56e
6ffe6efc4ff4cfff
c2a2cffff2a76b3e
f775dffff2a67fff
b3ffd57a2dfffb0f
5791775dffc4ff76
5a2e2a675dffff08
431ff3776eff4c77
