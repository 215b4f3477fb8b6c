545341430000015a
0040b0270001c300
0074fb69dee1194c
4fa7a07cce93e05e
861024e658fd57d4
674973b06054adfe
36f526ffffffffff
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
0040b0270001c500
000df26d12a4867b
44735b4c800862a9
9ca8dccea1fa95f9
6e75e1b30b8b581a
2a7698ffffffffff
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
0040b0270001c700
00a6ea714667f2aa
3940161c337de4f4
b13f94b6eaf8d41e
74a250b7b7c20394
bcea03ffffffffff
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
0040b0270001c900
003fe1757a2a5fd8
2e0cd1ece5f2663f
c7d74c9f33f51243
7bcebeba62f9ae3e
9fdc35ffffffffff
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
0040b0270001cb00
00d7d979aeedcb07
23d98cbc9867e78a
dd6e04877cf25068
82fa2dbe0e305938
6851cbffffffffff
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
0040b0270001d100
00a2bf8549351193
013ebe2cafc56d6c
1e352c4056eb0cd7
967f78c810d55937
eb4943ffffffffff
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
0040b0270001d300
003ab6897df87ec2
f60b79fc623aeeb7
34cde4299fe84afc
9dabe7ccbb0b0430
d0b644ffffffffff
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
0040b0270001d500
00d3ae8db1baeaf1
ebd734cc14af7002
4a649c11e8e58821
a3d855cf6742aff6
386a53ffffffffff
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
0040b0270001d700
006ca591e57d5720
e0a4ef9dc624f24d
60fc54f931e3c746
aa04c4d312795a4d
569352ffffffffff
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
0040b0270001cd00
0070d07de1af3836
17a5478c4adb69d6
f306bc70c5f08f8d
89279bc1b967034a
38a2f8ffffffffff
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
a2bf854935119301
3ebe2cafc56d6c1e
352c4056eb0cd796
7f78c810d5590367
e2ec7ae93e5e8b8c
6e2c34aaef3df57c
02bc84583bb733aa
c77922b480a72405
b21d72bbab861278
04be0525b2e73369
cc4d17e81afa2a3c
611911b4710b85cf
eb4b0676d3023ffd
d96938d867e23e1d
69d692bde04dd482
264e2dc8fffc3ffb
636dced40d492b52
c327647b64a72dd0
b34f8d91e62648b5
ec1310a782f36ac2
f47b618bb4d4eeb1
9cf022c503ad19b9
81b19f1a82009f0d
0040b0270001e900
002efb69dee1194c
4fa7a07cce93e05e
861024e658fd57d4
674973b06054add2
7406edffffffffff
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
0040b0270001fd00
00c201ddbff26498
0cd2d20d06d093e0
fe3bfc3899b26806
2a4df716cc8d0963
7b9921ffffffffff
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
5bf9e1f3b5d1c701
9f8dddb845152b13
d3b420e2afa62b30
79661978c4b43186
9168112e8ff947b0
15ccafe6db3e8f34
7c70732cacd5ca03
397d3db8c31ed3fe
3ae7c6ee1c05226e
6cf1235f71804c89
34a84746b71380f1
f5667f0e9e4e0936
8f4ff6c9134cd152
dcd531b8bf33da2a
333593c887b9c512
e6f9d8110c9b4d47
c6769b582b26cb75
9c4ed28c7db0b231
b0ee4f4ad61d127d
450f3f5bc75d1749
1836ad321eeb89ee
e636fe71634d4bb4
e5ab74635a99de4b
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
1600000000000001
0800002154534131
0800042100000001
0800082100000007
08000c2100000000
0800142100000000
0800182100000000
08001c2100000000
08002c2100000000
0800342100000000
0800402100000000
0800442100000000
0800482100000000
08004c2100000000
0800502100000000
0800542100000000
0800582100000000
08005c2100000000
0800602100000000
0800642100000000
0800682100000000
08006c2100000000
0800702100000000
0800742100000000
0800782100000000
08007c2100000000
0800802100000000
0800842100000000
0800882100000000
08008c2100000000
0800902100000000
0800942100000000
0800982100000000
08009c2100000000
0800a02100000000
0800a42100000000
0800a82100000000
0800ac2100000000
0800b02100000000
0800b42100000000
0800b82100000000
0800bc2100000000
0800c02100000000
0800c42100000000
0800c82100000000
0800cc2100000000
0800d02100000000
0800d42100000000
0800d82100000000
0800dc2100000000
0800282000000000
0801002000000000
0801042000000000
0801082000000000
08010c2000000000
0801102000000000
0801142000000000
0801182000000000
08011c2000000000
0801202000000000
0801242000000000
0801282000000000
08012c2000000000
0801302000000000
0801342000000000
0801382000000000
1600000000000002
08800801ffffffff
0800082100000037
088008015a5a5a5a
0800082100000012
08800801a5a5a5a5
0800082100000025
0880080100000000
0800082100000000
08800c01ffffffff
08000c2100ffffff
08800c015a5a5a5a
08000c21005a5a5a
08800c01a5a5a5a5
08000c2100a5a5a5
08800c0100000000
08000c2100000000
08801401ffffffff
08001421000f01ff
088014015a5a5a5a
08001421000a005a
08801401a5a5a5a5
08001421000501a5
0880140100000000
0800142100000000
08801801ffffffff
08001821ffffffff
088018015a5a5a5a
080018215a5a5a5a
08801801a5a5a5a5
08001821a5a5a5a5
0880180100000000
0800182100000000
08801c01ffffffff
08001c21ffffffff
08801c015a5a5a5a
08001c215a5a5a5a
08801c01a5a5a5a5
08001c21a5a5a5a5
08801c0100000000
08001c2100000000
08802c01ffffffff
08002c210000ffff
08802c015a5a5a5a
08002c2100005a5a
08802c01a5a5a5a5
08002c210000a5a5
08802c0100000000
08002c2100000000
08803401ffffffff
0800342100ffffff
088034015a5a5a5a
08003421005a5a5a
08803401a5a5a5a5
0800342100a5a5a5
0880340100000000
0800342100000000
08804001ffffffff
08004021e00f1fff
088040015a5a5a5a
08004021400a1a5a
08804001a5a5a5a5
08004021a00505a5
0880400100000000
0800402100000000
08804401ffffffff
0800442100ffffff
088044015a5a5a5a
08004421005a5a5a
08804401a5a5a5a5
0800442100a5a5a5
0880440100000000
0800442100000000
08804801ffffffff
08004821e00f1fff
088048015a5a5a5a
08004821400a1a5a
08804801a5a5a5a5
08004821a00505a5
0880480100000000
0800482100000000
08804c01ffffffff
08004c2100ffffff
08804c015a5a5a5a
08004c21005a5a5a
08804c01a5a5a5a5
08004c2100a5a5a5
08804c0100000000
08004c2100000000
08805001ffffffff
08005021e00f1fff
088050015a5a5a5a
08005021400a1a5a
08805001a5a5a5a5
08005021a00505a5
0880500100000000
0800502100000000
08805401ffffffff
0800542100ffffff
088054015a5a5a5a
08005421005a5a5a
08805401a5a5a5a5
0800542100a5a5a5
0880540100000000
0800542100000000
08805801ffffffff
08005821e00f1fff
088058015a5a5a5a
08005821400a1a5a
08805801a5a5a5a5
08005821a00505a5
0880580100000000
0800582100000000
08805c01ffffffff
08005c2100ffffff
08805c015a5a5a5a
08005c21005a5a5a
08805c01a5a5a5a5
08005c2100a5a5a5
08805c0100000000
08005c2100000000
08806001ffffffff
08006021e00f1fff
088060015a5a5a5a
08006021400a1a5a
08806001a5a5a5a5
08006021a00505a5
0880600100000000
0800602100000000
08806401ffffffff
0800642100ffffff
088064015a5a5a5a
08006421005a5a5a
08806401a5a5a5a5
0800642100a5a5a5
0880640100000000
0800642100000000
08806801ffffffff
08006821e00f1fff
088068015a5a5a5a
08006821400a1a5a
08806801a5a5a5a5
08006821a00505a5
0880680100000000
0800682100000000
08806c01ffffffff
08006c2100ffffff
08806c015a5a5a5a
08006c21005a5a5a
08806c01a5a5a5a5
08006c2100a5a5a5
08806c0100000000
08006c2100000000
08807001ffffffff
08007021e00f1fff
088070015a5a5a5a
08007021400a1a5a
08807001a5a5a5a5
08007021a00505a5
0880700100000000
0800702100000000
08807401ffffffff
0800742100ffffff
088074015a5a5a5a
08007421005a5a5a
08807401a5a5a5a5
0800742100a5a5a5
0880740100000000
0800742100000000
08807801ffffffff
08007821e00f1fff
088078015a5a5a5a
08007821400a1a5a
08807801a5a5a5a5
08007821a00505a5
0880780100000000
0800782100000000
08807c01ffffffff
08007c2100ffffff
08807c015a5a5a5a
08007c21005a5a5a
08807c01a5a5a5a5
08007c2100a5a5a5
08807c0100000000
08007c2100000000
08808001ffffffff
08008021e00f1fff
088080015a5a5a5a
08008021400a1a5a
08808001a5a5a5a5
08008021a00505a5
0880800100000000
0800802100000000
08808401ffffffff
0800842100ffffff
088084015a5a5a5a
08008421005a5a5a
08808401a5a5a5a5
0800842100a5a5a5
0880840100000000
0800842100000000
08808801ffffffff
08008821e00f1fff
088088015a5a5a5a
08008821400a1a5a
08808801a5a5a5a5
08008821a00505a5
0880880100000000
0800882100000000
08808c01ffffffff
08008c2100ffffff
08808c015a5a5a5a
08008c21005a5a5a
08808c01a5a5a5a5
08008c2100a5a5a5
08808c0100000000
08008c2100000000
08809001ffffffff
08009021e00f1fff
088090015a5a5a5a
08009021400a1a5a
08809001a5a5a5a5
08009021a00505a5
0880900100000000
0800902100000000
08809401ffffffff
0800942100ffffff
088094015a5a5a5a
08009421005a5a5a
08809401a5a5a5a5
0800942100a5a5a5
0880940100000000
0800942100000000
08809801ffffffff
08009821e00f1fff
088098015a5a5a5a
08009821400a1a5a
08809801a5a5a5a5
08009821a00505a5
0880980100000000
0800982100000000
08809c01ffffffff
08009c2100ffffff
08809c015a5a5a5a
08009c21005a5a5a
08809c01a5a5a5a5
08009c2100a5a5a5
08809c0100000000
08009c2100000000
0880a001ffffffff
0800a021e00f1fff
0880a0015a5a5a5a
0800a021400a1a5a
0880a001a5a5a5a5
0800a021a00505a5
0880a00100000000
0800a02100000000
0880a401ffffffff
0800a42100ffffff
0880a4015a5a5a5a
0800a421005a5a5a
0880a401a5a5a5a5
0800a42100a5a5a5
0880a40100000000
0800a42100000000
0880a801ffffffff
0800a821e00f1fff
0880a8015a5a5a5a
0800a821400a1a5a
0880a801a5a5a5a5
0800a821a00505a5
0880a80100000000
0800a82100000000
0880ac01ffffffff
0800ac2100ffffff
0880ac015a5a5a5a
0800ac21005a5a5a
0880ac01a5a5a5a5
0800ac2100a5a5a5
0880ac0100000000
0800ac2100000000
0880b001ffffffff
0800b021e00f1fff
0880b0015a5a5a5a
0800b021400a1a5a
0880b001a5a5a5a5
0800b021a00505a5
0880b00100000000
0800b02100000000
0880b401ffffffff
0800b42100ffffff
0880b4015a5a5a5a
0800b421005a5a5a
0880b401a5a5a5a5
0800b42100a5a5a5
0880b40100000000
0800b42100000000
0880b801ffffffff
0800b821e00f1fff
0880b8015a5a5a5a
0800b821400a1a5a
0880b801a5a5a5a5
0800b821a00505a5
0880b80100000000
0800b82100000000
0880bc01ffffffff
0800bc2100ffffff
0880bc015a5a5a5a
0800bc21005a5a5a
0880bc01a5a5a5a5
0800bc2100a5a5a5
0880bc0100000000
0800bc2100000000
0880c001ffffffff
0800c021800f1fff
0880c0015a5a5a5a
0800c021000a1a5a
0880c001a5a5a5a5
0800c021800505a5
0880c00100000000
0800c02100000000
0880c401ffffffff
0800c421800f1fff
0880c4015a5a5a5a
0800c421000a1a5a
0880c401a5a5a5a5
0800c421800505a5
0880c40100000000
0800c42100000000
0880c801ffffffff
0800c821800f1fff
0880c8015a5a5a5a
0800c821000a1a5a
0880c801a5a5a5a5
0800c821800505a5
0880c80100000000
0800c82100000000
0880cc01ffffffff
0800cc21800f1fff
0880cc015a5a5a5a
0800cc21000a1a5a
0880cc01a5a5a5a5
0800cc21800505a5
0880cc0100000000
0800cc2100000000
0880d001ffffffff
0800d021800f1fff
0880d0015a5a5a5a
0800d021000a1a5a
0880d001a5a5a5a5
0800d021800505a5
0880d00100000000
0800d02100000000
0880d401ffffffff
0800d421800f1fff
0880d4015a5a5a5a
0800d421000a1a5a
0880d401a5a5a5a5
0800d421800505a5
0880d40100000000
0800d42100000000
0880d801ffffffff
0800d821800f1fff
0880d8015a5a5a5a
0800d821000a1a5a
0880d801a5a5a5a5
0800d821800505a5
0880d80100000000
0800d82100000000
0880dc01ffffffff
0800dc21800f1fff
0880dc015a5a5a5a
0800dc21000a1a5a
0880dc01a5a5a5a5
0800dc21800505a5
0880dc0100000000
0800dc2100000000
0880080100000010
0800082100000010
0880080100000017
0800082100000017
0880000112345678
0800002154534131
08800401ffffffff
0800042100000001
08a028000000ffff
0800282000000000
08a1000000001234
0801002000000000
0800032054534131
08800e0000123456
08000d2000123456
08800c0100000000
0800302000000000
0890300000030123
08a1380000001234
0801382000000000
1600000000000003
0810382000000000
08903800ffffffff
08103c2000000000
08903c00ffffffff
0810e02000000000
0890e000ffffffff
0810e42000000000
0890e400ffffffff
0810f82000000000
0890f800ffffffff
0810fc2000000000
0890fc00ffffffff
0811402000000000
08914000ffffffff
0811442000000000
08914400ffffffff
0812002000000000
08920000ffffffff
0814002000000000
08940000ffffffff
0818002000000000
08980000ffffffff
081ffc2000000000
089ffc00ffffffff
0800082100000017
08000c2100000000
0800142100000000
0800182100000000
08001c2100000000
08002c2100000000
0800342100000000
0800402100000000
0800442100000000
0800482100000000
08004c2100000000
0800502100000000
0800542100000000
0800582100000000
08005c2100000000
0800602100000000
0800642100000000
0800682100000000
08006c2100000000
0800702100000000
0800742100000000
0800782100000000
08007c2100000000
0800802100000000
0800842100000000
0800882100000000
08008c2100000000
0800902100000000
0800942100000000
0800982100000000
08009c2100000000
0800a02100000000
0800a42100000000
0800a82100000000
0800ac2100000000
0800b02100000000
0800b42100000000
0800b82100000000
0800bc2100000000
0800c02100000000
0800c42100000000
0800c82100000000
0800cc2100000000
0800d02100000000
0800d42100000000
0800d82100000000
0800dc2100000000
1600000000000004
0580000000000000
4000040000000000
0880140100000000
0880180180000001
08801c0190000000
0880200000000002
0880140100000001
088018018007000a
08801c0190010003
0880200000000002
0880140100000055
08801801825303a6
08801c01905500ff
0880200000000002
08801401000000aa
0880180184a6074f
08801c0190aa01fe
0880200000000002
08801401000001fe
088018018df215eb
08801c0191fe05fa
0880200000000002
08801401000001ff
088018018df915f4
08801c0191ff05fd
0880200000000002
0880140100010000
0880180180000002
08801c01a0000000
0880200000000002
0880140100010001
0880180180070009
08801c01a0010003
0880200000000002
0880140100010055
08801801825303a5
08801c01a05500ff
0880200000000002
08801401000100aa
0880180184a6074c
08801c01a0aa01fe
0880200000000002
08801401000101fe
088018018df215e8
08801c01a1fe05fa
0880200000000002
08801401000101ff
088018018df915f7
08801c01a1ff05fd
0880200000000002
0880140100020000
0880180180000003
08801c01b0000000
0880200000000002
0880140100020001
0880180180070008
08801c01b0010003
0880200000000002
0880140100020055
08801801825303a4
08801c01b05500ff
0880200000000002
08801401000200aa
0880180184a6074d
08801c01b0aa01fe
0880200000000002
08801401000201fe
088018018df215e9
08801c01b1fe05fa
0880200000000002
08801401000201ff
088018018df915f6
08801c01b1ff05fd
0880200000000002
0880140100030000
0880180180000004
08801c01c0000000
0880200000000002
0880140100030001
088018018007000f
08801c01c0010003
0880200000000002
0880140100030055
08801801825303a3
08801c01c05500ff
0880200000000002
08801401000300aa
0880180184a6074a
08801c01c0aa01fe
0880200000000002
08801401000301fe
088018018df215ee
08801c01c1fe05fa
0880200000000002
08801401000301ff
088018018df915f1
08801c01c1ff05fd
0880200000000002
0880140100040000
0880180180000005
08801c01d0000000
0880200000000002
0880140100040001
088018018007000e
08801c01d0010003
0880200000000002
0880140100040055
08801801825303a2
08801c01d05500ff
0880200000000002
08801401000400aa
0880180184a6074b
08801c01d0aa01fe
0880200000000002
08801401000401fe
088018018df215ef
08801c01d1fe05fa
0880200000000002
08801401000401ff
088018018df915f0
08801c01d1ff05fd
0880200000000002
0880140100050000
0880180180000006
08801c01e0000000
0880200000000002
0880140100050001
088018018007000d
08801c01e0010003
0880200000000002
0880140100050055
08801801825303a1
08801c01e05500ff
0880200000000002
08801401000500aa
0880180184a60748
08801c01e0aa01fe
0880200000000002
08801401000501fe
088018018df215ec
08801c01e1fe05fa
0880200000000002
08801401000501ff
088018018df915f3
08801c01e1ff05fd
0880200000000002
0880140100060000
0880180180000007
08801c01f0000000
0880200000000002
0880140100060001
088018018007000c
08801c01f0010003
0880200000000002
0880140100060055
08801801825303a0
08801c01f05500ff
0880200000000002
08801401000600aa
0880180184a60749
08801c01f0aa01fe
0880200000000002
08801401000601fe
088018018df215ed
08801c01f1fe05fa
0880200000000002
08801401000601ff
088018018df915f2
08801c01f1ff05fd
0880200000000002
0880140100070000
0880180180000008
08801c0100000000
0880200000000002
0880140100070001
0880180180070003
08801c0100010003
0880200000000002
0880140100070055
08801801825303af
08801c01005500ff
0880200000000002
08801401000700aa
0880180184a60746
08801c0100aa01fe
0880200000000002
08801401000701fe
088018018df215e2
08801c0101fe05fa
0880200000000002
08801401000701ff
088018018df915fd
08801c0101ff05fd
0880200000000002
0880140100080000
0880180180000009
08801c0110000000
0880200000000002
0880140100080001
0880180180070002
08801c0110010003
0880200000000002
0880140100080055
08801801825303ae
08801c01105500ff
0880200000000002
08801401000800aa
0880180184a60747
08801c0110aa01fe
0880200000000002
08801401000801fe
088018018df215e3
08801c0111fe05fa
0880200000000002
08801401000801ff
088018018df915fc
08801c0111ff05fd
0880200000000002
0880140100090000
088018018000000a
08801c0120000000
0880200000000002
0880140100090001
0880180180070001
08801c0120010003
0880200000000002
0880140100090055
08801801825303ad
08801c01205500ff
0880200000000002
08801401000900aa
0880180184a60744
08801c0120aa01fe
0880200000000002
08801401000901fe
088018018df215e0
08801c0121fe05fa
0880200000000002
08801401000901ff
088018018df915ff
08801c0121ff05fd
0880200000000002
08801401000a0000
088018018000000b
08801c0130000000
0880200000000002
08801401000a0001
0880180180070000
08801c0130010003
0880200000000002
08801401000a0055
08801801825303ac
08801c01305500ff
0880200000000002
08801401000a00aa
0880180184a60745
08801c0130aa01fe
0880200000000002
08801401000a00fe
0880180186f20ae1
08801c0130fe02fa
0880200000000002
08801401000a00ff
0880180186f90afe
08801c0130ff02fd
0880200000000002
08801401000b0000
088018018000000c
08801c0140000000
0880200000000002
08801401000b0001
0880180180070007
08801c0140010003
0880200000000002
08801401000b0055
08801801825303ab
08801c01405500ff
0880200000000002
08801401000b00aa
0880180184a60742
08801c0140aa01fe
0880200000000002
08801401000b00fe
0880180186f20ae6
08801c0140fe02fa
0880200000000002
08801401000b00ff
0880180186f90af9
08801c0140ff02fd
0880200000000002
0880140100000000
0880200000000001
0800182180000001
08001c2190000000
0880140100000001
0880200000000001
080018218007000a
08001c2190010003
0880140100000055
0880200000000001
08001821825303a6
08001c21905500ff
08801401000000aa
0880200000000001
0800182184a6074f
08001c2190aa01fe
08801401000001fe
0880200000000001
080018218df215eb
08001c2191fe05fa
08801401000001ff
0880200000000001
080018218df915f4
08001c2191ff05fd
0880140100010000
0880200000000001
0800182180000002
08001c21a0000000
0880140100010001
0880200000000001
0800182180070009
08001c21a0010003
0880140100010055
0880200000000001
08001821825303a5
08001c21a05500ff
08801401000100aa
0880200000000001
0800182184a6074c
08001c21a0aa01fe
08801401000101fe
0880200000000001
080018218df215e8
08001c21a1fe05fa
08801401000101ff
0880200000000001
080018218df915f7
08001c21a1ff05fd
0880140100020000
0880200000000001
0800186180000003
ffffffff80000003
08001c61b0000000
ffffffffb2000000
0880140100020001
0880200000000001
0800182180070008
08001c21b0010003
0880140100020055
0880200000000001
08001821825303a4
08001c21b05500ff
08801401000200aa
0880200000000001
0800182184a6074d
08001c21b0aa01fe
08801401000201fe
0880200000000001
080018218df215e9
08001c21b1fe05fa
08801401000201ff
0880200000000001
080018218df915f6
08001c21b1ff05fd
0880140100030000
0880200000000001
0800182180000004
08001c21c0000000
0880140100030001
0880200000000001
080018218007000f
08001c21c0010003
0880140100030055
0880200000000001
08001821825303a3
08001c21c05500ff
08801401000300aa
0880200000000001
0800182184a6074a
08001c21c0aa01fe
08801401000301fe
0880200000000001
080018218df215ee
08001c21c1fe05fa
08801401000301ff
0880200000000001
080018218df915f1
08001c21c1ff05fd
0880140100040000
0880200000000001
0800182180000005
08001c21d0000000
0880140100040001
0880200000000001
080018218007000e
08001c21d0010003
0880140100040055
0880200000000001
08001821825303a2
08001c21d05500ff
08801401000400aa
0880200000000001
0800182184a6074b
08001c21d0aa01fe
08801401000401fe
0880200000000001
080018218df215ef
08001c21d1fe05fa
08801401000401ff
0880200000000001
080018218df915f0
08001c21d1ff05fd
0880140100050000
0880200000000001
0800182180000006
08001c21e0000000
0880140100050001
0880200000000001
080018218007000d
08001c21e0010003
0880140100050055
0880200000000001
08001821825303a1
08001c21e05500ff
08801401000500aa
0880200000000001
0800182184a60748
08001c21e0aa01fe
08801401000501fe
0880200000000001
080018218df215ec
08001c21e1fe05fa
08801401000501ff
0880200000000001
080018218df915f3
08001c21e1ff05fd
0880140100060000
0880200000000001
0800182180000007
08001c21f0000000
0880140100060001
0880200000000001
080018218007000c
08001c21f0010003
0880140100060055
0880200000000001
08001821825303a0
08001c21f05500ff
08801401000600aa
0880200000000001
0800182184a60749
08001c21f0aa01fe
08801401000601fe
0880200000000001
080018218df215ed
08001c21f1fe05fa
08801401000601ff
0880200000000001
080018218df915f2
08001c21f1ff05fd
0880140100070000
0880200000000001
0800182180000008
08001c2100000000
0880140100070001
0880200000000001
0800182180070003
08001c2100010003
0880140100070055
0880200000000001
08001821825303af
08001c21005500ff
08801401000700aa
0880200000000001
0800182184a60746
08001c2100aa01fe
08801401000701fe
0880200000000001
080018218df215e2
08001c2101fe05fa
08801401000701ff
0880200000000001
080018218df915fd
08001c2101ff05fd
0880140100080000
0880200000000001
0800182180000009
08001c2110000000
0880140100080001
0880200000000001
0800182180070002
08001c2110010003
0880140100080055
0880200000000001
08001821825303ae
08001c21105500ff
08801401000800aa
0880200000000001
0800182184a60747
08001c2110aa01fe
08801401000801fe
0880200000000001
080018218df215e3
08001c2111fe05fa
08801401000801ff
0880200000000001
080018218df915fc
08001c2111ff05fd
0880140100090000
0880200000000001
080018218000000a
08001c2120000000
0880140100090001
0880200000000001
0800182180070001
08001c2120010003
0880140100090055
0880200000000001
08001821825303ad
08001c21205500ff
08801401000900aa
0880200000000001
0800182184a60744
08001c2120aa01fe
08801401000901fe
0880200000000001
080018218df215e0
08001c2121fe05fa
08801401000901ff
0880200000000001
080018218df915ff
08001c2121ff05fd
08801401000a0000
0880200000000001
080018218000000b
08001c2130000000
08801401000a0001
0880200000000001
0800182180070000
08001c2130010003
08801401000a0055
0880200000000001
08001821825303ac
08001c21305500ff
08801401000a00aa
0880200000000001
0800182184a60745
08001c2130aa01fe
08801401000a00fe
0880200000000001
0800182186f20ae1
08001c2130fe02fa
08801401000a00ff
0880200000000001
0800182186f90afe
08001c2130ff02fd
08801401000b0000
0880200000000001
080018218000000c
08001c2140000000
08801401000b0001
0880200000000001
0800182180070007
08001c2140010003
08801401000b0055
0880200000000001
08001821825303ab
08001c21405500ff
08801401000b00aa
0880200000000001
0800182184a60742
08001c2140aa01fe
08801401000b00fe
0880200000000001
0800182186f20ae6
08001c2140fe02fa
08801401000b00ff
0880200000000001
0800182186f90af9
08001c2140ff02fd
08801401000a0155
0880200000000001
08001821825303ac
08001c21305500ff
08801401000a0101
0880180189abcdef
08801c0101234567
0880200000000002
08801401000a0001
0880200000000001
0800182189abcdef
08001c2101234567
08801401000b0155
0880200000000001
08001821825303ab
08001c21405500ff
08801401000b0101
0880180189abcdef
08801c0101234567
0880200000000002
08801401000b0001
0880200000000001
0800182189abcdef
08001c2101234567
0880140100000055
0880180111111111
08801c0122222222
08801401000c0055
0890200000000001
0890200000000002
08801401000d0055
0890200000000001
0890200000000002
08801401000e0055
0890200000000001
0890200000000002
08801401000f0055
0890200000000001
0890200000000002
0800182111111111
08001c2122222222
0880140100000055
0880200000000001
08001821825303a6
08001c21905500ff
0880140100010055
0880200000000001
08001821825303a5
08001c21a05500ff
0880140100020055
0880200000000001
08001821825303a4
08001c21b05500ff
0880140100030055
0880200000000001
08001821825303a3
08001c21c05500ff
0880140100040055
0880200000000001
08001821825303a2
08001c21d05500ff
0880140100050055
0880200000000001
08001821825303a1
08001c21e05500ff
0880140100060055
0880200000000001
08001821825303a0
08001c21f05500ff
0880140100070055
0880200000000001
08001821825303af
08001c21005500ff
0880140100080055
0880200000000001
08001821825303ae
08001c21105500ff
0880140100090055
0880200000000001
08001821825303ad
08001c21205500ff
08801401000a0055
0880200000000001
08001821825303ac
08001c21305500ff
08801401000b0055
0880200000000001
08001821825303ab
08001c21405500ff
0a00000000040000
0c00000000000000
0880140100000055
0880200000000001
0800182100000000
08001c2100000000
0880140100010055
0880200000000001
0800182100000000
08001c2100000000
08801401000a0055
0880200000000001
0800182100000000
08001c2100000000
08801401000b0055
0880200000000001
0800182100000000
08001c2100000000
0880140100020055
0880200000000001
08001821825303a4
08001c21b05500ff
0880140100070055
0880200000000001
08001821825303af
08001c21005500ff
1600000000000005
0880080100000007
08800c0100000000
0880400180010060
0880440100000000
0880100000000001
0600000000000002
3103040000000000
51030104000010fc
0114060100000001
0700003000000fa0
0400000000000040
0880240000000001
0880400100000000
0880480180010061
08800c0100000005
0880080100000006
0600000000000001
5103010400001104
0114060110000018
0600000000000001
31030c0000010000
0114061100000018
040000000000001e
0700003000000fa0
0400000000000040
0880240000000001
0600000000000001
5103010400001188
011406012000002f
0114061110000018
040000000000001e
0700003000000fa0
0400000000000040
0880240000000001
0600000000000001
510301040000120c
0114060130000046
0114061120000018
040000000000001e
0700003000000fa0
0400000000000040
0880240000000001
0600000000000001
5103010400001290
011406014000005d
0114061130000018
040000000000001e
0700003000000fa0
0400000000000040
0880240000000001
0880100000000001
0114060150000074
0600000000000001
51030914000011fc
011406114000002f
040000000000001e
0700003000000fa0
0400000000000040
0880240000000002
011406016000008b
0600000000000001
510309140000120c
0114061150000046
040000000000001e
0700003000000fa0
0400000000000040
0880240000000002
01140601700000a2
0600000000000001
5103091400001290
011406116000005d
040000000000001e
0700003000000fa0
0400000000000040
0880240000000002
01140601800000b9
0600000000000001
5103091400001314
01140611700000d0
040000000000001e
0700003000000fa0
0400000000000040
0880240000000002
0880080100000007
08800c0100000000
0880400180010060
0880440100000000
0880480100000000
08804c0100000000
0880100000000001
1600000000000006
0600000000000001
3503840000020000
01500701000000e7
0500800000000000
1503840000000000
ffffffffffffffe0
03500701100000e7
000018bc00000000
0600000000000001
1503820000000006
03500701100000e7
0047073400000000
03500701200000e7
2047040000000000
0600000000000001
3503808220020000
01580701200000e7
0600000000000001
3503820270020000
01500701700000e7
0500800000000000
5103000400001000
fffffffffffff003
01140601900000fe
0600000000000001
35038c0000030000
0350071300000115
c04718bc00000000
000009a7f686fee8
034631e9e01c0000
034631e9e0250000
0600000000000001
65038c007ffffc65
0350071310000115
c04718bc00000000
000009a7fa0aff01
0346331b0d1c0000
0346331b0d250000
0600000000000001
65038c007ffffc2c
0350071320000115
c04718bc00000000
000009a7fd8eff19
0346344c3a1c0000
0346344c3a250000
0700003000000fa0
0400000000000040
0801002000000019
0801042000000001
0801082000000001
08010c200000001b
0801102000000000
0801142000000000
0801182000000001
08011c2000000001
0801202000000003
0801242000000002
0801282000000001
08012c2000000009
0801302000000004
0801342000000001
0801382000000000
08813c0000000001
0801002000000000
0801042000000000
0801082000000000
08010c2000000000
0801102000000000
0801142000000000
0801182000000000
08011c2000000000
0801202000000000
0801242000000000
0801282000000000
08012c2000000000
0801302000000004
0801342000000001
0801382000000000
01500701800000e7
0700003000000fa0
0400000000000040
0801002000000001
0801042000000000
0801082000000000
08010c2000000000
0801102000000000
0801142000000000
0801182000000000
08011c2000000000
0801202000000000
0801242000000000
0801282000000000
08012c2000000000
0801302000000004
0801342000000001
0801382000000000
1600000000000007
0880080100000007
08800c0100000000
0880400180010060
0880440100000000
0880480100000000
08804c0100000000
0880500100000000
0880540100000000
0880580180010063
08805c0100000000
0880100000000001
0600000000000001
5103010400001f7c
01140601a000012c
0600000000000002
31031c0000040000
5103193400001f7c
011406310000012c
0700003000000fa0
0400000000000040
0800282000000009
0880240000000001
0800282000000008
088024000000ffff
0800282000000000
088024000000ffff
0800282000000000
1600000000000008
0a00000000040000
1700000000000004
0800044000000000
0000000100000000
0811000600000000
0890100000000001
0c00000000000000
1700000000000004
0800042100000001
0801002000000000
1600000000000009
0800082100000007
0880080100000010
0800082100000010
08800801ffffffff
0800082100000037
0880080100000007
0800082100000007
0880080100000017
0800082100000017
0b00000000040000
1700000000000004
0800082100000007
160000000000000a
0800082100000007
0880080100000020
0800082100000020
08800801ffffffff
0800082100000037
0880080100000027
0800082100000027
0880080100000010
0800082100000010
0880080100000007
0800082100000007
0880080100000037
0800082100000037
0b00000000040000
1700000000000004
0800082100000007
160000000000000b
0880080100000006
08800c0100000000
0880100000000001
0600000000000001
3020040000000000
0100400100000143
0600000000000001
3120040000010000
0110400100000143
0600000000000001
3220040000020000
0120400100000143
0600000000000001
3320040000030000
0130400100000143
0600000000000001
3420040000040000
0140400100000143
0600000000000001
3520040000050000
0150400100000143
0600000000000001
3620040000060000
0160400100000143
0600000000000001
3720040000070000
0170400100000143
0600000000000001
3820040000080000
0180400100000143
0600000000000001
3920040000090000
0190400100000143
0600000000000001
3a200400000a0000
01a0400100000143
0600000000000001
3b200400000b0000
01b0400100000143
0600000000000001
3c200400000c0000
01c0400100000143
0600000000000001
3d200400000d0000
01d0400100000143
0600000000000001
3e200400000e0000
01e0400100000143
0600000000000001
3f200400000f0000
01f0400100000143
0600000000000001
30200c0000100000
0100401100000143
0600000000000001
31200c0000110000
0110401100000143
0600000000000001
32200c0000120000
0120401100000143
0600000000000001
33200c0000130000
0130401100000143
0600000000000001
34200c0000140000
0140401100000143
0600000000000001
35200c0000150000
0150401100000143
0600000000000001
36200c0000160000
0160401100000143
0600000000000001
37200c0000170000
0170401100000143
0600000000000001
38200c0000180000
0180401100000143
0600000000000001
39200c0000190000
0190401100000143
0600000000000001
3a200c00001a0000
01a0401100000143
0600000000000001
3b200c00001b0000
01b0401100000143
0600000000000001
3c200c00001c0000
01c0401100000143
0600000000000001
3d200c00001d0000
01d0401100000143
0600000000000001
3e200c00001e0000
01e0401100000143
0600000000000001
3f200c00001f0000
01f0401100000143
0600000000000001
3020140000200000
0100402100000143
0600000000000001
3120140000210000
0110402100000143
0600000000000001
3220140000220000
0120402100000143
0600000000000001
3320140000230000
0130402100000143
0600000000000001
3420140000240000
0140402100000143
0600000000000001
3520140000250000
0150402100000143
0600000000000001
3620140000260000
0160402100000143
0600000000000001
3720140000270000
0170402100000143
0600000000000001
3820140000280000
0180402100000143
0600000000000001
3920140000290000
0190402100000143
0600000000000001
3a201400002a0000
01a0402100000143
0600000000000001
3b201400002b0000
01b0402100000143
0600000000000001
3c201400002c0000
01c0402100000143
0600000000000001
3d201400002d0000
01d0402100000143
0600000000000001
3e201400002e0000
01e0402100000143
0600000000000001
3f201400002f0000
01f0402100000143
0880080100000026
0800082100000026
0600000000000001
30201c0000300000
0100403100000143
0600000000000001
31201c0000310000
0110403100000143
0600000000000001
32201c0000320000
0120403100000143
0600000000000001
33201c0000330000
0130403100000143
0600000000000001
34201c0000340000
0140403100000143
0600000000000001
35201c0000350000
0150403100000143
0600000000000001
36201c0000360000
0160403100000143
0600000000000001
37201c0000370000
0170403100000143
0600000000000001
38201c0000380000
0180403100000143
0600000000000001
39201c0000390000
0190403100000143
0600000000000001
3a201c00003a0000
01a0403100000143
0600000000000001
3b201c00003b0000
01b0403100000143
0600000000000001
3c201c00003c0000
01c0403100000143
0600000000000001
3d201c00003d0000
01d0403100000143
0600000000000001
3e201c00003e0000
01e0403100000143
0600000000000001
3f201c00003f0000
01f0403100000143
0700003000000fa0
160000000000000c
0400000000000040
0880100000000001
0100404100000143
0110404100000143
0120404100000143
0130404100000143
0140404100000143
0150404100000143
0160404100000143
0170404100000143
0180404100000143
0190404100000143
01a0404100000143
01b0404100000143
01c0404100000143
01d0404100000143
01e0404100000143
01f0404100000143
0100405100000143
0110405100000143
0120405100000143
0130405100000143
0140405100000143
0150405100000143
0160405100000143
0170405100000143
0180405100000143
0190405100000143
01a0405100000143
01b0405100000143
01c0405100000143
01d0405100000143
01e0405100000143
01f0405100000143
0100406100000143
0110406100000143
0120406100000143
0130406100000143
0140406100000143
0150406100000143
0160406100000143
0170406100000143
0180406100000143
0190406100000143
01a0406100000143
01b0406100000143
01c0406100000143
01d0406100000143
01e0406100000143
01f0406100000143
0100407100000143
0110407100000143
0120407100000143
0130407100000143
0140407100000143
0150407100000143
0160407100000143
0170407100000143
0180407100000143
0190407100000143
01a0407100000143
01b0407100000143
01c0407100000143
01d0407100000143
01e0407100000143
01f0407100000143
0500800000000000
3020409000000000
fffffff0ffffffff
0108408100000143
0100408110000143
0600000000000001
3900044000810000
0190000900000143
0600000000000001
39000c4000820000
0190001900000143
0100404110000143
0180404110000143
0100405110000143
0180405110000143
0100406110000143
0180406110000143
0100407110000143
0180407110000143
0100408120000143
0700003000000fa0
0400000000000040
080100200000008d
08011c2000000001
0801302000000083
0880140100020040
0880200000000001
0800182100000002
08001c21891a2653
0880140100030040
0880200000000001
0800182100000000
08001c2100000000
0880140100020080
0880200000000001
0800182100000002
08001c21911a2657
0880140100030080
0880200000000001
0800182100000000
08001c2100000000
160000000000000d
0600000000000001
3120220140410000
0110404140000143
0120404100000143
0600000000000001
3220220100420000
0120404100000143
0600000000000001
3320208110430000
0138404110000143
0880080100000026
08800c0100000004
0400000000000040
0880100000000001
0600000000000001
3420202110440000
0140404110000143
0140404120000143
0110408100000143
0120408100000143
0130408100000143
0140408100000143
0e00000000000000
0346344cdc08f5fa
0600000000000001
3420202330440000
0140404130000143
0700003000000fa0
0880080100000026
08800c0100000000
0400000000000040
0880100000000001
0801182000000002
08011c2000000002
0880140100020041
0880200000000001
0800182100000002
08001c21a11a2657
0880140100030041
0880200000000001
0800182100000000
08001c2100010000
0880140100020042
0880200000000001
0800182100000003
08001c21851a2657
0880140100030042
0880200000000001
0800182100000000
08001c2100010000
0880140100020043
0880200000000001
0800182100000002
08001c21811a2639
0880140100030043
0880200000000001
0800182100000000
08001c2100000001
0880140100020044
0880200000000001
0800182100000004
08001c21991a266f
0880140100030044
0880200000000001
0800182100000002
08001c2100000000
160000000000000e
0d01ff0000000000
0150408100000143
0160408100000143
0170408100000143
0180408100000143
0190408100000143
01a0408100000143
01b0408100000143
01c0408100000143
01d0408100000143
01e0408100000143
01f0408100000143
0100409100000143
0110409100000143
0120409100000143
0130409100000143
0140409100000143
0150409100000143
0160409100000143
0170409100000143
0180409100000143
0190409100000143
01a0409100000143
01b0409100000143
01c0409100000143
01d0409100000143
01e0409100000143
01f0409100000143
010040a100000143
011040a100000143
012040a100000143
013040a100000143
014040a100000143
015040a100000143
016040a100000143
017040a100000143
018040a100000143
019040a100000143
01a040a100000143
01b040a100000143
01c040a100000143
0600000000000001
3520220160450000
0150404160000143
0600000000000001
3620220160460000
0160404160000143
0600000000000001
3720220160470000
0170404160000143
0600000000000001
3820220270480000
0180404170000143
0600000000000001
3920220160490000
0190404160000143
0600000000000001
3a202201604a0000
01a0404160000143
04000000000000c8
0d00ff0000000000
0700003000000fa0
0400000000000040
0801142000000000
0801182000000008
160000000000000f
0880080100000006
01d040a100000143
01e040a100000143
01f040a100000143
08c0100000000001
0580000000000000
30205c0000b20000
010040b100000143
0580000000000000
31205c0000b30000
011040b100000143
0580000000000000
32205c0000b40000
012040b100000143
0580000000000000
33205c0000b50000
013040b100000143
0580000000000000
34205c0000b60000
014040b100000143
0900000000000000
0600000000000001
35205c0000b70000
015040b100000143
0600000000000001
36205c0000b80000
016040b100000143
0600000000000001
37205c0000b90000
017040b100000143
0700003000000fa0
0880080100000026
0600000000000001
38205c0000ba0000
018040b100000143
0600000000000001
39205c0000bb0000
019040b100000143
0600000000000001
3a205c0000bc0000
01a040b100000143
08c0140100000000
08c0140100000000
08c0100000000001
0580000000000000
3b205c0000bd0000
01b040b100000143
0580000000000000
3c205c0000be0000
01c040b100000143
0580000000000000
3d205c0000bf0000
01d040b100000143
0580000000000000
3e205c0000c00000
01e040b100000143
0580000000000000
3f205c0000c10000
01f040b100000143
0900000000000000
010040c100000143
011040c100000143
012040c100000143
0700003000000fa0
0880080100000006
013040c100000143
014040c100000143
015040c100000143
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0100000000001
0580000000000000
3620640000c80000
016040c100000143
0580000000000000
3720640000c90000
017040c100000143
0580000000000000
3820640000ca0000
018040c100000143
0580000000000000
3920640000cb0000
019040c100000143
0580000000000000
3a20640000cc0000
01a040c100000143
0900000000000000
0600000000000001
3b20640000cd0000
01b040c100000143
0600000000000001
3c20640000ce0000
01c040c100000143
0600000000000001
3d20640000cf0000
01d040c100000143
0700003000000fa0
0880080100000026
0600000000000001
3e20640000d00000
01e040c100000143
0600000000000001
3f20640000d10000
01f040c100000143
0600000000000001
30206c0000d20000
010040d100000143
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0100000000001
0580000000000000
31206c0000d30000
011040d100000143
0580000000000000
32206c0000d40000
012040d100000143
0580000000000000
33206c0000d50000
013040d100000143
0580000000000000
34206c0000d60000
014040d100000143
0580000000000000
35206c0000d70000
015040d100000143
0900000000000000
016040d100000143
017040d100000143
018040d100000143
0700003000000fa0
0880080100000006
019040d100000143
01a040d100000143
01b040d100000143
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0100000000001
0580000000000000
3c206c0000de0000
01c040d100000143
0580000000000000
3d206c0000df0000
01d040d100000143
0580000000000000
3e206c0000e00000
01e040d100000143
0580000000000000
3f206c0000e10000
01f040d100000143
0580000000000000
3020740000e20000
010040e100000143
0900000000000000
0600000000000001
3120740000e30000
011040e100000143
0600000000000001
3220740000e40000
012040e100000143
0600000000000001
3320740000e50000
013040e100000143
0700003000000fa0
0880080100000026
0600000000000001
3420740000e60000
014040e100000143
0600000000000001
3520740000e70000
015040e100000143
0600000000000001
3620740000e80000
016040e100000143
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0140100000000
08c0100000000001
0580000000000000
3720740000e90000
017040e100000143
0580000000000000
3820740000ea0000
018040e100000143
0580000000000000
3920740000eb0000
019040e100000143
0580000000000000
3a20740000ec0000
01a040e100000143
0580000000000000
3b20740000ed0000
01b040e100000143
0900000000000000
01c040e100000143
01d040e100000143
01e040e100000143
0700003000000fa0
1600000000000010
0a00000000040000
0c00000000000000
0800082100000026
0600000000000001
3f20740000000000
01f040e100000143
0600000000000001
30207c0000010000
010040f100000143
0600000000000001
31207c0000020000
011040f100000143
0600000000000001
32207c0000030000
012040f100000143
0600000000000001
33207c0000040000
013040f100000143
0600000000000001
34207c0000050000
014040f100000143
0600000000000001
35207c0000060000
015040f100000143
0600000000000001
36207c0000070000
016040f100000143
0700003000000fa0
0400000000000040
0880100000000001
017040f100000143
018040f100000143
019040f100000143
01a040f100000143
01b040f100000143
01c040f100000143
01d040f100000143
01e040f100000143
0700003000000fa0
1600000000000011
0b00000000040000
1700000000000004
0800082100000007
01f040f100000143
0100410100000143
0110410100000143
0120410100000143
0130410100000143
0140410100000143
0150410100000143
0160410100000143
0700003000000fa0
0400000000000040
0880100000000001
0600000000000001
3720840000180000
0170410100000143
0600000000000001
3820840000190000
0180410100000143
0600000000000001
39208400001a0000
0190410100000143
0600000000000001
3a208400001b0000
01a0410100000143
0600000000000001
3b208400001c0000
01b0410100000143
0600000000000001
3c208400001d0000
01c0410100000143
0600000000000001
3d208400001e0000
01d0410100000143
0600000000000001
3e208400001f0000
01e0410100000143
0700003000000fa0
0400000000000040
0801002000000020
0801142000000000
0801302000000020
0000000000000000
