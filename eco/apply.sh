#!/bin/sh
# Copies the A0 RTL, bench and test cases into a B0 tree and applies the late-change patches in order.
# Usage: eco/apply.sh [OUT] [PATCH...]   (default build/b0, eco/change1.patch eco/change2.patch)
# With B0_PARTS=tests only the bench and test parts are applied, which runs the B0 bench on the A0 RTL.
set -eu

out=${1:-build/b0}
[ $# -gt 0 ] && shift
[ $# -gt 0 ] || set -- eco/change1.patch eco/change2.patch

for patch in "$@"; do
	[ -f "$patch" ] || { echo "apply.sh: no patch $patch" >&2; exit 1; }
done

rm -rf "$out"
mkdir -p "$out/tests"
cp -R rtl tb model "$out/"
cp -R tests/cases "$out/tests/"

# A patch that does not apply exactly stops the build
for patch in "$@"; do
	path=$(realpath "$patch")
	if [ "${B0_PARTS:-all}" = tests ]; then
		only="--include=tb/* --include=tests/*"
	else
		only=
	fi
	# Inside a git work tree, git apply takes paths from the tree's top and
	# skips the rest without a word, so the search for a repository stops at $out
	if ! (cd "$out" && GIT_CEILING_DIRECTORIES=$(cd .. && pwd) git apply -p1 --whitespace=nowarn $only "$path"); then
		echo "apply.sh: ERROR: $patch does not apply to the RTL and bench of this checkout" >&2
		exit 1
	fi
	echo "apply.sh: applied $patch"
done

# A patch that applied to nothing leaves the copy equal to A0
if [ "${B0_PARTS:-all}" != tests ] && diff -rq rtl "$out/rtl" >/dev/null; then
	echo "apply.sh: ERROR: the patched RTL in $out is the same as rtl/" >&2
	exit 1
fi

# Directed cases of the B0 rules, from the reference model in B0 mode
python3 "$out/tests/cases/gen_bench_cases.py" --b0

# Design description of the patched copy
python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{out}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{out}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [f"{out}/tests/cases"]
with open(f"{out}/design.json", "w") as handle:
    json.dump(design, handle, indent=1)
PY
echo "apply.sh: B0 tree in $out"
