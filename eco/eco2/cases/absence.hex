545341430000008b
0000b00d0001c100
000001e100e8f95e
7dffffffffffffff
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
3fe1757a2a5fd82e
0cd1ece5f2663fc7
d74c9f33f512437b
cebeba62f9ae9756
ad2fda6e0fdf1d22
3bc383cc142760e2
cc39a8f032641958
be6d28ca5e50ad81
fed84d42da01ab16
830e4ec2b268500b
d03dccab41d40511
74b256dcac6fde16
8b55e73063bd1bc1
3c2a65ffa522a8f9
3bd0239afb5b9f5e
47045dd1b902c2cc
ab1dc06f830c04dd
bf90e2bac44d0066
666bc4f636f07ef7
8fdc55e15f02f35d
b6a9f03710e6ff21
63b7db2de7e0ef08
a885c8f7cc8c3b93
52a30afa510e9b92
9ddcfdb1d6271bed
bfe434ba96169d73
34b63c2ae961c030
15bfa16386b7db3a
95556a91ff768435
8439992f42250bd1
ce1aad8217f9fd49
fb13221aa752a4e4
af29ed56f13d8375
29d003df54f2dcdc
c666d12a0a552c85
7db5c3f8a977ace6
6273bfd7a314d004
26c3a9a1c514caec
93b3e0fab90c063c
12bdbdd486bdac9a
274919ec0d922339
f228c54d8c248b5a
ae1811ca1db841c6
3345488636bd5d57
76c4316e2850346e
05188ebba2bad87c
0000b00d0005c100
000001e10082bf30
e2ffffffffffffff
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
84911261d6e7f87c
36539d16c02ab119
ee54044c9093e781
8d93438157b776b8
2f9ef1a11e7792ef
af09c2806d814e03
20fa0763c6cf18fa
53a02a772825398b
55b534568f955795
f001498871fcf5a4
27d828fd4085ef72
bd99ae96ed230061
ad30529b61193e04
b192a94404749b95
bd45e132388d647e
83d848f5dc8ac4d3
ee65c486ccdb40d5
a9155acc5dbf3a6e
989aaa1ae4bf70b9
5cb46fad2e307c79
d2ae013007b4549f
92e0d53ab6b7c9c7
722df9cc7df40ab9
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
0e00000000000000
034636ae81000000
0600000000000001
3000040000000000
0304000100000001
404718bc00000000
034636ae81000000
034636ae8108828f
0e00000000000000
03463ca462000000
0304000110000001
404718bc00000000
03463ca462000000
03463ca46208828f
0e00000000000000
0346429a43000000
0304000120000001
404718bc00000000
0346429a43000000
0346429a4308828f
0e00000000000000
0346489024000000
0304000130000001
404718bc00000000
0346489024000000
034648902408828f
0e00000000000000
03464e8605000000
0304000140000001
404718bc00000000
03464e8605000000
03464e860508828f
0700003000000fa0
0e00000000000000
0346665d89000000
04000000000030b0
0700003000000fa0
0e00000000000000
034672494b000000
0600000000000001
4000040000000000
04000000000030b0
0700003000000fa0
0e00000000000000
0346842aee000000
04000000000030b0
0700003000000fa0
0e00000000000000
034684c384800000
0600000000000001
3000002550000000
0304000150000001
404718bc00000000
034684c384800000
034684c38488828f
0e00000000000000
03468ab965800000
0304000160000001
404718bc00000000
03468ab965800000
03468ab96588828f
0700003000000fa0
1600000000000002
0600000000000001
3110040000010000
0310200300000018
c04718bc00000000
000009a901b6fe64
03468c8328f70000
03468c8329000000
0310200310000018
c04718bc00000000
000009a906fcfe64
03468e4cec6e0000
03468e4cec770000
0310200320000018
c04718bc00000000
000009a90c42fe64
03469016afe50000
03469016afee0000
0e00000000000000
03469025f2250000
0304000170000001
404718bc00000000
03469025f2250000
03469025f22d828f
0310200330000018
c04718bc00000000
000009a911b5fe63
034691efb59c0000
034691efb5a50000
0310200340000018
c04718bc00000000
000009a916fbfe63
034693b979130000
034693b9791c0000
0310200350000018
c04718bc00000000
000009a91c41fe63
034695833c8a0000
034695833c930000
0e00000000000000
034695927eca0000
0304000180000001
404718bc00000000
034695927eca0000
034695927ed2828f
0700003000000fa0
0e00000000000000
0346992605ca0000
0400000000000860
0700003000000fa0
0e00000000000000
03469cb98cca0000
0500800000000000
7000040000000000
f00007ffffffffff
0400000000000860
0700003000000fa0
0e00000000000000
03469cc8cf0a0000
0304000190000001
404718bc00000000
03469cc8cf0a0000
03469cc8cf12828f
0e00000000000000
03469e92928a0000
0400000000000860
0700003000000fa0
0600000000000001
611003007ffffffb
0310200360000018
c04718bc00000000
000009a937dafe63
03469ededdc10000
03469ededdca0000
0e00000000000000
03469eee20010000
03040001a0000001
404718bc00000000
03469eee20010000
03469eee2009828f
0700003000000fa0
0e00000000000000
0346a6152e010000
0500800000000000
7000040000000000
f00007ffffffffff
0400000000000860
0e00000000000000
0346a62470410000
03040001b0000001
404718bc00000000
0346a62470410000
0346a6247049828f
0700003000000fa0
1600000000000003
0e00000000000000
0346ac1a51410000
03040001c0000001
404718bc00000000
0346ac1a51410000
0346ac1a5149828f
0600000000000001
31200c0000020000
011040110480002f
0600000000000001
3220140000030000
012040210480002f
0600000000000001
33201c0000040000
013040310480002f
0600000000000001
3420240000050000
014040410480002f
0600000000000001
35202c0000060000
015040510480002f
0600000000000001
3620340000070000
016040610480002f
0600000000000001
37203c0000080000
017040710480002f
0600000000000001
3820440000090000
018040810480002f
0600000000000001
39204c00000a0000
019040910480002f
0600000000000001
3a205400000b0000
01a040a10480002f
0600000000000001
3b205c00000c0000
01b040b10480002f
0600000000000001
3c206400000d0000
01c040c10480002f
0600000000000001
3d206c00000e0000
01d040d10480002f
0600000000000001
3e207400000f0000
01e040e10480002f
0600000000000001
3f207c0000100000
01f040f10480002f
011040111480002f
012040211480002f
013040311480002f
014040411480002f
015040511480002f
016040611480002f
0e00000000000000
0346b21043020a45
03040001d0000001
404718bc00000000
0346b21043020a45
0346b210430a8cd4
017040711480002f
018040811480002f
019040911480002f
01a040a11480002f
01b040b11480002f
01c040c11480002f
01d040d11480002f
01e040e11480002f
01f040f11480002f
011040112480002f
012040212480002f
013040312480002f
014040412480002f
015040512480002f
016040612480002f
017040712480002f
018040812480002f
019040912480002f
01a040a12480002f
01b040b12480002f
01c040c12480002f
0e00000000000000
0346b80634c3148a
03040001e0000001
404718bc00000000
0346b80634c3148a
0346b80634cb9719
01d040d12480002f
01e040e12480002f
01f040f12480002f
011040113480002f
012040213480002f
013040313480002f
014040413480002f
015040513480002f
016040613480002f
017040713480002f
018040813480002f
019040913480002f
01a040a13480002f
01b040b13480002f
01c040c13480002f
01d040d13480002f
01e040e13480002f
01f040f13480002f
011040114480002f
012040214480002f
013040314480002f
0e00000000000000
0346bdfc26841ecf
03040001f0000001
404718bc00000000
0346bdfc26841ecf
0346bdfc268ca15e
014040414480002f
015040514480002f
016040614480002f
017040714480002f
018040814480002f
019040914480002f
01a040a14480002f
01b040b14480002f
01c040c14480002f
01d040d14480002f
01e040e14480002f
01f040f14480002f
011040115480002f
012040215480002f
013040315480002f
014040415480002f
015040515480002f
016040615480002f
017040715480002f
018040815480002f
019040915480002f
0e00000000000000
0346c3f218452914
0304000100000001
404718bc00000000
0346c3f218452914
0346c3f2184daba3
01a040a15480002f
01b040b15480002f
01c040c15480002f
01d040d15480002f
01e040e15480002f
01f040f15480002f
011040116480002f
012040216480002f
013040316480002f
014040416480002f
015040516480002f
016040616480002f
017040716480002f
018040816480002f
019040916480002f
01a040a16480002f
01b040b16480002f
01c040c16480002f
01d040d16480002f
01e040e16480002f
01f040f16480002f
0700003000000fa0
0e00000000000000
0346e7b56f063359
0600000000000001
4000040000000000
011040117480002f
012040217480002f
013040317480002f
014040417480002f
015040517480002f
016040617480002f
017040717480002f
018040817480002f
019040917480002f
01a040a17480002f
01b040b17480002f
01c040c17480002f
01d040d17480002f
01e040e17480002f
01f040f17480002f
011040118480002f
012040218480002f
013040318480002f
014040418480002f
015040518480002f
016040618480002f
017040718480002f
018040818480002f
019040918480002f
01a040a18480002f
01b040b18480002f
01c040c18480002f
01d040d18480002f
01e040e18480002f
01f040f18480002f
011040119480002f
012040219480002f
013040319480002f
014040419480002f
015040519480002f
016040619480002f
017040719480002f
018040819480002f
019040919480002f
01a040a19480002f
01b040b19480002f
01c040c19480002f
01d040d19480002f
01e040e19480002f
01f040f19480002f
01104011a480002f
01204021a480002f
01304031a480002f
01404041a480002f
01504051a480002f
01604061a480002f
01704071a480002f
01804081a480002f
01904091a480002f
01a040a1a480002f
01b040b1a480002f
01c040c1a480002f
01d040d1a480002f
01e040e1a480002f
01f040f1a480002f
01104011b480002f
01204021b480002f
01304031b480002f
01404041b480002f
01504051b480002f
01604061b480002f
01704071b480002f
01804081b480002f
01904091b480002f
01a040a1b480002f
01b040b1b480002f
01c040c1b480002f
01d040d1b480002f
01e040e1b480002f
01f040f1b480002f
01104011c480002f
01204021c480002f
01304031c480002f
01404041c480002f
01504051c480002f
01604061c480002f
01704071c480002f
01804081c480002f
01904091c480002f
01a040a1c480002f
01b040b1c480002f
01c040c1c480002f
01d040d1c480002f
01e040e1c480002f
01f040f1c480002f
01104011d480002f
01204021d480002f
01304031d480002f
01404041d480002f
01504051d480002f
01604061d480002f
01704071d480002f
01804081d480002f
01904091d480002f
01a040a1d480002f
01b040b1d480002f
01c040c1d480002f
01d040d1d480002f
01e040e1d480002f
01f040f1d480002f
01104011e480002f
01204021e480002f
01304031e480002f
01404041e480002f
01504051e480002f
01604061e480002f
01704071e480002f
01804081e480002f
01904091e480002f
01a040a1e480002f
01b040b1e480002f
01c040c1e480002f
01d040d1e480002f
01e040e1e480002f
01f040f1e480002f
01104011f480002f
01204021f480002f
01304031f480002f
01404041f480002f
01504051f480002f
01604061f480002f
01704071f480002f
01804081f480002f
01904091f480002f
01a040a1f480002f
01b040b1f480002f
01c040c1f480002f
01d040d1f480002f
01e040e1f480002f
01f040f1f480002f
011040110480002f
012040210480002f
013040310480002f
014040410480002f
015040510480002f
016040610480002f
017040710480002f
018040810480002f
019040910480002f
01a040a10480002f
01b040b10480002f
01c040c10480002f
01d040d10480002f
01e040e10480002f
01f040f10480002f
011040111480002f
012040211480002f
013040311480002f
014040411480002f
015040511480002f
016040611480002f
017040711480002f
018040811480002f
019040911480002f
01a040a11480002f
01b040b11480002f
01c040c11480002f
01d040d11480002f
01e040e11480002f
01f040f11480002f
011040112480002f
012040212480002f
013040312480002f
014040412480002f
0700003000000fa0
0e00000000000000
0346e84e8c5ac2f2
0600000000000001
3000002110000000
0304000110000001
404718bc00000000
0346e84e8c5ac2f2
0346e84e8c634581
0e00000000000000
0346ee446d5ac2f2
0304000120000001
404718bc00000000
0346ee446d5ac2f2
0346ee446d634581
0700003000000fa0
1600000000000004
0600000000000001
31100c0000110000
0310201300000018
c04718bc00000000
000009aa27477e6d
0346f00e30d10000
0346f00e30da0000
015040512480002f
016040612480002f
017040712480002f
018040812480002f
019040912480002f
01a040a12480002f
0310201310000018
c04718bc00000000
000009aa2c8d7e8e
0346f1d7f9110000
0346f1d7f91a0000
01b040b12480002f
01c040c12480002f
01d040d12480002f
01e040e12480002f
01f040f12480002f
011040113480002f
0310201320000018
c04718bc00000000
000009aa31d37eaf
0346f3a1c1510000
0346f3a1c15a0000
0e00000000000000
0346f3b103910000
0304000130000001
404718bc00000000
0346f3b103910000
0346f3b10399828f
012040213480002f
013040313480002f
014040413480002f
015040513480002f
016040613480002f
017040713480002f
0310201330000018
c04718bc00000000
000009aa37467ed0
0346f57acbd10000
0346f57acbda0000
018040813480002f
019040913480002f
01a040a13480002f
01b040b13480002f
01c040c13480002f
01d040d13480002f
0310201340000018
c04718bc00000000
000009aa3c8c7ef1
0346f74494110000
0346f744941a0000
01e040e13480002f
01f040f13480002f
011040114480002f
012040214480002f
013040314480002f
014040414480002f
0310201350000018
c04718bc00000000
000009aa41d27f11
0346f90e5c510000
0346f90e5c5a0000
0e00000000000000
0346f91d9e910000
0304000140000001
404718bc00000000
0346f91d9e910000
0346f91d9e99828f
015040514480002f
016040614480002f
017040714480002f
018040814480002f
019040914480002f
01a040a14480002f
0700003000000fa0
0e00000000000000
0346fcb12a5a70a6
01b040b14480002f
01c040c14480002f
01d040d14480002f
01e040e14480002f
01f040f14480002f
011040115480002f
012040215480002f
013040315480002f
014040415480002f
015040515480002f
016040615480002f
017040715480002f
018040815480002f
019040915480002f
01a040a15480002f
01b040b15480002f
01c040c15480002f
01d040d15480002f
01e040e15480002f
01f040f15480002f
011040116480002f
012040216480002f
013040316480002f
0700003000000fa0
0e00000000000000
03470044c3b3f5cd
0500800000000000
7000040080000000
f00007ffffffffff
014040416480002f
015040516480002f
016040616480002f
017040716480002f
018040816480002f
019040916480002f
01a040a16480002f
01b040b16480002f
01c040c16480002f
01d040d16480002f
01e040e16480002f
01f040f16480002f
011040117480002f
012040217480002f
013040317480002f
014040417480002f
015040517480002f
016040617480002f
017040717480002f
018040817480002f
019040917480002f
01a040a17480002f
01b040b17480002f
0700003000000fa0
0e00000000000000
03470054184d7af4
0304000150000001
404718bc00000000
03470054184d7af4
034700541855fd83
0600000000000001
61100b00ffffffec
0310201360000018
c04718bc00000000
000009aa5825ff04
034700a063840000
034700a0638d0000
0e00000000000000
034700afa5c40000
0304000160000001
404718bc00000000
034700afa5c40000
034700afa5cc828f
0700003000000fa0
0e00000000000000
034707d6b3c40000
0500800000000000
7000040080000000
f00007ffffffffff
01c040c17480002f
01d040d17480002f
01e040e17480002f
01f040f17480002f
011040118480002f
012040218480002f
013040318480002f
014040418480002f
015040518480002f
016040618480002f
017040718480002f
018040818480002f
019040918480002f
01a040a18480002f
01b040b18480002f
01c040c18480002f
01d040d18480002f
01e040e18480002f
01f040f18480002f
011040119480002f
012040219480002f
013040319480002f
014040419480002f
0e00000000000000
034707e6085d8527
0304000170000001
404718bc00000000
034707e6085d8527
034707e6086607b6
0700003000000fa0
0400000000000040
08010020000001a1
080120200000000e
0801302000000012
1600000000000005
0a00000000040000
0c00000000000000
0880080100000007
08800c0100000000
0880100000000001
0600000000000001
3128040000000000
0110500100000046
0600000000000001
31280c0000010000
0110501100000046
0600000000000001
3128140000020000
0110502100000046
0600000000000001
31281c0000030000
0110503100000046
0600000000000001
3128240000040000
0110504100000046
0600000000000001
31282c0000050000
0110505100000046
0700003000000fa0
1600000000000006
08802c0100000024
0880c00180050100
0880c40180070101
0880c80100050102
0880cc0180050000
040000000000012c
0400000000000040
0801102000000000
0801302000000006
1600000000000007
0e00000000000000
0347e3ec80640000
0f00000000000000
0000000000000000
0000000000000000
000000000008828f
08c0100000000001
0110500110000046
0110501110000046
0110502110000046
0110503110000046
0110504110000046
0110505110000046
0110500120000046
0110501120000046
0110502120000046
0110503120000046
0110504120000046
0110505120000046
0110500130000046
0110501130000046
0110502130000046
0110503130000046
0110504130000046
0110505130000046
0110500140000046
0110501140000046
0110502140000046
0110503140000046
0110504140000046
0110505140000046
0110500150000046
0110501150000046
0110502150000046
0110503150000046
0110504150000046
0110505150000046
0110500160000046
0110501160000046
0110502160000046
0110503160000046
0110504160000046
0110505160000046
0110500170000046
0110501170000046
0110502170000046
0110503170000046
0110504170000046
0110505170000046
0110500180000046
0110501180000046
0110502180000046
0110503180000046
0110504180000046
0110505180000046
0900000000000000
0f00000000000000
0000000000cc3d71
000000000008828f
000000000008828f
0700003000000fa0
0400000000000040
0801002000000036
0801102000000000
0801302000000009
08801401000000e0
0880200000000001
080018419000c000
ffffffc000000000
08001c4100000000
ffffffc000000000
0880140100010060
0880200000000001
0800184100000000
ffffffc000000000
08001c4100000000
ffffffc000000000
0880140100000030
0880200000000001
08001841a800e000
ffffffc000000000
08001c4100000000
ffffffc000000000
08801401000101f0
0880200000000001
0800184100000000
ffffffc000000000
08001c4100000000
ffffffc000000000
0880140100000130
0880200000000001
08001841a8010000
ffffffc000000000
08001c4100000000
ffffffc000000000
08801401000100f0
0880200000000001
0800184100000000
ffffffc000000000
08001c4100000000
ffffffc000000000
0880140100000011
0880200000000001
0800184100000000
ffffffc000000000
08001c4100000000
ffffffc000000000
0880140100010151
0880200000000001
0800184100000000
ffffffc000000000
08001c4100000000
ffffffc000000000
0880140100020006
0880200000000001
0800182100000000
08001c2181f1f640
0880140100030006
0880200000000001
0800182100000000
08001c2100000000
0880140100020007
0880200000000001
0800182100000000
08001c2181f1f640
0880140100030007
0880200000000001
0800182100000000
08001c2100000000
0880140100020008
0880200000000001
0800182100000000
08001c2181f1f640
0880140100030008
0880200000000001
0800182100000000
08001c2100000000
1600000000000008
0600000000000001
3128840000090000
0310510300000018
c04718bc00000000
000009acf6d3fe60
0347e40b04db0000
0347e40b04e40000
0310510310000018
c04718bc00000000
000009acf895fe60
0347e4a39b5b0000
0347e4a39b640000
0600000000000001
4128020000000000
0400000000000040
0880300000010500
0600000000000001
41280a0000010000
0880300000010501
0600000000000001
4128120000020000
0880300000010502
0600000000000001
41281a0000030000
0880300000010503
0600000000000001
4128220000040000
0880300000010504
0600000000000001
41282a0000050000
0880300000010505
0600000000000001
4128820000090000
0880300000010510
0700003000000fa0
0801302000000003
08801401000000be
0880200000000001
0800184100000000
ffffffc000000000
08001c4100000000
ffffffc000000000
08801401000101d6
0880200000000001
0800184100000000
ffffffc000000000
08001c4100000000
ffffffc000000000
1600000000000009
08803401000186a0
0880080100000007
08800c010007bfa4
0880100000000001
0600000000000001
3500004990070000
035400099000005d
404718bc00000000
0347e949cae40000
0347e949caec828f
03540001a000005d
404718bc00000000
0347eea715640000
0347eea7156c828f
03540001b000005d
404718bc00000000
0347f4045fe40000
0347f4045fec828f
03540001c000005d
404718bc00000000
0347f961aa640000
0347f961aa6c828f
0600000000000001
3318040000090000
0330300100000046
404718bc00000000
0347fcd090640000
0347fcd0906c828f
03540001d000005d
404718bc00000000
0347febef4e40000
0347febef4ec828f
0700003000000fa0
0e00000000000000
034802eb10640000
0600000000000001
4200040000060000
0400000000003110
0700003000000fa0
160000000000000a
0e00000000000000
034802eb14640000
0540000000000000
4508040000080000
0540000000000000
4318020000090000
0400000000003110
0700003000000fa0
0400000000000040
0801302000000003
08801401000001f7
0880200000000001
0800184100000000
ffffffc000000000
08001c4100000000
ffffffc000000000
0880140100010163
0880200000000001
0800184100000000
ffffffc000000000
08001c4100000000
ffffffc000000000
160000000000000b
0350100190000046
404718bc00000000
034802fa56a40000
034802fa56ac828f
03540001e000005d
404718bc00000000
034814dbf9a40000
034814dbf9ac828f
0600000000000001
3508002aa0080000
03501001a0000046
404718bc00000000
034821f8e8640000
034821f8e86c828f
03540001f000005d
404718bc00000000
034822082aa40000
034822082aac828f
0700003000000fa0
0400000000000040
0801002000000042
0801102000000000
0801302000000003
0880080100000007
08800c0100000000
0880100000000001
160000000000000c
035400010000005d
404718bc00000000
034822176ce40000
034822176cec828f
0600000000000001
33180c0000090000
0330301100000074
404718bc00000000
0348221770cc0000
0348221770d4828f
0600000000000001
3318040110050000
0330300110000074
404718bc00000000
0348221774b40000
0348221774bc828f
0700003000000fa0
0400000000000040
0801002000000045
0801302000000005
160000000000000d
035400011000005d
404718bc00000000
03482226b6f40000
03482226b6fc828f
032400014000005d
404718bc00000000
03482226badc0000
03482226bae4828f
08802c0100000020
08803401000493e0
0880080100000007
08800c0100000000
0400000000000040
0880100000000001
0330300120000074
404718bc00000000
03482226bec40000
03482226becc828f
0330301110000074
404718bc00000000
03482226c2ac0000
03482226c2b4828f
035400012000005d
404718bc00000000
0348310d69740000
0348310d697c828f
0330300130000074
404718bc00000000
0348310d6d5c0000
0348310d6d64828f
0330301120000074
404718bc00000000
0348310d71440000
0348310d714c828f
0700003000000fa0
0e00000000000000
0348412548f40000
0600000000000001
4200060000060000
0400000000003130
0700003000000fa0
0880340100000000
0880080100000007
08800c0100000000
0400000000000040
0880100000000001
0801302000000004
160000000000000e
035400013000005d
404718bc00000000
034841348b340000
034841348b3c828f
0600000000000001
37080c0000060000
0370101100000074
404718bc00000000
034841348f1c0000
034841348f24828f
0600000000000001
3508140000040000
0350102100000074
404718bc00000000
0348413493040000
03484134930c828f
0700003000000fa0
0400000000000040
0890300000050100
0890300000050000
0890300000020000
0890300000030302
0600000000000001
47080a0000060000
0880300000070101
0600000000000001
4508120000040000
0880300000050102
0600000000000001
43180a0000090000
0880300000030301
0700003000000fa0
0801302000000003
160000000000000f
0600000000000001
3420040000090000
0340400100000074
404718bc00000000
0348413493040000
03484134930c828f
0600000000000001
34200c0000040000
0340401100000074
404718bc00000000
0348413496ec0000
0348413496f4828f
0600000000000001
3420140000060000
0340402100000074
404718bc00000000
034841349ad40000
034841349adc828f
0600000000000001
34201c0000030000
0340403100000074
404718bc00000000
034841349ebc0000
034841349ec4828f
0600000000000001
3420240000020000
0340404100000074
404718bc00000000
03484134a2a40000
03484134a2ac828f
0600000000000001
34202c0000010000
0340405100000074
404718bc00000000
03484134a68c0000
03484134a694828f
0600000000000001
3420340000000000
0340406100000074
404718bc00000000
03484134aa740000
03484134aa7c828f
0600000000000001
34203c00000a0000
0340407100000074
404718bc00000000
03484134ae5c0000
03484134ae64828f
0600000000000001
34204400000b0000
0340408100000074
404718bc00000000
03484134b2440000
03484134b24c828f
0600000000000001
34204c00000c0000
0340409100000074
404718bc00000000
03484134b62c0000
03484134b634828f
0600000000000001
34205400000d0000
034040a100000074
404718bc00000000
03484134ba140000
03484134ba1c828f
0600000000000001
34205c00000e0000
034040b100000074
404718bc00000000
03484134bdfc0000
03484134be04828f
0600000000000001
34206400000f0000
034040c100000074
404718bc00000000
03484134c1e40000
03484134c1ec828f
0600000000000001
34206c0000100000
034040d100000074
404718bc00000000
03484134c5cc0000
03484134c5d4828f
0600000000000001
3420740000110000
034040e100000074
404718bc00000000
03484134c9b40000
03484134c9bc828f
0600000000000001
34207c0000120000
034040f100000074
404718bc00000000
03484134cd9c0000
03484134cda4828f
0700003000000fa0
0600000000000001
4420020000090000
0400000000000040
0880300000040400
0600000000000001
44200a0000040000
0880300000040401
0600000000000001
4420120000060000
0880300000040402
0600000000000001
44201a0000030000
0880300000040403
0600000000000001
4420220000020000
0880300000040404
0600000000000001
44202a0000010000
0880300000040405
0600000000000001
4420320000000000
0880300000040406
0600000000000001
44203a00000a0000
0880300000040407
0600000000000001
44204200000b0000
0880300000040408
0600000000000001
44204a00000c0000
0880300000040409
0600000000000001
44205200000d0000
088030000004040a
0600000000000001
44205a00000e0000
088030000004040b
0600000000000001
44206200000f0000
088030000004040c
0600000000000001
44206a0000100000
088030000004040d
0600000000000001
4420720000110000
088030000004040e
0600000000000001
44207a0000120000
088030000004040f
0890300000030300
08803401000186a0
0880080100000007
08800c0100000000
0880100000000001
0700003000000fa0
0801302000000003
035400014000005d
404718bc00000000
034841440fdc0000
034841440fe4828f
0e00000000000000
0348476e2c640000
04000000000030f0
0700003000000fa0
035400015000005d
404718bc00000000
0348477d6ea40000
0348477d6eac828f
0600000000000001
3420840000120000
0340410100000074
404718bc00000000
0348477d728c0000
0348477d7294828f
0e00000000000000
0348477d76740000
0600000000000001
4318020000050000
0400000000003110
0700003000000fa0
0400000000000040
0801102000000000
0801302000000003
0880340100000000
08802c0100000000
0880080100000007
08800c0100000000
0880100000000001
0000000000000000
