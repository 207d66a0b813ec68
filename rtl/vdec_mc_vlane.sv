// Interpolator vertical filter lane
module vdec_mc_vlane (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic [7:0]         tap0,
  input  logic [7:0]         tap1,
  input  logic [7:0]         tap2,
  input  logic [7:0]         tap3,
  input  logic [4:0]         select,
  input  logic [1:0]         weight,
  input  logic [5:0]         round,
  input  logic [2:0]         shift,
  output logic signed [12:0] result
);

  // form the row steps
  logic signed [15:0] b;
  logic signed [15:0] c;
  logic signed [15:0] step0;
  logic signed [15:0] step1;
  logic signed [15:0] step2;

  assign b = 16'(tap1);
  assign c = 16'(tap2);
  assign step0 = 16'(signed'({1'b0, tap1}) - signed'({1'b0, tap0}));
  assign step1 = 16'(signed'({1'b0, tap2}) - signed'({1'b0, tap1}));
  assign step2 = 16'(signed'({1'b0, tap3}) - signed'({1'b0, tap2}));

  // Select six terms with the one-hot filter select: pass, modes 1 to 3 and bilinear.
  // Terms that must be negative are inverted, and the missing ones come back through round.
  function automatic logic [15:0] pick(input logic on, input logic [15:0] value);
    pick = on ? value : '0;
  endfunction

  logic signed [15:0] term0;
  logic signed [15:0] term1;
  logic signed [15:0] term2;
  logic signed [15:0] term3;
  logic signed [15:0] term4;
  logic signed [15:0] term5;

  assign term0 = pick(select[0], b)
               | pick(select[1], b <<< 6)
               | pick(select[2], b <<< 4)
               | pick(select[3], c <<< 6)
               | pick(select[4], c <<< 2);
  assign term1 = pick(select[1], step0 <<< 2)
               | pick(select[2], step0)
               | pick(select[3], ~(step2 <<< 2))
               | pick(select[4] & weight[1], step2 <<< 1);
  assign term2 = pick(select[1], step1 <<< 4)
               | pick(select[2], step1 <<< 3)
               | pick(select[3], ~(step1 <<< 4))
               | pick(select[4] & weight[0], step2);
  assign term3 = pick(select[1], ~step1)
               | pick(select[3], step1);
  assign term4 = pick(select[1], ~(step2 <<< 1))
               | pick(select[3], step0 <<< 1);
  assign term5 = pick(select[1] | select[2], ~step2)
               | pick(select[3], step0);

  // reduce the terms to sum and carry
  logic [15:0] sum0;
  logic [15:0] carry0;
  logic [15:0] sum1;
  logic [15:0] carry1;
  logic [15:0] sum2;
  logic [15:0] carry2;
  logic [15:0] sum3;
  logic [15:0] carry3;

  assign sum0 = term0 ^ term1 ^ term2;
  assign carry0 = ((term0 & term1) | (term0 & term2) | (term1 & term2)) << 1;
  assign sum1 = term3 ^ term4 ^ term5;
  assign carry1 = ((term3 & term4) | (term3 & term5) | (term4 & term5)) << 1;
  assign sum2 = sum0 ^ carry0 ^ sum1;
  assign carry2 = ((sum0 & carry0) | (sum0 & sum1) | (carry0 & sum1)) << 1;
  assign sum3 = sum2 ^ carry2 ^ carry1;
  assign carry3 = ((sum2 & carry2) | (sum2 & carry1) | (carry2 & carry1)) << 1;

  // register sum and carry
  logic        gclk;
  logic [15:0] sum_q;
  logic [15:0] carry_q;

  vdec_cg u_cg (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    sum_q   <= sum3;
    carry_q <= carry3;
  end

  // add, round and shift
  logic signed [15:0] total;

  assign total = signed'(sum_q + carry_q + 16'(round));

  always_comb begin
    case (shift)
      3'd1: result = 13'(total >>> 1);
      3'd3: result = 13'(total >>> 3);
      3'd4: result = 13'(total >>> 4);
      3'd5: result = 13'(total >>> 5);
      3'd6: result = 13'(total >>> 6);
      default: result = 13'(total);
    endcase
  end

endmodule
