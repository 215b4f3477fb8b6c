#!/bin/bash
# usage: eco/apply.sh eco1|eco2|eco3
set -euo pipefail
revision=${1:?name the revision, eco1, eco2 or eco3}
cd "$(dirname "$0")/.."
test -f eco/$revision/rtl.patch
out=build/$revision

# revisions 1 and 2 are patches on the base, revision 3 a patch on revision 2
case $revision in
  eco3) patches="eco/eco2/rtl.patch eco/eco3/rtl.patch" ;;
  *) patches=eco/$revision/rtl.patch ;;
esac

rm -rf $out/rtl $out/tb $out/tests $out/design.json
mkdir -p $out/tests
cp -r rtl tb $out/
for patch_file in $patches; do
  patch -s -p1 -d $out < $patch_file
done
patch -s -p1 -d $out < eco/tb.patch
cp -r eco/$revision/cases $out/tests/cases

# the same design from build/REV, with the bench reading its own cases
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
json.dump(design, open("%s/design.json" % out, "w"), indent=2)
PYTHON
