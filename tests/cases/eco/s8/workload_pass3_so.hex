435dd53bddb35308
dc08380553bddda2
2a28041353bb355d
53b3a25550855dd5
a353b35dddb34804
dd2a2a2a2db35452
da2b3cc3dc2a354c
1938053380dd555d
3ddd539130800025
db331255db355ddb
5ddb3ddb35310255
553a2a45dd2addc4
3081555ddb3380dd
53bdddd4cdd55480
55dddd2a54cdd4a2
5803211380313308
3b193b352a2dddb3
0555dd5ddc3bddc4
ddddddb2adddc458
53380db3555db3dd
b3b35db380ddc491
0dd554cd550832a3
3bdd083803808038
553bc45db3dddddc
8db354cdddd2a4b3
add5195391dd9130
5dddb080ddc3b352
035391b3ddb353b3
b35ddd3b3cdd9120
0855291914319ddd
35a22a353bb34804
8580db3dddb3dd2a
2db3b1934cddb2a0
5dc453bddddd3b3a
805455dd2a3db355
b39153bb35ddb330
5db3ddd2a34cdd53
085a2b351935ddd5
0854cdda25329145
b3580db319555ddd
ddd55dd913353bdd
2a3391ab1dd5591b
bc45db35291dc3b4
3b3b351945b2a253
d3b2a35ddb355085
4dd3a22a53b354cd
a2a2a2bda24254cc
91554cdddd2a3b42
dc191919191ddc45
53a2ddddddddd54c
80888db3558052a2
c453b391533dc280
cddc45dd4b3b35dd
552a23a2db3dc454
dc4ddd55ddd55480
a2dc419192391db3
ac18033480422352
3b4cddddd552a280
dd3bddb355dd3bdd
d53a252addda2ddd
dd3a2bb353b3bddd
dc43b32a4a255d91
5dd3b3ddd4cdd55d
3ddd554cd5591dd5
b3b391db3cdc453b
b353bb34b3b3dd53
2a3b391db35452a3
5dc45db3dd19353b
db2aa2ddb3db2ab3
cddd53b353b3a25d
db33bdddb3ddb354
dddddddb3ddc3bdd
3bd53bd080db3ddd
dc1944cb3380ddc4
1dc455db3dd553a2
c453bd591db3ddda
91ddb3dd5539155d
b2a54a1953915dd4
dc4db3ddd53bddd3
dddddd191dd39155
52a3a253a24cdb19
b080db35553b34cd
dc4ddd52a354cddd
d553bc453b3b3b3d
dc2a19193bddd91d
ddb3ddb354cddddd
508155391dc4dda2
b35dc451955a2d91
80dd4a2dd193b3b3
3dd54a2db3480532
bdddddd0852a25db
3a253bb3bdda2453
4cd55dddb3555085
5dc452a255dda245
559152a3b355dd55
bddb34491dd91333
ddd3bddddd080dc3
2a2553b3b3ddd55d
bdc45dd5ddd53b35
91b3db3db3580dc3
c43a2b355db3dc43
2a354cddd53b3bdd
4cd55db338055ddd
54cb31180dd39155
4915ddc45db3dc45
91b3db3ddc4ddd19
3b35dc4dd52a5291
c4dd54cd51953915
191dc45dd29154cd
55ddb3dddddb3ddd
553bddd5591cdb35
b34cdb33bddb3380
dd54cddddddb1d4c
5dd2a23bdddd53bd
5dc4ddb355dc4dd5
4ca218508555ddb3
25558055ddb3ddc4
2add90db3ddddd5a
55ddd3a23180dd3b
80852a55ddda2dd5
dddda24013330813
4553bdb3bddd53bd
9d0854cddd0855dc
2553a2d914335491
cdc3b1953b4b3dda
cddddddddd280554
d2a35dd4cb34cd54
5dd555d913352a35
b91dd391bdddd2a2
dd2a255dd5dddd53
b330808db2a5b355
0db35ddb3dc3bddd
dc3bdc42a25db358
350855b3b34cdc4d
3553ba253a2bd801
cc4ddd55591553bb
cdb33bc4491db354
dd553a2bddb3dc44
dddc45a2b3db3bdd
d3bddb3ddddb354c
bdd5ddb3ddb34cdd
53b39154cb3dddd3
80d8021454cb3519
dc4ddd3bdb34cdc3
54cdd3b352a35ddd
ddb35291552a3915
b3dddddd552a3b3b
4cdd52a380dd53bd
b3b2a31933b3db35
180580bd19355dd3
d91dc4db353a2cb3
ddd3b391555dd3bd
9153bdd52a23bddd
54cb355ddb3dc454
5db353b353a255a2
3410355ddc4dddd5
2a35ddc450854cdb
db3554cdc454b2a5
b33bddd51955b3b3
3dddddd55195554c
c4dd4cb353bddddb
80dd3bdddd1955dd
355dda2db3533914
452adddb3553ba2b
a2db3dd553b35d91
a254cdd080815dd4
a9143219180dddd3
454b2a35dd3bddb2
bddc45191dda2333
cdd19353bdddb353
2dc455ddd5ddc454
b3bddb3db34334ca
42350853bdddb3cd
555db3dc43b3a2a2
435dd5195591ddb3
a2ddb3555a255db3
dddb3ddddc4b3dd3
a25280555dd3b34c
ddd53bdddd913552
db3ddc1934cddb35
ddc45db3ddd54cdd
53bddd39142353a2
d55dd19354cdc193
3dc2a33bb34cb35d
2a252a35b3cddddb
3a2cddc3b3a2552a
db35804118012355
805453b3a2dc455d
dd5c3b35ddc41923
00814354cdb35915
03553bdb380b08d8
0855dddd55b28058
d8032454cdd91dd5
54cb3580dd555ddd
ddb338053bb35dc4
3dda24455ddc3b3b
19228050855353bb
3db3dd3b35dd53b3
d1935db355db3ddb
53a2dd55391dc3bd
d08028020453bddd
280555dc4db3554d
9155dd491d5dddb3
db34cdb3ddd3b355
54cb3cc45dd4cddd
a23454cdd1933a25
55dd3b3cdb3554cd
bddb35553b355dc4
0dddddddc454cdb3
21245192a3591328
5ddc3b44cb34cd91
53bb3cdda2db2dc4
353a2a22a253bb35
2233452913b33b2a
cdddb35ddd913000
dc4ddddddddddd54
da23242a2554cd5d
db32adddd53b35dd
353bddd4cddd5591
dda25552915dd52a
bddd0853a2a2cddd
2a352a4a2cd52a53
5dd3b3dddd55a2dd
b355db3bd55b1935
31935915519ddddd
1dd194ddb33b3519
cdddddb358055339
91db353480552a34
a22053bdddd5c2a4
3b35911933b355dd
5529180ad0853bd5
803354a2ddb08d08
dda210354a252ac0
cc491ddb3bc3b33b
d3a253bdc19d53b3
080ddd2ad0853bdd
c454cd55dd912808
3338035391ddb3dd
3a2dddb33b3dd913
53bddb3ddd54cd4b
ddb35082a51955a2
b333803353b2a33b
918053ba2dd1935d
b3b3b3ddd55d8031
b3530355b3bd52a5
a23bb3dd1922a25d
a1952a23b3b2a554
dddd082380dd53a2
3bddb2adddd2a3cd
91dc4dd5491555db
03539154cd53b3b3
dddd191db354cb38
45192280310032ad
93580355391555dc
343bddd555d91241
ddb33bdddddd5380
bb35ddd5b3b3bddd
180311453bdd0853
553bdb3bdd519149
ddc453bddb355291
a2dddb3db3555591
451933b35dd52a33
5391555ddb3db3dc
1955ddc3b3bddd19
cddddb353b3dddd5
b30850854b33b3a2
15553b351954b3dd
3a25ddd491cddd39
b353bddd3b35dd55
32244dd53bddd2a3
ddd54cddd1935da2
3cdd3ba243233380
b353bc3b3db353bb
dddd4a2519d0854c
a255db3dd55a253b
53a2ddddd91553b3
53bddd54c3bddb35
4554dd5ddb355dd5
354cdd391ddc45dc
3b35db3580dd193b
0ddb3ddb355ddd3b
a1dd2a4ca19c0808
b3dd55dc452adddd
a0083555dd53b35d
b33b3ddc4dd553bd
54cd5529153bd2a3
3bd55dd554cb3db3
dc080dc45ddb3cc4
442a3a253bdd55dd
b354c2a34b2a3380
280d80db3db3554c
b35ddb3ddd538053
d4912ab19d0854b3
da2db3dc453bdddd
ddb3ddb3380dc45d
a2dd54cd53b53bdd
580554cddd3b2a34
915dd54b3bd54914
43bddc19da230352
45b3b3b3b353bd3b
a2423553bdd4cddc
2803234cb353b2a2
13080db3ddc4192a
b35480333354cd59
2a35ddd54cdddd53
4423803220854145
a2dd1935d2a25db3
c4cdd4b3b35dd555
35db3db3b2a2a3dd
03081552a391552a
c4ddd2a53b352a28
255dc3b34a2b355d
19dddb3dc491554a
dddd391545803025
452a4b3a24cdc3bd
915082554b3b3ddc
553b3491dd53b353
b915803350815085
348085491b34cd53
db080ac1d91dd3bb
dddc3b3dd51934cd
3b355dc4db3ddda2
245ddd3b39191ddd
c454cdddd4804100
805193ddc43a23bd
dd3a25380855dd55
353bdd53b353b3dd
3a2dd53b3b355db3
4cddc4ddd5591dd5
0850859155db3bd5
2a33b354b3804325
db3bddd2addd91dd
080553bddddb33bd
9191451955dc4391
2a34cb358053bd51
dddda2dd1934ca25
55dc3bddc2addddd
4cb33919191da2dd
51955dc1939155dd
dd91dd3bb35dc3b3
b3a24cda2dd5db3b
cd3a23915dddddc3
a2555ddd54ca2554
dda2db33080553bd
53a255a2da2dd3a2
d580555b3dda2225
55dc45dd3bdddddd
8055dd3b3cdb3519
3a23bd085491cddc
3bddddd391553915
380443580554cdd5
35ddd08380553bdd
391ddddda2dd3bdb
d5291915db3db355
5291addddddddc3b
db3480db35191580
53a2bd193552a24c
bddddd55ddd3b3b3
2380453bd91dd3b3
914111135dd39132
3cddb3bd80280dd3
ddd28032353b3bdb
53bd55ddb3bd54a2
5391db3451939153
855dd91db3553bdd
23bddc4ddd53b350
3529153bddddb2aa
35528055ddd08000
dd1954cddda2dddb
b3dd53b3a2ddb3b3
5dd1925ddc280453
db354cdd552addd5
4112355dd54cdddd
ddd550855b291580
80553bd191804455
4a253ba2580dd554
3a2db3ddb3ddd53b
9180455081580dd5
3b32a2391dddb351
cdd1933bdda2554b
348055ddb3552a24
0dd52addb32a2805
3b3dddb32ad08148
1555ddb3b3ddb3dd
db355db3302353b9
51952a55ddd53b3d
3bdddd54cd555ddd
0355d91355da2335
5db355dd55180448
b343351915dc4193
dd2a4cdb3ddddb3d
803355ddc3804453
ddddd519555dddc4
2a3580555dd54cdd
d80335da22354b3c
a2519154dd52a34c
255dda25543bddd3
380cd1954cdd552a
80dd3802ac191b19
19ddddd0855ddb33
5db3dd53bdd53a19
0dc4ddddd19353a2
8253bddb34380808
52a291dd55dc3bd0
3dddb351953bddd5
033a2ddddb3db3db
253b3ddd3bddddd8
d5591dd4a2533804
dd91555dd5d2a54c
455db3ddd5dd391b
553b3b3d91dc4480
53bd55dddd082380
3a2cdb35ddddd3b3
d3b3bddd1933bddd
4cdd55dddddb080d
22453a255dd5a255
ddd080dd080dd280
db180480dd1944a2
dc4cc45dd4c4a2bd
210333803354b355
5dd55dc45195dd91
b35dd2a2bdddddc4
3bddb3280db353bd
453b3b3b2a44b3dc
a253ba25552a35dc
d3bdd54cddddb355
553b2a53bddb2a2d
453bdddd91db3db3
2a35dd2a25dc45dc
dd5ddb3555dd391d
dddd3bddb35291dd
291d9132353a291b
5ddc452a252a2a2a
80553bdddd2a4195
dd2addd08ddd8035
253a2555db35354c
54a2ddb3ddd1953a
5ddd55491553bddd
1255dc4ddd55db35
254080480330d802
d391d2a35ddd2a3a
5391ba2a2cc455dd
3bd52a5391555dd5
ddc4dda2db331135
db35591dd52913a2
455dd5ddb080b3bd
a355ddb380dc45dc
50854b3a2cddc452
91db3bddddd38044
8032352ab2dddc43
8010254cdb3dddb3
80580dddb3db3521
30808dc391dd53b2
954cddb3d193dd91
924cddd3a254cc41
3355dd553bddddd1
db3dddb354cb3480
dd5291b354cc4b3c
250855a2bdd52a25
dd3bdb355ddd2914
391554cdc2a3b3cd
ddd52a33bddb3dd5
3a2391dd2a229180
5081580ddddb3519
1953b33bdddddd08
cdd1954cdb34cddd
5508253bddda2554
2380da2322210855
db3db355dd280213
41955a24cd52a35d
ddd2a33a2bd080dc
2803353bdddb3ddd
353bdc4ddddddc4a
a35081953bddd912
51954cdddd0852a2
ddc453bda2313519
80553bb3580dd3bd
55b3b391552a3a23
3a2553b291491919
1955dd4b3dc2a33b
83291923bd191dd5
00123553b3b3cdd0
3b3db35dc455d911
2a2a55dd3bddb3dc
db352adddd55dd2a
53bd552a55dd2a25
9155ddc4db3dd2a2
b4cdd3b3b4b3ddd5
391bc45dd3b3ddc3
ada0da2dc44cdd19
4453bddd3b33a252
dc45dd3b3cb3cdb3
42a54b3dddb353bd
0285553b3a2b34cc
b35ddddd91542918
dc3a231454cdb3dd
0250853b3193b35d
080285008555d911
dd53b3dd3b340808
3a2912951953b355
1955a2ddb3dc45dd
5ddb355ddc459155
db353bdda2320035
391435192480dc4d
ddd3b3b55ddc45a2
554cd53b3cdddddd
50854cddc45dd4a2
dd80ddd2a2a55db3
b330855dd3b3c3bd
55da2554cdd54cdd
4cc450833b2a2dc4
b3454cd3a2dda255
3a25dddb3dc3bddd
4c2adddddb354b35
ddd2a23a2ddd0835
519353b34b1955dd
a2a2803341935dc4
480ddddb3dda2453
b35803123553bda2
550852a38043553b
3455dc4cd91345dd
5dd53b1953a28021
0554cdddd2ad52a2
54cc43a250851918
bdb355db3dc43805
db35ddd1925dddd3
353bd1955a2ddddd
dd3bdda238021033
db3803550855a2d5
a3b35dd3a2db3ddd
3dd3b3a2dd191552
da230353b35380db
dddddc4dc4cdb3dd
da2553bddd55dc3b
935ddb3dd3a2dd55
bd55dd5591ba2551
53bddddc44cdddb3
41934cd55ddc4b19
dc2adddb33808033
29191dd552a35380
cddc3b354280dd55
53bddb3dda2ddb34
33bb353380dda2dd
043554cdd1933b3b
333bdb3510855228
a35b3b3b353bdd91
0dd391553bd193b2
3b34cdb3db355088
3dc4cdddb34cddc4
391dddddddc43bdb
5491ddc43bb34135
1924cd55ddd555dd
4cdddddc3bddd54b
ddc3bdc44cddc2a3
d91dc455db3ddd3b
9dd0853b31925ddd
ddb08ddddc443551
ddddb3308519db35
32aa25805208554c
ddb3dc380450853b
0db3555dd19ddddd
3b391cddd80db348
dc2a55db3553b195
4cda2553bdddc3bd
a2a0820180200335
553a2cdddc42a2a2
4dd0808080dd53a2
2a53b4cdb35da255
5db3bd0834cc42a4
db343350855a2dd5
52a5491ddb34cdb3
ddda24335391cddd
4a255db35803352a
291555ddd55da255
19191dddda2db355
bddda2180ddd1919
19180454cd913353
cddb3ddd3b353914
193b3bdddddb3491
55d80dd3a2bc3ddc
b353bd19191925dd
ddb3553bda2cc45d
dd55391dddb3db35
54cd4a2dd553a291
53bd5b3bdd195391
1c3bddb3db3da235
54cdc45ddd2a3549
ddddd554cb33ba25
5555dd3a2dd53a2d
5dc44cb3bdddddb3
cdddddddb35519d5
453bddd55ddd53a2
dc44cddc44cdda23
dda2354cc45dc3bd
933a191953b52a2a
d4a2db3dd2adddd1
4b3bdb33bb33580d
54553a23a2ddddd5
db330808db342380
55dd5591954cdc45
c4549155192dd508
b35db3dc4519580d
4cdb3dd5a2ac0853
19132000245dddd5
353bd1955ddb3db3
bd0841953bdddb3b
3b3804dd2a35a253
d55391553bb3dd55
b3b3bc1955dc2add
db355085391ddd53
dd2a3a254cda2555
213551953b3b3cdd
39153b3b43a2db35
dddddddd3b3b352a
5b3b3b355da2180d
833a239180445082
53a2a2a2a2553bd0
ddb3301354cd53a2
3553a23a2ab35ddd
53bddddb3380d802
db35391dd5554cdd
0854b3b380bc2ddd
2a5a2ddd53bddc08
55ddd54cdd3bdddc
15453bb380ddddc4
3b3b3553915dd529
3422353b3b35dddd
3dd55ddd2a3491db
4dddd3a255ddc453
3bc45dd3b53b91dc
cdddc191ad191a25
4c3a253b3ddd0834
bdddc4cdd2a3ddd5
dda2dd1934b39153
cc4193915dc3bd55
1dc453bddddddb34
28018080555a2549
5db3580555dd5280
2a3dd53bdda2dd55
b3dda2db35804335
2580ddb3ddd55ddd
dddddb3dd3a2bd08
dd391553a2a0853b
db3b3a2bb355dc4d
b3445dd800253bdd
533808034459191d
55a2a2dd3a2bdda2
3dddb355085b3cdd
4508353bdb31954b
b34a2dd4cd55d913
53b3bddddb35dc43
c08dddddb3555db3
52a33a2db355380b
dd3a2cdddc43bdb3
53bdddd52a280555
3b34ca2dd54c8023
802001352a2553a2
419dddddddddd55d
0808da23343a2ddc
2bdddddb2addddd8
dddb353bd539155a
dc453bdd1955dddd
19291dd2a2a2a2a2
dd55dc43b31933b5
db3ddb33b3ddd5dd
b2add91452addddd
55dd3b3bc80d8cdd
a253380dd2addb35
2a31935dc4dddddd
a2ddd2a35dc455dd
5dd2addd55ddd53b
121233bddb350855
ddd19ddd53a255d9
b3b3803002551955
c3b35dd53b350853
24cdc42a3291555d
19591ddda255193a
5dc3b2a3b3dd52a5
bc42a491ddd55dd5
35da2dd3bddd5491
08d08023351934cb
d391555d801353ba
53a2dc453b1935dd
4b32a9080dc4db35
dc453bdddddd5195
ddd53a2a35db3dc3
a0dd555ddb35553b
a2dddb3c4dd391dd
dddd2a5ddd380dd5
5dd552a55dddb33b
ddc45ddddd3b3b35
52a52a53b4b32a3b
da2554cddd1955dd
dd54cdb3da2453bd
3cd0835db3550855
354b3cdddddc453b
1953b32ad1918032
13350852a33bdddd
b914200013338041
dc4591dd4cdb3dd3
dc45192a54cddddd
55dd4b3c2a24cc45
355085591dc43804
343bddddd1935d91
2b0835dda2ddd913
d4cdd3b354cdc44a
b3ba23038080455d
534803354cd55a2c
b3dd5ddd2a2a5da2
ddc3bddddd55dddd
135db350813bd53b
52a3b3b33bd80200
3a2a2ddd1952a3a2
ddc41955a254cb35
91953b3dd80dd3b3
251808080dd2ab33
ddb2a082a54b3b3a
b35380353bd0823b
00354cdb353b33b3
3a280555db3db341
3a251941952ad085
b3914cdb33919195
3bd0834cb3551953
1953b35dd2a2a391
b3ddddddb3533919
55dd3a2b351955dd
9151925db352ad08
35ddb3b2a23bd082
353bd0835db3552a
3dd54a2a24233001
2a32a280553bdddb
25519355ddd3b3dd
3a25db3dc3ddddda
2552a2a2db35193b
8032355dc4cd3b3a
b3519391dc3b3532
a25dc380354a2dd3
24cb3c2a23bd1953
2ddd2a252a31953a
ddb33445db3dd54a
5ddb358032001333
4cdd5a2554cd9145
dd55a2b353bc42a2
3bc44cddc44b2a55
c4dc48031380dd55
ddd51925db3555dd
2a25da2dc43b3ddd
9391551991dc4519
d3bdd553a254a2b1
cdd55ddd55dd391d
3453a280452a3db3
ba2ddd191dd3bb33
a591dd580dd5dc43
5dd553bddb354cb2
3bdddc4cddddddc4
d3bdddd3b354cd5b
53391dc43913355d
9180554cdb353185
51955ddd51955dd1
0dc438055ddb3b19
b35dddb3bc452918
d3bc44cdd53b43b3
bb35192480ddb3bd
543bb352a3580553
54cdddd195291082
d391433480b3dddd
b3554cddb3dc45dd
dd5db355391553bd
ddc45da2102453b3
53bda2dd3b3bdddd
391553a255dd2804
ddda24338080453b
18033453bddd591b
dd55dd52addddc19
d2a4ddddddddd3bd
42a25dd4cd53ba2d
4b3b53b55dd55ddc
53b4b353b2a3db35
5db35553bdddc419
bdddb352a33bd083
b3bdd553a2b3bdc3
ddd53b33a2380555
93dd53b35db3db3d
dd3a2dd52a3a2dd1
5dc453bd08080855
dc455d9100353b35
a539153bdc2a34cd
132180dd54cdb3b2
bdd55a2bd4b355d9
b3413533914353a2
3b355dd52a5ddb3d
d2a33b32a4cb35dd
ddd52ab8ca255ddd
3bddd1915db355dd
4cd91ddb3dda2335
5ddc43a252a39155
dc44cd55db3dd2a3
53bdddddb3dddc45
d3b34a291553bdb3
2a252a35b3dc4b3d
dd53b3b3dd913135
ddd5dd291555db3d
dddddda255dddd55
dd08529153b3bddd
a191dd380455db3d
2adb3bddd08354cd
db3ddd2a29153bdc
b3b1953bddd91a2b
b3b3a2391a2bd3b3
dddb3b3bdd51954c
db1908080dc453bd
228020354cdb353b
4c1934cdc44cdd19
c43bb08080845dd5
a45db352a0855ddd
0553bc4559153a22
c190855dc4508158
bddb3554cd53b3dd
3ddb3dddd2a3a253
1332805553bddddb
5591da25dc45dd29
80d80dd53a2dd5a2
54cdc454cda2d912
35dd53b9133454a2
55dd3bdddddd3b19
353bdd5591ddb3dd
a253b3cddd52addb
3bdc45ddd2a352a3
dddd53bb19193915
5a2db34cd2a555a2
bdddc455d91db3dd
d3b43bddddddb353
bdd52a35ddc43a2d
53a25591db3bddb3
31354a2ddd5b3bb3
1353bdc193519380
080855919154ca23
5dc44480dd508038
dd2a35dd2a353bc4
db3554cd2a355db3
55915191935ddb35
0dd55ddd80380ddd
0555dd55193b3558
55da2dd3b3b08028
32253bdddd5192a5
d54ca252a2a25122
dc43b354cdddda2d
4ddc4dc38043455d
cdb33b391580dddc
92391dd52a280554
3ddd4a2bddd3b3d1
dd3b352ad080dddb
51955db3d9133555
b34cdb355dd53b3b
dc4db2a2bdddb353
4dda2453a23a2ddd
528052a1955da2dc
391520803480ddc4
b33804803355db35
8080dd3bddb3bddd
2a33bddc41913bd0
dddb352a2915193a
54cd53919155d91d
3a250835dd4a2dc4
355da2353a2cd52a
b3552a355ddd5519
dc380333208555dd
a2a2a291d9133455
2a35dda253380552
3b80452a2a280455
9154cddc43bdddc4
da1dddddd55ddd55
3bddb3dddddddddd
52ac080db3321145
5dc455db353b3a25
353bd55ddd3b3a25
d91443b3bddb3ddb
b3b35dc454cb3555
ddc19dd90dc4dd53
8d08a0dd54cddddd
bd1933bddddddda0
b3db3dc453bdddb3
33bddda253bc3bdd
b3555ddd591b3519
350852a34b391ddd
5dd52919191dda23
b3ddb3b3cd91ddd5
591dd552a25085b3
bddb354cdd55ddb3
2554cb3580cd2a33
43bddb34a2cd54ca
a2dddd5b3bdb3804
a280d80222308dc4
d0854cdd55ddc2a2
1400251954cdda2d
2a35193291919108
9255db3db3480345
c44cdb3bdddddc41
55ddc3b3db3dc4dd
3380dd2a5a255dc4
a33a25da22223805
552914cb35451932
db3dd28043291db3
dc44cdda2b3bdd55
db3dd91dd3bddd91
dd55ddc438050855
3b3b352a25dd3bdd
0023291dd55dddc4
0ddb353bddd08080
31353b353b3bb358
453b91dd29191380
191addc4dd2a35dc
d53bdddb34cddddd
2a35dd291553bddd
08d91dddd3a2dddc
52a33bdb34422803
a254cc45dc380223
b2a353bddb355dd4
53bd280323453bdd
3804433919191803
b194b3b355dc3b2a
b3bddddd3a255dd3
ddddda24455dd4b3
a23343bd5391553b
3dc4dddda2dd4b3d
b3554cd3b3dd3b3b
dddddc43bb35dd4c
a25805335ddd91dd
51955ddb33914352
3bddddb3ddb080cd
d52a24cddb3235dd
1954cddd3bb3553b
cdddd54cc4b2ab19
53bd8051934b2a54
ddddd53a24cdd519
552addd91db3552a
cdd803355dc455dd
a2555db353b32a24
bdb35dd3b3a25dd3
a2bdddb3db330053
3a2552a3b3d91554
b3ddda2452a2a2dd
0dd53b32a33b34cd
2233bddddd53bc28
0ddddddb35db3da2
8012450854b3db38
a244519191919191
2a45db353580dd5d
a2dd53b3db3dc4dd
85553bddddb3dddd
a2a51955dd912220
a35dc4db3dc45dd2
db2a2bd539180552
c4328080480ddddd
933b33b3b352a25d
045348055db3ddd1
ddb3ddd193d08258
9111353bd54a2dc4
33bddc19191dc4dd
b3b353b3391ddd3b
3bdd53b3b4ddb353
c45ddb3dd55ddd55
4cddb35453bdd91d
dddc4580554cc2a3
08dd3b3dddb3552a
a2550855ddb33380
5dc45a2cdb3dc453
db3ddc45dc4555dd
52a5a253bb35dddd
1805da2000253bdd
da231000552a3b35
91dd2a355ddd53b3
34a2cddd4a2dd2a3
408d080dd2a33b4b
cddd5591dd91db34
2dd280553bddd4b3
a391db3dd5ddd5da
c19d91408dd2a3b2
da2dda235082580d
35dc3b3db3dddb3c
591ddddc454cdddb
0dddc4b3a2bc43b3
d9080db3db3ddb08
1915555dc4dd52ad
db35085391db33bd
dddddd1955db3bdd
b353bddddb3bdb3d
54cddd508159191d
28058054391553a2
ddddddd55b3cddc4
a2ddb2a2913a253b
cdd52a5491dda2dd
4b391dddd54b3b44
3bd54cc45d2a3b35
53bdda2202355dd5
855dc4dddb3ddb35
3bb353bb35dd53a0
252a3591552a3bd5
dddc44cddddb2a2a
2555ddb35dc2a3b3
dddd55ddddda2b3a
815dd554cddddb3b
38080812a3da2550
dd591554cddddb33
ddc453bdddb353bd
dd51953b35db3dc4
32a208252085554c
b3a2c3bdc4c2addb
dc2a35ddc4db3553
da2555b3bdb3555d
2dddb2a2b3bb355d
232352a25391dd3a
35d913553a23bd2a
291dd5ddc3bc453b
53bd53b53a2dc44a
dc085380ddd38045
a2553a255dd2a33b
bddb319529153bdd
3bdddd55dddb3dc3
3bd191dddddd55db
db350833a280ddb3
448031353bddc19d
3b35dd55a2b352a3
b3c3bddb3cddd195
db354cc2a52a35dd
33a2d2a33bdddddd
52a3a25dd52a2508
2a4dd2a180208055
c08080980dd555dd
dc4191308080db08
3cdd2a33b3a2b3cd
580db3508539154b
db3ddddddddc3bb3
1953a195391cdddd
55ddb354cd913125
2dd5ddb3b3b3dddd
80453bda2ddddb2a
db3dd53b34cdddc4
552a252a354cdda2
b3cddc43a252a391
d52a3b33bdddd193
110145dc45452add
3ddddd91355da231
3ddd9130252adddb
ddddd380200335db
a5a2dc45db35519d
132080819555dd52
3bda24455db3da23
53bdddb351934915
5ddc4cdd2a33b3a2
80318080455dd2a3
dc3b4ddd3b35ddd4
4353bdd53b353bdd
bddb2ad08d083391
3dd193a2dc3bddb3
2543191918080ddb
dddddb3db353bdda
2a3b3b33bddddb3b
55ddd3a253bddb35
0852a55db3508d08
a2425dd2addddd19
935ddb008008054c
91ddd53b3391b2a1
42adddb19191b354
dddd54b3a2533804
0408b3db3ddc4dc3
cddddddda2313208
25803353380dd591
3ddddddd2a3b3508
4b3ddd2a353bdddb
4cddb30855280214
33bddc19d1801235
55ddb2dddd2a2519
3a25db3445291805
35591555da253b3b
3dd53b42a25ddd3b
255ddb3ddd53bddb
dddb2a53a2dc454a
b35193b33a25591b
bdd19355ddd3b35d
55dda2ddd9132233
5db3dddc45391db3
b3cddd2a34b39155
db3ddc4dd90dc44c
b35dd3b3a2dd54cd
dddd3b0855a254cd
ddd3a2dddd3b33bd
da808da25dd4391d
253bdddc43a25519
54cdb3453bdc4519
80dd55dda2380db3
42a3491c0853b914
b3553b3dddd53bdc
ddc3bdddddd91ddd
2ddddb33bb35dc45
ddb3bddd391dc43a
3bd52a53b34b3cdd
28052491dc43bddb
800154cddddddc45
bdda2ddddb34cddd
b35ddd4cdd55ddd3
53b1953b34cddddd
391553bdc43bdddd
5ddb353bdd55dc45
5ddd55dd91dc42a2
51925ddddd193193
55db3555dc3b3a25
bddb355dd3a23491
b3ddd55b3bddc3b3
b3cdc4803451955d
580553bb33b3b3b3
2cdb3dc455dd3a25
3ba2ddddda2dd55a
54cddc3bdc380555
3b3ddc43b4cddb35
19591dda2555dd55
ddd55dc452a35195
5dd4cdd55a2a2555
dda2455dd3b3dc45
255dc453803353bd
a43b35dc3bdd391a
b3554cdc45dd5552
ad0853b53b4a2ddd
19508580554cb352
addc455b2a280dd5
152a25553a2a2dd2
454cc45da2310801
b3db3421352a2da2
b3cb354cd55dda2d
b3dd3480dd54a24c
8da280553bd53bdd
c4dda2555dc43bd0
54cd91001132380d
3b3bdddb33bdd291
03353b0853bd9135
380ddb35ddd39158
5dd55ddc3b3ddd54
2a255ddd2a3ddb35
54a2a29191803135
55ddb33bd19180dd
54cdddd5db3433bd
2ddddb380355dddd
d9008dd3b3dd3b2a
3b3ddc455dc2a33b
55ddb3b3bdb34cd5
91dc455db3408353
49145508555ddb19
b35ddd3bd55dd2a5
4804454cb33bd54c
155d91355da21855
08bc44cdb3510800
3b353b3bddddb808
3b3bddc44cdddb3b
51955ddd5ddd1955
dc3bdddd1933bd19
555dd193ddc41805
5dd2adddddb3da25
2adddb3db2adddc4
491951953b3b55dc
dc2aa24333919192
1955a2dddd2a355d
3355db3bc43ba2dd
000353bdddd2a380
915353bd54cdda23
a2ddddb3b3bdddd3
34cd91dd391dddd5
dc45dddddd554cdb
ddb352a34cdddd3b
5dd3a255391dc3bd
dd3b3b35dc4cc2a2
ddddc3b3bd53b3a2
ddd52a5591ddd3bd
d91dc4ddddc43bb3
db3dc4dd2a34cd91
19359155391ddda2
44491553b3ddb355
3b3a2ddda2a2bddc
53b34cddc453bddc
da2300002354ca25
4cdd3bdddd0855a2
b2802354a2dd52a5
0dd0852a255db3dd
b3b3b1933a2ddb18
53bddddd2a34cd54
2ddb19a1db348033
419d0853a255dd3a
ddddd08353bb3580
b3db3ddddd55b3bd
91dda2dd391dd5dd
3bdd49152a25dd55
ddc45db3dc455da2
33ba2280380dd2a3
dd4cb35438055519
b3dda2343280555d
15555da2dd3b43b4
50853b33a2553b39
ddddd2a2db328008
4cdb34a2dd3b3b3c
3bddddddd280dc45
5db353bdd1933a2b
3a2c2a34cddd3a25
c2a3bdddd52a2a5d
d54cb352a0855ddd
31914452a25da25d
b3dd55dd3bdd91db
cddd5591db3bd55d
ddb352ad55b3b3c4
953b1955dddb3555
53b3cddb3dddc3b1
cddd080803135291
b35391dd552a33b3
db32a355dc45391d
9353bddb3553bddd
1db19d1935580551
1dddb3ddc4dd5549
bdd0855dddb3db19
3bdddb3bdddb3dd3
a255328043354cdb
dd3a253bdc42913b
b3bdd91ad0855ddd
b3db3bddd3b33b44
5b3bd53915ddd5dd
d91dda2dd2adddc4
3bc4a2ddd3a291ad
d52a4b3b33bdd2a2
53bddb355dd555dd
dd52a25ddd555dc4
554cdd4cdda2553b
0154cdd291555db3
a255dd5db3da2d80
25ddddb35db2ab33
33bb353b3a253b3a
5dd3a23b3b355a2b
35085a255191ddb3
a2dddb2adddd3804
db3280dc3b1943b3
554b2a4b3b3cdd91
d54b3bddb3bdddc4
a2a55dd1955db3dd
80113508553bddb2
3a2cd52a55ddb33d
b355805508558055
da2ab3a2552a355d
3bdda2b3b3d5b3bd
ddb3bddddddda255
332255dc3bddd2a3
a35dd2a243918021
0ddd0855dc4193b2
53bddb353bddb358
155dc3bdddd3b3a2
519d55dd552a3539
193a250850855805
0815dd3a2ddd2a25
53bddb2a45dd54cd
c451935dc3bb3545
353b3bddda2dd5dd
3bdddddddbbcd53b
bda2dc4554cddc3b
da2dc43bdddb3553
353bddddb343bddd
c4ddc4555ddd2a3b
d554cddd1935dddd
13a2dddc3bddd55d
ddddddc380312529
15218032353bd52a
ddc2913245dd2a29
5db35445dd19591d
d55ddd53a2dddb35
3a2a2a53bdddd55d
2ddd2a4b2a3b3b3b
808080dd3b3bd54a
b3553b3b353bda22
551953a25da2345d
d3b355dd55391db3
3bdddddda25dc45d
0dd54cb351933b5d
5391c4a2dd519158
db3453b354b3bc08
d53b355db3dddddd
3b9142355391db3d
2c4cda221355ddc4
4804335591b52a2a
b3b39154a2ddd391
a2353b35dd4cd3b3
45191919dddddddd
d91dd5db3b3bdddc
310255db35dc44cd
25db3343bdd3bd91
db291dddd0855d2a
dc450834c4cdb3dd
3a2dd2a353bd5491
b3dd55ddc44cdddd
45db3b3a2519155d
dda243528053bddc
db3dddb32a3b43b3
3bdb35dc4dd5391d
5dd3b2a35ddb35dd
355dc3803454cdd5
cdb19d980d8ad54b
45db355dd3914454
42a3b3c3a2dc4ddc
53b35dc43bdddddc
a2cc080dd54cdddd
ddc454cb3cdd53b4
02353bb35db3dddd
914cd53bddb080d8
5a2ac2a191dc44cd
a280433455dd5195
db35dd55491553b2
ddb351955dc453bd
a353bddc2ab2dd4d
91db3dc4db3dc452
253bd1953b33b352
b2a355dd2a5ddd3a
dd4cda2553bdb353
3dc3b350855dc3bd
ddb3dc3bdd91dddb
805db3b3db3dd3bd
3bd3bddda2380332
cddddd280554cddb
db3dc452adddc454
808008db350853a2
855451954cddc430
d54cdddc453b0802
58052a352a35b3bd
33200853bd0853bc
8054cdb291908080
4cdb3c452a351933
80180185554cddb3
55ddb338058053bd
913b3cdd54cddddd
bddc43bdddb3dd52
c455ddd2a2914343
5193ddda2db3580d
3b3a2db353bdddb3
dd2a5391b2adddb3
25ddc4cd580554cd
19180ddc4ddc4b3a
455dd53bdddc4519
a43a252a33b35ddc
5391553bddc4ddd2
03133bdd913355dd
35354cdd55dc4318
c3b355db3ddb35db
3102555dd4b3dddd
a35dd53a2bddddb3
350853b539140852
10033480dc3b3803
ddd4a2555dc4dd91
25db3db331000355
3bddb3421341933a
b3b4ddddd3b3b3dc
c44cdb19553bc4dd
dd2a291552a254cd
2dddc4cdb3ddb2ad
43b3db3dc42a355a
5da2480d80dc3bdc
55db3553912ad085
91553b3b3bddddb3
32100352a253a251
95391803355dda21
9152ad0855ddd191
b33bdddddc4dd554
a24cdb355a2cc4dd
193a255dd2a2dd52
b355085192a34919
db3db3b35dd2addd
53bddb35355dd391
a2cddddddc44cb35
1555ddb343805553
a2519a1dd0821808
2add910255ddd3a2
bddd2a33b3b3cddd
340815552a33bb33
ddb3552ad19255db
5db35ddd912353bd
235dc3bdddda2334
a241180dc453ba23
3bdb3555dd53b3cd
a221213452a255dd
ddc45a255db3db3d
db2a3338033352ad
191ddda2551924cd
254cd54cddd3bddc
94b3cdd55ddd3802
48054cd913552ad1
35d2a33bdddd9141
53bdb33bdc45dd2a
5dd5dc2a354cda25
b3b3b354cc43bc45
952a54cddb3ddd54
5dc3b2a3b353bd51
ab1dddc45dd5ddb3
5db353bdb3519352
db3bdddd3b34cdd5
1dd2a2ddd3a2553b
552a34b3cdb35549
b33b380443bddc45
3552ad19191dddd3
a2555ddd0853bddb
a351955dd9121353
935dc4b353a2b352
2555dd1933b3a251
2bd54cddd55db3da
1db332353bdd3b4a
19191dc4553bddd9
b35db3bdb34ca245
b3dddddc4dd19353
349153bddc453bdd
5dd5db33bd3b352a
d55ddc080ddd2a35
9354cdd55a2cdb19
55db351939142351
353b3b39151924cd
db3ddda232353b3b
805553bdc2a51955
b3dd54cddd291535
b35580dc45ddd53b
5d802330855ddd54
a55b2a35ddb3ddd5
3dd3b33bb3550852
8dddb350824cb3db
b3ddd2a4a2cdddd0
033455dd553b355d
a2b4cddb34804338
55dd2a3551955dd5
a2550854cd55ddb3
10254cb3cd913352
4cdddc0853b3dd80
dd1935ddd2a2a255
b3da2451954cd53b
280453b3912915dd
80ddb3dda008db2a
343bd549153bdda0
5ddb3dd553b35da2
554b3dc3b2a53b35
1555dc45ddb33391
53b33bddddddc459
912355dd55ddd508
c43a2ddb3dddd55d
53bb3ddd3bdddddd
cdddd4cda253bb35
25ddb2dd38045194
2addda2dd53bb35a
52a34805551935dd
3ddd191919191805
dd3bdddddb3dd4cb
3ddb34380b353491
3a2bd4c2a55b3cdb
55da2454cd801255
03552a52a519552a
2a354cb343918030
2ddb3552adc4db35
924cd55ddd54cdda
3a2a2b3ddb355191
5d91408253508055
b3dd55dddb3ddc45
da2dd3bddddc280d
dddc4cddb34b3bdd
cddd53085555ddb3
a2ad53a25491dd54
555dd2a34cdb3553
d1954a2a55b3cdb3
1bdb3dc4391955dd
3ddb352ad0805549
580dc4dd3b2a352a
d55db3ddc42a3380
cdb352a33b0854cd
b3db3dc44cd53a24
b355391552a2c3b3
ddd5491ddddddb3d
1935dd2a34a2c4b3
8080854cb1dd1945
a3b5da255193dd90
d51934cdddc3b352
35dddddd5ddd391d
3bb2a2a2552a44cb
25dddd55dc4cddb3
b0854cddddddd53a
ddddc455dd2adddd
dddb2ddb343353bd
380db3dc3b3bddb2
0dc445911935db33
ddc44cdddc42ab18
aa2ddd3bddd55080
c3b3bb34391dddb2
bdddd53b3ddd55dd
5a19453915193b33
353a25db354cdd55
dd53bddd52a55b2a
321452ac19191915
52a55914201345db
dd55dd2a354cd519
dddc455dd4a253bd
5d913453b3ddb3dd
b3b35280550832a5
3bdddb3191913354
54cdb34380335193
b1955db3dddc45dd
3915553bddb3bdd3
5ddd54a2a5dddc44
ddddddc455db3dd5
80202553b35ddda2
dc3bddd52adddb32
db3ddd5ddd553bdd
da2343bb3411354c
cb3dc3b35ddb080d
580454cdc4519154
4cdddd55d2a23bb3
253bc45dd4b354cd
bddddddddddd552a
53bb35dd5da25453
b34cda2dddda0dd5
b3cddb34a2dc3bdd
ddda2391bd0833b3
391c3bddd52a53bd
802151915db3dc45
bc43bdddd291408d
1934cdd51952a553
db3dddda2dd53915
03453b3bd5591555
3bdc080dddb2ac18
1d913353bddb3ddb
dddb35803552a329
955b2a3cddb33bdd
55da2dddda2ddd51
dd1932a32a238054
3553bb35ddd53a25
43bddddddc19dddb
d4cc4ddd591cdddc
c45dc453bdddc4cd
ddddc4491803353b
803353bd191dc43b
dc2ad18010000323
53bb34cdc1809080
91dc4cdc180db3dd
5553bdddb3291391
da2dc4cd2a519580
580445dc455dd3bd
c2adddd91553b391
d5a254cdb353bddd
ddd3bdddb3db34cd
db33805554cd5a25
cddddb331253b3cd
cddc4491dd91dd54
2a25db2ab2dd5591
db3dddc2a291dddd
a3591dc453bd191d
a232455db355dd52
c3bdd55dddc45dd2
dd55195dddb3db3d
803000155391925d
d5591554cd391400
4cdb32a08180555d
c4dd3bddb3428055
dd5591b353bddb3d
380353b391553bdd
353bdd803243bd55
81580db3dc44cddb
1953b355dc42a350
dd53b3bddddd2919
1353bdd551955db3
08080dd3bddda231
2a3b353ba2280808
2a32a253b3529155
19180353bd559155
855dddd4b3b35ddc
db35db3ddd3a2550
b3dd53a28053bdb3
35db3dc4555da2dd
391552a0835da221
80453b355da2453b
3ddc451933a2ddd4
ddc43ba25454cd3b
4c3b3b353bd1935d
dddb3dd5b3bd52a5
b3b35dddd91343bd
353b3db3ddb3ddd3
1dddd2915ddd3bdb
dda1dd3b355ddd39
bdddb3db3454cb3d
113208180dd3bd53
55ddddd2a51955d9
c3bddb35dc3bdddd
db354cdda25dd55d
dda2db3d53a1955d
cc45da2db33b3cdd
3b3a2555ddd53a24
a2b2adddddd91335
3bdddc4ddb355db2
2529154cdd559155
08003351923bd53a
554cdd54c2913180
554d91001354b391
dd080dc3b2a25085
53bddc3bddddddb3
591ddc3bb32a4591
80553bddd915ddc4
552a2b3b3db35553
3bdddc3b3cddd4a2
cd54cb33b41952a2
cddddb3db3555dd4
355ddb353bdd2a44
03301801250855db
ddda255db3580308
db35a2db35508391
553a2a3b3dd2a3dd
3a2db3555ddd2a25
3550808088008055
5dd54cc453bddddb
0804553bdddb2a25
91433408d0801000
355b3a252adb808d
ddddd3bddddd3803
3b353bdddd3b3a2c
3bddb355dd3a2dc4
428052a2dd54a2dc
1924cd55b2a355dc
3a2550833b4c3a25
dddddb3c2add5ddd
3dd3b3cb34cb353b
3c2addd29153bddb
d3a2bdddb353bddb
4cddddddb3dddb3d
ddc45ddb3dddddd5
55db3dc4dc4ddc2a
d55ddc3bd55a2915
3b3cdddd1943b4cd
c4dd5591cddd193c
cddddc439180345d
353553b3dddddd54
dc455db3452ab2db
554cdc3ddb391480
080554a2b3dda2dd
33b3b34cdddddb35
ddb3552adc51953b
b3db3dd291553bdd
b3cddb319d08080d
3dddc42a34c91453
914804519380554b
2b353bd180c453b1
dddddb2aa2dd53ba
55ddd3b28020253b
53bddb35dd3bdddd
aa2dd54195ddddb3
3580bddb3ddb3332
db3dc3bdc43bdddb
ddb34351954b3cdd
54cd3a252adb2a35
803002353bd55b19
5db355dd55db3534
4555ddc455db3dd5
c3a2311353b3dddc
933a2a52a32adddd
dc454c453b3a2551
0280dc45dc4ddd4c
54cb35d911014338
53bdd2a2519254cd
d913253bd19dddb3
1935ddb342340835
c45dd291553bd3a2
4cddc43bd1924cdd
dc455b3cda230025
3db3dddd3b319b0d
91bd54cdddb2addb
454cddb3ddc3b343
d53bdddd3b35dd55
a2dc4db3dc45db3b
802353bd53b3ddd2
ddddd2addb332803
d4cb3cdb3550853b
bddddd5dda23254c
bdddddddc453b353
33bc454cdb3dd3b3
b354cb353b3b352a
bdd3b35db35dd3bd
2a2ddb34cb355dd3
2a35ddd2a4a255dd
d2a355dc4ddb3345
d5338080353bb35d
b35dd3bddb34380d
8528080db3db3c4c
d55dd3b3db350850
48054a2cd55ddb3d
db50852915dd3b34
33b3b32a555ddb3d
3480453bdddd2a3b
c45dd55db354cddb
53bb34480dc4dc4d
554cb35553a2a380
1925b3bddd55b391
4dd2a2dd39131135
4cb35dd2a2555ddc
53b3b3dd4b3ddb35
92a53bdddd591dc4
d580553b3b391531
809c55dddc3bdb3d
3555db338080dc45
cddc41934b3915db
5dd5553bd55ddd54
95b3dc45ddb35193
80dd5391ddb3bdc1
3b3b353b3a2dd553
554cdd0835d91dd5
5dd554cb355dda25
a2ddddd508dda255
54cdd3a253380dd3
809b191955dc3bdd
555dddb33a230803
3a2db35805455db3
b3ddb31955ddd085
55db3bdddc45191d
dddc4dc4dddc43b3
dc3b3b3b3914554c
80dd1955da24555d
380500033291dda0
d53a291580db3333
da2ddd491555d91d
33bc45dc4d3bdddd
3a253b3b3391d913
ddd3bda2dd55ddd5
db355db2a2a33b4c
952a5c391d3a2cdd
91555b2a42ab0851
b3553bddd3b3b355
ddb3553b2a55a2dd
c3b33915453bc2ad
a2200351955db35d
350852a38053355d
5da2211211100803
808191ddddc4ddb3
91380ad085528050
21808c080d3a253b
bdddddd55dd38034
ddddb3380db35553
3dd5591db3dd53bd
2addd55ddb3553bb
bd91380dd2a2a255
ddc455dd5591dd53
d4b3cdb355ddc44c
53bd80193530855d
52aa2dc455ddd3b3
1443a25ddc2a3a25
a55dddd0855ddd39
3bddd54cd53b3b32
b35dc3b35dd19255
dd88db33b33bdb3d
bdb355ddb3dc453b
491bb2dc29122553
b39155db3b19ddd5
db3db3ddb3db3553
db3dddb3552a4b3d
91da21152a2dc45d
354cddb083550833
3bddc3bdb3538031
53bc4b1955db3dc4
ddd2a253bdddb354
53b3b35dd491554c
3bdddddb3ddb3b35
55db35554cc2a53b
dd553bb338032508
3db35339180dd2ad
dd3b3805529153bb
91308555db332455
2ddd55dc280552a3
580dddd38032342a
5ddc45b2a25db353
55dd3a2b3bdddc45
3bddd53b3b354cdd
a3a21933b353bddc
dc3bdd52a591dd52
353bddc4cd5ddd3b
53b38052a34cda23
dddd9123539152a2
bdddddd52a55b3bd
ddddc453bc455dc3
20852a2a2bddc44c
080830853b353804
d3a253bdc43ba2dc
4391953b391db3dd
d53b3b34cb35db35
9191933a2db3dddd
53bddddd53b3b351
db353bddddc45302
ddc41955db355ddd
80dd2a34cb3b354c
1531000322808080
bb33a2dd54cddd29
c3b19191dd3b3dc3
480dd3b3cddd3bdd
3bdddddd53b3ddb3
d5591ddd3b3dd91c
38054ca2345dd54c
b3bddd4804355192
dddc4555ddb3b353
5dddb3ddb3312319
a253bdddddd2a195
b3a2dd555ddb3dc2
80d8030145dc3bb3
2a45dc43bdb31804
35dd53bc42addb35
d55480453bdddd3b
555dddddddddd55d
a2ab391554a2da24
2a55ddddb354cd53
cddc4a253000142a
d193b3ddda2554a2
08555391ddd391dd
1950853a2dda2342
a3b3a2db34553ba2
3bd2a35480480552
b3555ddc44cb3445
3342a35193391ddd
380442a233805803
dd3bdc44a2dddc3b
b3db3555ddddd191
291555dd391553a2
d53bdddddddc4519
dda291ab2dddb3dd
3bb3db35ddc453b3
dddc45dc454cc43b
5dd280185491dddd
5913bddd580554cd
380455491dc4ddd5
34ca232252a08080
32113333355ddd2a
d52a3b54c0805803
280380323419491d
4cc453bdddddd191
954b354cdd53a255
91db3ddd53b50851
ddddddd2a3b352a3
2a2ddd55db3bd54c
3552a4a24a255ddd
ddd53b1935ddc4db
dd54cb33bdddd53b
2cddddb3dd2adb3d
4a2db3ddddb3553a
08da2addddc43b3b
3428080d8088080c
2553bd191dd53b2a
dddc453bddddddda
3b1955da255083b3
0555dd554cc44085
53b353bd55ddb358
554ca23185530805
0ad080855dddd391
480453b2a34cb358
3ddddddc19132133
9153bddd53bddddb
080dd5508355dd53
350834a253bc1808
191dd55a2bddb3db
1db355dd553bdddc
a2ddddddda2dd559
350853b3a251933b
d0855ddb329191db
953b33a291dd55dd
db3454cd52a5b351
3bdb354ca2dddd3b
4919180db3db3dd5
55ddb3ddddc45085
dda230319d8052a2
91554cdb38053bdd
391db3dd55ddd2a2
2a354cb3553bdc45
dc450855dd2a2ddd
55dd2a4dc4491dd5
3b32a2dd54cd5291
3553b3a258080dd5
2a25dd4cb3dd55db
b355dd3b3cdb3bd5
53a2a2a280dd54cd
a2b3555ddb3cdddd
4a2bdd53b3ddddd5
db3cc45480553bd5
db3db352a2db3555
d1932a353b3b43bd
0dc453580db3180d
a255dd5ddc432808
33b3b391555ddd53
d3b43a2b3cdddddb
a353bb35ddb3db3d
3b35db3dc44cddd2
1ddb35804353bdd5
553bddd2a32913bb
3ddd3b3cd9134391
d2a3b4c3b35491db
0855dda25555dc4d
155391dd3b3cdddb
a2553bddddd3bb39
db355dd5549153bd
3b3a255491553bdd
db3ddb353bdda255
2a3ddb353a239191
1dd5529180bddc45
43b4cddb2a3bc439
53805193b3b353bc
3a253bddb3bdddd5
5ddb33bd52a391dd
1553bddda2300345
08554cdb3bd08339
b358053280801145
80dd53b5dda2453b
cddd3b353805ddc4
cb33803255db3554
b3b3ddb3280dc454
dddb3ddd5dc4b3b3
da24253bddb35ddd
35552a254cc43bdd
1dc43bb3ddd53bdb
dc4db3555db35529
ddd52a33b3a2db35
4cb355192db3dddd
dc44cddc4554cb35
53bddc43b2a2a55d
28080dd91555db35
db33b33bddb3bd91
4cdd3a2ddd3a2b3b
280121350853b3b3
2554cddb33808021
0851955dd3a2553a
2a38055db3552a25
54cddc3bdddd2a35
9180dd4c1955dddd
ad191a2a2cc2a082
db33555ddd53a252
ddc4ddc3bdda2280
54a2db355ddb3555
30145193b3b3ba25
db355a2b3b3bdd91
dc4591ddd1954cdd
553bddb35dc2addd
ddd53914555dd491
3db342353bb3554c
1424329152ad191b
b3ddddd52a52a108
cc455391bd0855dd
a254cda2db3ddc44
db3dc4550825dd53
3dc4b3ddd53b3bdd
43a23a2ddb3db3db
53bddb3dd3b353bc
ddc3bd9155391db3
9152a23b355ddb3d
ddd553b3b3db3555
33ba08d083b3a255
d1919d55ddb3bd08
0805803453bb353b
2a2cb3dd39131033
ddc4580553bdddd5
b453b3c3b3b34cdd
953b3ddc455dd4c3
35391dd2a1953bb1
45085591ddb3bddb
193b3b4a2da2da23
3391952a380555dd
dc4b2a45dc458034
4dd51955dda2dd55
9d0855b2a3a2dddc
91d91dd808bdb351
dddb35dc3bdddd54
dddd1953b3b33bdd
052253bc44cdb35d
2addb2ad19133358
dddc45ddb34245dd
55dd5ddb3bd1954c
ddb3580dd2a355dd
a23bdc2a353bd55d
b2a51954b3ddc2a4
5dd552a35ddb3dc3
91480b3bc45dd291
0310250855dc44cd
21353bddd2addd38
5391db355dd5da23
dddd53b3cdddddb3
ddd3b3b2a3913bdd
ddb35ddc45ddb3bd
3b33bd52a55db3bd
354cd91343391ddd
dc4208021353bddb
152a35c3a2b3ddb3
55db3bb3dd519539
555db3dd91313508
253bddd4cdd29133
c2a35491554cc45a
0dd3803352addddd
955dd3bdddddddd8
b52a2915554cddd1
5dd3b353bdddb2a3
dc44cdddd54cdb35
db3ddd53a22a43a2
c44cc454cdc44cdd
53b2a255ddb35ddd
2a291550854cdddd
d3b55db3c4cc45dd
d54c3bdddd55db3d
80210044cc41955d
cc454cdc45082491
d3b3dd3a2b391554
d55dd1932aa2dddd
5419080dd53a254c
49153bdddb354a25
23452a254cdddb35
4cdd4b3dd55a2dda
255db3da21352a35
ddddddc2addd552a
2a5591cb35dd2a2d
db3ddc455dc45dd5
bc454cb35dd2a280
3b4cdddb32855353
dd180112555dd55b
ddddd3a2554cc45d
235ddddddc4dd55d
db3db35dc4da2212
ddb3b3dddb3bb33b
3b3b33bb51953bdd
a453b3b291805519
4cddd9132354cdb2
bdddd0832a25c3b3
dda2ddc4cd53a2b3
dd52a55ddddc3bdd
d191d801208dc3bd
dd91dd553bddc45d
dddddd55ddb2a2a2
b355dd3b3b3bdddd
232135391ddd5ddd
038045391554cdda
35db3ddb19d08228
0855a250855db354
3a22aa0809191435
cb3480da23355085
c454a2bd55db3dd4
193bdd51955dda2d
5dc4db3dc45455dc
bc43a24cdddd53b3
3bdd55ddb3ddb353
455dddd54cddc455
54a2a2802353bddc
0dc453b3b3b3a2bd
dc455db2a2db3dd8
355dd193a2b3b3bd
332ad0834cc4a2bb
4b3cdddb3dddd480
250855ddd391db35
391dd8045ddb3b2a
54cdddddb35db3dd
91ddd3b3a255dd19
dddc4cb3ddc3bd55
539154ca2555dc3b
a2dd53b3a2803115
a2dc42a4b3a255dd
d53b3dc455b3cd53
a291dd2a29153bdd
5dd2a25db3b2a353
d2a1954cddda2555
2a53bdddd380554c
80ddb35dd52a2a2a
3d3bddb31955db33
3553a24354b3bddb
33bc2a2a2bddd913
3b3b380ddddb3ddb
ddb3bddddddc3bd5
3db35391cddddc2a
d391b3dc4dd55ddb
19353a24cc453bdd
8055ddd3bddddc3b
91ddd91523802131
b3380553bd192391
d1955da2280db3dd
b33918043380454c
33355a2dd51955dd
922a35dda21155db
5553bdc43bddb351
5dd1934cc44cc491
b3cddb352a3d3b35
32080ddb35343291
454cdb3dd2804200
ddddc45a255db332
1935da238091ddb3
53b352a3bddb2a2a
ddc44cd555d91235
5539153bdd91354c
354ca2555db2a291
ddd51913bddd9110
dc3bdddb3550854c
bddddb2a2a2a1955
2cdd55b3bdddd4b3
32919154553b354a
4339180db3dc4803
53b35dd912325803
233914123450852a
ddd3b3b3ddb3dd3a
ddd391dd4cd55b3d
b35dd3bdb3551935
d2a3da2dd555db3d
2a352a2a53b3b3bd
ddc2a2cdb3ddd2a3
2a250808dddd8055
3bdd2a25dddddddd
ddc3b355a2db3dc4
a2554cdddb35ddb3
55353a2bdddd53a2
3380dd54b3913008
2a3b35da24433805
a253081919559155
3db33bddb3ddc4dd
dc4dc4553a2db3db
15508555dc455db3
dd2a2bddb3b2a359
54b391ddd391dddd
bdddddb35083a291
cdd2addc453b3b33
dd3a255dd55dddc4
dd91304508554a2d
51935ddd54cdd53b
2da2da2dc4192805
ddb353bdd1914cda
5002345dc453b3cd
bdb35dda2db3b081
55dd3b3ddc4dda23
ddddd49155ddddc4
53a25a2bddb3508d
ddb3cdd2a35ddc45
d3b3a25dc455dc2a
d53bddb3da23353b
a3db3db3d3bc44cd
ddd2a255da233352
db33bddddb354cdd
4cdd52a3559153bd
555db3553bdd9135
3bc45a2dddb34108
ddddddddddddddd5
dc3bb354cddd3bdd
dd4cddb191bddb35
3b3bddddd5491dd5
bdd3b3a24cda2455
80825dc44cda2453
44cb380345db3080
2553bddb353bdc3b
dd8033453b33b3ca
ddd808080805554c
4b3b3ddd2914554c
db35dd555b3bdb3b
a2553a25ddb3dc4d
dddb3508255dd553
b34cddda25dd52ad
351952a5391b3b3b
dddb35dc4dd5591b
553bc45dc4a2b355
915355db2a195da2
252ac08dddc45dd3
80dd2ad8808db33a
39154cdddc083491
04229143351952a5
dd55ddb351923a28
5a2db3bdddddd55d
5391dd555dd4cdd5
191380554ca22002
5dd2ad55dd1943b3
a2dd54b3b3a2dc45
53a250853b3cdc44
935b3b35dddd5ddd
c4cdb32a91db3551
dd5dda2dc453bddd
591bdddb3ddddc4d
d3bddc391380ddd5
354cddd54cdddb3d
3db380334cd54b3b
bc43bdddb3554cdb
b80db3212352a253
b3dd2a3553bdd808
4453bddb3dc4dddd
13451925db3dd380
48055591da244dd9
5dd2a33bdb355ddc
231353bddd53bb35
ddddb3bdddb353ba
ddddddd0835dd54c
080dc453bdddb33b
33b35db3343b3ddc
4a25dc438053553b
2913bddddd91dc45
580555ddd5ddb355
3b33b355dd553b35
25db3553b0855b2a
d3b2a33bdc51953a
b08c08085391380d
dc2a33b08539152a
9155ddc3bdd19255
5291551955a2b352
35dd3bda2455db35
b3ddb180db3554cb
55da2200155192a3
35d913081554cdb3
91dd3bda2db3dd3b
c4dda2dc40850855
1450855dc4cdb3dd
b355db3ddc3bda23
55dd53bddda2dc3b
9191580550855dc4
253bb3cdb3ddddb1
91ddc391455ddd3a
cd4c3b3391ddb353
3dd55dd3bddb3554
33bddc4ddd3bdddb
34cdc3b3cdb191bb
3a2ddd53bd193804
580b3dddc4551935
d555dc4cdd3bddb3
dddb354cd2a2dd5d
dc4538080dd3b3bd
dc42915ddb208155
cd3b33918038080d
4cdddda2dd391454
c3bddd1934cd5195
cd53a22a3b35591d
5dc3bddc3b085591
a25338080553bdb3
3bd53a25dd491dd2
353bddc42a555ddc
dc4da2da2dd55ddb
dc080dd549191555
91cd53b353b3cda2
b3b3b3b3dddddd53
a52a53bddb3bddd3
d53b33a2a2dd53b2
554cd3b55ddb33bd
dddddb19d0825804
4cc44cddddd2a23b
ddd5a2b352a2dd55
81480808080bdddd
a53a2519355dc450
2dd2a0853a2b3b32
cdddc44ca24455da
3b3dddb3dd551914
5dd52a180dd3b3b3
813b3b1953b3b3b3
2a551955a2cdddd0
db3b3b35ddd2a195
1431919355ddd3a2
a25553a254cdb3d9
80110008051923bd
dc4cdd53bddddb31
5dd55dddb3b39155
b3b3cdddddd5db35
39152aa2dd3bdd4c
ddddddd529153a2b
3a2a280553b3db2a
a3591555dd391455
a33bddb33b3b3a22
a2cdd591bdddc2a2
551939155ddb3554
350853b3db353380
5dc45391db3db330
3bc45ddb19a1ddd5
3ba258045dddb335
1550855dd80dd195
52a35da2343bdd39
a291480b19359154
dd54cddb34550854
591cdddc453b3b3c
3b43b391550855dd
5db3d80310355ddc
b338033238030033
c3b4cb3552a2db3d
db355db34353bb3d
b351915549150855
2a3ba2db008db353
d54cddddc4cdb3dd
194b3cc454c2a34c
a35dd39154a2bddd
5ddc2a28053bdb32
b3b3ddda2dd53bd5
db33135391ddd5a2
1db3dddb3dc45391
3380580dd5519359
2ad0855ddda2dd2a
dda19b1dd554a2cb
253b3dddddd53bdd
3cd53b3a25193b3a
353bddd3bd91dd4b
4a2a2bb3d9141854
a559154cddb33235
3915dd55db3dd3b2
dc45dc455b3bddd5
bdc44cd52a29153b
d805192559155dd3
50852a3dc43bdc80
dd1953a291553915
0853a2a55ddddc45
8554a2a45a253a2c
4453b3da2555da22
91ddc453b3b35591
db3b0855ddc4dddd
45ddd1934cdb3b3c
d55a2dddc451933b
4cdb3bd91db3dddd
a2b3bdddc2a53a2c
c453bdddd1955ddd
b3ddb55b3bddd91d
2580553bddb3dd53
391d19253bdddd08
210db2553bdb3b45
