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
  logic [15:0] next_sel;
  logic [4:0]  count;
  logic [4:0]  count_next;
  logic        deep;
  logic        push;
  logic        head_load;
  logic        head_gclk;
  logic [63:0] next_row;
  wire [15:0][63:0] row;

  assign push       = in_valid & in_ready;
  assign count_next = count + {4'd0, push} - {4'd0, out_pop};

  // track pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr    <= '0;
      next_sel  <= 16'd2;
      count     <= '0;
      deep      <= 1'b0;
      in_ready  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 4'd1;
      end
      if (out_pop) begin
        next_sel <= {next_sel[14:0], next_sel[15]};
      end
      count     <= count_next;
      deep      <= count_next >= 5'd2;
      in_ready  <= count_next != 5'd16;
      out_valid <= count_next != 5'd0;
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

  // select the entry behind the head
  always_comb begin
    next_row = '0;
    for (int n = 0; n < 16; n++) begin
      next_row = next_row | (row[n] & {64{next_sel[n]}});
    end
  end

  // Keep a copy of the oldest row in the head register, so that the reader sees a flop and
  // not the 16-way read mux. The copy is refreshed from the entry behind it on a pop, or
  // from the input while that entry is still being written.
  assign head_load = (push && count == 5'd0) || (out_pop && (deep || push));

  vdec_cg u_head_cg (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    out_data <= deep ? next_row : in_data;
  end

endmodule
