// overlap smoothing and reconstruction
module vdec_ovl
  import vdec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  pic_t             pic,

  input  logic             res_valid,
  output logic             res_ready,
  input  logic [79:0]      res_data,
  input  logic [2:0]       res_blk,
  input  logic [2:0]       res_row,
  input  mbinfo_t          res_info,

  input  logic             pred_valid,
  output logic             pred_ready,
  input  logic [63:0]      pred_data,

  output logic [2:0]       sram_req,
  output logic [2:0]       sram_we,
  output logic [2:0][8:0]  sram_addr,
  output logic [2:0][63:0] sram_wdata,
  input  logic [2:0][63:0] sram_rdata,

  output logic             pix_valid,
  input  logic             pix_ready,
  output logic [63:0]      pix_data,
  output logic             pix_last,
  output logic             mb_sent
);

  // tag each row with its work downstream
  typedef struct packed {
    logic [2:0] blk;
    logic [2:0] row;
    logic [6:0] mbx;
    logic       first_row;
    logic       last_row;
    logic       last_col;
    logic       region_b;
    logic       narrow;
    logic       wide;
    logic       v_en;
    logic [1:0] h_en;
    logic [1:0] store_flags;
    logic       send_one;
    logic       send_four;
    logic       group_end;
    logic       below_store;
    logic       edge_store;
    logic       hold_store;
    logic       sram_write;
  } row_tag_t;

  // name row SRAM reads
  localparam logic [2:0] READ_A        = 3'd0;
  localparam logic [2:0] READ_B        = 3'd1;
  localparam logic [2:0] READ_C        = 3'd2;
  localparam logic [2:0] READ_EXTRA_Y  = 3'd3;
  localparam logic [2:0] READ_EXTRA_CB = 3'd4;
  localparam logic [2:0] READ_EXTRA_CR = 3'd5;

  // name row SRAM jobs
  localparam logic [1:0] JOB_AB = 2'd0;
  localparam logic [1:0] JOB_CB = 2'd1;
  localparam logic [1:0] JOB_CR = 2'd2;

  // filter four samples across an edge, output k
  function automatic logic signed [10:0] edge_tap(
    input logic [1:0]         k,
    input logic               odd,
    input logic signed [10:0] x0,
    input logic signed [10:0] x1,
    input logic signed [10:0] x2,
    input logic signed [10:0] x3
  );
    logic        [14:0] base;
    logic        [14:0] term0;
    logic        [14:0] term1;
    logic        [14:0] term2;
    logic        [14:0] term3;
    logic        [10:0] centre;
    logic        [2:0]  round;
    logic               inner;
    logic        [14:0] save0;
    logic        [14:0] carry0;
    logic        [14:0] save1;
    logic        [14:0] carry1;
    logic        [14:0] save2;
    logic        [14:0] carry2;
    logic        [7:0]  low;
    logic        [7:0]  high;
    logic        [8:0]  high_one;
    logic        [14:0] sum;

    case (k)
      2'd0:    centre = x0;
      2'd1:    centre = x1;
      2'd2:    centre = x2;
      default: centre = x3;
    endcase
    inner = k == 2'd1 || k == 2'd2;

    // write 7*xk as 8*xk - xk and each negated term as its inverse plus one in the low bits
    term3 = 15'(x3) ^ {15{k[1]}};
    term0 = 15'(x0) ^ {15{!k[1]}};
    term2 = inner ? 15'(x2) ^ {15{k[1]}} : 15'd0;
    term1 = inner ? 15'(x1) ^ {15{!k[1]}} : 15'd0;

    // round with r0 on outputs 0 and 2, r1 on 1 and 3, swapped on odd lines
    round = ((k[0] ^ odd) ? 3'd3 : 3'd4) + (inner ? 3'd2 : 3'd1);
    base  = {centre[10], centre, round};

    // add five terms in carry-save form
    save0  = base ^ term0 ^ term1;
    carry0 = ((base & term0) | (base & term1) | (term0 & term1)) << 1;
    save1  = save0 ^ carry0 ^ term2;
    carry1 = ((save0 & carry0) | (save0 & term2) | (carry0 & term2)) << 1;
    save2  = save1 ^ carry1 ^ term3;
    carry2 = ((save1 & carry1) | (save1 & term3) | (carry1 & term3)) << 1;
    // Split the final adder at bit 7 and select the upper half by the lower carry, to halve the carry chain.
    low      = {1'b0, save2[6:0]} + {1'b0, carry2[6:0]};
    high     = save2[14:7] + carry2[14:7];
    high_one = 9'({save2[14:7], 1'b1} + {carry2[14:7], 1'b1}) >> 1;
    sum      = {low[7] ? high_one[7:0] : high, low[6:0]};
    return sum[13:3];
  endfunction

  // add with a parallel prefix carry, since the mapper keeps a ripple adder on paths it thinks short
  function automatic logic [14:0] add_fast(input logic [14:0] a, input logic [14:0] b);
    logic [14:0] gen;
    logic [14:0] prop;
    logic [14:0] group_gen;
    logic [14:0] group_prop;
    gen        = a & b;
    prop       = a ^ b;
    group_gen  = gen;
    group_prop = prop;
    for (int d = 1; d < 15; d = d * 2) begin
      for (int i = 14; i >= d; i--) begin
        group_gen[i]  = group_gen[i] | (group_prop[i] & group_gen[i-d]);
        group_prop[i] = group_prop[i] & group_prop[i-d];
      end
    end
    return prop ^ {group_gen[13:0], 1'b0};
  endfunction

  // start the horizontal pass of a row with tap 0, lacking the row's own sample and biased by 128
  // The bias folds into the inverted x0 term as a plain bit pattern, {4'd0, x0[10], ~x0[9:0]}.
  function automatic logic [14:0] horiz_first(
    input logic               odd,
    input logic               four,
    input logic               smooth,
    input logic signed [10:0] x0
  );
    logic [14:0] filtered;
    logic [14:0] scaled;
    filtered = add_fast({x0[10], x0, odd ? 3'd4 : 3'd5}, {4'd0, x0[10], ~x0[9:0]});
    scaled   = {x0[10], x0, 3'd0} + 15'd1024;
    if (!four) begin
      return 15'd1024;
    end else if (!smooth) begin
      return scaled;
    end
    return filtered;
  endfunction

  // form taps 1 to 3 of the horizontal pass, biased by 128, with the row's sample in x3
  // The tap arrives one-hot and already masked by the edge's smooth flag (bit k - 1 for tap k).
  function automatic logic [14:0] horiz_rest(
    input logic [2:0]         tap,
    input logic [2:0]         filter,
    input logic               odd,
    input logic signed [10:0] x0,
    input logic signed [10:0] x1,
    input logic signed [10:0] x2,
    input logic signed [10:0] x3
  );
    logic [14:0] base;
    logic [14:0] term0;
    logic [14:0] term1;
    logic [14:0] term2;
    logic [14:0] term3;
    logic [14:0] save0;
    logic [14:0] carry0;
    logic [14:0] save1;
    logic [14:0] carry1;
    logic [14:0] save2;
    logic [14:0] carry2;
    logic [14:0] save3;
    logic [14:0] carry3;
    logic [2:0]  round;

    // write 7*xk as 8*xk - xk, a bypassed tap 3 leaves its sample to the output stage
    round = 3'd0;
    if (filter[0]) begin
      round = odd ? 3'd6 : 3'd5;
    end else if (filter[1]) begin
      round = odd ? 3'd5 : 3'd6;
    end else if (filter[2]) begin
      round = odd ? 3'd5 : 3'd4;
    end
    base  = ({15{tap[0]}} & {x1[10], x1, 3'd0}) | ({15{tap[1]}} & {x2[10], x2, 3'd0})
          | ({15{filter[2]}} & {x3[10], x3, 3'd0}) | 15'(round);
    term0 = {15{filter != 3'd0}} & (15'(x0) ^ {15{filter[0]}});
    term1 = ({15{filter[0]}} & ~15'(x1)) | ({15{filter[1]}} & 15'(x1));
    term2 = ({15{filter[0]}} & 15'(x2)) | ({15{filter[1]}} & ~15'(x2));
    term3 = ({15{filter[0]}} & 15'(x3)) | ({15{filter[1] || filter[2]}} & ~15'(x3));

    // add the terms and the bias of 1024 in carry-save form
    save0  = base ^ term0 ^ term1;
    carry0 = ((base & term0) | (base & term1) | (term0 & term1)) << 1;
    save1  = term2 ^ term3 ^ 15'd1024;
    carry1 = ((term2 & term3) | ((term2 | term3) & 15'd1024)) << 1;
    save2  = save0 ^ carry0 ^ save1;
    carry2 = ((save0 & carry0) | (save0 & save1) | (carry0 & save1)) << 1;
    save3  = save2 ^ carry2 ^ carry1;
    carry3 = ((save2 & carry2) | (save2 & carry1) | (carry2 & carry1)) << 1;
    return add_fast(save3, carry3);
  endfunction

  // reconstruct an inter sample
  function automatic logic signed [9:0] inter_value(
    input logic [7:0]        p,
    input logic signed [9:0] r
  );
    logic [14:0] sum;
    logic [7:0]  clipped;
    sum = add_fast({7'd0, p}, 15'(r));
    if (sum[10]) begin
      clipped = 8'd0;
    end else if (sum[9:8] != 2'd0) begin
      clipped = 8'd255;
    end else begin
      clipped = sum[7:0];
    end
    return {{2{~clipped[7]}}, ~clipped[7], clipped[6:0]};
  endfunction

  // count packer cycles of a row and the pairs it leaves
  // Four window rows of 3 or 4 pairs leave the carry as it was, and of 5 pairs they add one flush.
  function automatic logic [6:0] row_cost(
    input logic [2:0] carry,
    input logic [2:0] width,
    input logic [2:0] rows,
    input logic       group_end
  );
    logic [3:0] total;
    logic [3:0] left;
    if (rows == 3'd4) begin
      return {width == 3'd5 ? 4'd5 : 4'd4, carry};
    end
    total = 4'(carry) + 4'(width);
    if (group_end) begin
      return {total > 4'd4 ? 4'd2 : 4'd1, 3'd0};
    end
    left = total >= 4'd4 ? total - 4'd4 : total;
    if (left == 4'd4) begin
      return {4'd2, 3'd0};
    end
    return {4'd1, left[2:0]};
  endfunction

  // tell a row's packer work: four window rows, one window row, and the group end
  // Row 0 of block 0 starts a macroblock whose flags are not known yet, so it counts as one row.
  function automatic logic [2:0] row_kind(
    input logic [2:0] blk,
    input logic [2:0] row,
    input logic       start,
    input logic       first_row,
    input logic       last_row
  );
    logic top;
    logic luma_top;
    logic four;
    logic one;
    logic group_end;
    top       = blk[2] || !blk[1];
    luma_top  = !blk[2] && !blk[1];
    four      = row == 3'd1 && !(top && first_row);
    group_end = blk == 3'd5 && (last_row ? row == 3'd7 : row == 3'd5);
    case (row)
      3'd0,
      3'd1:    one = start || (top && first_row);
      3'd6,
      3'd7:    one = !luma_top && last_row;
      default: one = 1'b1;
    endcase
    return {four, one, group_end};
  endfunction

  // count the sample pairs of a row's window rows
  function automatic logic [2:0] row_pairs(
    input logic [2:0] blk,
    input logic       start,
    input logic       first_col,
    input logic       last_col
  );
    logic narrow;
    logic wide;
    narrow = !start && first_col && !(!blk[2] && blk[0]);
    wide   = !start && last_col && !(!blk[2] && !blk[0]);
    return 3'd4 + (wide ? 3'd1 : 3'd0) - (narrow ? 3'd1 : 3'd0);
  endfunction

  // count the packer cycles of a row after a carry
  function automatic logic [3:0] kind_cost(
    input logic [2:0] carry,
    input logic [2:0] kind,
    input logic [2:0] pairs
  );
    logic [6:0] cost;
    cost = row_cost(carry, pairs, kind[2] ? 3'd4 : 3'd1, !kind[2] && kind[0]);
    return cost[6:3];
  endfunction

  // plan a row in the packer: cycles and the pairs left over, one cycle for a row that sends nothing
  function automatic logic [6:0] row_plan(
    input logic [2:0] carry,
    input logic [2:0] kind,
    input logic [2:0] pairs
  );
    if (kind[2:1] == 2'b00) begin
      return {4'd1, carry};
    end
    return row_cost(carry, pairs, kind[2] ? 3'd4 : 3'd1, !kind[2] && kind[0]);
  endfunction

  // buffer prediction rows

  logic        pred_head_valid;
  logic [63:0] pred_head;
  logic        in_xfer;

  vdec_ovl_pred u_pred (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (pred_valid),
    .in_ready  (pred_ready),
    .in_data   (pred_data),
    .out_valid (pred_head_valid),
    .out_pop   (in_xfer),
    .out_data  (pred_head)
  );

  // follow the row order

  logic [2:0] in_blk;
  logic [2:0] in_row;
  logic [2:0] ready_blk;
  logic [2:0] ready_row;
  logic       in_mb_start;
  logic       mb_first_col;
  logic       mb_last_col;
  logic       mb_first_row;
  logic       mb_last_row;
  logic       in_first_col;
  logic       in_last_col;
  logic       in_first_row;
  logic       in_last_row;
  logic [6:0] last_mbx;
  logic [6:0] last_mby;
  logic [6:0] size_mbx;
  logic [6:0] size_mby;

  // Take the picture size with row 0 of each macroblock and hold it for the other rows. The
  // next picture's configuration can load once the group is sent, while rows 6 and 7 of Cr
  // are still on their way here.
  assign size_mbx = in_mb_start ? pic.mb_width - 7'd1 : last_mbx;
  assign size_mby = in_mb_start ? pic.mb_height - 7'd1 : last_mby;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_mbx <= '0;
      last_mby <= '0;
    end else if (in_xfer && in_mb_start) begin
      last_mbx <= size_mbx;
      last_mby <= size_mby;
    end
  end

  assign in_first_col = res_info.mbx == 7'd0;
  assign in_last_col  = res_info.mbx == size_mbx;
  assign in_first_row = res_info.mby == 7'd0;
  assign in_last_row  = res_info.mby == size_mby;
  assign in_mb_start  = in_blk == 3'd0 && in_row == 3'd0;

  // Count blocks and rows here rather than decode res_blk and res_row, so that the ready
  // and every select of the input stage start from this unit's own flops.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_blk       <= 3'd0;
      in_row       <= 3'd0;
      mb_first_col <= 1'b0;
      mb_last_col  <= 1'b0;
      mb_first_row <= 1'b0;
      mb_last_row  <= 1'b0;
    end else if (in_xfer) begin
      in_row <= in_row + 3'd1;
      if (in_row == 3'd7) begin
        in_blk <= in_blk == 3'd5 ? 3'd0 : in_blk + 3'd1;
      end
      mb_first_col <= in_first_col;
      mb_last_col  <= in_last_col;
      mb_first_row <= in_first_row;
      mb_last_row  <= in_last_row;
    end
  end

  // keep a copy of the counters for res_ready alone, away from the input selects
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_blk <= 3'd0;
      ready_row <= 3'd0;
    end else if (in_xfer) begin
      ready_row <= ready_row + 3'd1;
      if (ready_row == 3'd7) begin
        ready_blk <= ready_blk == 3'd5 ? 3'd0 : ready_blk + 3'd1;
      end
    end
  end

  // decode the incoming row

  logic       in_region_a;
  logic       in_region_b;
  logic       in_region_c;
  logic       in_top;
  logic       in_luma_top;
  logic       in_top_edge;
  logic       in_loaded;
  logic [5:0] smooth;
  logic [5:0] left_smooth;
  logic       loaded_a;
  logic       loaded_b;
  logic       loaded_c;
  logic [1:0] flags_a;
  logic [1:0] flags_b;
  logic [1:0] flags_c;
  logic       row_valid;
  logic       row_free;
  row_tag_t   in_tag;
  logic       in_on_time;

  assign smooth      = res_info.smooth;
  assign in_region_c = in_blk[2];
  assign in_region_b = !in_blk[2] && in_blk[0];
  assign in_region_a = !in_blk[2] && !in_blk[0];
  assign in_top      = in_blk[2] || !in_blk[1];
  assign in_luma_top = !in_blk[2] && !in_blk[1];
  assign in_top_edge = (ready_blk[2] || !ready_blk[1]) && !mb_first_row && ready_row == 3'd1;

  // hold row 1 of a top block until the rows above are copied
  always_comb begin
    if (ready_blk[2]) begin
      in_loaded = loaded_c;
    end else if (ready_blk[0]) begin
      in_loaded = loaded_b;
    end else begin
      in_loaded = loaded_a;
    end
  end

  assign res_ready = row_free && pred_head_valid && (!in_top_edge || in_loaded) && in_on_time;
  assign in_xfer   = res_valid && res_ready;

  // decide what the row does downstream
  always_comb begin
    in_tag           = '0;
    in_tag.blk       = in_blk;
    in_tag.row       = in_row;
    in_tag.mbx       = res_info.mbx;
    in_tag.first_row = in_first_row;
    in_tag.last_row  = in_last_row;
    in_tag.last_col  = in_last_col;
    in_tag.region_b  = in_region_b;
    in_tag.narrow    = in_first_col && !in_region_b;
    in_tag.wide      = in_last_col && !in_region_a;

    // enable the vertical edge between lanes 1 and 2
    if (in_region_b) begin
      in_tag.v_en = smooth[in_blk - 3'd1] && smooth[in_blk];
    end else if (in_region_a) begin
      in_tag.v_en = !in_first_col && left_smooth[in_blk + 3'd1] && smooth[in_blk];
    end else begin
      in_tag.v_en = !in_first_col && left_smooth[in_blk] && smooth[in_blk];
    end

    // enable horizontal edges for lanes 0-1 and 2-9
    if (!in_top) begin
      if (in_region_a) begin
        in_tag.h_en = {smooth[0] && smooth[2], left_smooth[1] && left_smooth[3]};
      end else begin
        in_tag.h_en = {smooth[1] && smooth[3], smooth[0] && smooth[2]};
      end
    end else if (in_region_a) begin
      in_tag.h_en = {flags_a[1] && smooth[0], flags_a[0] && left_smooth[1]};
    end else if (in_region_b) begin
      in_tag.h_en = {flags_b[1] && smooth[1], flags_b[0] && smooth[0]};
    end else begin
      in_tag.h_en = {flags_c[1] && smooth[in_blk], flags_c[0] && left_smooth[in_blk]};
    end

    // pick block flags for the row SRAMs
    case (in_blk)
      3'd2:    in_tag.store_flags = {smooth[2], left_smooth[3]};
      3'd3:    in_tag.store_flags = {smooth[3], smooth[2]};
      3'd4:    in_tag.store_flags = {smooth[4], left_smooth[4]};
      default: in_tag.store_flags = {smooth[5], left_smooth[5]};
    endcase

    // select outputs and stores by row
    case (in_row)
      3'd0: begin
        in_tag.send_one    = in_top && in_first_row;
        in_tag.below_store = !(in_top && in_first_row);
      end
      3'd1: begin
        in_tag.send_one  = in_top && in_first_row;
        in_tag.send_four = !(in_top && in_first_row);
      end
      3'd6,
      3'd7: begin
        in_tag.send_one   = !in_luma_top && in_last_row;
        in_tag.edge_store = in_luma_top;
        in_tag.hold_store = !in_luma_top && !in_last_row && in_row == 3'd6;
        in_tag.sram_write = !in_luma_top && !in_last_row && in_row == 3'd7;
      end
      default: begin
        in_tag.send_one = 1'b1;
      end
    endcase
    in_tag.group_end = in_blk == 3'd5 && (in_last_row ? in_row == 3'd7 : in_row == 3'd5);
  end

  // keep the left macroblock's flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_smooth <= '0;
    end else if (in_xfer && in_blk == 3'd5 && in_row == 3'd7) begin
      left_smooth <= smooth;
    end
  end

  // reconstruct eight samples
  logic signed [9:0] recon [8];
  logic [5:0]        intra;
  logic              in_intra;

  assign intra    = res_info.intra;
  assign in_intra = intra[in_blk];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (in_intra) begin
        recon[j] = res_data[10*j +: 10];
      end else begin
        recon[j] = inter_value(pred_head[8*j +: 8], res_data[10*j +: 10]);
      end
    end
  end

  // keep right columns of the left macroblock and columns 6-7 of the left block

  logic [4:0]  right_index;
  logic [4:0]  store_index;
  logic        store_region_a;
  logic        col_store;
  wire [31:0][19:0] right_cols;
  wire [7:0][19:0]  left_cols;
  logic [19:0] left_pair;
  logic [19:0] store_pair;
  row_tag_t    row_tag;
  logic signed [9:0] row_lane [10];

  assign right_index = in_blk[2] ? {1'b1, in_blk[0], in_row} : {1'b0, in_blk[1], in_row};
  assign left_pair   = in_region_b ? left_cols[in_row] : right_cols[right_index];

  // Store columns 6 and 7 from the window row register a cycle after acceptance, to keep the
  // reconstruction adders off the 40 column entries. No row reads the entry written by the row before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_store <= 1'b0;
    end else begin
      col_store <= in_xfer;
    end
  end

  assign store_index    = row_tag.blk[2] ? {1'b1, row_tag.blk[0], row_tag.row} : {1'b0, row_tag.blk[1], row_tag.row};
  assign store_region_a = !row_tag.blk[2] && !row_tag.blk[0];
  assign store_pair     = {row_lane[9], row_lane[8]};

  for (genvar n = 0; n < 32; n++) begin : g_right_cols
    logic gclk;

    vdec_cg u_cg (
      .clk     (clk),
      .enable  (col_store && !store_region_a && store_index == 5'(n)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    logic [19:0] pair;

    always_ff @(posedge gclk) begin
      pair <= store_pair;
    end

    assign right_cols[n] = pair;
  end

  for (genvar n = 0; n < 8; n++) begin : g_left_cols
    logic gclk;

    vdec_cg u_cg (
      .clk     (clk),
      .enable  (col_store && store_region_a && row_tag.row == 3'(n)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    logic [19:0] pair;

    always_ff @(posedge gclk) begin
      pair <= store_pair;
    end

    assign left_cols[n] = pair;
  end

  // load the window row

  logic              row_gclk;
  logic              row_to_vert;
  logic              vert_free;

  vdec_cg u_row_cg (
    .clk     (clk),
    .enable  (in_xfer),
    .scan_en (scan_en),
    .gclk    (row_gclk)
  );

  // copy the region per lane for the first tap's edge row select
  logic [9:0] row_region_b;

  for (genvar j = 0; j < 10; j++) begin : g_row_region
    (* keep *)
    always_ff @(posedge row_gclk) begin
      row_region_b[j] <= in_region_b;
    end
  end

  always_ff @(posedge row_gclk) begin
    row_lane[0] <= left_pair[9:0];
    row_lane[1] <= left_pair[19:10];
    for (int j = 0; j < 8; j++) begin
      row_lane[j+2] <= recon[j];
    end
    row_tag <= in_tag;
  end

  assign row_to_vert = row_valid && vert_free;
  assign row_free    = !row_valid || vert_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (in_xfer) begin
      row_valid <= 1'b1;
    end else if (row_to_vert) begin
      row_valid <= 1'b0;
    end
  end

  // run the vertical edge pass

  logic signed [10:0] vert_in [10];
  logic signed [10:0] vert_next [10];
  logic signed [10:0] vert_lane [10];
  row_tag_t           vert_tag;
  logic               vert_valid;
  logic               vert_consume;
  logic               vert_gclk;

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      vert_in[j]   = 11'(row_lane[j]);
      vert_next[j] = vert_in[j];
    end
    if (row_tag.v_en) begin
      for (int j = 0; j < 4; j++) begin
        vert_next[j] = edge_tap(2'(j), row_tag.row[0], vert_in[0], vert_in[1], vert_in[2], vert_in[3]);
      end
    end
  end

  vdec_cg u_vert_cg (
    .clk     (clk),
    .enable  (row_to_vert),
    .scan_en (scan_en),
    .gclk    (vert_gclk)
  );

  always_ff @(posedge vert_gclk) begin
    for (int j = 0; j < 10; j++) begin
      vert_lane[j] <= vert_next[j];
    end
    vert_tag <= row_tag;
  end

  assign vert_free = !vert_valid || vert_consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vert_valid <= 1'b0;
    end else if (row_to_vert) begin
      vert_valid <= 1'b1;
    end else if (vert_consume) begin
      vert_valid <= 1'b0;
    end
  end

  // keep the rows of the next horizontal edge

  wire [1:0][17:0][10:0] edge_rows;
  logic signed [10:0] below_lane [10];
  logic               below_gclk;
  logic [2:0]         copy_kind;
  logic               copy_valid;
  logic [191:0]       copy_word;

  assign copy_word = {sram_rdata[2], sram_rdata[1], sram_rdata[0]};

  vdec_cg u_below_cg (
    .clk     (clk),
    .enable  (vert_valid && vert_tag.below_store),
    .scan_en (scan_en),
    .gclk    (below_gclk)
  );

  always_ff @(posedge below_gclk) begin
    for (int j = 0; j < 10; j++) begin
      below_lane[j] <= vert_lane[j];
    end
  end

  // load each edge row in four column groups
  logic store_a;
  logic store_b;
  logic copy_quarter_a;
  logic copy_quarter_b;
  logic copy_extra_y;
  logic copy_extra_c;

  assign store_a        = vert_valid && vert_tag.edge_store && vert_tag.blk == 3'd0;
  assign store_b        = vert_valid && vert_tag.edge_store && vert_tag.blk == 3'd1;
  assign copy_quarter_a = copy_valid && (copy_kind == READ_A || copy_kind == READ_C);
  assign copy_quarter_b = copy_valid && copy_kind == READ_B;
  assign copy_extra_y   = copy_valid && copy_kind == READ_EXTRA_Y;
  assign copy_extra_c   = copy_valid && (copy_kind == READ_EXTRA_CB || copy_kind == READ_EXTRA_CR);

  for (genvar p = 0; p < 2; p++) begin : g_edge_rows
    logic [3:0] group_en;
    logic [3:0] group_gclk;

    assign group_en[0] = (store_a && vert_tag.row[0] == p) || copy_quarter_a;
    assign group_en[1] = (store_b && vert_tag.row[0] == p) || copy_quarter_b || copy_extra_c;
    assign group_en[2] = (store_b && vert_tag.row[0] == p) || copy_quarter_b;
    assign group_en[3] = (store_b && vert_tag.row[0] == p) || copy_extra_y;

    for (genvar g = 0; g < 4; g++) begin : g_cg
      vdec_cg u_cg (
        .clk     (clk),
        .enable  (group_en[g]),
        .scan_en (scan_en),
        .gclk    (group_gclk[g])
      );
    end

    logic signed [10:0] low [8];
    logic signed [10:0] pair [2];
    logic signed [10:0] high [6];
    logic signed [10:0] extra [2];

    // load columns -2..5
    always_ff @(posedge group_gclk[0]) begin
      for (int j = 0; j < 8; j++) begin
        low[j] <= copy_valid ? copy_word[11*(8*p+j) +: 11] : vert_lane[j];
      end
    end

    // load columns 6..7
    always_ff @(posedge group_gclk[1]) begin
      for (int j = 0; j < 2; j++) begin
        if (!copy_valid) begin
          pair[j] <= vert_lane[j];
        end else if (copy_kind == READ_B) begin
          pair[j] <= copy_word[11*(8*p+j) +: 11];
        end else if (copy_kind == READ_EXTRA_CB) begin
          pair[j] <= sram_rdata[1][11*(2*p+j) +: 11];
        end else begin
          pair[j] <= sram_rdata[2][11*(2*p+j) +: 11];
        end
      end
    end

    // load columns 8..13
    always_ff @(posedge group_gclk[2]) begin
      for (int j = 2; j < 8; j++) begin
        high[j-2] <= copy_valid ? copy_word[11*(8*p+j) +: 11] : vert_lane[j];
      end
    end

    // load columns 14..15
    always_ff @(posedge group_gclk[3]) begin
      for (int j = 0; j < 2; j++) begin
        extra[j] <= copy_valid ? sram_rdata[0][11*(2*p+j) +: 11] : vert_lane[8+j];
      end
    end

    for (genvar j = 0; j < 18; j++) begin : g_lane
      if (j < 8) begin : g_low
        assign edge_rows[p][j] = low[j];
      end else if (j < 10) begin : g_pair
        assign edge_rows[p][j] = pair[j-8];
      end else if (j < 16) begin : g_high
        assign edge_rows[p][j] = high[j-10];
      end else begin : g_extra
        assign edge_rows[p][j] = extra[j-16];
      end
    end
  end

  // run the horizontal edge pass

  logic [7:0] horiz_byte [10];
  logic       pack_accept;
  logic       pack_ready;
  logic       pack_step;
  logic       none_step;
  logic       sending;
  logic [1:0] horiz_tap;
  logic       horiz_load;
  logic       horiz_gclk;

  assign sending = vert_tag.send_one || vert_tag.send_four;

  // step through the window rows of an edge, and rest at 3 between rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horiz_tap <= 2'd3;
    end else if (row_to_vert) begin
      horiz_tap <= row_tag.send_four ? 2'd0 : 2'd3;
    end else if (pack_accept && horiz_tap != 2'd3) begin
      horiz_tap <= horiz_tap + 2'd1;
    end
  end

  // Form each window row's sum one cycle ahead, so that only an add and the clamp are left in
  // front of the packer. Tap 0 lacks the new row's own sample, which is still in the vertical pass.
  assign horiz_load = row_to_vert || (pack_accept && horiz_tap != 2'd3);

  vdec_cg u_horiz_cg (
    .clk     (clk),
    .enable  (horiz_load),
    .scan_en (scan_en),
    .gclk    (horiz_gclk)
  );

  for (genvar j = 0; j < 10; j++) begin : g_horiz
    localparam int GROUP = j < 2 ? 0 : 1;

    logic               fresh;
    logic        [2:0]  tap;
    logic        [2:0]  filter;
    logic               region_b;
    logic               add_one;
    logic               add_eight;
    logic        [14:0] partial;
    logic signed [10:0] first_x0;
    logic signed [10:0] x0;
    logic signed [10:0] x1;
    logic        [14:0] addend;
    logic        [14:0] sum;

    assign first_x0 = row_region_b[j] ? edge_rows[0][8+j] : edge_rows[0][j];
    assign x0       = region_b ? edge_rows[0][8+j] : edge_rows[0][j];
    assign x1       = region_b ? edge_rows[1][8+j] : edge_rows[1][j];

    // Give every lane its own copy of the pass controls, kept apart in synthesis, to avoid one
    // select net that reaches all ten lanes. The tap whose sum is formed next is one-hot, and
    // fresh marks that the next sum is tap 0 of a new row.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fresh <= 1'b1;
        tap   <= 3'd0;
      end else if (!horiz_load) begin
        fresh <= fresh;
        tap   <= tap;
      end else if (fresh) begin
        fresh <= !row_tag.send_four;
        tap   <= {2'd0, row_tag.send_four};
      end else begin
        fresh <= tap[2];
        tap   <= {tap[1:0], 1'b0};
      end
    end

    (* keep *)
    always_ff @(posedge horiz_gclk) begin
      if (fresh) begin
        filter    <= row_tag.h_en[GROUP] ? 3'b001 : 3'b000;
        region_b  <= row_region_b[j];
        add_one   <= row_tag.send_four && row_tag.h_en[GROUP];
        add_eight <= !row_tag.send_four;
      end else begin
        filter    <= {filter[1:0], 1'b0};
        add_one   <= 1'b0;
        add_eight <= tap[2] && filter == 3'b000;
      end
    end

    always_ff @(posedge horiz_gclk) begin
      if (fresh) begin
        partial <= horiz_first(j[0], row_tag.send_four, row_tag.h_en[GROUP], first_x0);
      end else begin
        partial <= horiz_rest(tap, filter, j[0], x0, x1, below_lane[j], vert_lane[j]);
      end
    end

    // add the row's own sample and clamp
    always_comb begin
      if (add_one) begin
        addend = 15'(vert_lane[j]);
      end else if (add_eight) begin
        addend = {vert_lane[j][10], vert_lane[j], 3'd0};
      end else begin
        addend = 15'd0;
      end
      sum = add_fast(partial, addend);
      if (sum[14]) begin
        horiz_byte[j] = 8'd0;
      end else if (sum[13:11] != 3'd0) begin
        horiz_byte[j] = 8'd255;
      end else begin
        horiz_byte[j] = sum[10:3];
      end
    end
  end

  assign pack_accept  = vert_valid && sending && pack_ready;
  assign none_step    = vert_valid && !sending;
  assign vert_consume = vert_valid && (sending ? pack_accept && horiz_tap == 2'd3 : 1'b1);

  // pack east words in sample pairs, since every window row has an even width

  logic [2:0]  pack_count;
  logic [2:0]  pack_count_next;
  logic [2:0]  word_count;
  logic [2:0]  carry_count;
  logic        pack_end;
  logic [15:0] pack_carry [4];
  logic        pack_flush;
  logic [2:0]  pack_width;
  logic        pack_start;
  logic [3:0]  pack_total;
  logic [15:0] pack_merged [8];
  logic [15:0] horiz_pair [5];
  logic        push;
  logic [63:0] push_data;
  logic        push_last;
  logic        out1_valid;
  logic [63:0] out1_data;
  logic        out1_last;
  logic        east_full;

  assign pack_flush = pack_count == 3'd4 || pack_end;
  assign pack_step  = pack_accept || (pack_flush && !east_full);
  assign pack_ready = !pack_flush && !east_full;
  assign pack_start = vert_tag.narrow;
  assign pack_width = 3'd4 + (vert_tag.wide ? 3'd1 : 3'd0) - (vert_tag.narrow ? 3'd1 : 3'd0);
  assign pack_total = 4'(pack_count) + 4'(pack_width);

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      horiz_pair[i] = {horiz_byte[2*i+1], horiz_byte[2*i]};
    end
  end

  // merge carried pairs, the row and zero fill, the output word and the carry on own count copies
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      int count;
      int source;
      count  = i < 4 ? int'(word_count) : int'(carry_count);
      source = i - count + int'(pack_start);
      if (i < 4 && i < count) begin
        pack_merged[i] = pack_carry[i];
      end else if (i >= count && i - count < int'(pack_width) && source < 5) begin
        pack_merged[i] = horiz_pair[source];
      end else begin
        pack_merged[i] = 16'd0;
      end
    end
  end

  always_comb begin
    push      = 1'b0;
    push_data = '0;
    push_last = 1'b0;
    if (pack_flush) begin
      push = !east_full;
      for (int i = 0; i < 4; i++) begin
        push_data[16*i +: 16] = i < int'(word_count) ? pack_carry[i] : 16'd0;
      end
      push_last = pack_end;
    end else if (pack_accept) begin
      push = pack_total >= 4'd4 || vert_tag.group_end;
      for (int i = 0; i < 4; i++) begin
        push_data[16*i +: 16] = pack_merged[i];
      end
      push_last = vert_tag.group_end && pack_total <= 4'd4;
    end
  end

  always_comb begin
    pack_count_next = pack_count;
    if (pack_flush) begin
      if (!east_full) begin
        pack_count_next = 3'd0;
      end
    end else if (pack_accept) begin
      if (pack_total >= 4'd4) begin
        pack_count_next = 3'(pack_total - 4'd4);
      end else if (vert_tag.group_end) begin
        pack_count_next = 3'd0;
      end else begin
        pack_count_next = 3'(pack_total);
      end
    end
  end

  // keep three copies of the pair count, for control, the output word and the carry
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_count <= 3'd0;
      pack_end   <= 1'b0;
    end else begin
      pack_count <= pack_count_next;
      if (pack_flush) begin
        if (!east_full) begin
          pack_end <= 1'b0;
        end
      end else if (pack_accept) begin
        pack_end <= vert_tag.group_end && pack_total > 4'd4;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 3'd0;
    end else begin
      word_count <= pack_count_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_count <= 3'd0;
    end else begin
      carry_count <= pack_count_next;
    end
  end

  logic pack_gclk;

  vdec_cg u_pack_cg (
    .clk     (clk),
    .enable  (pack_accept),
    .scan_en (scan_en),
    .gclk    (pack_gclk)
  );

  always_ff @(posedge pack_gclk) begin
    if (pack_accept) begin
      for (int i = 0; i < 4; i++) begin
        pack_carry[i] <= pack_total >= 4'd4 ? pack_merged[i+4] : pack_merged[i];
      end
    end
  end

  // register east words with one skid entry

  logic out0_advance;
  logic out1_gclk;

  assign out0_advance = !pix_valid || pix_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid  <= 1'b0;
      pix_data   <= '0;
      pix_last   <= 1'b0;
      out1_valid <= 1'b0;
      mb_sent    <= 1'b0;
    end else begin
      if (out0_advance) begin
        if (out1_valid) begin
          pix_data   <= out1_data;
          pix_last   <= out1_last;
          out1_valid <= 1'b0;
        end else if (push) begin
          pix_data <= push_data;
          pix_last <= push_last;
        end
        pix_valid <= out1_valid || push;
      end else if (push) begin
        out1_valid <= 1'b1;
      end
      mb_sent <= pix_valid && pix_ready && pix_last;
    end
  end

  // gate the skid word's clock, so that pix_ready reaches one gate there instead of 65 selects
  vdec_cg u_out1_cg (
    .clk     (clk),
    .enable  (!out0_advance && push),
    .scan_en (scan_en),
    .gclk    (out1_gclk)
  );

  always_ff @(posedge out1_gclk) begin
    out1_data <= push_data;
    out1_last <= push_last;
  end

  // copy the skid valid for the packer, away from the 64 east data selects
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_full <= 1'b0;
    end else begin
      east_full <= out0_advance ? 1'b0 : out1_valid || push;
    end
  end


  // Accept a row only if its last word can leave within 7 cycles with the east side ready from now on.
  // After an east stall the queued words would otherwise push a new row past the bound.
  logic [3:0]        ahead;
  logic [2:0]        plan_carry;
  logic              step_one;
  logic              step_two;
  logic [1:0]        steps_now;
  logic [2:0]        start_carry;
  logic [2:0]        next_kind;
  logic [2:0]        next_pairs;
  logic [3:0]        next_cycles;
  logic [2:0]        next_carry;
  logic [3:0]        in_cycles;
  logic [2:0]        in_carry;
  logic [2:0]        succ_blk;
  logic [2:0]        succ_row;
  logic              succ_start;
  logic [2:0]        succ_kind;
  logic [2:0]        succ_pairs;
  logic signed [5:0] excess_base;
  logic signed [5:0] excess_hold;
  logic signed [5:0] excess_take;
  logic signed [5:0] excess_next;
  logic              excess_none;
  logic              excess_one;
  logic              excess_two;

  assign step_one  = pack_step || none_step;
  assign step_two  = pack_step && none_step;
  assign steps_now = {step_two, step_one && !step_two};

  // judge the next row and the one after it by place and macroblock flags
  assign next_kind  = row_kind(ready_blk, ready_row, ready_blk == 3'd0 && ready_row == 3'd0, mb_first_row, mb_last_row);
  assign next_pairs = row_pairs(in_blk, in_mb_start, mb_first_col, mb_last_col);
  assign succ_row   = in_row + 3'd1;
  assign succ_blk   = in_row != 3'd7 ? in_blk : (in_blk == 3'd5 ? 3'd0 : in_blk + 3'd1);
  assign succ_start = in_blk == 3'd5 && in_row == 3'd7;
  assign succ_kind  = row_kind(succ_blk, succ_row, succ_start, mb_first_row, mb_last_row);
  assign succ_pairs = row_pairs(succ_blk, succ_start, mb_first_col, mb_last_col);

  // book the accepted row, whose flags are those of its macroblock except at row 0 of block 0
  assign {next_cycles, next_carry} = row_plan(plan_carry, next_kind, next_pairs);
  assign start_carry = 3'(row_cost(plan_carry, in_first_col ? 3'd3 : 3'd4, 3'd1, 1'b0));
  assign in_cycles   = in_mb_start ? 4'd1 : next_cycles;
  assign in_carry    = !in_mb_start ? next_carry : (in_first_row ? start_carry : plan_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead      <= 4'd0;
      plan_carry <= 3'd0;
    end else begin
      ahead <= ahead - 4'(steps_now) + (in_xfer ? in_cycles : 4'd0);
      if (in_xfer) begin
        plan_carry <= in_carry;
      end
    end
  end

  // Keep the test one cycle ahead as the owed packer cycles and the next row's cost, less the
  // 6 allowed. The row is on time when this cycle's packer steps cover that excess, which keeps
  // res_ready a few gates from this unit's flops. Row 1 of block 0 waits a cycle after row 0,
  // because the new macroblock's flags reach the test only then.
  assign excess_base = 6'(ahead) - 6'(steps_now) + 6'(!out0_advance && (east_full || push)) - 6'sd6;
  assign excess_hold = excess_base + 6'(kind_cost(plan_carry, next_kind, next_pairs));
  assign excess_take = excess_base + 6'(next_cycles) + 6'(kind_cost(next_carry, succ_kind, succ_pairs));
  assign excess_next = !in_xfer ? excess_hold : (in_mb_start ? 6'sd3 : excess_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      excess_none <= 1'b1;
      excess_one  <= 1'b0;
      excess_two  <= 1'b0;
    end else begin
      excess_none <= excess_next <= 6'sd0;
      excess_one  <= excess_next == 6'sd1;
      excess_two  <= excess_next == 6'sd2;
    end
  end

  assign in_on_time = next_kind[2:1] == 2'b00 || excess_none || (excess_one && step_one) || (excess_two && step_two);

  // write bottom rows to the row SRAMs

  logic               hold_event;
  logic               write_quarter;
  logic               extra_pending;
  logic [1:0]         write_index;
  logic [1:0][10:0]   extra_upper;
  logic [1:0][10:0]   extra_lower;
  logic [43:0]        extra_word;
  logic [87:0]        low_next;
  logic [89:0]        high_next;
  logic [87:0]        write_low;
  logic [89:0]        write_high;
  logic [177:0]       write_data;
  logic               low_gclk;
  logic               high_gclk;
  logic [2:0]         req_q;
  logic               we_q;
  logic [8:0]         addr_q;
  logic               read_issue;
  logic [2:0]         read_kind;
  logic [1:0]         read_quarter;
  logic [6:0]         read_mbx;

  // Rows that store send nothing and leave the vertical-pass register in the cycle they arrive,
  // so the stores below need only its valid bit.
  assign hold_event    = vert_valid && vert_tag.hold_store;
  assign write_quarter = vert_valid && vert_tag.sram_write;
  assign write_index   = 2'(vert_tag.blk - 3'd2);
  assign extra_word    = {extra_lower[1], extra_lower[0], extra_upper[1], extra_upper[0]};

  // place the fifth word at the bottom of all three SRAM words, the request picks the SRAM
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      low_next[11*j +: 11]  = vert_lane[j];
      high_next[11*j +: 11] = vert_lane[j];
    end
    high_next[89:88] = vert_tag.store_flags;
    if (extra_pending) begin
      low_next[43:0]   = extra_word;
      low_next[87:64]  = extra_word[23:0];
      high_next[19:0]  = extra_word[43:24];
      high_next[83:40] = extra_word;
    end
  end

  // The write data flops double as the store for row 6, so the SRAM inputs come straight from
  // flops. Bits that the fifth word does not use keep the quarter's data.
  vdec_cg u_low_cg (
    .clk     (clk),
    .enable  (hold_event || extra_pending),
    .scan_en (scan_en),
    .gclk    (low_gclk)
  );

  vdec_cg u_high_cg (
    .clk     (clk),
    .enable  (write_quarter || extra_pending),
    .scan_en (scan_en),
    .gclk    (high_gclk)
  );

  always_ff @(posedge low_gclk) begin
    write_low   <= low_next;
    extra_upper      <= {vert_lane[9], vert_lane[8]};
  end

  always_ff @(posedge high_gclk) begin
    write_high  <= high_next;
    extra_lower <= {vert_lane[9], vert_lane[8]};
  end

  // register the requests, a write ahead of a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extra_pending <= 1'b0;
      req_q         <= '0;
      we_q          <= 1'b0;
      addr_q        <= '0;
    end else begin
      extra_pending <= write_quarter && vert_tag.last_col && vert_tag.blk != 3'd2;
      if (write_quarter) begin
        req_q  <= 3'b111;
        we_q   <= 1'b1;
        addr_q <= {vert_tag.mbx, write_index};
      end else if (extra_pending) begin
        req_q  <= 3'b001 << (addr_q[1:0] - 2'd1);
        we_q   <= 1'b1;
        addr_q <= {addr_q[8:2] + 7'd1, 2'b00};
      end else if (read_issue) begin
        req_q <= 3'b111;
        we_q  <= 1'b0;
        if (read_kind == READ_EXTRA_Y || read_kind == READ_EXTRA_CB || read_kind == READ_EXTRA_CR) begin
          addr_q <= {read_mbx + 7'd1, 2'b00};
        end else begin
          addr_q <= {read_mbx, read_quarter};
        end
      end else begin
        req_q <= '0;
        we_q  <= 1'b0;
      end
    end
  end

  assign write_data = {write_high, write_low};

  for (genvar s = 0; s < 3; s++) begin : g_port
    assign sram_req[s]  = req_q[s];
    assign sram_we[s]   = we_q;
    assign sram_addr[s] = addr_q;
  end

  assign sram_wdata[0] = write_data[63:0];
  assign sram_wdata[1] = write_data[127:64];
  assign sram_wdata[2] = {14'd0, write_data[177:128]};

  // read rows above ahead of need

  logic       read_busy;
  logic [1:0] read_job;
  logic [1:0] read_step;
  logic       read_last_col;
  logic       read_final;
  logic [3:0] pipe_valid;
  logic [2:0] pipe_kind [4];
  logic [3:0] pipe_final;
  logic       start_job;
  logic [1:0] start_kind;
  logic [6:0] start_mbx;
  logic       start_last_col;
  logic [6:0] next_mbx;
  logic       row1_done;

  assign read_issue = read_busy && !write_quarter && !extra_pending;

  // decode the current read
  always_comb begin
    read_kind    = READ_A;
    read_quarter = 2'd0;
    read_final   = 1'b0;
    case (read_job)
      JOB_AB: begin
        case (read_step)
          2'd0: begin
            read_kind    = READ_A;
            read_quarter = 2'd0;
          end
          2'd1: begin
            read_kind    = READ_B;
            read_quarter = 2'd1;
            read_final   = !read_last_col;
          end
          default: begin
            read_kind  = READ_EXTRA_Y;
            read_final = 1'b1;
          end
        endcase
      end
      default: begin
        if (read_step == 2'd0) begin
          read_kind    = READ_C;
          read_quarter = read_job == JOB_CB ? 2'd2 : 2'd3;
          read_final   = !read_last_col;
        end else begin
          read_kind  = read_job == JOB_CB ? READ_EXTRA_CB : READ_EXTRA_CR;
          read_final = 1'b1;
        end
      end
    endcase
  end

  // start a job after a row 1 is sent
  assign row1_done = vert_consume && vert_tag.row == 3'd1;
  assign next_mbx  = vert_tag.mbx + 7'd1;

  always_comb begin
    start_job      = 1'b0;
    start_kind     = JOB_AB;
    start_mbx      = vert_tag.mbx;
    start_last_col = vert_tag.last_col;
    if (row1_done) begin
      case (vert_tag.blk)
        3'd3: begin
          start_job  = !vert_tag.first_row;
          start_kind = JOB_CB;
        end
        3'd4: begin
          start_job  = !vert_tag.first_row;
          start_kind = JOB_CR;
        end
        3'd5: begin
          start_kind = JOB_AB;
          if (vert_tag.last_col) begin
            start_job      = !vert_tag.last_row;
            start_mbx      = 7'd0;
            start_last_col = last_mbx == 7'd0;
          end else begin
            start_job      = !vert_tag.first_row;
            start_mbx      = next_mbx;
            start_last_col = next_mbx == last_mbx;
          end
        end
        default: begin
          start_job = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy     <= 1'b0;
      read_job      <= JOB_AB;
      read_step     <= 2'd0;
      read_mbx      <= '0;
      read_last_col <= 1'b0;
    end else if (start_job) begin
      read_busy     <= 1'b1;
      read_job      <= start_kind;
      read_step     <= 2'd0;
      read_mbx      <= start_mbx;
      read_last_col <= start_last_col;
    end else if (read_issue) begin
      read_busy <= !read_final;
      read_step <= read_step + 2'd1;
    end
  end

  // follow each read to its data, one cycle in the request flops and three in the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_final <= '0;
      for (int i = 0; i < 4; i++) begin
        pipe_kind[i] <= READ_A;
      end
    end else begin
      pipe_valid   <= {pipe_valid[2:0], read_issue};
      pipe_final   <= {pipe_final[2:0], read_final};
      pipe_kind[0] <= read_kind;
      pipe_kind[1] <= pipe_kind[0];
      pipe_kind[2] <= pipe_kind[1];
      pipe_kind[3] <= pipe_kind[2];
    end
  end

  assign copy_valid = pipe_valid[3];
  assign copy_kind  = pipe_kind[3];

  // keep flags above and region states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_a  <= '0;
      flags_b  <= '0;
      flags_c  <= '0;
      loaded_a <= 1'b0;
      loaded_b <= 1'b0;
      loaded_c <= 1'b0;
    end else begin
      if (copy_valid && copy_kind == READ_A) begin
        flags_a  <= copy_word[177:176];
        loaded_a <= 1'b1;
      end else if (in_xfer && in_top_edge && in_region_a) begin
        loaded_a <= 1'b0;
      end
      if (copy_valid && copy_kind == READ_B) begin
        flags_b <= copy_word[177:176];
      end
      if (copy_valid && copy_kind == READ_C) begin
        flags_c <= copy_word[177:176];
      end
      if (copy_valid && pipe_final[3] && (copy_kind == READ_B || copy_kind == READ_EXTRA_Y)) begin
        loaded_b <= 1'b1;
      end else if (in_xfer && in_top_edge && in_region_b) begin
        loaded_b <= 1'b0;
      end
      if (copy_valid && pipe_final[3] && copy_kind != READ_A && copy_kind != READ_B && copy_kind != READ_EXTRA_Y) begin
        loaded_c <= 1'b1;
      end else if (in_xfer && in_top_edge && in_region_c) begin
        loaded_c <= 1'b0;
      end
    end
  end

  // check the unit

  // stamp each row and follow it to the word it completes
  logic [31:0] check_cycle;
  logic [31:0] check_ready_low;
  logic [31:0] check_row_stamp;
  logic [31:0] check_vert_stamp;
  logic [31:0] check_pack_stamp;
  logic [31:0] check_out0_stamp;
  logic [31:0] check_out1_stamp;
  logic [31:0] check_push_stamp;

  assign check_push_stamp = pack_flush ? check_pack_stamp : check_vert_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_cycle      <= 32'd1;
      check_ready_low  <= 32'd0;
      check_row_stamp  <= 32'd0;
      check_vert_stamp <= 32'd0;
      check_pack_stamp <= 32'd0;
      check_out0_stamp <= 32'd0;
      check_out1_stamp <= 32'd0;
    end else begin
      check_cycle <= check_cycle + 32'd1;
      if (!pix_ready) begin
        check_ready_low <= check_cycle;
      end
      if (in_xfer) begin
        check_row_stamp <= check_cycle;
      end
      if (row_to_vert) begin
        check_vert_stamp <= check_row_stamp;
      end
      if (pack_accept) begin
        check_pack_stamp <= check_vert_stamp;
      end
      if (out0_advance) begin
        check_out0_stamp <= out1_valid ? check_out1_stamp : check_push_stamp;
      end else if (push) begin
        check_out1_stamp <= check_push_stamp;
      end
    end
  end

  // bound the latency to 7 cycles while pix_ready stays high
  latency_bound: assert property (@(posedge clk) disable iff (!rst_n)
    !(pix_valid && pix_ready && check_out0_stamp > check_ready_low) || check_cycle - check_out0_stamp <= 32'd7);

  // take rows in block and row order
  row_order: assert property (@(posedge clk) disable iff (!rst_n)
    !in_xfer || (res_blk == in_blk && res_row == in_row && ready_blk == in_blk && ready_row == in_row));

  // run one row SRAM job at a time
  one_job: assert property (@(posedge clk) disable iff (!rst_n)
    !start_job || !read_busy);

  // keep copies apart from stores
  copy_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !copy_valid || !(vert_valid && vert_tag.edge_store));

endmodule
