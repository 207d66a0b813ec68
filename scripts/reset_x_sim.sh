#!/usr/bin/env bash
# Four-state reset simulation of a vdec netlist
set -u -o pipefail

fail() {
  echo "CHECK reset_x FAIL $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-build/vdec/synth.v}
cmd=${CMD_FILE:-$root/tests/cases/inter_p.cmd}
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$cmd" ] || fail "no command file $cmd"
command -v iverilog > /dev/null || fail "iverilog not on PATH"
command -v vvp > /dev/null || fail "vvp not on PATH"

# build folder per netlist
work=${SIM_DIR:-$root/build/sims/resetx_$(basename "$netlist" .v)}
mkdir -p "$work"
echo "reset_x: netlist $netlist, commands $cmd, work $work"

# write the run-time cell models
python3 "$root/scripts/sim_models.py" --clk-to-q "${CLK_TO_Q:-0.1}" "$netlist" "$work/models" || fail "no models for $netlist"

# compile
echo "reset_x: compiling"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s vdec_reset_x_tb -o "$work/reset_x.vvp" \
  "$root/tb/vdec_reset_x_tb.sv" "$netlist" -c "$work/models/files.f" > "$work/compile.log" 2>&1
status=$?
notes=$(grep -c "sorry: ifnone" "$work/compile.log")
if [ $status -ne 0 ]; then
  grep -v "sorry: ifnone" "$work/compile.log" | tail -20
  fail "compile error, see $work/compile.log"
fi
echo "reset_x: compiled in $(( $(date +%s) - start )) s ($notes specify notes ignored, specify is off)"

# Simulate without +initreg, so every flop and SRAM word starts unknown.
limit=${SIM_TIMEOUT:-900}
echo "reset_x: simulating, limit $limit s"
start=$(date +%s)
timeout "$limit" vvp -n "$work/reset_x.vvp" +cmd="$cmd" +idle="${IDLE_CYCLES:-300}" \
  +words="${WORDS:-600}" +traffic="${TRAFFIC_CYCLES:-2400}" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "time-out after $limit s"
[ $status -ne 0 ] && fail "vvp exited with $status"

# verdict
summary=$(grep "^reset X:" "$work/sim.log" | sed 's/^reset X: //')
if grep -q "^RESETX PASS$" "$work/sim.log" && ! grep -q "^RESETX FAIL$" "$work/sim.log"; then
  echo "CHECK reset_x PASS $summary ($netlist, $seconds s)"
  exit 0
fi
fail "${summary:-no result} ($netlist, $seconds s)"
