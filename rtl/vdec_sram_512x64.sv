// 512x64 SRAM wrapper
module vdec_sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // input registers
  logic        req_q;
  logic        we_q;
  logic [8:0]  addr_q;
  logic [63:0] wdata_q;

  always_ff @(posedge clk) begin
    req_q   <= req;
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // hold delay on every registered macro input
  logic        men_d;
  logic        wen_d;
  logic        ren_d;
  logic [8:0]  addr_d;
  logic [63:0] din_d;

  sg13g2_dlygate4sd3_1 u_dly_men (.A(req_q & ~scan_en), .X(men_d));
  sg13g2_dlygate4sd3_1 u_dly_wen (.A(we_q), .X(wen_d));
  sg13g2_dlygate4sd3_1 u_dly_ren (.A(~we_q), .X(ren_d));

  for (genvar i = 0; i < 9; i++) begin : g_addr
    sg13g2_dlygate4sd3_1 u_dly (.A(addr_q[i]), .X(addr_d[i]));
  end

  for (genvar i = 0; i < 64; i++) begin : g_din
    sg13g2_dlygate4sd3_1 u_dly (.A(wdata_q[i]), .X(din_d[i]));
  end

  // macro
  logic [63:0] dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (men_d),
    .A_WEN       (wen_d),
    .A_REN       (ren_d),
    .A_ADDR      (addr_d),
    .A_DIN       (din_d),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read data register
  // The macro changes its output only on a read and holds it otherwise, so the register
  // samples it every cycle and the read path carries no load-enable mux.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
