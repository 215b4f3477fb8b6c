#!/bin/bash
# usage: eco/bench.sh eco1|eco2|eco3, after eco/apply.sh; builds the revision's testbench and runs each of its runs
# from the repository root, four at a time
set -euo pipefail
revision=${1:?name the revision, eco1, eco2 or eco3}
cd "$(dirname "$0")/.."
design=build/$revision/design.json
out=build/$revision/bench
mkdir -p $out

read_design() {
  python3 -c "import json, sys; design = json.load(open(sys.argv[1])); print($1)" $design
}
# the testbench's own cell models come first and win over the kit's
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
verilator --binary --timing -DFUNCTIONAL --x-initial unique --x-assign unique -O1 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MODDUP --top-module tsa_tb --timescale 1ns/1ps -Mdir $out/obj -o tsa_tb -j 4 \
  $(read_design "' '.join(design['files'])") build/$revision/tb/models/*.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(read_design "' '.join(design['bench']['files'])") \
  > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

period=$(read_design "design['clocks'][0]['period_ns']")
rm -f $out/run_*.log
index=0
while read -r plusargs; do
  index=$((index + 1))
  ( $out/obj/tsa_tb $plusargs +period_ns=$period > $out/run_$index.log 2>&1
    echo "$plusargs: $(grep -E "BENCH (PASS|FAIL)" $out/run_$index.log | tail -1)" ) &
  [ $(jobs -r | wc -l) -lt 4 ] || wait -n
done < <(read_design "'\\n'.join(design['bench']['plusargs'])")
wait

for log in $out/run_*.log; do
  grep -q "^BENCH PASS" $log && ! grep -qE "BENCH FAIL|^ERROR|%Error" $log || { echo "FAIL  $log"; exit 1; }
done
