# written by scripts/freeze_sums.py from build/flow/orfs/results/ihp-sg13g2/tsa/base; GDS sums skip the dates
48ee1a51d163994f661fa556747fec30493179e21ebfdf66521c565d75fd91c5  6_final.odb
e3221529eaa954d83f6d63b041ea0e208c1aa50d792037eaadefebf6b56ac893  6_final.def
70b11ee302854c531c0a4237a71b0ca5960c227bd44ef4eb3268d82becd60093  6_final.v
a9157242c461b359db1b7e3454de9918a00338022ade6bae8f0ff26a1d8eb3e0  6_final.gds
