// window part sequencer
module vdec_ref_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  input  logic       start,
  input  logic       fourmv,
  input  logic [1:0] dir,
  input  logic [5:0] intra,
  input  logic       ready,
  output logic       valid,
  output logic       done,
  output logic       chroma,
  output logic [4:0] row,
  output logic       win,
  output logic       part,
  output logic       last_part,
  output logic       last,
  output logic [4:0] vector
);

  logic [3:0] luma_en;
  logic [3:0] chroma_en;
  logic [3:0] en;
  logic [4:0] row_end;
  logic [1:0] sub;
  logic [3:0] above;
  logic [3:0] later;
  logic       row_last;
  logic       phase_last;
  logic       plan_fourmv;
  logic [1:0] plan_dir;
  logic [5:0] plan_intra;
  logic       chroma_next;
  logic [4:0] row_next;
  logic [1:0] sub_next;
  logic       fourmv_next;

  // enable one step for each window and part
  always_comb begin
    if (plan_fourmv) begin
      luma_en   = ~plan_intra[3:0];
      chroma_en = {~plan_intra[5], ~plan_intra[4], 2'b00};
    end else begin
      luma_en   = {1'b0, plan_dir[1], 1'b0, plan_dir[0]};
      chroma_en = {plan_dir[1], plan_dir[1], plan_dir[0], plan_dir[0]};
    end
  end

  assign en      = chroma ? chroma_en : luma_en;
  assign row_end = chroma ? 5'd8 : (plan_fourmv ? 5'd10 : 5'd18);
  assign win     = sub[1];
  assign part    = sub[0];

  // find the enabled steps left in the row
  always_comb begin
    case (sub)
      2'd0:    above = 4'b1110;
      2'd1:    above = 4'b1100;
      2'd2:    above = 4'b1000;
      default: above = 4'b0000;
    endcase
  end

  assign later      = en & above;
  assign last_part  = (sub[0] == 1'b1) || !en[{sub[1], 1'b1}];
  assign row_last   = (later == 4'd0);
  assign phase_last = row_last && (row == row_end);
  assign last       = phase_last && (chroma || chroma_en == 4'd0);

  function automatic logic [1:0] first_step(input logic [3:0] mask);
    if (mask[0]) begin
      return 2'd0;
    end else if (mask[1]) begin
      return 2'd1;
    end else if (mask[2]) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  // step to the next enabled part
  always_comb begin
    chroma_next = chroma;
    row_next    = row;
    sub_next    = sub;
    fourmv_next = plan_fourmv;
    if (start) begin
      fourmv_next = fourmv;
      chroma_next = 1'b0;
      row_next    = '0;
      // start in chroma when every luma block is intra
      if (fourmv && intra[3:0] == 4'hf) begin
        chroma_next = 1'b1;
        sub_next    = first_step({~intra[5], ~intra[4], 2'b00});
      end else if (fourmv) begin
        sub_next = first_step(~intra[3:0]);
      end else begin
        sub_next = first_step({1'b0, dir[1], 1'b0, dir[0]});
      end
    end else if (valid && ready && !last) begin
      if (!row_last) begin
        sub_next = first_step(later);
      end else if (!phase_last) begin
        row_next = row + 1'b1;
        sub_next = first_step(en);
      end else begin
        chroma_next = 1'b1;
        row_next    = '0;
        sub_next    = first_step(chroma_en);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid       <= 1'b0;
      chroma      <= 1'b0;
      row         <= '0;
      sub         <= '0;
      plan_fourmv <= 1'b0;
      plan_dir    <= '0;
      plan_intra  <= '0;
      vector      <= 5'b00001;
    end else if (flush) begin
      valid <= 1'b0;
    end else begin
      chroma      <= chroma_next;
      row         <= row_next;
      sub         <= sub_next;
      plan_fourmv <= fourmv_next;
      // Register the vector of the next part one-hot, so that its 32-bit mux has an early select.
      // Luma takes vector {win, part} in fourmv and vector win in 1MV, chroma takes vector 3
      // for backward 1MV and vector 4 otherwise.
      if (chroma_next) begin
        vector <= (!fourmv_next && sub_next[1]) ? 5'b01000 : 5'b10000;
      end else if (fourmv_next) begin
        vector <= 5'(1 << sub_next);
      end else begin
        vector <= sub_next[1] ? 5'b00010 : 5'b00001;
      end
      if (start) begin
        plan_dir   <= dir;
        plan_intra <= intra;
        valid      <= 1'b1;
      end else if (valid && ready && last) begin
        valid <= 1'b0;
      end
    end
  end

  assign done = valid && ready && last;

endmodule
