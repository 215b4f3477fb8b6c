#!/bin/bash
# the sources of the low-power build in build/lp (or the folder given): revision 3's RTL (the base with the
# patches of revisions 2 and 3) with the build's power patch (or the patches given), and revision 3's bench and
# cases as they stand
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/lp}
patches=("${@:2}")
[ ${#patches[@]} -gt 0 ] || patches=(lp/rtl.patch lp/hold.patch)

rm -rf $out/rtl $out/tb $out/tests $out/design.json $out/rev3 $out/gated
mkdir -p $out/tests $out/rev3 $out/gated
cp -r rtl tb $out/
for patch_file in eco/eco2/rtl.patch eco/eco3/rtl.patch; do
  patch -s -p1 -d $out < $patch_file
done
cp -r $out/rtl $out/rev3/
# the gated RTL, before the patch that holds the section stages still, is the one proved equal to revision 3's
for patch_file in "${patches[@]}"; do
  if [ "$patch_file" = lp/hold.patch ]; then
    cp -r $out/rtl $out/gated/
  fi
  patch -s -p1 -d $out < $patch_file
done
[ -d $out/gated/rtl ] || cp -r $out/rtl $out/gated/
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

# revision 3's RTL alone, the reference of the build's equivalence with the released function, and the gated RTL
files = design["files"]
for folder in ("rev3", "gated"):
    design["files"] = [path.replace(out + "/rtl/", "%s/%s/rtl/" % (out, folder)) for path in files]
    json.dump(design, open("%s/%s/design.json" % (out, folder), "w"), indent=2)
PYTHON
