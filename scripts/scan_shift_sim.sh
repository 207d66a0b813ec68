#!/usr/bin/env bash
# Scan shift simulation of a vdec netlist
set -u -o pipefail

fail() {
  echo "CHECK scan_shift FAIL $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-build/vdec/3_place.v}
chains=${2:-build/vdec/chains.txt}
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain list $chains"
command -v iverilog > /dev/null || fail "iverilog not on PATH"
command -v vvp > /dev/null || fail "vvp not on PATH"

# build folder per netlist
work=${SIM_DIR:-$root/build/sims/scan_$(basename "$netlist" .v)}
mkdir -p "$work"
echo "scan_shift: netlist $netlist, chains $chains, work $work"

# write the run-time cell models
python3 "$root/scripts/sim_models.py" --clk-to-q "${CLK_TO_Q:-0.1}" "$netlist" "$work/models" || fail "no models for $netlist"

# compile
echo "scan_shift: compiling"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s vdec_scan_tb -o "$work/scan.vvp" \
  "$root/tb/vdec_scan_tb.sv" "$netlist" -c "$work/models/files.f" > "$work/compile.log" 2>&1
status=$?
notes=$(grep -c "sorry: ifnone" "$work/compile.log")
if [ $status -ne 0 ]; then
  grep -v "sorry: ifnone" "$work/compile.log" | tail -20
  fail "compile error, see $work/compile.log"
fi
echo "scan_shift: compiled in $(( $(date +%s) - start )) s ($notes specify notes ignored, specify is off)"

# simulate
limit=${SIM_TIMEOUT:-900}
echo "scan_shift: simulating, limit $limit s"
start=$(date +%s)
timeout "$limit" vvp -n "$work/scan.vvp" +chains="$chains" +seed="${SEED:-1}" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "time-out after $limit s"
[ $status -ne 0 ] && fail "vvp exited with $status"

# verdict
summary=$(grep "^scan shift:" "$work/sim.log" | sed 's/^scan shift: //')
if grep -q "^SCAN PASS$" "$work/sim.log" && ! grep -q "^SCAN FAIL$" "$work/sim.log"; then
  echo "CHECK scan_shift PASS $summary ($netlist, $seconds s)"
  exit 0
fi
fail "${summary:-no result} ($netlist, $seconds s)"
