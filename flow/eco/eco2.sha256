# written by scripts/freeze_sums.py from build/eco2/orfs/results/ihp-sg13g2/tsa/base; GDS sums skip the dates
7d716a30a1c1950ce411a21a52cc7d152fad7ec562412a8d5ae78cee782de510  6_final.odb
20854d9315b7e4a90760e0a433a4a630da470609d252fe9c384264a193a2f377  6_final.def
3703372740db34d7b08cbb9beb976cdef08d4253397fa4934cb3c26c5cdb584c  6_final.v
6dcdd1d8add2f69b963e61b570dc28673b6590602b9d408b644baaba9fee3d9b  6_final.gds
