#!/bin/bash
# Makes the patched copy of the design in $1 and regenerates its expected vectors, once per content.
set -euo pipefail
shopt -s nullglob
out=$1
inputs=(Makefile design.json rtl tb model tests scripts constraints flow)
patches=(eco/rank/*.patch)

# A new copy only when a source or a patch has changed. The ECO scripts, sign-off files, documents and the four-lane
# macro's files are copied for the Makefile's includes but do not count, so that the copy and its synthesis survive
# edits to them.
stamp=$(find "${inputs[@]}" "${patches[@]}" eco/apply.sh -type f -print0 | sort -z | xargs -0 sha256sum | sha256sum | cut -c1-16)
if [ -f "$out/.stamp" ] && [ "$(cat "$out/.stamp")" = "$stamp" ]; then
    exit 0
fi

rm -rf "$out"
mkdir -p "$out"
tar cf - "${inputs[@]}" eco signoff doc lanes4 | tar xf - -C "$out"
for patch in "${patches[@]}"; do
    patch -p1 --forward --batch --quiet -d "$out" < "$patch"
done
find "$out" -name '*.orig' -delete

# Expected vectors from the patched model
(cd "$out" && ${PYTHON:-python3} tests/gen_bench_cases.py)
# Design description for sign-off from the project root, with every path into the copy
${PYTHON:-python3} - "$out" <<'PYTHON'
import json
import sys

root = sys.argv[1].rstrip("/")
with open(f"{root}/design.json") as handle:
    design = json.load(handle)
design["files"] = [f"{root}/{name}" for name in design["files"]]
design["inc"] = [f"{root}/{name}" for name in design["inc"]]
bench = design["bench"]
bench["files"] = [f"{root}/{name}" for name in bench["files"]]
bench["inc"] = [f"{root}/{name}" for name in bench["inc"]]
bench["data"] = [f"{root}/{name}" for name in bench["data"]]
bench["plusargs"] = [f"{entry} +data={root}/tests/cases/bench/" for entry in bench["plusargs"]]
design["model"] = f"{root}/{design['model']}"
with open(f"{root}/design_root.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON
echo "$stamp" > "$out/.stamp"
echo "eco: patched copy in $out ($stamp)"
