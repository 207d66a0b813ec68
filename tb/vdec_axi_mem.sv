`timescale 1ns/1ps
// AXI4 read memory model
module vdec_axi_mem (
  input  logic         clk,
  input  logic         rst_n,

  // knobs from the testbench
  input  int           latency_min,
  input  int           latency_max,
  input  int           ar_gap_pct,
  input  int           r_gap_pct,
  input  logic         hold_data,
  input  logic         error_window,

  // AXI4 read slave
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  // statistics
  output int           outstanding,
  output int           ar_count,
  output int           slverr_count,
  output longint       cycle,
  output longint       last_ar_cycle
);

  typedef struct packed {
    logic [31:0] addr;
    logic [8:0]  beats;
    logic [63:0] due;
    logic        slverr;
  } burst_t;

  burst_t queue[$];
  int     beat;

  // reference memory contents
  function automatic logic [7:0] mem_byte(input logic [31:0] address);
    logic [31:0] product;
    product = address * 32'h9E3779B1;
    return product[31:24];
  endfunction

  function automatic logic [127:0] mem_beat(input logic [31:0] address);
    logic [127:0] data;
    for (int k = 0; k < 16; k++) begin
      data[8*k +: 8] = mem_byte(address + k);
    end
    return data;
  endfunction

  function automatic bit chance(input int pct);
    return $urandom_range(99) < pct;
  endfunction

  // A fabric reset drops every burst still outstanding, as the interconnect
  // behind the block is reset along with it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue.delete();
      beat = 0;
      outstanding = 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rresp <= 2'b00;
    end else begin
      burst_t burst;
      cycle = cycle + 1;

      // take a request
      if (arvalid && arready) begin
        burst.addr = araddr;
        burst.beats = 9'(arlen) + 9'd1;
        burst.due = 64'(cycle) + 64'($urandom_range(latency_max, latency_min));
        burst.slverr = error_window;
        queue.push_back(burst);
        ar_count = ar_count + 1;
        last_ar_cycle = cycle;
        if (error_window) begin
          slverr_count = slverr_count + 1;
        end
      end
      arready <= !chance(ar_gap_pct);

      // retire a beat
      if (rvalid && rready) begin
        beat = beat + 1;
        if (beat == int'(queue[0].beats)) begin
          void'(queue.pop_front());
          beat = 0;
        end
      end

      // offer the next beat in request order
      if (!rvalid || rready) begin
        if (!hold_data && queue.size() > 0 && 64'(cycle) + 64'd1 >= queue[0].due && !chance(r_gap_pct)) begin
          rvalid <= 1'b1;
          rdata <= mem_beat(queue[0].addr + 32'(16 * beat));
          rresp <= queue[0].slverr ? 2'b10 : 2'b00;
          rlast <= (beat == int'(queue[0].beats) - 1);
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end

      outstanding = queue.size();
    end
  end

  initial begin
    cycle = 0;
    ar_count = 0;
    slverr_count = 0;
    last_ar_cycle = 0;
    outstanding = 0;
  end

endmodule
