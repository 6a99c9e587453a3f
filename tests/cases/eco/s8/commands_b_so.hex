001b8008bb801008
a8080801108bbb80
080801001088011b
1080801100832b80
80208008bb800800
a80808080b801010
b8080880b8080108
0808010080b8022b
0bba308000800001
8800000088011ba8
08a80bb801000010
010808019908ab80
00831119b80080b8
108abb80bb801080
308bb908308b9080
0800000080000008
080808020809bb80
0111b808b80bbb80
aabbbb80baab8008
10080b80110880bb
8080088080bb8080
0b80108802083080
0ba9080800808008
2108802b80bbbbb8
8980108bbb808080
8a800820809b8000
2ba988089b808020
00108080bb801080
801bb90808ab8000
0832080800008abb
0080080108800800
8180b80bbb80b908
0b80808008ba8080
1b80108aabb80808
0000108908098011
8080108801bb8008
1980bb908008ba30
0818080208008ba3
08308ba801008001
80180b8008320899
bb8019b8000108bb
080080880ba21808
88008800080b8080
0808020830808010
90808008b8011083
0b9080083080208b
808080ba80000088
801108baa8080800
98080808080bb801
20809babbaaa9308
8088898010084080
80208080100b9080
8ba803b90808008b
02080080a80b8010
b80bb9119b911080
80b8008080080b80
a808000080100010
0808aabb80008080
b80bba8021b808b8
91080108aba80bba
ca08088021808bbb
a800800808010880
0880809b808ba308
0bb80208a3180b80
808080b80bb80108
802088018080b910
0808080b80101080
08800880ba080108
a80880bb80b80880
8bb9108020808008
b8008abb80bb8010
aaaaaaa80bb80bba
0880089080b80bba
a80800880080bb80
0b8011b80b802080
801088080b80bba8
80bb80b801080208
8082080830801b80
b80b80bb9108ab80
aaab98080b908000
008080208008b80b
8080b80101080088
b80bb91083208bba
8010880208080809
9808080808aba80b
bb80bb8011bbaaaa
080002080b80ba80
8019802083080880
80b8080a80808080
0b80080b80080000
8aaaba9083083088
08010880baa80010
088008bb80112083
1b80108011bb8000
1080108080208802
bbb800080bb80000
bb808bbba8080b80
08011080808b8008
bb801b80bba30802
8080b80b80080b80
800808010880b800
080208bba30808aa
08800880080108b8
108800080b908011
0801bb801b80b801
8080880bb80ba908
0801b80ba3080080
80b9108910830801
080b801b9080108b
108b80bbaab80ba9
1108bb801808b801
8008b8008bb91080
b8008bbbbba80808
19808008abb8008a
1b80bb8011b80b80
0880008000108b80
01108011bb80bb80
08a988880bbbb908
119b90800080c908
80830832bb980c80
abaa801000000800
01108b80baa9108a
8908308b990832b8
0010808800000080
8b808083080808b8
8baaaaaab9080110
80801b80b8008800
0880208800000800
880b9080bbbb9080
9908021b80bbb910
8000808a80808021
0b801bc80b80baab
b80bb930801b8008
010830808308b80b
011088010808a800
880bb80208012088
8b800892080b8010
b9120808ab80b800
bbb80180808808ab
808ba80baab80208
bb808b80bb8008bb
30808010880bbb80
8088000020880208
b80bb908a8008b90
108b9080208319bb
ab80108011080801
80bbbbb912080808
08b9308080b8008b
8080800830808801
0801088808010880
a80c80b801080880
bb908080111b80bb
80108ba308008abb
1088012ba80b8010
0880108020801080
0100011bb80bbba3
08008b80208308b8
8801108b80208083
8008aa9208308080
0bbbbb8000000108
80b80880108aab98
80b908aba908319b
0119a80b80100800
0108a9a801108808
80b80b8020801a80
80108a8080801b90
88000008080bbb90
01080802b808bb80
8bb801080bb80000
8a9080208bbb8010
0b80108b808b8010
808ab80b80000088
000008308aaa80bb
111980b800808080
001b91082180bb80
80bb801108020880
aab80bbbb8080b90
8010801108908008
8b8008abbb800110
b80ba808008bb800
bb800880bb8008aa
208bb90800001080
80089080208a8080
0b8080088008801b
0801080080bbaab8
080bbb8080801008
b800800008000011
8010108080b80108
b80808008b920820
008010108a800801
001108b808080898
08319baa30808008
a80000108b980b92
10880080b80208ba
aa80080108801b80
0bb8000108b80808
0830820800001088
0b80b90802b91080
9080088011980bb8
3080b801080b80bb
9083080000108aa9
080111980b80000a
80208808080bbb80
b8008b80bb808021
10880b801b80baab
8000108b90800801
11b90808b801108b
bab8010108020880
0bbaaabb80108b80
0000008080180008
19b8080088008b80
10880bba80a80b80
0108083080108801
0000010800800808
8bbb801bbb800000
b80bbbaaaaabb800
b800000801108808
b8008aab9108308b
0208bb808bb93080
ab801110801b9108
8a9908308080bbba
0832080808930830
0ca080bba80080a8
8011b80b93080801
308308011089abbb
0b90808a80080208
8abaaa8018011008
80b8010080110800
8000008aab908080
08018008308021bb
3108080a90830893
80001080ba808808
ab80000108020880
88080bb80b908008
9080108a80893080
808ab808908308ab
802089319b800080
0008000080bb80bb
080bbb80080bb800
108bb80bb8008808
bb80008080083080
8000800010808008
808000880b908008
808080bb911a8000
8010001080880080
800880b908008008
8083083080808320
baaa800080b80080
0bbb80bbbb90808b
80b80b80080001b8
000080108a308080
aba9080b80108808
010800800000008a
80080012080111b8
0008bb8020b80000
ab8008aaaaa92080
8801bb9080808aaa
0800000108a98000
1008b80bba308308
bb80208bb8011080
809bb80b80111080
0208308008a30830
30801108b80b80b8
0832bb80808aa908
bbaab8020809bb91
8008208308008080
011208020830808b
08008b9080baa808
80208ab80801b913
00000b8008aa9080
bb8008bb90830880
0bb9088000000080
801088080b801088
bbb9080108908308
8011b80b91080108
10808aaaa8011080
208aaa30808ab801
0110b908b8010891
0208b8080bb801b8
0800880080a90808
89980bb8011bb908
80c9080880888180
80ba31980108aab9
808000108800802b
80080bb80b80208a
1088020801088080
0880198011b80b80
98080b8008b80880
0008080108a9308b
8020808318080080
008808a80b801108
802bb80bb8008010
9080088088083080
a80b80b80108bbbb
ab80bb80080b801b
80b91089308308aa
0801108bb9080800
801ba30808930800
008aa808a8000000
0080808080208808
801001108a808bb8
0800000880108080
00080b80bb800808
8011800000108908
08019b8008baba30
1100800000000001
80a9080080801b80
80bb908080088020
01980b808080808b
0108311080801108
80bb808308020808
010880800808011b
089ab80b90801108
bbb9080120800001
01080808008b808b
8018000108080bb8
01080080ba308010
8800800010801800
0080830808008a30
98808880a80c9088
bbb808088008008a
08022b80b80bba80
001bb80808080bb9
80208abb90801000
8010808aa308008a
a908000808319801
0008a9308020808b
0809910808022b80
08bb80bba3180ba3
0830808011b80b80
0800802080801001
b808bb808aba80b9
8000108aaba8008b
8080010831991080
0800880080108800
abbb80b908008801
31980bbb808a9aaa
0b800808080880ba
1083088080801198
b980c908801b8080
808008980c80b80b
890800801bbaaa80
801108b930880110
bb80b8000831108a
10801080b80c9080
908012080bb80001
3088019808aaabbb
8001b90808a80208
0800890821808a98
08aabb9080110802
0800000800108b80
019a9080801108b9
180bbabb80b908a8
80080801b80b8000
0080baaaabbbb80b
b80080b801080180
2080880832108008
bbbbb8019b908080
00800008980b8080
801000000b908000
0bbb80ba80080ca0
bb908000010808b8
1088008b80b93080
0080b80010808010
8319a80b801208a8
008bb80bba308010
01080108aaab80b8
01108011bb908000
8908308bb980bbb8
8089108080bb8080
2a908008b8080010
b80108b802089a93
1000011b8008baab
8b80208308083080
8001199080801010
08020880180b8000
080880ba80bb9108
8080011080080b91
083080180bbb8010
ba908008bb801208
008011bb80110801
0ba3089a80080800
080bba8008908008
00108b8080bb80b9
a801088000001088
208308319b910808
08abb80088022bb9
0010880010880001
088011b802083008
8000010801b80080
b90808b80bbba80b
8000108b80800000
abbb80083208bb80
08008011088008ba
a80001b800010808
80208010b9108008
3208b8011008bb90
0808908308a91308
80b8080088080908
08aaa9908319b800
1b80b9108aa30808
0b80bbba90802080
80108bb800080808
108080b801b80890
0bbb80208308bb80
00080bbbb80880a8
010809b808baaa98
80080b9080100800
aa80110890808308
011b80bb90890808
1108080b80b80080
2089319a99082080
0808a8008bbb9080
80808bb908008ab9
08b802bbaa98808a
000108011b908011
ba8080a9080b9080
a808000898080180
b8088008808080ba
0000008000108011
1980088020819b80
80089080bbabbb80
0bbb80080b80108b
01080808080080b8
8010880112080198
808b8008aabb8020
110808308ba8080b
021baaa980b80b80
0800880801b80088
b808b80112b90808
bbb80bba800080bb
080880000008080b
19b8020801080808
801108bbb9083083
b808a98089a98000
0208012088010108
3180bb80ba808308
08b8020801108a99
0012b80bb9119801
010080080000b800
908080802bb90808
108088080b80208b
08a3083080111b91
bb80bb80b8000001
a801080ba3080080
011b80b98080808b
8022bb8080b802b8
208308080bbb8020
80b80baabb908000
8000010880bbb800
80000108b80bbb80
80180bbb80b80100
0080898080b91080
8308ba8090808b80
801bbb9080108800
0001b80108bbb990
b80bbb8010880080
8800808010890808
010830808aa30800
b808a80208a90800
0801008b8080808a
bba308008ab80ba3
080080a908008080
3080180bbab80108
08308008aaaaa908
8b908308a8008ba9
11083208aaa80110
0080b80000000000
b80b8011b9080000
0083080088008019
bb908308089080b8
08000108abb80bbb
001bb80bbbbbb908
8010808308aaa800
308308ab99080080
ab80108b80000108
80110880080b808a
3180808011080800
0801108080080808
0830880809808008
8008080089080b92
0000001080808a90
0808802b80108800
080832b808bb80b8
b80108aaa9308808
108a330832b90801
80108b80b80c8080
808b80808080bb90
080b800890809b80
8a88980b8008b808
00108bb908008010
b802b80808808b80
00830809bb80108b
0000010808080088
801bbaaa80020808
b8080000108b80bb
0010830800808019
0801080000108800
b91080b808020808
0808008308308022
083080bb80b802b8
08b80219ba308001
b80108aa80000001
080001080080b80b
bb90808319b80080
1108800808aaaabb
008308ab801b9080
b980cb8080830880
8000832b8080808b
11b801108b9108bb
0880208308080b80
8000088080bb8011
0801bbb80b80baab
0808aaaaa8010802
bb8080080ba90802
108020800808308b
8080800000801980
0089bba80bb80010
8008000001108b80
1308308080101108
0010880bb80000b9
0880080830808000
01108aab80893080
1088008010830818
8b8010880b800801
b8008b90801bbb80
01089083180bbbaa
9808ab8008000000
b808000008308080
80801b8080a80bbb
0b90808089080110
b8000010800080a8
abbab80b80bb80bb
9800108bb8008808
8008b80b90808801
8931991180880110
308aabb8008bbb80
108008a319b80808
b80bbbb800808000
08080b8020831080
8bb808010080b911
108bb80ba80bb800
0088010080bb80b9
0101108a90800808
0008b80000000008
830808080208aa80
8980801108908080
08008b80b8011088
0b80bbba8008bb80
080bbaabbb8008b8
1080bb8008800000
080088008b8011b9
08bbbbb80bbb9108
bb80bb8008bb8080
a80b8010880bc808
8998010830831bbb
8a80baaab8000110
a9ab80000008a800
0088008000000108
bb80b80800008308
0b80112b808abbaa
08080bbb980b8008
b908308801108083
08b801108aab808b
8080800080000002
210808aab8008080
0a90808080b93080
0830808a801b8000
1980a90800880083
b800001083080b80
3082080bb8008b80
aaa800000080baaa
08010b8008000108
0801108b80088001
08080bbb980b8011
8abb80008a980808
080800108b800010
bbb80bb908020802
080808aaabb80080
00880b9080880ba9
8010890808080088
bb800108a8088008
b801080bbb80b801
1089080b80208080
1088080898083080
0808bb80b80b8001
208b8008b9080208
bbbb802088008801
1112b9080ba3180b
088008808aaaab80
baaaaaab80110883
0208aa802bb91180
b8008bb8008ab800
aa800108800880bb
8308080830830808
9080880c908aaa90
0808b8008800080b
10110800808bbb91
b8000808a8001080
319801808308a802
8020801108099108
801b80b80208180b
08a8088080880830
08000000001bbba3
0108908319b80b80
8908308308abb808
080800b908308010
a33080110880b912
8080880833b80baa
b8001080180baa30
b908080208b80111
00012083080808ab
0802080800809801
baaabaa808083208
080808020880080b
8308008080001083
2080808080110890
ab80000010880080
012080080b801bba
008abbb800808800
a801080b911108b8
8010808080880bba
08080bb8008aa980
208b8008b80baab8
0101088080bbaa80
08080110801b8008
000001080802bbb9
0b9108b9080080b8
0bbb9080108b8000
08802b80800880c8
8ba9808088080801
080801080bb90800
8bbb808b90809b80
8b80a90800808010
880080801b80ba30
0b80108baaaaa800
0800808011080108
1b80080111b91080
08098008bb80b912
80bb80b800801000
0080bb80bba308bb
9aabb80b90808908
b908011080808308
b80808088011b80b
80001bb8000108ab
100808000008080b
308080b90808aa80
0bbb8001081808a9
01083208a8008308
80080b8089108800
10808aaab8008800
808aabba80110880
1080080980100808
a9080bbbb8008a80
108bab8008080111
0800880ba3088000
8000000108012080
008aaaaaabbb9108
0808a80000080bb8
08aaabb80baaaa98
baa8010893080208
b802089908308baa
0808088080808080
ba30880080083080
b80bb800808b80bb
80bab800108aaaab
11b90808908888ab
8000080c80bbb801
0800802b80bbba9a
80bc9080088011b8
2b80bab932bb8008
0000008bb8010832
9c908aba30802088
8080800000120831
8080089108020830
008b800800801119
08180baa80110808
2b808080809a3082
b80080808a930880
01b80c808ba80080
0a90800001080088
9080221a80002088
1080b8010808308b
080088080b80b801
b80108aaaab92083
aba3080801b80a80
80c8001bb8011108
80bba808088080b9
abb90809b8080b90
1b80208319bb8008
ab8008bbb8080801
1083083080800808
b80001bba9083199
b9108b80b800108b
0880800880110832
01080ba9abb80108
0830801b90808000
000108308008aa99
8801000000108000
a80080b80bb80ba0
88010808308aaaba
1199080808008800
002083080b800800
001bbbbb90801a80
0808308b80bbb800
808b9080208b8008
808800008080011b
1018000108911808
80b80bb908081980
ab808aaaa9308bbb
000b801083089308
2080808008a80000
08080ba908308080
8b80083080108802
8083080898898080
000808080b808800
a980808083080808
8010800008908008
00001bb802080080
08080111b80b8000
0802083083088080
80801bb800808083
0a90830880110830
0830800880808080
80bbaaab80100808
308808080208319a
8010800880108808
019b808080089081
0108908008801108
0b91080801010000
083080801108abb8
00108021bb8080b9
0801b80880bbaab8
01108080b8010808
8000011b80b90808
80208080b8080100
802b808001080b90
0088080800890830
0bb9080208008308
bc800000880ba308
1bb8008000000000
08b90801108b8001
8a30808020880080
088008ba80080830
80b808000080b802
bba308319801219b
0802b80b800808bb
8080110880b80008
80bb802080208080
bb802bb912b8080b
0010808001080980
880b99080b808800
8080b8080b80b800
0880208aa8010880
08aab80bbaaaab80
808abb9080108808
00080b800800011b
80801108b8000000
00831bb800831980
0b8008000bb80808
802bbb80b8010808
8088008a93083080
8802080080bb80bb
1008801080180120
008bba9080080083
908000008080bbb8
801208bb80b801bb
b80880110801208b
ab80088000001080
108b80b80808aaaa
0801208011b90800
aab8010080800108
080000108bb90808
b911b9108aaab908
80808baabbbb808b
00801b808800880c
0808108319802bb8
3080802080809801
088011108bbb8008
bbaa801080089080
808b802080808b80
ba93083080080110
808930832a80b80b
88080b9108080b90
1b80108908080830
b802088000010802
83080108b908008b
000080b8008b8080
ba931808808021a8
8000011080101080
08011bb30819b80b
90800800808801b9
ba93088888011bbb
08b99080088011bb
08980ba80bb80000
08b8008010808010
88008802980b9080
108aaabb80bbb800
9080080801108a80
0802080080b8080b
b93080808b800001
8b80b9080112980b
babbbb8011bba930
9908308020808abb
8080b9080010880b
08a80bba90801089
b80bc908080108b8
80808308ab98080b
80808308080b8080
aa980808a9308308
980808080b80208a
0080000108b80108
0808008a8008a908
8008808080801980
80088010808308bb
0110880208020800
8080830880208008
8ab8001088008089
0ba80bbb80808010
00000001108aaba8
1080b800b8008908
80880c80080b9080
208b80208b80b800
3089108800001080
008908baabb80808
0108b80080bb80b8
8020808ab8008aa8
08a8019b90802080
bbb8008808080801
080b801b80832080
8aaa8010980a80b8
808008aabbbb8010
ba910801bb80080b
20801080b80bbb80
0001080bb8080880
00108a9080208080
0808308080108800
19800080b9208008
ba0802b908010880
b801108908021b80
00801080802bb800
0b8019ba800089a8
0010880208083108
20a80b8080800830
000108aab8008083
8008800080801000
b80080108bbba80b
0bb80b8080101108
bb8008080080bbb8
80080b9108080111
0cc9080bbb908080
880801088080bbb8
30832b8088000010
8008b8011b910808
a8088080bbbb8010
0bb8001080080bbb
10801080831980b8
080100800080bb80
8008008000108802
8080b808bb80bbab
08008ab800800880
baa8010808010808
108a30808010880b
0801080198080b80
322b800108089308
8011080208b80208
b80800000000108b
80808080b8000001
08308b8000080110
0880010808080012
80108bb8008aab80
88889aab912ba930
08bb80bb9aaaaaa9
1088080b80000001
1b80108801080801
0108a308b9080801
88000080bbb80bb8
80802b8010880110
ba8089888980b800
a908888a308aaaab
890830899aabba80
80b80b80108aab80
308aab80108808bb
80011bb908080208
0108308308080bab
19800808080bb800
80bb8080b980bb91
080ba33083108080
8aa80208b8008b91
0110880080b80800
008bb80080ba3088
80bbb80808b80800
8080b80000008980
908308a8019b8080
00000108308b980a
0802083080808080
8320880b80080001
8008b808aaabb800
208a8080b80b80bb
0080b80808010880
8308008800000800
1008008801010830
b80b908000080b80
b8008bb80808b802
880b980c808bb980
b801bb8008010830
0808020801b808bb
0000080b9108bb80
0bb80108ba908080
0001080208088018
010880c908080080
080bbb80b9080088
9308abb8008bab98
0802b80801108aaa
08880bbb9080bbb9
108008b800000800
80108801b8080000
9080108ab8010890
0088080000001bba
0800010808080800
8080808010880808
808aabb908011b80
aaaab800012b9080
8000008930801108
0b80bba980b8080b
8011088080b90808
aaabb8008801b808
801801000bb980bb
108308b800800010
08bbba80ba808089
9108008bb80001b8
08308bb80b801108
8aab910880808808
3089800083080830
abbb8008008b9108
1208aba80c801108
8ba80001088011b9
8012088020800830
8a802b9080801b90
80babb80b8000000
0801108080880010
80baa800008080b9
0b9108308308008b
0001baabb8008808
0baaabb800880b80
8000010831808808
8000108080808080
080088000080b80b
80c80080b80b80b8
000108aabb80bbb9
808308319b800000
802b80880b801a80
a808089308080120
800080083089abbb
800800808020801b
001008012b80ba90
bb80ba9080808008
8000010893080b80
008b9808080b80bb
80802080080bb808
08a93080808b8010
8019a80b801bb912
08bb8010108ab80b
abb8008010088080
08a8080bbb801108
801108319b800080
0880080bb80b8010
b80bb802b8011088
3080801088008baa
0801b800000108b9
9800000012080801
80b9080208b80080
0080bbb8080b9080
0088808980800808
8bb80080b980b800
0c90800108bb9080
8080a80c80bb8088
80ba80008a808080
a80bb80010800808
01b8080880bbb80b
080bbab80108bbb8
0bba808080b80080
98808a80c80b9808
0801111b80b91089
b801083080b801a8
baaaa90831980bab
80108aabb80bb80b
108bb9208008080b
0801800108012080
baaaaaa3180bbb80
80ba808083080108
8b91080180ba80bb
08080bbb91080800
0893088008080802
108ab80000011b91
832b80bbb80bb801
0880208800880080
0208308012080883
9bb8008baab80808
01108b801b808080
bbb801bbaaa80808
801b80208bbbb808
0808083080980110
b90801108bbab800
bb8011bbab80108b
b800830800880b80
0080800000000008
8080808b80808ab8
b80801bb80b80110
b80110808a801119
0bba80808088021b
000010801080b908
0088000208019808
080b919b80880208
108a308308088008
98800080bb908001
800108011ba08008
8aa80082080108ab
08aaaa308bb80b80
089080baabaa3088
b80108308080bb80
0080000108bb808a
0800880080801080
80808bb80bba8083
b80208808308008b
3080808008aaaaab
1080800891083208
0808808080180001
8080808889802089
b920800808088808
0bb908008080808b
080b802083080208
a80bbbbaaab80b80
080080820808aabb
308b80108b800001
0b80bb8080808aa9
800008980baba808
b80ba308008bab80
110802083308ba80
80bba80080208080
800808008abaa080
000001b8010108ab
0bbabb8001088000
0bbb80000108ab98
abbb9080000000b8
808088008801008a
0000808083208910
08b800011a80b800
108bbb8010830801
19b80bb908008080
80008080011b8080
b80809b908019b90
00108b91083208bb
bbb80a8088083080
0b908080b80bbb80
0000080808080bb8
aaabb80b80108bb8
080808008abbb80b
319b9080108aa801
0830831980108808
80001b808bbb9908
8019a80800080008
80bb910800808080
008aaa8080808010
bbb9108080100800
000880980bb80880
bbaaaaab80000008
01800010080b9080
0baaaab908080108
080bb9080208aab8
08bb808000080000
308ab80b90800001
108980bbb9080208
0801b80002080801
0208011088000808
0b800830832bb908
0108b80bb8008bb8
bbb8080080b80208
801080800800080b
8a8080208b908008
11bb80baa8000000
0880bbb801080b80
80bbb90800808011
a80bb80b98898008
802b808080b9108b
abb808083080108b
bb90809bb908008a
988088800880080b
3208aba800802108
108b800108b80208
80b802bb80080b80
0083080808308800
80120808bb8008b8
bb80baabbb980bbb
0bbba8008802b801
ab80bbb8080b8008
0b910830800808aa
08000080b8008ab8
8000108abbbab800
8b980bbba8008aa9
801bb808ba319b80
10808308008bbbbb
0801108a8008aab9
08b80108b8008802
08b8008980b80080
108308bba9080080
10880111b8080801
8ab8011b90800080
80bb800808bb8080
80bb808000108319
0801108800808080
0bb80b8021b90801
0880bbbba80bb318
108bb808a8080111
0809b800808aa801
08080bb80111b802
8b91088020802083
1b808b8008080110
bb80001b9080b801
010880108000108a
8008008808b90808
801108b800880210
8808308308080bbb
0810818011088010
8ab8020808080b80
0108011108080b80
0108800880000800
80b8000001080b80
808801088008980b
80b80080ba30801b
8a808001088008aa
80bb801108801a80
108b80000000080b
0808aaa8008b9080
00010808308b8001
080bb801bb908008
1b8008b80808b910
08011bb8080bb801
1080808080800001
02bb8008808080b9
308bbb9088000088
09aaa80800108ba8
98819a9080b80808
080bb8012b808008
01bb80808b8008a3
80b8011b80008310
080101083208a808
8008b90893199083
080001088008a308
010a80011b800000
0888008a80100800
08010808abba8808
080bbb8008bbb808
308308b80ba80832
b80bbba908008908
11199080bb800802
2b808aabbb80b800
0baab80b80baab80
0808008308083198
b808800000808080
083180bbb908022b
0010880b800880b9
0000108abb908080
80101089308ab800
80bbbb90808aaba0
008a80b8080bbb90
b8008bbbb80208b8
aa80208008bbb91b
1b808011080b808a
b908080088089080
aaaa908089308080
bba3082180bb908a
a80b80bbbb800880
b80b80b908008980
08008011080bba80
0108001080bb8011
08080bb98080bbb8
208008bb80108bb9
b800000000108801
08b80bbb98083180
8080001080ba3083
0b908308322b80bb
80808080080ba808
108aaab908008800
0ba80880b8008000
0089083080219808
a9aa908020880080
80880bbab911808a
80b980b8080b80bb
1bb908010802b800
9b801b80b8010880
00880080080ca080
b80b801008011108
808b800000801108
01110880b8080080
2083083080110808
baba8080b8008008
08b80080b8080808
08aaa9ba8080b801
0880108a80800808
080808008bb90801
80808abb91080808
8008801080832bbb
008000108008800b
80b912b808ba80b8
8bb91080b80ba32b
8b80008930808080
830808308bb80110
10808ba80bbb8080
8ba8080800001080
801080b802080080
b8008011b801080b
83208ab801208aab
0a80890801080110
0bba80bb80891208
ba908308ba80a808
0bbbb80baa980c80
80110080100108b8
b8080108b8008008
808bb80a908319bb
80b80bbb90800800
0808930801bb80bb
880ca80c80bbbb80
088080bb808080ba
91080808008b9080
208aa8011b91319b
aa30802bb9120880
0108b908ba800108
00108b9080110880
8010880880b80b80
01bbbb801b80b800
0089320808010808
0890800808020808
010808011080ba80
80bbb80baab80800
b80080b808080080
110808080808bb80
901808bb80bbbb80
80831a80830880bd
800000083208ba80
08089308319b800a
8010801008318012
b80b808011080108
08a980808080808b
9b80bbaabbaa8012
000001b80bbb9080
8008908020808000
0ba9083198008080
208ab80108bb8018
010880bbbb808080
108832b912080208
0808010820830801
0801b8080bb90801
108ab80802b91089
8010832b80880101
020808bba80c80bb
08aaaaaa98889308
8b80b801108bb808
a80b8008aab80110
3308aaab8000baaa
80bb80111bb80808
80208ba908008bbb
30808bb808bba319
aaaabb8080000008
0110800001088008
bb808000008a0808
1b800001a808080b
9308b93080bbb801
080808308aaba308
0bb8080808080808
808080b808089318
801108080108a800
1208308008800008
9080108801080b80
08abaaab801b801b
0b80088010800808
30808080b9108018
b800108020808808
9308020880bbaa9a
088000010080880b
0808b80000119b80
0801000080800808
8080802080ba9080
80010802b80b8080
010808089abaabbb
b80c80b80808bab8
0000108801b8008b
01b800008b808b80
98080bb990830808
b8010801808b80bb
080b908020893080
80b8019b8008bbb9
008808080208021a
9b80000080108bb8
b80bba8008083080
0bb801b80b80080b
198080801bb801b8
0208808000108b93
8980b980a80ba308
0088011b90800010
0080808080b80bb8
1080088008bbbbb8
8088080b9308abb9
bb8010880bba3080
000108801b80bbaa
8008a308aa8080b8
0808808080b8008a
8080100010891083
a801b80208011080
bb8020830880108a
80208bb80880b80b
80b80b80b80b8020
0208808308308010
808011990809b908
b808b800108b8010
0b808000832b80bb
b980b80bb980bbb8
800a8080b80b808a
0b808abb80080000
8bbba90801108bb8
b80b80108aab8020
808008a802083080
0000108308bb8000
9308aab801080800
180108020800808a
0000000089083088
8011bb8080808080
1bb8080208010800
800800000108bb80
008b8008008001ba
800808ba308babb8
8ba8008aab80ba30
8011bb8080801000
10809ba80b80080b
08080b80108aaa80
b9083080808abb80
02bb80b80800108b
08080bb80bb80808
02089108abb80008
80080108008008b8
10801208ab80bb90
000008ab800001b9
010108b802b80008
808010880bb801b8
0000111b9080bbbb
801980080bbbbb80
0108308308000830
00000080b8080800
8b9080111b80bb80
01b80b8000000010
08ab800000008008
80808baba08080b8
800898083208808b
a90808011080208b
0bbb80bb80ba80bb
0080980b80080208
0880080980c80ba8
1088010080089083
8012080808aaaa80
0000001080208020
830808000108b800
80108808308a8080
8008aaabb8088020
8008b801080880bb
080802088080b910
8011082080800808
b80b80801b808bbb
108ab80001088080
808aaabbb8008801
00108b8000801120
8010880ba0800080
08ab8000108b9080
8bb9080080808bb8
0080000108008800
ab80110890801088
1b801bbb8000108b
001b808abbb80000
8000080b80108800
08b80111ba30808b
80000000108022b8
ab8008011980b80b
a90800080000108a
080bbb801208008a
0108a308bb808a98
80808ba32bb90800
080108b800110890
00808008aaaa8000
108a8008a8019908
2b80b9080208b801
8080802088008802
8308308b980bba30
1a80808080108a30
880bbb801b80bb80
1980208a80208020
b80bbbb908008a93
088080bb90801108
110801808b801008
80080800008bb801
01108808080bbb90
80101ba808308ab8
80208319b8000010
802b808020808020
0010890800808020
089308ab911980b8
0b80000108b90808
08080b801108bb98
801980ba80088001
80bbbbb80a908020
3080008bb8011bba
1b80b801b8080208
9308988089b90801
83208a93080ba808
3088010808010010
0208080801080089
b80bbb8000010808
8011108b80830831
80b9108bb9080101
800080b8008b9108
1a8000008319b930
830808019980bba3
0b90800880120830
89ab8010800880b8
80bb908080bbba80
000011b801080219
80808bb800801008
1199080120831990
8011083089308b80
00010880bb800010
08aa980830808b80
9908008b80808012
80b8001083089308
08001080800801bb
089980ba8808a808
0008a30802089988
1bb80b8020800880
11080b8080830802
0111b801bb801080
308008aabbbb8008
80001088008ba008
80080ba80bbb9119
10880bb808aaaaab
8abb80bb80008801
02ba80b808001080
0bbb980b80088008
10830801110831b8
0ba9080808080801
b80bbaaab80b80b8
0bb8000808010080
080b8080830808b8
319800108a800011
0012083083083308
0802088000808000
0cb800108a808801
80088019b9108b98
0808080bb8010080
0880008310080000
80b801bb980bb801
b80b808abba8080a
bbb80bbb80080baa
8ba8000000108a80
808930802080b910
112b908008b80110
908208083080bb80
0bb80b8008083089
09b8010890800108
080b80b908080208
800880bb80080080
8b8020800808308b
80980b8008a30800
8011080110808080
bb80080bbaaba80b
0801990800808080
8080830880b80802
8080880010808980
a308308bbb808020
01bbaab80bb8080b
1b80808011080088
008bb801980bbb80
808308bbbbbba308
aaab8011b908aaa9
bb980bb80000008b
080b80b80808b980
0b80108008008800
bb8008bbb8008808
880bb908ab800080
80808800080bba90
8bbba30808b8019b
0808320802080800
320800880008b802
88008ab910830808
0000108808080800
30830801000001b8
b911990832089108
aab8011b9080108b
08800010809a80ba
8080108011083083
08abb80080800010
008b800080001080
80830880bbb80088
08011108ab80bb80
08ba3080819bb801
bbbabb8011980b80
80000110801bbb80
b80bbb91089ab800
b80bb80bb80208aa
a800008801000108
880b808008a98088
0800008b80208010
08bbb93180800880
0108800880801088
8aaabbaaaab80208
208801b80b801010
8008b80bba988880
808bb80080b80baa
aab80080a8080080
080808bb9308308a
800010802b80b801
88008abb90800089
08008aa308308320
980bbbb80ba30802
00010808a3080112
08988089bb808808
0b8000108bb80bb8
aab8008000108008
83180808ba8008aa
11a80bba980bb930
8908008008308010
01108801bba30800
008aaaaab80bbbb8
80b80bb8080bbab8
801b80208abb80bb
aaab910808000008
80001089080b8008
b80b908000000000
1088008980808080
80b80ba8080a80b9
11108bbb80080080
980c80a808108180
180001b8022b80ba
808aabb800108080
9080108b80108bab
bb908abb80b8008b
b800801110890801
8bbbb8000010808a
baa80080b980b910
0800880880b80080
b80bba808080bbb9
80180b801089080b
8000011b8001b800
808a9319bb801b80
b802083bbb80b80b
000000010080831b
8008011089080108
08b800808080111b
80b808bb80008011
ba318080108bb80b
08000080801108ab
0108aa8000008801
80080b80b8008bb8
08308011b8008020
ba30808aaab80808
00108ba320832b80
08080c908aaa8000
0808020880080808
0830802080208021
080800008a308012
8319bb8080801ba8
b800880bb9080100
80ba308080108b80
01b80b80110880bb
08011080831b8000
8000080208800108
0bb802083080bb90
bb80088010108808
0808080108908019
abb80b9080893083
808019bbb800008b
01080b80bb80bb90
0bbb90801bb808b8
b980b9080208b808
8aaa80b80000880b
000008080b80b800
008bbb9083083088
808aa802b808abb8
b80108bb801b9119
b980b80800808308
8800880b80080bbb
08080111bba30800
8080baaaabb80001
08aba80bb8010880
01080208ba318011
8000001080089308
1108b80080800080
0008800000108080
a908088080800801
008ab808baabba80
080bb80880080180
801108abb800bb80
120808080b801110
08abb8080bbb9080
8a30880080083080
8bbbb80b80012b80
0108b80108b90800
0000080001083198
bbb8011ba2080008
a80080b801108080
110808080990808b
0809801108a90801
0110808080800001
1b910880208aaab8
80000108aab80801
8000000880800000
0108080108988089
aabb808abba90800
080108aab908080b
0bba8012b9080b80
008010809a3080b8
0800880190802088
0801108308080801
aaabb80808a808b8
0b90808800880108
0808ab9080108ba8
9080babb80108ab8
08bbaaba80bbb80a
aa8008b80ba9ab80
11b80b80b80bb808
a319b808a3080801
0808bab90830808a
80b80080bba90808
8baab8008080001b
010110809bbbb800
b8011b80010880b8
0208a80bb8080080
0800108080bb80b8
30808008aaabb801
bb801108a8208308
80a80b90800108aa
808aa80089808089
0bbb800800880000
8308000080801108
0801089080801080
ababa80880c80088
319b908080000108
108bb801b908aaba
880b9100819abb80
0180bbb80bb80000
b80b80bb8008aaa8
bb800010830808bb
3088080108a80801
8000000108930808
0880108800880100
0112bb8021980b91
9080000020809bb8
80080830830899ab
b801080208080110
0080b801b80bb80b
3088008800000008
108b90801080108a
88000119808abb80
08319b8000000800
8008908001088080
08bb8008808008bb
b8010808b8000001
0a80bbb808008888
80b9308aab80bab8
0108b980bb808000
9308abb90801b911
80b80b80b802b80b
8000108a3080ba80
aaab80bbb8000800
808808a801008308
8aabb80bb8000008
8aaaaaab80108010
00880208b80b8080
8010880108080208
bb80802b801b908a
080bb80088011b80
0802bb8080801088
908022b80bb80001
800080800008801b
801b80baa800080b
8008080b80b80808
912b908088010810
080108089308b80b
b810830832b80800
00808308321ba80b
00800108bbb90808
802b911980108bb8
108800080b80b80b
1108801100808080
0800808aa9108080
089080b908000001
08801b90832219b8
10808088080bb801
808308aab9080b80
9080110808080100
8088308bb80bb80b
011088008080b800
8bb80080080801b8
2b8011089308b800
808088008b802080
80ba3080bb80ba80
08080208080b9110
1108a90800980b91
2b8010880208b801
80bbab80089a8011
308b908010080c90
8088080831b808ba
1108ba8008000800
0808800801010880
80bb8008308a8083
20880baaa801080b
bbc80b80bbb80080
b908080808011108
089808308801011b
080100000080ba88
9108080080b80001
a80bb9080110880c
008802b80808bbab
080208080080b800
bb808b80b9108b91
b801088080800808
83080808080808bb
8011080800880820
801008bb90808020
bb801108083080bb
808008010008808a
8000001083088008
0008308080100108
1b80000000008000
808080bbab80bb80
8008089083108300
1080888088080108
8aaaaba308808000
aabb80080b801110
0ba3180b80b8008a
08aaa308b8011088
8a80080b90808000
aa8021991080b800
90808b8022bb8008
208980080200832b
10880b80208b9080
0000801bb8080801
8308b9808308b908
08aaa30893080830
801b808008908011
a98898008008b80b
8b8011bb80b80208
080880b808000110
808010880808ab80
a80b80bb80b80010
a80bbb8011080808
80b8000108098008
0108ba8080110830
08bb808b80108000
0088080832b80b80
bb9080108aab8010
1080800890801108
08abbbb80bb80801
3198011108808008
b801088008000008
0b801008080b80bb
b808080120801088
80000001b8000011
0bba319808011080
080bbb9080000008
08b8008080088010
02b908080bbba802
0bbaa308080208b8
8080083080208ab8
b80ba9108180b910
0108bb80b908b808
208080008008b800
aabb800010801080
8abbbbb30830808a
bbbb801088021980
0083080808aa8008
0808208308010800
8080108b800880a9
00808308080a80bb
a30808008801b801
808080080b80bbbb
008aabba30808010
b80208aabb801000
bb80083198011bbb
80b9080088080108
0100000000808080
880080b8008bb908
80808080b8080b80
080b8080bbb808bb
889aaaa930809b80
80080bb908089880
08010880001b9108
808bb90800012080
aab801108b808020
19bb80bb80000008
80108aabba908083
8080b80219b80b80
80b8000001b80b80
080088008a930821
01980088008aa801
a310800108aab808
111bbaaabaaa9308
80b808011080b800
08308aaa8011ba30
bbb9080100000008
8080808bb8001080
00001080bb8080ba
0830830809b80000
8080809800110880
0880831080080010
801108b800880001
0000801083080bbb
0800008000800800
b80bb80080bbb808
809801108bba8080
0801108908001080
8008aaabbbb80208
9b8080880bbb80bb
0880b8008b802080
abb8019801088008
089080082080bbaa
18008bb908001088
080010080880bb91
0088000010808080
000000000108b908
8008083080800800
080080000008080b
0880208bbaba9080
83080208ba308011
80b80bb910820830
aaaaab9080802080
080bb91088089308
01108080080119a8
bb800808008b80b8
ba3088008abb8008
0bbbba80b808a80b
080b80bbab801108
08880baaab800808
0108080880880808
011088080b800808
9bb80208aaabbaa8
0808308800108080
0111b80108800083
10801088008b8008
1108800000000831
0888080108bb9080
0800008080088018
0bbaaaa908000000
80108aa9308aabb8
080b91108021b910
0108308010880808
080b910808ab8088
0b8010880208ab98
80bbaaaa980b9108
0108308080208008
908319b8008080b8
8308008080b8019a
b800008a30808020
08a8010880bbb808
0808080b80b80b80
219a80bbab802080
bb80000089800080
801108b8080108ab
080b80ba308b9080
080208801108b801
8802083088080bb9
21b8080980080b80
0800809a30893080
0110808008080ba3
0801b91b80ba3198
8010890808b80b80
1080808080b9108b
8080111bb80bbab9
1808a930808bbb90
b80b8010801108a3
b80b802080980111
908008320808008a
0c8000180b80080b
8010b80bb8000808
00808080111bb800
8080080808aaaaa8
80108802bb80b80b
0831980b8008bb90
0bb8018000108a91
0008bb9083080088
0bb90808b8000080
80808080801080b8
08319b800111a80b
010080b90808aa98
801108bbbb808808
b8011b801080108a
08080110801108ab
b80bb80108bb8001
0809b80108008080
0b91108080baa802
00808bb808088008
1080108080801088
080108ab80baaa80
1bb80089308080b9
01108bbb80000011
083208b80a908008
8018010080800000
80b910808b800108
8bba08000801bb80
8800800010880110
8080bb80080b8010
bba80bb908808080
b8000108bb801bbb
01110801088008aa
0b800880bba30898
b80b801108801108
ab9108308080b801
088011080980bbaa
b8008bb801108802
008ab80080808308
008089a800108801
b8008008ab808a80
0898080bb9080808
0800000108308080
01208bb910808000
0830830880801208
0808012b80010801
308ab808aab90802
8080b80808308bba
8808080808808080
b800111bba308010
8b80bb80bbb80080
1080b80119b80110
0000108080808801
a80108080808aa80
b80080ba808308aa
1108bb801b80baaa
bb910800011b9080
0880000108801108
0000008010890808
80bbbb8008008080
880200808908308b
8011ba80a80bb800
b80b801108008a30
0b8080bba30808ab
0080080bb80b80b8
108bb80b90802088
bb808b8011080b80
801080080219a80b
8b80208080980110
00880a9080808010
8080b933bb808908
0821800010880208
080880a908000001
bb910801108aaaa3
83208080808008bb
83080bb802089080
01080a8080830880
01082180bb80bbb8
080808080b80b800
00808308080000b9
b808080198008000
0b9108308b80b801
890830808080bbb8
80880ba808898010
aab801b80bbab800
bba90830808008aa
01001088008b801b
08ba808908000108
abb8019b800001b9
00880bb808908308
ab80080b908022b8
8008b90802089308
80830830808a8080
1b80208008b80b80
8008080b802b9080
000001083088008a
000108ab808bb908
1080b8011b80b800
bbb910808bbbba80
ba908080808008aa
bb801bb8008b80bb
08008a30831980ba
0108b80000080bb8
b80108000001baa8
020800808080bb80
31980880ba308208
111b80bb80000108
0208bb80baa08000
8080208010088008
0c908000108aaabb
832b808aabba9a98
800808010108bb80
199080208abb8080
98008bab9108b801
b80bba3080083080
800880208b8008ab
00808011bb801bbb
080801108308aab8
9083198080880088
a30808aab910880b
8000000088008308
880208b802083080
9080b90808080110
910890830880bbab
0008080b9108011b
080108baa8020801
000108011baab800
08b9080b80080bb8
020880b800010802
baabbb80bab80208
083080880089080b
b80bb8011b801ba3
8801088008808080
0808abb800000010
b90800001108a308
babb90801108802b
000bbaabb80b801b
a80b801b80b80000
bb8080bbb80b8008
08080088308308aa
8020808080801108
08abb80000108b80
8aba908308008080
aa80bb8089108080
ba308319bbb80bba
90808800008a808a
b980c80108aa8019
aaaaa93089808080
8011b9080808aaaa
000000080bb808ba
2080010801108aa8
00880cb80a908008
0830801083198010
0800880808080001
880080b800011083
8010808802b80b90
0808a8008319a80b
1980b80b801001b8
88008008bbb80080
08a9308b80bb8010
011bbb8008bb8012
3080808000108aa8
0c80108080808089
b801088080b80b98
022a90808080808a
0008808008808088
080bbba80bbb9080
0208319b9080b802
080ba8001bb80808
308abbaa801b80b9
80bb90808010a908
abb80b80bb808a30
308020880111b80b
80b8008080800001
808800808080108b
9108088020808800
8080b808080108ab
0890801b80808020
80808308aaa80011
08308abb90800108
80bb801b91080808
0808ab8008308800
011080001080bbb8
008908080baaa800
0808080bbbb80bb8
bb80baaabbb80880
0b800080baabb808
908080b80b9119b8
08020800880208ab
8011bb808aabb908
80bbb80100800000
80080112a9080080
80831980080b80bb
a308080000800108
0001080ba308319b
800801bb800011b8
10108b8008ab8010
1b80800880088080
80bbb80208080802
00080bb801000080
0108b80a90800000
bbbb800802198000
080088008080bb80
108020808aa80808
bb80088020880001
11080108aa800108
0108801108808080
bb8008308aaa8000
b80baab801108308
8a9aa80808080832
0bb800808abb9080
1080801012080208
0008080b80b80800
308008b800000800
0108000000008208
bb9080809b80b808
8a8080b808a3180b
801b808b80110800
9080b80b8011980b
080108083080808b
8a8080bb80bb9080
080108089aa98000
08b808008bbbaab8
bb90802080b80b80
802208bbb801ba80
0001080bbbb91080
0080b80080800000
0808008800100801
8010080808308011
0b8008bb80bb80bb
b80b8001080b80b8
01008322b8011980
a8080bba80808308
108080bb8080bbbb
8bbbbb8010808080
bb908aa803080800
b908011b8008bb80
ab8000010832080b
108008b8008b8008
0a80a80b80080801
ab80108a90801bb8
1000001b8010808a
8b801bb80b808080
10890808b80bb800
abbb908011bbab80
20800808a9802089
ab80bb808019b801
8080801b8011b80b
a308ab80b8000008
80b80b808088008b
ba90801088000010
b8008baaa8011bbb
08ba30832180108b
0108801108bb8001
0893080bbb800000
baabbaaaaaaabb80
b80880208bb808ab
b808b98080bba801
0808aabb91180b80
8b80808008b80012
8083088008b80010
0088080001b80080
01108ab80108b808
bb80000108008088
ba98080808011108
08080bb908011208
b801b8020808b808
802208008b80b80b
abb80108310b8010
8008bbb801b8008a
0208308308080808
bba801b80ba31808
1008800880808011
800011b809080880
010880baab800880
80b8089880888008
08021bbba8080080
0010800001083083
b912bb8010800808
080b80bbaaab9108
1080880219808b91
0800801008800000
1b80893089083080
80ba30808080b801
308020830808a800
83080802bbb808b9
808a800880b80120
b80ba80b80108bbb
1808aba80bbba80b
908bb8080080bb80
0208aaa308abb80b
0b80800008a30808
88008bbb801108b8
880b800000108010
80b90802108a9808
00108bb80b80bbbb
00020832b80b9080
08012080b8000bb8
1b908008a8012bb8
0000108bb9108801
aaab808aab801088
aabab990832b9108
080b80208bbb801b
00801b8000080ba8
0801ba3080101108
08008aaaaa80b801
0801108b80bb8011
08308011b8020800
3088001080830808
90808008a8108308
808808083080080b
9808008083080208
80108b808b908011
1080110830808010
01b80bb800108801
80998080b8011088
00b8000000108080
0088008000108b80
80b808980b80b908
80ba80b800810831
0020831980ba80bb
8020880bb808a800
12b9108aab80b808
8080180110832b80
010880ba80bba990
80bb8080011bb908
8808080080bb8010
0ba32b80bbb80110
008ab80bb808bab8
01bb8080ba808088
080bb91089080800
08080bbb80110832
9120880bb808bb80
aba801088080b808
b80008080b90808a
a800801bb9080001
8808308080008089
08ba9b80b9080000
80ba990800880083
893080080802080b
1980bbb808080180
801008080101bb80
0ba30801b8080a90
0108aa80083219b8
b80880b80b9108b8
a8080b9108080112
808800832080b980
808080808bbbb910
8308308ab80bbc90
a308008080b80080
1108808308b8008b
aabba80890801800
088008abbb908008
bb90808010808802
80080808080bbaaa
8308010802088010
0a80808308080800
8bbb800880001088
080bbb80b8020800
2b8008080b808080
8008080830808080
0832083180bba990
b80808008a908083
00008083219b8080
80111080108b8088
800000080008008a
b80bba308aabb800
1b8019bb80808011
80808bbabc80b801
08010880c80bb908
bbaaaa9308020808
080808001080880b
80080111b8080001
8008aa8008080800
80bb8080baaa8080
1108080219b80110
0108308098010080
08802080b80b8000
088008980880bba3
088008001bbb8000
01108308988a8083
108008800008b908
8080080808308010
b8008bb800010830
080baab801080808
08008080110832b8
1b80880000011bb8
8008000008000000
808088011080b80b
b8012b800000880b
8020831108010832
080880b8080b8020
8008babb80bb80b8
0808088020808308
802b908010808ba9
19b808080008a800
8080bbb80b930893
b800000180bb8080
0b80bbb80b801080
0080080b80108008
08808319ba80b808
a980880b802080a8
020808bbbb8008aa
0880080801080808
0108bb808980b808
0808088088010000
83180108bb800000
0801b802b80b8080
b80088020808bb91
bb80088008080108
a801083108011c91
108308098008a880
8908308080110800
0800808319bbb800
0010808008010808
101080880011b800
80bb802080802080
b8080832bb80bbbb
008a908008b8080b
a3080bbb80208308
08b80bb80c80baab
8080bbbb80810808
80208ab9808308b9
80ba831808ab980b
20801008bb80b800
0809080108bb9908
0009801108b80801
