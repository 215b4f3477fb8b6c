# written by scripts/freeze_sums.py from build/flow/orfs/results/ihp-sg13g2/tsa/base; GDS sums skip the dates
945a2dae159672d7dfe08b265ca9784a23ab2199618f2c6312c3fc0057455784  6_final.odb
0ca24e68ff8f841785bd0f696bd17668d9770c0bb88bc908512274eedb5145b6  6_final.def
e3afc99dcc774040d2d81c3ee79e70f45388015ac32f9792e725c2a9cdccb824  6_final.v
4e8d041ef7e260a10997f2f96c522f1a850d636538f5914f9455ad0ffb2dd96e  6_final.gds
