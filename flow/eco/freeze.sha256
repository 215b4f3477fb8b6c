# written by scripts/freeze_sums.py from build/flow/orfs/results/ihp-sg13g2/tsa/base; GDS sums skip the dates
fbe510a136e46dcfbf4071e636903461d68de9a08849860b441aeb2379ef3fd8  6_final.odb
2aec871b52206e761a594ec1d67dc33f9369874c5300588c6c8afb4bc8b832b5  6_final.def
d7ac9cd44f3aeaea03d3fba4ffcdb4f251d6ae69e369f4d2e3459dad080e2f0d  6_final.v
326cbb8c8e9431881a5cc1f44b8c4968477edc01554a242d6f7155313fa434df  6_final.gds
