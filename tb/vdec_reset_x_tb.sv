`timescale 1ns/1ps
// vdec reset X testbench
module vdec_reset_x_tb;

  localparam real CORE_PERIOD = 8.417;
  localparam real FAB_PERIOD = 7.518;
  localparam real FAB_PHASE = 3.137;
  localparam int PRE_RESET_CYCLES = 4;
  localparam int RESET_CYCLES = 16;
  localparam int SYNC_EDGES = 3;
  localparam int ERROR_LIMIT = 20;
  localparam int MAX_WORDS = 65536;

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  wire  [15:0]  scan_out;
  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  logic [63:0]  cmd_data = '0;
  wire          cmd_err;
  wire          cmd_fault;
  wire          pix_valid;
  logic         pix_ready = 1'b1;
  wire  [63:0]  pix_data;
  wire          pix_last;
  wire  [31:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire          m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = 2'b00;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  wire          m_axi_rready;

  // functional mode
  vdec dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .clk_fab       (clk_fab),
    .fab_rst_n     (fab_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cmd_err       (cmd_err),
    .cmd_fault     (cmd_fault),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_last      (pix_last),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

  // clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(FAB_PHASE);
    forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  end

  // unknown bookkeeping
  int  unknown_count = 0;
  int  core_checked = 0;
  int  fab_checked = 0;
  bit  core_check_on = 1'b0;
  bit  fab_check_on = 1'b0;
  int  core_edges = 0;
  int  fab_edges = 0;
  int  cmd_ready_edge = -1;
  int  rready_edge = -1;

  localparam int OUTPUTS = 10;
  int    unknown_per_output [OUTPUTS];
  string output_name [OUTPUTS];

  task automatic report_unknown(input int index, input string name, input string value);
    unknown_count++;
    unknown_per_output[index]++;
    output_name[index] = name;
    if (unknown_count <= ERROR_LIMIT) begin
      $display("ERROR [%0t] %s is %s", $time, name, value);
    end
  endtask

  // count edges after each reset rises
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_edges <= 0;
    end else begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_edges <= 0;
    end else begin
      fab_edges <= fab_edges + 1;
    end
  end

  // Check on the falling edge, half a period away from the output registers. Data buses
  // count only while their valid is high.
  always @(negedge clk_core) begin
    if (core_check_on) begin
      core_checked++;
      if (cmd_ready === 1'b1 && cmd_ready_edge < 0) cmd_ready_edge = core_edges;
      if ($isunknown(cmd_ready)) report_unknown(0, "cmd_ready", $sformatf("%b", cmd_ready));
      if ($isunknown(cmd_err)) report_unknown(1, "cmd_err", $sformatf("%b", cmd_err));
      if ($isunknown(cmd_fault)) report_unknown(2, "cmd_fault", $sformatf("%b", cmd_fault));
      if ($isunknown(pix_valid)) report_unknown(3, "pix_valid", $sformatf("%b", pix_valid));
      if ($isunknown(pix_last)) report_unknown(4, "pix_last", $sformatf("%b", pix_last));
      if (pix_valid === 1'b1 && $isunknown(pix_data)) report_unknown(5, "pix_data", $sformatf("%b", pix_data));
    end
  end

  always @(negedge clk_fab) begin
    if (fab_check_on) begin
      fab_checked++;
      if (m_axi_rready === 1'b1 && rready_edge < 0) rready_edge = fab_edges;
      if ($isunknown(m_axi_arvalid)) report_unknown(6, "m_axi_arvalid", $sformatf("%b", m_axi_arvalid));
      if ($isunknown(m_axi_rready)) report_unknown(7, "m_axi_rready", $sformatf("%b", m_axi_rready));
      if (m_axi_arvalid === 1'b1 && $isunknown(m_axi_araddr)) report_unknown(8, "m_axi_araddr", $sformatf("%b", m_axi_araddr));
      if (m_axi_arvalid === 1'b1 && $isunknown(m_axi_arlen)) report_unknown(9, "m_axi_arlen", $sformatf("%b", m_axi_arlen));
    end
  end

  // command words
  logic [63:0] words [MAX_WORDS];
  int word_count = 0;
  int words_sent = 0;
  bit traffic_on = 1'b0;

  task automatic read_words(input string path, input int limit);
    int          fd;
    string       line;
    logic [63:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", path);
      $display("RESETX FAIL");
      $finish(0);
    end
    while (word_count < limit && $fgets(line, fd) != 0) begin
      if (line.len() >= 2 && line[0] == "/" && line[1] == "/") begin
        continue;
      end
      if ($sscanf(line, "%h", value) == 1) begin
        words[word_count] = value;
        word_count++;
      end
    end
    $fclose(fd);
  endtask

  // drive the command stream
  always @(posedge clk_core) begin
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      words_sent++;
    end
  end

  always @(negedge clk_core) begin
    if (traffic_on && words_sent < word_count) begin
      cmd_valid <= 1'b1;
      cmd_data <= words[words_sent];
    end else begin
      cmd_valid <= 1'b0;
      cmd_data <= '0;
    end
  end

  // AXI read slave, one beat per cycle, OKAY responses
  logic [39:0] bursts [$];
  int bursts_taken = 0;
  int beats_sent = 0;
  int beat = 0;
  logic [39:0] burst;

  function automatic logic [127:0] beat_data(input logic [31:0] address);
    logic [127:0] data;
    for (int k = 0; k < 16; k++) begin
      data[8*k +: 8] = (address[7:0] + k) ^ address[15:8] ^ address[23:16];
    end
    return data;
  endfunction

  always @(posedge clk_fab) begin
    if (fab_rst_n && m_axi_arvalid === 1'b1 && m_axi_arready) begin
      bursts.push_back({m_axi_arlen, m_axi_araddr});
      bursts_taken++;
    end
    if (fab_rst_n && m_axi_rvalid && m_axi_rready === 1'b1) begin
      beats_sent++;
      if (m_axi_rlast) begin
        void'(bursts.pop_front());
        beat = 0;
      end else begin
        beat = beat + 1;
      end
    end
  end

  always @(negedge clk_fab) begin
    if (fab_rst_n && bursts.size() > 0) begin
      burst = bursts[0];
      m_axi_rvalid <= 1'b1;
      m_axi_rdata <= beat_data(burst[31:0] + 16 * beat);
      m_axi_rlast <= beat == burst[39:32];
    end else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rdata <= '0;
      m_axi_rlast <= 1'b0;
    end
  end

  // pixel words
  int pix_words = 0;

  always @(posedge clk_core) begin
    if (pix_valid === 1'b1 && pix_ready) begin
      pix_words++;
    end
  end

  // sequence
  initial begin
    string cmd_path;
    int    idle_cycles;
    int    traffic_cycles;
    int    word_limit;

    if (!$value$plusargs("idle=%d", idle_cycles)) idle_cycles = 300;
    if (!$value$plusargs("traffic=%d", traffic_cycles)) traffic_cycles = 800;
    if (!$value$plusargs("words=%d", word_limit)) word_limit = 160;
    if ($value$plusargs("cmd=%s", cmd_path)) begin
      read_words(cmd_path, word_limit);
      $display("[%0t] %0d command words from %s", $time, word_count, cmd_path);
    end

    // run the clocks from an unknown state, then reset both domains
    repeat (PRE_RESET_CYCLES) @(posedge clk_core);
    #1.3;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    $display("[%0t] resets asserted", $time);
    repeat (RESET_CYCLES) @(posedge clk_core);
    #2.1;
    core_rst_n = 1'b1;
    #1.7;
    fab_rst_n = 1'b1;
    $display("[%0t] resets released", $time);

    // checks start at edge 3 of each clock after its reset rises
    fork
      begin
        wait (core_edges == SYNC_EDGES);
        core_check_on = 1'b1;
        $display("[%0t] checking clk_core outputs", $time);
      end
      begin
        wait (fab_edges == SYNC_EDGES);
        fab_check_on = 1'b1;
        $display("[%0t] checking clk_fab outputs", $time);
      end
    join

    // idle inputs
    repeat (idle_cycles) @(posedge clk_core);
    $display("[%0t] idle: %0d clk_core and %0d clk_fab cycles checked, %0d unknown", $time,
             core_checked, fab_checked, unknown_count);
    $display("[%0t] outputs after idle: cmd_ready %b cmd_err %b cmd_fault %b pix_valid %b arvalid %b rready %b",
             $time, cmd_ready, cmd_err, cmd_fault, pix_valid, m_axi_arvalid, m_axi_rready);
    $display("[%0t] first high after reset: cmd_ready at clk_core edge %0d, m_axi_rready at clk_fab edge %0d (-1: never)",
             $time, cmd_ready_edge, rready_edge);
    $fflush();

    // short burst of traffic
    if (word_count > 0) begin
      traffic_on = 1'b1;
      for (int cycle = 1; cycle <= traffic_cycles; cycle++) begin
        @(posedge clk_core);
        if (cycle % 200 == 0) begin
          $display("[%0t] traffic cycle %0d: %0d words accepted, %0d bursts, %0d beats, %0d pixel words, %0d unknown",
                   $time, cycle, words_sent, bursts_taken, beats_sent, pix_words, unknown_count);
          $fflush();
        end
      end
      traffic_on = 1'b0;
    end

    $display("reset X: %0d clk_core and %0d clk_fab cycles checked, %0d of %0d words accepted, %0d bursts, %0d beats, %0d pixel words, cmd_err %b, cmd_fault %b, %0d unknown",
             core_checked, fab_checked, words_sent, word_count, bursts_taken, beats_sent, pix_words,
             cmd_err, cmd_fault, unknown_count);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_per_output[i] > 0) begin
        $display("%s unknown in %0d checks", output_name[i], unknown_per_output[i]);
      end
    end
    if (unknown_count == 0 && core_checked >= idle_cycles && fab_checked >= idle_cycles
        && (word_count == 0 || words_sent > 0)) begin
      $display("RESETX PASS");
    end else begin
      if (word_count > 0 && words_sent == 0) begin
        $display("ERROR no command word was accepted");
      end
      $display("RESETX FAIL");
    end
    $finish(0);
  end

endmodule
