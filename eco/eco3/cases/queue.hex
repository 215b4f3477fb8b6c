5453414300000229
53a2e818db7f5765
b2d7b0a82a77050d
326a35956315d591
c913ddde71d113de
b7e938394c3ff358
0ade819e77901a64
1b3f22bb820e15e1
0f372f7f87a3dea8
594be892ae515c12
35dd3ad9acb8e271
2dab3df53e95ad93
964fb5c3b0406844
12bf93db5a2ca9cb
0dcc73131f68746a
42a51dfbef22b5e0
355406604420c8e9
b83dcfcca748f4ba
69a4c3022a18e988
30265b85ed2c4700
c43dbc109bbd18ce
25be351ced1d5219
215cc360243e5803
d1258f4a902b792b
0710000000000000
09c7811572a5650c
72035cfd50eb2109
9e74580eedcdb28f
530ac5659eaea823
55fc524a72feb031
e25288b3b8b81096
355b4dbe78e22d16
05366339f81206e4
054ce91d37e5b81f
64d2d70c7287fa51
4d4984d8a431a1f1
66ff22feffa41be0
538d3e2577b1f6ee
325943a236b25854
1e14f6f427108639
ae3cf94a6dbe602f
75994afbebbae1b5
82c1c40bbc91a2b5
e0969aaabad95506
15c5e1b6f9b64ce9
a54705364b58f28d
8ee150dfbc7a4f8d
0042b09f0100c700
003dcb6e0b56a72c
7c96224e1f40d270
0e8cdbe4d7552d3b
1b878194e94611a4
d8df1a89e66f124e
1355a93dbd5982e8
ba99aef63737edae
53c4a3457b6b9ce8
84de7f888a001367
8a573567c130950d
c48f34585cdd9e44
2750e71def1a6684
c9513442eea163d0
59b3fea2245cc537
a386a5e23ddff956
0e4383f33fea28d2
20516f920aeab8e0
f7833cc8de76c8bf
cf96396cd3d4b688
0cacc246b0630200
c30000a0a97eda61
59e74fc90f8ee913
f605aad360d81c4f
0dedb11f14cb1b23
9de9c63ee7c7c7d3
16cb8504bedc25a5
30c0b70287362255
70d2cf06bd9d18a0
a9686f97e9f44ebc
77c3e37c1dbc77dc
c482a2357a9130af
451dd27ea9aa84df
fb6ac2d1645b6a94
b41d70e2ec9444f0
8a42032392615f93
61c34f40316a7716
6be757a3b0733392
a6cec4ef82dba319
5af87186281fc73a
9dbee105ac56097f
d1d5c5c425b4c0f0
23d17959380aad8f
0c9d851493427fdc
d2051e8372e55250
062fa5ee1c9729e4
0002b03b0001c500
00677aa5e84b750a
a8a397ad436c7bc5
cdf2ec839dd6ffff
cce1ece46c8cb0dc
884b65b9e09d5c68
61d5009666a56a1f
b16fc3d0b9415fff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
0000b0110100c300
000001e0200002e0
21051e3b4effffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
de182957084844b3
7b89b0d07893b76a
abe9bb233afb26fd
8dfb1595e07fc320
8adbb7270a3cae02
d6854616e4e96fce
f54d915aa45b7d2a
326616290e01bcba
275d7b73f266f89c
3a9d1765abb36deb
1ceb69e9a02d413e
4be99e23c4b10628
8f950df3173d3bb8
7ec9bc772569caf9
fabbdb8884e88a71
b07c463a5909bca4
997c055fd23a8f90
7a02cd03aa829e30
66b67eefaa046ffb
3919a5282581f464
1d08fa6f79d40c5a
073fe1c1937601c8
38d3ebd669fa0914
0002b04f0002c500
00f3f0e527783df6
f66c48ad6bba9777
296b6c092aade550
37a6d41d23fb5f8d
cb1e5739cd5b5922
0ba2a75bde12c474
1a4ad1aac66eaad0
98fbbffb324bb4f1
1fe7b84f8c90a681
c36e64ffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
0002b03b0001c500
006746a5e84b750a
a8a397ad436c7bc5
cdf2ec839dd6ffff
cce1ece46c8cb0dc
884b65b9e09d5c68
61d5009666a56a1f
b16fc3d0b9415fff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
004eb01d0400c100
05dc3865aa1fad1d
5adae5ac1b1e5f13
70796cfd10cefc3c
644eb0240400c301
0574fb69dee1194c
4fa7a07cce93e05e
861024e658fd57d4
674973b06bf9ade2
4eb02b0400c10205
0df26d12a4867b44
735b4c800862a99c
a8dccea1fa95f96e
75e1b30b8b58e1ce
9351ace294234eb0
320400c30305a6ea
714667f2aa394016
1c337de4f4b13f94
b6eaf8d41e74a250
b7b7c2033c122040
b2cf437f41c7ae1c
5fbedb4eb0390400
c104053fe1757a2a
0000b0110100c300
00003de0200002e0
21051e3b4effffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
004eb01d0400c100
05dc0465aa1fad1d
5adae5ac1b1e5f13
70796cfd10cefc3c
644eb0240400c301
0574fb69dee1194c
4fa7a07cce93e05e
861024e658fd57d4
674973b06bf9ade2
4eb02b0400c10205
0df26d12a4867b44
735b4c800862a99c
a8dccea1fa95f96e
75e1b30b8b58e1ce
9351ace294234eb0
320400c30305a6ea
714667f2aa394016
1c337de4f4b13f94
b6eaf8d41e74a250
b7b7c2033c122040
b2cf437f41c7ae1c
5fbedb4eb0390400
c104053fe1757a2a
51d99d65eabb86fa
4b27d036383ba296
22bd10e814d62961
9f91bd7e8913ee9b
34987d54d032d29f
4040c8a6cdaf3f65
8df35f0891c4ac02
d199ceedd8e51e24
3014f0228b44a399
b6c469523e4d9905
68ee4ab0450300c9
000003868eaa6c0b
a223fbfbceb3e7e0
c9bc489b271e4120
6451e9f5b044fe68
7df94893c9ddce11
2be8bc7da0790faf
13ef06b5ae074993
e3f8d6bb3850ef29
f84affffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
2f5fd82e0cd1ece5
f2663fc7d74c9f33
f512437bcebeba62
f9ae9756ad2fda6e
0fdf1d223bc383cc
142760e2fae17156
4eb0400400c30505
d7d979aeedcb0723
d98cbc9867e78add
6e04877cf2506882
fa2dbe0e3059f29a
3a1e020cdb3ef87c
c89d2fc44bac45c9
999adf8af4392056
591401ffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
0002b18d0002c500
00f3f0e527783df6
f66c48ad6bba9777
296b6c092aade550
37a6d41d23fb5f8d
cb1e5739cd5b5922
0ba2a75bde12c474
1a4ad1aac66eaad0
98fbbffb324bb4f1
1fe7b84f8c90a67c
c60cdd5177b1e085
a0b3acda562ddd09
3cf07f6ec40fb573
25270cbe1a6f9d1a
6183e526efef63c0
f37ef62f9141f512
5b5e0c0c8f9ed92d
13b44a1f314eb515
12ddb473fc25c63d
4b84a74131026b04
2d1c5d6e4c509935
22686b0987876684
12f444d057aa8116
e09bb6aaecc8b6f7
ea026a2cb37d6ca3
8b1a6616d6702980
9aa08dd4b8d50b61
ea9d1b007beb4e03
c9e82cdd7c7ecb91
84a234dcd4637521
e0b78618d700dc37
a061cfdc97c4ac3f
04a79a1a5fa92d15
46d8ccf33ab8c37f
1d1227346c836daf
3cc0c9d5f6aa48c4
d215ac7b14580b48
099426f5c0c58ab1
898a69c02fb435e2
f590028451f599a9
6a0c5b9753e2dc41
05af3b781ee443d0
5cf64353d8edade8
02ab718160fd1708
06639f07d49f1819
720002140d6b65f4
ce2ead861f844cd9
9de80e64db1a3bf7
dcf26e634fe838e8
885f746343e7823a
88ffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
0042b09f0100c700
003df76e0b56a72c
7c96224e1f40d270
0e8cdbe4d7552d3b
1b878194e94611a4
d8df1a89e66f124e
1355a93dbd5982e8
ba99aef63737edae
53c4a3457b6b9ce8
84de7f888a001367
8a573567c130950d
c48f34585cdd9e44
2750e71def1a6684
c9513442eea163d0
59b3fea2245cc537
a386a5e23ddff956
0e4383f33fea28d2
20516f920aeab8e0
f7833cc8de76c8bf
cf96396cd3d4b688
0cacc246b0630200
c30000a0a97eda61
59e74fc90f8ee913
0002b04f0002c500
00f3cce527783df6
f66c48ad6bba9777
296b6c092aade550
37a6d41d23fb5f8d
cb1e5739cd5b5922
0ba2a75bde12c474
1a4ad1aac66eaad0
98fbbffb324bb4f1
1fe7b84f8c90a681
c36e64ffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
70d07de1af383617
a5478c4adb69d6f3
06bc70c5f08f8d89
279bc1b967034ddf
c70d2aaba69ed4d7
5577dbbb82322baf
67fb1624b60e2681
43f3a5bf6f7ce8c3
587b607fc2445ec7
c4e6a9f33228c23a
ce45f1c92d6718a6
6be533488e3db2f2
bbd077d31b60addf
8b4a4e6b0682738b
d2535a2c6dd439f0
3629c5ccdc7f8164
87c5c721c82b9818
415b239b147a169b
0ddda8c48e8b6356
3e77b2c4717a2e0f
5512a9e1e2ddf669
7fd37ef975468461
149b3309a7c66dd0
0073b006010077ab
637773b006010173
6a7ec073b0060102
7e29581973b00601
037ae845ae73b006
010464af15ab73b0
060105606e081c73
b00601066d2d2ec5
73b006010769ec33
7273b006010851a3
8ecf73b006010955
62937873b006010a
5821b5a173b00601
0b5ce0a81673b006
010c42a7f81373b0
06010d4666e5a473
b006010e4b25c37d
73b006010f4fe4de
ca73b00601103bba
b80773b00601113f
7ba5b073b0060112
3238836973b00601
1336f99edeffffff
0073b006011428be
cedb73b00601152c
7fd36c73b0060116
213cf5b573b00601
1725fde80273b006
01181db255bf73b0
0601191973480873
b006011a14306ed1
73b006011b10f173
6673b006011c0eb6
236373b006011d0a
773ed473b006011e
0734180d73b00601
1f03f505ba7eb403
0200c300005a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5a5a
5a5a5a5a5a5a5aef
59c0b7ffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
ffffffffffffffff
0f00000000000000
0000000000cc3d71
000000000008828f
000000000008828f
0e00000000000000
034630b8a0000000
0b00000000080000
1700000000000004
0a00000000080000
0c00000000000000
0880080100000006
08800c0100000096
0880400180000000
0880440100000000
08804801e0000020
08804c0100020001
0880500180000021
0880540100000000
08805801c0000011
08805c0100420000
0880600180000012
0880640100000000
0880680180010000
08806c0100000000
08807001e0010020
0880740100020001
08807801c0010011
08807c0100420000
0880800180020000
0880840100000000
08808801e0020020
08808c0100020001
08809001c0020011
0880940100420000
0880980180030000
08809c0100000000
0880a001e0030020
0880a40100020001
0880a801c0030011
0880ac0100420000
0880b00180040021
0880b40100000000
0880b80180050021
0880bc0100000000
0880100000000001
0d00ff8000000000
1600000000000001
0600000000000001
350cac0000000000
0150195900000001
0600000000000001
31088c0000010000
0210111300000018
000009a7f4e8fe72
0600000000000001
3b08dc0000020000
02b011b300000018
000009a7f4e8fe77
0600000000000001
3c008c0000030000
01c401110000002f
0600000000000001
35082c0000040000
0250105300000018
000009a7f4e8fe81
0600000000000001
3a0c540000050000
01a018a100000001
0600000000000001
3b0ddc0000060000
01b01bb100000046
0600000000000001
37083c0000070000
0270107300000018
000009a7f4e8fe8c
0600000000000001
3208940000080000
0220112300000018
000009a7f4e8fe96
0600000000000001
3f08fc0000090000
02f011f300000018
000009a7f4e8fe9b
0600000000000001
320b1400000a0000
0120162100000001
0600000000000001
3608b400000b0000
0260116300000018
000009a7f4e8fe91
0600000000000002
30008c00000c0000
50008934201001fc
010401110000002f
0600000000000001
36083400000d0000
0260106300000018
000009a7f4e8fead
0600000000000001
3408a400000e0000
0240114300000018
000009a7f4e8feb7
0600000000000001
360a3400000f0000
0160146100000001
0600000000000001
340d240000100000
01401a4100000046
0600000000000001
3008840000110000
0200110300000018
000009a7f4e8fec3
0600000000000001
310e0c0000120000
01101c1100000046
0600000000000002
31008c0000130000
51008974201001fc
011401110000002f
0600000000000001
3601040000140000
016402010000005d
0600000000000001
3d00040000150000
01d4000100000074
0600000000000001
3e0a740000160000
01e014e100000001
0600000000000001
330a1c0000170000
0130143100000001
0600000000000001
3508ac0000180000
0250115300000018
000009a7f4e8fef1
0600000000000001
3d0bec0000190000
01d017d900000001
0600000000000001
3f0d7c00001a0000
01f01af100000046
01d4000110000074
0600000000000001
3a0ad400001b0000
01a015a100000001
0600000000000001
34082400001c0000
0240104300000018
000009a7f4e8ff10
015011511000008b
0600000000000002
31000400001d0000
51000150001000fc
0114000100000074
0600000000000001
300c0400001e0000
0100180100000001
0600000000000001
3d086c00001f0000
02d010d300000018
000009a7f4e8ff1e
0600000000000001
330a9c0000200000
0130153100000001
0600000000000001
33089c0000210000
0230113300000018
000009a7f4e8ff27
016011611000008b
012011211000008b
01b011b11000008b
0600000000000001
3f087c0000220000
02f010f300000018
000009a7f4e97e1b
0d01ff8000000000
016010611000008b
0600000000000002
3300040000230000
530001b0001000fc
0134000100000074
0600000000000002
3000040000240000
50000100001000fc
0104000100000074
0104000100000074
014010411000008b
0600000000000001
32010c0000250000
01240211000000a2
0600000000000001
33081c0000260000
0230103300000018
000009a7f4e97e3e
0600000000000001
3a08540000270000
02a010a300000018
000009a7f4e97e3d
012011212000008b
0600000000000001
3d0a6c0000280000
01d014d900000001
016010612000008b
01a010a11000008b
0600000000000001
330b9c0000290000
0130173100000001
0600000000000001
350aac00002a0000
0150155900000001
011011111000008b
0600000000000001
3e0c7400002b0000
01e018e100000001
0600000000000001
3b0cdc00002c0000
01b019b100000001
0600000000000001
39084c00002d0000
0290109300000018
000009a7f4e97e79
017010711000008b
0600000000000001
3f0bfc00002e0000
01f017f100000001
0600000000000002
33010400002f0000
530101c02000117c
013402010000005d
0600000000000001
3d08ec0000300000
02d011d300000018
000009a7f4e97e94
0600000000000001
3b085c0000310000
02b010b300000018
000009a7f4e97e90
013010311000008b
010011011000008b
0600000000000001
370fbc0000320000
01701f7100000046
0600000000000001
3201040000330000
0500800000000000
5201009020001000
fffffffffffff003
01240201000000b9
0134000110000074
013011311000008b
0600000000000001
3f0c7c0000340000
01f018f100000001
01a015a110000001
0600000000000001
31080c0000350000
0210101300000018
000009a7f4e97ec6
0600000000000001
3008040000360000
0200100300000018
000009a7f4e97ecc
01d010d11000008b
0600000000000001
3c0be40000370000
01c017c100000001
01f010f11000008b
0600000000000001
3208140000380000
0220102300000018
000009a7f4e97ee2
0600000000000001
3808440000390000
0280108300000018
000009a7f4e97ee9
01d011d11000008b
013402011000005d
01f010f12000008b
0600000000000001
3f010400003a0000
01f402010000005d
0600000000000001
33009400003b0000
01340121000000d0
0600000000000001
330c9c00003c0000
0130193100000001
013011312000008b
011011112000008b
010010011000008b
014010412000008b
01d014d910000001
0600000000000001
390ccc00003d0000
0190199900000001
0600000000000001
3c0c6400003e0000
01c018c100000001
0600000000000001
38000400003f0000
0184000100000074
0600000000000001
350e2c0000400000
01501c5100000046
0600000000000001
3a08d40000410000
02a011a300000018
000009a7f4e9fe13
0600000000000001
39010c0000420000
01940211000000a2
0600000000000001
3200940000430000
01240121000000d0
012010211000008b
0500800000000000
5000000000100000
fffffffffffff003
01040001100000e7
0600000000000001
360ab40000440000
0160156100000001
011011113000008b
015010511000008b
019010911000008b
0600000000000001
3100940000450000
01140121000000fe
011011114000008b
0600000000000002
32008c0000460000
520089a4201001fc
012401110000002f
01b010b11000008b
0600000000000001
3e08f40000470000
02e011e300000018
000009a7f4e9fe56
0600000000000001
3b0adc0000480000
01b015b100000001
0600000000000002
33008c0000490000
530089d4201001fc
013401110000002f
0114011110000115
010010012000008b
0600000000000001
3f0f7c00004a0000
01f01ef100000046
013010312000008b
0600000000000002
30010400004b0000
500101102000117c
010402010000005d
011010111000008b
01b011b12000008b
0600000000000001
360c3400004c0000
0160186100000001
0600000000000001
310b0c00004d0000
0110161900000001
0600000000000002
35010c00004e0000
550109f02000217c
01540211000000a2
0600000000000001
32000400004f0000
0500800000000000
5200008000100000
fffffffffffff003
01240001000000e7
0600000000000001
320c140000500000
0120182100000001
0600000000000001
3a08d20130410000
01a011a13000008b
0114000110000074
016010613000008b
0600000000000001
380cc40000510000
0180198100000001
0600000000000001
3d0aec0000520000
01d015d900000001
010010013000008b
011401211000012c
01a010a12000008b
0160146110000001
01d010d12000008b
013011313000008b
01d014d920000001
014010413000008b
01b011b13000008b
011010112000008b
012011213000008b
0160186110000001
01b011b14000008b
01a010a13000008b
016010614000008b
019010912000008b
014010414000008b
011010113000008b
0600000000000001
3f00940000530000
01f40121000000fe
01b011b15000008b
016010615000008b
0600000000000001
3c08e40000540000
02c011c300000018
000009a7f4ea7e10
018010811000008b
0600000000000001
3c08640000550000
02c010c300000018
000009a7f4ea7e1b
0600000000000001
390b4c0000560000
0190169900000001
01f010f13000008b
01e011e11000008b
0600000000000001
3401040000570000
014402010000005d
012010212000008b
014011411000008b
0134000120000074
0600000000000001
380c440000580000
0180188100000001
0180188100000001
01c010c11000008b
01d011d12000008b
0260106360000018
000009a7f4ea7e5f
0600000000000001
31010c0000590000
01140211000000a2
01c010c12000008b
0600000000000001
3e009400005a0000
01e40121000000fe
011010114000008b
0120162110000001
01a011a14000008b
0600000000000001
3a010400005b0000
01a402010000005d
014011412000008b
01b010b12000008b
0600000000000001
3d0b6c00005c0000
01d016d900000001
017010712000008b
0180188110000001
0600000000000002
34010c00005d0000
540109e02000217c
01440211000000a2
011011115000008b
014010415000008b
0600000000000001
3e087400005e0000
02e010e300000018
000009a7f4ea7ebc
02b011b360000018
000009a7f4ea7ebb
0600000000000001
340aa400005f0000
0140154100000001
01a010a14000008b
01e018e110000001
01e010e11000008b
01f018f110000001
013010313000008b
015010512000008b
0600000000000001
3908cc0000600000
0290119300000018
000009a7f4ea7ee6
013011314000008b
0600000000000001
3a0fd40000610000
01a01fa100000046
0130143110000001
0600000000000002
3000940000620000
50009144e040007c
0500800000000000
50009244e0400002
fffffffffffff003
0500800000000000
50009244e0400002
fffffffffffff003
01040121000000fe
0600000000000001
36008c0000630000
016401110000002f
01c011c11000008b
0600000000000001
340b240000640000
0140164100000001
0600000000000001
300b840000650000
0100170100000001
010010014000008b
0100180110000001
01a011a15000008b
01c011c12000008b
0600000000000001
30010c0000660000
0104021100000143
0600000000000001
360bb40000670000
0160176100000001
01a011a16000008b
010011012000008b
01a011a17000008b
0600000000000001
3e0af40000680000
01e015e100000001
0600000000000001
390c4c0000690000
0190189900000001
0130193110000001
0150155910000001
0600000000000001
310a0c00006a0000
0110141900000001
01b011b17000008b
019010913000008b
012011214000008b
013010314000008b
01e010e12000008b
0600000000000001
3c010400006b0000
01c402010000005d
0104000120000074
0134011110000115
0600000000000001
3f008c00006c0000
01f401110000002f
0600000000000001
3e0b7400006d0000
01e016e100000001
0600000000000001
350c2c00006e0000
0150185900000001
010402011000005d
01e010e13000008b
01a010a15000008b
01b011b18000008b
0600000000000001
380bc400006f0000
0180178100000001
0600000000000001
320a140000700000
0120142100000001
014011413000008b
014011414000008b
01140211100000a2
015011512000008b
0600000000000001
350f2c0000710000
01501e5100000046
0114000120000074
017010713000008b
013010315000008b
012010213000008b
016011612000008b
0240104360000018
000009a7f4eafecb
0600000000000001
3708bc0000720000
0270117300000018
000009a7f4eafed6
0160146120000001
019011911000008b
0600000000000001
390f4c0000730000
01901e9100000046
010010015000008b
0160186120000001
016011613000008b
0600000000000001
300a040000740000
0100140100000001
0600000000000001
3f0a7c0000750000
01f014f100000001
0600000000000001
3e0c7202502b0000
01e018e150000001
0600000000000001
320b940000760000
0120172100000001
0100140110000001
0120172110000001
0600000000000001
3c0a640000770000
01c014c100000001
01e010e14000008b
014011415000008b
0160176110000001
0600000000000001
3e0d740000780000
01e01ae100000046
0600000000000001
3f00040000790000
01f4000100000074
01e010e15000008b
01b010b13000008b
01d010d13000008b
010002111000015a
0190169910000001
016010617000008b
01b011b19000008b
0124011110000115
0600000000000001
340a2400007a0000
0140144100000001
01f011f11000008b
015011513000008b
0600000000000001
3a0e5400007b0000
01a01ca100000046
0600000000000001
3808c400007c0000
0280118300000018
000009a7f4eb7e54
01b010b14000008b
01e016e110000001
02e010e360000018
000009a7f4eb7e60
01e011e12000008b
014010417000008b
01c010c13000008b
0600000000000001
3b0bdc00007d0000
01b017b100000001
0600000000000001
300a8400007e0000
0100150100000001
0600000000000001
310c0c00007f0000
0110181900000001
0230103360000018
000009a7f4eb7e8b
016011614000008b
0600000000000002
3101040000800000
510101602000117c
011402010000005d
01b010b15000008b
0600000000000001
35008c0000810000
015401110000002f
01d010d14000008b
0600000000000001
3d0c6c0000820000
01d018d900000001
01f401211000012c
01f010f14000008b
01b019b110000001
01c010c14000008b
0600000000000001
3b0edc0000830000
01b01db100000046
012011215000008b
0600000000000001
500109202000217c
0100021120000171
0500800000000000
530088d420100000
fffffffffffff003
0134011120000188
0600000000000001
3c00940000840000
01c40121000000fe
015010513000008b
015011514000008b
017010714000008b
0600000000000001
3f0dfc0000850000
01f01bf100000046
014010418000008b
0200100360000018
000009a7f4eb7eff
014010419000008b
017010715000008b
0d00ff8000000000
016010618000008b
0600000000000001
520101902000117c
012402011000005d
0220112360000018
000009a7f4eb7f1a
01e011e13000008b
012011217000008b
018011811000008b
02b010b360000018
000009a7f4ebfe0a
013401211000012c
01d4000120000074
01c011c13000008b
0184000110000074
01e018e160000001
01f010f15000008b
019011912000008b
01d011d13000008b
0600000000000001
3b00940000860000
01b40121000000fe
0600000000000001
390acc0000870000
0190159900000001
0210111360000018
000009a7f4ebfe43
01e011e14000008b
015010514000008b
013011315000008b
019011913000008b
01b011b1a000008b
02a011a380000018
000009a7f4ebfe63
02a010a360000018
000009a7f4ebfe6a
01e011e15000008b
015011515000008b
013010317000008b
01c017c110000001
015010515000008b
01d011d14000008b
0600000000000001
390bcc0000880000
0190179900000001
01f018f120000001
017011711000008b
0600000000000001
360cb40000890000
0160196100000001
0140164110000001
011010115000008b
0600000000000001
3b0b5c00008a0000
01b016b100000001
019402111000019f
0600000000000001
3d0cec00008b0000
01d019d900000001
01c402011000005d
0250115360000018
000009a7f4ebfec1
019010914000008b
0210101360000018
000009a7f4ebfecf
0600000000000001
310b8c00008c0000
0110171900000001
0600000000000001
350bac00008d0000
0150175900000001
0180198110000001
019011914000008b
0600000000000001
360b3400008e0000
0160166100000001
017011712000008b
015011517000008b
010011013000008b
018011812000008b
016010619000008b
01140211200000a2
0104011110000115
018011813000008b
01a011a19000008b
01e010e17000008b
01b011b1b000008b
01a010a17000008b
0600000000000001
36009400008f0000
01640121000000fe
011011117000008b
01401041a000008b
0134011130000115
01a010a18000008b
01b010b17000008b
0500800000000000
50009244e0400002
fffffffffffff003
010401211000012c
019010915000008b
01f011f12000008b
0130153110000001
0270107360000018
000009a7f4ec7e45
010010017000008b
017010717000008b
0600000000000001
350b2c0000900000
0150165900000001
018010812000008b
01d010d15000008b
0600000000000001
370b3c0000910000
0170167100000001
01c010c15000008b
010011014000008b
0134000130000074
0110141910000001
017010718000008b
0600000000000001
39008c0000920000
019401110000002f
01f011f13000008b
010011015000008b
01d016d910000001
011011118000008b
018010813000008b
02d010d360000018
000009a7f4ec7ea0
0600000000000001
3c0d640000930000
01c01ac100000046
01b017b110000001
01d015d910000001
02b011b3c0000018
000009a7f4ec7eb9
0600000000000001
33010c0000940000
01340211000000a2
01901e9110000046
0130193120000001
0600000000000001
52000180001000fc
0124000110000074
01140121200000fe
016011615000008b
1600000000000002
0d02808000000000
019011915000008b
0140164120000001
0600000000000001
3d01040000950000
01d402010000005d
0500800000000000
5201009020001000
fffffffffffff003
01240201200000b9
01701f7110000046
0290119360000018
000009a7f4ec7f00
012011218000008b
01d018d910000001
01d018d910000001
019011917000008b
02f010f360000018
000009a7f4ec7f16
0290109360000018
000009a7f4ec7f17
02e011e360000018
000009a7f4ec7f23
012011219000008b
0600000000000001
3d08ea0560300000
01d011d16000008b
0160166110000001
01d010d17000008b
019010917000008b
01f010f17000008b
0600000000000001
3008820680110000
0200110380000018
000009a7f4ecfe21
01f017f110000001
0600000000000001
3901040000960000
019402010000005d
013401114000002f
01340121200000fe
0600000000000001
3d010c0000970000
01d40211000000a2
01d010d18000008b
02c010c360000018
000009a7f4ecfe43
019010918000008b
01e018e170000001
0130193130000001
0130143120000001
01b010b18000008b
01e018e180000001
011401112000002f
0500800000000000
50009244e0400002
fffffffffffff003
0500800000000000
50009244e0400002
fffffffffffff003
01040121200000fe
0190179910000001
018010814000008b
01b010b19000008b
019010919000008b
011011119000008b
01201121a000008b
0104000130000074
0600000000000001
320a940000980000
0120152100000001
01e010e18000008b
0250105360000018
000009a7f4ecfea6
01a011a1a000008b
01f010f18000008b
0130143130000001
0150195910000001
0150195910000001
01e011e17000008b
0600000000000001
340e240000990000
01401c4100000046
0600000000000001
6608b4037ffffcce
0260116360000018
000009a7f4ecfed2
015011518000008b
01f011f14000008b
013010318000008b
01a018a110000001
01240211100000a2
0104021130000143
0104021130000143
0100170110000001
0600000000000001
34009400009a0000
01440121000000fe
01a010a19000008b
016011617000008b
0600000000000001
3b008c00009b0000
01b401110000002f
010010018000008b
012401112000002f
01b011b1d000008b
0600000000000001
3a0cd400009c0000
01a019a100000001
0600000000000001
38009400009d0000
01840121000000d0
0600000000000001
3b010c00009e0000
01b40211000000a2
010402012000005d
0160196110000001
01240211200000a2
01e011e18000008b
01c011c14000008b
01240211300000a2
010011019000008b
0600000000000001
3d0e6c00009f0000
01d01cd100000046
018010815000008b
019011918000008b
015010517000008b
015010518000008b
0600000000000001
3a0bd40000a00000
01a017a100000001
0600000000000001
380ac40000a10000
0180158100000001
0600000000000001
370c3c0000a20000
0170187100000001
0600000000000001
330e1c0000a30000
01301c3100000046
0180198120000001
015011519000008b
016011618000008b
01b011b1e000008b
01e010e19000008b
01c011c15000008b
0150155920000001
01601061a000008b
02d011d370000018
000009a7f4ed7e92
012010214000008b
01401041b000008b
0134011150000115
01001101a000008b
016011619000008b
012010215000008b
01601161a000008b
0600000000000001
3e008c0000a40000
01e401110000002f
0600000000000001
3e0cf40000a50000
01e019e100000001
01b010b1a000008b
01e01ae110000046
0600000000000001
3a0ed40000a60000
01a01da100000046
010401112000002f
0150165910000001
01201121b000008b
0134000140000074
01f01ef110000046
019402011000005d
0124011130000115
0160156110000001
01e014e110000001
01e011e19000008b
0600000000000001
300b040000a70000
0100160100000001
02401043c0000018
000009a7f4ed7f15
01f011f15000008b
0280108360000018
000009a7f4ed7f20
01f010f19000008b
01a015a120000001
01b011b1f000008b
01c018c110000001
0160146130000001
01d017d910000001
010002114000015a
01e010e1a000008b
01e011e1a000008b
01c017c120000001
0100021150000171
015010519000008b
0110141920000001
01401041d000008b
01601161b000008b
0600000000000001
340ba40000a80000
0140174100000001
010010019000008b
01401041e000008b
0150195920000001
0100170120000001
01e011e1b000008b
0160196120000001
0130193140000001
01b011b10000008b
02e011e3c0000018
000009a7f4edfe81
010402013000005d
01a011a1b000008b
0114011130000115
0180188120000001
0130173110000001
013010319000008b
01c010c17000008b
01d010d19000008b
0600000000000001
310c8c0000a90000
0110191900000001
013402111000019f
01d010d1a000008b
0130193150000001
01d011d18000008b
01b010b1b000008b
0500800000000000
5200008000100000
fffffffffffff003
01240001200000e7
012401211000012c
017011713000008b
017010719000008b
01a011a1c000008b
01d019d910000001
02201123c0000018
000009a7f4edfef9
0600000000000001
31080a07d0350000
01101011d000008b
01e4011110000115
01501051a000008b
0130193160000001
0124000130000074
02b010b3c0000018
000009a7f4edff1a
011401213000012c
0600000000000001
3d0eec0000aa0000
01d01dd100000046
0240114360000018
000009a7f4edff28
0600000000000001
380a440000ab0000
0180148100000001
01f010f1a000008b
0190199910000001
01e011e1d000008b
01101111a000008b
0134000150000074
01f010f1b000008b
013401213000012c
0600000000000001
310a8c0000ac0000
0110151900000001
01e011e1e000008b
01a010a1a000008b
01e019e110000001
01101011e000008b
01f018f130000001
02601163c0000018
000009a7f4ee7e4e
01940201200000b9
0110171910000001
0104011130000115
01b01db110000046
01901091a000008b
01f4000110000074
02f010f3c0000018
000009a7f4ee7e72
01d011d19000008b
0600000000000001
31088a0b10010000
011011111000008b
01301031a000008b
01240121200000fe
01101011f000008b
0220102360000018
000009a7f4ee7e94
011402011000005d
01301031b000008b
01b016b110000001
01601061b000008b
01201121d000008b
018010817000008b
0600000000000001
370f3c0000ad0000
01701e7100000046
01e014e120000001
012401114000002f
017011714000008b
02301033c0000018
000009a7f4ee7ed0
01a010a1b000008b
01d010d1b000008b
0600000000000001
350eac0000ae0000
01501d5100000046
01d011d1a000008b
0180198130000001
011010110000008b
01301031d000008b
0600000000000001
3a00940000af0000
01a40121000000fe
0160196130000001
0110191910000001
01601161d000008b
0600000000000001
3a0f540000b00000
01a01ea100000046
011010111000008b
0130173120000001
01340211200000a2
01201121e000008b
0500800000000000
530088d420100000
fffffffffffff003
0134011160000188
01140121400000fe
0160156120000001
0100160110000001
0230113360000018
000009a7f4eefe16
01340121400000fe
01001001a000008b
013011317000008b
01140211300000a2
0190159910000001
01b011b11000008b
0120182110000001
014011417000008b
0210101320000018
000009a7f4eefe4a
011402114000019f
01501151a000008b
01c014c110000001
01a01fa110000046
02d010d3c0000018
000009a7f4eefe66
02b011b320000018
000009a7f4eefe6c
010401114000002f
0150165920000001
01a015a130000001
01b011b13000008b
01540211100000a2
0600000000000001
340ca40000b10000
0140194100000001
01d019d920000001
012402013000005d
0180188130000001
01c010c18000008b
01201121f000008b
01001001b000008b
01e010e1b000008b
011010113000008b
011402115000019f
019402112000019f
0600000000000001
300c840000b20000
0100190100000001
010402014000005d
0150195930000001
010402015000005d
0100170130000001
02601063c0000018
000009a7f4eefee5
01b010b1d000008b
01701071a000008b
01b010b1e000008b
0600000000000001
330c1c0000b30000
0130183100000001
0120182120000001
01e014e130000001
0130153120000001
01b011b14000008b
01d010d1d000008b
0600000000000001
300e840000b40000
01001d0100000046
012402014000005d
0600000000000001
3f0ffc0000b50000
01f01ff100000046
0110171920000001
0600000000000001
3c0e640000b60000
01c01cc100000046
01c018c120000001
019011919000008b
01a018a120000001
0600000000000001
3b0d5c0000b70000
01b01ab100000046
0600000000000001
3c0ae40000b80000
01c015c100000001
01f010f1d000008b
01901091b000008b
01601161e000008b
02001003c0000018
000009a7f4ef7e38
02a010a3c0000018
000009a7f4ef7e3d
018011814000008b
0600000000000001
390e4c0000b90000
01901c9100000046
0180148110000001
01a011a1d000008b
02f011f360000018
000009a7f4ef7e58
01b019b120000001
02e010e3c0000018
000009a7f4ef7e69
01b010b1f000008b
01a010a1d000008b
0160166120000001
01c018c130000001
01b011b15000008b
01f010f1e000008b
01c01ac110000046
01001001d000008b
0500800000000000
5001001020001000
fffffffffffff003
01040201600000b9
01601161f000008b
01501051b000008b
01a015a140000001
0104021160000143
013402012000005d
01401041f000008b
01e010e1d000008b
02a011a3e0000018
000009a7f4ef7ebf
012010217000008b
0124011150000115
012401213000012c
0600000000000001
370ebc0000ba0000
01701d7100000046
0190179920000001
0600000000000001
3808420800390000
018010810000008b
0600000000000001
360d340000bb0000
01601a6100000046
01b011b16000008b
0600000000000001
370a3c0000bc0000
0170147100000001
0130193170000001
013401215000012c
012402015000005d
01501151b000008b
01e011e1f000008b
01d011d1b000008b
01f010f1f000008b
0160156130000001
01a011a1f000008b
01d402011000005d
02c011c360000018
000009a7f4effe01
0130153130000001
01a018a130000001
0120182130000001
01c017c130000001
0210111320000018
000009a7f4effe20
0600000000000001
3f0afc0000bd0000
01f015f100000001
01f010f10000008b
01240121400000fe
01a011a10000008b
02901093c0000018
000009a7f4effe3d
0600000000000001
3e0c7089902b0000
01e818e190000001
01c010c19000008b
01b011b17000008b
01601061d000008b
01601061e000008b
018010811000008b
01a010a1e000008b
0124000140000074
01301031e000008b
011010114000008b
0600000000000001
3c00882110030000
01c4011110000115
02b011b380000018
000009a7f4effe7f
0150185910000001
0180148120000001
018401211000012c
018010812000008b
01901091d000008b
01701071b000008b
012011210000008b
02501153c0000018
000009a7f4effeae
014011418000008b
01f011f17000008b
012401116000002f
0104000140000074
01e015e110000001
018011815000008b
01a011a11000008b
01b010b10000008b
011401114000002f
0600000000000001
370dbc0000be0000
01701b7100000046
0160166130000001
010402017000005d
013011318000008b
0160156140000001
0600000000000001
3e00040000bf0000
01e40001000000e7
01a018a140000001
01e010e1e000008b
012010218000008b
011011113000008b
01b019b130000001
0124011170000115
0600000000000001
3f0b7c0000c00000
01f016f100000001
018010813000008b
01f010f11000008b
01501151d000008b
0600000000000001
350a2c0000c10000
0150145900000001
01b010b11000008b
02501053c0000018
000009a7f4f07e17
01840001200000e7
013011319000008b
01e401211000012c
0d02188000000000
010402018000005d
01a01ea110000046
01c010c1a000008b
0280108340000018
000009a7f4f07e3f
0160146140000001
016011610000008b
01b016b120000001
01b015b110000001
01d011d1c000008b
01501051d000008b
0120152110000001
0140164130000001
01a010a1f000008b
02d011d3d0000018
000009a7f4f07e77
0140174110000001
0130183110000001
0600000000000001
3601002110140000
016402011000005d
011011114000008b
01501151e000008b
0160196140000001
01d016d920000001
01e011e10000008b
0600000000000001
3e0bf40000c20000
01e017e100000001
014011419000008b
01401141a000008b
0120152120000001
01901091e000008b
01e011e11000008b
011401215000012c
01c010c1b000008b
01301031f000008b
01701f7120000046
0100160120000001
0150145910000001
02701073c0000018
000009a7f4f07ee8
01001101b000008b
013010310000008b
01a011a12000008b
01e40121200000fe
01501051e000008b
01a011a13000008b
01901191a000008b
01a010a10000008b
0150195940000001
0160156150000001
0160166140000001
01501051f000008b
0600000000000001
3801040000c30000
018402010000005d
01601061f000008b
017011715000008b
01b017b120000001
016401211000012c
01e016e120000001
01901191b000008b
0600000000000001
370abc0000c40000
0170157100000001
0600000000000001
300e040000c50000
01001c0100000046
01d014d930000001
0600000000000001
380dc40000c60000
01801b8100000046
0110181910000001
01001101c000008b
02c010c3c0000018
000009a7f4f0fe4d
018010815000008b
01401141b000008b
016011611000008b
0500800000000000
50009244e0400002
fffffffffffff003
010401213000012c
01001101d000008b
01b01db120000046
01340121600000fe
0114011150000115
01a010a11000008b
01701071d000008b
014010410000008b
014010411000008b
0270117360000018
000009a7f4f0fe8f
0600000000000001
3a0b540000c70000
01a016a100000001
0120182140000001
0160146150000001
01001001e000008b
01701071e000008b
0260116320000018
000009a7f4f0feb7
0110151910000001
0600000000000001
310b0821104d0000
0110161910000001
018010816000008b
01b011b19000008b
0600000000000001
340c240000c80000
0140184100000001
0160156160000001
0120152130000001
011010115000008b
011010116000008b
018010817000008b
012010219000008b
01501151f000008b
013401217000012c
01d011d1e000008b
0600000000000001
320f940000c90000
01201f2100000046
0104000150000074
011010117000008b
0120172120000001
01a018a150000001
01240211400000a2
0600000000000001
310d0c0000ca0000
01101a1100000046
012401118000002f
01d011d1f000008b
01d015d920000001
0124000150000074
01140211600000a2
0600000000000001
390fcc0000cb0000
01901f9100000046
0600000000000001
320c940000cc0000
0120192100000001
0110161920000001
0600000000000001
38010c0000cd0000
01840211000000a2
016010610000008b
0240104320000018
000009a7f4f17e3a
01301131a000008b
0600000000000001
370bbc0000ce0000
0170177100000001
01340211300000a2
014010413000008b
02901193c0000018
000009a7f4f17e5b
01c015c110000001
01d011d10000008b
0160156170000001
0180158110000001
0104011150000115
0280118360000018
000009a7f4f17e72
01901091f000008b
01a01da110000046
0140184110000001
01c010c1d000008b
019010910000008b
013010311000008b
0190199920000001
0180198140000001
01f015f110000001
015011510000008b
011401116000002f
0500800000000000
50009244e0400002
fffffffffffff003
0500800000000000
50009244e0400002
fffffffffffff003
01040121400000fe
01c401211000012c
01901191d000008b
01240211500000a2
0600000000000001
3500040000cf0000
0154000100000074
0500800000000000
550108f020002000
fffffffffffff003
015402112000019f
01d011d11000008b
02001103e0000018
000009a7f4f17ede
01c017c140000001
01201021a000008b
0600000000000001
3f0d7821101a0000
01f01af110000046
0100180120000001
019010911000008b
0600000000000001
3d00940000d00000
01d40121000000d0
01b019b140000001
0290109320000018
000009a7f4f17f07
01b011b1a000008b
01c40121200000fe
0600000000000001
330f1c0000d10000
01301e3100000046
0230103320000018
000009a7f4f17f21
01201021b000008b
01c017c150000001
010402019000005d
015010510000008b
01901191e000008b
0170157110000001
0150145920000001
01b011b1b000008b
01c014c120000001
01c017c160000001
01b40211100000a2
01340211400000a2
010401116000002f
015011511000008b
02401143c0000018
000009a7f4f1fe4a
0170157120000001
0104011170000115
01f016f110000001
0150155930000001
01001101f000008b
01c010c1e000008b
011402012000005d
01e010e1f000008b
012011211000008b
0110151920000001
0600000000000001
3b0a5c0000d20000
01b014b100000001
01e016e130000001
018011817000008b
01301131b000008b
0134011170000115
01a018a160000001
01401141d000008b
01d011d12000008b
02201023c0000018
000009a7f4f1feb6
01001001f000008b
02301133c0000018
000009a7f4f1febb
0210101380000018
000009a7f4f1fec3
02a011a340000018
000009a7f4f1fec9
0110161930000001
0120152140000001
0600000000000001
390c482110690000
0190189910000001
0170147110000001
01c011c17000008b
0190169920000001
0600000000000001
3f0cfc0000d30000
01f019f100000001
011011115000008b
0160196150000001
01201021d000008b
017011717000008b
0600000000000001
3500940000d40000
01540121000000fe
01340211500000a2
01701071f000008b
0140184120000001
0600000000000001
330d9c0000d50000
01301b3100000046
015010511000008b
02f010f320000018
000009a7f4f1ff25
01e017e110000001
0250115320000018
000009a7f4f27e08
01f011f18000008b
0600000000000001
3f010021103a0000
01f402011000005d
0250105320000018
000009a7f4f27e1f
011011116000008b
01e010e10000008b
01340211600000a2
0600000000000001
350ca88550000000
0158195950000001
01140121600000d0
01d010d1e000008b
01701d7110000046
01701d7110000046
010011010000008b
0100190110000001
02e011e320000018
000009a7f4f27e56
015011513000008b
010011011000008b
016011613000008b
0100170140000001
02b010b320000018
000009a7f4f27e77
01e010e11000008b
01201021e000008b
01340121800000fe
015011514000008b
01240211600000a2
01301131d000008b
013401118000002f
01201021f000008b
0600000000000001
3b0c5c0000d60000
01b018b100000001
0140194110000001
01240211700000a2
01b010b13000008b
011011117000008b
01e011e13000008b
01301131e000008b
01b018b110000001
018011818000008b
0100190120000001
01a011a15000008b
01b011b1c000008b
011010119000008b
01b010b14000008b
01b011b1d000008b
0600000000000001
320a102110700000
0120142110000001
0170187110000001
0110171930000001
01b010b15000008b
02a010a320000018
000009a7f4f27f0c
0124000160000074
0180198150000001
010010010000008b
01901191f000008b
01f011f19000008b
0114011170000115
012010210000008b
0600000000000001
370aba0370c40000
0170157170000001
018010818000008b
0124011190000115
01d010d1f000008b
014010414000008b
0134000160000074
012401215000012c
01a010a13000008b
011401217000012c
0600000000000001
300a8021107e0000
0100150110000001
01c401112000002f
0220112320000018
000009a7f4f2fe48
0170187120000001
02e010e320000018
000009a7f4f2fe53
01f017f120000001
01940211300000a2
012402016000005d
0600000000000001
350caa0560000000
0150195960000001
01d010d10000008b
0600000000000001
3701040000d70000
017402010000005d
02b011b3e0000018
000009a7f4f2fe7c
0130143140000001
015010513000008b
0600000000000001
320d940000d80000
01201b2100000046
018011819000008b
01b4011110000115
01a010a14000008b
0150175910000001
01b015b120000001
01240211800000a2
012010211000008b
01b401112000002f
0600000000000001
330f9c0000d90000
01301f3100000046
01e016e140000001
01b011b1f000008b
1600000000000003
0d01ff8000000000
01d018d920000001
01b016b130000001
0160146160000001
01f019f110000001
01d016d930000001
01240111a000002f
01101011a000008b
01240111b0000115
016010611000008b
01101011b000008b
0600000000000001
360bb02220670000
0160176120000001
015010514000008b
0210111380000018
000009a7f4f2ff15
01e011e14000008b
018010819000008b
01d015d930000001
019010913000008b
01801181a000008b
0220102320000018
000009a7f4f37e04
01a011a16000008b
01401141e000008b
01140121800000fe
014010415000008b
0140184130000001
0140184130000001
0600000000000001
3401002110570000
014402011000005d
01401141f000008b
0130153140000001
01c011c18000008b
01e010e13000008b
0124000170000074
012011213000008b
0140164140000001
0130153150000001
0600000000000001
37010c0000da0000
01740211000000a2
01e4000110000074
0120182150000001
010011012000008b
019010914000008b
015010515000008b
012011214000008b
01a011a17000008b
017011718000008b
01d010d11000008b
011402013000005d
01f010f13000008b
011402117000019f
0160196160000001
0160146170000001
01b019b150000001
01c017c170000001
010011013000008b
0600000000000001
3900940000db0000
01940121000000d0
0260106320000018
000009a7f4f37ec3
01c010c1f000008b
019010915000008b
0600000000000001
3e0c7209a02b0000
01e018e1a0000001
016011614000008b
019011910000008b
01b018b120000001
01b010b16000008b
01101011c000008b
01e016e150000001
016011615000008b
01240211900000a2
014011410000008b
0110191920000001
01c010c10000008b
0600000000000001
38008c0000dc0000
018401110000002f
0600000000000001
340aa021105f0000
0140154110000001
017011719000008b
01101011d000008b
01c011c19000008b
0600000000000001
3600882110630000
0164011110000115
012011215000008b
01240121600000fe
0104000160000074
01901f9110000046
01d016d940000001
01f011f1a000008b
01a010a15000008b
0120152150000001
01f010f14000008b
0500800000000000
50009244e0400002
fffffffffffff003
010401215000012c
01b015b130000001
013010313000008b
02d011d330000018
000009a7f4f3fe51
01c401213000012c
013010314000008b
01a011a18000008b
01a017a110000001
01340211700000a2
0600000000000001
3500882110810000
0154011110000115
017010710000008b
0184011110000115
01340211800000a2
013010315000008b
012010213000008b
0140154120000001
0190169930000001
01e010e14000008b
011401219000012c
0600000000000001
3b00040000dd0000
01b4000100000074
0140184140000001
0200110340000018
000009a7f4f3feb2
0600000000000001
3400040000de0000
0144000100000074
015010516000008b
0600000000000001
340e202110990000
01401c4110000046
02801083a0000018
000009a7f4f3fec7
016011616000008b
011401118000002f
01a010a16000008b
012010214000008b
0600000000000001
340a2021107a0000
0140144110000001
01b014b110000001
01b014b110000001
0120142120000001
011011119000008b
017010711000008b
011402014000005d
0600000000000001
380b440000df0000
0180168100000001
016010613000008b
02d010d320000018
000009a7f4f3ff18
0110151930000001
0600000000000001
67083c01fffffd22
0270107320000018
000009a7f4f47e09
015010517000008b
01f018f140000001
014010416000008b
019010916000008b
01d011d14000008b
01f016f120000001
01b011b10000008b
0600000000000001
3700040000e00000
0174000100000074
0600000000000001
330b1c0000e10000
0130163100000001
0600000000000001
340fa40000e20000
01401f4100000046
014011411000008b
0240114320000018
000009a7f4f47e33
012401217000012c
01d011d15000008b
01d011d16000008b
0600000000000001
3a0cd021109c0000
01a019a110000001
01f015f120000001
018401112000002f
0110171940000001
0140184150000001
01e010e15000008b
0144000110000074
01f010f15000008b
01a011a19000008b
0100190130000001
0600000000000001
3e010c0000e30000
01e40211000000a2
0600000000000001
360f340000e40000
01601e6100000046
04000000000000c8
0d00ff8000000000
012010215000008b
0180148130000001
016011617000008b
0600000000000001
3c0b640000e50000
01c016c100000001
01e011e15000008b
01c011c1a000008b
01301b3110000046
01e014e140000001
0140184160000001
01e014e150000001
0100170150000001
01e018e1b0000001
0600000000000001
3d0d6c0000e60000
01d01ad100000046
014010417000008b
01140121a00000fe
0600000000000001
300a002220740000
0100140120000001
0170147120000001
0130163110000001
018402011000005d
0260116380000018
000009a7f4f47ef9
0600000000000001
3f010c0000e70000
01f40211000000a2
01101111a000008b
0130193180000001
01b4011130000115
01e010e16000008b
01440201200000b9
01f402012000005d
01f010f16000008b
01f010f17000008b
02a011a3a0000018
000009a7f4f4fe01
01d011d17000008b
01801081b000008b
01e016e160000001
0100160130000001
0120172130000001
0120152160000001
0250105380000018
000009a7f4f4fe2b
015011515000008b
013010316000008b
014011413000008b
015011516000008b
01e011e16000008b
0110171950000001
01140121b000012c
012011216000008b
01140211800000a2
01e018e1c0000001
01c010c11000008b
010011015000008b
01801181b000008b
0700003000000fa0
1500000000000000
0400000000000040
0801148000000000
0d00ff0000000000
080100200000051c
0801102000000000
08013020000000e8
1600000000000004
0880080100000006
08800c0100000000
08804001800600a0
0880440100000000
0880480100000000
08804c0100000000
0880500100000000
0880540100000000
0880580100000000
08805c0100000000
0880600100000000
0880640100000000
0880680100000000
08806c0100000000
0880700100000000
0880740100000000
0880780100000000
08807c0100000000
0880800100000000
0880840100000000
0880880100000000
08808c0100000000
0880900100000000
0880940100000000
0880980100000000
08809c0100000000
0880a00100000000
0880a40100000000
0880a80100000000
0880ac0100000000
0880b00100000000
0880b40100000000
0880b80100000000
0880bc0100000000
0880100000000001
0600000000000001
3605040000e80000
01600a01000001b6
0700003000000fa0
0d01ff8000000000
0500800000000000
5605000730100000
fffffffffffff003
0500800000000000
5605000730101000
fffffffffffff003
0500800000000000
5605000730102000
fffffffffffff003
0500800000000000
5605000730103000
fffffffffffff003
0500800000000000
5605000730104000
fffffffffffff003
0500800000000000
5605000730105000
fffffffffffff003
0500800000000000
5605000730106000
fffffffffffff003
0500800000000000
5605000730107000
fffffffffffff003
0500800000000000
5605000730108000
fffffffffffff003
0500800000000000
5605000730109000
fffffffffffff003
0500800000000000
560500073010a000
fffffffffffff003
0500800000000000
560500073010b000
fffffffffffff003
0500800000000000
560500073010c000
fffffffffffff003
0500800000000000
560500073010d000
fffffffffffff003
0500800000000000
560500073010e000
fffffffffffff003
0500800000000000
560500073010f000
fffffffffffff003
0500800000000000
5605000730110000
fffffffffffff003
0500800000000000
5605000730111000
fffffffffffff003
0500800000000000
5605000730112000
fffffffffffff003
0500800000000000
5605000730113000
fffffffffffff003
01640a01100001cd
0500800000000000
5605000730114000
fffffffffffff003
0500800000000000
5605000730115000
fffffffffffff003
0500800000000000
5605000730116000
fffffffffffff003
0500800000000000
5605000730117000
fffffffffffff003
0500800000000000
5605000730118000
fffffffffffff003
0500800000000000
5605000730119000
fffffffffffff003
0500800000000000
560500073011a000
fffffffffffff003
0500800000000000
560500073011b000
fffffffffffff003
0500800000000000
560500073011c000
fffffffffffff003
0500800000000000
560500073011d000
fffffffffffff003
0500800000000000
560500073011e000
fffffffffffff003
0500800000000000
560500073011f000
fffffffffffff003
0500800000000000
56050307e0000000
fffffffff0000000
01640a01200001e4
01600a01300001fb
01600a01400001fb
01600a01500001fb
01600a01600001fb
01600a01700001fb
01600a0180000212
04000000000000c8
0d00ff8000000000
0700003000000fa0
0400000000000040
080138a000000000
0801282000000029
08012c2000000079
1600000000000005
0d00ff0000000000
08813c0000000001
0801282000000000
08013020000000e9
0801382000000000
0000000000000000
