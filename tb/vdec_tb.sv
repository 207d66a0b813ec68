`timescale 1ns/1ps
// vdec top-level testbench
module vdec_tb;

  localparam int ERROR_LIMIT = 10;
  localparam int STALL_CYCLES = 60000;
  localparam int TAIL_CYCLES = 400;
  localparam int FAULT_HOLD_CYCLES = 200;
  // A B header with no direction is refused only after its plane flags are
  // read, so cmd_fault is first sampled high at edge t+15, not t+1.
  localparam int FLAG_LOOKUP_EDGES = 15;
  localparam int FAB_IDLE_CYCLES = 300;
  localparam real FAB_PERIOD = 7.518;
  localparam real FAB_PHASE = 3.137;

  // ready patterns of the east port
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;

  // run options
  string       test_name;
  string       case_dir;
  int unsigned seed;
  real         core_period;

  // clocks and resets
  logic clk_core;
  logic clk_fab;
  logic core_rst_n;
  logic fab_rst_n;

  // ports
  logic [15:0]  scan_out;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         cmd_err;
  logic         cmd_fault;
  logic         pix_valid;
  logic         pix_ready;
  logic [63:0]  pix_data;
  logic         pix_last;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  // memory model knobs and statistics
  int     latency_min;
  int     latency_max;
  int     ar_gap_pct;
  int     r_gap_pct;
  logic   hold_data;
  logic   error_window;
  int     outstanding;
  int     ar_count;
  int     slverr_count;
  longint fab_cycle;
  longint last_ar_cycle;

  // scan is held off in every run
  vdec dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .clk_fab       (clk_fab),
    .fab_rst_n     (fab_rst_n),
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

  vdec_axi_mem u_mem (
    .clk           (clk_fab),
    .rst_n         (fab_rst_n),
    .latency_min   (latency_min),
    .latency_max   (latency_max),
    .ar_gap_pct    (ar_gap_pct),
    .r_gap_pct     (r_gap_pct),
    .hold_data     (hold_data),
    .error_window  (error_window),
    .araddr        (m_axi_araddr),
    .arlen         (m_axi_arlen),
    .arvalid       (m_axi_arvalid),
    .arready       (m_axi_arready),
    .rdata         (m_axi_rdata),
    .rresp         (m_axi_rresp),
    .rlast         (m_axi_rlast),
    .rvalid        (m_axi_rvalid),
    .rready        (m_axi_rready),
    .outstanding   (outstanding),
    .ar_count      (ar_count),
    .slverr_count  (slverr_count),
    .cycle         (fab_cycle),
    .last_ar_cycle (last_ar_cycle)
  );

  // error bookkeeping
  int error_count = 0;
  bit finishing = 0;

  task automatic finish_run();
    if (!finishing) begin
      finishing = 1;
      $display("[%0t] %s: %0d errors", $time, test_name, error_count);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish(0);
    end
  endtask

  task automatic bench_error(input string message);
    error_count = error_count + 1;
    $display("ERROR [%0t] %s", $time, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("[%0t] stopping after %0d errors", $time, error_count);
      finish_run();
    end
  endtask

  // case files
  string       case_name;
  logic [63:0] cmd_words[$];
  logic [64:0] pix_words[$];
  int          pix_group[$];
  int          pix_offset[$];
  int          group_total;
  int          progress_step;
  logic [31:0] info[4];
  int          config_index[$];
  int          last_header_index;
  int          packet_total;
  string       keeps_ready[$];

  // cmd_ready rules inside a packet
  bit          ready_owed = 0;
  string       ready_cause;
  int          ready_checks = 0;
  logic [67:0] line_values[$];

  task automatic read_values(input string path);
    int    fd;
    string line;
    logic [67:0] value;

    line_values.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      bench_error($sformatf("cannot open %s", path));
      finish_run();
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) begin
        break;
      end
      if (line.len() >= 2 && line[0] == "/" && line[1] == "/") begin
        continue;
      end
      if ($sscanf(line, "%h", value) == 1) begin
        line_values.push_back(value);
      end
    end
    $fclose(fd);
  endtask

  // find configuration packets by their fixed fields
  function automatic bit is_config(input int index);
    logic [63:0] head;
    logic [63:0] strides;
    if (index + 4 >= cmd_words.size()) begin
      return 0;
    end
    head = cmd_words[index];
    strides = cmd_words[index + 4];
    return head[63:60] == 4'd1
        && head[59:49] >= 11'd1 && head[59:49] <= 11'd1920
        && head[48:38] >= 11'd1 && head[48:38] <= 11'd1088
        && head[2:0] == 3'd0
        && strides[63:25] == '0
        && strides[15:9] == '0;
  endfunction

  function automatic int mb_columns(input int index);
    return (int'(cmd_words[index][59:49]) + 15) / 16;
  endfunction

  function automatic int mb_rows(input int index);
    return (int'(cmd_words[index][48:38]) + 15) / 16;
  endfunction

  // test whether a packet can start at index, after a header that leaves the next position at column, row
  function automatic bit opens_packet(input int index, input int stop, input int column, input int row);
    logic [63:0] word;
    if (index >= stop) begin
      return index == stop;
    end
    word = cmd_words[index];
    case (word[63:60])
      4'd1: return is_config(index);
      4'd3: return int'(word[59:53]) == column && int'(word[52:46]) == row;
      4'd4: return word[59:7] == '0 && word[3:0] == 4'd0 && word[6:0] != 7'd0 && word[6:0] <= 7'd96;
      default: return 0;
    endcase
  endfunction

  // split the stream into packets up to the offending word
  task automatic split_packets();
    int          stop;
    int          index;
    int          columns;
    int          column;
    int          row;
    int          vectors;
    logic [1:0]  ptype;
    logic [63:0] word;

    stop = info[3] == 32'hffffffff ? cmd_words.size() : int'(info[3]);
    keeps_ready.delete();
    foreach (cmd_words[i]) begin
      keeps_ready.push_back("");
    end
    config_index.delete();
    packet_total = 0;
    columns = 0;
    ptype = 2'd0;
    index = 0;

    while (index < stop) begin
      word = cmd_words[index];
      packet_total = packet_total + 1;
      case (word[63:60])
        4'd1: begin
          if (!is_config(index)) begin
            break;
          end
          config_index.push_back(index);
          columns = mb_columns(index);
          ptype = word[37:36];
          for (int k = 0; k < 4; k++) begin
            keeps_ready[index + k] = $sformatf("word %0d of the configuration packet", k);
          end
          index = index + 5;
        end
        4'd2: begin
          index = index + 1 + (int'(word[53:40]) + 63) / 64;
        end
        4'd3: begin
          column = int'(word[59:53]) + 1;
          row = int'(word[52:46]);
          if (column == columns) begin
            column = 0;
            row = row + 1;
          end

          // The vector count depends on plane flags that only the block decodes, so take the
          // smallest count that the picture type allows and after which the next packet can start.
          vectors = -1;
          if (ptype == 2'd0 || ptype == 2'd3) begin
            vectors = 0;
          end else begin
            for (int count = 0; count <= 3; count++) begin
              if (!(ptype == 2'd1 && count == 2) && !(ptype == 2'd2 && count == 3)
                  && opens_packet(index + 1 + count, stop, column, row)) begin
                vectors = count;
                break;
              end
            end
          end
          if (vectors < 0) begin
            break;
          end
          index = index + 1 + vectors;
        end
        4'd4: begin
          if (word[6:0] != 7'd0) begin
            keeps_ready[index] = "the first word of a coefficient packet";
          end
          index = index + 1 + int'(word[6:0]);
        end
        default: begin
          break;
        end
      endcase
    end

    if (index != stop) begin
      bench_error($sformatf("%s: no packet split of the command words reaches word %0d, stuck at word %0d",
                            case_name, stop, index));
      finish_run();
    end
  endtask

  task automatic load_case(input string name);
    int group;
    int offset;

    case_name = name;
    ready_checks = 0;
    $display("[%0t] loading case %s from %s", $time, name, case_dir);

    read_values({case_dir, "/", name, ".info"});
    if (line_values.size() < 4) begin
      bench_error($sformatf("%s.info holds %0d values, 4 expected", name, line_values.size()));
      finish_run();
    end
    for (int i = 0; i < 4; i++) begin
      info[i] = line_values[i][31:0];
    end

    read_values({case_dir, "/", name, ".cmd"});
    cmd_words.delete();
    foreach (line_values[i]) begin
      cmd_words.push_back(line_values[i][63:0]);
    end

    read_values({case_dir, "/", name, ".pix"});
    pix_words.delete();
    pix_group.delete();
    pix_offset.delete();
    group = 0;
    offset = 0;
    foreach (line_values[i]) begin
      pix_words.push_back({line_values[i][64], line_values[i][63:0]});
      pix_group.push_back(group);
      pix_offset.push_back(offset);
      offset = offset + 1;
      if (line_values[i][64]) begin
        group = group + 1;
        offset = 0;
      end
    end
    group_total = group;
    progress_step = group_total >= 100 ? 20 : group_total >= 20 ? 5 : 1;

    // check the files against each other
    if (cmd_words.size() != int'(info[0])) begin
      bench_error($sformatf("%s.cmd holds %0d words, .info says %0d", name, cmd_words.size(), info[0]));
    end
    if (pix_words.size() != int'(info[1])) begin
      bench_error($sformatf("%s.pix holds %0d words, .info says %0d", name, pix_words.size(), info[1]));
    end

    // locate the packets, the configurations and the last header before the second one
    split_packets();
    last_header_index = -1;
    if (config_index.size() >= 2) begin
      for (int i = config_index[1] - 1; i > config_index[0] + 4; i--) begin
        logic [63:0] word;
        word = cmd_words[i];
        if (word[63:60] == 4'd3
            && int'(word[59:53]) == mb_columns(config_index[0]) - 1
            && int'(word[52:46]) == mb_rows(config_index[0]) - 1) begin
          last_header_index = i;
          break;
        end
      end
    end

    $display("[%0t] case %s: %0d command words in %0d packets, %0d east words in %0d groups, %0d configurations, fault %0d at word %0d",
             $time, name, cmd_words.size(), packet_total, pix_words.size(), group_total, config_index.size(),
             info[2], $signed(info[3]));
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.417;
    end
    clk_core = 1'b0;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Start the fabric clock with an odd offset so that its edges drift
  // across the core edges rather than lining up with them.
  initial begin
    clk_fab = 1'b0;
    #(FAB_PHASE);
    forever begin
      #(FAB_PERIOD / 2.0);
      clk_fab = ~clk_fab;
    end
  end

  // shared run state
  bit     live = 0;
  bit     cmd_enable = 0;
  int     cmd_next = 0;
  int     cmd_stop = 0;
  int     cmd_gap_pct = 0;
  int     withdraw_pct = 0;
  int     ready_mode = READY_ALWAYS;
  int     ready_pct = 100;
  longint core_cycle = 0;

  // release and fault tracking
  bit     check_core_release = 0;
  int     core_release_edge = 0;
  bit     check_fab_release = 0;
  int     fab_release_edge = 0;
  int     fault_index = -1;
  int     fault_bound = 1;
  bit     offer_seen = 0;
  bit     fault_presented = 0;
  int     fault_edge = 0;
  int     fault_rise_edge = -1;
  longint fault_cycle = 0;

  // cmd_err policy
  bit     err_expected = 0;
  bit     err_source_seen = 0;
  bit     config2_accepted = 0;
  int     config2_edge = 0;
  bit     err_fall_reported = 0;
  bit     fab_reset_seen = 0;
  int     pictures = 0;
  bit     reset_reported = 0;
  bit     flag_reported = 0;
  bit     ready_reported = 0;
  bit     err_reported = 0;

  // command driver and status checks
  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;

    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
      ready_owed = 0;
      if (live && !reset_reported && (cmd_ready || pix_valid || cmd_err || cmd_fault)) begin
        reset_reported = 1;
        bench_error($sformatf("during core reset: cmd_ready %b pix_valid %b cmd_err %b cmd_fault %b, all must be 0",
                              cmd_ready, pix_valid, cmd_err, cmd_fault));
      end
    end else if (live) begin

      // check the first edges after the core reset
      if (check_core_release) begin
        core_release_edge = core_release_edge + 1;
        if (core_release_edge <= 3 && cmd_ready) begin
          bench_error($sformatf("cmd_ready sampled high at edge %0d after the core reset, first acceptance must be at edge 4",
                                core_release_edge));
        end
        if (core_release_edge == 4) begin
          check_core_release = 0;
          if (fault_index == 0) begin
            $display("[%0t] first command word after the core reset is the offending one", $time);
          end else if (!(cmd_valid && cmd_ready)) begin
            bench_error("first command word after the core reset not accepted at edge 4");
          end else begin
            $display("[%0t] first command word after the core reset accepted at edge 4", $time);
          end
        end
      end

      // A good first word after the core reset is accepted at edge 4, so an
      // offending first word counts as presented from edge 3.
      offer_seen = cmd_valid && (fault_index > 0 || core_release_edge >= 3);

      // track the offending word of a protocol case
      if (fault_presented) begin
        fault_edge = fault_edge + 1;
        if (cmd_fault && fault_rise_edge < 0) begin
          fault_rise_edge = fault_edge;
          if (fault_edge > 1) begin
            $display("[%0t] cmd_fault rose %0d cycles after offending word %0d was presented",
                     $time, fault_edge, fault_index);
          end
        end
        if (!cmd_fault && !flag_reported && (fault_rise_edge >= 0 || fault_edge >= fault_bound)) begin
          flag_reported = 1;
          bench_error($sformatf("cmd_fault low %0d cycles after offending word %0d was presented",
                                fault_edge, fault_index));
        end
        if (cmd_ready && !ready_reported) begin
          ready_reported = 1;
          if (cmd_valid && cmd_next == fault_index) begin
            bench_error($sformatf("offending word %0d accepted %0d cycles after it was presented",
                                  fault_index, fault_edge));
          end else begin
            bench_error($sformatf("cmd_ready high %0d cycles after offending word %0d", fault_edge, fault_index));
          end
        end
      end else if (fault_index >= 0 && cmd_next == fault_index && offer_seen) begin
        fault_presented = 1;
        fault_edge = 0;
        fault_rise_edge = -1;
        fault_cycle = core_cycle;
        $display("[%0t] offending word %0d presented (%016h)", $time, fault_index, cmd_data);
        if (cmd_fault) begin
          bench_error($sformatf("cmd_fault high before offending word %0d was presented", fault_index));
        end
        if (cmd_ready) begin
          bench_error($sformatf("offending word %0d accepted", fault_index));
        end
      end

      // check the status flags, once each
      if (cmd_fault && !fault_presented && !flag_reported) begin
        flag_reported = 1;
        bench_error($sformatf("cmd_fault high with no protocol error, command word %0d", cmd_next));
      end
      if (config2_accepted) begin
        config2_edge = config2_edge + 1;
        if (!cmd_err && err_reported && !err_fall_reported) begin
          err_fall_reported = 1;
          $display("[%0t] cmd_err fell %0d cycles after the second configuration was accepted", $time, config2_edge);
        end
      end
      if (cmd_err && !err_reported) begin
        if (config2_accepted) begin
          err_reported = 1;
          bench_error("cmd_err high after the second configuration was accepted");
        end else if (!err_expected) begin
          err_reported = 1;
          bench_error($sformatf("cmd_err high with no read error or fabric reset, command word %0d", cmd_next));
        end else if (!err_source_seen) begin
          err_reported = 1;
          bench_error("cmd_err high before any error was injected");
        end
      end

      // check that cmd_ready stays high where the interface promises it
      if (ready_owed) begin
        ready_checks = ready_checks + 1;
        if (!cmd_ready && !cmd_fault) begin
          bench_error($sformatf("cmd_ready low %s", ready_cause));
        end
      end
      ready_owed = 0;
      if (cmd_ready && !cmd_valid) begin
        ready_owed = 1;
        ready_cause = $sformatf("after an edge with cmd_ready high and no word offered, command word %0d waiting",
                                cmd_next);
      end else if (cmd_enable && cmd_valid && cmd_ready && cmd_next < keeps_ready.size()
                   && keeps_ready[cmd_next] != "") begin
        ready_owed = 1;
        ready_cause = $sformatf("after command word %0d, %s", cmd_next, keeps_ready[cmd_next]);
      end

      // accept a word
      if (cmd_enable && cmd_valid && cmd_ready) begin
        if (config_index.size() > 0) begin
          for (int k = 0; k < config_index.size(); k++) begin
            if (config_index[k] == cmd_next) begin
              pictures = pictures + 1;
              $display("[%0t] picture %0d configured: %0dx%0d, type %0d", $time, pictures,
                       cmd_data[59:49], cmd_data[48:38], cmd_data[37:36]);
              if (k == 1 && err_expected) begin
                if (!cmd_err) begin
                  bench_error("cmd_err low in the cycle before the second configuration was accepted");
                end
                config2_accepted = 1;
                error_window <= 1'b0;
              end
            end
          end
        end
        if (cmd_next == last_header_index && test_name == "frames") begin
          $display("[%0t] last header of picture 1 accepted, read errors on from here", $time);
          error_window <= 1'b1;
        end
        cmd_next = cmd_next + 1;
      end

      // present the next word, or withdraw a waiting one for a cycle and offer it again
      if (cmd_enable && (!cmd_valid || cmd_ready)) begin
        if (cmd_next < cmd_stop && $urandom_range(99) >= cmd_gap_pct) begin
          cmd_valid <= 1'b1;
          cmd_data <= cmd_words[cmd_next];
        end else begin
          cmd_valid <= 1'b0;
        end
      end else if (cmd_enable && withdraw_pct > 0 && $urandom_range(99) < withdraw_pct) begin
        cmd_valid <= 1'b0;
      end

      if (slverr_count > 0 || fab_reset_seen) begin
        err_source_seen = 1;
      end
    end
  end

  // east port ready
  int ready_left = 0;

  always @(posedge clk_core) begin
    case (ready_mode)
      READY_ALWAYS: begin
        pix_ready <= 1'b1;
      end
      READY_RANDOM: begin
        pix_ready <= $urandom_range(99) < ready_pct;
      end
      default: begin
        if (ready_left == 0) begin
          if (pix_ready) begin
            pix_ready <= 1'b0;
            ready_left = $urandom_range(800, 100);
          end else begin
            pix_ready <= 1'b1;
            ready_left = $urandom_range(300, 20);
          end
        end else begin
          ready_left = ready_left - 1;
        end
      end
    endcase
  end

  // east stream check
  int          pix_count = 0;
  int          groups_seen = 0;
  bit          pix_hold = 0;
  logic [64:0] pix_held;
  longint      east_cycle = 0;
  longint      group_end_cycle[int];

  always @(posedge clk_core) begin
    east_cycle = east_cycle + 1;
    if (!core_rst_n) begin
      pix_hold = 0;
    end else if (live) begin

      // check the held word
      if (pix_hold) begin
        if (!pix_valid) begin
          bench_error($sformatf("pix_valid dropped while pix_ready was low, east word %0d", pix_count));
        end else if ({pix_last, pix_data} != pix_held) begin
          bench_error($sformatf("east word %0d changed while pix_ready was low: %0h then %0h",
                                pix_count, pix_held, {pix_last, pix_data}));
        end
      end

      if (pix_valid && pix_ready) begin
        pix_hold = 0;
        if (pix_count >= pix_words.size()) begin
          bench_error($sformatf("east word %0d beyond the %0d expected: last %b data %016h",
                                pix_count, pix_words.size(), pix_last, pix_data));
        end else begin
          if ({pix_last, pix_data} != pix_words[pix_count]) begin
            bench_error($sformatf("group %0d word %0d (east word %0d): expected last %b data %016h, got last %b data %016h",
                                  pix_group[pix_count], pix_offset[pix_count], pix_count,
                                  pix_words[pix_count][64], pix_words[pix_count][63:0], pix_last, pix_data));
          end
          if (pix_words[pix_count][64]) begin
            group_end_cycle[pix_group[pix_count]] = east_cycle;
            groups_seen = pix_group[pix_count] + 1;
            if (groups_seen % progress_step == 0 || groups_seen == group_total) begin
              $display("[%0t] %s: group %0d of %0d received", $time, case_name, groups_seen, group_total);
            end
          end
        end
        pix_count = pix_count + 1;
      end else begin
        pix_hold = pix_valid && !pix_ready;
        pix_held = {pix_last, pix_data};
      end
    end
  end

  // AXI rules
  bit          ar_wait = 0;
  logic [39:0] ar_held;
  int          burst_beats[$];
  int          beat_count = 0;
  bit          fab_reset_reported = 0;

  task automatic axi_error(input string message);
    bench_error({"AXI: ", message});
  endtask

  always @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      ar_wait = 0;
      burst_beats.delete();
      beat_count = 0;
      if (live && !fab_reset_reported && (m_axi_arvalid || m_axi_rready)) begin
        fab_reset_reported = 1;
        axi_error($sformatf("during fabric reset: arvalid %b rready %b, both must be 0", m_axi_arvalid, m_axi_rready));
      end
    end else if (live) begin

      // check the first edges after the fabric reset
      if (check_fab_release) begin
        fab_release_edge = fab_release_edge + 1;
        if (fab_release_edge <= 3 && m_axi_rready) begin
          axi_error($sformatf("rready sampled high at edge %0d after the fabric reset, first acceptance must be at edge 4",
                              fab_release_edge));
        end
        if (fab_release_edge == 4) begin
          check_fab_release = 0;
          if (!m_axi_rready) begin
            axi_error("rready low at edge 4 after the fabric reset");
          end
        end
      end

      // check that a request is held until accepted
      if (ar_wait) begin
        if (!m_axi_arvalid) begin
          axi_error("arvalid dropped before arready");
        end else if ({m_axi_araddr, m_axi_arlen} != ar_held) begin
          axi_error($sformatf("request changed before arready: %08h/%0d then %08h/%0d",
                              ar_held[39:8], ar_held[7:0], m_axi_araddr, m_axi_arlen));
        end
      end

      // check the request form
      if (m_axi_arvalid && m_axi_arready) begin
        ar_wait = 0;
        if (m_axi_araddr[3:0] != 4'd0) begin
          axi_error($sformatf("address %08h not 16-byte aligned", m_axi_araddr));
        end
        if (m_axi_arlen > 8'd2) begin
          axi_error($sformatf("arlen %0d at %08h, at most 2", m_axi_arlen, m_axi_araddr));
        end
        if (int'(m_axi_araddr[11:0]) + 16 * (int'(m_axi_arlen) + 1) > 4096) begin
          axi_error($sformatf("burst %08h/%0d crosses a 4 KB boundary", m_axi_araddr, m_axi_arlen));
        end
        burst_beats.push_back(int'(m_axi_arlen) + 1);
      end else begin
        ar_wait = m_axi_arvalid;
        ar_held = {m_axi_araddr, m_axi_arlen};
      end

      // match read beats to requests
      if (m_axi_rvalid && m_axi_rready) begin
        if (burst_beats.size() == 0) begin
          axi_error("read beat with no burst outstanding");
        end else begin
          beat_count = beat_count + 1;
          if (m_axi_rlast != (beat_count == burst_beats[0])) begin
            axi_error($sformatf("rlast %b on beat %0d of %0d", m_axi_rlast, beat_count, burst_beats[0]));
          end
          if (beat_count == burst_beats[0]) begin
            void'(burst_beats.pop_front());
            beat_count = 0;
          end
        end
      end
    end
  end

  // reset sequences
  task automatic release_core();
    @(negedge clk_core);
    core_rst_n = 1'b1;
    reset_reported = 0;
    flag_reported = 0;
    ready_reported = 0;
    err_reported = 0;
    cmd_next = 0;
    cmd_enable = 1;
    check_core_release = 1;
    core_release_edge = 0;
    if (cmd_stop > 0) begin
      cmd_valid <= 1'b1;
      cmd_data <= cmd_words[0];
    end
  endtask

  task automatic assert_core_reset();
    @(posedge clk_core);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    $display("[%0t] core reset asserted", $time);
    cmd_enable = 0;
    cmd_valid <= 1'b0;
    fault_index = -1;
    fault_presented = 0;
  endtask

  task automatic release_fab(input bit check);
    @(negedge clk_fab);
    fab_rst_n = 1'b1;
    fab_reset_reported = 0;
    fab_release_edge = 0;
    check_fab_release = check;
  endtask

  task automatic power_on();
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    cmd_valid <= 1'b0;
    cmd_data <= '0;
    error_window <= 1'b0;
    #1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;

    // judge outputs once the reset has acted
    repeat (4) @(posedge clk_core);
    live = 1;
    repeat (4) @(posedge clk_core);
    release_fab(0);
    repeat (10) @(posedge clk_core);
    release_core();
  endtask

  // wait for a case to complete
  task automatic wait_case(input bit faulty);
    int     last_pix;
    int     last_cmd;
    longint idle;

    last_pix = -1;
    last_cmd = -1;
    idle = 0;
    forever begin
      @(posedge clk_core);
      if (pix_count >= pix_words.size() && (faulty ? fault_presented && fault_edge >= FAULT_HOLD_CYCLES
                                                   : cmd_next >= cmd_stop)) begin
        break;
      end
      if (pix_count != last_pix || cmd_next != last_cmd) begin
        idle = 0;
        last_pix = pix_count;
        last_cmd = cmd_next;
      end else begin
        idle = idle + 1;
      end
      if (idle > STALL_CYCLES || (faulty && fault_presented && fault_edge > STALL_CYCLES)) begin
        bench_error($sformatf("%s stalled: %0d of %0d east words, %0d of %0d command words accepted",
                              case_name, pix_count, pix_words.size(), cmd_next, cmd_stop));
        finish_run();
      end
    end

    // give extra words time to show
    repeat (TAIL_CYCLES) @(posedge clk_core);
    $display("[%0t] %s: %0d of %0d east words, %0d command words accepted, %0d bursts, cmd_ready held at %0d edges",
             $time, case_name, pix_count, pix_words.size(), cmd_next, ar_count, ready_checks);
    if (!faulty && ready_checks == 0) begin
      bench_error($sformatf("%s: no edge checked for cmd_ready inside a packet", case_name));
    end
    if (cmd_fault !== info[2][0]) begin
      bench_error($sformatf("cmd_fault %b at the end of %s, expected %0d", cmd_fault, case_name, info[2]));
    end
  endtask

  task automatic restart_counts();
    pix_count = 0;
    groups_seen = 0;
    group_end_cycle.delete();
    pictures = 0;
  endtask

  // runs
  task automatic run_plain(input string name);
    load_case(name);
    cmd_stop = cmd_words.size();
    power_on();
    wait_case(0);
  endtask

  // run cases one after another, with a core reset before each but the first after power-on
  task automatic run_cases(input string names[$], input bit powered);
    foreach (names[n]) begin
      load_case(names[n]);
      cmd_stop = cmd_words.size();
      if (n == 0 && !powered) begin
        power_on();
      end else begin
        assert_core_reset();
        repeat (5) @(posedge clk_core);
        restart_counts();
        release_core();
      end
      wait_case(0);
      $display("[%0t] %s: %0d east words checked", $time, names[n], pix_count);
    end
  endtask

  task automatic run_frames();
    load_case("frames");
    cmd_stop = cmd_words.size();
    err_expected = 1;
    if (config_index.size() != 2 || last_header_index < 0) begin
      bench_error($sformatf("frames: found %0d configurations and last header %0d, need 2 and a header",
                            config_index.size(), last_header_index));
      finish_run();
    end
    power_on();
    wait_case(0);
    $display("[%0t] frames: %0d bursts answered with SLVERR", $time, slverr_count);
    if (slverr_count == 0) begin
      bench_error("frames: no burst fell between the last header of picture 1 and the second configuration");
    end
    if (!config2_accepted) begin
      bench_error("frames: second configuration never accepted");
    end
  endtask

  task automatic run_fab_reset();
    longint wait_start;

    load_case("fabreset");
    cmd_stop = cmd_words.size();
    err_expected = 1;
    if (config_index.size() != 2) begin
      bench_error($sformatf("fabreset: found %0d configurations, need 2", config_index.size()));
      finish_run();
    end
    hold_data = 1'b1;
    power_on();

    // let the requests of picture 1 run dry
    wait_start = fab_cycle;
    forever begin
      @(posedge clk_fab);
      if (ar_count > 0 && fab_cycle - last_ar_cycle >= FAB_IDLE_CYCLES) begin
        break;
      end
      if (fab_cycle - wait_start > 200000) begin
        bench_error($sformatf("fab_reset: requests did not settle, %0d so far", ar_count));
        finish_run();
      end
    end
    $display("[%0t] fabric reset with %0d requests unanswered, %0d east words so far", $time, ar_count, pix_count);

    #(FAB_PERIOD * 0.4);
    fab_rst_n = 1'b0;
    fab_reset_seen = 1;
    $display("[%0t] fabric reset asserted", $time);
    repeat (6) @(posedge clk_fab);
    hold_data = 1'b0;
    release_fab(1);
    wait_case(0);
    if (!config2_accepted) begin
      bench_error("fab_reset: second configuration never accepted");
    end
  endtask

  task automatic run_core_reset();
    longint wait_start;

    load_case("reset_a");
    cmd_stop = cmd_words.size();
    power_on();

    // reset with half the stream out and bursts in flight
    wait_start = core_cycle;
    forever begin
      @(posedge clk_core);
      if (2 * pix_count >= pix_words.size() && outstanding > 0) begin
        break;
      end
      if (pix_count >= pix_words.size() || core_cycle - wait_start > 200000) begin
        bench_error($sformatf("core_reset: no reset point, %0d of %0d east words, %0d bursts outstanding",
                              pix_count, pix_words.size(), outstanding));
        finish_run();
      end
    end
    $display("[%0t] core reset after %0d of %0d east words, %0d bursts outstanding",
             $time, pix_count, pix_words.size(), outstanding);
    assert_core_reset();
    repeat (5) @(posedge clk_core);

    load_case("reset_b");
    cmd_stop = cmd_words.size();
    restart_counts();
    release_core();
    wait_case(0);
  endtask

  // faulty cases in order, each with the last edge at which cmd_fault may rise
  string fault_names[$];
  int    fault_bounds[$];

  task automatic run_protocol();
    string names[$];
    names = fault_names;

    foreach (names[n]) begin
      load_case(names[n]);
      if (info[3] == 32'hffffffff || info[2] != 32'd1) begin
        bench_error($sformatf("%s: the case holds no protocol error", names[n]));
        finish_run();
      end
      cmd_stop = int'(info[3]) + 1;
      fault_index = int'(info[3]);
      fault_bound = fault_bounds[n];
      fault_presented = 0;
      if (n == 0) begin
        power_on();
      end else begin
        restart_counts();
        release_core();
      end
      wait_case(1);
      if (cmd_next != fault_index) begin
        bench_error($sformatf("%s: %0d command words accepted, expected %0d", names[n], cmd_next, fault_index));
      end
      assert_core_reset();
      repeat (5) @(posedge clk_core);
    end

    load_case("clean");
    cmd_stop = cmd_words.size();
    restart_counts();
    release_core();
    wait_case(0);
  endtask

  // throughput figure
  task automatic report_figure();
    longint span;
    int     figure;

    if (!group_end_cycle.exists(10) || !group_end_cycle.exists(110)) begin
      bench_error("workload: fewer than 111 groups, no figure");
      return;
    end
    span = group_end_cycle[110] - group_end_cycle[10];
    figure = int'((span + 99) / 100);
    $display("[%0t] workload: %0d core cycles from the end of group 10 to the end of group 110", $time, span);
    $display("FIGURE mb_cycles %0d", figure);
    if (figure > 448) begin
      $display("NOTE mb_cycles %0d is above the 448-cycle goal", figure);
    end
  endtask

  // global watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("max_cycles=%d", limit)) begin
      limit = 3000000;
    end
    forever begin
      @(posedge clk_core);
      if (core_cycle > limit) begin
        bench_error($sformatf("watchdog: %0d core cycles", limit));
        finish_run();
      end
    end
  end

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    $display("[%0t] test %s, seed %0d", $time, test_name, seed);

    // use random latency and gaps unless a run says otherwise
    latency_min = 64;
    latency_max = 128;
    ar_gap_pct = 20;
    r_gap_pct = 20;
    cmd_gap_pct = 10;
    ready_mode = READY_RANDOM;
    ready_pct = 75;
    hold_data = 1'b0;

    case (test_name)
      "workload": begin
        latency_min = 96;
        latency_max = 96;
        ar_gap_pct = 0;
        r_gap_pct = 0;
        cmd_gap_pct = 0;
        ready_mode = READY_ALWAYS;
        run_plain("workload");
        report_figure();
      end
      "intra", "inter_p", "inter_b", "wide": begin
        withdraw_pct = 5;
        run_plain(test_name);
      end
      "edges": begin
        withdraw_pct = 5;
        run_cases('{"edges", "narrow_planes"}, 0);

        // Offer every word at once and keep the east port ready, so that each configuration
        // arrives while the last rows of the picture before it are still in the pipeline.
        withdraw_pct = 0;
        cmd_gap_pct = 0;
        ready_mode = READY_ALWAYS;
        run_cases('{"picture_stop"}, 1);
      end
      "frames": begin
        run_frames();
      end
      "backpressure": begin
        latency_min = 64;
        latency_max = 64;
        ar_gap_pct = 0;
        r_gap_pct = 0;
        cmd_gap_pct = 0;
        ready_mode = READY_STRETCH;
        run_plain("backpressure");
      end
      "core_reset": begin
        run_core_reset();
      end
      "fab_reset": begin
        run_fab_reset();
      end
      "protocol": begin
        cmd_gap_pct = 0;
        fault_names = '{"proto_hdr", "proto_coef", "proto_count"};
        fault_bounds = '{1, 1, 1};
        run_protocol();
      end
      "faults": begin
        cmd_gap_pct = 0;
        fault_names = '{"proto_type", "proto_plane", "proto_imode", "proto_first", "proto_order", "proto_late",
                        "proto_config", "proto_dir", "proto_bits", "proto_code"};
        fault_bounds = '{1, 1, 1, 1, 1, 1, 1, FLAG_LOOKUP_EDGES, FAULT_HOLD_CYCLES, FAULT_HOLD_CYCLES};
        run_protocol();
      end
      default: begin
        bench_error($sformatf("unknown test %s", test_name));
      end
    endcase

    finish_run();
  end

endmodule
