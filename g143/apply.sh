#!/bin/bash
# the sources of the 143 MHz speed grade in build/g143: revision 3's RTL (the base with the patches of
# revisions 2 and 3) with the grade's timing patch, and revision 3's bench and cases as they stand
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/g143

rm -rf $out/rtl $out/tb $out/tests $out/design.json
mkdir -p $out/tests
cp -r rtl tb $out/
for patch_file in eco/eco2/rtl.patch eco/eco3/rtl.patch; do
  patch -s -p1 -d $out < $patch_file
done
rm -rf $out/rev3
mkdir -p $out/rev3
cp -r $out/rtl $out/rev3/
patch -s -p1 -d $out < g143/rtl.patch
patch -s -p1 -d $out < eco/tb.patch
cp -r eco/eco3/cases $out/tests/cases

python3 - $out <<'PYTHON'
import json, sys
out = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = ["%s/%s" % (out, path) for path in design["files"]]
bench = design["bench"]
bench["files"] = ["%s/%s" % (out, path) for path in bench["files"]]
bench["data"] = ["%s/tests/cases" % out]
bench["plusargs"] = ["%s +cases=%s/tests/cases" % (plusargs, out) for plusargs in bench["plusargs"]]
design["model"] = "eco/model_eco.py"
for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = clock["target_ns"] = 7.0
design["flow"] = {"config": "flow/g143/config.mk", "sdc": ["constraints/tsa_143_func.sdc"]}
json.dump(design, open("%s/design.json" % out, "w"), indent=2)

# revision 3's RTL alone, the reference of the grade's equivalence with the released function
design["files"] = [path.replace(out + "/rtl/", out + "/rev3/rtl/") for path in design["files"]]
json.dump(design, open("%s/rev3/design.json" % out, "w"), indent=2)
PYTHON
