5453414300000074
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
0010b1350001c700
00a6ea714667f2aa
3940161c337de4f4
b13f94b6eaf8d41e
74a250b7b7c2033c
122040b2cf437f41
c7aee8d6d5dda17b
fbfed87156708f13
c4fc2a6a4fd6ba8f
605207c4a4666051
bde32220a9720917
f35139399bcb0b7c
c6799868263a0874
27f39820df076cd1
b3951a71c875f2c3
30f00f87d1411f51
15cff2295428c3e3
01bd493d96607dba
407e2a414a1c3674
4b92b2d2100aa38b
47b88e26f0d7c5d5
83677494e2a86b04
fd54a90947a0ac25
dcf17b926f5e6f22
f5eac5d7137ee542
48a8709cda160ca5
82d1ef40d6392ccb
7ac4c04006765c0d
b61ff0b3d557fc20
e63a96cd97e43997
66ab545f101f8f60
bec2db53ef874044
240d66324d98e06a
f6d33ca03148cbd2
429b31dd0d8aabdc
40a5234440ccf5c0
d46d7fcd947b6b15
102dbc8dbf7b994d
ae59dc32e44e5c56
8cffffffffffffff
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
0010b0310001c900
003fe1757a2a5fd8
2e0cd1ece5f2663f
c7d74c9f33f51243
7bcebeba62f9ae97
56ad2fda6e0fdf1d
22c5763124ffffff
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
1800000000000001
0b00000000080000
1700000000000004
0a00000000080000
0c00000000000000
1600000000000001
0880140100000055
0880180189abcdef
08801c0101234567
0880200000000002
0880140100010055
0880180189abcdef
08801c0101234567
0880200000000002
08801401000a0055
0880180189abcdef
08801c0101234567
0880200000000002
08801401000b0055
0880180189abcdef
08801c0101234567
0880200000000002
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
0800042100000001
1600000000000002
0880080100000007
08800c0100000000
0880400180020040
0880440100000000
0880100000000001
0600000000000001
3079340000000000
0100f26100000001
0600000000000001
33c4940000010000
0131892100000001
0600000000000001
3c250c0000020000
01c04a1100000001
0600000000000001
3124840000030000
0110490100000001
0600000000000001
338a040000040000
0131140100000001
0600000000000001
37b7240000050000
01716e4100000001
0600000000000001
3426bc0000060000
01404d7100000001
0600000000000001
31aa840000070000
0111550100000001
0600000000000001
3123f40000080000
011047e100000001
0600000000000001
378a240000090000
0171144100000001
0600000000000001
3e87ac00000a0000
01e10f5100000001
0600000000000001
3d357400000b0000
01d06ae100000001
0600000000000001
321f3c00000c0000
01203e7100000001
0600000000000001
30c62c00000d0000
01018c5100000001
0600000000000001
3c586c00000e0000
01c0b0d100000001
0600000000000001
3635b400000f0000
01606b6100000001
0600000000000001
3a65540000100000
01a0caa100000001
0600000000000001
3b99cc0000110000
01b1339100000001
0600000000000001
3736dc0000120000
01706db100000001
0600000000000001
366b940000130000
0160d72100000001
0600000000000001
31f52c0000140000
0111ea5100000001
0600000000000001
31d7b40000150000
0111af6100000001
0600000000000001
355c040000160000
0150b80100000001
0600000000000001
3435340000170000
01406a6100000001
0600000000000001
34d71c0000180000
0141ae3100000001
0600000000000001
3c08c40000190000
01c0118100000001
0600000000000001
32bd2c00001a0000
01217a5100000001
0600000000000001
3ea7b400001b0000
01e14f6100000001
0600000000000001
36362c00001c0000
01606c5100000001
0600000000000001
3dbbd400001d0000
01d177a100000001
0600000000000001
3b329c00001e0000
01b0653100000001
0600000000000001
3aa51400001f0000
01a14a2100000001
0600000000000001
377c6c0000200000
0170f8d100000001
0600000000000001
31446c0000210000
011088d100000001
0600000000000001
3a4c1c0000220000
01a0983100000001
0600000000000001
3a93640000230000
01a126c100000001
0600000000000001
3c7c5c0000240000
01c0f8b100000001
0600000000000001
3af71c0000250000
01a1ee3100000001
0600000000000001
36faf40000260000
0161f5e100000001
0600000000000001
33cb340000270000
0131966100000001
0600000000000001
3202040000280000
0124040100000018
0600000000000001
52020101000011fc
012004011000002f
0600000000000001
3410040000290000
0340200300000046
c04718bc00000000
000009a7f6877e20
034631e9ee790000
034631e9ee820000
0600000000000001
641004007ffffd43
0340200310000046
c04718bc00000000
000009a7fa0b7e33
0346331b1b790000
0346331b1b820000
0600000000000001
641004007ffffd20
0340200320000046
c04718bc00000000
000009a7fd8f7e45
0346344c48790000
0346344c48820000
0600000000000001
641004007ffffd61
0340200330000046
c04718bc00000000
000009a801137e58
0346357d75790000
0346357d75820000
0100f26110000001
0131892110000001
01c04a1110000001
0110490110000001
0131140110000001
01716e4110000001
01404d7110000001
0111550110000001
011047e110000001
0171144110000001
01e10f5110000001
01d06ae110000001
01203e7110000001
01018c5110000001
01c0b0d110000001
01606b6110000001
01a0caa110000001
01b1339110000001
01706db110000001
0160d72110000001
0111ea5110000001
0111af6110000001
0150b80110000001
01406a6110000001
0141ae3110000001
01c0118110000001
01217a5110000001
01e14f6110000001
01606c5110000001
01d177a110000001
01b0653110000001
01a14a2110000001
0170f8d110000001
011088d110000001
01a0983110000001
01a126c110000001
01c0f8b110000001
01a1ee3110000001
0161f5e110000001
0131966110000001
0700003000000fa0
0400000000000040
0801002000000056
0801042000000000
0801082000000000
08010c2000000000
0801102000000000
0801142000000000
0801182000000000
08011c2000000000
0801202000000004
0801242000000003
0801282000000000
08012c2000000001
080130200000002a
0801342000000001
0801382000000000
1600000000000003
0100f26120000001
0131892120000001
01c04a1120000001
0110490120000001
0131140120000001
01716e4120000001
01404d7120000001
0111550120000001
011047e120000001
0171144120000001
01e10f5120000001
01d06ae120000001
01203e7120000001
01018c5120000001
01c0b0d120000001
01606b6120000001
01a0caa120000001
01b1339120000001
01706db120000001
0160d72120000001
0a80000900040000
0311ea5120000001
104718bc00000000
0c00000000000000
0700003000000fa0
0801302000000000
0880100000000001
0600000000000001
3079340330000000
0100f26130000001
0600000000000001
33c4940330010000
0131892130000001
0600000000000001
3c250c0330020000
01c04a1130000001
0600000000000001
3124840330030000
0110490130000001
0600000000000001
338a040330040000
0131140130000001
0600000000000001
37b7240330050000
01716e4130000001
0600000000000001
3426bc0330060000
01404d7130000001
0600000000000001
31aa840330070000
0111550130000001
0600000000000001
3123f40330080000
011047e130000001
0600000000000001
378a240330090000
0171144130000001
0600000000000001
3e87ac03300a0000
01e10f5130000001
0600000000000001
3d357403300b0000
01d06ae130000001
0600000000000001
321f3c03300c0000
01203e7130000001
0600000000000001
30c62c03300d0000
01018c5130000001
0600000000000001
3c586c03300e0000
01c0b0d130000001
0600000000000001
3635b403300f0000
01606b6130000001
0600000000000001
3a65540330100000
01a0caa130000001
0600000000000001
3b99cc0330110000
01b1339130000001
0600000000000001
3736dc0330120000
01706db130000001
0600000000000001
366b940330130000
0160d72130000001
0600000000000001
31f52c0330140000
0111ea5130000001
0600000000000001
31d7b40220150000
0111af6120000001
0600000000000001
355c040220160000
0150b80120000001
0600000000000001
3435340220170000
01406a6120000001
0600000000000001
34d71c0220180000
0141ae3120000001
0600000000000001
3c08c40220190000
01c0118120000001
0600000000000001
32bd2c02201a0000
01217a5120000001
0600000000000001
3ea7b402201b0000
01e14f6120000001
0600000000000001
36362c02201c0000
01606c5120000001
0600000000000001
3dbbd402201d0000
01d177a120000001
0600000000000001
3b329c02201e0000
01b0653120000001
0600000000000001
3aa51402201f0000
01a14a2120000001
0600000000000001
377c6c0220200000
0170f8d120000001
0600000000000001
31446c0220210000
011088d120000001
0600000000000001
3a4c1c0220220000
01a0983120000001
0600000000000001
3a93640220230000
01a126c120000001
0600000000000001
3c7c5c0220240000
01c0f8b120000001
0600000000000001
3af71c0220250000
01a1ee3120000001
0600000000000001
36faf40220260000
0161f5e120000001
0600000000000001
33cb340220270000
0131966120000001
0700003000000fa0
1600000000000004
08800c0100001234
0100f26140000001
0131892140000001
01c04a1140000001
0110490140000001
0131140140000001
01716e4140000001
01404d7140000001
0111550140000001
011047e140000001
0171144140000001
0b80000300040000
01e10f5140000001
01d06ae140000001
01203e7140000001
01018c5140000001
01c0b0d140000001
01606b6140000001
01a0caa140000001
01b1339140000001
01706db140000001
0160d72140000001
0111ea5140000001
0111af6130000001
0150b80130000001
01406a6130000001
0141ae3130000001
01c0118130000001
01217a5130000001
01e14f6130000001
01606c5130000001
01d177a130000001
0700003000000fa0
0800082100000007
08000c2100000000
0800402100000000
0600000000000002
3202040220280000
520201010000127c
012404012000005d
0700003000000fa0
1600000000000005
0a00000000040000
0400000000000040
0811300600000000
0c00000000000000
0801302000000000
0880080100000007
08800c0100000000
0880400180020040
0880440100000000
0880100000000001
0600000000000001
3079340550000000
0100f26150000001
0600000000000001
33c4940550010000
0131892150000001
0600000000000001
3c250c0550020000
01c04a1150000001
0600000000000001
3124840550030000
0110490150000001
0600000000000001
338a040550040000
0131140150000001
0600000000000001
37b7240550050000
01716e4150000001
0600000000000001
3426bc0550060000
01404d7150000001
0600000000000001
31aa840550070000
0111550150000001
0600000000000001
3123f40550080000
011047e150000001
0600000000000001
378a240550090000
0171144150000001
0700003000000fa0
0400000000000040
080100200000000a
0801182000000000
080130200000000a
0800042100000001
1600000000000006
1a000000000001f4
1b71000000000000
0000000000040004
0840044100000000
0000000200000000
0900000000000000
0800042100000001
0880140100000000
0880200000000001
0800184100000000
ffffffc000000000
08001c4100000000
ffffffc000000000
1a000000000001f4
1b71000000000000
0000000000050004
0840044100000000
0000000200000000
0900000000000000
0800042100000001
0880140100000000
0880200000000001
0800184100000000
ffffffc000000000
08001c4100000000
ffffffc000000000
0000000000000000
