# written by scripts/freeze_sums.py from build/eco2/orfs/results/ihp-sg13g2/tsa/base; GDS sums skip the dates
390dd3976827f30008e9ce3ffd2e135a0f3b48a8e2008f098638bc34ca60e5ad  6_final.odb
d7a3d549cf40ddfb1735f46e04aa6d9ee1064dfe5100a041aa521788c9aa4288  6_final.def
7b4a3c1664f6ecc061e8ee95a8e97098112ab1976246e39c97be607389a010d8  6_final.v
e11ecc2da40e0bb3004f5d698cf18838086dc7c31e807d6c16c68eb70f9beb18  6_final.gds
