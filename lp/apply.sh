#!/bin/bash
# the sources of the low-power build in build/lp (or the folder given): revision 3's RTL (the base with the
# patches of revisions 2 and 3) with the build's power patch (or the patches given), and revision 3's bench and
# cases as they stand
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/lp}
patches=("${@:2}")
[ ${#patches[@]} -gt 0 ] || patches=(lp/rtl.patch)

rm -rf $out/rtl $out/tb $out/tests $out/design.json $out/rev3
mkdir -p $out/tests $out/rev3
cp -r rtl tb $out/
for patch_file in eco/eco2/rtl.patch eco/eco3/rtl.patch; do
  patch -s -p1 -d $out < $patch_file
done
cp -r $out/rtl $out/rev3/
for patch_file in "${patches[@]}"; do
  patch -s -p1 -d $out < $patch_file
done
patch -s -p1 -d $out < eco/tb.patch
cp -r eco/eco3/cases $out/tests/cases
cmp eco/eco3/cases/workload.hex tests/cases/workload.hex

python3 - $out <<'PYTHON'
import json, sys
out = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = ["%s/%s" % (out, path) for path in design["files"]]
bench = design["bench"]
bench["files"] = ["%s/%s" % (out, path) for path in bench["files"]]
bench["data"] = ["%s/tests/cases" % out, "tests/cases"]
# the workload run keeps the base's name, which the power limit names: its case file is the base's own, the
# same in revision 3's cases
bench["plusargs"] = [plusargs if plusargs == "+test=workload" else "%s +cases=%s/tests/cases" % (plusargs, out)
                     for plusargs in bench["plusargs"]]
design["model"] = "eco/model_eco.py"
design["flow"] = {"config": "flow/lp/config.mk", "sdc": ["constraints/tsa_func.sdc"]}
json.dump(design, open("%s/design.json" % out, "w"), indent=2)

# revision 3's RTL alone, the reference of the build's equivalence with the released function
design["files"] = [path.replace(out + "/rtl/", out + "/rev3/rtl/") for path in design["files"]]
json.dump(design, open("%s/rev3/design.json" % out, "w"), indent=2)
PYTHON
