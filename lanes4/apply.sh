#!/bin/bash
# Makes the four-lane copy of the design in $1: the four-lane RTL patch (lanes4/10-rtl.patch), the expected
# vectors generated at four lanes, and a design description whose runs all
# carry +lanes=4. Once per content: a file whose content did not change keeps its date, so that the layout
# stages of the copy are redone only when what they read has changed.
set -euo pipefail
shopt -s nullglob
out=$1
lanes=4
inputs=(Makefile design.json rtl tb model tests scripts constraints flow)
patches=(lanes4/*.patch)

stamp=$(find "${inputs[@]}" "${patches[@]}" lanes4/apply.sh -type f -print0 | sort -z | xargs -0 sha256sum | sha256sum | cut -c1-16)
if [ -f "$out/.stamp" ] && [ "$(cat "$out/.stamp")" = "$stamp" ]; then
    exit 0
fi

staging=$out.staging
rm -rf "$staging"
mkdir -p "$staging"
tar cf - "${inputs[@]}" signoff doc lanes4 | tar xf - -C "$staging"
for patch in "${patches[@]}"; do
    patch -p1 --forward --batch --quiet -d "$staging" < "$patch"
done
find "$staging" -name '*.orig' -delete
grep -q "parameter int LANES = $lanes\$" "$staging/rtl/riverside_csi.sv" \
    || { echo "lanes4: the patched top does not default to $lanes lanes"; exit 1; }

# Expected vectors from the patched model at four lanes
(cd "$staging" && ${PYTHON:-python3} tests/gen_bench_cases.py --lanes $lanes > /dev/null)

# Design description for sign-off from the project root, with every path into the copy and the lane count on every run
${PYTHON:-python3} - "$out" "$staging" "$lanes" <<'PYTHON'
import json
import sys

root = sys.argv[1].rstrip("/")
staging = sys.argv[2]
lanes = sys.argv[3]
with open(f"{staging}/design.json") as handle:
    design = json.load(handle)
design["files"] = [f"{root}/{name}" for name in design["files"]]
design["inc"] = [f"{root}/{name}" for name in design["inc"]]
bench = design["bench"]
bench["files"] = [f"{root}/{name}" for name in bench["files"]]
bench["inc"] = [f"{root}/{name}" for name in bench["inc"]]
bench["data"] = [f"{root}/{name}" for name in bench["data"]]
bench["plusargs"] = [f"{entry} +data={root}/tests/cases/bench/ +lanes={lanes}" for entry in bench["plusargs"]]
design["model"] = f"{root}/{design['model']}"
with open(f"{staging}/design_root.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON

# Only changed files are written, and files that the copy no longer has are removed; its build folder stays
mkdir -p "$out"
rsync -rl --checksum --delete --exclude /build --exclude /.stamp "$staging/" "$out/"
rm -rf "$staging"
echo "$stamp" > "$out/.stamp"
echo "lanes4: four-lane copy in $out ($stamp)"
