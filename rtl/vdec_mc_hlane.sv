// Interpolator horizontal filter lane
module vdec_mc_hlane (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               filter_enable,
  input  logic               sum_enable,
  input  logic signed [12:0] tap0,
  input  logic signed [12:0] tap1,
  input  logic signed [12:0] tap2,
  input  logic signed [13:0] step0,
  input  logic signed [13:0] step1,
  input  logic signed [13:0] step2,
  input  logic [4:0]         select,
  input  logic [1:0]         weight,
  input  logic [6:0]         round,
  input  logic [2:0]         shift,
  output logic [7:0]         sample
);

  // Select six terms with the one-hot filter select: pass, modes 1 to 3 and bilinear.
  // Terms that must be negative are inverted, and the missing ones come back through round.
  function automatic logic [18:0] pick(input logic on, input logic [18:0] value);
    pick = on ? value : '0;
  endfunction

  logic signed [18:0] a;
  logic signed [18:0] b;
  logic signed [18:0] c;
  logic signed [18:0] e0;
  logic signed [18:0] e1;
  logic signed [18:0] e2;
  logic signed [18:0] term0;
  logic signed [18:0] term1;
  logic signed [18:0] term2;
  logic signed [18:0] term3;
  logic signed [18:0] term4;
  logic signed [18:0] term5;

  assign a = 19'(tap0);
  assign b = 19'(tap1);
  assign c = 19'(tap2);
  assign e0 = 19'(step0);
  assign e1 = 19'(step1);
  assign e2 = 19'(step2);

  assign term0 = pick(select[0], b)
               | pick(select[1], b <<< 6)
               | pick(select[2], b <<< 4)
               | pick(select[3], c <<< 6)
               | pick(select[4], a <<< 2);
  assign term1 = pick(select[1], e0 <<< 2)
               | pick(select[2], e0)
               | pick(select[3], ~(e2 <<< 2))
               | pick(select[4] & weight[1], e0 <<< 1);
  assign term2 = pick(select[1], e1 <<< 4)
               | pick(select[2], e1 <<< 3)
               | pick(select[3], ~(e1 <<< 4))
               | pick(select[4] & weight[0], e0);
  assign term3 = pick(select[1], ~e1)
               | pick(select[3], e1);
  assign term4 = pick(select[1], ~(e2 <<< 1))
               | pick(select[3], e0 <<< 1);
  assign term5 = pick(select[1] | select[2], ~e2)
               | pick(select[3], e0);

  // reduce the terms to sum and carry
  logic [18:0] sum0;
  logic [18:0] carry0;
  logic [18:0] sum1;
  logic [18:0] carry1;
  logic [18:0] sum2;
  logic [18:0] carry2;
  logic [18:0] sum3;
  logic [18:0] carry3;

  assign sum0 = term0 ^ term1 ^ term2;
  assign carry0 = ((term0 & term1) | (term0 & term2) | (term1 & term2)) << 1;
  assign sum1 = term3 ^ term4 ^ term5;
  assign carry1 = ((term3 & term4) | (term3 & term5) | (term4 & term5)) << 1;
  assign sum2 = sum0 ^ carry0 ^ sum1;
  assign carry2 = ((sum0 & carry0) | (sum0 & sum1) | (carry0 & sum1)) << 1;
  assign sum3 = sum2 ^ carry2 ^ carry1;
  assign carry3 = ((sum2 & carry2) | (sum2 & carry1) | (carry2 & carry1)) << 1;

  // register sum and carry
  logic        filter_gclk;
  logic [18:0] sum_q;
  logic [18:0] carry_q;

  vdec_cg u_filter_cg (
    .clk     (clk),
    .enable  (filter_enable),
    .scan_en (scan_en),
    .gclk    (filter_gclk)
  );

  always_ff @(posedge filter_gclk) begin
    sum_q   <= sum3;
    carry_q <= carry3;
  end

  // add, round and shift
  logic               sum_gclk;
  logic signed [18:0] total;
  logic signed [18:0] scaled;
  logic signed [11:0] scaled_q;

  assign total = signed'(sum_q + carry_q + 19'(round));

  always_comb begin
    case (shift)
      3'd4: scaled = total >>> 4;
      3'd6: scaled = total >>> 6;
      3'd7: scaled = total >>> 7;
      default: scaled = total;
    endcase
  end

  vdec_cg u_sum_cg (
    .clk     (clk),
    .enable  (sum_enable),
    .scan_en (scan_en),
    .gclk    (sum_gclk)
  );

  always_ff @(posedge sum_gclk) begin
    scaled_q <= scaled[11:0];
  end

  // clip
  always_comb begin
    if (scaled_q < 0) begin
      sample = 8'd0;
    end else if (scaled_q > 12'sd255) begin
      sample = 8'd255;
    end else begin
      sample = scaled_q[7:0];
    end
  end

endmodule
