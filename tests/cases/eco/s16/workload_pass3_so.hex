533bd54cddc4552a
dd19380553bdddb3
3a28053353bc455d
53b3b35530835dd5
a353b35dddb35915
dd2a2a2a2cc45542
db3b3bd08d08555d
0839153391dd555d
3bdd53a240800013
cb342244cd555ddc
5ddb3ddc45420154
553b3b55dd3bddd5
4082555ddd5391dd
53bdddd4cdd55380
35dddd2a55ddd3b3
4804321180123208
4c3b4b353b3dddc4
0555dd5ddd3bddd5
ddddddc2adddc458
54380cd5554cb3bd
b3b33bc391cdd4b3
0dd554cd552a43b3
3bdd084804808038
553bd55db3bddddc
0dd554cdddd3b3b3
bdb3291591ddb348
5dddb080ddd3b553
0233a2b3ddb353b3
d55ddd3b5ddda231
08553a2915408ddd
34b32a353bb32805
9380dd3bddc3bd2a
2ba2b1945dddc2a1
5dd553bddddd3b2a
815553bd2a3db355
a29153bd55ddc430
5db3ddd2a55ddd53
08391b452a35ddd5
0855dddb3532a254
b3580dd52a455ddd
ddd55ddb33353bdd
3a2391ad0dd55a2d
bd55dc453a2bd3b4
4b3b352a44b3b353
c3b2a35ddc455085
4cd3b33b53b355dd
a2a2a2bdb35344cd
91553bdddd2a2a33
dd191919191bdb35
53a2ddddddddc45d
80988ca254083580
d554c3a2552ad191
cddd55dd3b3b55dd
54391491dd3dd554
dd5ddd55ddd55580
93dd529180480cd4
bd19143291533331
3b4cddddd552a280
dd3bddb355dd3bdd
d53b353bdddb3ddd
dd191cd554c4cddd
dd53b33b4a253ba2
5dd3b4ddd5ddd55d
3ddd555dd5591dd5
b3b3a2dd5ddd553b
b353bc45b3b4dd54
2a3b3a2dd55552a4
5dd53bb2ad08453b
db2ac2ddc3bd2ac4
bddd54b353b4b35d
dd54cdddc4cdd553
dddddddb3ddd3bdd
4cc44cd080bc3bdd
dd0855db3480cdd5
0dd554cc3bd554a2
d554cd591dd3bddb
b3ddc4dd553a255d
b3b35a2a34a25dd3
bd3bb3ddd53bddd3
dddddd080cd3a253
53b3b353b35ddd19
b080db35542a35dd
dd5ddd53b355dddd
d554cd553b3b3b5d
dd2a19195dddda2d
ddc4cdd555dddddd
3803443a2dd5ddb3
b45dd551925a2ca2
91dd4b3bd193b4b3
3cd55b3dd5391541
adddddd0850815db
3b354cb3cdd91452
4cd55dddb3555083
5dd5519255ddc455
32a252a4b355dd55
bddc454a2dda2533
ddd3bddddc080cd3
2a3553b3c4ddd55d
cdd55dd3bdd54b35
a2b3cd3bc4580dd4
b34a2b354cd3bd54
3b455dddd54b3bdd
4cd55dd539155ddd
54cb32080dd39155
4915ddd55dc4dd55
9191b91ddd3bdd2a
3b35dd3bd5391391
d4cd55dc42a25805
080bd55dd2a355dd
55ddc4cddddb3cdd
553bddd5591ddc45
805ddd54cddc4391
dd55dddddddc808a
5dd2a35ddddd53bd
5dd4cdd555dd3bd5
5db330800255ddb3
35538055ddc3bdd5
1adda8b80ddddd3b
55ddd2a32280cd19
80853a25ddda2dd5
dddda25312430824
4554cdc4cddd54cd
bd0855dddd0855dd
3542a3db343333a2
cdc4c1954c5b3ddb
dddddddddd2a2554
c2a45dd3bd55dd55
5dd555db34331935
ba2dd3b3cdddd2a3
dd2a355dd4cddd53
b340808db2a4b355
0dd55ddd4cd2addd
dd3bdd53a25dc458
351934b3b35ddd5d
3554cb343b3cd803
dd5ddd553a2553bb
ddd53bd5580dd555
dd554b3dddb3dd55
dddd55a2b3dd3bdd
d3bddb2adddc454c
bdd5ddc4cdd55ddd
34b3a254cc4dddd3
a2da232454cc4519
dd3bdd2adc45ddd3
54cdd3b353b35ddd
ddc45391553b4a25
c4dddddd553b4b3b
5ddd53b380dd53bd
b3b2a33b35b3dd55
291580dd19453bd3
da2dd3bc453b3db3
ddd3b391554cd2ad
a254cdd53a25dddd
54cd555ddc3dd553
5db353b453a253b3
4520245ddd4cddd5
3b45ddd551935ddc
dd5554cdd555b3b4
c43bddd51935b3b3
3dddddc45280554c
c3bd4cb353bddddb
80dd3bdddd0845dd
355ddb3dd5532a24
552adddb3553bb3b
a2dc4dd553b35da2
b353bdd080825dd4
ab354208080dddd3
454c3b45dd3bddb2
bddd552a2ddb3433
ddd19554cdddd553
3dd555ddd5ddd555
c3bddc4cc45343bb
53330834cdddb3dd
554cb3cd54b3b3b3
543bd5192580ddd5
a2ddc4553b355db3
dddb3cdddd4b3dd2
9353a2554cd3b45d
ddd53bdddda24551
dc4ddd1954cddd55
ddd55dc3bdd55ddd
53bddd3b353333a2
d53bd19455ddd195
3bd2a54cb35dc45d
1a252a35b3cddddb
3b3cddc4d3b35519
dd53805218013354
805543b3b3dd555d
dd5d3b45ddd51924
83805353bdb33a25
05554cdc480c08d0
1935dddd54b39148
d8032354cdda2dd5
55dc4580dd555ddd
ddc438054cc45dd5
3ddb34555ddd3b3b
2a238048053453bb
3bc3bd2a35dd53b3
d1955dc455dc4ddd
35a2dd55491dd4cd
d08238031353bddb
380554cc3bc4552a
a255dd4a2d5dddc4
dd55ddc3bdd3b353
54cc4dd55dd3bddd
b33354cdd1944a25
54cd3b3ddb3554cd
bddb35553b355dd5
1dddddddd554cdc3
3224419280380329
5ddd3b55dc45dda2
53bc4dddb08d0dd5
353a2a33b354cb35
1233441924b33b2a
cdddc45dddb34200
dd3bdddddddddd54
db3332192555dd5d
dc419dddd53b35dd
354cddd4cddb3591
ddb35551925dd53b
cddd0853a2a2dddd
19353b5b3dd53b34
5dd194dddc45a2cd
c454cc3bd55b3b35
33b35915519ddddd
2dd195ddc44b352a
ddddddb34915543a
91dd553291551935
b32132adddd4b3b5
4914911934b355dd
4539191bd0854cb3
803344b3cdc08d08
ddb320233b352ab0
dd4a2ddc4cd3b33b
c3b353bdd2ac45b3
080ddd2ad0854cdd
d554cd55dda23808
33380423a2ddc4dd
4b3dddc44b3ddb34
53bddc4ddd55dd5c
ddc4519191191591
c453803453b3b45d
839152ab2ad0855d
b3b3b4ddd55d9130
c4531233b3dd53b3
b33bb19d0833b35d
a2a33913b3b3b454
dddd801191bd53a2
4cddc2adddd2a5dd
91dd3bd5491554dc
0422a254cd54b3b3
dddd080cd553bd38
55193180520022ad
83480555391555dd
543bddd555db3330
ddc44cdddddb3580
db35ddd3b3b3bddd
191421353bdd0855
553bdb3bdc439159
ddd554cddc4542a3
b3dddc3db3555491
552a33b45dd53b33
33a2555ddb3dc4dd
1935ddd2a2addd19
dddddc453b3dddd5
c40810825a23b3b3
25553b352a35b3dd
4a25ddd3b3dddd3a
b353bddd2a45dd55
53334dd53bddd2a4
ddd54cddd1955db3
3ddd3bb353332391
c454cc3b3dd554cb
dddd3b352ad0855d
b355db3cd55a253b
53b3ddddda2553b4
53bddd55b3cddc45
5555dd5ddc455dd5
355ddd3b3ddd55dd
3b35dc4391dd2a3b
0ddc3bdc455ddd3b
b1dd2a3cb19d0808
b3bd55dd553bdddd
d1913355dd53b35d
b34b3ddd4cd555dd
54cd5539152ad2a3
3bd55dd555dc4dd5
dd080dd55ddc4dd5
552a3b353bdd55dd
c454c3b45b3b3380
280b80dd5dd5554c
b45ddb3cdd538053
d3a23bd19d1945b3
db3db3dd553bdddd
ddb3ddc4380dd55d
a2dd54cd53b33bdd
391554cddd3b3b35
925dd55b3cb35805
43bddd2adb352231
54b3c3b4b354cd3b
b3533453bdd5dddd
2914333bd553a2b3
23080db3ddc42a2a
a25480433453bd3a
1935ddd53bdddd53
4432802200085555
a2cd2a45c2a35dc4
d4cdd3b3b35dd554
35db3bd3b3b3b3dd
0408355193a25519
d3bdd2a35b353b38
355dd3b45b3c455d
19dddb3cd4a2553b
dddd3a2553913114
552a4c4b35ddd3bd
914804453b3b3ddd
553a24a2dd54b353
da23803330835084
338082580b34cd55
dd0809d0d80dd3bb
dddd4c4dd52a35dd
3b355dd3bc3bddb3
144cdd4b3b3b3cdd
d555ddddd3915200
805194ddd54b34cd
dd3b35291935dd55
353bdd55a253b3dd
3a2dd54b3b355db3
5dddd5ddd5580dd5
0830839155dc3bd5
1943b353b3915333
db3cddd19ddda2bd
802253bddddc45dd
b3a2440835dc43a2
2a35dc449153bb33
dddda2bd1955db35
55dd3bddd2addddd
4cb33808080a80dd
51955dc2a3a255dd
dd91dd3bc45dd3b4
b3b35dda2dd3db3c
bd3a23a25dddddc3
b3555ddd55da2553
ddb3dc43082553bd
43b33391d91cd2a2
d391553b3ddb3334
55dc45dd3bdddddd
8054cd2a4ddb352a
3b33bd085591dddd
3bddddd2a3552915
4a2533380555ddd5
45ddd08491553bdd
3a2dddddb3bd3bdc
d5391915dc3db354
3191bddddddddd3b
db3491dd55192580
53a2cd194552a35d
bddddd55ddd3b3b4
1380553bd91dd191
a35311132ad2a253
3dddc3bda2380dd2
ddd08202342a3ddb
53bd55ddc3bd55a2
3391dc455194a255
955dda2dd5553bdb
44cddd3bdd54b351
332a253bddddb3bc
55529155ddd08001
cd1955ddddb2dddd
b3dd54b3b3ddd4b3
5dd1935ddd3a2543
dd555ddd553bddc4
5312355dd55ddddd
cdd5508359191580
91553bd191915554
3a253bb3580dd554
4a2bc3ddc3ddd53b
a192555192580dd5
3b33b3491dddd552
cdd0845dddb3553b
349155ddb3542a34
8dc43bddb33b3915
3b3dddb319d08350
1555ddc3b3ddb3cd
db355db3421353b9
51953b45ddd53b3d
3bdddd55dd555ddd
0354ca2354cb3335
5dd555dd55180538
9153331925dd5193
bd2a5ddb3cdddb1d
803455ddd3a25443
ddddc42a255dddd3
3b3580555dd54cdd
d91333db33343b3d
b3519255dd53b45d
355ddb35553bddd3
491dd1955ddd553b
80dd3a22ad191b08
3bddddd0855ddc44
5dc4dd55ddc44b2a
0dd3bdddd19453b3
8454cddc44280808
53b3a2cd55dd3bd0
2dddc451935dddd5
845a2ddddb3bb2da
332a3ddd3bddddd0
c4591dd5b3532805
dda2555dd5c2a55d
554cc4cdd5dd3b3c
553b3a2da2dd5491
53bd55dddd083480
3b3ddb35ddddd3b4
d2a4cddd2a54cddc
4cdd55dddddb080d
23443b355dd3b355
ddd080bd080ad291
db280580dd1954a2
dd4cd55dd3b3b3bd
211333913333b355
5dd55dc45195dda2
b33bd080bdddddd5
3bddb3280dd553bd
553b3b3b2a55b3dd
b353bb35552a35dd
d3bdd54cddddd553
553b3b45dddd191d
554cdddd91da2dd5
3b43bd2a35dd55dd
dd5ddb3554cd3b3d
dddd3bddb352a2dd
3b3db343332a2a2b
5ddd552a352a3a2b
80553bdddd195194
dd2addd08ddd8033
254b3555dc45555d
3591ddc4ddd1934a
5ddd553a2553bddb
1244cd3bdd55dc45
255192580431d913
d3b3d1945ddd2a5a
5391c91a2bd555dd
3bd53b3480555dd5
ddd3bdb3db342135
db353a2dd5380380
555dd2adb080b3bd
b455ddd391cd55dd
51934b3b3dddc453
91dd3bddddd39155
9132352ac1dddb33
9111154cdc3bddd3
91591dddc4dc4531
38080cd3b3dd53b3
955dddc08085dda2
a35dddd3b354cd51
4355dd553bddddd2
db3cddc454cb3480
dd53a2b354cd3b3d
330835a2cdd53b35
dd3bdb355ddd1935
480554cdd2a3b4dd
ddd53b34cddb3bd5
391491dd2a23a291
4081580ddddc452a
1954b34cdddddd08
cdd1955ddb35dddd
5508353bdddb3554
23a2da2333100855
db3dd553bd082023
52a35915dd53b35d
ddd2a33b3cd080bd
2914353bdddb3bdd
344cdc4ddddddd4a
a352a2a34cddd913
31935ddddd0853a2
ddd554cdb3423319
80553bb3580dd2ad
35b3b3b355193b33
2a3552a3a2580808
1935dd4c4dd3b54b
85391924cd191dd5
00123553b3c3bdd0
3b4dc45dd555db33
191925dd3bddb3bd
dc452adddd55dd19
53bd553b35dd2a35
a255ddd3bb3bd191
b4cdd4c4c4b3ddd4
491dd55dd3b3ddd3
bddaa08db34cdd2a
3453bddd4b33b353
dd55dd3b4dc4ddb3
53b44b3dddc454cd
1300232a2a2b55dd
d55ddddda2543a29
dd3b333354cdb3dd
0240835b32a3b35d
3b3529120253ba23
dd54a2dd2a45193b
3b3913951944b355
1935a2ddc3bd55dd
4cdd555ddc449155
dd554cddb3531025
3a2543193580dd5d
ddd193b35ddd53a2
555dd54b3ddddddd
50855dddd55dd3b3
dd91ddd2a2a45dd5
b330835dd3b4c3bd
55dc4555ddd55ddd
3bd552a34b2a2dd5
b3553bd3b3ddb355
3b35dddc4dd3bddd
4c3bdddddb353b35
ddd391591ddd0855
519353b45c2a55dd
a2a2913340855dc4
380ddddc3bdb3443
b34804223554cdb3
551934b38054554c
2455dd5ddb3543bd
5dd53b2a23a28022
0553bdddd2ac43b3
53bc43a251921918
bdc454cc3bd53805
dd55ddd2a35dddd3
353bd1955a2ddddd
cd3bddb329121123
dc3913550825a2d4
b3b34cd3b3bd3bdd
3bd2a2a2dd083553
db332333b35380cc
dddddc4dd5ddd5dd
db3453bddd55dd3b
935ddc3bd3b3dd55
bd55dd5591d91551
45dddddd54cdddc3
41955dd55ddd4c2a
dd2adddb33808033
3a2a2dd553b35480
dddc3b354391dd55
53bddc4ddb3ddd55
34cb354380cdb3dd
154554cdd1943b3b
433bdb3300085539
b35b3d3b453bdd91
0dd3a2553bd194b3
3b35ddb3dd555088
3dd4cdddc44cddd5
291dddddddd54cdb
55a2ddd54cb35323
3b35dd55ddd555dd
5ddddddd3bddd54b
ddc3bdd55dddd2a5
da2dd553bb3ddd3b
9dd0854a22a25ddd
cdd08ddddc454551
ddddb3520080dd54
33bb34805308555d
ddb3bd3a2530843b
1dc4554cd19ddddd
5b3a2dddda2dd439
dd2a55db3553b2a4
4cdb3553bdddd3bd
a2a2a22191100145
553b3ddddb33a2a2
2ad0808080bd54a2
3b33b4cdb35db355
5db3bd0855dc43b4
dd55333083591dd5
4391591ddd55ddb3
ddda253433b3dddc
2a355dc43803352a
2a3555ddd55db354
09191bdddb3dd555
adddb3280ddd0838
2a280554cda23352
dddc4cdd3b353915
19191bdddddb34a2
54c91dd191bd2add
d553bd08080825dd
ddb3553bda2dd55d
dd553b3dddb3dd55
55dd4b3dd553b391
54cd5b3cdd194491
2d3bddb3bd3db355
55ddd55ddd2a454a
ddddd555dc44cb35
5555dd3b3dd54a2d
5dc44cc3bdddddc4
ddddddddb35519b3
453bddd55ddd54a2
dd55dddd55dddb33
dda2553bd55dd4cd
934a2a2a35b33a2a
d3b3cb3dd19dddd1
4b3ddc44cb33380d
55553b33b3ddddd5
db340808da2532a2
55dd5591945ddd55
d553a255193dc408
a25dc4cd552a280d
5ddc4dd4b3bd0834
2a243000134cddd5
253bd0855ddb3dd5
bd0850834cdddc2a
3b3914cd2a35b353
d55391553bb2dd55
b3b3bd1945dd2add
dd554083491ddd54
dd2a4b354cdb3555
322552a54c3b3ddd
3a253b4b34a2dd55
dddddddd3b3b453b
5b3d3b453ba2080d
843a23a291554083
53b3b3b3b3552ad0
ddb3521354cd53a2
355391391bc45ddd
53bddddc4391d913
db353a2dd5555ddd
8042a2a291cd08dd
3b4b3ddd54cddd80
55ddd55ddd2adddc
25552ac280ddddd5
3b3b3553b35dd53a
5532343b3c45dddd
3dd55ddd3b3591dd
3bddd3b355ddd554
3bd55dd3b53b91dd
ddddb2a2ad191a25
4c3b353b3ddd0855
bdddc4ddd2a4ddd5
ddb3bd0855b3b353
cd52a3805dd3bd55
2dd553bddddddb34
39128080553b354a
5dd5480555dd5391
2a3dd54cddb3dd55
b3cdb3cc44805333
3580ddc4ddd55ddd
dddddc4dd2a2ad08
dd2a255193c0854c
db3b3b3bc455dd5d
d5544cd911152add
553a29155439191d
45a2a2dd3b3bdda2
3dddb355084a2ddc
5519354cdc42a35b
b34b3dd4cd55da24
53b3bddddc45dd53
d08dddddb3555dc4
53b43b3dc455491c
cd2a2cdddd54cdb3
43bdddd53a280554
3b35da2dd55d8023
a23001332a355391
52adddddddddd55d
0808d91331191ddd
3cdddddb3bddddd8
dddb353bd538054b
cd553bdc2a55dddd
19391dd2a2a2a2a2
dd55dd53b32a33b3
db3bdc43b4ddd3bd
b3bdda2552addddd
54cd3a2dd80adcdd
a243380dd19ddb35
1941945dc3bddddd
a2ddd1955dd554cd
5dd2addd55ddd53b
231132addb330835
ddd08ddd54b355da
a2a2802102552a35
d3b45dd53b350834
25ddd53b33a2554c
19291ddda255193a
5dd3b3b3b3dc4395
cd53b3a2ddd55dd5
34cb3dd3bddb3591
19d08043341935db
d2a2553b801353bb
43b3dd553b2a45dd
4b32ab080bd3cb35
dd553bdddddd5193
ddd54a2a35dc3bd3
b0dd554cdc45553b
b3dddb3b3bd2a2cd
dddd2a5ddd391dd3
5dd553b35dddc43b
ddd55ddddd3b4b35
52a33b34c4b33b5d
db3553bddd1955dd
dd55ddb3cb3453bd
3dd0855db3540835
333b3cdddddd553b
2a54b33bd1919143
22340843a24cdddd
aa2531001322a223
db3491dd4cdb3cd2
dc452a3b35dddddd
55dd5b3d2a35dc45
455192591dd53915
343bddddd1955da2
2b0845ddb3cdda23
d4cdd3b355ddd54a
91c915219191555d
433803353bd5591d
c4dd3bdd083a2da2
ddd3bddddd55dddd
023db350825dd55d
53b3b3b43bd91300
3a2a2cdd1943a2a3
ddd52a35a254cc45
91925a2dd90dd2a5
252808080dd2ac43
ddb2a192a35b3b3a
b45491553bd0834c
00244cdc453b34c3
3a280553bd3db352
5a252a42a53bd084
c4a25ddb34919193
3bd0855dc4550844
2a33b35dd1919191
c3bdddddb3542a2a
45dd3b3b352a45dd
8051935dc453bd08
45ddc3b2a25dd083
353bd0845db3552a
3dd53a2a25333100
2a23a280553bdddb
35519355ddd4b3dd
3b35dc3bd2dddddb
3552a2a2bd55193b
9122354cd3bd3b3b
a452a380dd2a4552
a25dd380433a2dd2
35dc4d2a33bd1953
2ddd19352a42a34b
ddc43452ab2bd55a
4cdc448042001233
5ddd3b3554cdb345
dd55a2b354cc43b3
4cd55dddc44b3b35
d5dd39131280dd55
ddd53b35db3555dd
3a25db3dd53b3ddd
a3915519a1dd5519
d3bdd553b354b3b2
ddd55ddd55dd3a2d
3442a380542a3db3
bb2adc080cd3bc45
b3a2dd580dd3bd53
5dd553bddc454cb3
3bdddc4cddddddd5
d3bdddd3b355dd5b
54391dd53a23454c
a391555ddc453180
50835ddd52a35dd2
0dd538055ddc2a08
b35dddd3bd553b38
d3bd55ddd53b34b3
bb352a3591ddc3bd
333bc452a3580553
54cdddd1933a2803
d3b3552391c4dddd
c4554cddc4dd55dd
dd5dc4553a2554cd
ddd55db3301453b3
54cdb3dd3b4cdddd
3a2553a254cd1915
dddb35318080553b
19143353bddd4b3d
dd55dd52addddd19
d195ddddddddd3bd
52a35dd5dd53bb3d
3b3b53a25dd55ddd
43b3b353b3b3dc44
5dc45553bdddd52a
bdddb351933bd085
b3cdd554a2b3cdd3
ddc43a23a2380553
95dd53a24cb2da2d
dd3b3dd53b3b3dd1
5dd553bd08080835
dd555da230132a35
a349154cdd2a55dd
251191dd55ddc4c2
bdc45a2cd4b355da
d5533433a25432a2
3b355dd5391ddd5d
d2a43b43b3db35dd
ddc43bd9b8055ddd
3bddd1925dc455dd
4cda1ddb3ddb3234
5ddd53a252a3a255
dd54cd55db3bd195
53bdddddb3cddd55
d3b34a2a2553bdc4
2a353b34b3dd4b3c
dd55b3b3ddb35334
ddd2ad2a3554cc4c
ddddddb355dddd55
dd08339153b4cddd
b191cd192553bb3b
3bdb3cddd08455dd
dc4ddd1919153bdd
b3b2a54cdddb2a2b
b3b380580b3bd3b5
dddb3b3bdd53b45d
db2a08080dd553bd
338031254cdd553b
4c2a55ddd55ddd19
d53bb08080855dd5
b55dc453b1955ddd
0553bd5549153a23
c190845dc4508258
bddb3554cd53b3dd
3ddc3dddd2a3b353
2531085553bddddc
5591d915dd54cd19
80a80dd53a2dd4b3
55ddd555ddb3cb32
35dd53b9153443b3
55dd3bdddddd3b19
353bdc45a2ddb3dd
a253b3dddd52addb
3bdd55ddd19453b3
dddd55dc19193915
5b3dc43bd2a355a2
bdddc453ba2bd2dd
d3b53bddddddc453
bdd53b35ddd53b3d
53b35591dd3bddc3
42334b3ddd3b4cd5
2354cdd19552a380
080824919154cb33
5dc44480dd528058
bd1944cd19553bd5
dd5553bd3b355dc3
549152a2a35ddc45
0dd55ddd91480ddd
8555dd552a3a2558
55db3cd3b3b2a220
22242adddc42a2a2
d55db352a2a25312
dd53b355dddddb2d
5ddd3bd3a253455d
cdc43b3b3491dddd
a23a2dd52a280554
3ddd3b3dddd3b3b2
cd3b453bd080cddb
42a25dd2aa233554
b35ddc455dd54a2a
dd2ab2a2bdddb353
4cdb3532a32a2bdd
529153b1955da2dd
2a2528081580ddd5
c43805804354cc45
8080dd3bddc3bddd
3b35dddc42a23bd0
dddb35193915193b
54cd53919153ba2d
3a251945dd4a2dd5
555db3343b3dd53b
b3552a355ddd552a
bd391333300254cd
a3b3b3a2da233453
2a35ddb353291552
4c91542a2a280555
9154cddd53bdddd5
da0dddddd55ddb35
4cddb3dddddddddd
52ad080db3531135
5dd555dd553b3b35
353bd55ddd3b4a25
cb3432a2cddb3cdb
b3b35dd554cb3554
ddd19dd90dd3bd54
8d08b8cb35dddddd
bd0844cddddddda0
b3db3cd553bdddb3
35ddddb353bd4cdd
b3554cdd4a2c4519
430833b35b3a2cdd
5dc43a291a2ddb34
a2ddc3b3ddb3ddd5
491dd553b35192a2
cddb355ddd55ddd5
2554cd5591cd3b44
52addb34a2dd55da
b3dddd5b3cdd4915
a291d91322380dd3
d0855ddd55ddc2a2
0520140855dddb08
19352a3380808008
a354cb3dd5480555
d55ddc3bdddddd52
55ddd191b91dd5dd
3391dd193b355dd5
a24a25db33312915
542a25dc45540833
db3bd192522a2dc4
dd54cddb3b3bdd55
db3dda2dd3bddda1
dd55ddd538050855
4b3b352a35dd3bdd
0010180dd55dddd5
0ddc453bddd08080
32343b354b3cb358
553ba2ad2a291391
080bddc3bd2a45dd
d54cdddc44cddddb
3b44cd2a2553bddd
08d91dddd3b3dddd
51954cdb35522803
b354cc44cd391322
c3b353bddc454cd3
52ad291533453bdd
391553192a2a2805
b2a4a2b354cc3b2a
b3bddddd2a253bd3
dddddb34555dd3b3
b33343bc4491552a
3dd3bddda2bd3b3d
b3554cd3b4dd3b4b
dddddd54cc45dd3b
924915333bdda1dd
51935ddc43b35431
3bddddb2ddc080cd
d53a25dddb3233bd
2a25dddd3bc4554c
ddddd55dd5a2bd2a
34cd8050844b3b55
ddddd53b35ddd52a
553bddda1dd5553b
ddd914355dc455dd
b3555db353b33b35
bdb35dd3b3b35dd3
b3cdddb3db350033
3b3553b3a2da2544
b3bdda25319191bd
1dd53b33b33b35dd
3122addddd53bd19
2bdddddd53bc1d91
8022330845a2bd2a
a25542a2a2a2a2a2
1955db353391dd2d
a2dd53b3db3dd3bd
85553bddddc4cddd
91931935ddb33210
a35dd3bc3dd54cd1
dc191bd549191552
d5308180580ddddd
953b33b3b352a35d
055439154cc3bdd1
cdb3ddd195b19348
b311353bb35a2dd4
35dddb08080dd5dd
b3b353a24a2cdd3b
5ddd54b3c4ddc453
d55ddb2dd55ddd55
5dddb35553bdda2b
dddd5380553bc2a5
08db3b3cddb3552a
b3550845ddb34380
5dd55b3ddb3dd553
dc3bdd55dd5555dd
53b3a254cc45dddd
2915db3100243bdd
da232001452a3b35
a2dd2a455ddd53a2
35b3dddd4b3cd2a4
408d080bd2a43b3b
cddd54a2ddb0d805
3bd191553bddd3b4
b391d91dd4cdd3bb
d19da2508db3b3b3
db3cdb333083580d
44cd191a91addc4d
591ddddd555ddddc
0dddc4b3a2cd54a2
da080d80da2bdd08
2a25555dc4dd53bd
dc44083591dc43bd
dddddd1945dd3bdd
d554cddddc4cdb3c
54cddc408158080c
280580543a2553a2
ddddddd55b3dddd5
b3ddd2a39149154c
ddd53b3591ddb3dd
5b3a2dddd54a2b55
4cd55dd55c3b3b35
53bdda2201355dd5
935dd4cddd5ddc45
5db354cd55dd53b1
352a24a2552a3bd5
dddd55dddddb3b3b
3555ddc44cd2a3b3
dddd55ddddda2b2a
835dd555dddddc3b
2808081391d91530
dd4a2554cddddb35
ddd554cdddc453bd
dd52a53b35db3dd5
43b380320008555d
b3b3d3bdc3b2addc
dd1915ddd5dd5553
db3554b3cdb3555d
3dddb19191bd555d
253342a35491dd3b
35da23452a24cc2a
2a2dd5ddd3bd553b
53bd53b3491dc44a
dd083580ddd3a255
b3543b354cd1944c
bddc42a339153bdd
3bdddd55dddb3bd3
4cd080cddddd55dc
dc451934b391ddc4
538032353bddd2ad
3b35dd53b3b352a3
b3b3bddb3dddd195
dc453bc3b33b45dd
34b3d3b43bdddddd
52a3a25dd52a252a
2a4cd2a191380324
d80808908dc454cd
dc41924080809d08
3ddd3b44b3b3c4cd
580dd5519259154b
dc3bdddddddd3bc4
0825a2a3591ddddd
55ddd554cda23223
1dd5ddc3b3b4dddd
80553bdb2adddc19
db3bd55b34cdddc4
552a353b355dddb3
b3dddc43a253b3a2
d53b4c44cdddd195
210135dd55552add
3dddddb3355db332
3dddb341142adddb
ddddd192100233db
b3a2dd55db35519d
321080808255dd53
3bdb35552ac2da23
53bdddc452a35a25
5ddd4cdd3b43b3a2
a2229191454cd2a5
dd3b5ddd3b35ddd2
5453bdd53a253bdd
cddb2ad08d0833a2
2ad2a5a2dd3bddc4
3553191918080ddd
dddddb3bd553bddb
2a3b3b44cddddc3b
55ddd3b353bddb35
0843a25dc4519d19
b3533bd2addddc19
945ddd180108053b
91ddd5391391b2a1
42adddb08080b454
9ddd54a2b3533915
1508b3db3cdd4cd1
ddddddddb3322208
35805453391dd4a2
2adddddd2a3b3508
3a2ddd2a553bdddc
3bddd38033280212
44cddc19d1921235
55ddc2dddd2a352a
3b35dd55552a2805
35491554ca24193b
3bd53b32a25ddd3b
355ddc4cdd54cddc
dddd2a54b3dd554b
b35194b33a254a2d
bdd2a455ddd3b45d
55ddb3cdda232233
3bd19ddd553a2dd5
c4dddd1955b3b355
db3ddd08da8c914c
d55dd3b3b3dd55dd
dddd3b1935b354cd
ddd3b3dddc3b34cd
db808d913bc32a2d
353bdddc43a25519
54cdb3353bdd552a
80dd55ddb3480dd5
52a3391b0834c914
c4553b3dddd54cdd
ddd3bdddddda2ddd
2bdddb33bc45dd55
ddc3bddd3a2cd53a
4cd53b34b35b3cdd
391522a2dd53bddc
808555dddddddd55
bdda2ddddd54cddd
d55ddd5ddd55ddd3
53b2a44b35dddddd
391553bdd53bdddd
5ddc454cdd55dd55
5ddd55dda2dd53b3
51935ddddd194193
55db3553bd3b3b35
bddb354cd2a353a2
c4ddd55b3cddd3b3
c4ddd3913450855d
380553bc45c4b3b3
1ddb3cd555dd2a35
2ab2dddddb3dd559
54cddd3bdd480555
3b3ddd53b4cddc45
2a291ddb3555dd55
ddd55dd552a352a3
5dd4cdc44a2a2555
ddb3553bd3b3dd55
355dd552912353bd
b43b35dd4cdd3b3b
b3554cdc45dd5553
9d0844a24c4b3ddd
29129180554cc451
9ddd553a2a280dd5
331935553a2a2cd1
553bd55db3520825
a2dd5532333a2da2
c4dc454cd55ddb2d
b3bd3391dd54a25d
8db3a2553bd53bdd
d5ddb3554cd54cd0
55dda2101111280d
3b3cdddc45ddd2a3
05443b2a45dda234
391ddd55ddd2a338
5dd55ddd3b3ddd55
2a355ddd2a5ddd55
54a2a29191913234
55ddc43bd08080dd
45ddddd5db3443bd
3ddddb380454cddc
db080dd2a3dd3b2a
4b3ddd554cd2a55d
55ddd3b3bdc45dd5
91dd555dd5508455
59155508455ddb19
b35ddd3bc45dd193
3803554cb34cd55d
243ba2355db33001
08db34cdb3520800
3b353b3bddddb808
4b3cddd54cdddc3b
51945ddd5ddd2a35
dd3bdddd0845dd19
553bd194ddd51915
5dd2adddddc3bb35
2adddb3bd3bdddd5
580810855c3b55dc
dd2ab35532a2a291
0835a2dddd2a455d
4455db3bd54cb19d
100253bdddd2a480
a35553bd55dddb34
b3ddddc3b3bdddd2
55dda2bd3b3dddd3
dd55dddddd555ddd
ddc453b35ddddd3b
5dd2a455391dd3bd
dd3b3b35dc3bd3b3
ddddd3b3bd55b3b3
ddd53a2580ddd3bd
8a0dd19dddd53bc2
da2bd19d1935dda0
1934a255391dddb2
553a2532a3ddb354
3b3b3ddda2a2bddd
53b35dddd553bddd
d91310001354cb35
5ddd3bdddd193591
d2912333b3dd53b3
0bd0843a255dc3bd
b3b3d2a34a2ddc18
53bddddd2a45dd55
2bdb19b1db350845
519d0855a254cd2a
ddddd08553bb3591
b3bd2adddd55b3cd
91ddb19d191dd4cd
3bdd3b352a35dd55
ddd55dc4dd555db3
34ca2380480dd194
dd3bc45539155519
b3ddb3543291555d
25553bb3bd3b53b5
00854b33b3553b3a
ddddc2a2ba228008
5ddb35a2dd3b4c4d
3bddddddd2a2dd55
5dc454cdd1955a2b
3b3c2a55dddd3b35
d2a3bdddd529193b
d55db353b0835ddd
52a25551935db35d
c3bd55dd3bdda2dd
cddc4591dd3bd55d
ddd553bd55b3b3c4
a34b2a45dddc4555
53b4dddd3bddd3b2
dddc0808032342a2
d543b3dd553b34b3
dd53b355dd553a2d
9453bddc4553bddd
2dd19d1955491551
0dddc3bdd5dd555a
add0845dddb08d08
3bdddc3bdddb3dd2
b355428053354cdc
dd3b354cdc42a24c
b3ddd91bd0855ddd
c3bd3bddd2a33b44
5b3bd55915ddd5dd
d91ddb1dd19dddd5
5dd4b3ddd3b3a2bd
d53b3b3b34cdd2a3
53bddb355dd555dd
dd53b35ddd555dd5
554cdd3bddb3553b
1153bdd3a2555db3
b355dd3bb3bb3db3
34cdddb33bd2ad54
43bc453b3a253b3b
5dd3b34c3b353b3c
55083a255191bdc4
b3dddd19dddd3915
dc4291cd3b1953b3
553b3b5b3c4cdd91
d43b4cddc3bdddd5
a2a25dd2a45db3dd
91313308353bddd2
3a2dd53b35ddc43b
d553915508259155
db3bd5b35519455d
3bdda2b3b3b3b3bd
ddc3bdddddddb355
232244cd2addd2a3
b34cd2a352918032
0ddd0855dd5193b3
53bddc453bddc458
254cd3bdddd3b3b3
519c45dd553b353a
193a250830825805
0835dd3b3ddd2a35
53bddb2a55dd54cd
d551935dd3bc4555
353b3dddda2dd3bd
3bdddddddcbca25b
bda2dd5554cddd5c
da2dd53bdddc4553
355dddddb343bddd
c4ddd5555ddd3b3b
d555dddd1935dddd
1491dddd4cddd55d
ddddddd380522329
25319253353bd53b
ddd2a23333bd084a
5dd55443bd194a2d
d55ddd54b3dddb35
3b3b3b54cdddd55d
2ddd3b3b3b3b3b3b
919191dd191cd55a
c4553b3b353bda23
551924915db3444c
d3b355dd55391dc4
3bddddddb35dd54c
0dd55dc452a33b4c
34a2a2a2dd519158
db3552a354b3bd08
d54b355db3cddddd
3ba2533543a2dc2a
1c4cdb311355ddd5
59153333a2b33919
b3b39153b3ddd083
b3552a45dd3bd3b3
45193b3bdddddddd
da2dd3bd2a2adddc
410254cd55dd55dd
35dc4543bdd3bda2
dd2a2bddd0855d3b
dd551935b3ddc4cd
3b3dd2a454cd5580
b3dd55ddd54cdddd
55db3c3b352a354c
ddb353428053bddd
db3cddc43b3b53b3
3bdd55dd3bd5391c
5dd3b2a35ddb35dd
255dd4a25454cdd5
cdb2adb8088aa25a
55dc454cd3b35454
53b4b3d3b3dd5ddd
53b35dd53bdddddd
b3dd808cb35ddddd
ddd555dc4ddd54b3
03354cb35dd3bddd
a24cd54cddc080d8
591bc19191bd55dd
b391533455dd5193
db35dd553a2553b3
ddc451945dc453bd
a354cddd19b1dd3b
91dc3bd2da2dd552
353bd1953a24b353
b3b354cd2a5ddd3b
dd5ddb3553bdb353
3bd3b450835dd3bd
ddb3dd3bdda2bddb
914cd2a2dc4dd3bd
3bd3bdddb3380332
dddddd2a2554cddc
d91dd553bdddd555
919108db35083491
001350845dddd541
d55ddddc453b3a24
30855b353b35b3cd
33210855dd8052ab
9155ddd3b3a2a2a2
5ddc2a253b352a33
a2380208555dddc4
55ddc438048053bd
915b3ddd55dddddd
bddd54cdddb3cd53
d555ddd191915453
52a5dddb2dd5580d
3b3b3dd553bdddb3
dd2a5391b3bdddd5
35ddd4cd480554cd
19191ddd5ddd3b3b
555dd54cdddd5519
a54a252a34b35ddd
5491553bddc4cdd2
12132addb34454cd
55454cdd55dd5319
c3b355db3ddc45dd
3212555dd3b3dddd
b35dd53b3bddddb3
4308238028050853
30022391dd3b3a25
ddd3b3554cd3bda2
23bb3db341000355
3bddb34322419419
c3b5ddddd3b3b3dd
d55ddc19354cd5dd
dd2a4a2552a355dd
2dddd4cdc3bdb3bd
43b3db3cd53b355a
5db3580c80dd3bdc
55dc4553913bd085
b3553b3b3bddddb3
23200342a353a253
a2391804455ddb31
a252ad0835ddd2a2
d53bdddddd5dd555
a35ddb353b3dd5dd
194a253bc2a2dd52
c4530823a2913919
dd3bc2a24cd2addd
53bddb35554cd3a2
b3dddddddd55db35
4555ddc453a25553
b352ab19d8018019
2adda21255ddd3b3
dddd1934b3c4cddd
338033452a33bc45
ddb3552ad08355db
5dc44cdda23353bd
333bd3bddddb3334
b331180dd554cb34
3bdb3554cd54b3dd
b331223552a355dd
ddd54b354cb3bc3d
dc3b4529123352ad
191bddb3551925dd
353bd55dddd3bddb
a5c4ddd55ddd2912
29154cda24553bd2
45b3b44cdddda252
53bdc45ddd55dd2a
5dd3bd3b455ddb35
b3c3b355dd54cd55
b53b35dddb3ddd55
4cd3b3b4b354cd53
ab0dddd55dd5ddc4
5dc453bdb352a352
dc3bdddd3b45ddd5
2cc2a2ddd2a3554c
552a34b3ddc4553a
b35b391553bddd55
3552ad08080bddd3
a2554cdd1954cddb
b352a45ddb332332
a35dd3b453a2b353
3553bd1944c3b352
3dd55dddd54cb3db
1d9153353bdd3b5b
08080dd5553bddda
b35db3bdc45db353
c3bddddc4cd19453
259153bddd554cdd
5dd3bc44cd3b453a
d55ddb080ddd2a45
8355ddc45a2ddb19
55db352a3a253350
353b3b3a251935dd
dd4cddb353453b4b
805554cdc2a32a25
b3dd55dddd2a2533
915580dd55ddd53b
5d912220835ddd55
a25b3b35ddb3bdd5
3bd3b34cb3550823
8dddc450835db3dc
b3ddd2a5b3ddddd0
133455dd553b355d
b3c4cddc45805339
54cd2a3551935dd5
93550845dd55ddc4
20154cd5dda24341
3bdddd1935b3dda2
dd1945ddd1919155
c4db3550835dd55d
180552a3913915dd
80ddc3ddd080bd19
543bd559153bddb0
5ddc4dd553b35db3
553b3cd3b3b45b35
1555dd55ddc443a2
35a25dddddddb359
a22355dd55ddd508
b33a2ddc3dddd54c
52ac2ddd4cdddddd
cdddd4cdb353bb35
35ddc08d08055194
2adddb2dd54cb34b
52a25915550835dd
3bdd194a2a2a2915
dd3bdddddb3cd3bc
3bdc45380b353391
3b3cd5c3b45b3ddc
35db3554cd913243
025418038508353b
2a354cc452a29141
3ddc4553bdb3dc45
a35dd55ddd54cddb
3a2a2b3ddc455192
5da2408555280554
c3dd55dddb2ddd55
da2cd3bddddd2a2b
dddd4cddc45b3bdd
dddb35080555ddb3
b2ad53a25491dd55
555dd2a45ddb3543
d1944a2a35a2ddc4
2ddc3bd5391935dd
3ddc452ad080544a
580dd3bd3b3b352a
d54cc3bdd53b3380
ddd552a34c1935dd
b3dc4dd55dd55b35
a2553a2552a3d3b5
ddc4491cdddddb2d
2a35dd2a35a2c4b3
9080855db1dd0855
b3b3da255194dda1
d53b35ddddd3b553
35dddddd5ddd3b3d
3bd19191551955db
35dddd55dc4cddc4
c1935dddddddd53b
ddddd553bd19dddd
dddb2ddc453353bd
380dd4cd2a2addb1
1dd553a22a45dc43
ddd55ddddd53bc19
9b1ddd2addd55191
d3b3cc45391cddb1
ddddd54b3ddd55dd
5a2a553a252a4b35
353b35db354cdd55
dd53bddd53b34a2a
432453bd19191915
13915915310244dc
dd55dd2a355db329
dddd555dd4b354cd
5da23453b4ddc19d
b3b35391540843b3
3bdddd53b1915453
55ddc45380334193
b1945db3dddd55dd
3a25553bddc3bdd3
5ddd54a2a3dddd55
cdddddd555db3dd5
80311452a35dddb3
dc3bddd52adddb33
dc4ddd4cdd553bdd
db3442ab3531354c
db3dd2a55ddc080b
480553bdd552a355
4cdddd55b3b34cb3
354cd55dc4b355dd
bddddddddddd553b
54cb35dd3bc45453
b35ddb3dddda0dd5
b3cddc44b3dd3bdd
dddb3491cd0854b3
3a2d3bddd53b35dd
803230825db3bd55
dd53bdddd2a2508d
2a35ddc43b53b455
dc2adddb3cd54915
13443b3cd5591555
2adb808dddc2ad19
2da23353bddb3ddd
dddb34805542a22a
b35b3b5dddb33bdd
54cb3dddda2ddd53
dd0850833a238055
4553bc45ddd53a25
43bddddddd19dddc
d3bd5ddd4a2ddddc
d55dd553bdddd5dd
ddddd5380803343b
912353bd080dd53b
bd2ad19211000222
55dc45ddd1919080
80dd4cdd191bd2dd
5553bdddb3380480
da2dd3bd29128080
580544cd555dd3bd
d3bddddb3553b3b3
d3b355ddd553bddd
ddd3bdddc3bd55dd
dd53805554cd3b35
dddddb342232a3dd
dddb3491dda2dd55
1934cc19c1dd54a2
dc4cddc2a2a2dddd
b3591dd553bd080d
a243455dc453bd53
d3bdd55dddc44cd2
dd55193dddb3cd3b
0200001453a2a35d
d5391553bd3b3528
4cdc43b08380555d
c3bd3bddb3529155
dd5580c454cddb3d
48043193a2553bdd
453bdd913343bd55
91580dd4cd55dddc
2a43b355dd52a451
bd54b3cddddd3b3b
1353bdd552a25db3
08080dd2addda242
3b3b354ca2380808
2a33a253b352a255
2a2a2453bc459155
855dddd5b3b45ddd
bd55db3ddd3b3540
d5dd54a2a253bdb3
23bd3dd5554cb3dd
3b3552a1945db331
91532a355db3553b
3ddd552a34b3ddd1
ddd53bb35554cd3b
5b3c4b353bd0855d
dddb3dd4b3bd53b3
b3c45ddddb3343bd
453a2da2bdc4ddd3
2dddd1935ddd3bdc
ddb1dd3b455ddd3a
ddddb3dc4453bb3d
232208280dd3bd55
55ddddd2a42a35da
d3bddb35dd3bdddd
dc454cddb35dd55d
dda2ad2a23a2a55d
dd55db3bd54b3ddd
3b3b3555ddd54a25
9191addddddb3335
3bdddc3ddd552ab1
352a255ddc459155
80101341933bc43b
555ddd54c3a25291
553ba2101353b3b3
8d080bd2a1925083
53bddc3bddddddc0
580ddd3bc43b3580
80552adddb33bdc4
552a3b3b3dc45553
4cdddc3b3cddd3b3
cd55dd53b52a33a2
dddddc4dc4555dd4
454cdc454cdd2a55
25311911340845dc
dddb353bd5380408
db35a2dd55519491
552a3b4b3dd2a4dd
3a2dc4555ddd0835
4540808088008155
5dd55dd553bddddc
8000353bdddb2a25
80533508b0803110
453b3b352adb808d
ddddd3bddddd2a22
3b353bdddd2a2a2c
3bddb355dd3b3dd5
52085591dd5591dd
2a35dd55b3b555dd
3b3551944c4b3b35
dddddd5d3bdd5ddd
3bd3b3db35dc453b
4c3bddd2a353bddb
d191bdddc453bddc
4cddddddc3bddb3b
ddd55ddb3bddddd5
54dc4dd5dd5ddd2a
d55ddd3bd54a2915
3b4ddddd2a53b4dd
d3bd55a2dddd085d
cddddb33a291455d
154452a3dddddd54
dd555dc4552ab1d9
555ddd2add391580
191554b3c4ddb3dd
35b3b45ddddddd54
ddb3552adb32a52a
d3bd08d080552add
a4dddb319d08080d
3dddd53b45da2552
934915419380553b
3b553bd191b353b1
dddddb19b1dd53bb
55ddd3b39130152a
53bddc45dd2adddd
9b1dd55192adddd5
3580dddc4ddc4441
db3dd3bdd53bdddb
ddc45451945b3ddd
55dd3b353bdb3b45
803101353bd55b19
5dd555dd55db3543
4555ddd555db3dd5
c3b3531352a3dddc
a32a3a23a32adddd
dd555c453b4b3552
0180dd55dd4ddd4c
55dc45db32013318
54cdd2a3519354cd
da23353bd19dddb3
2a45ddb343340845
d55dd193553bd3b3
4cddd54cd1935ddd
dd554b3ddb340015
3dd3bddc2a32ab0d
91dd55ddddc2addb
553bddb3ddd3b433
d55ddddd3b35dd55
91dd3bd5dd55dc3b
803353bd54b3ddd1
ddddd2addc430813
d5dc4ddb3540835d
bddddd3bdb34344c
bdddddddc453b353
34cd555ddb3dd3b3
b354cd553b3b353b
bdd3b45dc44cd3bd
2a2ddc45dd555dd3
1935ddd2a4b353bd
d2a555dd4cdc4545
d5529180553bb35d
c45dd2addb35391d
8018080dd4cc3b3c
d55dd3b4dd551911
39133b3dd55ddb3c
db32850815dd3b35
33b3b33b355ddc3b
3580553bdddd194b
d55dd55dd555dddb
53bc45491dd5dd4c
554cb35552a3b391
1935b3bddd54b3a2
3bd2a2dd2a322134
4cd54cd2a3555ddd
53b3b3dd3b3ddd55
92a34cdddd5a2dd5
d391553b3b3a2541
91bd55dddd3bdc4c
5555dc439180dd55
dddd52a45c4b35dd
5dd5553bd55ddd55
a5b3dd55ddd552a3
91dd5491ddc3bdd2
3b3b353b3a2dd554
553bdd0834cb3dd5
5dd554cd555ddb35
a2ddddd519dda255
55ddc3b353380dd2
80ad191925dd4cdd
554cddc43a251924
4a2dc43915555dc4
d5ddc30805ddd193
55dc3bdddc452a2d
dddd3db3dddd53b3
dd3b3b3b3b35554c
08aa2a55db35555d
2915300332a2bdb8
d53b391580dd5333
db3cdd3b35519b1d
33bd55dc3b3bdddd
3a253b3a2391d914
ddd3bdb3dd55ddd5
dd554cd2a1943b5d
951919192d3b3ddd
a2554b2a52ac0823
b3553bddd2a3b353
ddc4552a3b35a2dd
d2a23a25552ad2ad
b3300240845db33b
230834b39154355d
4db3311133318010
808080ddddc4cdc4
91580bd083538051
22a2ad808b39153b
bdddddd55dd3a254
ddddb3380dd55553
2ad5591d91bd54cd
3bddd55ddc4552ab
bda2480dd2a2a255
ddc455dd5591dd53
d3b4ddc455ddd54c
53bd802a4540855d
519b1dd555ddd3b4
3531935ddd3b3b35
b45dddd0855ddd3b
3bddd55dc44b3b33
d54cd3b33bd19355
dd98ca23b44cdb3c
bdb355ddb3dd553b
580bc08d08033553
a39153bc1919ddd5
db1d91ddb3dd5552
db3bddc4553b4b3d
80dc42132a2dd55d
354cddd085551935
4cddd3bdb3538032
53bd3b2a35dc4dd5
ddd3b353bdddc455
53b3b35dd4b3554c
3ddddddc4cdd3b35
35db35553bc3b53b
dd554cc438053208
2dd55329191dd19d
bd3b3915539152ab
91318554cc433353
2ddd55dd3b3552a3
391dddd192133219
5ddd54c3b35db353
55dd19191bdddd55
3bddd54b3b355ddd
a3a22a33b354cddd
dc3bdd52a380dd52
353bddd4cd5ddd4c
53b39151945ddb33
dddda23333a252a3
bdddddd53a25b3bd
ddddc454cd555dc3
208529191cddc45d
080840855b353915
d3b354cdd53ba08d
5192a34b3a2dd3bd
d53b3b35dc45dd55
a2a2a2491dc3bddd
42addddd55c3b352
dc453bddddd55311
ddd52a45db354cdd
80cd1954cb3b355d
2542000321918080
bc43a2dd55dddd2a
d3b19191bd3b3dd3
580dd2a2dddd3bdd
0adddddd53b3ddb3
d55a2ddd3b3bda08
48054cb3445dd55d
b4cddd3a25455193
dddc4555ddd4c453
5dddc4ddd5311308
9153bdddddd19194
a2a2dd555ddc3bd1
80d8031033bd2ac2
2a55dd54cdb33805
45dd54cd53bddb35
d55580453bdddd3b
454cddddddddd55d
b2ad5a2533b3db34
2a45ddddb354cd54
dddd5a2531001208
d2a4b3dddb3544b3
085553a2ddd3a2dd
2951935a2ddb3431
a3b3a2dc45553bb3
3bd3b35391480552
c4555ddd55db3555
33319352a34a2cdd
3915319352914804
dd3bdc45a2dddc3b
b3db3554cdddd191
391554cd3b3553b3
d54cdddddddd552a
ddb391ac2dddc4dd
3bb19d55ddd553b3
dddd55dd554cd55b
3bd2a3208508dddd
4a23bddd491554cd
580555391dd3bdd5
35db353332a08080
32112333355ddd19
d53b3b35c2a25805
080480433408591d
4cd554cdddddd084
935b355ddd54a255
a2dc4cdd53a21951
ddddddd2a3b353b3
191ddd55db3bd55d
455194a23b355ddd
ddd54c2a35ddd5dc
dd55db34cdddd53b
3dddddb2ad2adb3d
5a2dd3bdddb3543b
08d91addddd52a3b
3538080a8088080d
2553bc080bd55d2a
dddd554cddddddda
5b3b35db355084b3
1555dd555dd55083
53b354cd55ddc439
553bb33100230815
0bd080855dddd2a2
39154193b35dc458
3bdddddb19153233
a253bddd54cddddc
080dd5519455dd53
450835b353bd0808
080dd54b3cddb3dc
0dd555dd553bdddb
a2ddddddd91dd558
550854b3b352a43b
d0855ddc439180dd
a34a23a291dd54cd
db3553bd53b3b352
4cdb355db3cddd3b
5919180dd4cc3bd5
55ddc2adddd55192
ddb352308d085491
a2554cdd38053bdd
3a2dc4dd55ddd3b3
2a555db3553bdc45
dc451935dd2a2ddd
55dd2a5dc44a2dd5
5b33b3dd55dd53a2
4553b2a338080dd5
3b35dd3bb3cd55dc
c455dd3b3ddc3bd5
44a2a2a291dd55dd
b3b4555ddd4cdddc
5a2ddc45c4ddddd5
dd4cd55491553bc4
dc4dd552a3dc4555
d08508354a2c44cd
0dd433380dc4280b
a255dd5ddc432808
33b4b3a2555ddd53
d3b53a2b3ddddddb
a354cd55ddc4dd3b
3b35db3bd55dddd2
1ddb34804353bdd5
553bddd1933913bc
5ddd3b4ddb3322a2
d2a3b4c3b355a2dd
0855ddb35555dd3b
2543a2dd3b4cdddb
b3553bddddd3bc4a
dc455dd554a253bd
3b3b3543a2553bdd
dd4ddc453bddb355
3b3ddc453b339191
1dd5539191cddc45
53b4dddc2a2ba239
538052a3b3b353bd
3b353bddc2adddb3
5ddd53bc43b391dd
1553bdddb3310145
08255ddb3bd08449
d558054380802133
91dd53b4ddb3553b
bddd2a353915ddd3
db33803254cc4553
b4b3ddb3291dd555
dddc3bdd4cd4b3c3
db35353bddc45ddd
35552a355dd53bdd
2cd53bb3ddd55ddb
dd3db3554cc4532a
ddd52a35a2b3dd55
5db354192da2bddd
dd55dddd5554cd55
52addd53b3b3b35d
38080ddb3555dc45
dc43b33bddc3bd91
5ddc2a2cdd3b3b3b
280322330834b3b3
2554cddd54919131
1931935dd2a3553a
2a39155dc4541935
55dddd3bdddd2a45
9180dd4c2a55dddd
bc191a2a2bc3b083
dd54554cdd53a253
ddd5ddd3bddb3380
53b3dd555ddc4555
311452a3b3b3bb35
db353b3c3b4cdda2
dc43a2ddd2a45ddd
553bddb35dd2addd
ddd53914554cd3b3
3db353353bb3554c
312332a253bd080b
b3bdddd53b34c380
dd555491cd0855dd
a255ddb2ad2ddd55
db3dd5550835dd54
3bd4b3ddd55b3cdd
3391491ddc3bc3bb
53bddb3bd3b453bb
ddd4cdb354391dc4
a252a23b355ddd3b
ddd553b4b3dc4553
44cb19d084b3a255
d080ad55ddd3bd08
0815083553bd553b
391d919d19352033
ddd5391552adddb3
b453b3c3b4b34cdd
925a2ddd555dd3b3
453b3bd3b1954cb1
44082580ddc3bddc
193a2a2a2da2db34
3291924a280553bd
dd4c2a55dd558055
4dd52a35ddb3dd55
ad0855b3b4a2dddc
91c91ad919ddb352
dddc45dd3bdddb33
dddd1954b3b34cdd
153353bd55ddc44c
2addc3bd08354339
dddd55ddb34344cd
55dd5ddb3bd1955d
ddb3580dd2a455dd
b34cdd2a554cd55d
b2a53b35b3ddd2a4
5dd552a35ddb3dd3
a2480c3bd55dd193
2520130845dd55dd
31353bddd2addd3a
53b3dd553bd2da25
dddd54b3ddddddb3
ddd2a4c3b3a23bdd
ddc45ddd55ddc3bd
2a23bd53b35db3bd
354cda2443391ddd
dd5308252243bddb
053b45b3b3b3ddb3
55db3bd2ad53a258
454cc3bda2323508
353bddd3bdd19313
d2a554a2553bd54b
1dd2a24352addddd
a45dd3bdddddddda
a32a2915555dddd2
5dd3b454cdddc2a2
dd54cdddd55ddb35
dc4ddd53a23b43a2
d54cd555ddd54cdd
53b3b355ddc45ddd
2a2a2550845ddddd
d1945db3c3bd55dd
d55b3cdddd55db19
80310033bd51945d
cd555ddd55083580
d3b4dd3b3c3a2554
d55dd1933bb2dddd
5319191dd54a255d
3a253bdddb353b35
33442a354cdddc45
5ddd4b3dd55a2ddb
353bb3bb32342a45
ddddddd2addd553b
291591dd54cd080c
dd5ddd555dd55dd5
bd555dc43bd19180
3b4cdddc43085553
dd191112454cd55b
ddddd2a3554cd55d
223bdddddd5dd55d
db2ad55dd3bb3211
ddc4c4dddb3bc45d
4b3b43bc53b35ddd
a555b3b3a291552a
4cdddb343353bdd2
bdddd0853b35c3b4
ddb3ddd4cd54a2d3
dd53b35ddddd3bdd
d193d913280dd3bd
dda1dd553bddc44c
dddddd55ddb19191
b355dd3b4b3cdddd
3531323a2ddd5ddd
0480532a2554cddb
42ab2ddd08d08408
0834a250855dd555
4a23bb0808080533
bb3591db34354083
d554a2dd55db3dd3
193bdb31935ddb3d
5dd5db3dd55553bd
bd53a25ddddd53b3
4cdd55ddc3bdc453
455dddd55dddd555
55a2a2913353bddc
2dd553b3b3b3b3bd
dd553bc2a2dc4dda
555dd195a2b3b3dd
542ad0855dd4a2bd
4b3cdddc3bddd3a2
350845ddd3b3dd55
3b3dd9154cdc3b08
55ddddddb35db3bd
a2ddd3b3b353bd19
dddc4dd5ddd4cd55
53a254cb3554cd3b
b3cd55b2a3804225
a2dd53b4b3b355dd
d53a2dc454b3dd54
b3a2bd2a2a253bdd
3bd2a35dd3b19353
c3b2a45dddda2555
3b34cdddd3a2553b
80ddd55dd53b3a2b
2a3bddb31955db34
4543b35433b3cddb
44cd19191bddda24
3b3b3a2ddddb3cdc
ddc3bddddddd3bd5
3cc443b3dddddd3b
d3b3b3dd4cd55ddb
19353b35dd554cdd
9155ddd2addddd2a
91dddb3531801211
d5491553bd193491
d2a55db3380dc4dd
c45919153391552a
44433b3dd52a35dd
a33b35ddb32234dc
5553bdd53bddb352
4cd1954cd55dd4b3
b3cddc453b3c3b35
20080ddd55554291
454cdb3dd2a25300
bdddc44a255db333
2a35db3380a2bdc3
53b353b3bddc3b3b
ddd54cd555da2334
533a253bdd91453b
354cb3553bc3b3a2
ddd52915dddd9131
dd3bdddc4550845d
bddddb3b2a2a2a55
3ddd55b3bdddd3b3
31929155553b354b
432a280dd4dd5805
34b35ddb33332805
353a25323430853b
ddd3b3b3ddc3bd3b
ddd2a2dd4cd55b3d
d55dd2adb3552a45
d3b3db3dd554cb3b
3b453a2a34b3b3cd
cdd080bdb3cdd194
19350808dddd8054
4cdd3b35dddddddc
bdd3b55591dc3bd5
b3554cdddd55ddc3
55433b3cdddd53b3
3391dd54c3a23108
2a4b35db35533a25
c454082a2a349155
3db34cddb3cdd4cd
dd5dd5543b3dd3bc
15308355dd555db3
dd191bddc4c3b359
53b4a2ddd2a2cddd
ddddddc45083a2a2
cdd2addc453b3b35
dd3b355dd55dddc4
ddb3313408354a2d
51945ddd55ddd54c
08b0d80bd53b3805
ddb354cdd1935ddb
5301345dd553b3dd
bdd55ddb3cd3b083
55dd3b3ddd5ddb33
ddddd3a254cdddd5
53a24a2dddb3519d
ddb3ddd2a45ddd55
d3b3a25dd553bd2a
d54cddb3db34353b
a3db3cc3b2ad55dd
ddc2a255db353332
dc44cddddc454cdd
4cdd53b3559153bd
555db3554cddb335
4cb35a2dddb33108
ddddddddddddddd5
dd3bd555dddd3bdd
dd4cddb080bddb35
3b3dddddd5491dd5
bdd3b3b35ddb3555
80825dd55ddb3453
55dc3a2553bc3180
2552addc454cdd3b
dd9133443b33a2da
ddd808080805553b
4b3b4ddd2a25554c
dc45dd555c3bdc3b
b3553a25ddc4cd3b
dddb3408355dd553
c45ddddb35dd53bd
45193391491d4b3c
dddb35dd4cd5591c
553bd55dd4b3b355
915453bb2a194db3
353bd08dddd55dd3
80cd3bda808da23b
49155ddddd085580
2532a25333083391
dd55ddd551924a2a
5a2dd3bdddddd55d
3391dd555dd4cdd5
291480553bb33102
4cd19d55dd1953b3
a2dd55b3b3b3dd55
449151935b3ddc44
934b3b35dddd4cdc
d5ddc43ba2dd5551
dd5ddb2dd553bddd
5a2ddddc1ddddd3b
d3bddd3a23a2ddc4
354cddd55ddddb3d
2ad291433bd55b3b
cd54cdddc4554cdb
b80d913223519354
c3bd2a4553bdd808
5553bddb3dd3bddd
34451925dc3bd3a2
49155491d9153bdb
4cd1954cdb355ddd
342253bddd53bb35
ddddc3bdddb353bb
ddddddd0845dd55d
080dd554cdddb33b
33b35dc4342a4cdd
3b35dd539155553b
3914cddddda2dd55
380555ddd3bdc455
1934b355dd553b35
15dc4552a1935919
d2a2a35ddb32a349
c08d08083480380d
cd1954c19449153b
a255ddd3bdd2a354
5291551935a2b353
55dd3bdb3555db35
a4ddc080dc4554cd
53bc3100144192a2
45db33803354cdc4
80dd3bdb3db3bd3b
d5ddb3dd51801805
3351945dc4ddc3bd
d555db3ddd3bdb35
55dd53bdddb3cd3b
9192580550835dd5
353bb3ddc3bdddb1
a2ddd3a2555ddd3b
cd5b3b34a2ddd554
3bd55dd3bddc4554
53bddc4ddd2adddb
53bdd3b3cdc191bd
4a2ddd55dd084805
580b3bddd5551935
d555db3cdd3bddb3
dddb353bc3b3dd5d
cd5539180dd2a4cd
dc43a25ddd280244
bd3b33918048080d
5ddddda2bd2a2553
d3bddd0855dd52a3
dd54a23b4b354a2d
5dd3bddd3b194591
935419180553bdc4
2ad53a25dd3a2cd1
453bddc43b455ddd
bc19b1d91dd55ddc
9d080dd53a2a2553
a2dd53b354b3ddb1
9191b3b3dddddd53
b33915dddc3bddd1
d539139191cd54b3
554cd3b35ddc43bd
dddddb19d0835805
5dd55dddddd3b33b
ddd3b3b353b3dd55
80480808080bdddd
a35a252a455dd551
19d191935a2c3b52
ddddd54cb35453bb
3b3dddb3cd552a25
5dd53a2a2cd3b3b3
834c4c2a53a2a3b3
3b353b35a2ddddd0
dd4c2a45ddd2a2a5
353192a355ddd3b3
b35552a355ddc4cb
80331080814914cd
dd5ddd53bddddb33
4cd55dddc3b3b355
c3b5ddddddd3bd55
3a2519b0dd3bdd4c
ddddddc439154b3c
193b391533b3bd2a
b34a2553bd3a2554
944cddb33b3b3b33
a2ddd5b3bdddc2a1
551939155ddd5553
230845b3db3542a2
5dd553a2dd5dc431
3bd55ddb08b0ddd5
5da258054cddb345
3550844cd80dd084
52a35db3453bdd3b
a2a2580d0834a255
dd55dddb35550835
4a2ddddd553b3b3c
3b55b3b3530835dd
3bc3ba2410255ddd
b348043329121023
d3b5dc4552a2bc3d
dd555dc44343bc3b
b352a25419250845
191c91ad180dd553
d55dddddd4cdb3bd
195b3dd555b3b55d
b45dd3a253b3dddd
5ddc2a2a253bdc43
b3b3cddb3cd55dd5
dc43133391ddd4b3
1dd4cddb3dd553b3
3380580dd5419359
3bd0855dddb3bd2a
dda19c1dd554b3bc
253b3dddddd53bdd
3dd55b3b35193b3a
554cddd3bda2dd3b
3a2a2bd19b353085
b359155dddb33333
3915dd55db3bd3b3
dd55dd554b3cddd5
bdd54cb33a29153b
b805083549155dd3
40843b3dd53bdd80
bd1954a2a2543a25
1943a2a35ddddd53
001391b54a253b3d
5544b3db3554db33
b3cdd554b3c45491
dc3b1945ddd3bddd
45ddd1945ddb3c4c
d55a2dddd552a34c
4ddc4cda2dd2addd
a2b3bdddd1954a2c
d553bdddd2a45ddd
b3ddb35a2bddd91d
3580553bddb3dd53
391c19353bdddd08
320dd1554cdc3b55
