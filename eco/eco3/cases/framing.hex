545341430000002f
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
0880080100000007
08800c0100000000
0880100000000001
1600000000000001
0600000000000001
3618040000000000
0160300100000001
0160300110000001
0700003000000fa0
1600000000000002
0500800000000000
1618040000000000
ffffffffffffffe0
0360300120000001
004618bc00000000
0160300120000001
0500800000000000
1618040000000000
ffffffffffffffe0
0360300130000001
00b818bc03000000
0160300130000001
0700003000000fa0
1600000000000003
0600000000000001
161802000000000a
0360300140000001
00470b5400000000
0160300150000001
0600000000000001
1618020000000000
0360300160000001
0047010400000000
0160300170000001
0600000000000001
1618020000000016
0360300180000001
004717b400000000
0160300190000001
0700003000000fa0
1600000000000004
0600000000000001
1618020000000017
03603001a0000001
0047180000000000
03603001b0000001
2047030000000000
01603001b0000001
03603001c0000001
2047052402000000
01603001c0000001
0700003000000fa0
1600000000000005
03603001d0000001
00470c0000000000
0600000000000001
161802000000000b
01603001e0000001
03603001f0000001
0047020000000000
0600000000000001
1618020000000001
0160300100000001
0700003000000fa0
1600000000000006
0600000000000002
3618020140000000
1618020000000008
0360300140000001
0047094400000000
0160300150000001
0700003000000fa0
1600000000000007
0600000000000002
3718840000010000
1718820000000001
0370310300000018
c047020c00000000
000009a7f302fee3
034630b8b2590000
034630b8b2620000
0370310310000018
c04718bc00000000
000009a7f302feee
034630b8b3e90000
034630b8b3f20000
0700003000000fa0
08801401000001a7
0400000000000040
0880200000000001
08001841b8803000
ffffffc000000000
08001c4100000000
ffffffc000000000
0880140100010033
0880200000000001
0800184100000000
ffffffc000000000
08001c4100000000
ffffffc000000000
08801401000a0000
0880200000000001
08001821a1a18eca
08001c4180000016
800003ff00000000
08801401000a0001
0880200000000001
0800182130b8b3f2
08001c4100000346
0000ffff00000000
08801401000a0002
0880200000000001
08001821fffffffe
08001c21000000e0
08801401000a0003
0880200000000001
0800182100000002
08001c21000000e0
0370310320000018
c04718bc00000000
000009a7f686fee3
034631e9df590000
034631e9df620000
0700003000000fa0
08801401000a0003
0400000000000040
0880200000000001
0800182100000003
08001c21fffffee0
1600000000000008
0801002000000016
0801042000000002
0801082000000008
08010c2000000036
0801102000000000
0801142000000000
0801182000000001
08011c2000000000
0801202000000003
0801242000000000
0801282000000000
08012c2000000000
0801302000000002
0801342000000001
0801382000000000
0000000000000000
