// bitplane decoder
module vdec_bpd
  import vdec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  pic_t             pic,

  input  logic             bp_valid,
  output logic             bp_ready,
  input  logic             bp_first,
  input  logic [63:0]      bp_data,
  output logic             bp_idle,
  output logic             bp_err,

  input  logic             flag_req,
  input  logic [6:0]       flag_mbx,
  input  logic [6:0]       flag_mby,
  output logic             flag_ack,
  output logic [2:0]       flag_bits,

  output logic [2:0]       sram_req,
  output logic [2:0]       sram_we,
  output logic [2:0][8:0]  sram_addr,
  output logic [2:0][15:0] sram_wdata,
  output logic [2:0][15:0] sram_bmask,
  input  logic [2:0][15:0] sram_rdata
);

  // IMODE values
  localparam logic [2:0] IM_RAW   = 3'd0;
  localparam logic [2:0] IM_NORM2 = 3'd1;
  localparam logic [2:0] IM_DIFF2 = 3'd2;
  localparam logic [2:0] IM_NORM6 = 3'd3;
  localparam logic [2:0] IM_DIFF6 = 3'd4;
  localparam logic [2:0] IM_ROW   = 3'd5;
  localparam logic [2:0] IM_COL   = 3'd6;

  // group shapes
  localparam logic [1:0] SH_ROW = 2'd0;
  localparam logic [1:0] SH_COL = 2'd1;
  localparam logic [1:0] SH_T32 = 2'd2;
  localparam logic [1:0] SH_T23 = 2'd3;

  typedef enum logic [3:0] {
    S_IDLE,
    S_SETUP,
    S_PLAN,
    S_DECODE,
    S_FLUSH,
    S_DREAD,
    S_DWAIT,
    S_DIFF,
    S_DFLUSH,
    S_DRAIN
  } state_t;

  typedef enum logic [3:0] {
    PH_RAW,
    PH_N2_FIRST,
    PH_N2,
    PH_N6_A,
    PH_N6_B,
    PH_N6_C,
    PH_N6_D,
    PH_ROW_FLAG,
    PH_ROW_BITS,
    PH_COL_FLAG,
    PH_COL_BITS,
    PH_DONE
  } phase_t;

  typedef enum logic [1:0] {
    F_IDLE,
    F_MUL,
    F_READ,
    F_WAIT
  } fstate_t;

  // tile values with two flags, in the order of the Norm-6 code table (SMPTE 421M, section 8.7, Bitplane Coding)
  function automatic logic [5:0] pair_value(input logic [3:0] index);
    logic [5:0] value;
    case (index)
      4'd0:    value = 6'd3;
      4'd1:    value = 6'd5;
      4'd2:    value = 6'd6;
      4'd3:    value = 6'd9;
      4'd4:    value = 6'd10;
      4'd5:    value = 6'd12;
      4'd6:    value = 6'd17;
      4'd7:    value = 6'd18;
      4'd8:    value = 6'd20;
      4'd9:    value = 6'd24;
      4'd10:   value = 6'd33;
      4'd11:   value = 6'd34;
      4'd12:   value = 6'd36;
      4'd13:   value = 6'd40;
      4'd14:   value = 6'd48;
      default: value = 6'd0;
    endcase
    return value;
  endfunction

  function automatic logic [2:0] ones5(input logic [4:0] value);
    return {2'd0, value[0]} + {2'd0, value[1]} + {2'd0, value[2]} + {2'd0, value[3]} + {2'd0, value[4]};
  endfunction

  function automatic logic [1:0] mod3_add(input logic [1:0] residue, input logic [1:0] addend);
    logic [2:0] sum;
    sum = {1'b0, residue} + {1'b0, addend};
    if (sum >= 3'd3) begin
      sum = sum - 3'd3;
    end
    return sum[1:0];
  endfunction

  state_t  state;
  phase_t  phase;
  fstate_t fstate;

  // packet header
  logic [1:0]  plane_q;
  logic [2:0]  imode_q;
  logic        invert_q;
  logic [13:0] bits_left;
  logic [8:0]  words_left;
  logic        err_q;

  logic        diff_mode;
  logic        norm6_mode;

  assign diff_mode  = (imode_q == IM_DIFF2) || (imode_q == IM_DIFF6);
  assign norm6_mode = (imode_q == IM_NORM6) || (imode_q == IM_DIFF6);

  // plane size
  logic [6:0] width;
  logic [6:0] height;

  assign width  = pic.mb_width;
  assign height = pic.mb_height;

  // shared multiplier, y * width + x, one bit of y a cycle
  logic [13:0] mul_acc;
  logic [13:0] mul_step;
  logic [6:0]  mul_y;
  logic [2:0]  mul_count;
  logic [1:0]  width_mod;
  logic [1:0]  height_mod;

  // tiling, fixed per packet
  logic        tile_wide;
  logic [1:0]  res_cols;
  logic        res_row;
  logic [6:0]  tile_cols;
  logic [8:0]  tile_step;
  logic [6:0]  width_m1;
  logic [6:0]  width_m2;

  // decoder position
  logic [13:0] dec_addr;
  logic [13:0] anchor;
  logic [13:0] flags_left;
  logic [6:0]  inner;
  logic [6:0]  outer;
  logic [6:0]  row_len;

  // pending group and emitter
  logic        pend_valid;
  logic [1:0]  pend_shape;
  logic [13:0] pend_addr;
  logic [5:0]  pend_bits;
  logic [6:0]  pend_count;

  logic [1:0]  emit_shape;
  logic [13:0] emit_addr;
  logic [5:0]  emit_bits;
  logic [6:0]  emit_count;
  logic [2:0]  emit_index;

  // write combiner
  logic        wr_valid;
  logic [8:0]  wr_word;
  logic [15:0] wr_data;
  logic [15:0] wr_mask;

  // differential pass
  logic        diff_col0;
  logic        diff_row0;
  logic [14:0] diff_bits;
  logic [119:0] history;
  logic [1:0]  wait_count;

  // flag lookup
  logic [1:0]  flag_wait;

  // bit buffer
  logic        buf_clear;
  logic        buf_load;
  logic [2:0]  buf_take;
  logic [5:0]  ahead;
  logic        buf_enough;
  logic        buf_empty;
  logic        buf_refill;

  // decoder clock gate
  logic        plane_load;
  logic        plane_gclk;

  vdec_bpd_bits u_bits (
    .clk    (clk),
    .gclk   (plane_gclk),
    .rst_n  (rst_n),
    .clear  (buf_clear),
    .load   (buf_load),
    .word   (bp_data),
    .take   (buf_take),
    .ahead  (ahead),
    .enough (buf_enough),
    .empty  (buf_empty),
    .refill (buf_refill)
  );

  // word intake
  logic keep_words;
  logic start;
  logic take_word;
  logic flag_start;

  assign keep_words = (state == S_SETUP) || (state == S_PLAN) || (state == S_DECODE);

  always_comb begin
    if (state == S_IDLE) begin
      bp_ready = (fstate == F_IDLE) && !flag_req;
    end else begin
      bp_ready = (words_left != 9'd0) && (!keep_words || buf_empty);
    end
  end

  assign start      = (state == S_IDLE) && bp_valid && bp_ready && bp_first;
  assign take_word  = (state != S_IDLE) && bp_valid && bp_ready;
  assign buf_clear  = start;
  assign buf_load   = take_word && keep_words;
  assign flag_start = (state == S_IDLE) && (fstate == F_IDLE) && flag_req && !flag_ack;

  // decode step
  logic        avail;
  logic        step_emit;
  logic        step_bad;
  logic [2:0]  step_take;
  logic [1:0]  group_shape;
  logic [13:0] group_addr;
  logic [5:0]  group_bits;
  logic [6:0]  group_count;
  logic        emit_free;
  logic        step_fire;
  logic        step_short;
  logic        step_fail;
  logic        tile_emit;

  logic [3:0]  code4;
  logic [4:0]  code5;
  logic [2:0]  code3;

  assign code4 = ahead[5:2];
  assign code5 = ahead[4:0];
  assign code3 = ahead[3:1];

  // take one step of a code word, Norm-2 and Norm-6 codes after SMPTE 421M, section 8.7
  always_comb begin
    step_take   = 3'd1;
    step_emit   = 1'b0;
    step_bad    = 1'b0;
    tile_emit   = 1'b0;
    group_shape = SH_ROW;
    group_addr  = dec_addr;
    group_bits  = 6'd0;
    group_count = 7'd1;
    case (phase)
      PH_RAW, PH_N2_FIRST, PH_ROW_BITS, PH_COL_BITS: begin
        step_emit  = 1'b1;
        group_bits = {5'd0, ahead[5]};
      end
      PH_N2: begin
        step_emit   = 1'b1;
        group_count = 7'd2;
        if (!ahead[5]) begin
          group_bits = 6'd0;
        end else if (ahead[4]) begin
          step_take  = 3'd2;
          group_bits = 6'd3;
        end else begin
          step_take  = 3'd3;
          group_bits = ahead[3] ? 6'd2 : 6'd1;
        end
      end
      PH_N6_A: begin
        if (ahead[5]) begin
          tile_emit = 1'b1;
        end else if (code4 >= 4'd2) begin
          step_take  = 3'd4;
          tile_emit  = 1'b1;
          group_bits = 6'd1 << (code4 - 4'd2);
        end else begin
          step_take = 3'd4;
        end
      end
      PH_N6_B: begin
        step_take  = 3'd4;
        step_bad   = (code4 == 4'd15);
        tile_emit  = 1'b1;
        group_bits = pair_value(code4);
      end
      // after 0001 come 11, or 0 and five bits, or 10 and three bits
      PH_N6_C: begin
        if (ahead[5:4] == 2'b11) begin
          step_take  = 3'd2;
          tile_emit  = 1'b1;
          group_bits = 6'd63;
        end else if (!ahead[5]) begin
          step_take  = 3'd6;
          tile_emit  = 1'b1;
          group_bits = {ones5(code5) == 3'd2, code5};
          step_bad   = (ones5(code5) != 3'd2) && (ones5(code5) != 3'd3);
        end else begin
          step_take  = 3'd5;
          tile_emit  = (code3 >= 3'd2);
          group_bits = 6'd63 ^ (6'd1 << (code3 - 3'd2));
          step_bad   = (code3 == 3'd1);
        end
      end
      PH_N6_D: begin
        step_take  = 3'd4;
        step_bad   = (code4 == 4'd15);
        tile_emit  = 1'b1;
        group_bits = 6'd63 ^ pair_value(code4);
      end
      PH_ROW_FLAG: begin
        step_emit   = !ahead[5];
        group_count = row_len;
      end
      PH_COL_FLAG: begin
        step_emit   = !ahead[5];
        group_shape = SH_COL;
        group_addr  = anchor;
        group_count = height;
      end
      default: begin
        step_take = 3'd0;
      end
    endcase
    if (tile_emit) begin
      step_emit   = 1'b1;
      group_shape = tile_wide ? SH_T32 : SH_T23;
      group_count = 7'd6;
    end
  end

  assign avail      = buf_enough || ((words_left == 9'd0) && buf_empty);
  assign emit_free  = !pend_valid || (emit_count <= 7'd1);
  assign step_fire  = (state == S_DECODE) && (phase != PH_DONE) && avail && (!step_emit || emit_free);
  assign step_short = (bits_left < {11'd0, step_take});
  assign step_fail  = step_fire && (step_short || step_bad);
  assign buf_take   = step_fire ? step_take : 3'd0;

  // shared address and count arithmetic
  logic        tile_phase;
  logic [6:0]  tile_width;
  logic [6:0]  tile_height;
  logic [13:0] dec_step;
  logic [13:0] dec_sum;
  logic [13:0] anchor_sum;
  logic [6:0]  inner_less;
  logic [6:0]  outer_less;
  logic [13:0] flags_less;
  logic [13:0] row_start;

  assign tile_phase  = (phase == PH_N6_A) || (phase == PH_N6_B) || (phase == PH_N6_C) || (phase == PH_N6_D);
  assign tile_width  = tile_wide ? 7'd3 : 7'd2;
  assign tile_height = tile_wide ? 7'd2 : 7'd3;

  always_comb begin
    case (phase)
      PH_N2: begin
        dec_step = 14'd2;
      end
      PH_ROW_FLAG, PH_COL_BITS: begin
        dec_step = {7'd0, width};
      end
      PH_N6_A, PH_N6_B, PH_N6_C, PH_N6_D: begin
        dec_step = {7'd0, tile_width};
      end
      default: begin
        dec_step = 14'd1;
      end
    endcase
  end

  assign dec_sum    = dec_addr + dec_step;
  assign anchor_sum = anchor + (tile_phase ? {5'd0, tile_step} : 14'd1);
  assign inner_less = inner - (tile_phase ? tile_width : 7'd1);
  assign outer_less = outer - (tile_phase ? tile_height : 7'd1);
  assign flags_less = flags_left - 14'd1;
  assign row_start  = (res_row ? {7'd0, width} : 14'd0) + {12'd0, res_cols};

  // decoder position, also the position of the differential pass
  always_ff @(posedge plane_gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= PH_DONE;
      dec_addr   <= '0;
      anchor     <= '0;
      flags_left <= '0;
      inner      <= '0;
      outer      <= '0;
      row_len    <= '0;
      diff_col0  <= 1'b0;
      diff_row0  <= 1'b0;
    end else if (plane_load) begin
      if (state == S_PLAN) begin
        dec_addr   <= '0;
        anchor     <= '0;
        flags_left <= mul_acc;
        outer      <= height;
        row_len    <= width;
        inner      <= tile_cols;
        if (mul_acc == 14'd0) begin
          phase <= PH_DONE;
        end else begin
          case (imode_q)
            IM_RAW: begin
              phase <= PH_RAW;
            end
            IM_NORM2, IM_DIFF2: begin
              flags_left <= {1'b0, mul_acc[13:1]};
              if (mul_acc[0]) begin
                phase <= PH_N2_FIRST;
              end else begin
                phase <= PH_N2;
              end
            end
            IM_NORM6, IM_DIFF6: begin
              outer <= height - {6'd0, res_row};
              if ((tile_cols == 7'd0) || (height == {6'd0, res_row})) begin
                if (res_cols != 2'd0) begin
                  phase <= PH_COL_FLAG;
                  outer <= {5'd0, res_cols};
                end else begin
                  phase    <= PH_ROW_FLAG;
                  outer    <= 7'd1;
                  dec_addr <= {12'd0, res_cols};
                  row_len  <= tile_cols;
                end
              end else begin
                phase    <= PH_N6_A;
                dec_addr <= row_start;
                anchor   <= row_start;
              end
            end
            IM_ROW: begin
              phase <= PH_ROW_FLAG;
            end
            IM_COL: begin
              phase <= PH_COL_FLAG;
              outer <= width;
            end
            default: begin
              phase <= PH_DONE;
            end
          endcase
        end
      end else if (state == S_DREAD) begin
        dec_addr   <= '0;
        flags_left <= mul_acc;
        inner      <= width;
        diff_col0  <= 1'b1;
        diff_row0  <= 1'b1;
      end else if (state == S_DIFF) begin
        dec_addr   <= dec_sum;
        flags_left <= flags_less;
        if (inner == 7'd1) begin
          inner     <= width;
          diff_col0 <= 1'b1;
          diff_row0 <= 1'b0;
        end else begin
          inner     <= inner_less;
          diff_col0 <= 1'b0;
        end
      end else if (step_fire) begin
        case (phase)
          PH_RAW, PH_N2: begin
            dec_addr   <= dec_sum;
            flags_left <= flags_less;
            if (flags_left == 14'd1) begin
              phase <= PH_DONE;
            end
          end
          PH_N2_FIRST: begin
            dec_addr <= dec_sum;
            if (flags_left == 14'd0) begin
              phase <= PH_DONE;
            end else begin
              phase <= PH_N2;
            end
          end
          PH_N6_A, PH_N6_B, PH_N6_C, PH_N6_D: begin
            if (tile_emit) begin
              phase <= PH_N6_A;
              if (inner == tile_width) begin
                anchor   <= anchor_sum;
                dec_addr <= anchor_sum;
                inner    <= tile_cols;
                outer    <= outer_less;
                if (outer == tile_height) begin
                  // tiles done, residual columns then the residual row
                  if (res_cols != 2'd0) begin
                    phase  <= PH_COL_FLAG;
                    outer  <= {5'd0, res_cols};
                    anchor <= '0;
                  end else if (res_row) begin
                    phase    <= PH_ROW_FLAG;
                    outer    <= 7'd1;
                    dec_addr <= '0;
                    row_len  <= tile_cols;
                  end else begin
                    phase <= PH_DONE;
                  end
                end
              end else begin
                dec_addr <= dec_sum;
                inner    <= inner_less;
              end
            end else if (phase == PH_N6_A) begin
              if (code4 == 4'd0) begin
                phase <= PH_N6_B;
              end else begin
                phase <= PH_N6_C;
              end
            end else begin
              phase <= PH_N6_D;
            end
          end
          // The residual row of a Norm-6 plane one or two macroblocks wide has no
          // columns. Its row-skip bit is read and then taken as 0.
          PH_ROW_FLAG: begin
            if (ahead[5] && (row_len != 7'd0)) begin
              inner <= row_len;
              phase <= PH_ROW_BITS;
            end else begin
              dec_addr <= dec_sum;
              outer    <= outer_less;
              if (outer == 7'd1) begin
                phase <= PH_DONE;
              end
            end
          end
          PH_ROW_BITS: begin
            dec_addr <= dec_sum;
            inner    <= inner_less;
            if (inner == 7'd1) begin
              outer <= outer_less;
              if (outer == 7'd1) begin
                phase <= PH_DONE;
              end else begin
                phase <= PH_ROW_FLAG;
              end
            end
          end
          PH_COL_FLAG, PH_COL_BITS: begin
            if ((phase == PH_COL_FLAG) && ahead[5]) begin
              inner    <= height;
              dec_addr <= anchor;
              phase    <= PH_COL_BITS;
            end else begin
              if (phase == PH_COL_BITS) begin
                dec_addr <= dec_sum;
                inner    <= inner_less;
              end
              if ((phase == PH_COL_FLAG) || (inner == 7'd1)) begin
                anchor <= anchor_sum;
                outer  <= outer_less;
                phase  <= PH_COL_FLAG;
                if (outer == 7'd1) begin
                  if (norm6_mode && res_row) begin
                    phase    <= PH_ROW_FLAG;
                    outer    <= 7'd1;
                    dec_addr <= {12'd0, res_cols};
                    row_len  <= tile_cols;
                  end else begin
                    phase <= PH_DONE;
                  end
                end
              end
            end
          end
          default: begin
            phase <= PH_DONE;
          end
        endcase
      end
    end
  end

  // pending group and emitter
  logic        emit_active;
  logic [13:0] emit_step;
  logic        emit_flag;

  assign emit_active = emit_count != 7'd0;
  assign emit_flag   = emit_bits[0] ^ (invert_q && !diff_mode);

  always_comb begin
    emit_step = 14'd1;
    case (emit_shape)
      SH_COL: begin
        emit_step = {7'd0, width};
      end
      SH_T32: begin
        if (emit_index == 3'd2) begin
          emit_step = {7'd0, width_m2};
        end
      end
      SH_T23: begin
        if (emit_index[0]) begin
          emit_step = {7'd0, width_m1};
        end
      end
      default: begin
        emit_step = 14'd1;
      end
    endcase
  end

  always_ff @(posedge plane_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_shape <= SH_ROW;
      pend_addr  <= '0;
      pend_bits  <= '0;
      pend_count <= '0;
      emit_shape <= SH_ROW;
      emit_addr  <= '0;
      emit_bits  <= '0;
      emit_count <= '0;
      emit_index <= '0;
    end else if (plane_load) begin
      if (state != S_DECODE) begin
        pend_valid <= 1'b0;
        emit_count <= '0;
      end else begin
        if (emit_active) begin
          emit_addr  <= emit_addr + emit_step;
          emit_bits  <= {1'b0, emit_bits[5:1]};
          emit_count <= emit_count - 7'd1;
          emit_index <= emit_index + 3'd1;
        end
        if (pend_valid && (emit_count <= 7'd1)) begin
          emit_shape <= pend_shape;
          emit_addr  <= pend_addr;
          emit_bits  <= pend_bits;
          emit_count <= pend_count;
          emit_index <= '0;
          pend_valid <= 1'b0;
        end
        if (step_fire && step_emit) begin
          pend_valid <= 1'b1;
          pend_shape <= group_shape;
          pend_addr  <= group_addr;
          pend_bits  <= group_bits;
          pend_count <= group_count;
        end
      end
    end
  end

  // flags into the write combiner
  logic        put_valid;
  logic [13:0] put_addr;
  logic        put_flag;
  logic        diff_flag;
  logic        flush;
  logic        put_same;
  logic        write_now;

  always_comb begin
    if (state == S_DIFF) begin
      put_valid = 1'b1;
      put_addr  = dec_addr;
      put_flag  = diff_flag;
    end else begin
      put_valid = (state == S_DECODE) && emit_active;
      put_addr  = emit_addr;
      put_flag  = emit_flag;
    end
  end

  assign flush     = (state == S_FLUSH) || (state == S_DFLUSH);
  assign put_same  = wr_valid && (put_addr[13:4] == {1'b0, wr_word});
  assign write_now = wr_valid && (flush || (put_valid && !put_same));

  always_ff @(posedge plane_gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_word  <= '0;
      wr_data  <= '0;
      wr_mask  <= '0;
    end else if (plane_load) begin
      if (flush || start) begin
        wr_valid <= 1'b0;
      end else if (put_valid) begin
        wr_valid <= 1'b1;
        if (put_same) begin
          wr_data[put_addr[3:0]] <= put_flag;
          wr_mask[put_addr[3:0]] <= 1'b1;
        end else begin
          wr_word <= put_addr[12:4];
          wr_data <= {15'd0, put_flag} << put_addr[3:0];
          wr_mask <= 16'd1 << put_addr[3:0];
        end
      end
    end
  end

  // differential pass
  logic        diff_read;
  logic        diff_in;
  logic        left_flag;
  logic        top_flag;
  logic        predict;
  logic [15:0] plane_rdata;

  assign plane_rdata = sram_rdata[plane_q];
  assign diff_in     = (dec_addr[3:0] == 4'd0) ? plane_rdata[0] : diff_bits[0];
  assign left_flag   = history[0];
  assign top_flag    = history[width_m1];

  // predict from the flags to the left and above (SMPTE 421M, section 8.7)
  always_comb begin
    if (diff_col0) begin
      predict = diff_row0 ? invert_q : top_flag;
    end else if (diff_row0) begin
      predict = left_flag;
    end else begin
      predict = (left_flag == top_flag) ? left_flag : invert_q;
    end
  end

  assign diff_flag = diff_in ^ predict;
  assign diff_read = (state == S_DREAD) || ((state == S_DIFF) && (dec_addr[3:0] == 4'd1));

  // shift the history in every cycle to save its load enables, only flags of the pass itself are ever read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[118:0], diff_flag};
    end
  end

  always_ff @(posedge plane_gclk or negedge rst_n) begin
    if (!rst_n) begin
      diff_bits  <= '0;
      wait_count <= '0;
    end else if (plane_load) begin
      if (state == S_DREAD) begin
        wait_count <= 2'd1;
      end else if (state == S_DWAIT) begin
        wait_count <= wait_count - 2'd1;
      end else if (state == S_DIFF) begin
        if (dec_addr[3:0] == 4'd0) begin
          diff_bits <= plane_rdata[15:1];
        end else begin
          diff_bits <= {1'b0, diff_bits[14:1]};
        end
      end
    end
  end

  // multiplier and tiling constants
  logic mul_run;

  assign mul_run = (state == S_SETUP) || (fstate == F_MUL);

  // Open the decoder gate for every load and clear of the registers on plane_gclk, here and in
  // u_bits. Between planes only the flag look-up's multiply opens it. The gate is open in reset
  // too, because a reset that is low from power-up has no falling edge in simulation.
  assign plane_load = start || take_word || flag_start || mul_run || buf_refill || flush
                   || (state == S_PLAN) || (state == S_DECODE)
                   || (state == S_DREAD) || (state == S_DWAIT) || (state == S_DIFF)
                   || pend_valid || emit_active;

  vdec_cg u_plane_cg (
    .clk     (clk),
    .enable  (plane_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (plane_gclk)
  );

  always_ff @(posedge plane_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mul_acc    <= '0;
      mul_step   <= '0;
      mul_y      <= '0;
      mul_count  <= '0;
      width_mod  <= '0;
      height_mod <= '0;
    end else if (plane_load) begin
      if (start || flag_start) begin
        mul_acc    <= start ? 14'd0 : {7'd0, flag_mbx};
        mul_step   <= {7'd0, width};
        mul_y      <= start ? height : flag_mby;
        mul_count  <= '0;
        width_mod  <= '0;
        height_mod <= '0;
      end else if (mul_run) begin
        if (mul_y[0]) begin
          mul_acc <= mul_acc + mul_step;
        end
        mul_step   <= {mul_step[12:0], 1'b0};
        mul_y      <= {1'b0, mul_y[6:1]};
        mul_count  <= mul_count + 3'd1;
        // bit i adds 1 for even i and 2 for odd i to the residue modulo 3
        if (mul_count != 3'd7) begin
          width_mod  <= mod3_add(width_mod, width[mul_count] ? {mul_count[0], !mul_count[0]} : 2'd0);
          height_mod <= mod3_add(height_mod, height[mul_count] ? {mul_count[0], !mul_count[0]} : 2'd0);
        end
      end
    end
  end

  // choose 2x3 tiles when the height is a multiple of 3 and the width is not (SMPTE 421M, section 8.7)
  logic       wide_next;
  logic [1:0] res_cols_next;
  logic       res_row_next;

  assign wide_next     = !((height_mod == 2'd0) && (width_mod != 2'd0));
  assign res_cols_next = wide_next ? width_mod : {1'b0, width[0]};
  assign res_row_next  = wide_next && height[0];

  always_ff @(posedge plane_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tile_wide <= 1'b1;
      res_cols  <= '0;
      res_row   <= 1'b0;
      tile_cols <= '0;
      tile_step <= '0;
      width_m1  <= '0;
      width_m2  <= '0;
    end else if (plane_load) begin
      if ((state == S_SETUP) && (mul_count == 3'd7)) begin
        tile_wide <= wide_next;
        res_cols  <= res_cols_next;
        res_row   <= res_row_next;
        tile_cols <= width - {5'd0, res_cols_next};
        tile_step <= wide_next ? {1'b0, width, 1'b0} : ({2'd0, width} + {1'b0, width, 1'b0});
        width_m1  <= width - 7'd1;
        width_m2  <= width - 7'd2;
      end
    end
  end

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      err_q <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (start) begin
            if ((bp_data[59:58] == 2'd3) || (bp_data[57:55] == 3'd7)) begin
              err_q <= 1'b1;
              state <= S_DRAIN;
            end else begin
              state <= S_SETUP;
            end
          end
        end
        S_SETUP: begin
          if (mul_count == 3'd7) begin
            state <= S_PLAN;
          end
        end
        S_PLAN: begin
          state <= S_DECODE;
        end
        S_DECODE: begin
          if (step_fail) begin
            err_q <= 1'b1;
            state <= S_DRAIN;
          end else if ((phase == PH_DONE) && !pend_valid && !emit_active) begin
            state <= S_FLUSH;
          end
        end
        S_FLUSH: begin
          if (diff_mode && (mul_acc != 14'd0)) begin
            state <= S_DREAD;
          end else begin
            state <= S_DRAIN;
          end
        end
        S_DREAD: begin
          state <= S_DWAIT;
        end
        S_DWAIT: begin
          if (wait_count == 2'd0) begin
            state <= S_DIFF;
          end
        end
        S_DIFF: begin
          if (flags_left == 14'd1) begin
            state <= S_DFLUSH;
          end
        end
        S_DFLUSH: begin
          state <= S_DRAIN;
        end
        default: begin
          if ((words_left == 9'd0) || ((words_left == 9'd1) && take_word)) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // packet header and counts
  always_ff @(posedge plane_gclk or negedge rst_n) begin
    if (!rst_n) begin
      plane_q    <= '0;
      imode_q    <= '0;
      invert_q   <= 1'b0;
      bits_left  <= '0;
      words_left <= '0;
    end else if (plane_load) begin
      if (take_word) begin
        words_left <= words_left - 9'd1;
      end
      if (step_fire) begin
        bits_left <= bits_left - {11'd0, step_take};
      end
      if (start) begin
        plane_q    <= bp_data[59:58];
        imode_q    <= bp_data[57:55];
        invert_q   <= bp_data[54];
        bits_left  <= bp_data[53:40];
        words_left <= {1'b0, bp_data[53:46]} + {8'd0, (bp_data[45:40] != 6'd0)};
      end
    end
  end

  // flag lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fstate    <= F_IDLE;
      flag_wait <= '0;
      flag_ack  <= 1'b0;
      flag_bits <= '0;
    end else begin
      flag_ack <= 1'b0;
      case (fstate)
        F_IDLE: begin
          if (flag_start) begin
            fstate <= F_MUL;
          end
        end
        F_MUL: begin
          if (mul_count == 3'd6) begin
            fstate <= F_READ;
          end
        end
        F_READ: begin
          fstate    <= F_WAIT;
          flag_wait <= 2'd2;
        end
        default: begin
          flag_wait <= flag_wait - 2'd1;
          if (flag_wait == 2'd0) begin
            fstate    <= F_IDLE;
            flag_ack  <= 1'b1;
            flag_bits <= {sram_rdata[2][mul_acc[3:0]], sram_rdata[1][mul_acc[3:0]], sram_rdata[0][mul_acc[3:0]]} & pic.plane_present;
          end
        end
      endcase
    end
  end

  // SRAM ports
  logic       flag_read;
  logic [8:0] read_word;

  assign flag_read = (fstate == F_READ);
  assign read_word = (state == S_DREAD) ? 9'd0 : (dec_addr[12:4] + 9'd1);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      sram_req[k]   = flag_read || ((plane_q == k[1:0]) && (write_now || diff_read));
      sram_we[k]    = !flag_read && (plane_q == k[1:0]) && write_now;
      sram_wdata[k] = wr_data;
      sram_bmask[k] = wr_mask;
      if (flag_read) begin
        sram_addr[k] = mul_acc[12:4];
      end else if (diff_read) begin
        sram_addr[k] = read_word;
      end else begin
        sram_addr[k] = wr_word;
      end
    end
  end

  assign bp_idle = (state == S_IDLE);
  assign bp_err  = err_q;

endmodule
