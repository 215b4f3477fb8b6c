5453414300000046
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
0400000000008ca0
0700003000000fa0
0e00000000000000
034672494b000000
0600000000000001
4000040000000000
0400000000008ca0
0700003000000fa0
0e00000000000000
0346842aee000000
0400000000008ca0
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
0400000000001770
0700003000000fa0
0e00000000000000
03469cb98cca0000
0500800000000000
7000040000000000
f00007ffffffffff
0400000000001770
0700003000000fa0
0e00000000000000
03469cc8cf0a0000
0304000190000001
404718bc00000000
03469cc8cf0a0000
03469cc8cf12828f
0e00000000000000
03469e92928a0000
0400000000001770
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
0400000000001770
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
015040512480002f
016040612480002f
017040712480002f
018040812480002f
019040912480002f
01a040a12480002f
01b040b12480002f
01c040c12480002f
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
0700003000000fa0
0e00000000000000
0346e84f30b433e0
0600000000000001
3000002110000000
0304000110000001
404718bc00000000
0346e84f30b433e0
0346e84f30bcb66f
0e00000000000000
0346ee4511b433e0
0304000120000001
404718bc00000000
0346ee4511b433e0
0346ee4511bcb66f
0700003000000fa0
1600000000000004
0600000000000001
31100c0000110000
0310201300000018
c04718bc00000000
000009aa27497e2d
0346f00ed52b0000
0346f00ed5340000
011040110480002f
012040210480002f
013040310480002f
014040410480002f
015040510480002f
016040610480002f
0310201310000018
c04718bc00000000
000009aa2c8f7e4e
0346f1d89d6b0000
0346f1d89d740000
017040710480002f
018040810480002f
019040910480002f
01a040a10480002f
01b040b10480002f
01c040c10480002f
0310201320000018
c04718bc00000000
000009aa31d57e6f
0346f3a265ab0000
0346f3a265b40000
0e00000000000000
0346f3b1a7eb0000
0304000130000001
404718bc00000000
0346f3b1a7eb0000
0346f3b1a7f3828f
01d040d10480002f
01e040e10480002f
01f040f10480002f
011040111480002f
012040211480002f
013040311480002f
0310201330000018
c04718bc00000000
000009aa37487e90
0346f57b702b0000
0346f57b70340000
014040411480002f
015040511480002f
016040611480002f
017040711480002f
018040811480002f
019040911480002f
0310201340000018
c04718bc00000000
000009aa3c8e7eb1
0346f745386b0000
0346f74538740000
01a040a11480002f
01b040b11480002f
01c040c11480002f
01d040d11480002f
01e040e11480002f
01f040f11480002f
0310201350000018
c04718bc00000000
000009aa41d47ed1
0346f90f00ab0000
0346f90f00b40000
0e00000000000000
0346f91e42eb0000
0304000140000001
404718bc00000000
0346f91e42eb0000
0346f91e42f3828f
011040112480002f
012040212480002f
013040312480002f
014040412480002f
015040512480002f
016040612480002f
0700003000000fa0
0e00000000000000
0346fcb1ceb470a6
017040712480002f
018040812480002f
019040912480002f
01a040a12480002f
01b040b12480002f
01c040c12480002f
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
0700003000000fa0
0e00000000000000
0347004587f78f75
0500800000000000
7000040080000000
f00007ffffffffff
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
0700003000000fa0
0e00000000000000
03470054fc7aae44
0304000150000001
404718bc00000000
03470054fc7aae44
03470054fc8330d3
0600000000000001
61100b00fffffff2
0310201360000018
c04718bc00000000
000009aa5828fe25
034700a147b10000
034700a147ba0000
0e00000000000000
034700b089f10000
0304000160000001
404718bc00000000
034700b089f10000
034700b089f9828f
0700003000000fa0
0e00000000000000
034707d797f10000
0500800000000000
7000040080000000
f00007ffffffffff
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
0e00000000000000
034707e70c741ecf
0304000170000001
404718bc00000000
034707e70c741ecf
034707e70c7ca15e
0700003000000fa0
0400000000000040
08010020000002e7
080120200000000e
0801302000000012
0000000000000000
