# written by scripts/freeze_sums.py from build/eco2/orfs/results/ihp-sg13g2/tsa/base; GDS sums skip the dates
10e3689124b7cfe381f0a268212b24218f5c6c88f0087eb0e1d14bfacd5e77a6  6_final.odb
22dd98042d19641103cc99fdd9a90f657052aae6386659c7a7f2302d5b72bbf0  6_final.def
cab17e8df3aaf8e5dec24f48b3aeafdf24464d2cfd926830901f0b3793aaaf7c  6_final.v
ff03e12cf6a285606499257d82b3ab20cc22818771acee1190f739af5e244c73  6_final.gds
