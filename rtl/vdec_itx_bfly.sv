// Inverse transform butterfly
module vdec_itx_bfly (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             in_valid,
  input  logic             in_column,
  input  logic             in_point8,
  input  logic             in_tag,
  input  logic [7:0][15:0] in_data,
  output logic             out_valid,
  output logic             out_column,
  output logic             out_tag,
  output logic [7:0][15:0] out_row,
  output logic [7:0][9:0]  out_col
);

  // register the vector modes
  logic point8_q;
  logic extra_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_column <= 1'b0;
      out_tag    <= 1'b0;
      point8_q   <= 1'b0;
      extra_q    <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_column <= in_column;
        out_tag    <= in_tag;
        point8_q   <= in_point8;
        extra_q    <= in_point8 & in_column;
      end
    end
  end

  // Inputs must lie within +-23040, the largest row result, so that 21 bits
  // hold every term before the register and 22 bits every sum after it.
  logic signed [15:0] v [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      v[i] = in_data[i];
    end
  end

  logic signed [20:0] bias;
  logic signed [20:0] ea;
  logic signed [20:0] eb;
  logic signed [20:0] ec;
  logic signed [20:0] ed;

  assign bias = in_column ? 21'sd64 : 21'sd4;
  assign ea   = 21'(v[0]);
  assign eb   = 21'(in_point8 ? v[4] : v[2]);
  assign ec   = 21'(in_point8 ? v[2] : v[1]);
  assign ed   = 21'(in_point8 ? v[6] : v[3]);

  // compute the even part
  logic signed [20:0] sum_ab;
  logic signed [20:0] diff_ab;
  logic signed [20:0] c6;
  logic signed [20:0] d6;
  logic signed [20:0] t1;
  logic signed [20:0] t2;
  logic signed [20:0] t3;
  logic signed [20:0] t4;

  assign sum_ab  = ea + eb;
  assign diff_ab = ea - eb;
  assign c6      = (ec <<< 2) + (ec <<< 1);
  assign d6      = (ed <<< 2) + (ed <<< 1);

  // scale by 12 or 17, rotate by (16, 6) or (22, 10), SMPTE 421M section 8.1
  assign t1 = (in_point8 ? (sum_ab <<< 3) : (sum_ab <<< 4)) + (in_point8 ? (sum_ab <<< 2) : sum_ab) + bias;
  assign t2 = (in_point8 ? (diff_ab <<< 3) : (diff_ab <<< 4)) + (in_point8 ? (diff_ab <<< 2) : diff_ab) + bias;
  assign t3 = (ec <<< 4) + d6 + (in_point8 ? 21'sd0 : c6 + (ed <<< 2));
  assign t4 = c6 - (ed <<< 4) + (in_point8 ? 21'sd0 : (ec <<< 2) - d6);

  // compute the odd part
  logic signed [20:0] o1;
  logic signed [20:0] o3;
  logic signed [20:0] o5;
  logic signed [20:0] o7;
  logic signed [20:0] o1x15;
  logic signed [20:0] o3x15;
  logic signed [20:0] o5x15;
  logic signed [20:0] o7x15;
  logic signed [20:0] o1x9;
  logic signed [20:0] o3x9;
  logic signed [20:0] o5x9;
  logic signed [20:0] o7x9;

  assign o1 = 21'(v[1]);
  assign o3 = 21'(v[3]);
  assign o5 = 21'(v[5]);
  assign o7 = 21'(v[7]);

  assign o1x15 = (o1 <<< 4) - o1;
  assign o3x15 = (o3 <<< 4) - o3;
  assign o5x15 = (o5 <<< 4) - o5;
  assign o7x15 = (o7 <<< 4) - o7;
  assign o1x9  = (o1 <<< 3) + o1;
  assign o3x9  = (o3 <<< 3) + o3;
  assign o5x9  = (o5 <<< 3) + o5;
  assign o7x9  = (o7 <<< 3) + o7;

  // transform the second half
  logic signed [20:0] sum_46;
  logic signed [20:0] diff_46;
  logic signed [20:0] h5x10;
  logic signed [20:0] h7x10;

  assign sum_46  = 21'(v[4]) + 21'(v[6]);
  assign diff_46 = 21'(v[4]) - 21'(v[6]);
  assign h5x10   = (o5 <<< 3) + (o5 <<< 1);
  assign h7x10   = (o7 <<< 3) + (o7 <<< 1);

  logic signed [20:0] odd [4];

  always_comb begin
    if (in_point8) begin
      odd[0] = (o1 <<< 4) + o3x15 + o5x9 + (o7 <<< 2);
      odd[1] = o1x15 - (o3 <<< 2) - (o5 <<< 4) - o7x9;
      odd[2] = o1x9 - (o3 <<< 4) + (o5 <<< 2) + o7x15;
      odd[3] = (o1 <<< 2) - o3x9 + o5x15 - (o7 <<< 4);
    end else begin
      odd[0] = (sum_46 <<< 4) + sum_46 + bias;
      odd[1] = (diff_46 <<< 4) + diff_46 + bias;
      odd[2] = (o5 <<< 4) + (o5 <<< 2) + (o5 <<< 1) + h7x10;
      odd[3] = h5x10 - (o7 <<< 4) - (o7 <<< 2) - (o7 <<< 1);
    end
  end

  // register the terms
  logic               clk_stage;
  logic signed [20:0] even_q [4];
  logic signed [20:0] odd_q [4];

  vdec_cg u_cg_stage (
    .clk     (clk),
    .enable  (advance & in_valid),
    .scan_en (scan_en),
    .gclk    (clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    even_q[0] <= t1;
    even_q[1] <= t2;
    even_q[2] <= t3;
    even_q[3] <= t4;
    for (int i = 0; i < 4; i++) begin
      odd_q[i] <= odd[i];
    end
  end

  // combine the terms
  logic signed [21:0] a [4];
  logic signed [21:0] b [4];
  logic signed [21:0] d [8];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      b[i] = 22'(odd_q[i]);
    end
  end

  assign a[0] = 22'(even_q[0]) + 22'(even_q[2]);
  assign a[1] = 22'(even_q[1]) + 22'(even_q[3]);
  assign a[2] = 22'(even_q[1]) - 22'(even_q[3]);
  assign a[3] = 22'(even_q[0]) - 22'(even_q[2]);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      d[j] = a[j] + (point8_q ? b[j] : 22'sd0);
    end
    d[4] = (point8_q ? a[3] : b[0]) + ((point8_q ? b[3] : b[2]) ^ {22{point8_q}}) + 22'(point8_q) + 22'(extra_q);
    d[5] = (point8_q ? a[2] : b[1]) + ((point8_q ? b[2] : b[3]) ^ {22{point8_q}}) + 22'(point8_q) + 22'(extra_q);
    d[6] = (point8_q ? a[1] : b[1]) - (point8_q ? b[1] : b[3]) + 22'(extra_q);
    d[7] = (point8_q ? a[0] : b[0]) - (point8_q ? b[0] : b[2]) + 22'(extra_q);
  end

  // shift rows, saturate columns
  for (genvar j = 0; j < 8; j++) begin : g_out
    logic signed [14:0] scaled;

    assign out_row[j] = d[j][18:3];
    assign scaled     = d[j][21:7];
    assign out_col[j] = (scaled > 15'sd511) ? 10'h1ff : ((scaled < -15'sd512) ? 10'h200 : scaled[9:0]);
  end

endmodule
