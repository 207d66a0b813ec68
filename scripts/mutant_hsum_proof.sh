#!/usr/bin/env bash
# Proof of the 2-D horizontal sum mutant
set -u -o pipefail

fail() {
  echo "CHECK mutant_hsum FAIL $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
work=${PROOF_DIR:-$root/build/mutant_hsum}
timeout=${PROOF_SECONDS:-600}
bit=${1:-17}
value=${2:-0}
[[ $bit =~ ^[0-9]+$ && $bit -ge 7 && $bit -le 18 ]] || fail "bit $bit is not a bit of total that reaches the shift-7 result (7 to 18)"
[[ $value = 0 || $value = 1 ]] || fail "stuck value $value is not 0 or 1"
command -v sby > /dev/null || fail "sby not on PATH"
command -v yosys-smtbmc > /dev/null || fail "yosys-smtbmc not on PATH"
mkdir -p "$work"
echo "mutant_hsum: work $work"

# write a copy of the lane with one bit of the shift-7 result stuck, bit given as a bit of total
write_mutant() {
  local bit=$1 value=$2 file=$3
  local line="      3'd7: scaled = total >>> 7;"
  [ "$(grep -cxF "$line" "$root/rtl/vdec_mc_hlane.sv")" = 1 ] || fail "shift-7 arm not found in vdec_mc_hlane.sv"
  sed -e 's/^module vdec_mc_hlane (/module vdec_mc_hlane_mutant (/' \
      -e "s/^      3'd7: scaled = total >>> 7;\$/      3'd7: begin scaled = total >>> 7; scaled[$((bit - 7))] = 1'b$value; end/" \
      "$root/rtl/vdec_mc_hlane.sv" > "$file"
  grep -q "scaled\[$((bit - 7))\] = 1'b$value" "$file" || fail "mutant of bit $bit not written"
}

# write the harness: four vertical lanes feed a good and a mutated horizontal lane
write_harness() {
  cat > "$1" <<'EOF'
module mutant_hsum (
  input logic clk
);

  (* anyconst *) logic [3:0][3:0][7:0] samples;
  (* anyconst *) logic                 rnd;
  (* anyconst *) logic [1:0]           hmode;
  (* anyconst *) logic [1:0]           vmode;

  // decode a bicubic row with both fractions as the interpolator does
  logic [2:0] v_shift;
  logic [5:0] v_round;
  logic [6:0] h_round;

  function automatic logic [1:0] inverted(input logic [1:0] mode);
    case (mode)
      2'd1: inverted = 2'd3;
      2'd2: inverted = 2'd1;
      2'd3: inverted = 2'd2;
      default: inverted = 2'd0;
    endcase
  endfunction

  always_comb begin
    if (hmode[0] & vmode[0]) begin
      v_shift = 3'd5;
    end else if (hmode[0] | vmode[0]) begin
      v_shift = 3'd3;
    end else begin
      v_shift = 3'd1;
    end
    v_round = 6'((7'd1 << (v_shift - 3'd1)) - 7'd1 + 7'(rnd) + 7'(inverted(vmode)));
    h_round = 7'd64 - 7'(rnd) + 7'(inverted(hmode));
  end

  // filter four columns
  logic [3:0][12:0] t;

  for (genvar c = 0; c < 4; c++) begin : g_column
    vdec_mc_vlane u_vlane (
      .clk     (clk),
      .scan_en (1'b0),
      .enable  (1'b1),
      .tap0    (samples[c][0]),
      .tap1    (samples[c][1]),
      .tap2    (samples[c][2]),
      .tap3    (samples[c][3]),
      .select  (5'(1 << vmode)),
      .weight  (vmode),
      .round   (v_round),
      .shift   (v_shift),
      .result  (t[c])
    );
  end

  // filter the row with both lanes
  logic signed [2:0][13:0] step;
  logic [7:0]              good;
  logic [7:0]              bad;

  for (genvar k = 0; k < 3; k++) begin : g_step
    assign step[k] = 14'(signed'(t[k + 1])) - 14'(signed'(t[k]));
  end

  vdec_mc_hlane u_good (
    .clk (clk), .scan_en (1'b0), .filter_enable (1'b1), .sum_enable (1'b1),
    .tap0 (t[0]), .tap1 (t[1]), .tap2 (t[2]), .step0 (step[0]), .step1 (step[1]), .step2 (step[2]),
    .select (5'(1 << hmode)), .weight (hmode), .round (h_round), .shift (3'd7), .sample (good)
  );

  vdec_mc_hlane_mutant u_bad (
    .clk (clk), .scan_en (1'b0), .filter_enable (1'b1), .sum_enable (1'b1),
    .tap0 (t[0]), .tap1 (t[1]), .tap2 (t[2]), .step0 (step[0]), .step1 (step[1]), .step2 (step[2]),
    .select (5'(1 << hmode)), .weight (hmode), .round (h_round), .shift (3'd7), .sample (bad)
  );

  // compare once the three register stages hold values of these inputs
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  always_comb begin
    assume (hmode != 2'd0 && vmode != 2'd0);
    if (age == 2'd3) begin
      assert (good == bad);
    end
  end

endmodule

// ungated clock, every enable of the harness is high
module vdec_cg (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);
  assign gclk = clk;
endmodule
EOF
}

# prove one claim and print its verdict
prove() {
  local name=$1 bit=$2 value=$3
  local dir=$work/$name
  rm -rf "$dir" "$dir.sby"
  mkdir -p "$work/src_$name"
  write_mutant "$bit" "$value" "$work/src_$name/vdec_mc_hlane_mutant.sv"
  write_harness "$work/src_$name/mutant_hsum.sv"
  cat > "$dir.sby" <<EOF
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read -formal vdec_mc_vlane.sv vdec_mc_hlane.sv vdec_mc_hlane_mutant.sv mutant_hsum.sv
prep -flatten -top mutant_hsum

[files]
$root/rtl/vdec_mc_vlane.sv
$root/rtl/vdec_mc_hlane.sv
$work/src_$name/vdec_mc_hlane_mutant.sv
$work/src_$name/mutant_hsum.sv
EOF
  echo "mutant_hsum: $name, total[$bit] stuck at $value in the shift-7 arm"
  local start
  start=$(date +%s)
  timeout "$timeout" sby -f "$dir.sby" > "$work/$name.log" 2>&1
  local status
  status=$(cat "$dir/status" 2>/dev/null | cut -d' ' -f1)
  echo "mutant_hsum: $name: ${status:-NO STATUS} after $(( $(date +%s) - start )) s, log $work/$name.log"
  verdict=${status:-ERROR}
}

# the claim must hold, and a wrong claim must be refuted
prove claim "$bit" "$value"
claim=$verdict
prove control 15 0
control=$verdict

[ "$claim" = PASS ] || fail "claim: $claim, see $work/claim.log"
[ "$control" = FAIL ] || fail "control: $control, a stuck bit 15 must change a sample, see $work/control.log"
echo "CHECK mutant_hsum PASS total[$bit] stuck at $value proved without effect, total[15] stuck at 0 refuted"
