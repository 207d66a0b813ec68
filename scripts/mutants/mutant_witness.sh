#!/usr/bin/env bash
# Port witness of a surviving mutant
set -u -o pipefail
export LC_ALL=C

fail() {
  echo "CHECK mutant_witness FAIL $*"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
mutant=${1:-}
work=${WITNESS_DIR:-$root/build/mutants/$mutant}
build_limit=${BUILD_TIMEOUT:-600}
run_limit=${RUN_TIMEOUT:-120}
pdk=${PDK_ROOT:-/opt/pdk}

case "$mutant" in
  92) stimuli="intra" ;;
  106) stimuli="slot4" ;;
  none) stimuli="intra slot4" ;;
  *) fail "mutant '$mutant' is not 92, 106 or none" ;;
esac

# tools and kit models
command -v verilator > /dev/null || fail "verilator not on PATH"
command -v python3 > /dev/null || fail "python3 not on PATH"
command -v make > /dev/null || fail "make not on PATH"
version=$(verilator --version | awk '{print $2}')
[ "${version%%.*}" = 5 ] || fail "verilator $version is not version 5"
cells=$pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
gates=$root/scripts/power/sg13g2_clock_gates.v
[ -f "$cells/sg13g2_stdcell.v" ] || fail "no kit cell models under $cells"
[ -f "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ] || fail "no kit SRAM core model under $srams"
[ -f "$gates" ] || fail "no clock gate models $gates"

start=$(date +%s)
rm -rf "$work/base" "$work/mutant" "$work/models"
mkdir -p "$work/models"
echo "mutant_witness: mutant $mutant, stimuli $stimuli, verilator $version, work $work"

# RTL files and SRAM macros in design.json order
files=$(python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' < "$root/design.json") \
  || fail "no file list in design.json"
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["macros"]))' < "$root/design.json") \
  || fail "no macro list in design.json"

# Take the delay cell from the kit's cell models and the clock gate from the project's own
# models. The kit's clock gate is built on a UDP latch, which Verilator 5.032 rejects.
models=("$gates")
awk '/^module sg13g2_dlygate4sd3_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" > "$work/models/sg13g2_dlygate4sd3_1.v"
[ "$(grep -c '^module ' "$work/models/sg13g2_dlygate4sd3_1.v")" = 1 ] || fail "no sg13g2_dlygate4sd3_1 in the kit's cell models"
models+=("$work/models/sg13g2_dlygate4sd3_1.v")
for macro in $macros; do
  [ -f "$srams/$macro.v" ] || fail "no kit model for $macro under $srams"
  models+=("$srams/$macro.v")
done
models+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
echo "mutant_witness: models ${models[*]}"

# copy the RTL twice
for side in base mutant; do
  mkdir -p "$work/$side/rtl"
  for file in $files; do
    cp "$root/$file" "$work/$side/rtl/" || fail "no $file"
  done
done

# replace one text of a file, which must occur exactly once
substitute() {
  python3 - "$@" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
count = text.count(old)
if count != 1:
    sys.exit(f"found {count} times in {path}: {old!r}")
open(path, "w").write(text.replace(old, new))
EOF
}

# apply the mutation to the second copy
rtl=$work/mutant/rtl
case "$mutant" in
  92)
    # Move cur_intra from the mb_fire branch to an else branch, so that it alone loads on
    # !mb_fire and the other registers of the block keep their load.
    echo "mutant_witness: vdec_mc.sv, cur_intra loads on !mb_fire"
    substitute "$rtl/vdec_mc.sv" \
      $'    end else if (mb_fire) begin\n      cur_intra  <= mb.hdr.intra;\n' \
      $'    end else if (mb_fire) begin\n' || fail "mutation 92 not applied"
    substitute "$rtl/vdec_mc.sv" \
      $'      cur_cfrac  <= cfrac;\n    end\n  end\n' \
      $'      cur_cfrac  <= cfrac;\n    end else begin\n      cur_intra  <= mb.hdr.intra;\n    end\n  end\n' \
      || fail "mutation 92 not applied"
    ;;
  106)
    echo "mutant_witness: vdec_cmd.sv, head_kind == K_VECTOR stuck at 1 in vec_load of slot 4"
    substitute "$rtl/vdec_cmd.sv" \
      "    assign vec_load  = head_valid && (head_kind == K_VECTOR) && (wr_slot == 3'(n));" \
      "    assign vec_load  = head_valid && ((n == 4) || (head_kind == K_VECTOR)) && (wr_slot == 3'(n));" \
      || fail "mutation 106 not applied"
    ;;
  none)
    echo "mutant_witness: no mutation, both copies the same"
    ;;
esac
diff -r "$work/base/rtl" "$work/mutant/rtl" > "$work/mutation.diff"
echo "mutant_witness: $(grep -c '^[<>]' "$work/mutation.diff") changed lines, see $work/mutation.diff"

# build the harness around each copy
build() {
  local side=$1
  local dir=$work/$side
  local sources=()
  for file in $files; do
    sources+=("$dir/rtl/$(basename "$file")")
  done
  echo "mutant_witness: building $side"
  local begin
  begin=$(date +%s)
  timeout "$build_limit" verilator --cc --main --exe --timing --timescale 1ns/1ps --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
    -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module vdec_witness_tb --Mdir "$dir/obj" -o witness \
    "${models[@]}" "${sources[@]}" "$root/tb/vdec_axi_mem.sv" "$root/scripts/mutants/witness_tb.sv" \
    > "$dir/build.log" 2>&1 || fail "verilator error or time-out for $side, see $dir/build.log"
  timeout "$build_limit" make -s -C "$dir/obj" -f Vvdec_witness_tb.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    >> "$dir/build.log" 2>&1 || fail "compile error or time-out for $side, see $dir/build.log"
  [ -x "$dir/obj/witness" ] || fail "no executable for $side, see $dir/build.log"
  echo "mutant_witness: built $side in $(( $(date +%s) - begin )) s"
}

build base
build mutant

# run each stimulus on both builds
for stimulus in $stimuli; do
  for side in base mutant; do
    log=$work/$side/$stimulus.log
    timeout "$run_limit" "$work/$side/obj/witness" +stimulus="$stimulus" +warmup=2 > "$log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "$side run of $stimulus timed out after $run_limit s"
    [ $status -ne 0 ] && fail "$side run of $stimulus exited with $status, see $log"
    grep -q "^WITNESS end" "$log" || fail "$side run of $stimulus did not end, see $log"
    grep -q "^PORT " "$log" || fail "$side run of $stimulus has no port trace, see $log"
    grep "^WITNESS" "$log" | sed "s/^WITNESS /mutant_witness: $side /"
  done
done

# compare the traces of each stimulus
compare() {
  python3 - "$1" "$2" <<'EOF'
import difflib
import sys

NAMES = ["cmd_ready", "cmd_err", "cmd_fault", "pix_valid", "pix_last", "pix_data",
         "m_axi_arvalid", "m_axi_araddr", "m_axi_arlen", "m_axi_rready", "scan_out"]


def read(path):
    events, beats, requests, headers = [], [], [], []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PORT":
            values = [words[k] for k in (4, 6, 8, 10, 11, 12, 14, 15, 16, 18, 20)]
            events.append((float(words[1]), int(words[2]), tuple(values)))
        elif words[0] == "PIXBEAT":
            beats.append((int(words[1]), words[2], words[3]))
        elif words[0] == "AR":
            requests.append(" ".join(words[1:]))
        elif words[0] == "HDR":
            headers.append(" ".join(words[1:]))
    return events, beats, requests, headers


def change(events, index):
    before = events[index - 1][2] if index > 0 else None
    after = events[index][2]
    moved = [f"{NAMES[k]} {before[k] if before else '?'}->{after[k]}"
             for k in range(len(NAMES)) if before is None or before[k] != after[k]]
    return ", ".join(moved) or "no change"


def where(event):
    return f"{event[0]:.3f} ns (core cycle {event[1]})"


base, mutant = read(sys.argv[1]), read(sys.argv[2])
(base_events, base_beats, base_requests, base_headers) = base
(mutant_events, mutant_beats, mutant_requests, mutant_headers) = mutant

# find the first port event that differs in time or value
base_timed = [(event[0], event[2]) for event in base_events]
mutant_timed = [(event[0], event[2]) for event in mutant_events]
first = None
for index in range(max(len(base_timed), len(mutant_timed))):
    if index >= len(base_timed) or index >= len(mutant_timed) or base_timed[index] != mutant_timed[index]:
        first = index
        break

if first is None:
    print(f"same: {len(base_events)} port events at the same times, {len(base_beats)} pixel beats, "
          f"{len(base_requests)} read requests")
    sys.exit(3)

if first >= len(base_events):
    difference = f"unmutated trace ends before event {first}, mutated has {change(mutant_events, first)} at {where(mutant_events[first])}"
elif first >= len(mutant_events):
    difference = f"mutated trace ends before event {first}, unmutated has {change(base_events, first)} at {where(base_events[first])}"
elif base_events[first][2] == mutant_events[first][2]:
    difference = (f"{change(base_events, first)} at {where(base_events[first])} unmutated, "
                  f"at {where(mutant_events[first])} mutated")
else:
    difference = (f"at {where(base_events[first])} unmutated {change(base_events, first)}; "
                  f"at {where(mutant_events[first])} mutated {change(mutant_events, first)}")

# count the events that the two traces do not share
matcher = difflib.SequenceMatcher(None, base_timed, mutant_timed, autojunk=False)
shared = sum(block.size for block in matcher.get_matching_blocks())

# compare the pixel beats without their cycles
beat_values = [b[1:] for b in base_beats]
mutant_values = [b[1:] for b in mutant_beats]
beat_diff = sum(1 for a, b in zip(beat_values, mutant_values) if a != b) + abs(len(beat_values) - len(mutant_values))
beat_total = max(len(base_beats), len(mutant_beats))
last_beat = (base_beats[-1][0] if base_beats else -1, mutant_beats[-1][0] if mutant_beats else -1)

# compare the read requests and the headers leaving u_cmd in order
request_diff = sum(1 for a, b in zip(base_requests, mutant_requests) if a != b) + abs(len(base_requests) - len(mutant_requests))
header = next((f"{a} / {b}" for a, b in zip(base_headers, mutant_headers) if a != b), None)

print(f"first port difference: {difference}")
print(f"port events: {len(base_events)} unmutated, {len(mutant_events)} mutated, "
      f"{len(base_events) - shared} and {len(mutant_events) - shared} not shared in time and value")
if beat_diff == 0:
    print(f"pixel beats: the same {len(base_beats)} beats in the same order, the last at core cycle "
          f"{last_beat[0]} unmutated, {last_beat[1]} mutated ({last_beat[1] - last_beat[0]:+d} cycles)")
else:
    print(f"pixel beats: {beat_diff} of {beat_total} differ "
          f"({len(base_beats)} unmutated, {len(mutant_beats)} mutated)")
print(f"read requests: {len(base_requests)} unmutated, {len(mutant_requests)} mutated, {request_diff} differ")
if header:
    print(f"first header leaving u_cmd that differs: {header}")
print(f"first {difference}; port events {len(base_events)}/{len(mutant_events)}, "
      f"{len(base_events) - shared}/{len(mutant_events) - shared} not shared; "
      f"pixel beats {f'the same ({beat_total})' if beat_diff == 0 else f'{beat_diff} of {beat_total} differ'}, "
      f"last at core cycle {last_beat[0]}/{last_beat[1]}; "
      f"read requests {request_diff} of {max(len(base_requests), len(mutant_requests))} differ")
EOF
}

changed=()
for stimulus in $stimuli; do
  echo "mutant_witness: comparing $stimulus"
  result=$(compare "$work/base/$stimulus.log" "$work/mutant/$stimulus.log")
  status=$?
  echo "$result" | sed '$d' | sed 's/^/mutant_witness:   /'
  summary=$(echo "$result" | tail -n 1)
  case $status in
    0) changed+=("$stimulus: $summary") ;;
    3) echo "mutant_witness:   $summary" ;;
    *) fail "comparison of $stimulus did not run: $summary" ;;
  esac
done

seconds=$(( $(date +%s) - start ))
[ ${#changed[@]} -gt 0 ] || fail "mutant $mutant leaves the ports unchanged: identical traces for $stimuli ($seconds s)"
echo "CHECK mutant_witness PASS mutant $mutant changes the ports: ${changed[*]} ($seconds s)"
