# written by scripts/freeze_sums.py from build/flow/orfs/results/ihp-sg13g2/tsa/base; GDS sums skip the dates
fc86c0227f82418ad31463645deea2eab2bfbd35ff29d4669953149db4e89598  6_final.odb
1ebb7fa5ed67766e59bf615e2b6e3c3a69409d89deba501fd2c140b2833fe6e9  6_final.def
d09ec60cdd7c0d01477e2de7af92b31623673e96464233d2da7a222ef6b7a176  6_final.v
384b492ef7ecbe1845143d0834cab135c776aeec6408e777a45614eaf95ffee9  6_final.gds
