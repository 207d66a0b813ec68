// reference fetch, core side
module vdec_ref
  import vdec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             fab_rst_n,
  input  pic_t             pic,
  input  logic             hdr_valid,
  output logic             hdr_ready,
  input  hdr_t             hdr,
  output logic             reqf_valid,
  input  logic             reqf_ready,
  output logic [39:0]      reqf_data,
  input  logic             rdf_valid,
  output logic             rdf_ready,
  input  logic [130:0]     rdf_data,
  output logic             mb_valid,
  input  logic             mb_ready,
  output mb_t              mb,
  input  logic             rel_valid,
  input  logic [2:0]       rel_slot,
  input  logic [1:0]       mc_win_req,
  input  logic [1:0][8:0]  mc_win_addr,
  output logic [1:0]       win_req,
  output logic [1:0]       win_we,
  output logic [1:0][8:0]  win_addr,
  output logic [1:0][63:0] win_wdata,
  output logic             err_set
);

  // Allow 48 bursts in flight, enough for one beat a cycle at 128 fabric cycles of latency.
  localparam logic [5:0] MAX_BURSTS = 6'd48;

  localparam logic [2:0] S_FREE   = 3'd0;
  localparam logic [2:0] S_WAIT   = 3'd1;
  localparam logic [2:0] S_FETCH  = 3'd2;
  localparam logic [2:0] S_FILLED = 3'd3;
  localparam logic [2:0] S_DONE   = 3'd4;
  localparam logic [2:0] S_OUT    = 3'd5;

  // Keep lmv[3] and cmv[1] in one field, because a header never carries both.
  typedef struct packed {
    logic [6:0]       mbx;
    logic [6:0]       mby;
    logic [5:0]       intra;
    logic             fourmv;
    logic [1:0]       dir;
    logic [5:0]       smooth;
    logic [5:0]       cbp;
    logic [11:0]      ttype;
    logic [4:0][31:0] vec;
  } entry_t;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'd5) ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic signed [15:0] clamp_plane(input logic signed [15:0] v,
                                                     input logic [10:0] size);
    if (v < 0) begin
      return 16'sd0;
    end
    if (v >= $signed({5'd0, size})) begin
      return $signed({5'd0, size}) - 16'sd1;
    end
    return v;
  endfunction

  // Follow the fabric reset in registers, one copy for each side. Each block carries keep,
  // so that synthesis does not merge the copies.
  logic fab_down_slot;
  logic fab_down_req;
  logic fab_down_beat;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_down_slot <= 1'b1;
    end else begin
      fab_down_slot <= !fab_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_down_req <= 1'b1;
    end else begin
      fab_down_req <= !fab_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_down_beat <= 1'b1;
    end else begin
      fab_down_beat <= !fab_rst_n;
    end
  end

  // track the slot ring

  logic [2:0] state [6];
  logic [5:0] failed;
  logic [2:0] alloc_ptr;
  logic [2:0] req_ptr;
  logic [2:0] beat_ptr;
  logic [2:0] out_ptr;
  logic [2:0] ahead;
  // packed, so that each slot maps to flip-flops on its own clock
  entry_t [5:0] store;

  logic       accept;
  logic       req_start;
  logic       req_none;
  logic       beat_start;
  logic       beat_skip;
  logic       out_load;
  logic       filled_set;
  logic [2:0] filled_slot;

  assign hdr_ready = (state[alloc_ptr] == S_FREE);
  assign accept    = hdr_valid & hdr_ready;

  entry_t hdr_entry;

  assign hdr_entry = {hdr.mbx, hdr.mby, hdr.intra, hdr.fourmv, hdr.dir, hdr.smooth, hdr.cbp, hdr.ttype,
                      hdr.cmv[0], hdr.fourmv ? hdr.lmv[3] : hdr.cmv[1], hdr.lmv[2], hdr.lmv[1], hdr.lmv[0]};

  // store headers, one gated clock per slot
  for (genvar n = 0; n < 6; n++) begin : g_store
    logic load;
    logic gclk;

    assign load = accept && (alloc_ptr == 3'(n));

    vdec_cg u_cg (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (load) begin
        store[n] <= hdr_entry;
      end
    end
  end

  // Grant the header store port a cycle before its data is used, so that the select
  // of the 207-bit mux comes from flip-flops.
  localparam logic [1:0] OWN_NONE = 2'd0;
  localparam logic [1:0] OWN_BEAT = 2'd1;
  localparam logic [1:0] OWN_REQ  = 2'd2;
  localparam logic [1:0] OWN_OUT  = 2'd3;

  logic       port_beat;
  logic       port_req;
  logic       port_out;
  logic       port_free;
  logic       grant_beat;
  logic       grant_req;
  logic       grant_out;
  logic [2:0] grant_slot;
  logic [1:0] port_owner;
  entry_t     port;

  localparam int ENTRY_BITS  = $bits(entry_t);
  localparam int PORT_COPIES = 4;
  localparam int PORT_GROUP  = (ENTRY_BITS + PORT_COPIES - 1) / PORT_COPIES;
  // fourmv sits below mbx, mby and intra (20 bits) in an entry
  localparam int FOURMV_BIT  = ENTRY_BITS - 21;

  logic [PORT_COPIES-1:0][5:0] port_select;
  logic [ENTRY_BITS-1:0]       port_bits;
  logic                        port_fourmv;
  logic                        grant_fourmv;
  logic [ENTRY_BITS-1:0]       store_bits [6];
  logic [5:0]                  store_fourmv;

  for (genvar i = 0; i < 6; i++) begin : g_store_bits
    assign store_bits[i]   = store[i];
    assign store_fourmv[i] = store_bits[i][FOURMV_BIT];
  end

  assign port_free  = (port_owner == OWN_NONE);
  assign grant_beat = port_free && port_beat;
  assign grant_req  = port_free && port_req && !port_beat;
  assign grant_out  = port_free && port_out && !port_beat && !port_req;
  assign grant_slot = grant_beat ? beat_ptr : (grant_req ? req_ptr : out_ptr);

  // pick fourmv of the granted slot, which decides the vector fields of mb
  always_comb begin
    grant_fourmv = 1'b0;
    for (int i = 0; i < 6; i++) begin
      if (grant_slot == 3'(i)) begin
        grant_fourmv = store_fourmv[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_owner  <= OWN_NONE;
      port_fourmv <= 1'b0;
    end else begin
      port_fourmv <= grant_fourmv;
      if (grant_beat) begin
        port_owner <= OWN_BEAT;
      end else if (grant_req) begin
        port_owner <= OWN_REQ;
      end else if (grant_out) begin
        port_owner <= OWN_OUT;
      end else begin
        port_owner <= OWN_NONE;
      end
    end
  end

  // Keep four copies of the slot select, each driving a quarter of the mux.
  for (genvar c = 0; c < PORT_COPIES; c++) begin : g_port_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_select[c] <= '0;
      end else begin
        for (int i = 0; i < 6; i++) begin
          port_select[c][i] <= (grant_slot == 3'(i));
        end
      end
    end
  end

  for (genvar c = 0; c < PORT_COPIES; c++) begin : g_port_mux
    localparam int LOW   = c * PORT_GROUP;
    localparam int WIDTH = (LOW + PORT_GROUP > ENTRY_BITS) ? ENTRY_BITS - LOW : PORT_GROUP;

    logic [WIDTH-1:0] group;

    always_comb begin
      group = '0;
      for (int i = 0; i < 6; i++) begin
        group = group | ({WIDTH{port_select[c][i]}} & store_bits[i][LOW+:WIDTH]);
      end
    end

    assign port_bits[LOW+:WIDTH] = group;
  end

  assign port = entry_t'(port_bits);

  // step the slot states
  for (genvar s = 0; s < 6; s++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[s]  <= S_FREE;
        failed[s] <= 1'b0;
      end else if (accept && alloc_ptr == s) begin
        state[s]  <= S_WAIT;
        failed[s] <= 1'b0;
      end else if (req_start && req_ptr == s) begin
        state[s] <= req_none ? S_DONE : S_FETCH;
      end else if (fab_down_slot && state[s] == S_FETCH) begin
        state[s]  <= S_DONE;
        failed[s] <= 1'b1;
      end else if (filled_set && filled_slot == s) begin
        state[s] <= S_FILLED;
      end else if (out_load && out_ptr == s) begin
        state[s] <= S_OUT;
      end else if (rel_valid && rel_slot == s && state[s] == S_OUT) begin
        state[s] <= S_FREE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      req_ptr   <= '0;
      beat_ptr  <= '0;
      out_ptr   <= '0;
      ahead     <= '0;
    end else begin
      if (accept) begin
        alloc_ptr <= next_slot(alloc_ptr);
      end
      if (req_start) begin
        req_ptr <= next_slot(req_ptr);
      end
      if (beat_start || beat_skip) begin
        beat_ptr <= next_slot(beat_ptr);
      end
      if (out_load) begin
        out_ptr <= next_slot(out_ptr);
      end
      ahead <= ahead + {2'd0, req_start} - {2'd0, beat_start | beat_skip};
    end
  end

  // start macroblocks on the request side

  logic             req_loaded;
  logic             req_load;
  logic             req_run;
  logic [6:0]       rq_mbx;
  logic [6:0]       rq_mby;
  logic             rq_fourmv;
  logic [1:0]       rq_dir;
  logic [5:0]       rq_intra;
  logic [4:0][31:0] rq_vec;
  logic             rs_start;
  logic             rs_valid;
  logic             rs_done;
  logic             rs_chroma;
  logic [4:0]       rs_row;
  logic             rs_win;
  logic             rs_part;
  logic [4:0]       rs_vector;
  logic             q_adv;

  assign port_req  = !req_loaded && !req_run && (state[req_ptr] == S_WAIT);
  assign req_load  = (port_owner == OWN_REQ);
  assign req_none  = (rq_dir == DIR_NONE);
  assign req_start = req_loaded && (req_none || !fab_down_req);
  assign rs_start  = req_start && !req_none;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_loaded <= 1'b0;
      req_run    <= 1'b0;
    end else begin
      if (req_load) begin
        req_loaded <= 1'b1;
      end else if (req_start) begin
        req_loaded <= 1'b0;
      end
      if (rs_start) begin
        req_run <= 1'b1;
      end else if (fab_down_req || rs_done) begin
        req_run <= 1'b0;
      end
    end
  end

  logic req_gclk;

  vdec_cg u_req_cg (
    .clk     (clk),
    .enable  (req_load),
    .scan_en (scan_en),
    .gclk    (req_gclk)
  );

  always_ff @(posedge req_gclk) begin
    if (req_load) begin
      rq_mbx    <= port.mbx;
      rq_mby    <= port.mby;
      rq_fourmv <= port.fourmv;
      rq_dir    <= port.dir;
      rq_intra  <= port.intra;
      rq_vec    <= port.vec;
    end
  end

  vdec_ref_seq u_req_seq (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (fab_down_req),
    .start     (rs_start),
    .fourmv    (rq_fourmv),
    .dir       (rq_dir),
    .intra     (rq_intra),
    .ready     (q_adv),
    .valid     (rs_valid),
    .done      (rs_done),
    .chroma    (rs_chroma),
    .row       (rs_row),
    .win       (rs_win),
    .part      (rs_part),
    .last_part (),
    .last      (),
    .vector    (rs_vector)
  );

  // select the vector and the origin of the part
  logic               q0_valid;
  logic signed [15:0] q0_ox;
  logic signed [15:0] q0_oy;
  logic signed [15:0] q0_far;
  logic signed [15:0] q0_vx;
  logic signed [15:0] q0_vy;
  logic               q0_chroma;
  logic               q0_part;
  logic               q0_dir;
  logic [31:0]        rs_vec;
  logic signed [15:0] rs_ox;
  logic signed [15:0] rs_oy;
  logic signed [15:0] rs_far;
  logic               q_gclk;

  always_comb begin
    rs_vec = '0;
    for (int k = 0; k < 5; k++) begin
      rs_vec = rs_vec | ({32{rs_vector[k]}} & rq_vec[k]);
    end
  end

  always_comb begin
    if (rs_chroma) begin
      rs_ox  = $signed({6'd0, rq_mbx, 3'd0});
      rs_oy  = $signed({6'd0, rq_mby, 3'd0});
      rs_far = rs_ox + 16'sd8;
    end else begin
      rs_ox  = $signed({5'd0, rq_mbx, 4'd0}) + ((rq_fourmv && rs_part) ? 16'sd7 : -16'sd1);
      rs_oy  = $signed({5'd0, rq_mby, 4'd0}) + ((rq_fourmv && rs_win) ? 16'sd7 : -16'sd1);
      rs_far = rs_ox + (rq_fourmv ? 16'sd10 : 16'sd18);
    end
  end

  vdec_cg u_q_cg (
    .clk     (clk),
    .enable  (q_adv),
    .scan_en (scan_en),
    .gclk    (q_gclk)
  );

  always_ff @(posedge q_gclk) begin
    if (q_adv) begin
      q0_ox     <= rs_ox;
      q0_oy     <= rs_oy + $signed({11'd0, rs_row});
      q0_far    <= rs_far;
      q0_vx     <= $signed(rs_vec[31:16]) >>> 2;
      q0_vy     <= $signed(rs_vec[15:0]) >>> 2;
      q0_chroma <= rs_chroma;
      q0_part   <= rs_part;
      q0_dir    <= rq_fourmv ? 1'b0 : rs_win;
    end
  end

  // add the vector to the origin
  logic               q1_valid;
  logic signed [15:0] q1_x0;
  logic signed [15:0] q1_x1;
  logic signed [15:0] q1_y;
  logic               q1_chroma;
  logic               q1_part;
  logic               q1_dir;
  logic [10:0]        q1_plane_w;
  logic [10:0]        q1_plane_h;

  always_ff @(posedge q_gclk) begin
    if (q_adv) begin
      q1_x0      <= q0_ox + q0_vx;
      q1_x1      <= q0_far + q0_vx;
      q1_y       <= q0_oy + q0_vy;
      q1_plane_w <= q0_chroma ? 11'((pic.width + 11'd1) >> 1) : pic.width;
      q1_plane_h <= q0_chroma ? 11'((pic.height + 11'd1) >> 1) : pic.height;
      q1_chroma  <= q0_chroma;
      q1_part    <= q0_part;
      q1_dir     <= q0_dir;
    end
  end

  // clamp to the plane and pick its base and pitch
  logic               q2_valid;
  logic [6:0]         q2_col0;
  logic [6:0]         q2_col1;
  logic [10:0]        q2_line;
  logic [8:0]         q2_stride;
  logic [27:0]        q2_base;
  logic signed [15:0] q1_xa;
  logic signed [15:0] q1_xb;
  logic signed [15:0] q1_yc;
  logic [31:0]        q1_base;

  assign q1_xa = clamp_plane(q1_x0, q1_plane_w);
  assign q1_xb = clamp_plane(q1_x1, q1_plane_w);
  assign q1_yc = clamp_plane(q1_y, q1_plane_h);

  always_comb begin
    case ({q1_chroma, q1_part, q1_dir})
      3'b000:  q1_base = pic.fwd_y;
      3'b001:  q1_base = pic.bwd_y;
      3'b100:  q1_base = pic.fwd_cb;
      3'b101:  q1_base = pic.bwd_cb;
      3'b110:  q1_base = pic.fwd_cr;
      3'b111:  q1_base = pic.bwd_cr;
      default: q1_base = pic.fwd_y;
    endcase
  end

  always_ff @(posedge q_gclk) begin
    if (q_adv) begin
      q2_col0   <= q1_xa[10:4];
      q2_col1   <= q1_xb[10:4];
      q2_line   <= q1_yc[10:0];
      q2_stride <= q1_chroma ? pic.stride_c : pic.stride_y;
      q2_base   <= q1_base[31:4];
    end
  end

  // form the line offset in 16-byte units
  logic        q3_valid;
  logic [20:0] q3_offset;
  logic [1:0]  q3_len;
  logic [27:0] q3_base;

  always_ff @(posedge q_gclk) begin
    if (q_adv) begin
      q3_offset <= 21'(q2_line * q2_stride) + {14'd0, q2_col0};
      q3_len    <= 2'(q2_col1 - q2_col0);
      q3_base   <= q2_base;
    end
  end

  // issue bursts, split at 4 KB
  logic [5:0]  outstanding;
  logic        credit_ok;
  logic        out_free;
  logic        sec_valid;
  logic [1:0]  sec_len;
  logic [27:0] q3_addr;
  logic [7:0]  q3_page;
  logic [8:0]  q3_page_end;
  logic        q3_split;
  logic        req_issue;

  // decide the split on the low bits alone, beside the full address sum
  assign q3_addr     = q3_base + {7'd0, q3_offset};
  assign q3_page     = q3_base[7:0] + q3_offset[7:0];
  assign q3_page_end = {1'b0, q3_page} + {7'd0, q3_len};
  assign q3_split    = q3_page_end[8];
  assign credit_ok   = (outstanding <= MAX_BURSTS - 6'd2);
  assign out_free    = !reqf_valid || reqf_ready;
  assign q_adv       = out_free && !sec_valid && credit_ok;
  assign req_issue   = q_adv && q3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q0_valid   <= 1'b0;
      q1_valid   <= 1'b0;
      q2_valid   <= 1'b0;
      q3_valid   <= 1'b0;
      reqf_valid <= 1'b0;
      sec_valid  <= 1'b0;
    end else if (fab_down_req) begin
      q0_valid   <= 1'b0;
      q1_valid   <= 1'b0;
      q2_valid   <= 1'b0;
      q3_valid   <= 1'b0;
      reqf_valid <= 1'b0;
      sec_valid  <= 1'b0;
    end else begin
      if (q_adv) begin
        q0_valid <= rs_valid;
        q1_valid <= q0_valid;
        q2_valid <= q1_valid;
        q3_valid <= q2_valid;
      end
      if (sec_valid && out_free) begin
        reqf_valid <= 1'b1;
        sec_valid  <= 1'b0;
      end else if (req_issue) begin
        reqf_valid <= 1'b1;
        sec_valid  <= q3_split;
      end else if (out_free) begin
        reqf_valid <= 1'b0;
      end
    end
  end

  logic reqf_load;
  logic reqf_gclk;

  assign reqf_load = (sec_valid && out_free) || req_issue;

  // The request word is reset: its bit 20 feeds back through the section increment, and in a
  // four-state netlist simulation the mapped logic passed an unknown power-up value of that bit
  // to m_axi_araddr even on the first request, which does not read it. The gate opens in reset
  // too (see u_mb_cg).
  vdec_cg u_reqf_cg (
    .clk     (clk),
    .enable  (reqf_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (reqf_gclk)
  );

  always_ff @(posedge reqf_gclk or negedge rst_n) begin
    if (!rst_n) begin
      reqf_data <= '0;
      sec_len   <= '0;
    end else if (reqf_load) begin
      if (sec_valid && out_free) begin
        reqf_data[39:20] <= reqf_data[39:20] + 20'd1;
        reqf_data[19:0]  <= {12'd0, 6'd0, sec_len};
      end else if (req_issue) begin
        reqf_data <= {q3_addr, 4'd0, 6'd0, q3_split ? 2'(~q3_page) : q3_len};
        sec_len   <= 2'(q3_page_end[7:0]);
      end
    end
  end

  // replay the same parts on the beat side

  logic             beat_run;
  logic [2:0]       beat_slot;
  logic [6:0]       bq_mbx;
  logic             bq_fourmv;
  logic [4:0][15:0] bq_vx;
  logic             bs_valid;
  logic             bs_done;
  logic             bs_chroma;
  logic [4:0]       bs_row;
  logic             bs_win;
  logic             bs_part;
  logic             bs_last_part;
  logic             bs_last;
  logic [4:0]       bs_vector;
  logic             t_adv;
  logic             pop;
  logic             b_adv;
  logic             b_adv_ctl;

  // Check the slot again at load, because a fabric reset can fail it after the grant.
  assign port_beat  = !fab_down_beat && !beat_run && (ahead != 3'd0) && (state[beat_ptr] == S_FETCH);
  assign beat_start = (port_owner == OWN_BEAT) && !fab_down_beat && (state[beat_ptr] == S_FETCH);
  assign beat_skip  = !beat_run && (ahead != 3'd0) && (state[beat_ptr] != S_FETCH)
                   && (port_owner != OWN_BEAT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_run  <= 1'b0;
      beat_slot <= '0;
    end else begin
      if (beat_start) begin
        beat_run  <= 1'b1;
        beat_slot <= beat_ptr;
      end else if (fab_down_beat || bs_done) begin
        beat_run <= 1'b0;
      end
    end
  end

  logic beat_gclk;

  vdec_cg u_beat_cg (
    .clk     (clk),
    .enable  (beat_start),
    .scan_en (scan_en),
    .gclk    (beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    if (beat_start) begin
      bq_mbx    <= port.mbx;
      bq_fourmv <= port.fourmv;
      bq_vx     <= {port.vec[4][31:16], port.vec[3][31:16], port.vec[2][31:16], port.vec[1][31:16],
                    port.vec[0][31:16]};
    end
  end

  vdec_ref_seq u_beat_seq (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (fab_down_beat),
    .start     (beat_start),
    .fourmv    (port.fourmv),
    .dir       (port.dir),
    .intra     (port.intra),
    .ready     (t_adv),
    .valid     (bs_valid),
    .done      (bs_done),
    .chroma    (bs_chroma),
    .row       (bs_row),
    .win       (bs_win),
    .part      (bs_part),
    .last_part (bs_last_part),
    .last      (bs_last),
    .vector    (bs_vector)
  );

  // compute the part origin and far edge
  logic               t1_valid;
  logic signed [15:0] t1_x0;
  logic signed [15:0] t1_x1;
  logic               t1_chroma;
  logic               t1_win;
  logic               t1_part;
  logic [1:0]         t1_width;
  logic [4:0]         t1_row;
  logic               t1_dir;
  logic [2:0]         t1_slot;
  logic               t1_last_part;
  logic               t1_last;
  logic [10:0]        t1_plane_w;
  logic [15:0]        bs_vector_x;
  logic signed [15:0] bs_vx;
  logic signed [15:0] bs_ox;
  logic signed [15:0] bs_far;
  logic               t_gclk;

  always_comb begin
    bs_vector_x = '0;
    for (int k = 0; k < 5; k++) begin
      bs_vector_x = bs_vector_x | ({16{bs_vector[k]}} & bq_vx[k]);
    end
  end

  assign bs_vx = $signed(bs_vector_x) >>> 2;

  always_comb begin
    if (bs_chroma) begin
      bs_ox  = $signed({6'd0, bq_mbx, 3'd0});
      bs_far = bs_ox + 16'sd8;
    end else begin
      bs_ox  = $signed({5'd0, bq_mbx, 4'd0}) + ((bq_fourmv && bs_part) ? 16'sd7 : -16'sd1);
      bs_far = bs_ox + (bq_fourmv ? 16'sd10 : 16'sd18);
    end
  end

  vdec_cg u_t_cg (
    .clk     (clk),
    .enable  (t_adv),
    .scan_en (scan_en),
    .gclk    (t_gclk)
  );

  always_ff @(posedge t_gclk) begin
    if (t_adv) begin
      t1_x0        <= bs_ox + bs_vx;
      t1_x1        <= bs_far + bs_vx;
      t1_chroma    <= bs_chroma;
      t1_win       <= bs_win;
      t1_part      <= bs_part;
      // code the width as 0 for 19, 1 for 11, 2 for 9 samples
      t1_width     <= bs_chroma ? 2'd2 : {1'b0, bq_fourmv};
      t1_row       <= bs_chroma ? bs_row + 5'd19 : bs_row;
      t1_dir       <= bq_fourmv ? 1'b0 : bs_win;
      t1_slot      <= beat_slot;
      t1_last_part <= bs_last_part;
      t1_last      <= bs_last;
      t1_plane_w   <= bs_chroma ? 11'((pic.width + 11'd1) >> 1) : pic.width;
    end
  end

  // clamp the column range
  logic               t2_valid;
  logic signed [15:0] t2_x0;
  logic [10:0]        t2_xa;
  logic [10:0]        t2_xb;
  logic               t2_chroma;
  logic               t2_win;
  logic               t2_part;
  logic [1:0]         t2_width;
  logic [8:0]         t2_row_addr;
  logic               t2_dir;
  logic [2:0]         t2_slot;
  logic               t2_last_part;
  logic               t2_last;
  logic signed [15:0] t1_xa;
  logic signed [15:0] t1_xb;
  logic [8:0]         t1_slot_base;

  assign t1_xa = clamp_plane(t1_x0, t1_plane_w);
  assign t1_xb = clamp_plane(t1_x1, t1_plane_w);

  always_comb begin
    case (t1_slot)
      3'd1:    t1_slot_base = 9'd84;
      3'd2:    t1_slot_base = 9'd168;
      3'd3:    t1_slot_base = 9'd252;
      3'd4:    t1_slot_base = 9'd336;
      3'd5:    t1_slot_base = 9'd420;
      default: t1_slot_base = 9'd0;
    endcase
  end

  always_ff @(posedge t_gclk) begin
    if (t_adv) begin
      t2_x0        <= t1_x0;
      t2_xa        <= t1_xa[10:0];
      t2_xb        <= t1_xb[10:0];
      t2_chroma    <= t1_chroma;
      t2_win       <= t1_win;
      t2_part      <= t1_part;
      t2_width     <= t1_width;
      t2_row_addr  <= t1_slot_base + {4'd0, t1_row} + {3'd0, t1_row, 1'b0};
      t2_dir       <= t1_dir;
      t2_slot      <= t1_slot;
      t2_last_part <= t1_last_part;
      t2_last      <= t1_last;
    end
  end

  // place the part in the window row
  logic               t3_valid;
  logic [1:0]         t3_len;
  logic [1:0]         t3_beat;
  logic [3:0]         t3_lo;
  logic [3:0]         t3_hi;
  logic [4:0]         t3_q_lo;
  logic [4:0]         t3_q_hi;
  logic signed [6:0]  t3_q_pos;
  logic [3:0]         t3_rot;
  logic               t3_part;
  logic [1:0]         t3_width;
  logic               t3_win;
  logic [8:0]         t3_row_addr;
  logic [2:0]         t3_slot;
  logic               t3_last_part;
  logic               t3_last;
  logic [5:0]         t3_gain;
  logic               t3_negate;
  logic signed [17:0] t3_bias;
  logic signed [15:0] t2_lead;
  logic signed [15:0] t2_tail;
  logic [4:0]         t2_count;
  logic [4:0]         t2_off;
  logic [4:0]         t2_lead_c;
  logic [4:0]         t2_tail_c;
  logic               ic_en;
  logic [5:0]         ic_s;
  logic [5:0]         ic_h;
  logic signed [7:0]  ic_scale;
  logic signed [17:0] ic_shift;
  logic signed [17:0] ic_bias;

  // measure the in-plane reach of the part
  assign t2_lead  = $signed({5'd0, t2_xa}) - t2_x0;
  assign t2_tail  = $signed({5'd0, t2_xb}) - t2_x0 + 16'sd1;
  assign t2_count = (t2_width == 2'd0) ? 5'd19 : (t2_width == 2'd1) ? 5'd11 : 5'd9;
  assign t2_off   = t2_part ? 5'd12 : 5'd0;

  always_comb begin
    if (t2_lead < 0) begin
      t2_lead_c = 5'd0;
    end else if (t2_lead > $signed({11'd0, t2_count})) begin
      t2_lead_c = t2_count;
    end else begin
      t2_lead_c = t2_lead[4:0];
    end
    if (t2_tail < 0) begin
      t2_tail_c = 5'd0;
    end else if (t2_tail > $signed({11'd0, t2_count})) begin
      t2_tail_c = t2_count;
    end else begin
      t2_tail_c = t2_tail[4:0];
    end
  end

  assign ic_en = t2_dir ? pic.ic_bwd_en : pic.ic_fwd_en;
  assign ic_s  = t2_dir ? pic.ic_bwd_scale : pic.ic_fwd_scale;
  assign ic_h  = t2_dir ? pic.ic_bwd_shift : pic.ic_fwd_shift;

  // derive the compensation factors (SMPTE 421M, section 8.3.8)
  always_comb begin
    if (ic_s == 6'd0) begin
      ic_scale = -8'sd64;
      ic_shift = $signed({3'd0, 9'(9'd255 - {2'd0, ic_h, 1'b0}), 6'd0}) + (ic_h[5] ? 18'sd8192 : 18'sd0);
    end else begin
      ic_scale = $signed({2'd0, ic_s}) + 8'sd32;
      ic_shift = ic_h[5] ? $signed({{6{1'b1}}, ic_h, 6'd0}) : $signed({6'd0, ic_h, 6'd0});
    end
    if (!ic_en) begin
      ic_bias = 18'sd32;
    end else if (t2_chroma) begin
      ic_bias = 18'sd8224 - 18'(ic_scale * 18'sd128);
    end else begin
      ic_bias = ic_shift + 18'sd32;
    end
  end

  always_ff @(posedge t_gclk) begin
    if (t_adv) begin
      t3_len       <= 2'(t2_xb[10:4] - t2_xa[10:4]);
      t3_lo        <= t2_xa[3:0];
      t3_hi        <= t2_xb[3:0];
      t3_q_lo      <= t2_off + t2_lead_c;
      t3_q_hi      <= t2_off + t2_tail_c;
      t3_q_pos     <= $signed(7'(t2_off)) + $signed(t2_lead[6:0]) - $signed({3'd0, t2_xa[3:0]});
      t3_rot       <= 4'(t2_off) - t2_x0[3:0];
      t3_part      <= t2_part;
      t3_width     <= t2_width;
      t3_win       <= t2_win;
      t3_row_addr  <= t2_row_addr;
      t3_slot      <= t2_slot;
      t3_last_part <= t2_last_part;
      t3_last      <= t2_last;
      t3_gain      <= ic_en ? ic_s : 6'd32;
      t3_negate    <= ic_en && ic_s == 6'd0;
      t3_bias      <= ic_bias;
    end
  end

  // advance the parts on the last beat
  logic t3_final;

  assign t3_final  = (t3_beat == t3_len);
  assign rdf_ready = t3_valid && b_adv_ctl && !fab_down_beat;
  assign pop       = rdf_valid && rdf_ready;
  assign t_adv     = !t3_valid || (pop && t3_final);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
      t3_beat  <= '0;
    end else if (fab_down_beat) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
      t3_beat  <= '0;
    end else begin
      if (t_adv) begin
        t1_valid <= bs_valid;
        t2_valid <= t1_valid;
        t3_valid <= t2_valid;
      end
      if (pop) begin
        t3_beat <= t3_final ? 2'd0 : t3_beat + 2'd1;
      end
    end
  end

  // register the beat from the FIFO
  logic               b0_valid;
  logic [127:0]       b0_data;
  logic [3:0]         b0_lo;
  logic [3:0]         b0_hi;
  logic [4:0]         b0_q_lo;
  logic [4:0]         b0_q_hi;
  logic signed [6:0]  b0_q_pos;
  logic [3:0]         b0_rot;
  logic               b0_first;
  logic               b0_final;
  logic               b0_part;
  logic [1:0]         b0_width;
  logic               b0_win;
  logic [8:0]         b0_row_addr;
  logic [2:0]         b0_slot;
  logic               b0_row_end;
  logic               b0_mb_end;
  logic [3:0][5:0]    b0_gain;
  logic [3:0]         b0_negate;
  logic signed [17:0] b0_bias;
  logic               b_gclk;

  vdec_cg u_b_cg (
    .clk     (clk),
    .enable  (b_adv),
    .scan_en (scan_en),
    .gclk    (b_gclk)
  );

  always_ff @(posedge b_gclk) begin
    if (b_adv) begin
      b0_data     <= rdf_data[127:0];
      b0_lo       <= t3_lo;
      b0_hi       <= t3_hi;
      b0_q_lo     <= t3_q_lo;
      b0_q_hi     <= t3_q_hi;
      b0_q_pos    <= t3_q_pos + $signed({1'b0, t3_beat, 4'd0});
      b0_rot      <= t3_rot;
      b0_first    <= (t3_beat == 2'd0);
      b0_final    <= t3_final;
      b0_part     <= t3_part;
      b0_width    <= t3_width;
      b0_win      <= t3_win;
      b0_row_addr <= t3_row_addr;
      b0_slot     <= t3_slot;
      b0_row_end  <= t3_final && t3_last_part;
      b0_mb_end   <= t3_final && t3_last;
      b0_bias     <= t3_bias;
    end
  end

  // Keep one copy of the gain for every four lanes, because each bit feeds 128 gates.
  for (genvar g = 0; g < 4; g++) begin : g_gain
    (* keep *)
    always_ff @(posedge b_gclk) begin
      if (b_adv) begin
        b0_gain[g]   <= t3_gain;
        b0_negate[g] <= t3_negate;
      end
    end
  end

  // multiply and add in sixteen lanes
  logic               b1_valid;
  logic [15:0][9:0]   b1_lane;
  logic [3:0]         b1_lo;
  logic [3:0]         b1_hi;
  logic [4:0]         b1_q_lo;
  logic [4:0]         b1_q_hi;
  logic signed [6:0]  b1_q_pos;
  logic [3:0]         b1_rot;
  logic               b1_first;
  logic               b1_final;
  logic               b1_part;
  logic [1:0]         b1_width;
  logic               b1_win;
  logic [8:0]         b1_row_addr;
  logic [2:0]         b1_slot;
  logic               b1_row_end;
  logic               b1_mb_end;
  logic [15:0][9:0]   b0_sum;

  // Split the scale into gain + 32, or -64 when LUMSCALE is 0, so that a lane
  // needs only a 6x8 product. Each lane keeps the sign, an overflow flag and
  // bits 13:6 of its sum, and the clip waits for the merge stage.
  for (genvar l = 0; l < 16; l++) begin : g_lane
    logic [7:0]         sample;
    logic [13:0]        product;
    logic signed [17:0] acc;

    assign sample    = b0_data[8*l+:8];
    assign product   = b0_gain[l/4] * sample;
    assign acc       = $signed({4'd0, product})
                     + (b0_negate[l/4] ? -$signed({4'd0, sample, 6'd0}) : $signed({5'd0, sample, 5'd0}))
                     + b0_bias;
    assign b0_sum[l] = {acc[17], acc[16:14] != 3'd0, acc[13:6]};
  end

  always_ff @(posedge b_gclk) begin
    if (b_adv) begin
      b1_lane     <= b0_sum;
      b1_lo       <= b0_lo;
      b1_hi       <= b0_hi;
      b1_q_lo     <= b0_q_lo;
      b1_q_hi     <= b0_q_hi;
      b1_q_pos    <= b0_q_pos;
      b1_rot      <= b0_rot;
      b1_first    <= b0_first;
      b1_final    <= b0_final;
      b1_part     <= b0_part;
      b1_width    <= b0_width;
      b1_win      <= b0_win;
      b1_row_addr <= b0_row_addr;
      b1_slot     <= b0_slot;
      b1_row_end  <= b0_row_end;
      b1_mb_end   <= b0_mb_end;
    end
  end

  // clip the lanes
  logic [127:0] b1_data;

  for (genvar l = 0; l < 16; l++) begin : g_clip
    logic negative;
    logic over;

    assign negative       = b1_lane[l][9];
    assign over           = b1_lane[l][8];
    assign b1_data[8*l+:8] = negative ? 8'd0 : (over ? 8'd255 : b1_lane[l][7:0]);
  end

  // realign, edge-extend and merge into the row
  logic [191:0] row_data;
  logic         row_full;
  logic         row_win;
  logic [8:0]   row_addr;
  logic [2:0]   row_slot;
  logic         row_move;
  logic         merge;
  logic [127:0] b1_rotated;
  logic [7:0]   b1_left;
  logic [7:0]   b1_right;
  logic [4:0]   b1_off;
  logic [4:0]   b1_end;
  logic [1:0]   wbuf_valid;

  assign b1_left  = b1_data[8*b1_lo+:8];
  assign b1_right = b1_data[8*b1_hi+:8];
  assign b1_off   = b1_part ? 5'd12 : 5'd0;
  assign b1_end   = b1_off + ((b1_width == 2'd0) ? 5'd19 : (b1_width == 2'd1) ? 5'd11 : 5'd9);

  for (genvar m = 0; m < 16; m++) begin : g_rotate
    logic [3:0] source;

    assign source             = 4'(m) - b1_rot;
    assign b1_rotated[8*m+:8] = b1_data[8*source+:8];
  end

  assign row_move = row_full && !wbuf_valid[row_win];
  assign merge    = b1_valid && b_adv_ctl && !fab_down_beat;

  // Enable the row gate on merge alone. Every part covers some of the 24 bytes, and each byte
  // keeps its own select.
  logic row_gclk;

  vdec_cg u_row_cg (
    .clk     (clk),
    .enable  (merge),
    .scan_en (scan_en),
    .gclk    (row_gclk)
  );

  for (genvar q = 0; q < 24; q++) begin : g_row_byte
    logic in_part;
    logic in_lead;
    logic in_tail;
    logic in_beat;

    assign in_part = (5'(q) >= b1_off) && (5'(q) < b1_end);
    assign in_lead = (5'(q) < b1_q_lo);
    assign in_tail = (5'(q) >= b1_q_hi);
    assign in_beat = ($signed(8'(q)) >= $signed({b1_q_pos[6], b1_q_pos})) && ($signed(8'(q)) <= $signed({b1_q_pos[6], b1_q_pos}) + 8'sd15);

    always_ff @(posedge row_gclk) begin
      if (merge && in_part) begin
        if (in_lead && b1_first) begin
          row_data[8*q+:8] <= b1_left;
        end else if (in_tail && b1_final) begin
          row_data[8*q+:8] <= b1_right;
        end else if (!in_lead && !in_tail && in_beat) begin
          row_data[8*q+:8] <= b1_rotated[8*(q%16)+:8];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b0_valid <= 1'b0;
      b1_valid <= 1'b0;
      row_full <= 1'b0;
      row_win  <= 1'b0;
      row_addr <= '0;
      row_slot <= '0;
    end else begin
      if (fab_down_beat) begin
        b0_valid <= 1'b0;
        b1_valid <= 1'b0;
      end else if (b_adv_ctl) begin
        b0_valid <= pop;
        b1_valid <= b0_valid;
      end
      if (merge && b1_row_end) begin
        row_full <= 1'b1;
        row_win  <= b1_win;
        row_addr <= b1_row_addr;
        row_slot <= b1_slot;
      end else if (row_move) begin
        row_full <= 1'b0;
      end
    end
  end

  assign filled_set  = merge && b1_mb_end;
  assign filled_slot = b1_slot;

  // write words in cycles without an interpolator read
  logic [1:0][191:0] wbuf_data;
  logic [1:0][8:0]   wbuf_addr;
  logic [1:0][1:0]   wbuf_word;
  logic [1:0][2:0]   wbuf_slot;
  logic [1:0]        wbuf_go;

  for (genvar k = 0; k < 2; k++) begin : g_win
    assign wbuf_go[k]   = wbuf_valid[k] && !mc_win_req[k];
    assign win_req[k]   = mc_win_req[k] || wbuf_valid[k];
    assign win_we[k]    = wbuf_go[k];
    assign win_addr[k]  = mc_win_req[k] ? mc_win_addr[k] : wbuf_addr[k];
    assign win_wdata[k] = (wbuf_word[k] == 2'd0) ? wbuf_data[k][63:0] :
                          (wbuf_word[k] == 2'd1) ? wbuf_data[k][127:64] : wbuf_data[k][191:128];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wbuf_valid[k] <= 1'b0;
        wbuf_addr[k]  <= '0;
        wbuf_word[k]  <= '0;
        wbuf_slot[k]  <= '0;
      end else if (row_move && row_win == k) begin
        wbuf_valid[k] <= 1'b1;
        wbuf_addr[k]  <= row_addr;
        wbuf_word[k]  <= 2'd0;
        wbuf_slot[k]  <= row_slot;
      end else if (wbuf_go[k]) begin
        wbuf_valid[k] <= (wbuf_word[k] != 2'd2);
        wbuf_addr[k]  <= wbuf_addr[k] + 9'd1;
        wbuf_word[k]  <= wbuf_word[k] + 2'd1;
      end
    end

    logic data_load;
    logic data_gclk;

    assign data_load = row_move && row_win == k;

    vdec_cg u_data_cg (
      .clk     (clk),
      .enable  (data_load),
      .scan_en (scan_en),
      .gclk    (data_gclk)
    );

    always_ff @(posedge data_gclk) begin
      if (data_load) begin
        wbuf_data[k] <= row_data;
      end
    end
  end

  // Register the beat path stall from the next state of the row and write buffers,
  // because it enables about 600 flip-flops and would otherwise end a long path.
  logic       row_full_next;
  logic       row_win_next;
  logic [1:0] wbuf_valid_next;

  always_comb begin
    row_full_next = row_full;
    row_win_next  = row_win;
    if (merge && b1_row_end) begin
      row_full_next = 1'b1;
      row_win_next  = b1_win;
    end else if (row_move) begin
      row_full_next = 1'b0;
    end
    for (int k = 0; k < 2; k++) begin
      wbuf_valid_next[k] = wbuf_valid[k];
      if (row_move && row_win == 1'(k)) begin
        wbuf_valid_next[k] = 1'b1;
      end else if (wbuf_go[k]) begin
        wbuf_valid_next[k] = (wbuf_word[k] != 2'd2);
      end
    end
  end

  logic b_adv_next;

  assign b_adv_next = !row_full_next || !wbuf_valid_next[row_win_next];

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_adv <= 1'b1;
    end else begin
      b_adv <= b_adv_next;
    end
  end

  // Give the pop and merge controls their own copy, away from the data enables.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_adv_ctl <= 1'b1;
    end else begin
      b_adv_ctl <= b_adv_next;
    end
  end

  // count bursts in flight by RLAST, a cycle after the pop
  logic b0_burst_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b0_burst_end <= 1'b0;
    end else begin
      b0_burst_end <= pop && rdf_data[130];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (fab_down_req) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {4'd0, req_issue && q3_split, req_issue && !q3_split}
                                 - {5'd0, b0_burst_end};
    end
  end

  // pass macroblocks on in order
  logic writing;

  assign writing  = (row_full && row_slot == out_ptr)
                 || (wbuf_valid[0] && wbuf_slot[0] == out_ptr)
                 || (wbuf_valid[1] && wbuf_slot[1] == out_ptr);
  assign port_out = (!mb_valid || mb_ready)
                 && (state[out_ptr] == S_DONE || (state[out_ptr] == S_FILLED && !writing));
  assign out_load = (port_owner == OWN_OUT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_valid <= 1'b0;
    end else if (out_load) begin
      mb_valid <= 1'b1;
    end else if (mb_ready) begin
      mb_valid <= 1'b0;
    end
  end

  // Open the gate in reset too. A reset that is low from power-up has no falling edge in
  // simulation, and then clears these registers only at a clock edge.
  logic mb_gclk;

  vdec_cg u_mb_cg (
    .clk     (clk),
    .enable  (out_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (mb_gclk)
  );

  always_ff @(posedge mb_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mb <= '0;
    end else if (out_load) begin
      mb <= {port.mbx, port.mby, port.intra, port.fourmv, port.dir, port.smooth, port.cbp, port.ttype,
             port_fourmv ? port.vec[3] : 32'd0, port.vec[2], port.vec[1], port.vec[0],
             port_fourmv ? 32'd0 : port.vec[3], port.vec[4], out_ptr, failed[out_ptr]};
    end
  end

  // flag error responses and fabric resets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_set <= 1'b0;
    end else begin
      err_set <= (pop && rdf_data[129:128] != 2'd0) || (!fab_down_slot && !fab_rst_n);
    end
  end

endmodule
