// asynchronous FIFO
module vdec_afifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             wvalid,
  output logic             wready,
  input  logic [WIDTH-1:0] wdata,
  input  logic             rclk,
  input  logic             rrst_n,
  output logic             rvalid,
  input  logic             rready,
  output logic [WIDTH-1:0] rdata
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [AW:0]      wbin;
  logic [AW:0]      wgray;
  logic [AW:0]      rbin;
  logic [AW:0]      rgray;

  // push on the write side

  logic [AW:0] rgray_w;
  logic        rrst_w_n;
  logic        wfull;
  logic        wpush;
  logic [AW:0] wbin_inc;

  vdec_sync #(.STAGES(2)) u_rrst_w (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (rrst_n),
    .q     (rrst_w_n)
  );

  for (genvar i = 0; i <= AW; i++) begin : g_rgray_w
    vdec_sync #(.STAGES(3)) u_sync (
      .clk   (wclk),
      .rst_n (wrst_n),
      .d     (rgray[i]),
      .q     (rgray_w[i])
    );
  end

  // compare with the top two bits inverted for full
  assign wfull    = (wgray == {~rgray_w[AW:AW-1], rgray_w[AW-2:0]});
  assign wready   = rrst_w_n & ~wfull;
  assign wpush    = wvalid & wready;
  assign wbin_inc = wbin + 1'b1;

  // clear while the read domain is in reset
  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      wbin  <= '0;
      wgray <= '0;
    end else if (!rrst_w_n) begin
      wbin  <= '0;
      wgray <= '0;
    end else if (wpush) begin
      wbin  <= wbin_inc;
      wgray <= wbin_inc ^ (wbin_inc >> 1);
    end
  end

  always_ff @(posedge wclk) begin
    if (wpush) begin
      mem[wbin[AW-1:0]] <= wdata;
    end
  end

  // pop on the read side

  logic [AW:0] wgray_r;
  logic        wrst_r_n;
  logic        rpop;
  logic [AW:0] rbin_inc;

  vdec_sync #(.STAGES(2)) u_wrst_r (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (wrst_n),
    .q     (wrst_r_n)
  );

  for (genvar i = 0; i <= AW; i++) begin : g_wgray_r
    vdec_sync #(.STAGES(3)) u_sync (
      .clk   (rclk),
      .rst_n (rrst_n),
      .d     (wgray[i]),
      .q     (wgray_r[i])
    );
  end

  assign rvalid   = wrst_r_n & (rgray != wgray_r);
  assign rpop     = rvalid & rready;
  assign rbin_inc = rbin + 1'b1;

  // read an entry once the synchronized write pointer covers it
  assign rdata = mem[rbin[AW-1:0]];

  // clear while the write domain is in reset
  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rbin  <= '0;
      rgray <= '0;
    end else if (!wrst_r_n) begin
      rbin  <= '0;
      rgray <= '0;
    end else if (rpop) begin
      rbin  <= rbin_inc;
      rgray <= rbin_inc ^ (rbin_inc >> 1);
    end
  end

endmodule
