10089108bb801108
b9080801108bbb80
0808010010880219
1080802100831991
80208008bb800801
a808080808801100
a808088089081208
0808020080991219
0bb9108010800000
88010000880108b8
08a80cb801100010
110808119908ab91
00802219b8008089
208abb908b911080
319ba908008a9080
0801000080100008
080808020809bb80
01108908b808bb91
aabbbb808bbb8008
10080891210880bb
80800880808a9080
0b91108912080080
08a9080800808008
2208800880bbbbb8
0b91108bba908080
8a800800809b8008
19b9880899808020
000080808b801080
8019b90808aa8000
8010080801008abb
0080080208800801
80809808bb808908
0880808019ba8080
0891108aaba80808
0100108908098011
80801088019b8008
1980bb908019b910
0808080108019b91
08019ab801008010
80080991080308a9
bb9119b8000108bb
0800808888801809
8801980008089080
0808020800808020
80808019b8011080
0890800800803089
8080808b80100088
801208bba9080800
980808080808b800
10809bbbbbba8008
8088888020083080
9120808010089080
8bb911990808019b
11080080980c9110
b808b9119b911080
8098008080080880
8908010080100000
0808aabb91108080
b808bb80219908a8
91080208aba80cbb
ba08088010808bbb
a800800808020880
1990809b908b9119
09b9120880080991
8080809808b80108
8020880080809800
0808080980111080
1980088089080208
a80880cb80880880
8bb9108020808019
b8008aba80cb8010
baaaaba80cb808bb
0880089808880cbb
980810880080bb91
8880208808912080
8010880808808ba8
809b80b911080219
8080080800800890
890880bb9108aa80
bbbaa90808908010
008080208008a808
8808880111080088
b808b91080319bba
9120880208080809
a808080809aba80c
cb80bb91108bbaaa
0801000809808a80
8019801080180880
8099080880808080
0891080980080100
8abbba9080080088
080208808ba80010
089108bb80111080
19800080219b8000
0080108080208912
8bb8010809b80100
bb908bbba8808980
08021080809b9108
8b9108808b910802
8080880880180980
800808020880b800
080208bb910808aa
08910880080208a9
1088000808908021
08019c910880c911
8080880cb808b908
0801980891080080
8089108800800801
080891089080208b
108b80bbbba808b8
1108bb800809b801
8008b8008bb80080
b9119bbbbba88088
08908008bbb9108b
08808b8010880891
0880008000108b80
021080108b80bb91
08ba88880cbbb908
208b90800080b908
808308019ba80c91
bbaa801000000800
01108b808bb9108a
8908119a99081198
0100808801000080
8a808080080809b8
9bbabbba99080210
8080199088008911
1991308800000801
880b90808bba9080
89080219908bb910
8000808980808020
09801bb808908bbb
b808b80080198018
000800808019b808
022088000808b800
8808b91108022088
8b800880180a8010
b9110808bb808800
bbb91080808808bb
908ba80cbbb80208
8b908a80bb8008bb
008080108808bb90
8098000120880108
b80cb908a8008a90
108b9080208019bb
ab80108022080802
808bbbb912080808
08b9108080a9008b
8080800800808802
0801088808020880
a80b908801080880
ba9080801108808b
80108b9108008bbb
20880219b80b9110
0880108010801080
01000008b808bb91
08019a80108019b8
9801108b91208080
8008ab8008018080
0cbbbb8010000108
80b90880108aaba8
80b908bba908019a
0219a80c91100800
1108aaa802208808
8098089120800880
80208a9080801990
88010008080cba90
110808019808ba80
8bb9110808b80100
9a9080208bbb9110
0b91208b908b8021
808bb80880100088
100008008aba808b
110880b910808080
1008910801809b80
809b801108021980
bba80bbbb9080890
8010802208908008
8b9108abbb800110
b808b908108bb800
9b910880cb9108bb
208ba90801000080
91089080319a9080
0890810880088019
08010801809bbba8
0808ba8080802108
b910801008010010
8021008080991208
890808019b800800
008010108b800800
011208a808080888
08019bb800808008
a80000108ba80c91
20880180991208bb
ab80080208800891
0cb8001108b90808
0800800801001088
0880890801991080
9080198020880cb8
008089110809808a
a800080000108ba8
0801108808801108
802089080808bb80
b9108a808a808020
1088089119908bbb
8000108a90800801
20890808b801208a
8bb8011108020880
0bbbaabb80108b80
0001008080080008
19a9080088008b80
108809ba80898880
0208083080208801
0000110800800808
8bbb8008bb801000
b80bbbbbaabbb910
b800000802208808
88008aab9108019b
0208bb908bb80080
bb80111080199108
8a99080080809bbb
0802080809910800
19a0809bb8008089
8010880891180802
00800801108aabbb
0890808a80080108
9bbbaa8008011008
8098020080110801
8000008bbb908080
080080080080219b
3208080890800880
800000808a808908
ab80000008010880
880809b808908008
8080108a80880180
080cb908908108aa
912089119b800808
00080000809b809b
0809bb800809b801
208bb80cb9108808
bb80008080080180
8010801010808008
808010880b908019
8080809b91088000
8010000080880080
800880ba08008019
8080080080808020
bbba800080b80080
08ba808bbb90808b
8098088008011088
0000801089108080
bba8080880108808
010800801000008b
8008011108021088
1008bb9120880000
bb8008baabb80080
88019b9080808baa
0801000108a98000
1108a808b9108008
9b91208bb8011080
809bb80b80111080
1108008019910800
00802108b80b8089
08019b80808ba908
8bbab8010809bb91
8008008318008080
021108020801809a
08019b90808ba808
80208aa908019912
10000b9108aa9080
bb9108ba90800880
08b9088010000080
8020880809801088
bbb9080108908108
8020880891080108
10809aaaa8011080
308aa910808ab801
1110b908b8010891
0208a90808b80199
0800880080990808
89980bb80119b908
8888080880898080
80b911980108bbba
9080001089108008
800809b80891208a
1089120801088080
0880198010880880
98080b9108b80880
1108080208a8019a
8010808008080080
080880b80b911108
8019a80cb9108010
9080088089080180
a80b80891208bbbb
ba80cb80080c9119
80991089108008aa
0801208ba9080801
8008911808800801
008aa808b8010000
1080808080208908
801001108a808bb9
0801000880108080
00080b808b800808
8010801000108908
08019b9108bbb910
1100801000000001
8089080180801980
808b908080089110
019808808080809b
0008021080801108
80bb908008010808
0208808008080208
089ab80890802108
bba9080210801001
11080808008b808b
80080101080809b9
3108008099108020
8800801000801080
0080801808008910
a808089880898088
bbb808089108019b
08020880880bba80
0008b908080808b9
80208aba90801000
8010809a8008008b
9808010808019800
0008b9108020809b
0809910808021980
08bb808b80080991
0800808020880891
0800802080801000
a808bb808bba808a
8000108abbb8008b
8080100801980080
0800880080208800
abba808a08008801
219808bb808baaaa
08800808080880ca
2081088080802198
b980b90880199080
808019a80b908808
8908008019bbaa80
801108b910880110
8b8088000802108b
00800080880ba080
9080110809b80001
1198019808babbba
8010890808a80208
0800880811809ba9
08aaba9080110801
0801000801108b91
008a9080801108a9
0809bbbb80b908a8
80080801980b8010
00808babbbbbb908
b800809911080080
1080890802108008
8bbbb9119b908080
00801108980b9080
8010000008908010
08ba808b800808a0
9ba08000000809b8
1089108a80891180
0080980100808021
8019a80c911208a8
008ba808b9108020
00080108baa98088
011080219b908000
8908119bba80cbb8
80980080809b8080
08908019b9080100
b80208b912089a80
100001089108bbbb
8b91108018080080
8011088080801110
0802088008099110
080880cb80cb9108
8080110080180991
0800800809bb8010
8aa08008bb801108
0080108b80100800
0ba2089a80080801
0809bb8008980008
01108a80808b8089
a802088010001088
108308019b910809
08abb910891219b9
0110880010880001
1980219911080108
8010000801991080
890808a80cbbb80c
8000108a90801000
bbbb80080308bb90
08008011089108bb
a800008800000808
80108010c9108019
0319b8011108bb90
0809908019b91108
8089080088080808
08aaaa908119b800
0880b9108a800808
09908bba90802080
80208bb800080808
1080808911980890
0cbb80108008bb91
000809bbb8088088
000809b908bbaaa8
8018099080100801
ba80110890808008
110880bb90890808
2108080880b91080
2088019ba9800080
0808b8008bba9080
80808ba908008ba8
08b9119bbba88089
1000080208908021
9a80808980888080
9808018099080080
880880089080808b
0000008010008010
1991088010808a80
800890808bbbbb91
08ba80080c80108b
0108080808108098
8020880211080198
908b9108abbb9110
110808008ba80808
0208baa980b80b91
0800880801991198
b908b80110890808
bbb808bb800080cb
0809800000080808
19b8010802080808
801108bba9080084
b808ba808aa98000
0208022088011108
00809b808a808008
08b9120802108aa8
00008808b9119801
021080180100b800
9080808019b90808
108088080891219a
0891080080220891
cb908b80b8010001
b801080980080080
1108808a8080808b
80219b8080891199
1080080808bb8010
808808bbbb908011
8010010880cbb800
80000108a80bbb90
801809bb80880100
0080888080991080
8008aa8808008a80
8019bb9080108910
1010891108bbba90
a80bbb8020880080
9800808010880808
000801808b800801
b808b80208a90801
0802108b8080808b
9b9108008aa80891
0800808908008080
00801809bbb80108
08108008abbaa908
8a908108a8008ba9
10080308abb80110
0080980000000000
a80b801089080000
1080180089108019
ba90800808808089
08010108abb80bbb
0008b808bbbbb908
8010808008aab800
008019baa9080080
bb91108b80000008
802208801809908b
0180808021080800
0801108080080808
0801990808808018
8008080088080891
0000011080808a90
0808800880208800
0808019808ba80b9
980108aaa9119908
2089120801990801
80208a8088089080
808a808080809b90
0808911990809b80
8b98808a8008a908
01108bb908008010
b911990808808b80
00800809bb80208b
0000000808080088
8019bbbb80110808
a9080100108a80cb
0000800800808019
0801080000108800
9910809908010808
0808008308008031
0801809b80891088
08b80219b8008011
b80208ba80100001
0801100801809808
ba90808019b91080
2208910809bbabbb
108419bb80089080
b980db9080801980
800080199080808b
108801108b9108bb
0880208008080991
80010880808b8012
08019bb808808bbb
0808aaaba8010801
ba90800808b90802
108020800808019b
8080801000801980
008abbb808b80000
8008010001108a80
1108008080111208
00108808b8010089
1980080800808010
01108aba90880080
2088008010800808
8b8020880b910802
b8008a908019bb80
010880801809bbbb
8808bb8008010000
b908011008018080
8080089080880bbb
0b9080808a080210
b800000080108088
bbbbb808808b808b
9800108bb9108808
8019a80890809911
8911980180880110
008abbb8008bbb80
0080089119b90808
9808bbb800808000
0808099120801080
8ba8080210808911
108aa80bb80cb800
0088010080ba80c9
0101208a90800808
0008b80000000008
801808080208aa80
0ba0802208908080
08008a8088010088
08808bbb8008bb91
0809baabbb9108a8
00809b9108801000
080199108b912088
08bbbbb808bb8008
bb808b8008bb9081
a80b9110880cb908
89980008008019bb
8a808baab9110110
baab80100080b910
0088008010000108
bb80b90801008008
09800108808bbbbb
180809bba80b9008
a908119801108080
08b801108abb808b
8080800080000002
210809bab8008080
0890808080891080
0800808a80088010
0880890810880080
b911000080180991
00801809b8008b80
aaa8010000809bb8
0801088008010108
0802108b91198010
080808bb980c9111
8abb80080bb90808
080801108b800010
8bb808b908010801
080808babbb80080
10880b9080880cb8
8010890808080199
8b801108a8088008
99110809bb809910
2089080991108080
10880808a8080080
0808bb80b8088011
208b9108a9080108
bbbb912088008802
1110890808800809
198008808bbbbb80
9baaaaab80110880
0208ab9119b91080
b9108bb9108ba800
aa8001088019808b
8008080830800808
9080880b908bba90
0808b80088000809
11110800809bbb91
9800080898010080
419800808008a801
91108011080a8008
801980891108080a
08a8089080880800
080100000008bb91
0208908119a80b91
8908008008aba808
0808008908018020
912080210880c911
80808808019808ba
880100800809b910
b908080208b80110
10012080080809bb
0802080800809802
bbabbba808080208
180808020880080c
8008008080110080
1080808080120890
ab80100010891080
01108008088019ba
108abbb800808800
b800080a911208b9
8000808080880cbb
081809b9108aa980
219b9108b808bba8
0211088080bbbb80
0808021080089108
0100000808019bb9
0c9108a908008098
08ba9080219b9110
08801990810880b9
9bb9808089080801
0808010809b90801
8bbb808a90809b91
9a80890811808010
8800808019808911
0980108bbbbbb800
0800808011080108
1980080110891080
08099108ba80c912
80bb808800801000
01809b808b9119ba
9aabb808a0808908
b908010080808108
a808080880219808
801008b8000108ab
1108080110080809
008080890808aa80
09bb8010080808b8
11080308a8008018
8008099089108801
10808baab8008910
808aabbb80220880
1080080980110808
890808bbb9108a80
108bbb8008080210
0800880891088000
8000000008022080
008aaaaaabbb9108
08089800000809b8
08babbb808baba98
bbb8020880080108
8912089808119bbb
0808098080808080
b911980080080080
a808b800809a80cb
808bb800108aabbb
10890808908988aa
80000809908bb801
0800801980bbbaaa
80cb908008802089
08808bb9119b9108
0000008ba8000803
9b908ab910802088
8080801000110801
8080089108010800
019b910800802108
080809ba80110808
1980808080980083
891080809b911991
00880b908bb80080
0890801000080088
9080220880001088
008098010808019a
0800880808808801
c91208aaabb91080
ab80080801980880
88880108b8011108
809bb8080880808a
bbb90819a9080990
1991108019bb8008
bb9108bbb9080802
0080083080800808
b801108ba9081198
99108a80b800108b
0890810880100801
000808baabb80108
0800800880808010
000008008008aaa9
8801000000008010
b800809908b80890
88010808019baabb
1199080808008800
0110801809800801
0008bbbb90800880
0808019a80bbb800
808a9080208b8008
8088010080801108
1008010108800808
808908b908080980
ba808baaa9119bbb
0008800080088008
2080808008a80000
080808a908008080
8b91080080208801
8080080898888080
0108080808908800
a980808080180808
8010801108908008
000008b802080080
0808011088088010
0801080083088080
808008b800808080
08a0810880210800
0800800880808080
80cbbaab80100808
019808080208019a
8010801980208808
019a808080089080
0108908008801108
0b91080801110000
080080801108abb8
011080219b908099
0800880880cbbba8
0100808088010808
8010010890880808
8010808099080210
8019908000080990
0088080800890810
08a9080208008008
cb800000880b9108
08b8008010000000
19a90802108a8001
9910808020880080
088008bb80080801
8089080100809912
bb9108019801219b
0801980b910809bb
8080210880c91008
908b911080108080
8b9119b910890809
0110808010080980
880ba80808908801
8080990809908910
0891208bb8020880
08bbb808baaabb80
908bbb9080108908
0008088008010108
80801108b8010000
008019b910801990
0991080108b80808
8019bb8089110808
9088008a91080080
88010800809b808b
0008801080180120
108bba9080080800
9080100080808bb9
801208bb8089119b
890880210802208b
bb91088000001080
108a80b90808baaa
0802108020890801
bbb8010080801108
080100108bb90808
b91199108aaaa808
90808bbbbbbb908b
008019908910880b
08080080198019b9
0080802080809800
198011108bbb8008
8bbb801080089081
808b801080808b80
bb80080080080110
809910800880b80c
8808089108080990
1980208908080800
b913088000000802
80080208a808019b
000080b9108a8080
8b80180890803088
8010010080100080
08021991080ab808
9080080080880199
bb800898880108bb
08ba90801980108b
089888980cb80000
19b9108010808011
88008910880b9080
108bbbba80bbb910
9080080801208b80
0801080180880808
b91080809b801000
9a9089080220880c
bbbbbb80108bb911
a908008020808abb
80808a0801108808
08a808baa080208a
b80bb908080108b8
80808108aba80808
8080800808089080
aba80808b9108008
980808080991108a
0080100108b80208
0808008a8008a808
9108808080801991
80198010808019bb
0110880108010800
8080831980108008
8bb8011089108099
0cb80ccb90808020
01000001108aabb8
1080980089108908
80880c9108089080
208b80208a808800
0199108801000080
108908bbbbb90808
0108b801809b80b9
8020809bb9108ab8
08a8019a90802080
9bb9108808080802
1809800890802080
8aaa8020880880c9
908108abbbbb8010
8b9108019b800809
208010809808bb80
10000809b9080880
00108a9081208080
0808008080108800
1980008099108008
8908008908020891
8911108908020880
008010808019b800
099119bb80080bb8
0010891108080118
30880b9080808000
000008abb8008080
9108801080801000
b91080219bbba80c
19b8089080101108
8b80080800809bb9
8008099108080110
0cba0808ba908080
8808020890808ba8
0080198088000110
8019b80208800808
a80880808bbb8010
08b80000800808bb
10802080801980b8
0801008000809b80
9108018010108801
80809908bb808bbb
08008bb800800890
bbb8010808000808
108800808020880c
0802080198080980
0319800008088008
8011080319b91208
890801000000108b
8080808098000010
08019b8010080210
0880100808080111
80208bb9108aab91
98889abb9119b800
08bb80bbaaabbbaa
1088080b80100001
0880108801080802
01089119a9080802
880000808ba808b8
8080198010880110
bb808a9888808910
89088888008aaabb
8a08008aaaabba80
80b80b91108baa80
008abb80108808ba
801108b908080108
00080080080808bb
19800808080bb800
809b80808a80cb91
0809912080108080
8aa80208b9108b80
0110880080890800
008bb80080891088
808bb90808a90801
8080980000080990
a08119a8019a8080
00000108019a980b
0802080080808080
8030880c91080111
9108b808baabb800
208a8080880c908b
0080990808021980
8008019800000801
1008008801100800
9808a08010080980
88008bb80808b911
9808a80c908bb988
b9119b8008020801
08080108019908bb
000008099119bb91
09b80208aa980080
0001080208088008
010880ba08080080
0808bb8089080198
9108abb8008bbaa8
0800890801108abb
08980cbb90809ba9
108008a801000800
8010880089080000
8080208ab8010890
10880801000108ba
0801000808080801
8080808020880808
808aabb908010890
aabbb80011089080
8000008800801108
0980bbba80b90809
8011088080990808
baabb91088019908
8008010008ba80cb
008319b800801000
08bbba8889880888
9108019bb8000088
08019bb908801108
9abb910880808808
0089801080080801
abbb9108008b9108
1208aba80c911108
9ba8000108801199
8022088010800801
8a80199080800890
808bba8088010000
0802108080880100
80bbb80000808089
0c9108008008008a
00008bbbb9108808
0bbbbbb910880b80
8010000801808808
8011108080808080
0811980100809908
80b90080880b9089
000108bbbb808bba
808308019b800000
801980880c910890
a808089108080110
910080083089abbb
8108008080208019
0110080108808a90
8b80bb9080808008
8000010880080980
019ba808080b908b
808010800808a908
08a80080809b8010
9108a80c9119b912
08bb8011108ba80b
abb9108011088080
08980808bb801108
802108019b800080
08800809a80c9110
a80bb91199112088
0080802088008bab
08019800000008b8
9800000001080801
8089080319b91080
00809ba908089080
0088808880800808
8bb800809a80c800
0ba0801108bb9080
8080880b908b8088
808b800089808080
a80bb80000801808
0088080880bbb808
0809bbb91108bbb8
89aa808080880080
98808980b808b880
0801110880b9108a
b800080080980088
bbbba908019808bb
91208bbbb808b80b
208bb80080180808
0800801008021080
baaaaa801808bb91
80bb808080080208
9b910801809a80cb
080809bb91080801
0891088008080801
208aa80000010891
801980bbb80bb801
0880208801980080
0108008021080883
9bb8008baba80808
02208b8008808080
bbb9119bbaa80808
801991219bbbb808
0808080080980100
a90801108bbbb800
cc91108bbb80108a
b910800800880b80
0080801000000008
8080808b80808ab8
b808019b80880110
b80110808b802219
09ba808080880219
0100008010808908
0088000108019808
0809919b80880208
1088008008098008
a80800809b908011
8010080108908008
8ba80080080208ba
08bbb9119ba80b90
0890808bbbb91198
b801080080809b80
1080100108bb808b
0801991080801080
80808bb808ba9083
b80108808008019a
0080908008aaaaab
1080800880080208
0808808080080001
9080808888802088
b800800080808808
09b908008080808b
0809801080080108
b80bbbbbabb80880
080080801809bbbb
119b80108a800000
0b908b8080809ba9
801008a80bbba808
b8089108008bba90
210802080319ba80
808ba80080208080
910808008abb9081
00000089111108ab
0cbbba8001088000
08bb80000008aba8
bbbb9080000000b8
808098008801108a
0000808080319910
08b801010880b800
208bbb8010800801
19b808a908008080
8000808001089080
a80809b908019ba0
10108b91080308bb
8ba8089088080080
089080809808bb80
0110080808080cb8
baaba80b91108bb8
080808008bbbb808
02ab9080208aa801
0800831980108808
800008908bbba808
8019a90800080108
809b910800808080
008aaa8080808010
bbb9108080200801
010880980cb90880
9bbaaaab80000008
0180101008099080
0bbaaaa908080108
0809a9080308aba8
08ba808010080000
008bb80890801001
108a80cba9080208
0801980111080801
0108012088000808
089108008019b908
0108b80bb9108bb8
bbb9081080980108
8010808008010809
8a9080308a908019
108b808bb8000000
0880bbb911080880
808ba90811808011
a80cb808a8888008
800890808099108b
aba908080080208b
bba0809ba808008b
988088800880080b
0308abb910802208
108a800108b80108
8099119b80080b91
0080080808008800
80210809bb9108b8
9b808bbbbb980cbb
08bbb80088019911
bb808ba908088008
08910800801808bb
0801008099108bb8
8000008bbbbbb911
8b980cbbb8008aa9
9108b908b9119b90
10808008008bbbbb
0801108b8008aab9
19b80108b9119801
19b9119980c91080
108019bba9080080
2088011088080801
8ab8010890801080
809b910808bb8080
808b908010108019
0801208800808080
09a80b9120890801
0880cbbbb80c9118
108bb808a8080211
0809b910808bb802
080809b801119911
8b91088010801080
08808b8008080220
bb80010890808801
010891108000108a
8008019808a90808
801108b800891220
88080080080809ba
0800808022088010
8bb9120808080980
0008021008080890
1108801980100801
8088010000080980
808801089108980b
80b9008099108008
8a808011088008aa
808b801108800890
208a80000000080b
0808aab8008a9080
0100080800898000
080bb8008b908008
089119b80808b910
080208b90809b801
1080808080801000
119b800890808099
019bbb9088000089
09baa80801108bb8
a880898080880808
0809b91108808008
108b80808b800891
80c9111980108021
180110080319a808
8008b90880089080
0801110880089108
0108800108800000
0888008a80100800
08020808abbb8808
0808bb8008bba808
008019b808a80802
9808baa908008908
110880809b910801
08808bbbbb808801
08bba80b808bbb91
0080080108080198
b908801000808080
0801809bb9080219
10119808910880b9
0000108abb908080
80111089119ab801
809bbb80808aaa90
008a80b90808bb90
b8019bbbb90208b8
aa80208019bbb908
089080210809808b
8908080088088080
aaaa908088008080
cb91080180ab908a
880b90bbbb910880
b808808908008980
08008011080acb80
11080100809b8011
080809ba80808bb9
108019bb80108bb9
9800000000108801
19b808bba9080180
9080000080991080
08908008030880bb
808080800808a808
008bbba908008910
08a80880b9118000
1089080080208808
aaaa980010880080
80880cbbb911808b
808a80b9080b908b
08a9080108019800
9b800880b9110880
00880080080ba080
b908801108011108
809b801100801108
01110880b9080080
0801080080210808
bbba808088000800
08b8008099080808
08baaaba90808912
0880108a90800808
080808019ba90802
80808abb91080808
91088010808019bb
1080111080198008
80b9119908ba80b9
8bb8008098089119
8b80108911808080
800808019bb80110
10808bb80cba8080
9ba8080800000080
8000809912080080
b910802199100809
80208bb801208abb
0880890812080210
88aa80cb90891108
8a908019ba880b80
08bbb808bba80b90
80111080100108a8
b9080208b8008008
809ba808908119bb
80b808bb90800800
08089108019b90bb
9888880b908bbb91
0880809b9080808a
91080808008a9080
208aa8021991319b
a9108019b9120880
1108b908bb801108
00108a9080220880
8021980880880b80
008bbb8008808910
0088020808010808
1990800808010808
100808021080bb80
809bb808bba90801
b80080b908080080
110808080808ba80
900808ba808bbb91
80800890801980cb
800000083308aa80
08099108019b8008
8010802008018021
a808918011080208
08a980808080808b
9b80bbbbbbbb8022
0000008808ba9080
8008908010808010
09b9081198008080
208ab80208bb8018
0208808bbb908080
1088019912080208
0808010800801802
0800890808a90801
208aa80811991089
9110801980880111
010809bba80b90bb
08bbbbaaa9888008
8a80b911108bb808
a80c9108bbb80120
0308abbb80008bab
808c911119b90808
80219ba908019bbb
00809bb808bb9119
9abbba8080100008
0100801001089108
bb908000008a0808
0880100089081809
9119b800809bb801
080808008aab9119
09b9080808080808
8080808908088008
801108080208a800
1008008008800008
9080208911080980
08abbbbb80088008
0991088010800808
0080808099108018
b801108020808808
91080208808bbaaa
088010010080880b
0808a80000119b91
0801000080800808
80808010809b9080
8000080198089080
010808089abbbbbb
a80b90880808bbb8
000010880089119b
019800008b908b80
a80808b990801808
98010801808b80bb
0808908020880180
80c9119b9108bbb9
1088080801080208
9b80100080108bb9
b80bbb8008080080
08b800880880080b
1980808019b80089
0208908010108b91
8a80ba880b888008
1088010890801110
10808080809808b9
1080198008bbbbb9
808980888008abb9
bb91108808b91080
000108800880bbbb
800891089a9080b8
180880808089108a
8080100110891080
a801991108011080
bb8010801980208a
80208bb90880b90b
80980880b8089110
0208808008008010
808020890819a908
b908b801108b8010
089080108319808b
ba80b908ba80cba8
800890808808908b
08908abb80080100
8bbba90801108bb8
980891208abb8020
808008a801080080
0000008019bb9100
9119bbb801080801
008318020800808b
100000008a801088
80208b9080808080
08b8081108020800
800800000108bb80
108b80080080108b
800808b9119bbbb9
8bb8008aba808910
91119b9080801010
10809ba80c910809
08080980108aab80
a8080080808bbb80
019b90890801108b
080809b808b90808
12089108abb91108
80080208008019b9
10802208ba80cb90
000008bb80001089
110108b911991008
908010880bb80199
0000110890809bba
8019800808bbbb80
0008008008010830
0000008099080801
8b90801108808b80
00880b8010000010
08bb801000008008
80808bba90808098
8008a8083308809b
a90808011080208b
09bb808b80ba80bb
0080980891080108
1980080880b908b8
2088021080089081
8021080808baab80
0000001080208020
800808011108a800
80108908319a8080
8008baabb9089111
8019b8010809809b
0808020880809910
8020080080800808
8808808008808bbb
108ab80111089080
809baabbb9108801
00108b8010801110
8010880ba0800080
08aa8000108b9080
8baa080080808bb9
0080101108008800
bb80110890802088
088008bb8000108b
0008908abbb80000
8000080b91208800
08b801108910809a
8000000110802199
ab9108020880b80b
980801080100108a
0808bb801108019b
01089119bb908ba8
80809b9119b90800
080108b800110890
00808008aaab8000
108a8008a9108908
088089080208b801
8080802088008802
8308019ba80cb910
0880808080208800
8888ab9119808b80
1980208a80108020
a808bbb908008b91
0880808b90802208
110800809b802008
80080801108bb911
011088080808bb90
802108a908108ab8
80208019b8000000
8019908010808020
0110890800808020
089108ab910880b8
0c91100108a90808
08080b911208bba8
8019808b80088010
80cbbbb808908020
0180108bb80108ba
1980880089080208
910898080cb90802
80319b801809a808
1198010808010000
0208080801080089
9808bb8010010808
8011108a80800801
80c9108ba9080100
80108099119b9108
198000008319b800
801808019a80cb91
0890800880210800
8aab8010801980b8
80bba080809bba90
0101108911080208
80808bb800801008
1089080210801990
8021080198019b80
000008808b801010
08bb980800809b80
9908019b90808012
80b8000080199108
080110808008019b
089980cb8080ba08
100891080208a988
19b8089110800880
1108088080800802
011088019b800080
308008bbbbbb8008
80001089108a8008
800808a80cbb9108
10880cb908bbbbbb
8abb908b80108801
019a80b908011080
08bba80c91088008
1080180111080198
08a9080808080801
9808bbaba80b9088
08b8010808010080
08089080801808a8
019801108b800000
0000080083080308
0802088010808010
0cb800108a809801
80088019b9108ba8
08080808b8010080
0880080000080100
80c9119ba80cc911
a808908abbb90808
cbb808bb800808ba
8ab8000000008a80
8088008010809910
1208908008b80100
9080080801808b80
08b808800808019a
09b8010880801008
0809908908080208
910880bb80080080
8b8010800808019b
8098089119910800
8011080210808080
9b800808bbbba80b
0800890800808080
8080830880b90812
8080880110809980
9108019bbb908010
019bbbb908b90808
0880808011080088
019bb9108808bb80
808019bbbbbb9108
aabb80108908aaa9
8a980cb80100108b
080b80880808a988
0b91108008019800
cb9108bbb9108808
880cb908bb910080
808088000808ba80
8bbb910809b9119b
0808120801080800
020801980008b911
89108ab910800808
0000108808080800
3080080100001088
b910880803088008
abb912089080108b
19800010809a80bb
8080108010080080
08abb91080801110
008b801080100080
80800880ccb91088
08011108ba808a80
08b91080809bb911
bbbbbb9120880c91
801000108019ba80
a808bb91089ab800
b80bb908b91208bb
9800108801000108
8809908008b88088
0801108b80108020
08bbb91180800880
0208911980801089
8bbbbbbaabb91108
2088019908801110
8008a80cbb988880
808bb800808808ba
bbb8008089081080
080808bb9108019b
8000008019808911
88008aba90800089
08019b8008308030
880bbba80b910802
0010080891080220
08a88089ab808908
098000008ba80bb8
bbb8008011108008
80180808bb8008ab
10880cba980cb910
8908108008008011
011088019b910800
008aaaaaa808bbb8
908808b90809bbb8
801991208abb808b
aabb910808000008
8010108908089108
8908908010000000
1088008a80808080
80b908a8080880b9
11108bbb80080080
980b908808008080
080100880219808b
808babb801108080
9080208b80208bba
9b908aba8088008a
b910802110890801
8bbbb8000000809b
9ba800808a80ca20
0800880880c91080
b80cba8080809bb9
8008099120890809
8010010880108910
808b8019bb800890
b911080abb80880b
0000000000808019
8008011089080108
08b8008080801108
808908bb80108021
b9118080108bb808
08010080801108ab
0208aa8000008911
8018098089119bb8
0800802089108010
8910808aaaa80808
00108b9120801980
08080b908aaa8010
0808020880080808
0800802080108021
0808001088008011
8419bb90808019b9
88008808b9080200
8089108080108a80
00880b91110880bb
0802108080198000
8010080219801108
09b9110800809b90
bb91088011108808
1808080208908119
bbb8089080880080
808019bbb800008b
010809808b808b90
0bbb908008b908b8
ba8888080319a908
8aab809800008808
0000080809908910
119bba9083080198
808bb8008808bbb9
b80208bb80199119
ba80880800808419
88008808910809bb
080802108b910800
80808baabbb80001
08aba80cb8010880
01080208b8008011
8000000080088008
2208b91080801080
1108800000108080
8908089080800801
108ba808bbbbbb80
0809b90880080080
802108aba8008b80
2108080809801110
08bbb80808bb9080
8910880080080080
9bbbb80880110890
0108b80108a90811
0200080100080198
9bb8010891080108
a800809801108080
210808080990809b
0809801108ba0802
0100808080800000
08910880208aaab8
80000108baa80812
8010010880800000
0108080108988089
babb908bbba90801
080208bba9080808
08bb801089080991
0008318099108098
0800891180803198
0802108008080801
babbb80808a808a8
0ba0808800880108
0808aa9080208aa8
90808bbb80108bb8
08bbbbba80cbb808
bb8019a808baab91
10880b808808b808
9119b80891080801
0809baa90810809b
808801809bb90808
8bbba80080800008
010010809bbbb910
9911088011088088
1208a80bb9080080
08011080808b80b9
00808008babbb910
bb801108a8008308
80880890801108aa
809ba80088808088
09bb910800880000
8008010080802108
0802089080801080
bbbba80880c91088
119a908080100108
208bb8019a08bbb9
880c9100808abb91
01809bb808b80000
a80b808b9108bbb8
9b801000801808bb
1199080208980801
8010000108801808
0880208910880110
11119b9121980b91
8080100010809bb9
80080800800899aa
b912080208080200
0080b910890cb908
1088008800000008
108a908010802089
88000108808bbb80
08019b8010000800
9108908011088080
08bb9108808019bb
a8010808b8000001
0880bba808008888
8089119bba808bb8
1108ba80cb908000
9108abb908019911
8099088099119808
8000108800809a80
aabb808bb8000800
808808b801008019
8aabb908b8000008
8bbbbaab80108020
00880308a80b9080
8020880208080208
8b9080198008908a
0808b80088021990
08019b9080801088
908031980bb80000
9110808011088008
8019808ba8010809
8008080980880808
9119908088010800
080008089119a808
b800830801990801
008080080319a80c
01801108bba90808
9119911980208bb8
2088000809908808
1208801100808080
0801808aa9108080
0890808908010000
08800890803219b8
108080980809b911
808008aab9080980
9080110808080100
8088019bb808b80b
011088008080b910
8bb9108008080198
199111089119b910
808099108b802080
809910809a808a80
0808010808099110
1108a90800880c91
199120880219b801
809bbb80089a8011
108a8080100809a0
80880808019808b9
1108bb8008010800
0809800801111980
808a8008319a9080
219808bab8010808
bbb90b808bb91080
b908080808011108
0888081198011108
0801000000808a88
9108080180a90000
a80cb9080110880c
008801980808bbbb
0802080800808800
bb808a80c9108b91
b912088080800808
80080808090809bb
8021080800880800
801108ba90808020
bb8011080801809b
808008011008808a
8000000080198008
0008308080110108
0880000000008000
0808089abb808b80
8008089080200831
0080898088080208
8bbaab9108908010
aabb800809801110
0c9108098089108a
08bb9119b8011088
8a80080990808010
bb80219801809910
90808b80219b9108
3089800802008419
10880c91208b9080
01008019b9080802
8019aa9083199908
08aa910880080800
8008808008908021
a98888008008a80b
8a80108b80891208
080880b908000110
808010880808bb80
a80b80cb80b80110
a80bbb8011080808
80b8000008099119
0108ba8081210801
08bb808b80108010
1088080801980891
ba9080208aab8011
1080801990801108
09bbbbb80cb80812
4198011108808108
b912088008010008
0c9110080809908b
8808080210802088
8010000088000010
09b9119808011080
0809bb9080100008
19b9108080088010
1089080808bbb802
08ba9108080208b9
8080080080308ba8
b808b80080809800
0108bb908908b908
108080108008b800
aabb800000801080
8bbbbb910801808b
bbbb802088031980
0083080808bb8008
8080080108010801
9080208b80088089
00808008080980bb
9108080088019911
808080080880bbbb
008abbb910808010
b80208abbb912000
bb910801980108bb
8089080088080208
0110000000808080
88008089108ba908
8080808089080980
080890808bb908ba
889aaab910809b80
800809b90808a880
0802088000199108
808ba90801111080
aab912208b808020
19bb809b80000008
80108abbba908080
8080991219b80890
8088000000880880
080198008a800801
01991088008aa802
9121800108aaa908
1108bbabbbba8019
8089080100809800
08019bbb80108910
9bb9080210000008
9080809bb8010080
000000809b90808a
0830800809b80000
8080809801110880
0880802080080100
801108b910880111
00008010800808bb
0801008010800801
9908b800809bb808
809801108bba8080
0801108908011080
9108baabbbb91108
9a8080880cbb809b
088089119b801080
bbb9119801088008
08808000830899ab
08008ba908011088
180111080980cb91
0088010000808080
100000000108aa08
8008080080800801
8000801000080809
0880208bbbaa9800
83180308b9108021
809808b800800830
bbaaaa9080802080
080bb91088089119
01108080080219a9
bb910808019b8088
b91088008bbb9108
09bbba80b908b808
0809808bbb801008
088808baab800808
0108080880880808
0120880808910808
9bb80208aabbbbb8
0808019801008080
0210891208800080
10802089119b8008
1108800000000802
0898080108ba9080
0801008080198008
08bbbba808010000
80208bb9108abbb8
080c911080319910
0108018010880808
080c910808bb8088
098010891208aaa8
80cbbbbb980c9118
0108008080108008
908119b800808098
800800808099108a
b801108910808020
08a8020880bbb908
0808080b80880891
219a80bbbb911080
bb80000089080080
801108a8080208bb
080b8089119a8080
080308802108b801
8801080088080cb9
2089080980080990
0800809910880080
0110808008080991
0801990880891198
8020880808b80891
008080808099108b
80802119b808bab8
0809a800809bbb90
8808911080110880
b808801080980110
a08008020808008b
0b9000080a800808
8021b908b8000808
008080801108b910
9080080808bbbbb8
802088019b809808
080198089119ba90
0cb8008010108a91
1108bba080080088
0cb90808a8000080
9080808080108098
08119b8011108808
010080990808baa8
801108bbbb908808
b80119910080108b
08080210802208bb
880cb80108bb8011
0809b80108008080
0a911080808bb801
00809bb808088008
1080108080802088
080108ba808bbb80
08b8008800808099
01108bbb80000001
080308a808908008
8008021080800000
809910809b801108
8bb9080108019b90
8800801010880110
80809b8008089120
bbb80bb908808080
b8010108bb8019bb
02110802089108aa
08910880cb910898
8808801108801008
ab91080080808800
088010080980bbba
b9108bb912208802
108bb80080808019
08080cb801108801
b8008008aa808b80
08a80808b9080808
0800000008308080
01208bb910808000
0800800880802108
0808021980100801
119bb808bba90802
8080890808119bb9
8808080808808080
b8011108b9108020
8b808b808bb80080
1080980219b80110
0000108080808801
a80108080808aa80
b800809a908019aa
1108bb8008808baa
bb91080111089080
0880100108801108
1000008010890808
80bbbb9108008080
880210808908119a
80108a80880cb910
a80c911108019910
0b90809b910808bb
00800809b8088088
108ba80890802088
bb808b8010080980
801080080219a80c
8b91208080980110
0088089080808020
80808912ab808a08
0801801110880208
0809808a08010000
bb910801108aab80
80208080808008bb
831809b912089080
0108089080800880
000801809b808bb8
080808080980b800
0080830808011089
8808080198008010
089108019a80c910
8808018080809bb8
80880ca808898020
abb8019808bbb800
bbb90800808008aa
01001088019b8008
08ba808908011008
abb9119b80000089
108808b808908119
ba80080890802199
8008a90802089119
80800801808a8080
1991108019b80880
8008080891199080
010000080198019a
000108bb908ba908
1080980108908801
bbb910809bbbbb80
ba908080808008ab
bb8008b9108a808b
080089108019808b
0108b80000080bb9
c910080100008bb8
0208008080809b80
01980880b9108008
0108808b80000108
0208bb908a908010
9080108011088008
0ca08000108abbba
8019908bbbbaaaa8
800808021108ba90
089080308aba8080
98008bbb9108a801
b808b91080080080
910880208b8008bb
108080208b8008bb
080802108019abb9
9080198080891089
911808aab910880b
8000000088008019
880208b801080180
9080890808080210
910890800880cbbb
1008080b91080108
080108bbb8010801
0000080208bab801
08b90809910809b8
020880b800000802
bbbbbb808bb91108
0801809800890808
b80cb91208910891
8802088008908080
0808abb800000010
b908010012089108
bbba908021088019
0008bbbbb80c9119
a80b911980880000
bb80808ba8088008
08080088308019ab
8110808080801108
08bbb80100108a80
8aaa908108018080
ba80cb9089108080
b9108019bbb808bb
90809800080b908b
8a80c91208aa8008
abbba9119a808080
801089080808baaa
0100000808b908bb
0080100802208bb8
00880cb908a80080
0800801081198011
0800880808080100
8800809800010080
9110808910880b90
0808a8008019a80c
1980880b91111088
88008019bbb91080
08a9119a80cb8010
0219bb9108bb9122
0080808000108ab8
0c91108080808088
b8010880808808a8
030890808080808b
1008908008808088
0808bbb80bba9080
0108019b90809911
0809a80108b80808
008abbbb80088089
809b908080208a08
bbb808808b808801
1080308801108808
80b9108080801001
809800808080208a
9108098010808800
80808908080108bb
0890800880808010
80808019aaa80111
08008abb90801108
80ab800891080808
0808bb8008119800
1110801000808bb8
0088080808bab800
0808080bbba80cb8
bb808babbbb90880
088000809bbbb808
90808088089119b8
08020800880208ba
80208b908abbb908
809bb80100800000
8008022089080080
80801980080b80bb
8008080100801108
000008099108019b
8008019b80000088
11108b8008ab8010
0890800880089080
808bb80108080802
00080cb801110080
0108a80890801000
bbbb800802198000
0801980080808b80
108020809aa80808
bb80089120880001
10080108aa800108
0108801108808080
ab9108008aaa8000
9808bab801008319
8aaaa80808080801
09b910808bbb9080
0080801111080108
0008080880b90801
308019b800000801
0108010000008308
bb9080809b808908
9a90809908911809
8008908b80110801
8080980c91208808
080108080080808a
8a80808a80cb9080
080108089aaa8010
08a908019bbbbaa8
8a90802180880b91
802208bbb8008b80
00000808bbb91080
0080991080801000
0808008801100801
8010080808008011
0b8008ba80cb808b
b919801008088088
0100833198010880
b90808ba80808008
1080809b90808bbb
8bbbbb8010808080
8b908aa802080800
b90802089108bb80
ab80000008020809
108019b9108b9108
0880b80b91080801
bb80108a908008a8
000000088010809b
8b8019b808908800
20890809b808b800
abbb9080108bbb80
10800809ba802089
bb808a908019b801
8080801990108808
9108aa8088000008
80880b808088008b
ba80802088010000
b8008bbbb80208bb
08b910802080108b
0108801108ba8001
08801809bb800000
bbbbbbaaaaabbb91
880880208bb908bb
9908ba80808bb800
0808aabb80080991
8a80808008b80011
8080198008a80010
1088080100880080
01108ab80108b808
bb80000108008088
ba98080080000108
080809b808011108
b80199110808a808
802108019b808808
abb8000802089110
8019bbb80199108a
0108008008080808
8bb801980b910808
1108910880808020
8010108808080880
0108808bab910880
808908a880888008
080219bba8080080
0100801000080080
b9119b9110800808
0808808bbaab9119
0080991319808b91
0800801108800000
0890891199081080
8099108080809911
008010800808b800
800808019bb908b8
808b800880c91210
b908a80c91208bbb
1808bba888abb80c
908ba90800809b80
0308ab9108bba80b
0890800008910808
89108bbb801208a8
880c800000108020
80890802108a9808
11108bb808808bbb
00010801980ba080
08021080980008b8
08908008a80108b9
0100108bb9108801
bbba808bbb802088
bbbbaa9080199119
808980208bbb8008
00801980000808a9
0800891080211108
08008bbbba80c911
0801108b80bb8011
0800802199110801
0198010080800808
90808008a8008308
8089808000800809
8808108080080208
80108b808a908020
1080210801808010
019908b801108801
808a8080b8011088
1088000000008080
0088008000108b80
809908a80b808908
809a80b910800801
00108019808a80cb
80208809b808b801
2199108aba80b908
8080080100801980
0208808a80cba980
809b90801108b908
89080800809b9110
089119808bb80110
008ba80cb908bba8
008b80808a808088
0809b91089080801
180808bb91210802
91319808b808bb80
bbb8020880808908
880108080990808a
a8008019a9080100
8908008080008089
19baaa80ba080110
808b990801980080
9910800808010809
08808bb908080180
8021080801108b80
0891080199080890
0108ab91080319b8
880880b80ca219b8
89080b9108080110
8099108020809a80
808080809bbbb910
8008008ba808bb90
8008008080891080
1108808019b8008b
abbba80890801801
088008bbbb908008
bb90808010809912
800808080808bbaa
8008020803198010
0890808008080800
9bbb910880101088
0809bb8089120801
199108080b908080
8008080800808080
08020801809ba990
880808019a908080
01008080319b9080
80211080208b8088
801000080008008a
8808b91089abb800
089119bb80808010
80808bbbbb908801
08020880c908b908
bbbaaa8008010808
080808010080880b
8008011089080110
8008aa8008080800
808b90808aaa8080
2108080219b80100
0008318098011080
1991108098088000
088008a880888a91
0880080108bb8001
0210800898888080
108019800008a908
8080080808008011
b9108ab801110801
0809bab911080808
0810808010080199
08808801000108b9
9108010008010000
908088021080880b
980219800000880b
8010802008010801
080880b9080b9120
8019bbbb808b8089
0818088020808019
8019908000809ba9
19a808080108b800
80808bb808910891
98000000809a8080
0980bbb80c911080
0080180a91008018
08908319ba80b908
aa80880c91108088
010809bbbb9108aa
0880080801080808
0108bb908a80b908
0808089088010000
80180208bb800000
0801991088089080
b80088010808bb91
8b80088008080108
8800080208011b90
008008098008a880
8908008080210801
0800808019bbb910
0000808008010808
1110809801108800
80bb912080802080
a8080802ab808bbb
019a908019a80808
910809bb91208008
08b808b80b808bbb
80808bbb80810808
91208aba908019ba
809a801808ba980c
00801108ba80b910
0808080108bba908
0008902208a80811
