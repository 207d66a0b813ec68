// overlap prediction row buffer
module vdec_ovl_pred (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  output logic        out_valid,
  input  logic        out_pop,
  output logic [63:0] out_data
);

  logic [3:0]  wr_ptr;
  logic [3:0]  rd_ptr;
  logic [4:0]  count;
  logic        push;
  wire [15:0][63:0] row;

  assign push = in_valid & in_ready;

  // track pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr    <= '0;
      rd_ptr    <= '0;
      count     <= '0;
      in_ready  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 4'd1;
      end
      if (out_pop) begin
        rd_ptr <= rd_ptr + 4'd1;
      end
      count     <= count + {4'd0, push} - {4'd0, out_pop};
      in_ready  <= (count + {4'd0, push} - {4'd0, out_pop}) != 5'd16;
      out_valid <= (count + {4'd0, push} - {4'd0, out_pop}) != 5'd0;
    end
  end

  // store rows, one gated clock per entry
  for (genvar n = 0; n < 16; n++) begin : g_row
    logic gclk;

    vdec_cg u_cg (
      .clk     (clk),
      .enable  (push && wr_ptr == 4'(n)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    logic [63:0] entry;

    always_ff @(posedge gclk) begin
      entry <= in_data;
    end

    assign row[n] = entry;
  end

  assign out_data = row[rd_ptr];

endmodule
