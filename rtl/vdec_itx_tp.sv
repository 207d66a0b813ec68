// Inverse transform shift transpose
module vdec_itx_tp #(
  parameter int WIDTH = 16,
  parameter bit RESET = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  shift,
  input  logic                  turn,
  input  logic [7:0][WIDTH-1:0] in_data,
  output logic [7:0][WIDTH-1:0] out_data
);

  logic clk_shift;

  vdec_cg u_cg_shift (
    .clk     (clk),
    .enable  (shift),
    .scan_en (scan_en),
    .gclk    (clk_shift)
  );

  // Keep one copy of the direction for each row and output lane. The copies
  // toggle together, and each one drives about 17 WIDTH-bit muxes only.
  logic [7:0] vertical;

  for (genvar k = 0; k < 8; k++) begin : g_direction
    (* keep *)
    always_ff @(posedge clk_shift or negedge rst_n) begin
      if (!rst_n) begin
        vertical[k] <= 1'b0;
      end else if (turn) begin
        vertical[k] <= ~vertical[k];
      end
    end
  end

  // shift up or left
  logic [7:0][7:0][WIDTH-1:0] store;
  logic [7:0][7:0][WIDTH-1:0] shifted;

  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_col
      logic [WIDTH-1:0] from_in;
      logic [WIDTH-1:0] from_below;
      logic [WIDTH-1:0] from_right;

      assign from_in    = vertical[i] ? in_data[j] : in_data[i];
      assign from_below = (i == 7) ? from_in : store[(i + 1) % 8][j];
      assign from_right = (j == 7) ? from_in : store[i][(j + 1) % 8];
      assign shifted[i][j] = vertical[i] ? from_below : from_right;
    end
  end

  if (RESET) begin : g_reset
    always_ff @(posedge clk_shift or negedge rst_n) begin
      if (!rst_n) begin
        store <= '0;
      end else begin
        store <= shifted;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk_shift) begin
      store <= shifted;
    end
  end

  // leave by the top row or the left column
  for (genvar k = 0; k < 8; k++) begin : g_out
    assign out_data[k] = vertical[k] ? store[0][k] : store[k][0];
  end

endmodule
