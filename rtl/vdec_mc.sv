// Interpolator
module vdec_mc
  import vdec_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  pic_t             pic,
  input  logic             mb_valid,
  output logic             mb_ready,
  input  mb_t              mb,
  output logic             rel_valid,
  output logic [2:0]       rel_slot,
  output logic [1:0]       win_req,
  output logic [1:0][8:0]  win_addr,
  input  logic [1:0][63:0] win_rdata,
  output logic             info_valid,
  input  logic             info_ready,
  output mbinfo_t          info,
  output logic             pred_valid,
  input  logic             pred_ready,
  output logic [63:0]      pred_data
);

  localparam int HPHASES = (LANES >= 8) ? 1 : 2;

  // carry the row control down the pipeline
  typedef struct packed {
    logic       cst;
    logic       cval;
    logic       produce;
    logic       first;
    logic       hold;
    logic       average;
    logic       pair;
    logic       bil;
    logic       rnd;
    logic [1:0] hmode;
    logic [1:0] vmode;
    logic [4:0] hsel;
    logic [4:0] vsel;
  } ctl_t;

  logic run;

  // hold the current macroblock
  logic            active;
  logic [5:0]      cur_intra;
  logic            cur_fourmv;
  logic            cur_bidir;
  logic            cur_bwd;
  logic            cur_failed;
  logic [2:0]      cur_slot;
  logic [8:0]      cur_base;
  logic [3:0][3:0] cur_lfrac;
  logic [1:0][3:0] cur_cfrac;
  logic            cur_rnd;
  logic            cur_luma_bilinear;

  logic mb_fire;
  logic mb_done;

  // keep the quarter-sample phase of each vector, x above y
  logic [3:0][3:0] lfrac;
  logic [1:0][3:0] cfrac;

  for (genvar i = 0; i < 4; i++) begin : g_lfrac
    assign lfrac[i] = {mb.hdr.lmv[i][17:16], mb.hdr.lmv[i][1:0]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_cfrac
    assign cfrac[i] = {mb.hdr.cmv[i][17:16], mb.hdr.cmv[i][1:0]};
  end

  assign mb_ready = ~active & ~info_valid;
  assign mb_fire = mb_valid & mb_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (mb_fire) begin
      active <= 1'b1;
    end else if (mb_done) begin
      active <= 1'b0;
    end
  end

  // Open the gate in reset too. A reset that is low from power-up has no falling edge in
  // simulation, and then clears these registers only at a clock edge.
  logic mb_gclk;

  vdec_cg u_mb_cg (
    .clk     (clk),
    .enable  (mb_fire || !rst_n),
    .scan_en (scan_en),
    .gclk    (mb_gclk)
  );

  always_ff @(posedge mb_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cur_intra  <= '0;
      cur_fourmv <= 1'b0;
      cur_bidir  <= 1'b0;
      cur_bwd    <= 1'b0;
      cur_failed <= 1'b0;
      cur_slot   <= '0;
      cur_base   <= '0;
      cur_lfrac  <= '0;
      cur_cfrac  <= '0;
      cur_rnd    <= 1'b0;
      cur_luma_bilinear <= 1'b0;
    end else if (mb_fire) begin
      cur_intra  <= mb.hdr.intra;
      cur_fourmv <= mb.hdr.fourmv;
      cur_bidir  <= (mb.hdr.dir == DIR_BI) & ~mb.hdr.fourmv;
      cur_bwd    <= (mb.hdr.dir == DIR_BWD) & ~mb.hdr.fourmv;
      cur_failed <= mb.failed;
      cur_slot   <= mb.slot;
      cur_base   <= {mb.slot, 6'd0} + 9'({mb.slot, 4'd0}) + 9'({mb.slot, 2'd0});
      cur_lfrac  <= lfrac;
      cur_cfrac  <= cfrac;
      cur_rnd    <= pic.rnd;
      cur_luma_bilinear <= pic.luma_bilinear;
    end
  end

  // load the macroblock information
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_valid <= 1'b0;
    end else if (mb_fire) begin
      info_valid <= 1'b1;
    end else if (info_ready) begin
      info_valid <= 1'b0;
    end
  end

  always_ff @(posedge mb_gclk or negedge rst_n) begin
    if (!rst_n) begin
      info <= '0;
    end else if (mb_fire) begin
      info.mbx    <= mb.hdr.mbx;
      info.mby    <= mb.hdr.mby;
      info.intra  <= mb.hdr.intra;
      info.smooth <= mb.hdr.smooth;
      info.cbp    <= mb.hdr.cbp;
      info.ttype  <= mb.hdr.ttype;
    end
  end

  // track the next row to read and the next row to take
  logic [2:0] seq_blk;
  logic [3:0] seq_row;
  logic       seq_dir;
  logic       seq_word;
  logic       seq_end;
  logic [2:0] acc_blk;
  logic [3:0] acc_row;
  logic       acc_dir;
  logic       seq_cst;
  logic       seq_two;
  logic       seq_win;
  logic [4:0] seq_row0;
  logic       seq_word0;
  logic [3:0] seq_last_row;

  logic       acc_cst;
  logic       acc_cval;
  logic       acc_two;
  logic       acc_bil;
  logic [1:0] acc_hmode;
  logic [1:0] acc_vmode;
  logic       acc_win;
  logic [2:0] acc_offset;
  logic [3:0] acc_last_row;
  logic [3:0] acc_warm;

  vdec_mc_setup u_seq_setup (
    .blk           (seq_blk),
    .dir           (seq_dir),
    .intra         (cur_intra),
    .fourmv        (cur_fourmv),
    .bidir         (cur_bidir),
    .backward      (cur_bwd),
    .failed        (cur_failed),
    .luma_bilinear (cur_luma_bilinear),
    .lfrac         (cur_lfrac),
    .cfrac         (cur_cfrac),
    .cst           (seq_cst),
    .cval          (),
    .two           (seq_two),
    .bil           (),
    .hmode         (),
    .vmode         (),
    .win           (seq_win),
    .row0          (seq_row0),
    .word0         (seq_word0),
    .offset        (),
    .last_row      (seq_last_row),
    .warm          ()
  );

  vdec_mc_setup u_acc_setup (
    .blk           (acc_blk),
    .dir           (acc_dir),
    .intra         (cur_intra),
    .fourmv        (cur_fourmv),
    .bidir         (cur_bidir),
    .backward      (cur_bwd),
    .failed        (cur_failed),
    .luma_bilinear (cur_luma_bilinear),
    .lfrac         (cur_lfrac),
    .cfrac         (cur_cfrac),
    .cst           (acc_cst),
    .cval          (acc_cval),
    .two           (acc_two),
    .bil           (acc_bil),
    .hmode         (acc_hmode),
    .vmode         (acc_vmode),
    .win           (acc_win),
    .row0          (),
    .word0         (),
    .offset        (acc_offset),
    .last_row      (acc_last_row),
    .warm          (acc_warm)
  );

  logic [2:0] seq_next_blk;
  logic [3:0] seq_next_row;
  logic       seq_next_dir;
  logic       seq_last;
  logic [2:0] acc_next_blk;
  logic [3:0] acc_next_row;
  logic       acc_next_dir;
  logic       acc_last;

  // step to the next row
  always_comb begin
    seq_next_blk = seq_blk;
    seq_next_row = seq_row;
    seq_next_dir = 1'b0;
    seq_last = 1'b0;
    if (seq_two & ~seq_dir) begin
      seq_next_dir = 1'b1;
    end else if (seq_row != seq_last_row) begin
      seq_next_row = seq_row + 4'd1;
    end else begin
      seq_next_blk = seq_blk + 3'd1;
      seq_next_row = 4'd0;
      seq_last = (seq_blk == 3'd5);
    end
  end

  always_comb begin
    acc_next_blk = acc_blk;
    acc_next_row = acc_row;
    acc_next_dir = 1'b0;
    acc_last = 1'b0;
    if (acc_two & ~acc_dir) begin
      acc_next_dir = 1'b1;
    end else if (acc_row != acc_last_row) begin
      acc_next_row = acc_row + 4'd1;
    end else begin
      acc_next_blk = acc_blk + 3'd1;
      acc_next_row = 4'd0;
      acc_last = (acc_blk == 3'd5);
    end
  end

  // match the read tags to the window read latency
  logic [3:0] tag_valid;
  logic [3:0] tag_word;
  logic       issue;
  logic       arrive_first;
  logic       arrive_second;
  logic       accept;
  logic       drop;
  logic       r_valid;
  logic       r_phase;

  assign arrive_first = tag_valid[3] & ~tag_word[3];
  assign arrive_second = tag_valid[3] & tag_word[3];
  assign accept = arrive_second & (~r_valid | (r_phase & run));
  assign drop = arrive_second & ~accept;
  assign issue = active & ~seq_end & run & ~drop;
  assign mb_done = accept & acc_last;

  // A row that finds the filter busy is dropped and read again, because the window data cannot wait.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_blk  <= '0;
      seq_row  <= '0;
      seq_dir  <= 1'b0;
      seq_word <= 1'b0;
      seq_end  <= 1'b0;
    end else if (mb_fire) begin
      seq_blk  <= '0;
      seq_row  <= '0;
      seq_dir  <= 1'b0;
      seq_word <= 1'b0;
      seq_end  <= 1'b0;
    end else if (drop) begin
      seq_blk  <= acc_blk;
      seq_row  <= acc_row;
      seq_dir  <= acc_dir;
      seq_word <= 1'b0;
      seq_end  <= 1'b0;
    end else if (issue) begin
      seq_word <= ~seq_word;
      if (seq_word) begin
        seq_blk <= seq_next_blk;
        seq_row <= seq_next_row;
        seq_dir <= seq_next_dir;
        seq_end <= seq_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_blk <= '0;
      acc_row <= '0;
      acc_dir <= 1'b0;
    end else if (mb_fire) begin
      acc_blk <= '0;
      acc_row <= '0;
      acc_dir <= 1'b0;
    end else if (accept) begin
      acc_blk <= acc_next_blk;
      acc_row <= acc_next_row;
      acc_dir <= acc_next_dir;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_word  <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0] & {3{~drop}}, issue};
      tag_word  <= {tag_word[2:0], seq_word};
    end
  end

  // register the window read request
  logic [4:0] seq_line;
  logic [8:0] seq_addr;

  assign seq_line = seq_row0 + 5'(seq_row);
  assign seq_addr = cur_base + 9'({seq_line, 1'b0}) + 9'(seq_line) + 9'(seq_word0) + 9'(seq_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_req     <= '0;
      win_addr[0] <= '0;
      win_addr[1] <= '0;
    end else begin
      win_req[0] <= issue & ~seq_cst & ~seq_win;
      win_req[1] <= issue & ~seq_cst & seq_win;
      if (issue) begin
        win_addr[0] <= seq_addr;
        win_addr[1] <= seq_addr;
      end
    end
  end

  // release the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_slot  <= '0;
    end else begin
      rel_valid <= mb_done;
      if (mb_done) begin
        rel_slot <= cur_slot;
      end
    end
  end

  // store the first word of the row
  logic        first_gclk;
  logic [63:0] first_word;
  logic [63:0] read_word;

  assign read_word = win_rdata[acc_win];

  vdec_cg u_first_cg (
    .clk     (clk),
    .enable  (arrive_first & ~acc_cst),
    .scan_en (scan_en),
    .gclk    (first_gclk)
  );

  always_ff @(posedge first_gclk) begin
    first_word <= read_word;
  end

  // align the row
  logic [127:0]     words;
  logic [10:0][7:0] aligned;

  assign words = {read_word, first_word};

  always_comb begin
    for (int j = 0; j < 11; j++) begin
      case (acc_offset)
        3'd1: aligned[j] = words[8 * (j + 1) +: 8];
        3'd4: aligned[j] = words[8 * (j + 4) +: 8];
        3'd5: aligned[j] = words[8 * (j + 5) +: 8];
        default: aligned[j] = words[8 * j +: 8];
      endcase
    end
  end

  // derive the row control
  ctl_t acc_ctl;

  always_comb begin
    acc_ctl.cst = acc_cst;
    acc_ctl.cval = acc_cval;
    acc_ctl.produce = (acc_row >= acc_warm);
    acc_ctl.first = (acc_blk == 3'd0) & (acc_row == acc_warm) & (~acc_two | acc_dir);
    acc_ctl.hold = acc_two & ~acc_dir;
    acc_ctl.average = acc_two & acc_dir;
    acc_ctl.pair = acc_two;
    acc_ctl.bil = acc_bil;
    acc_ctl.rnd = cur_rnd;
    acc_ctl.hmode = acc_hmode;
    acc_ctl.vmode = acc_vmode;
    acc_ctl.hsel = acc_bil ? 5'b10000 : 5'(1 << acc_hmode);
    acc_ctl.vsel = acc_bil ? 5'b10000 : 5'(1 << acc_vmode);
  end

  // load the row register
  ctl_t             r_ctl;
  logic             row_gclk;
  logic [10:0][7:0] row_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_phase <= 1'b0;
      r_ctl   <= '0;
    end else if (accept) begin
      r_valid <= 1'b1;
      r_phase <= 1'b0;
      r_ctl   <= acc_ctl;
    end else if (run & r_valid) begin
      r_valid <= ~r_phase;
      r_phase <= ~r_phase;
    end
  end

  vdec_cg u_row_cg (
    .clk     (clk),
    .enable  (accept & ~acc_cst),
    .scan_en (scan_en),
    .gclk    (row_gclk)
  );

  always_ff @(posedge row_gclk) begin
    row_q <= aligned;
  end

  // Keep the history of the row being filtered in current_hist, so the taps need no direction mux.
  // Rows of a pair alternate in direction, and the two histories swap after each of them.
  logic                  current_gclk;
  logic                  other_gclk;
  logic [2:0][10:0][7:0] current_hist;
  logic [2:0][10:0][7:0] other_hist;
  logic [2:0][10:0][7:0] shifted_hist;
  logic                  hist_shift;

  assign hist_shift = run & r_valid & r_phase & ~r_ctl.cst;
  assign shifted_hist = {row_q, current_hist[2:1]};

  vdec_cg u_current_cg (
    .clk     (clk),
    .enable  (hist_shift),
    .scan_en (scan_en),
    .gclk    (current_gclk)
  );

  always_ff @(posedge current_gclk) begin
    current_hist <= r_ctl.pair ? other_hist : shifted_hist;
  end

  vdec_cg u_other_cg (
    .clk     (clk),
    .enable  (hist_shift & r_ctl.pair),
    .scan_en (scan_en),
    .gclk    (other_gclk)
  );

  always_ff @(posedge other_gclk) begin
    other_hist <= shifted_hist;
  end

  // pass the tags to the vertical stage
  logic v_valid;
  logic v_phase;
  ctl_t v_ctl;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
      v_phase <= 1'b0;
      v_ctl   <= '0;
    end else if (run) begin
      v_valid <= r_valid & r_ctl.produce;
      v_phase <= r_phase;
      v_ctl   <= r_ctl;
    end
  end

  // count the ones lost by inverted filter terms
  function automatic logic [1:0] inverted(input logic [1:0] mode);
    case (mode)
      2'd1: inverted = 2'd3;
      2'd2: inverted = 2'd1;
      2'd3: inverted = 2'd2;
      default: inverted = 2'd0;
    endcase
  endfunction

  // Decode the vertical rounding and shift a stage early, to keep the decode off the lane adders.
  logic [5:0] next_v_round;
  logic [2:0] next_v_shift;
  logic [5:0] v_round;
  logic [2:0] v_shift;

  always_comb begin
    next_v_round = 6'd0;
    next_v_shift = 3'd0;
    if (!r_ctl.bil && r_ctl.vmode != 2'd0) begin
      if (r_ctl.hmode == 2'd0) begin
        next_v_shift = (r_ctl.vmode == 2'd2) ? 3'd4 : 3'd6;
      end else if (r_ctl.hmode[0] & r_ctl.vmode[0]) begin
        next_v_shift = 3'd5;
      end else if (r_ctl.hmode[0] | r_ctl.vmode[0]) begin
        next_v_shift = 3'd3;
      end else begin
        next_v_shift = 3'd1;
      end
      next_v_round = 6'((7'd1 << (next_v_shift - 3'd1)) - 7'd1 + 7'(r_ctl.rnd) + 7'(inverted(r_ctl.vmode)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_round <= '0;
      v_shift <= '0;
    end else if (run) begin
      v_round <= next_v_round;
      v_shift <= next_v_shift;
    end
  end

  // filter the columns
  logic signed [LANES-1:0][12:0] v_result;
  wire [10:0][12:0]              t_q;

  for (genvar l = 0; l < LANES; l++) begin : g_vlane
    localparam int COL0 = l;
    localparam int COL1 = (LANES + l <= 10) ? LANES + l : l;
    localparam bit BOTH = (LANES + l <= 10);

    logic [7:0] tap0;
    logic [7:0] tap1;
    logic [7:0] tap2;
    logic [7:0] tap3;
    logic       second;

    assign second = BOTH & r_phase;
    assign tap0 = second ? current_hist[0][COL1] : current_hist[0][COL0];
    assign tap1 = second ? current_hist[1][COL1] : current_hist[1][COL0];
    assign tap2 = second ? current_hist[2][COL1] : current_hist[2][COL0];
    assign tap3 = second ? row_q[COL1] : row_q[COL0];

    vdec_mc_vlane u_vlane (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (run & r_valid & r_ctl.produce & ~r_ctl.cst & (~r_phase | BOTH)),
      .tap0     (tap0),
      .tap1     (tap1),
      .tap2     (tap2),
      .tap3     (tap3),
      .select   (r_ctl.vsel),
      .weight   (r_ctl.vmode),
      .round    (v_round),
      .shift    (v_shift),
      .result   (v_result[l])
    );
  end

  // write the vertical results one lane group per phase
  logic [1:0] t_gclk;

  for (genvar p = 0; p < 2; p++) begin : g_tgroup
    vdec_cg u_t_cg (
      .clk     (clk),
      .enable  (run & v_valid & ~v_ctl.cst & (v_phase == 1'(p))),
      .scan_en (scan_en),
      .gclk    (t_gclk[p])
    );
  end

  for (genvar c = 0; c < 11; c++) begin : g_tcol
    localparam int GROUP = (c < LANES) ? 0 : 1;
    localparam int LANE = (c < LANES) ? c : c - LANES;

    logic [12:0] value;

    always_ff @(posedge t_gclk[GROUP]) begin
      value <= v_result[LANE];
    end

    assign t_q[c] = value;
  end

  // issue the row to the horizontal lanes
  logic h_valid;
  logic h_phase;
  ctl_t h_ctl;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
      h_phase <= 1'b0;
      h_ctl   <= '0;
    end else if (run) begin
      if (v_valid & v_phase) begin
        h_valid <= 1'b1;
        h_phase <= 1'b0;
        h_ctl   <= v_ctl;
      end else if (h_valid & (HPHASES == 1 || h_phase)) begin
        h_valid <= 1'b0;
        h_phase <= 1'b0;
      end else if (h_valid) begin
        h_phase <= 1'b1;
      end
    end
  end

  // pass the tags to the horizontal stages
  logic f_valid;
  logic f_phase;
  ctl_t f_ctl;
  logic s_valid;
  logic s_phase;
  ctl_t s_ctl;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_phase <= 1'b0;
      f_ctl   <= '0;
      s_valid <= 1'b0;
      s_phase <= 1'b0;
      s_ctl   <= '0;
    end else if (run) begin
      f_valid <= h_valid;
      f_phase <= h_phase;
      f_ctl   <= h_ctl;
      s_valid <= f_valid;
      s_phase <= f_phase;
      s_ctl   <= f_ctl;
    end
  end

  // decode horizontal rounding and shift a stage early
  logic [6:0] next_h_round;
  logic [2:0] next_h_shift;
  logic [6:0] h_round;
  logic [2:0] h_shift;

  always_comb begin
    next_h_round = 7'd0;
    if (h_ctl.bil) begin
      next_h_round = 7'd8 - 7'(h_ctl.rnd);
    end else if (h_ctl.hmode == 2'd0) begin
      next_h_round = 7'd0;
    end else if (h_ctl.vmode != 2'd0) begin
      next_h_round = 7'd64 - 7'(h_ctl.rnd) + 7'(inverted(h_ctl.hmode));
    end else if (h_ctl.hmode == 2'd2) begin
      next_h_round = 7'd8 - 7'(h_ctl.rnd) + 7'(inverted(h_ctl.hmode));
    end else begin
      next_h_round = 7'd32 - 7'(h_ctl.rnd) + 7'(inverted(h_ctl.hmode));
    end
  end

  always_comb begin
    if (h_ctl.bil) begin
      next_h_shift = 3'd4;
    end else if (h_ctl.hmode == 2'd0) begin
      next_h_shift = 3'd0;
    end else if (h_ctl.vmode != 2'd0) begin
      next_h_shift = 3'd7;
    end else if (h_ctl.hmode == 2'd2) begin
      next_h_shift = 3'd4;
    end else begin
      next_h_shift = 3'd6;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_round <= '0;
      h_shift <= '0;
    end else if (run) begin
      h_round <= next_h_round;
      h_shift <= next_h_shift;
    end
  end

  // form the column steps once for all lanes
  logic signed [9:0][13:0] t_step;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      t_step[k] = 14'(signed'(t_q[k + 1])) - 14'(signed'(t_q[k]));
    end
  end

  // filter the outputs
  logic [LANES-1:0][7:0] h_sample;

  for (genvar l = 0; l < LANES; l++) begin : g_hlane
    localparam int OUT0 = l;
    localparam int OUT1 = (LANES + l <= 7) ? LANES + l : l;
    localparam bit BOTH = (HPHASES == 2) && (LANES + l <= 7);

    logic               second;
    logic signed [12:0] tap0;
    logic signed [12:0] tap1;
    logic signed [12:0] tap2;
    logic signed [13:0] step0;
    logic signed [13:0] step1;
    logic signed [13:0] step2;

    assign second = BOTH & h_phase;
    assign tap0 = second ? t_q[OUT1] : t_q[OUT0];
    assign tap1 = second ? t_q[OUT1 + 1] : t_q[OUT0 + 1];
    assign tap2 = second ? t_q[OUT1 + 2] : t_q[OUT0 + 2];
    assign step0 = second ? t_step[OUT1] : t_step[OUT0];
    assign step1 = second ? t_step[OUT1 + 1] : t_step[OUT0 + 1];
    assign step2 = second ? t_step[OUT1 + 2] : t_step[OUT0 + 2];

    vdec_mc_hlane u_hlane (
      .clk           (clk),
      .scan_en       (scan_en),
      .filter_enable (run & h_valid & ~h_ctl.cst & (~h_phase | BOTH)),
      .sum_enable    (run & f_valid & ~f_ctl.cst & (~f_phase | BOTH)),
      .tap0          (tap0),
      .tap1          (tap1),
      .tap2          (tap2),
      .step0         (step0),
      .step1         (step1),
      .step2         (step2),
      .select        (h_ctl.hsel),
      .weight        (h_ctl.hmode),
      .round         (h_round),
      .shift         (h_shift),
      .sample        (h_sample[l])
    );
  end

  // collect the clipped row one lane group per phase
  logic [HPHASES-1:0] c_gclk;
  wire [7:0][7:0]     c_row;
  logic [7:0]         fill;

  assign fill = s_ctl.cval ? 8'd128 : 8'd0;

  for (genvar p = 0; p < HPHASES; p++) begin : g_cgroup
    vdec_cg u_c_cg (
      .clk     (clk),
      .enable  (run & s_valid & (s_phase == 1'(p))),
      .scan_en (scan_en),
      .gclk    (c_gclk[p])
    );
  end

  for (genvar j = 0; j < 8; j++) begin : g_ccol
    localparam int GROUP = (j < LANES) ? 0 : 1;
    localparam int LANE = (j < LANES) ? j : j - LANES;

    logic [7:0] value;

    always_ff @(posedge c_gclk[GROUP]) begin
      value <= s_ctl.cst ? fill : h_sample[LANE];
    end

    assign c_row[j] = value;
  end

  logic c_valid;
  ctl_t c_ctl;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_ctl   <= '0;
    end else if (run) begin
      c_valid <= s_valid & (HPHASES == 1 || s_phase);
      c_ctl   <= s_ctl;
    end
  end

  // hold the forward row of a pair
  logic            forward_gclk;
  logic [7:0][7:0] forward_q;

  vdec_cg u_held_cg (
    .clk     (clk),
    .enable  (run & c_valid & c_ctl.hold),
    .scan_en (scan_en),
    .gclk    (forward_gclk)
  );

  always_ff @(posedge forward_gclk) begin
    forward_q <= c_row;
  end

  // average the pair
  logic [7:0][7:0] mean;
  logic [63:0]     result;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      mean[j] = 8'((9'(forward_q[j]) + 9'(c_row[j]) + 9'd1) >> 1);
    end
  end

  assign result = c_ctl.average ? mean : c_row;

  // Two output rows are queued and the pipeline stops only when both are full.
  // This keeps run a register decode, and short gaps in pred_ready cost no reread.
  logic        head_valid;
  logic        head_first;
  logic        head_gclk;
  logic        head_load;
  logic        tail_valid;
  logic        tail_first;
  logic        tail_gclk;
  logic        tail_load;
  logic [63:0] tail_q;
  logic        push;
  logic        pop;

  assign run = ~tail_valid;
  assign push = run & c_valid & ~c_ctl.hold;
  assign pred_valid = head_valid & ~(head_first & info_valid);
  assign pop = pred_valid & pred_ready;
  assign head_load = (pop & (tail_valid | push)) | (push & ~head_valid);
  assign tail_load = push & head_valid & ~pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_first <= 1'b0;
      tail_valid <= 1'b0;
      tail_first <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
        head_first <= tail_valid ? tail_first : c_ctl.first;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
      if (tail_load) begin
        tail_valid <= 1'b1;
        tail_first <= c_ctl.first;
      end else if (pop) begin
        tail_valid <= 1'b0;
      end
    end
  end

  vdec_cg u_head_cg (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pred_data <= '0;
    end else begin
      pred_data <= tail_valid ? tail_q : result;
    end
  end

  vdec_cg u_tail_cg (
    .clk     (clk),
    .enable  (tail_load),
    .scan_en (scan_en),
    .gclk    (tail_gclk)
  );

  always_ff @(posedge tail_gclk) begin
    tail_q <= result;
  end

endmodule
