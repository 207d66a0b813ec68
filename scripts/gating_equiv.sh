#!/usr/bin/env bash
# Equivalence of gated and released RTL with the clock gates as wires
set -u -o pipefail
export LC_ALL=C

fail() {
  echo "CHECK gating_equiv FAIL $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
tree=$(cd "${RTL_DIR:-$root}" 2> /dev/null && pwd) || fail "no tree ${RTL_DIR:-}"
work=${WORK_DIR:-$root/build/gating_equiv}
limit=${EQUIV_TIMEOUT:-600}

# Keep the induction depth at 1 for a full proof. At depth N equiv_induct assumes that the two
# designs agreed for N cycles before, so a deeper run proves less.
steps=${INDUCT_STEPS:-1}

pdk=${PDK_ROOT:-/opt/pdk}
command -v yosys > /dev/null || fail "yosys not on PATH"
command -v python3 > /dev/null || fail "python3 not on PATH"
[ -f "$tree/design.json" ] || fail "no design.json in $tree"
reference=$(git -C "$root" rev-parse --short "${1:-3ebd8ed}^{commit}" 2> /dev/null) || fail "no commit ${1:-3ebd8ed}"
rm -rf "$work/reference"
rm -f "$work"/*.txt "$work/yosys.log"
mkdir -p "$work/reference"
echo "gating_equiv: reference $reference, tree $tree, work $work"

# list the RTL of a design.json, less the clock gate wrapper
rtl_files() {
  python3 -c 'import json, sys; print("\n".join(f for f in json.load(sys.stdin)["files"] if not f.endswith("/vdec_cg.sv")))'
}

# export the reference RTL
git -C "$root" show "$reference:design.json" > "$work/reference/design.json" || fail "no design.json at $reference"
gold_files=()
while read -r path; do
  mkdir -p "$work/reference/$(dirname "$path")"
  git -C "$root" show "$reference:$path" > "$work/reference/$path" || fail "no $path at $reference"
  gold_files+=("$work/reference/$path")
done < <(rtl_files < "$work/reference/design.json")
[ ${#gold_files[@]} -gt 0 ] || fail "no RTL files at $reference"

# Apply the reference's own patches: changes after that release that are not clock gating, each
# a file scripts/gating_equiv_ref/REFERENCE_*.patch that says what it changes and why
patches=0
for patch in "$root"/scripts/gating_equiv_ref/"$reference"_*.patch; do
  [ -f "$patch" ] || continue
  patch -s -p1 -d "$work/reference" < "$patch" || fail "patch $(basename "$patch") does not apply to $reference"
  echo "gating_equiv: reference patched with $(basename "$patch")"
  patches=$((patches + 1))
done

# take the tree's RTL as it is
gate_files=()
while read -r path; do
  [ -f "$tree/$path" ] || fail "no $path in $tree"
  gate_files+=("$tree/$path")
done < <(rtl_files < "$tree/design.json")
[ ${#gate_files[@]} -gt 0 ] || fail "no RTL files in $tree"
echo "gating_equiv: ${#gold_files[@]} reference files, ${#gate_files[@]} files under test"

# SRAM libraries, read as black boxes
top=$(python3 -c 'import json, sys; print(json.load(sys.stdin)["top"])' < "$tree/design.json") || fail "no top in design.json"
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["macros"]))' < "$tree/design.json") || fail "no macros in design.json"
libs=()
for macro in $macros; do
  lib=$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  [ -f "$lib" ] || fail "no library for $macro under $pdk"
  libs+=("$lib")
done

# print the unproven signals of the latest status
unproven_signals() {
  local file=$work/status.txt
  [ -f "$file" ] || file=$work/status_simple.txt
  [ -f "$file" ] || return
  echo "gating_equiv: unproven signals in $(basename "$file"):"
  sed -n 's/^ *Unproven \$equiv .*: \\\([^ ]*\)_gold.*/  \1/p' "$file" | sort -u | head -20
}

# prove
echo "gating_equiv: proving, limit $limit s"
start=$(date +%s)
WORK_DIR=$work TOP=$top MACROS=$macros MACRO_LIBS="${libs[*]}" INDUCT_STEPS=$steps \
  MODELS=$root/scripts/gating_equiv_models.sv GOLD_FILES="${gold_files[*]}" GATE_FILES="${gate_files[*]}" \
  timeout "$limit" yosys -q -l "$work/yosys.log" -c "$root/scripts/gating_equiv.tcl"
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 124 ]; then
  unproven_signals
  fail "time-out after $limit s, see $work/yosys.log"
fi
[ $status -ne 0 ] && fail "yosys exited with $status after $seconds s, see $work/yosys.log"

# registers present on one side only, with memory words named after their array
for name in gold gate; do
  awk 'FILENAME == ARGV[1] { array[$0] = 1; next }
       { sub(/^[^\/]*\//, "") }
       match($0, /\[[0-9]+\]$/) && (substr($0, 1, RSTART - 1) in array) { $0 = substr($0, 1, RSTART - 1) }
       { print }' "$work/${name}_arrays.txt" "$work/${name}_registers.txt" | sort -u > "$work/${name}_names.txt"
done
registers=$(wc -l < "$work/gold_names.txt")
lost=$(comm -23 "$work/gold_names.txt" "$work/gate_names.txt")
added=$(comm -13 "$work/gold_names.txt" "$work/gate_names.txt")
[ -n "$added" ] && echo "gating_equiv: $(wc -l <<< "$added") registers only under test, not matched: $(head -5 <<< "$added" | tr '\n' ' ')"
if [ -n "$lost" ]; then
  echo "gating_equiv: $(wc -l <<< "$lost") reference registers missing under test: $(head -5 <<< "$lost" | tr '\n' ' ')"
fi

# verdict
counts=$(sed -n 's/^ *Of those cells \([0-9]*\) are proven and \([0-9]*\) are unproven.*/\1 \2/p' "$work/status.txt")
read -r proven unproven <<< "$counts"
[[ ${proven:-} =~ ^[0-9]+$ && ${unproven:-} =~ ^[0-9]+$ ]] || fail "no proof count in $work/status.txt"
if [ "$unproven" -gt 0 ]; then
  unproven_signals
  fail "$unproven of $((proven + unproven)) points unproven after $seconds s, reference $reference"
fi
[ "$proven" -gt 0 ] || fail "no points to prove, reference $reference"
[ -z "$lost" ] || fail "$(wc -l <<< "$lost") reference registers missing under test, reference $reference"
echo "CHECK gating_equiv PASS $proven points proven, $registers registers matched by name, reference $reference with $patches patches, $seconds s"
