5453414300000018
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
1200000000000000
0600000000000001
33091c0000000000
0130123100000001
0700003000000fa0
130000000000000b
0130123110000001
0130123120000001
0130123130000001
0700003000000fa0
1600000000000002
0400000000000001
1200000000000000
0600000000000001
33091a0490000000
0130123190000001
0700003000000fa0
130000000000000b
1600000000000003
0400000000000007
1200000000000000
0600000000000001
33091a0af0000000
01301231f0000001
0700003000000fa0
130000000000000b
1600000000000004
040000000000000d
1200000000000000
0600000000000001
33091a0050000000
0130123150000001
0700003000000fa0
130000000000000b
1600000000000005
0400000000000064
1200000000000000
0600000000000001
33091a06b0000000
01301231b0000001
0700003000000fa0
130000000000000b
1600000000000006
040000000000014d
1200000000000000
0600000000000001
33091a0c10000000
0130123110000001
0700003000000fa0
130000000000010b
0000000000000000
