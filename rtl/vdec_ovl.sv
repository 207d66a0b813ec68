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

  // clamp v + 128 to a sample
  function automatic logic [7:0] to_sample(input logic signed [10:0] v);
    logic signed [11:0] biased;
    biased = 12'(v) + 12'sd128;
    if (biased < 0) begin
      return 8'd0;
    end else if (biased > 12'sd255) begin
      return 8'd255;
    end else begin
      return biased[7:0];
    end
  endfunction

  // reconstruct an inter sample
  function automatic logic signed [9:0] inter_value(
    input logic [7:0]        p,
    input logic signed [9:0] r
  );
    logic signed [10:0] sum;
    logic        [7:0]  clipped;
    sum = 11'(signed'({1'b0, p})) + 11'(r);
    if (sum < 0) begin
      clipped = 8'd0;
    end else if (sum > 11'sd255) begin
      clipped = 8'd255;
    end else begin
      clipped = sum[7:0];
    end
    return {{2{~clipped[7]}}, ~clipped[7], clipped[6:0]};
  endfunction

  // count packer cycles of a row and the pairs it leaves
  function automatic logic [6:0] row_cost(
    input logic [2:0] carry,
    input logic [2:0] width,
    input logic [2:0] rows,
    input logic       group_end
  );
    logic [3:0] count;
    logic [3:0] cycles;
    count  = 4'(carry);
    cycles = 4'(rows);
    for (int i = 0; i < 4; i++) begin
      if (i < int'(rows)) begin
        count = count + 4'(width);
        if (count >= 4'd4) begin
          count = count - 4'd4;
        end else if (group_end) begin
          count = 4'd0;
        end
        if (count == 4'd4 || (group_end && count != 4'd0)) begin
          cycles = cycles + 4'd1;
          count  = 4'd0;
        end
      end
    end
    return {cycles, count[2:0]};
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

  // decode the incoming row

  logic       in_first_col;
  logic       in_last_col;
  logic       in_first_row;
  logic       in_last_row;
  logic       in_region_a;
  logic       in_region_b;
  logic       in_region_c;
  logic       in_top;
  logic       in_luma_top;
  logic       in_top_edge;
  logic       in_loaded;
  logic [5:0] smooth;
  logic [5:0] left_smooth;
  logic [6:0] last_mbx;
  logic [6:0] last_mby;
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

  // find the last column and row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_mbx <= '0;
      last_mby <= '0;
    end else begin
      last_mbx <= pic.mb_width - 7'd1;
      last_mby <= pic.mb_height - 7'd1;
    end
  end

  assign smooth       = res_info.smooth;
  assign in_first_col = res_info.mbx == 7'd0;
  assign in_last_col  = res_info.mbx == last_mbx;
  assign in_first_row = res_info.mby == 7'd0;
  assign in_last_row  = res_info.mby == last_mby;
  assign in_region_c  = res_blk[2];
  assign in_region_b  = !res_blk[2] && res_blk[0];
  assign in_region_a  = !res_blk[2] && !res_blk[0];
  assign in_top       = res_blk[2] || !res_blk[1];
  assign in_luma_top  = !res_blk[2] && !res_blk[1];
  assign in_top_edge  = in_top && !in_first_row && res_row == 3'd1;

  // hold row 1 of a top block until the rows above are copied
  always_comb begin
    if (in_region_a) begin
      in_loaded = loaded_a;
    end else if (in_region_b) begin
      in_loaded = loaded_b;
    end else begin
      in_loaded = loaded_c;
    end
  end

  assign res_ready = row_free && pred_head_valid && (!in_top_edge || in_loaded) && in_on_time;
  assign in_xfer   = res_valid && res_ready;

  // decide what the row does downstream
  always_comb begin
    in_tag           = '0;
    in_tag.blk       = res_blk;
    in_tag.row       = res_row;
    in_tag.mbx       = res_info.mbx;
    in_tag.first_row = in_first_row;
    in_tag.last_row  = in_last_row;
    in_tag.last_col  = in_last_col;
    in_tag.region_b  = in_region_b;
    in_tag.narrow    = in_first_col && !in_region_b;
    in_tag.wide      = in_last_col && !in_region_a;

    // enable the vertical edge between lanes 1 and 2
    if (in_region_b) begin
      in_tag.v_en = smooth[res_blk - 3'd1] && smooth[res_blk];
    end else if (in_region_a) begin
      in_tag.v_en = !in_first_col && left_smooth[res_blk + 3'd1] && smooth[res_blk];
    end else begin
      in_tag.v_en = !in_first_col && left_smooth[res_blk] && smooth[res_blk];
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
      in_tag.h_en = {flags_c[1] && smooth[res_blk], flags_c[0] && left_smooth[res_blk]};
    end

    // pick block flags for the row SRAMs
    case (res_blk)
      3'd2:    in_tag.store_flags = {smooth[2], left_smooth[3]};
      3'd3:    in_tag.store_flags = {smooth[3], smooth[2]};
      3'd4:    in_tag.store_flags = {smooth[4], left_smooth[4]};
      default: in_tag.store_flags = {smooth[5], left_smooth[5]};
    endcase

    // select outputs and stores by row
    case (res_row)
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
        in_tag.hold_store = !in_luma_top && !in_last_row && res_row == 3'd6;
        in_tag.sram_write = !in_luma_top && !in_last_row && res_row == 3'd7;
      end
      default: begin
        in_tag.send_one = 1'b1;
      end
    endcase
    in_tag.group_end = res_blk == 3'd5 && (in_last_row ? res_row == 3'd7 : res_row == 3'd5);
  end

  // keep the left macroblock's flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_smooth <= '0;
    end else if (in_xfer && res_blk == 3'd5 && res_row == 3'd7) begin
      left_smooth <= smooth;
    end
  end

  // reconstruct eight samples
  logic signed [9:0] recon [8];
  logic [5:0]        intra;
  logic              in_intra;

  assign intra    = res_info.intra;
  assign in_intra = intra[res_blk];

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
  wire [31:0][19:0] right_cols;
  wire [7:0][19:0]  left_cols;
  logic [19:0] left_pair;

  assign right_index = res_blk[2] ? {1'b1, res_blk[0], res_row} : {1'b0, res_blk[1], res_row};
  assign left_pair   = in_region_b ? left_cols[res_row] : right_cols[right_index];

  for (genvar n = 0; n < 32; n++) begin : g_right_cols
    logic gclk;

    vdec_cg u_cg (
      .clk     (clk),
      .enable  (in_xfer && !in_region_a && right_index == 5'(n)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    logic [19:0] pair;

    always_ff @(posedge gclk) begin
      pair <= {recon[7], recon[6]};
    end

    assign right_cols[n] = pair;
  end

  for (genvar n = 0; n < 8; n++) begin : g_left_cols
    logic gclk;

    vdec_cg u_cg (
      .clk     (clk),
      .enable  (in_xfer && in_region_a && res_row == 3'(n)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    logic [19:0] pair;

    always_ff @(posedge gclk) begin
      pair <= {recon[7], recon[6]};
    end

    assign left_cols[n] = pair;
  end

  // load the window row

  logic signed [9:0] row_lane [10];
  row_tag_t          row_tag;
  logic              row_gclk;
  logic              row_to_vert;
  logic              vert_free;

  vdec_cg u_row_cg (
    .clk     (clk),
    .enable  (in_xfer),
    .scan_en (scan_en),
    .gclk    (row_gclk)
  );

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
    .enable  (vert_consume && vert_tag.below_store),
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

  assign store_a        = vert_consume && vert_tag.edge_store && vert_tag.blk == 3'd0;
  assign store_b        = vert_consume && vert_tag.edge_store && vert_tag.blk == 3'd1;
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

  logic [7:0]        horiz_byte [10];
  logic signed [10:0] horiz_value [10];
  logic              pack_accept;
  logic              pack_ready;
  logic              pack_step;
  logic              none_step;

  // register the pass controls as each row enters the vertical-pass register
  logic [1:0] horiz_tap;
  logic [1:0] horiz_smooth;
  logic       horiz_region_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horiz_tap      <= 2'd3;
      horiz_smooth   <= 2'b00;
      horiz_region_b <= 1'b0;
    end else if (row_to_vert) begin
      horiz_tap      <= row_tag.send_four ? 2'd0 : 2'd3;
      horiz_smooth   <= row_tag.send_four ? row_tag.h_en : 2'b00;
      horiz_region_b <= row_tag.region_b;
    end else if (pack_accept && vert_tag.send_four) begin
      horiz_tap <= horiz_tap + 2'd1;
    end
  end

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      logic signed [10:0] x0;
      logic signed [10:0] x1;
      x0 = horiz_region_b ? edge_rows[0][8+j] : edge_rows[0][j];
      x1 = horiz_region_b ? edge_rows[1][8+j] : edge_rows[1][j];
      if (horiz_smooth[j < 2 ? 0 : 1]) begin
        horiz_value[j] = edge_tap(horiz_tap, j[0], x0, x1, below_lane[j], vert_lane[j]);
      end else begin
        case (horiz_tap)
          2'd0:    horiz_value[j] = x0;
          2'd1:    horiz_value[j] = x1;
          2'd2:    horiz_value[j] = below_lane[j];
          default: horiz_value[j] = vert_lane[j];
        endcase
      end
      horiz_byte[j] = to_sample(horiz_value[j]);
    end
  end

  assign pack_accept  = vert_valid && (vert_tag.send_one || vert_tag.send_four) && pack_ready;
  assign none_step    = vert_valid && !vert_tag.send_one && !vert_tag.send_four;
  assign vert_consume = vert_valid && (vert_tag.send_one || vert_tag.send_four ? pack_accept && horiz_tap == 2'd3 : 1'b1);

  // pack east words in sample pairs, since every window row has an even width

  logic [2:0]  pack_count;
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

  assign pack_flush = pack_count == 3'd4 || pack_end;
  assign pack_step  = pack_accept || (pack_flush && !out1_valid);
  assign pack_ready = !pack_flush && !out1_valid;
  assign pack_start = vert_tag.narrow;
  assign pack_width = 3'd4 + (vert_tag.wide ? 3'd1 : 3'd0) - (vert_tag.narrow ? 3'd1 : 3'd0);
  assign pack_total = 4'(pack_count) + 4'(pack_width);

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      horiz_pair[i] = {horiz_byte[2*i+1], horiz_byte[2*i]};
    end
  end

  // merge carried pairs, the row and zero fill
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      int source;
      source = i - int'(pack_count) + int'(pack_start);
      if (i < 4 && i < int'(pack_count)) begin
        pack_merged[i] = pack_carry[i];
      end else if (i >= int'(pack_count) && i - int'(pack_count) < int'(pack_width) && source < 5) begin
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
      push = !out1_valid;
      for (int i = 0; i < 4; i++) begin
        push_data[16*i +: 16] = i < int'(pack_count) ? pack_carry[i] : 16'd0;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_count <= 3'd0;
      pack_end   <= 1'b0;
    end else if (pack_flush) begin
      if (!out1_valid) begin
        pack_count <= 3'd0;
        pack_end   <= 1'b0;
      end
    end else if (pack_accept) begin
      if (pack_total >= 4'd4) begin
        pack_count <= 3'(pack_total - 4'd4);
      end else if (vert_tag.group_end) begin
        pack_count <= 3'd0;
      end else begin
        pack_count <= 3'(pack_total);
      end
      pack_end <= vert_tag.group_end && pack_total > 4'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (pack_accept) begin
      for (int i = 0; i < 4; i++) begin
        pack_carry[i] <= pack_total >= 4'd4 ? pack_merged[i+4] : pack_merged[i];
      end
    end
  end

  // register east words with one skid entry

  logic out0_advance;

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

  always_ff @(posedge clk) begin
    if (!out0_advance && push) begin
      out1_data <= push_data;
      out1_last <= push_last;
    end
  end

  // Accept a row only if its last word can leave within 7 cycles with the east side ready from now on.
  // After an east stall the queued words would otherwise push a new row past the bound.
  logic [3:0] ahead;
  logic [3:0] ahead_now;
  logic [2:0] plan_carry;
  logic [1:0] steps_now;
  logic [1:0] in_shape;
  logic [3:0] cost_one [3];
  logic [3:0] cost_last [3];
  logic [3:0] cost_four [3];
  logic [2:0] carry_one [3];
  logic [2:0] carry_last [3];
  logic [2:0] carry_four [3];
  logic [2:0] fits_one;
  logic [2:0] fits_last;
  logic [2:0] fits_four;
  logic [3:0] in_cycles;
  logic [2:0] in_carry;

  assign steps_now = 2'(pack_step) + 2'(none_step);
  assign ahead_now = ahead - 4'(steps_now) + 4'(out1_valid);

  // cost each row shape, widths 3 to 5 pairs
  always_comb begin
    for (int w = 0; w < 3; w++) begin
      {cost_one[w], carry_one[w]}   = row_cost(plan_carry, 3'(w + 3), 3'd1, 1'b0);
      {cost_last[w], carry_last[w]} = row_cost(plan_carry, 3'(w + 3), 3'd1, 1'b1);
      {cost_four[w], carry_four[w]} = row_cost(plan_carry, 3'(w + 3), 3'd4, 1'b0);
      fits_one[w]  = 5'(ahead_now) + 5'(cost_one[w]) <= 5'd6;
      fits_last[w] = 5'(ahead_now) + 5'(cost_last[w]) <= 5'd6;
      fits_four[w] = 5'(ahead_now) + 5'(cost_four[w]) <= 5'd6;
    end
  end

  assign in_shape = in_tag.wide && !in_tag.narrow ? 2'd2 : (in_tag.narrow && !in_tag.wide ? 2'd0 : 2'd1);

  always_comb begin
    if (in_tag.send_four) begin
      in_on_time = fits_four[in_shape];
      in_cycles  = cost_four[in_shape];
      in_carry   = carry_four[in_shape];
    end else if (in_tag.send_one && in_tag.group_end) begin
      in_on_time = fits_last[in_shape];
      in_cycles  = cost_last[in_shape];
      in_carry   = carry_last[in_shape];
    end else if (in_tag.send_one) begin
      in_on_time = fits_one[in_shape];
      in_cycles  = cost_one[in_shape];
      in_carry   = carry_one[in_shape];
    end else begin
      in_on_time = 1'b1;
      in_cycles  = 4'd1;
      in_carry   = plan_carry;
    end
  end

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

  // write bottom rows to the row SRAMs

  logic signed [10:0] hold_lane [10];
  logic [1:0]         hold_gclk;
  logic               write_quarter;
  logic [191:0]       write_word;
  logic [1:0]         write_index;
  logic               extra_pending;
  logic [1:0]         extra_sram;
  logic [8:0]         extra_addr;
  logic [63:0]        extra_word;

  assign write_quarter = vert_consume && vert_tag.sram_write;
  assign write_index = 2'(vert_tag.blk - 3'd2);

  vdec_cg u_hold_cg0 (
    .clk     (clk),
    .enable  (vert_consume && (vert_tag.hold_store || vert_tag.sram_write)),
    .scan_en (scan_en),
    .gclk    (hold_gclk[0])
  );

  vdec_cg u_hold_cg1 (
    .clk     (clk),
    .enable  (vert_consume && vert_tag.hold_store),
    .scan_en (scan_en),
    .gclk    (hold_gclk[1])
  );

  logic signed [10:0] hold_low [2];
  logic signed [10:0] hold_high [8];

  // Reuse lanes 0-1 for the extra columns of row 7, because the fifth word goes out a cycle after the quarter.
  always_ff @(posedge hold_gclk[0]) begin
    for (int j = 0; j < 2; j++) begin
      hold_low[j] <= vert_tag.sram_write ? vert_lane[8+j] : vert_lane[j];
    end
  end

  always_ff @(posedge hold_gclk[1]) begin
    for (int j = 0; j < 8; j++) begin
      hold_high[j] <= vert_lane[j+2];
    end
  end

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      hold_lane[j] = j < 2 ? hold_low[j] : hold_high[j-2];
    end
  end

  always_comb begin
    write_word = '0;
    for (int j = 0; j < 8; j++) begin
      write_word[11*j +: 11]     = hold_lane[j];
      write_word[11*(8+j) +: 11] = vert_lane[j];
    end
    write_word[177:176] = vert_tag.store_flags;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extra_pending <= 1'b0;
      extra_sram    <= 2'd0;
      extra_addr    <= '0;
    end else begin
      extra_pending <= write_quarter && vert_tag.last_col && vert_tag.blk != 3'd2;
      extra_sram    <= 2'(vert_tag.blk - 3'd3);
      extra_addr    <= {vert_tag.mbx, 2'b00} + 9'd4;
    end
  end

  always_comb begin
    extra_word        = '0;
    extra_word[10:0]  = hold_lane[8];
    extra_word[21:11] = hold_lane[9];
    extra_word[32:22] = hold_lane[0];
    extra_word[43:33] = hold_lane[1];
  end

  // read rows above ahead of need

  logic       read_busy;
  logic [1:0] read_job;
  logic [1:0] read_step;
  logic [6:0] read_mbx;
  logic       read_last_col;
  logic       read_issue;
  logic       read_final;
  logic [2:0] read_kind;
  logic [1:0] read_quarter;
  logic [2:0] pipe_valid;
  logic [2:0] pipe_kind [3];
  logic [2:0] pipe_final;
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

  // follow each read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_final <= '0;
      for (int i = 0; i < 3; i++) begin
        pipe_kind[i] <= READ_A;
      end
    end else begin
      pipe_valid   <= {pipe_valid[1:0], read_issue};
      pipe_final   <= {pipe_final[1:0], read_final};
      pipe_kind[0] <= read_kind;
      pipe_kind[1] <= pipe_kind[0];
      pipe_kind[2] <= pipe_kind[1];
    end
  end

  assign copy_valid = pipe_valid[2];
  assign copy_kind  = pipe_kind[2];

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
      if (copy_valid && pipe_final[2] && (copy_kind == READ_B || copy_kind == READ_EXTRA_Y)) begin
        loaded_b <= 1'b1;
      end else if (in_xfer && in_top_edge && in_region_b) begin
        loaded_b <= 1'b0;
      end
      if (copy_valid && pipe_final[2] && copy_kind != READ_A && copy_kind != READ_B && copy_kind != READ_EXTRA_Y) begin
        loaded_c <= 1'b1;
      end else if (in_xfer && in_top_edge && in_region_c) begin
        loaded_c <= 1'b0;
      end
    end
  end

  // drive the row SRAM ports

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      sram_req[s]   = 1'b0;
      sram_we[s]    = 1'b0;
      sram_addr[s]  = {read_mbx, read_quarter};
      sram_wdata[s] = write_word[64*s +: 64];
      if (write_quarter) begin
        sram_req[s]  = 1'b1;
        sram_we[s]   = 1'b1;
        sram_addr[s] = {vert_tag.mbx, write_index};
      end else if (extra_pending) begin
        sram_req[s]   = extra_sram == 2'(s);
        sram_we[s]    = 1'b1;
        sram_addr[s]  = extra_addr;
        sram_wdata[s] = extra_word;
      end else if (read_issue) begin
        sram_req[s] = 1'b1;
        if (read_kind == READ_EXTRA_Y || read_kind == READ_EXTRA_CB || read_kind == READ_EXTRA_CR) begin
          sram_addr[s] = {read_mbx, 2'b00} + 9'd4;
        end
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

  // run one row SRAM job at a time
  one_job: assert property (@(posedge clk) disable iff (!rst_n)
    !start_job || !read_busy);

  // keep copies apart from stores
  copy_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !copy_valid || !(vert_consume && vert_tag.edge_store));

endmodule
