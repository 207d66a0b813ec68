// bitplane payload bit buffer
module vdec_bpd_bits (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        load,
  input  logic [63:0] word,
  input  logic [2:0]  take,
  output logic [5:0]  ahead,
  output logic [6:0]  count
);

  // first unread bit in bit 69, unused bits below the count are 0
  logic [69:0] bits_q;
  logic [6:0]  count_q;

  logic [69:0] placed;
  logic [69:0] merged;
  logic [69:0] shifted;

  // place a new word right behind the bits still held, at most six
  always_comb begin
    placed = {word, 6'd0};
    if (count_q[0]) begin
      placed = {1'b0, placed[69:1]};
    end
    if (count_q[1]) begin
      placed = {2'b0, placed[69:2]};
    end
    if (count_q[2]) begin
      placed = {4'b0, placed[69:4]};
    end
  end

  assign merged = load ? (bits_q | placed) : bits_q;

  // drop the consumed bits
  always_comb begin
    shifted = merged;
    if (take[0]) begin
      shifted = {shifted[68:0], 1'b0};
    end
    if (take[1]) begin
      shifted = {shifted[67:0], 2'b0};
    end
    if (take[2]) begin
      shifted = {shifted[65:0], 4'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits_q  <= '0;
      count_q <= '0;
    end else if (clear) begin
      bits_q  <= '0;
      count_q <= '0;
    end else begin
      bits_q  <= shifted;
      count_q <= count_q + (load ? 7'd64 : 7'd0) - {4'd0, take};
    end
  end

  assign ahead = bits_q[69:64];
  assign count = count_q;

endmodule
