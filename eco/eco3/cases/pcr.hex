545341430000008b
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
74fb69dee1194c4f
a7a07cce93e05e86
1024e658fd57d467
4973b06054ad868a
05626291abbf8a12
95337ee67096b02e
63160323ece6059a
78a5ed5ac58e531e
f865b2687d1d9e0c
a24ac478f349a6c4
5331147ddf786931
82658bba5839a04b
c41d903c50ca3f95
47fa875c1492f89e
598c4f40cfa6b783
e0ccc25806462569
e1a236e31b5f2705
fc5e006acc095e16
ec40ed42b308a6e8
09f2c90dc64d9ad1
c80bdb37d6740cb5
388c657b12458f83
8465265d8335f0b8
d7d979aeedcb0723
d98cbc9867e78add
6e04877cf2506882
fa2dbe0e3059f29a
3a1e020cdb3ef87c
c89d2fc44bac45c9
999adf8af43920ed
81b0e644e7e6caa2
abaad6e14ea2056e
24fa7bdbf2c88922
4f415fbab79e8e5c
6fcc45921dd64804
2312af82bf0f64d0
e43a5a35d5528ec2
8792be63b498eca7
bf17914f4b40a298
99f14448a59c4e7b
00f6822a6c638b80
3924b6dd623e70a6
662984d3e83e1136
06de4c8c7961fb45
71c5ad132e13ba34
5e90fe803aa95432
3ab6897df87ec2f6
0b79fc623aeeb734
cde4299fe84afc9d
abe7ccbb0b045eab
6fdba2880abe67e7
fb07e0a226c3da63
d01dbbf2fd8c3a3f
89bce02f083d4226
5feefb591f286cd1
a5aa333ef2476c81
4b51aaf790c4b386
5d32ff6ae272efbd
8208cec82e53880c
80792c0e971223e6
b5972e86998921cb
9d616145903b1fc7
514151ad30d875f0
048d05eb0cbeb8ea
87087f7811743b65
c4603e990a2f889b
44b0bee11c4fe9d5
aafef4ab4ae1e4e6
38bcd5a3f01db8ac
9d94994d03307dc9
3d653d2b0ef5e38b
2bc4cac3de4390b8
5ca1da69e7b0cbbc
a49741033a3dd551
2e71918001d970fd
07a1965a05df5491
92c8da192a95b9ab
123320d1f0add333
2659eaa1f2c64fdf
4761f53468e9d9b1
4a99b942a70f9776
e2feec0e9e97ad47
1cb8ffe758d3b90a
e39d9da97f7a56ef
7cab313cd5359bf5
09905f12bb159c65
092587abac18e654
d4ec4812c1aa0523
2197f95f2d20ff01
82832f35c03dd865
e4373c4465af0e97
11e7acc6a6901c26
0790000000000000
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
08800c0100000000
0880100000000001
1600000000000001
0600000000000001
3410040000000000
0340200300000001
c04718bc00000000
000000000b7dfeb8
03463269006d7d71
0346326900760000
0600000000000001
34100c0000010000
0340201300000001
c04718bc00010000
000000000b7dfeb8
034632690064fae1
0346326900760000
0600000000000001
3410140000020000
0340202300000001
c04718bc00050000
000000000b7dfeb8
034632690042f0a4
0346326900760000
0600000000000001
34101c0000030000
0340203300000001
c04718bc001e0000
000000000b7dfeb8
03463268ff6e30a4
0346326900760000
0340200310000001
c04718bc00000000
0000000010767e8f
03463418767b7d71
0346341876840000
0340201310000001
c04718bc00010000
0000000010767e8f
034634187672fae1
0346341876840000
0340202310000001
c04718bc00050000
0000000010767e8f
034634187650f0a4
0346341876840000
0340203310000001
c04718bc001e0000
0000000010767e8f
03463418757c30a4
0346341876840000
0340200120000018
404718bc00000000
0346341878780000
034634187880828f
0340201120000018
404718bc00000000
0346341878780000
034634187880828f
0340202120000018
404718bc00000000
0346341878780000
034634187880828f
0340203120000018
404718bc00000000
0346341878780000
034634187880828f
0600000000000001
641004000000024c
0340200330000001
c04718bc00000000
00000000158e7f07
034635d2b4947d71
034635d2b49d0000
0600000000000001
64100c008000024c
0340201330000001
c04718bc00010000
00000000158e7f07
034635d2b48bfae1
034635d2b49d0000
0600000000000001
641014010000024c
0340202330000001
c04718bc00050000
00000000158e7f07
034635d2b469f0a4
034635d2b49d0000
0600000000000001
64101c018000024c
0340203330000001
c04718bc001e0000
00000000158e7f07
034635d2b39530a4
034635d2b49d0000
0600000000000001
641004007ffffd85
0340200340000001
c04718bc00000000
000000001abbfea7
0346379418e07d71
0346379418e90000
0600000000000001
64100c00fffffd85
0340201340000001
c04718bc00010000
000000001abbfea7
0346379418d7fae1
0346379418e90000
0600000000000001
641014017ffffd85
0340202340000001
c04718bc00050000
000000001abbfea7
0346379418b5f0a4
0346379418e90000
0600000000000001
64101c01fffffd85
0340203340000001
c04718bc001e0000
000000001abbfea7
0346379417e130a4
0346379418e90000
0600000000000001
641004007ffffdeb
0340200350000001
c04718bc00000000
000000002001fe98
0346395dd8ad7d71
0346395dd8b60000
0600000000000001
64100c00fffffdeb
0340201350000001
c04718bc00010000
000000002001fe98
0346395dd8a4fae1
0346395dd8b60000
0600000000000001
641014017ffffdeb
0340202350000001
c04718bc00050000
000000002001fe98
0346395dd882f0a4
0346395dd8b60000
0600000000000001
64101c01fffffdeb
0340203350000001
c04718bc001e0000
000000002001fe98
0346395dd7ae30a4
0346395dd8b60000
0340200360000001
c04718bc00000000
0000000025097e6f
03463b12665e7d71
03463b1266670000
0340201360000001
c04718bc00010000
0000000025097e6f
03463b126655fae1
03463b1266670000
0340202360000001
c04718bc00050000
0000000025097e6f
03463b126633f0a4
03463b1266670000
0340203360000001
c04718bc001e0000
0000000025097e6f
03463b12655f30a4
03463b1266670000
034020017000002f
404718bc00000000
03463b12685b0000
03463b126863828f
034020117000002f
404718bc00000000
03463b12685b0000
03463b126863828f
034020217000002f
404718bc00000000
03463b12685b0000
03463b126863828f
034020317000002f
404718bc00000000
03463b12685b0000
03463b126863828f
0600000000000001
641004007ffffded
0340200380000001
c04718bc00000000
000000002a22feca
03463ccd1d8c7d71
03463ccd1d950000
0600000000000001
64100c00fffffded
0340201380000001
c04718bc00010000
000000002a22feca
03463ccd1d83fae1
03463ccd1d950000
0600000000000001
641014017ffffded
0340202380000001
c04718bc00050000
000000002a22feca
03463ccd1d61f0a4
03463ccd1d950000
0600000000000001
64101c01fffffded
0340203380000001
c04718bc001e0000
000000002a22feca
03463ccd1c8d30a4
03463ccd1d950000
0340200390000001
c04718bc00000000
000000002f237f1d
03463e7f5d457d71
03463e7f5d4e0000
0340201390000001
c04718bc00010000
000000002f237f1d
03463e7f5d3cfae1
03463e7f5d4e0000
0340202390000001
c04718bc00050000
000000002f237f1d
03463e7f5d1af0a4
03463e7f5d4e0000
0340203390000001
c04718bc001e0000
000000002f237f1d
03463e7f5c4630a4
03463e7f5d4e0000
0600000000000001
641004000000020f
03402003a0000001
c04718bc00000000
00000000344b7ebf
0346403ee85d7d71
0346403ee8660000
0600000000000001
64100c008000020f
03402013a0000001
c04718bc00010000
00000000344b7ebf
0346403ee854fae1
0346403ee8660000
0600000000000001
641014010000020f
03402023a0000001
c04718bc00050000
00000000344b7ebf
0346403ee832f0a4
0346403ee8660000
0600000000000001
64101c018000020f
03402033a0000001
c04718bc001e0000
00000000344b7ebf
0346403ee75e30a4
0346403ee8660000
0600000000000001
641004007ffffd78
03402003b0000001
c04718bc00000000
00000000398f7eac
03464207f88b7d71
03464207f8940000
0600000000000001
64100c00fffffd78
03402013b0000001
c04718bc00010000
00000000398f7eac
03464207f882fae1
03464207f8940000
0600000000000001
641014017ffffd78
03402023b0000001
c04718bc00050000
00000000398f7eac
03464207f860f0a4
03464207f8940000
0600000000000001
64101c01fffffd78
03402033b0000001
c04718bc001e0000
00000000398f7eac
03464207f78c30a4
03464207f8940000
03402001c0000046
404718bc00000000
03464207fa880000
03464207fa90828f
03402011c0000046
404718bc00000000
03464207fa880000
03464207fa90828f
03402021c0000046
404718bc00000000
03464207fa880000
03464207fa90828f
03402031c0000046
404718bc00000000
03464207fa880000
03464207fa90828f
03402003d0000001
c04718bc00000000
000000003ea77e4e
034643c217757d71
034643c2177e0000
03402013d0000001
c04718bc00010000
000000003ea77e4e
034643c2176cfae1
034643c2177e0000
03402023d0000001
c04718bc00050000
000000003ea77e4e
034643c2174af0a4
034643c2177e0000
03402033d0000001
c04718bc001e0000
000000003ea77e4e
034643c2167630a4
034643c2177e0000
0600000000000001
641004007ffffaaf
03402003e0000001
c04718bc00000000
0000000043dafe01
0346458584117d71
03464585841a0000
0600000000000001
64100c00fffffaaf
03402013e0000001
c04718bc00010000
0000000043dafe01
034645858408fae1
03464585841a0000
0600000000000001
641014017ffffaaf
03402023e0000001
c04718bc00050000
0000000043dafe01
0346458583e6f0a4
03464585841a0000
0600000000000001
64101c01fffffaaf
03402033e0000001
c04718bc001e0000
0000000043dafe01
03464585831230a4
03464585841a0000
03402003f0000001
c04718bc00000000
0000000048ce7e53
034647335bfd7d71
034647335c060000
03402013f0000001
c04718bc00010000
0000000048ce7e53
034647335bf4fae1
034647335c060000
03402023f0000001
c04718bc00050000
0000000048ce7e53
034647335bd2f0a4
034647335c060000
03402033f0000001
c04718bc001e0000
0000000048ce7e53
034647335afe30a4
034647335c060000
0600000000000001
6410040000000255
0340200300000001
c04718bc00000000
000000004dbe7e74
034648dffc147d71
034648dffc1d0000
0600000000000001
64100c0080000255
0340201300000001
c04718bc00010000
000000004dbe7e74
034648dffc0bfae1
034648dffc1d0000
0600000000000001
6410140100000255
0340202300000001
c04718bc00050000
000000004dbe7e74
034648dffbe9f0a4
034648dffc1d0000
0600000000000001
64101c0180000255
0340203300000001
c04718bc001e0000
000000004dbe7e74
034648dffb1530a4
034648dffc1d0000
034020011000005d
404718bc00000000
034648dffe110000
034648dffe19828f
034020111000005d
404718bc00000000
034648dffe110000
034648dffe19828f
034020211000005d
404718bc00000000
034648dffe110000
034648dffe19828f
034020311000005d
404718bc00000000
034648dffe110000
034648dffe19828f
0700003000000fa0
08801401000a0000
0400000000000040
0880200000000001
0800182100b635c4
08001c4180000000
800003ff00000000
08801401000b0000
0880200000000001
0800182100000005
08001c2100000000
08801401000a0001
0880200000000001
0800182148dffc1d
08001c4100000346
0000ffff00000000
08801401000b0001
0880200000000001
0800182100000000
08001c2100010000
08801401000a0002
0880200000000001
0800182100000095
08001c2100002aa0
08801401000b0002
0880200000000001
0800182100000000
08001c2100000000
08801401000a0003
0880200000000001
080018210000000e
08001c21ffffb560
08801401000b0003
0880200000000001
0800182100020000
08001c2100050000
08801401000a0004
0880200000000001
0800182100b635c4
08001c4180000000
800003ff00000000
08801401000b0004
0880200000000001
0800182100000005
08001c2100000000
08801401000a0005
0880200000000001
0800182148dffc1d
08001c4100000346
0000ffff00000000
08801401000b0005
0880200000000001
0800182100000000
08001c2100010000
08801401000a0006
0880200000000001
0800182100000095
08001c2100002aa0
08801401000b0006
0880200000000001
0800182100000000
08001c2100000000
08801401000a0007
0880200000000001
080018210000000e
08001c21ffffb560
08801401000b0007
0880200000000001
0800182100020000
08001c2100050000
08801401000a0008
0880200000000001
0800182100b635c4
08001c4180000000
800003ff00000000
08801401000b0008
0880200000000001
0800182100000005
08001c2100000000
08801401000a0009
0880200000000001
0800182148dffc1d
08001c4100000346
0000ffff00000000
08801401000b0009
0880200000000001
0800182100000000
08001c2100010000
08801401000a000a
0880200000000001
0800182100000095
08001c2100002aa0
08801401000b000a
0880200000000001
0800182100000000
08001c2100000000
08801401000a000b
0880200000000001
080018210000000e
08001c21ffffb560
08801401000b000b
0880200000000001
0800182100020000
08001c2100050000
08801401000a000c
0880200000000001
0800182100b635c4
08001c4180000000
800003ff00000000
08801401000b000c
0880200000000001
0800182100000005
08001c2100000000
08801401000a000d
0880200000000001
0800182148dffc1d
08001c4100000346
0000ffff00000000
08801401000b000d
0880200000000001
0800182100000000
08001c2100010000
08801401000a000e
0880200000000001
0800182100000095
08001c2100002aa0
08801401000b000e
0880200000000001
0800182100000000
08001c2100000000
08801401000a000f
0880200000000001
080018210000000e
08001c21ffffb560
08801401000b000f
0880200000000001
0800182100020000
08001c2100050000
0801202000000038
0801242000000020
0801342000000004
1600000000000002
0e00000000000000
0346492c475d0000
0600000000000001
3410240000040000
0240204300000001
000000004e9f7e52
0700003000000fa0
08c01401000a0002
08c0200000000001
0840182100000095
08401c2100002aa0
08c01401000b0001
08c0200000000001
0840182100000000
08401c2100010000
08c01401000a0012
08c0200000000001
0840184100000000
0000000000000000
08401c4100000000
0000000000000000
08c01401000a0003
08c0200000000001
084018210000000e
08401c21ffffb560
0240204310000001
000000004e9f7e5d
0240204320000001
000000004e9f7e65
0240204330000001
000000004e9f7e6d
0240204340000001
000000004e9f7e6e
0240204350000001
000000004e9f7e76
0240204360000001
000000004e9f7e7e
0240204370000001
000000004e9f7e7e
0240204380000001
000000004e9f7e86
0240204390000001
000000004e9f7e8e
02402043a0000001
000000004e9f7e8f
0900000000000000
0700003000000fa0
08801401000a0010
0400000000000040
0880200000000001
0800182100b84537
08001c4180000000
800003ff00000000
08801401000a0011
0880200000000001
08001821492c502c
08001c4100000346
0000ffff00000000
08801401000a0012
0880200000000001
0800182100000023
08001c2100002a00
08801401000a0013
0880200000000001
080018210000000b
08001c21ffffee40
1600000000000003
0600000000000001
1410220000000000
03402043b0000001
c047010400000000
0000000052237e8f
03464a5d7d230000
03464a5d7d2c0000
03402043c0000001
c04718bc00000000
0000000055a77e8f
03464b8eaa230000
03464b8eaa2c0000
0700003000000fa0
0400000000000040
0801082000000001
0801202000000044
1600000000000004
0600000000000001
34102c0000050000
0340205300000001
c04718bc00000000
000000005caf7e8f
03464df1041a0000
03464df104230000
0600000000000001
64102a0280000005
0340205310000001
c04718bc00000000
0000000064987e8f
0346509fa95a0000
0346509fa9630000
0340205320000001
c04718bc00000000
0000000069de7e8f
034652696cda0000
034652696ce30000
0600000000000001
64102b0280000005
0340205330000001
c04718bc00000000
000000007c537e8f
034658ab991a0000
034658ab99230000
0340205340000001
c04718bc00000000
000000007fd77e8f
034659dcc61a0000
034659dcc6230000
0600000000000001
64102a2280000000
0340205350000074
c04718bc00000000
00000000924c7e8f
0346601ef25a0000
0346601ef2630000
0340205360000001
c04718bc00000000
0000000099277e8f
034662720a1a0000
034662720a230000
0600000000000001
64102a0280000000
0340205370000001
c04718bc00000000
00000000a05c7e8f
034664e3a65a0000
034664e3a6630000
0600000000000001
64102a02ffffffff
0340205380000001
c04718bc00000000
00000000b1c37e8f
03466aca451a0000
03466aca45230000
0600000000000001
64102a22ffffffff
0340205390000074
c04718bc00000000
00000000c3847e8f
034670cf685a0000
034670cf68630000
0600000000000001
64102b0280000001
03402053a0000001
c04718bc00000000
00000000dde27e8f
034679c039da0000
034679c039e30000
0700003000000fa0
1600000000000005
0600000000000001
3410340000060000
0340206300000001
c04718bc00000000
00000000dfa6fe90
03467a58d05a0000
03467a58d0630000
0340206310000001
c04718bc00000000
00000000e168fe9c
03467af166da0000
03467af166e30000
0600000000000001
641034037ffffdf7
0340206320000001
c04718bc00000000
00000000e32afea8
03467b89fd5a0000
03467b89fd630000
0600000000000001
641034037ffffe09
0340206330000001
c04718bc00000000
00000000e4ecfeb4
03467c2293da0000
03467c2293e30000
0340206340000001
c04718bc00000000
00000000e6aefec0
03467cbb2a5a0000
03467cbb2a630000
0340206350000001
c04718bc00000000
00000000e870fecc
03467d53c0da0000
03467d53c0e30000
0340206360000001
c04718bc00000000
00000000ea32fed8
03467dec575a0000
03467dec57630000
0340206370000001
c04718bc00000000
00000000ebf4fee5
03467e84edda0000
03467e84ede30000
0340206380000001
c04718bc00000000
00000000edb6fef1
03467f1d845a0000
03467f1d84630000
0340206390000001
c04718bc00000000
00000000ef78fefd
03467fb61ada0000
03467fb61ae30000
03402063a0000001
c04718bc00000000
00000000f13aff09
0346804eb15a0000
0346804eb1630000
0600000000000001
641030437fffff2b
03402063b0000001
c04718bc00000000
00000000f2fcff15
034680e747da0000
034680e747e30000
03402063c0000001
c04718bc00000000
00000000f4beff21
0346817fde5a0000
0346817fde630000
03402063d0000001
c04718bc00000000
00000000f6817e01
0346821874da0000
0346821874e30000
03402063e0000001
c04718bc00000000
00000000f8437e0e
034682b10b5a0000
034682b10b630000
03402063f0000001
c04718bc00000000
00000000fa057e1a
03468349a1da0000
03468349a1e30000
0340206300000001
c04718bc00000000
00000000fbc77e26
034683e2385a0000
034683e238630000
0340206310000001
c04718bc00000000
00000000fd897e32
0346847aceda0000
0346847acee30000
0340206320000001
c04718bc00000000
00000000ff4b7e3e
03468513655a0000
0346851365630000
0340206330000001
c04718bc00000000
00000001010d7e4a
034685abfbda0000
034685abfbe30000
0340206340000001
c04718bc00000000
0000000102cf7e57
03468644925a0000
0346864492630000
0340206350000001
c04718bc00000000
0000000104917e63
034686dd28da0000
034686dd28e30000
0340206360000001
c04718bc00000000
0000000106537e6f
03468775bf5a0000
03468775bf630000
0340206370000001
c04718bc00000000
0000000108157e7b
0346880e55da0000
0346880e55e30000
0700003000000fa0
08801401000a0018
0400000000000040
0880200000000001
08001821026af1b3
08001c4180000000
800003ff00000000
08801401000b0018
0880200000000001
0800182100020003
08001c2100020002
08801401000a0019
0880200000000001
08001821880e55e3
08001c4100000346
0000ffff00000000
08801401000b0019
0880200000000001
0800182100040002
08001c2100020006
08801401000a001a
0880200000000001
08001821fffffff3
08001c210002b1a0
08801401000b001a
0880200000000001
0800182100000000
08001c2100000000
08801401000a001b
0880200000000001
0800182100000018
08001c2100000660
08801401000b001b
0880200000000001
0800182100000000
08001c2100000000
0801202000000067
0801242000000022
0801342000000007
1600000000000006
0600000000000001
3410840000070000
0340210300000001
c04718bc00000000
0000000109d47e8f
034688a6ec5a0000
034688a6ec630000
0600000000000001
64108403fffffdc1
0340210310000001
c04718bc00000000
000000010b967e9b
0346893f82560000
0346893f825f0000
0600000000000001
641084038000023f
0340210320000001
c04718bc00000000
000000010d587e85
034689d8184b0000
034689d818540000
0600000000000001
64108403fffffdd4
0340210330000001
c04718bc00000000
000000010f1a7e94
03468a70ae3a0000
03468a70ae430000
0600000000000001
641084038000022c
0340210340000001
c04718bc00000000
0000000110dc7e7f
03468b09443d0000
03468b0944460000
0600000000000001
64108403fffffde7
0340210350000001
c04718bc00000000
00000001129e7e8e
03468ba1da430000
03468ba1da4c0000
0600000000000001
6410840380000219
0340210360000001
c04718bc00000000
0000000114607e79
03468c3a70300000
03468c3a70390000
0600000000000001
64108403fffffdfa
0340210370000001
c04718bc00000000
0000000116227e87
03468cd306290000
03468cd306320000
0600000000000001
6410840380000206
0340210380000001
c04718bc00000000
0000000117e47e73
03468d6b9c250000
03468d6b9c2e0000
0340210390000001
c04718bc00000000
0000000119a67e80
03468e0432110000
03468e04321a0000
03402103a0000001
c04718bc00000000
000000011b687e6d
03468e9cc81b0000
03468e9cc8240000
03402103b0000001
c04718bc00000000
000000011d2a7e7a
03468f355e1f0000
03468f355e280000
03402103c0000001
c04718bc00000000
000000011eec7e67
03468fcdf4130000
03468fcdf41c0000
03402103d0000001
c04718bc00000000
0000000120ae7e73
034690668a090000
034690668a120000
03402103e0000001
c04718bc00000000
0000000122707e61
034690ff200c0000
034690ff20150000
03402103f0000001
c04718bc00000000
0000000124327e6d
03469197b61a0000
03469197b6230000
0340210300000001
c04718bc00000000
0000000125f47e5b
034692304c070000
034692304c100000
0340210310000001
c04718bc00000000
0000000127b67e66
034692c8e2080000
034692c8e2110000
0340210320000001
c04718bc00000000
0000000129787e55
0346936178030000
03469361780c0000
0340210330000001
c04718bc00000000
000000012b3a7e5f
034693fa0df70000
034693fa0e000000
0340210340000001
c04718bc00000000
000000012cfc7e4f
03469492a4000000
03469492a4090000
0340210350000001
c04718bc00000000
000000012ebe7e59
0346952b3a0b0000
0346952b3a140000
0340210360000001
c04718bc00000000
0000000130807e49
034695c3cfff0000
034695c3d0080000
0340210370000001
c04718bc00000000
0000000132427e52
0346965c65fd0000
0346965c66060000
0340210380000001
c04718bc00000000
0000000134047e43
034696f4fbff0000
034696f4fc080000
0340210390000001
c04718bc00000000
0000000135c67e4b
0346978d91f00000
0346978d91f90000
03402103a0000001
c04718bc00000000
0000000137887e3c
0346982627dc0000
0346982627e50000
03402103b0000001
c04718bc00000000
00000001394a7e44
034698bebde50000
034698bebdee0000
03402103c0000001
c04718bc00000000
000000013b0c7e36
0346995753df0000
0346995753e80000
03402103d0000001
c04718bc00000000
000000013cce7e3d
034699efe9da0000
034699efe9e30000
03402103e0000001
c04718bc00000000
000000013e907e30
03469a887fe30000
03469a887fec0000
03402103f0000001
c04718bc00000000
0000000140527e36
03469b2115d10000
03469b2115da0000
0340210300000001
c04718bc00000000
0000000142147e29
03469bb9abc40000
03469bb9abcd0000
0340210310000001
c04718bc00000000
0000000143d67e2f
03469c5241ca0000
03469c5241d30000
0340210320000001
c04718bc00000000
0000000145987e23
03469cead7cb0000
03469cead7d40000
0340210330000001
c04718bc00000000
00000001475a7e28
03469d836dc40000
03469d836dcd0000
0340210340000001
c04718bc00000000
00000001491c7e1d
03469e1c03d40000
03469e1c03dd0000
0340210350000001
c04718bc00000000
000000014ade7e22
03469eb499e40000
03469eb499ed0000
0340210360000001
c04718bc00000000
000000014ca07e17
03469f4d2fde0000
03469f4d2fe70000
0340210370000001
c04718bc00000000
000000014e627e1b
03469fe5c5e10000
03469fe5c5ea0000
0340210380000001
c04718bc00000000
0000000150247e11
0346a07e5bea0000
0346a07e5bf30000
0340210390000001
c04718bc00000000
0000000151e67e14
0346a116f1e00000
0346a116f1e90000
03402103a0000001
c04718bc00000000
0000000153a87e0a
0346a1af87d20000
0346a1af87db0000
03402103b0000001
c04718bc00000000
00000001556a7e0d
0346a2481de00000
0346a2481de90000
03402103c0000001
c04718bc00000000
00000001572c7e04
0346a2e0b3e00000
0346a2e0b3e90000
03402103d0000001
c04718bc00000000
0000000158ee7e06
0346a37949e00000
0346a37949e90000
03402103e0000001
c04718bc00000000
000000015aafff2a
0346a411dff00000
0346a411dff90000
03402103f0000001
c04718bc00000000
000000015c71ff2b
0346a4aa75e20000
0346a4aa75eb0000
0340210300000001
c04718bc00000000
000000015e33ff23
0346a5430bdb0000
0346a5430be40000
0340210310000001
c04718bc00000000
000000015ff5ff24
0346a5dba1e50000
0346a5dba1ee0000
0340210320000001
c04718bc00000000
0000000161b7ff1d
0346a67437ed0000
0346a67437f60000
0340210330000001
c04718bc00000000
000000016379ff1d
0346a70ccdea0000
0346a70ccdf30000
0340210340000001
c04718bc00000000
00000001653bff16
0346a7a563db0000
0346a7a563e40000
0340210350000001
c04718bc00000000
0000000166fdff15
0346a83df9ca0000
0346a83df9d30000
0340210360000001
c04718bc00000000
0000000168bfff0f
0346a8d68fca0000
0346a8d68fd30000
0340210370000001
c04718bc00000000
000000016a81ff0e
0346a96f25d10000
0346a96f25da0000
0340210380000001
c04718bc00000000
000000016c43ff09
0346aa07bbe00000
0346aa07bbe90000
0340210390000001
c04718bc00000000
000000016e05ff07
0346aaa051da0000
0346aaa051e30000
03402103a0000001
c04718bc00000000
000000016fc7ff02
0346ab38e7d20000
0346ab38e7db0000
03402103b0000001
c04718bc00000000
000000017189feff
0346abd17dbf0000
0346abd17dc80000
03402103c0000001
c04718bc00000000
00000001734bfefb
0346ac6a13c60000
0346ac6a13cf0000
03402103d0000001
c04718bc00000000
00000001750dfef8
0346ad02a9ca0000
0346ad02a9d30000
03402103e0000001
c04718bc00000000
0000000176cffef4
0346ad9b3fbb0000
0346ad9b3fc40000
03402103f0000001
c04718bc00000000
000000017891fef2
0346ae33d5ae0000
0346ae33d5b70000
0340210300000001
c04718bc00000000
000000017a53fef0
0346aecc6bad0000
0346aecc6bb60000
0340210310000001
c04718bc00000000
000000017c15feec
0346af65019e0000
0346af6501a70000
0340210320000001
c04718bc00000000
000000017dd7fee9
0346affd97a50000
0346affd97ae0000
0340210330000001
c04718bc00000000
000000017f99fee4
0346b0962da00000
0346b0962da90000
0340210340000001
c04718bc00000000
00000001815bfedf
0346b12ec3920000
0346b12ec39b0000
0340210350000001
c04718bc00000000
00000001831dfed9
0346b1c759a10000
0346b1c759aa0000
0340210360000001
c04718bc00000000
0000000184dffed3
0346b25fefac0000
0346b25fefb50000
0340210370000001
c04718bc00000000
0000000186a1fed3
0346b2f8859c0000
0346b2f885a50000
0340210380000001
c04718bc00000000
000000018863fed2
0346b3911ba00000
0346b3911ba90000
0340210390000001
c04718bc00000000
000000018a25fec2
0346b429b1ad0000
0346b429b1b60000
03402103a0000001
c04718bc00000000
000000018be7feb5
0346b4c247bc0000
0346b4c247c50000
03402103b0000001
c04718bc00000000
000000018da9febf
0346b55addbf0000
0346b55addc80000
03402103c0000001
c04718bc00000000
000000018f6bfec4
0346b5f373c90000
0346b5f373d20000
0600000000000001
64108403800001ff
03402103d0000001
c04718bc00000000
00000001912dfeb0
0346b68c09d20000
0346b68c09db0000
0600000000000001
6410840380000200
03402103e0000001
c04718bc00000000
0000000192effea1
0346b7249fcc0000
0346b7249fd50000
0600000000000001
64108403fffffe00
03402103f0000001
c04718bc00000000
0000000194b1fead
0346b7bd35d30000
0346b7bd35dc0000
0600000000000001
64108403fffffdff
0340210300000001
c04718bc00000000
000000019673feb3
0346b855cbd50000
0346b855cbde0000
0340210310000001
c04718bc00000000
000000019835fe9f
0346b8ee61e40000
0346b8ee61ed0000
0340210320000001
c04718bc00000000
0000000199f7feab
0346b986f7d30000
0346b986f7dc0000
0600000000000001
64108403800001f5
0340210330000001
c04718bc00000000
000000019bb9fe97
0346ba1f8ddf0000
0346ba1f8de80000
0600000000000001
64108403fffffe0b
0340210340000001
c04718bc00000000
000000019d7bfea3
0346bab823cd0000
0346bab823d60000
0700003000000fa0
08801401000b001c
0400000000000040
0880200000000001
080018210005000c
08001c2100030003
08801401000a001c
0880200000000001
0800182103c91a17
08001c4180000000
800003ff00000000
08801401000b001d
0880200000000001
0800182100040004
08001c2100060005
08801401000a001d
0880200000000001
08001821bab823d6
08001c4100000346
0000ffff00000000
08801401000b001e
0880200000000001
0800182100050006
08001c2100040004
08801401000a001e
0880200000000001
08001821ffffff82
08001c2100000120
08801401000b001f
0880200000000001
0800182100030003
08001c21000c0005
08801401000a001f
0880200000000001
0800182100000055
08001c2100003ea0
1600000000000007
0600000000000001
34103c0000080000
0340207300000001
c04718bc00000000
00000001a1e0fe95
0346bc359c0d0000
0346bc359c160000
0340207310000001
c04718bc00000000
00000001a645fe95
0346bdb3144d0000
0346bdb314560000
0340207320000001
c04718bc00000000
00000001aaaafe95
0346bf308c8d0000
0346bf308c960000
0340207330000001
c04718bc00000000
00000001af0ffe95
0346c0ae04cd0000
0346c0ae04d60000
0500800000000000
6410388400000000
fffffbbf80000000
0340207340000001
c04718bc00000000
0000006eed7bfe2d
0346c22b7d0d0000
0346c22b7d160000
0340207350000001
c04718bc00000000
0000006ef1e0fe2d
0346c3a8f54d0000
0346c3a8f5560000
0340207360000001
c04718bc00000000
0000006ef645fe2d
0346c5266d8d0000
0346c5266d960000
0340207370000001
c04718bc00000000
0000006efaaafe2d
0346c6a3e5cd0000
0346c6a3e5d60000
0500800000000000
6410388400000000
fffffbbf80000000
0340207380000001
c04718bc00000000
0000006eff45fe2d
0346c8215e0d0000
0346c8215e160000
0340207390000001
c04718bc00000000
0000006f03aafe2d
0346c99ed64d0000
0346c99ed6560000
03402073a0000001
c04718bc00000000
0000006f080ffe2d
0346cb1c4e8d0000
0346cb1c4e960000
03402073b0000001
c04718bc00000000
0000006f0c74fe2d
0346cc99c6cd0000
0346cc99c6d60000
0500800000000000
64103b8400000000
fffffbbf80000000
03402073c0000001
c04718bc00000000
0000006fe3c9fe2d
0347159dcb0d0000
0347159dcb160000
03402073d0000001
c04718bc00000000
0000006fe82efe2d
0347171b434d0000
0347171b43560000
03402073e0000001
c04718bc00000000
0000006fec93fe2d
03471898bb8d0000
03471898bb960000
03402073f0000001
c04718bc00000000
0000006ff0f8fe2d
03471a1633cd0000
03471a1633d60000
0700003000000fa0
0400000000000040
08012020000000cc
0801342000000009
1600000000000008
0880080100000006
08800c0100000000
0880100000000001
0600000000000001
3618840000090000
0360310300000001
c04718bc00000000
000000000bc8fe64
034721d5d8440000
034721d5d84d0000
0360310310000001
c04718bc00000000
0000000012a3fe64
03472428f0040000
03472428f00d0000
0600000000000001
6618820480000004
0360310320000001
c04718bc00000000
0000000019d8fe64
0347269a8c440000
0347269a8c4d0000
0600000000000001
6618820480000005
0360310330000001
c04718bc00000000
000000002b3ffe64
03472c812b040000
03472c812b0d0000
0600000000000001
6618830480000001
0360310340000001
c04718bc00000000
000000003d00fe64
034732864e440000
034732864e4d0000
0700003000000fa0
1600000000000009
0880080100000016
08800c0100000000
0400000000000040
0880100000000001
0800082100000016
0360310350000001
c04718bc00000000
0000000043dbfe64
034734d966040000
034734d9660d0000
0360310360000001
c04718bc00000000
000000004b10fe64
0347374b02440000
0347374b024d0000
0360310370000001
c04718bc00000000
000000005c77fe64
03473d31a1040000
03473d31a10d0000
0600000000000001
66188304ffffffff
0360310380000001
c04718bc00000000
000000006e38fe64
03474336c4440000
03474336c44d0000
0700003000000fa0
160000000000000a
0880080100000006
0600000000000001
6618840480000379
0360310390000001
c04718bc00000000
00000000756dfe4c
034745a860840000
034745a8608d0000
08c0100000000001
0581000000000000
66188404fffff8dd
0582000000000000
66188604fffff8dd
03603103a0000001
c04718bc00000000
000000007ca2fe7c
03474819fcc40000
03474819fccd0000
0583000000000000
6618840480000648
0584000000000000
6618860480000648
03603103b0000001
c04718bc00000000
0000000083d7fe4c
03474a8b99040000
03474a8b990d0000
0900000000000000
0700003000000fa0
1400000000000102
1400000000000304
0880080100000016
0600000000000001
66188204800000c6
03603103c0000001
c04718bc00000000
000000008b0cfe4c
03474cfd35440000
03474cfd354d0000
08c0140100000000
08c0100000000001
0581000000000000
66188604fffff836
0582000000000000
66188404fffff836
03603103d0000001
c04718bc00000000
000000009241fe7c
03474f6ed1840000
03474f6ed18d0000
0583000000000000
6618860480000657
0584000000000000
6618840480000657
03603103e0000001
c04718bc00000000
000000009976fe4c
034751e06dc40000
034751e06dcd0000
0900000000000000
0700003000000fa0
1400000000000102
1400000000000304
0880080100000006
03603103f0000001
c04718bc00000000
00000000a0abfe4c
034754520a040000
034754520a0d0000
08c0140100000000
08c0140100000000
08c0100000000001
0581000000000000
66188404fffff868
0582000000000000
66188604fffff868
0360310300000001
c04718bc00000000
00000000a7e0fe7c
034756c3a6440000
034756c3a64d0000
0583000000000000
6618840480000679
0584000000000000
6618860480000679
0360310310000001
c04718bc00000000
00000000af15fe4c
0347593542840000
03475935428d0000
0900000000000000
0700003000000fa0
1400000000000102
1400000000000304
0880080100000016
0600000000000001
6618820480000111
0360310320000001
c04718bc00000000
00000000b64afe4c
03475ba6dec40000
03475ba6decd0000
08c0140100000000
08c0140100000000
08c0140100000000
08c0100000000001
0581000000000000
66188604fffff871
0582000000000000
66188404fffff871
0360310330000001
c04718bc00000000
00000000bd7ffe7c
03475e187b040000
03475e187b0d0000
0583000000000000
661886048000067c
0584000000000000
661884048000067c
0360310340000001
c04718bc00000000
00000000c4b4fe4c
0347608a17440000
0347608a174d0000
0900000000000000
0700003000000fa0
1400000000000102
1400000000000304
0880080100000006
0360310350000001
c04718bc00000000
00000000cbe9fe4c
034762fbb3840000
034762fbb38d0000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0100000000001
0581000000000000
66188404fffff872
0582000000000000
66188604fffff872
0360310360000001
c04718bc00000000
00000000d31efe7c
0347656d4fc40000
0347656d4fcd0000
0583000000000000
661884048000067c
0584000000000000
661886048000067c
0360310370000001
c04718bc00000000
00000000da53fe4c
034767deec040000
034767deec0d0000
0900000000000000
0700003000000fa0
1400000000000102
1400000000000304
0880080100000016
0600000000000001
6618820480000112
0360310380000001
c04718bc00000000
00000000e188fe4c
03476a5088440000
03476a50884d0000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0100000000001
0581000000000000
66188604fffff872
0582000000000000
66188404fffff872
0360310390000001
c04718bc00000000
00000000e8bdfe7c
03476cc224840000
03476cc2248d0000
0583000000000000
661886048000067c
0584000000000000
661884048000067c
03603103a0000001
c04718bc00000000
00000000eff2fe4c
03476f33c0c40000
03476f33c0cd0000
0900000000000000
0700003000000fa0
1400000000000102
1400000000000304
0880080100000006
03603103b0000001
c04718bc00000000
00000000f727fe4c
034771a55d040000
034771a55d0d0000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0100000000001
0581000000000000
66188404fffff872
0582000000000000
66188604fffff872
03603103c0000001
c04718bc00000000
00000000fe5cfe7c
03477416f9440000
03477416f94d0000
0583000000000000
661884048000067c
0584000000000000
661886048000067c
03603103d0000001
c04718bc00000000
000000010591fe4c
0347768895840000
03477688958d0000
0900000000000000
0700003000000fa0
1400000000000102
1400000000000304
0880080100000016
0600000000000001
6618820480000112
03603103e0000001
c04718bc00000000
000000010cc6fe4c
034778fa31c40000
034778fa31cd0000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0100000000001
0581000000000000
66188604fffff872
0582000000000000
66188404fffff872
03603103f0000001
c04718bc00000000
0000000113fbfe7c
03477b6bce040000
03477b6bce0d0000
0583000000000000
661886048000067c
0584000000000000
661884048000067c
0360310300000001
c04718bc00000000
000000011b30fe4c
03477ddd6a440000
03477ddd6a4d0000
0900000000000000
0700003000000fa0
1400000000000102
1400000000000304
1900000000000102
1900000000000304
08801401000a0024
0400000000000040
0880200000000001
080018210297b9f8
08001c4180000000
800003ff00000000
08801401000a0025
0880200000000001
080018217ddd6a4d
08001c4100000347
0000ffff00000000
08801401000a0026
0880200000000001
080018210000019f
08001c21ffffc4a0
08801401000a0027
0880200000000001
0800182100000021
08001c21ffff3080
160000000000000b
0a00000000040000
0c00000000000000
0800082100000016
0600000000000001
36188c0000000000
0360311300000001
c04718bc00000000
000000012076fe64
03477fa72dc40000
03477fa72dcd0000
0360311310000001
c04718bc00000000
000000012751fe64
034781fa45840000
034781fa458d0000
0600000000000001
66188a0000000004
0360311320000001
c04718bc00000000
000000012e86fe64
0347846be1c40000
0347846be1cd0000
0600000000000001
66188a0000000005
0360311330000001
c04718bc00000000
000000013fedfe64
03478a5280840000
03478a52808d0000
0700003000000fa0
0400000000000040
0880100000000001
0360311340000001
c04718bc00000000
0000000146c8fe64
03478ca598440000
03478ca5984d0000
0360311350000001
c04718bc00000000
000000014dfdfe64
03478f1734840000
03478f17348d0000
0360311360000001
c04718bc00000000
000000015f64fe64
034794fdd3440000
034794fdd34d0000
0700003000000fa0
0400000000000040
0801202000000007
0801242000000000
0000000000000000
