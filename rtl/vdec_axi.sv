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

  // load the AR register

  assign reqf_ready = (~m_axi_arvalid | m_axi_arready) & core_rst_n & (pending != 7'h7f);
  assign ar_load    = reqf_valid & reqf_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      m_axi_araddr  <= '0;
      m_axi_arlen   <= '0;
    end else if (ar_load) begin
      m_axi_arvalid <= 1'b1;
      m_axi_araddr  <= reqf_data[39:8];
      m_axi_arlen   <= reqf_data[7:0];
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

  assign finish = drain & beat[130];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      drop    <= '0;
    end else begin
      pending <= pending + {6'd0, ar_load} - {6'd0, finish};
      if (!core_rst_n) begin
        drop <= pending - {6'd0, finish};
      end else if (finish && drop != 7'd0) begin
        drop <= drop - 1'b1;
      end
    end
  end

endmodule
