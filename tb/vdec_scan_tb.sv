`timescale 1ns/1ps
// vdec scan shift testbench
module vdec_scan_tb;

  localparam int CHAINS = 16;
  localparam int LEAD = 16;
  localparam int RANDOM = 160;
  localparam int TRAIL = 16;
  localparam int STREAM = LEAD + RANDOM + TRAIL;
  localparam int SLACK = 32;
  localparam int MAX_SHIFTS = 4096;
  localparam real PERIOD = 40.0;
  localparam int FAB_SKIP = 8;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         cmd_ready;
  wire         cmd_err;
  wire         cmd_fault;
  wire         pix_valid;
  wire  [63:0] pix_data;
  wire         pix_last;
  wire  [31:0] m_axi_araddr;
  wire  [7:0]  m_axi_arlen;
  wire         m_axi_arvalid;
  wire         m_axi_rready;

  // Hold both resets high for the whole run. With test_mode high they reach the flops
  // directly, so any low pulse would clear part of every chain.
  vdec dut (
    .clk_core      (clk_core),
    .core_rst_n    (1'b1),
    .clk_fab       (clk_fab),
    .fab_rst_n     (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cmd_valid     (1'b0),
    .cmd_ready     (cmd_ready),
    .cmd_data      (64'h0),
    .cmd_err       (cmd_err),
    .cmd_fault     (cmd_fault),
    .pix_valid     (pix_valid),
    .pix_ready     (1'b0),
    .pix_data      (pix_data),
    .pix_last      (pix_last),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_rdata   (128'h0),
    .m_axi_rresp   (2'b00),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready)
  );

  // chain table
  int chain_length [CHAINS];
  int chain_fab [CHAINS];
  logic [MAX_SHIFTS-1:0] position_seen [CHAINS];
  int errors = 0;

  task automatic fail_now(input string message);
    $display("ERROR %s", message);
    $display("SCAN FAIL");
    $finish(0);
  endtask

  task automatic read_chains(input string path);
    int    fd;
    int    line_number;
    int    fields;
    int    chain;
    int    position;
    int    domain_fab;
    string line;
    string domain;
    string flop;

    for (int c = 0; c < CHAINS; c++) begin
      chain_length[c] = 0;
      chain_fab[c] = -1;
      position_seen[c] = '0;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail_now($sformatf("cannot open %s", path));
    end
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (line.len() <= 1 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%d %d %s %s", chain, position, domain, flop);
      if (fields != 4 || chain < 0 || chain >= CHAINS || position < 0 || position >= MAX_SHIFTS) begin
        fail_now($sformatf("%s:%0d: cannot parse '%s'", path, line_number, line));
      end
      if (domain == "clk_core") begin
        domain_fab = 0;
      end else if (domain == "clk_fab") begin
        domain_fab = 1;
      end else begin
        fail_now($sformatf("%s:%0d: unknown domain %s", path, line_number, domain));
      end
      if (chain_fab[chain] >= 0 && chain_fab[chain] != domain_fab) begin
        fail_now($sformatf("%s:%0d: chain %0d mixes clk_core and clk_fab", path, line_number, chain));
      end
      if (position_seen[chain][position]) begin
        fail_now($sformatf("%s:%0d: chain %0d position %0d listed twice", path, line_number, chain, position));
      end
      chain_fab[chain] = domain_fab;
      position_seen[chain][position] = 1'b1;
      chain_length[chain]++;
    end
    $fclose(fd);

    // positions must run from 0 without a gap
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_length[c] == 0) begin
        fail_now($sformatf("chain %0d has no flops in %s", c, path));
      end
      for (int p = 0; p < chain_length[c]; p++) begin
        if (!position_seen[c][p]) begin
          fail_now($sformatf("chain %0d: position %0d missing in %s", c, p, path));
        end
      end
    end
  endtask

  function automatic string domain_name(input int chain);
    return chain_fab[chain] == 1 ? "clk_fab" : "clk_core";
  endfunction

  // Each stream starts with eight ones and eight zeros, carries a pseudo-random part and ends
  // with alternating bits, so a stuck, inverted or dropped bit cannot pass unseen.
  logic [STREAM-1:0] stream [CHAINS];

  task automatic make_streams(input int unsigned base_seed);
    int seed;
    int value;
    for (int c = 0; c < CHAINS; c++) begin
      seed = base_seed + 7919 * c;
      for (int i = 0; i < STREAM; i++) begin
        if (i < LEAD) begin
          stream[c][i] = i < LEAD / 2;
        end else if (i < LEAD + RANDOM) begin
          value = $random(seed);
          stream[c][i] = value[16];
        end else begin
          stream[c][i] = (i - LEAD - RANDOM) % 2 == 0;
        end
      end
    end
  endtask

  // shift and capture
  logic [MAX_SHIFTS-1:0] captured [CHAINS];
  int core_shifts = 0;
  int fab_shifts = 0;

  // Skip one clk_fab pulse in every FAB_SKIP cycles. A flop of the wrong domain in a chain
  // then drops or repeats a bit, which the comparison catches.
  task automatic shift_all();
    int   core_needed;
    int   fab_needed;
    int   cycle;
    int   shift;
    logic pulse_core;
    logic pulse_fab;

    core_needed = 0;
    fab_needed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_fab[c] == 1 && chain_length[c] + STREAM + SLACK > fab_needed) begin
        fab_needed = chain_length[c] + STREAM + SLACK;
      end
      if (chain_fab[c] == 0 && chain_length[c] + STREAM + SLACK > core_needed) begin
        core_needed = chain_length[c] + STREAM + SLACK;
      end
    end
    if (core_needed > MAX_SHIFTS || fab_needed > MAX_SHIFTS) begin
      fail_now($sformatf("a chain is longer than %0d flops", MAX_SHIFTS - STREAM - SLACK));
    end
    $display("[%0t] shifting %0d clk_core and %0d clk_fab pulses", $time, core_needed, fab_needed);

    cycle = 0;
    while (core_shifts < core_needed || fab_shifts < fab_needed) begin
      pulse_core = core_shifts < core_needed;
      pulse_fab = fab_shifts < fab_needed && cycle % FAB_SKIP != FAB_SKIP - 1;

      // sample the outputs and drive the inputs in the low phase
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        if (chain_fab[c] == 1 ? pulse_fab : pulse_core) begin
          shift = chain_fab[c] == 1 ? fab_shifts : core_shifts;
          captured[c][shift] = scan_out[c];
          scan_in[c] = shift < STREAM ? stream[c][shift] : 1'b0;
        end
      end

      // pulse the clocks in phase, as the tester does
      #(PERIOD / 4);
      clk_core = pulse_core;
      clk_fab = pulse_fab;
      #(PERIOD / 2);
      clk_core = 1'b0;
      clk_fab = 1'b0;

      core_shifts += pulse_core;
      fab_shifts += pulse_fab;
      cycle++;
      if (cycle % 200 == 0) begin
        $display("[%0t] cycle %0d: %0d clk_core and %0d clk_fab shifts", $time, cycle, core_shifts, fab_shifts);
        $fflush();
      end
    end
  endtask

  // compare each chain at its listed length and find its real length
  task automatic check_chains();
    int   shifts;
    int   length;
    int   measured;
    int   compared;
    int   mismatches;
    int   unknown;
    int   first_bad;
    int   total_compared;
    int   total_mismatches;
    int   total_unknown;
    bit   match;
    logic value;

    total_compared = 0;
    total_mismatches = 0;
    total_unknown = 0;
    $display("chain  domain    length  measured  compared  mismatches  unknown  result");
    for (int c = 0; c < CHAINS; c++) begin
      shifts = chain_fab[c] == 1 ? fab_shifts : core_shifts;
      length = chain_length[c];
      compared = 0;
      mismatches = 0;
      unknown = 0;
      first_bad = -1;
      for (int i = 0; i < STREAM && length + i < shifts; i++) begin
        value = captured[c][length + i];
        compared++;
        if (value !== 1'b0 && value !== 1'b1) begin
          unknown++;
        end else if (value !== stream[c][i]) begin
          mismatches++;
        end
        if (value !== stream[c][i] && first_bad < 0) begin
          first_bad = i;
        end
      end

      measured = -1;
      for (int d = 1; d + STREAM <= shifts && measured < 0; d++) begin
        match = 1'b1;
        for (int i = 0; i < STREAM && match; i++) begin
          if (captured[c][d + i] !== stream[c][i]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          measured = d;
        end
      end

      if (measured != length || compared != STREAM || mismatches != 0 || unknown != 0) begin
        errors++;
      end
      $display("%5d  %-8s  %6d  %8d  %8d  %10d  %7d  %s", c, domain_name(c),
               length, measured, compared, mismatches, unknown,
               measured == length && compared == STREAM && mismatches == 0 && unknown == 0 ? "pass" : "FAIL");
      if (first_bad >= 0) begin
        $display("       first bad bit: stream bit %0d after %0d shifts, got %b, expected %b",
                 first_bad, length + first_bad, captured[c][length + first_bad], stream[c][first_bad]);
      end
      total_compared += compared;
      total_mismatches += mismatches;
      total_unknown += unknown;
    end
    $display("scan shift: %0d chains, %0d bits compared, %0d mismatches, %0d unknown, %0d failing chains",
             CHAINS, total_compared, total_mismatches, total_unknown, errors);
  endtask

  initial begin
    string       chains_path;
    int unsigned seed;

    if (!$value$plusargs("chains=%s", chains_path)) begin
      fail_now("no +chains=PATH given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(chains_path);
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops on %s", c, chain_length[c], domain_name(c));
    end
    make_streams(seed);

    // settle the static pins before the first pulse
    #(PERIOD);
    shift_all();
    check_chains();
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish(0);
  end

endmodule
