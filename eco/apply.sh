#!/bin/bash
# usage: eco/apply.sh eco1|eco2
set -euo pipefail
revision=${1:?name the revision, eco1 or eco2}
cd "$(dirname "$0")/.."
test -f eco/$revision/rtl.patch
out=build/$revision

rm -rf $out/rtl $out/tb $out/tests $out/design.json
mkdir -p $out/tests
cp -r rtl tb $out/
patch -s -p1 -d $out < eco/$revision/rtl.patch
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
