// Interpolator block setup
module vdec_mc_setup (
  input  logic [2:0]      blk,
  input  logic            dir,
  input  logic [5:0]      intra,
  input  logic            fourmv,
  input  logic            bidir,
  input  logic            backward,
  input  logic            failed,
  input  logic            luma_bilinear,
  input  logic [3:0][3:0] lfrac,
  input  logic [1:0][3:0] cfrac,
  output logic            cst,
  output logic            cval,
  output logic            two,
  output logic            bil,
  output logic [1:0]      hmode,
  output logic [1:0]      vmode,
  output logic            win,
  output logic [4:0]      row0,
  output logic            word0,
  output logic [2:0]      offset,
  output logic [3:0]      last_row,
  output logic [3:0]      warm
);

  logic       sel;
  logic [3:0] frac;
  logic [3:0] start;

  assign sel = bidir ? dir : backward;
  assign cst = failed | intra[blk];
  assign cval = ~intra[blk];
  assign two = bidir & ~cst;

  // place the block in its window
  always_comb begin
    if (blk[2]) begin
      frac = fourmv ? cfrac[0] : cfrac[sel];
      bil = 1'b1;
      win = fourmv | sel;
      row0 = 5'd19;
      start = blk[0] ? 4'd12 : 4'd0;
    end else begin
      frac = fourmv ? lfrac[blk[1:0]] : lfrac[sel];
      bil = luma_bilinear;
      win = fourmv ? blk[1] : sel;
      row0 = (fourmv ? 5'd0 : {1'b0, blk[1], 3'd0}) + 5'(luma_bilinear);
      start = (blk[0] ? (fourmv ? 4'd12 : 4'd8) : 4'd0) + 4'(luma_bilinear);
    end
  end

  assign hmode = frac[3:2];
  assign vmode = frac[1:0];
  assign word0 = start[3];
  assign offset = start[2:0];

  // count the rows read and the rows before the first output
  always_comb begin
    if (cst) begin
      last_row = 4'd7;
      warm = 4'd0;
    end else if (bil) begin
      last_row = 4'd8;
      warm = 4'd1;
    end else begin
      last_row = 4'd10;
      warm = 4'd3;
    end
  end

endmodule
