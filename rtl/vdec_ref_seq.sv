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
  output logic       last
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid       <= 1'b0;
      chroma      <= 1'b0;
      row         <= '0;
      sub         <= '0;
      plan_fourmv <= 1'b0;
      plan_dir    <= '0;
      plan_intra  <= '0;
    end else if (flush) begin
      valid <= 1'b0;
    end else if (start) begin
      plan_fourmv <= fourmv;
      plan_dir    <= dir;
      plan_intra  <= intra;
      valid       <= 1'b1;
      chroma      <= 1'b0;
      row         <= '0;
      // start in chroma when every luma block is intra
      if (fourmv && intra[3:0] == 4'hf) begin
        chroma <= 1'b1;
        sub    <= first_step({~intra[5], ~intra[4], 2'b00});
      end else if (fourmv) begin
        sub <= first_step(~intra[3:0]);
      end else begin
        sub <= first_step({1'b0, dir[1], 1'b0, dir[0]});
      end
    end else if (valid && ready) begin
      if (last) begin
        valid <= 1'b0;
      end else if (!row_last) begin
        sub <= first_step(later);
      end else if (!phase_last) begin
        row <= row + 1'b1;
        sub <= first_step(en);
      end else begin
        chroma <= 1'b1;
        row    <= '0;
        sub    <= first_step(chroma_en);
      end
    end
  end

  assign done = valid && ready && last;

endmodule
