`timescale 1ns/1ps
// Port trace harness for mutant witnesses
module vdec_witness_tb;

  // clocks of the bench, fabric phase offset
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #4.2085 clk_core = ~clk_core;

  initial begin
    #3.137;
    forever #3.759 clk_fab = ~clk_fab;
  end

  logic [15:0]  scan_out;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         cmd_err;
  logic         cmd_fault;
  logic         pix_valid;
  logic         pix_ready = 1'b1;
  logic         pix_last;
  logic [63:0]  pix_data;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  int           outstanding;
  int           ar_count;
  int           slverr_count;
  longint       fab_cycle;
  longint       last_ar_cycle;

  vdec dut (
    .clk_core, .core_rst_n, .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0), .scan_out,
    .clk_fab, .fab_rst_n, .cmd_valid, .cmd_ready, .cmd_data, .cmd_err, .cmd_fault,
    .pix_valid, .pix_ready, .pix_data, .pix_last,
    .m_axi_araddr, .m_axi_arlen, .m_axi_arvalid, .m_axi_arready,
    .m_axi_rdata, .m_axi_rresp, .m_axi_rlast, .m_axi_rvalid, .m_axi_rready
  );

  // fixed latency, no gaps, so both runs see the same fabric
  vdec_axi_mem u_mem (
    .clk(clk_fab), .rst_n(fab_rst_n), .latency_min(4), .latency_max(4), .ar_gap_pct(0),
    .r_gap_pct(0), .hold_data(1'b0), .error_window(1'b0),
    .araddr(m_axi_araddr), .arlen(m_axi_arlen), .arvalid(m_axi_arvalid), .arready(m_axi_arready),
    .rdata(m_axi_rdata), .rresp(m_axi_rresp), .rlast(m_axi_rlast), .rvalid(m_axi_rvalid),
    .rready(m_axi_rready), .outstanding, .ar_count, .slverr_count, .cycle(fab_cycle), .last_ar_cycle
  );

  longint core_cycle = 0;
  int     groups = 0;
  int     beats = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // Drive at the falling edge. A cmd_ready seen there holds through the next rising edge.
  task automatic send(input logic [63:0] word);
    @(negedge clk_core);
    cmd_valid = 1'b1;
    cmd_data = word;
    while (!cmd_ready) @(negedge clk_core);
    @(negedge clk_core);
    cmd_valid = 1'b0;
  endtask

  // P picture, forward planes at 64 KB steps, no bitplanes, overlap off
  task automatic configure(input logic [10:0] width, input logic [10:0] height);
    send({4'd1, width, height, 2'd1, 1'b0, 1'b0, 2'd0, 3'd0, 29'd0});
    send({32'h0001_0000, 32'h0004_0000});
    send({32'h0002_0000, 32'h0005_0000});
    send({32'h0003_0000, 32'h0006_0000});
    send({39'd0, 9'd16, 7'd0, 9'd8});
  endtask

  int mbx = 0;
  int mby = 0;
  int mbw = 16;

  // Send a macroblock header in raster order. Luma (8, 4) and chroma (4, 2) in quarter
  // samples go with it unless every block is intra.
  task automatic header(input logic [5:0] intra, input logic [5:0] cbp);
    send({4'd3, 7'(mbx), 7'(mby), intra, 1'b0, 1'b0, 2'd0, 1'b0, cbp, 12'd0, 17'd0});
    if (intra != 6'h3f) begin
      send({16'sd8, 16'sd4, 16'sd4, 16'sd2});
    end
    if (mbx == mbw - 1) begin
      mbx = 0;
      mby++;
    end else begin
      mbx++;
    end
  endtask

  // send 16 coefficient words for each coded block
  task automatic coefficients(input int blocks);
    send({4'd4, 53'd0, 7'(16 * blocks)});
    for (int k = 0; k < 16 * blocks; k++) begin
      send({16'h0100, 16'h0040, 16'h0080, 16'h0020});
    end
  endtask

  // wait for a number of groups on the east port, or give up after a limit
  task automatic drain(input int count, input int limit);
    int waited = 0;
    while (groups < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (200) @(posedge clk_core);
  endtask

  // Fill the header FIFO of u_cmd behind a stalled east port, so that its oldest waiting
  // entry sits in slot 4 when a coefficient word reaches the input stage. The warm-up
  // macroblocks move the FIFO pointers first; 2 of them put the wait in slot 4.
  task automatic run_slot4();
    int warmup;
    if (!$value$plusargs("warmup=%d", warmup)) warmup = 2;
    mbw = 16;
    configure(11'd256, 11'd64);
    repeat (warmup) header(6'd0, 6'd0);
    repeat (3000) @(posedge clk_core);
    $display("WITNESS slot4: %0d warm-up macroblocks out, stalling the east port", warmup);

    // stall the east port, send uncoded headers until four wait, then one coded header
    pix_ready = 1'b0;
    repeat (11) begin
      repeat (400) @(posedge clk_core);
      header(6'd0, 6'd0);
    end
    repeat (400) @(posedge clk_core);
    header(6'd0, 6'b000001);
    repeat (10) @(posedge clk_core);
    $display("WITNESS slot4: header FIFO count %0d, read slot %0d, write slot %0d",
             dut.u_cmd.fifo_count, dut.u_cmd.rd_slot, dut.u_cmd.wr_slot);

    // send its coefficient words, which wait in the input stage until the east port runs
    fork
      coefficients(1);
    join_none
    repeat (200) @(posedge clk_core);
    $display("WITNESS slot4: releasing the east port, slot 4 vectors %h", dut.u_cmd.fifo_vec[4]);
    pix_ready = 1'b1;
    repeat (6000) @(posedge clk_core);
  endtask

  // mix inter, intra and partly intra macroblocks in a 64x32 P picture, some coded
  task automatic run_intra();
    mbw = 4;
    configure(11'd64, 11'd32);
    $display("WITNESS intra: 8 macroblocks, 4 of them all intra");
    header(6'h00, 6'h00);
    header(6'h3f, 6'h00);
    header(6'h3f, 6'h01);
    coefficients(1);
    header(6'h00, 6'h00);
    header(6'h30, 6'h00);
    header(6'h3f, 6'h00);
    header(6'h00, 6'h02);
    coefficients(1);
    header(6'h3f, 6'h20);
    coefficients(1);
    drain(8, 20000);
  endtask

  string stimulus;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus)) stimulus = "slot4";
    repeat (10) @(posedge clk_core);
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (10) @(posedge clk_core);

    case (stimulus)
      "slot4": run_slot4();
      "intra": run_intra();
      default: begin
        $display("WITNESS unknown stimulus %s", stimulus);
        $finish;
      end
    endcase

    $display("WITNESS end %s: %0d groups, %0d beats, cmd_err %b, cmd_fault %b, core cycle %0d",
             stimulus, groups, beats, cmd_err, cmd_fault, core_cycle);
    $finish;
  end

  // print every change of the outputs, with its time in ns and its core cycle
  logic [126:0] ports;
  logic [126:0] last_ports = '1;

  assign ports = {cmd_ready, cmd_err, cmd_fault, pix_valid, pix_last, pix_data,
                  m_axi_arvalid, m_axi_araddr, m_axi_arlen, m_axi_rready, scan_out};

  always @(posedge clk_core or posedge clk_fab) begin
    if (ports !== last_ports) begin
      $display("PORT %0.3f %0d ready %b err %b fault %b pix %b %b %h ar %b %h %h rready %b scan %h",
               $realtime, core_cycle, cmd_ready, cmd_err, cmd_fault, pix_valid, pix_last, pix_data,
               m_axi_arvalid, m_axi_araddr, m_axi_arlen, m_axi_rready, scan_out);
    end
    last_ports <= ports;
  end

  // print the handshakes: read requests, pixel beats and the headers leaving u_cmd
  always @(posedge clk_fab) begin
    if (m_axi_arvalid && m_axi_arready) $display("AR %h %0d", m_axi_araddr, m_axi_arlen);
  end

  always @(posedge clk_core) begin
    if (pix_valid && pix_ready) begin
      $display("PIXBEAT %0d %h %b", core_cycle, pix_data, pix_last);
      beats <= beats + 1;
      if (pix_last) groups <= groups + 1;
    end
    if (dut.u_cmd.hdr_valid && dut.hdr_ready) begin
      $display("HDR %0d,%0d lmv %h cmv %h", dut.u_cmd.hdr.mbx, dut.u_cmd.hdr.mby,
               dut.u_cmd.hdr.lmv, dut.u_cmd.hdr.cmv);
    end
  end

endmodule
