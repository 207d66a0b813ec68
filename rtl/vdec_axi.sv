// AXI read master
module vdec_axi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         reqf_valid,
  output logic         reqf_ready,
  input  logic [39:0]  reqf_data,
  output logic         rdf_valid,
  input  logic         rdf_ready,
  output logic [130:0] rdf_data,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  logic [6:0] pending;
  logic [6:0] drop;
  logic       ar_load;
  logic       finish;

  // Take each request into a staging register first, so that m_axi_arready
  // never reaches the FIFO pointers.
  logic        next_valid;
  logic [39:0] next_data;

  assign reqf_ready = !next_valid && core_rst_n && (pending != 7'h7f);
  assign ar_load    = next_valid && (!m_axi_arvalid || m_axi_arready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (!core_rst_n) begin
      next_valid <= 1'b0;
    end else if (reqf_valid && reqf_ready) begin
      next_valid <= 1'b1;
    end else if (ar_load) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reqf_ready) begin
      next_data <= reqf_data;
    end
  end

  // load the AR register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      m_axi_araddr  <= '0;
      m_axi_arlen   <= '0;
    end else if (ar_load && core_rst_n) begin
      m_axi_arvalid <= 1'b1;
      m_axi_araddr  <= next_data[39:8];
      m_axi_arlen   <= next_data[7:0];
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  // capture read beats with a skid entry

  logic         beat_valid;
  logic [130:0] beat;
  logic         skid_valid;
  logic [130:0] skid;
  logic         accept;
  logic         discard;
  logic         drain;
  logic         beat_free;
  logic         skid_valid_next;

  assign accept    = m_axi_rvalid & m_axi_rready;
  assign discard   = ~core_rst_n | (drop != 7'd0);
  assign drain     = beat_valid & (discard | rdf_ready);
  assign beat_free = ~beat_valid | drain;

  assign rdf_valid = beat_valid & ~discard;
  assign rdf_data  = beat;

  always_comb begin
    skid_valid_next = skid_valid;
    if (beat_free) begin
      skid_valid_next = skid_valid & accept;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      skid_valid   <= 1'b0;
      m_axi_rready <= 1'b0;
    end else begin
      if (beat_free) begin
        beat_valid <= skid_valid | accept;
      end
      skid_valid   <= skid_valid_next;
      m_axi_rready <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_free) begin
      if (skid_valid) begin
        beat <= skid;
      end else if (accept) begin
        beat <= {m_axi_rlast, m_axi_rresp, m_axi_rdata};
      end
    end
    if (accept & (skid_valid | ~beat_free)) begin
      skid <= {m_axi_rlast, m_axi_rresp, m_axi_rdata};
    end
  end

  // count pending bursts and those to drop after a core reset
  logic       issued;
  logic [6:0] pending_next;

  assign finish       = drain & beat[130];
  assign pending_next = pending + {6'd0, issued} - {6'd0, finish};

  // Count an AR load one cycle late, to keep m_axi_arready off the counter adder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued  <= 1'b0;
      pending <= '0;
      drop    <= '0;
    end else begin
      issued  <= ar_load && core_rst_n;
      pending <= pending_next;
      if (!core_rst_n) begin
        drop <= pending_next;
      end else if (finish && drop != 7'd0) begin
        drop <= drop - 1'b1;
      end
    end
  end

endmodule
