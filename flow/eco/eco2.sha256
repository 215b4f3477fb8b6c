# written by scripts/freeze_sums.py from build/eco2/orfs/results/ihp-sg13g2/tsa/base; GDS sums skip the dates
5dcdeeec1ece9bb8e3ed17186b1614d829cb4f0d2ee39e2a746f3fa2ec24572b  6_final.odb
ada96cea79bac00b0f545f391f0d132a4bc7069711e64107a154eed5826cd55e  6_final.def
f56766ab1677acab76b38e75f63b3cb973029bd458678122aac91a052bbb8c15  6_final.v
8e7dd4ba483906cf0d2905a47ea8e7269190768cf5a6209ab5cce70e23d57fd6  6_final.gds
