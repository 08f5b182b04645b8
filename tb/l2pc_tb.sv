// ---------------------------------------------------------------------------
// l2pc_tb.sv : self-checking top-level testbench of l2pc_top
// ---------------------------------------------------------------------------
// Bench tasks are kept out of line so that the generated model stays small
// enough to compile, and they read module state, which Verilator calls impure.
/* verilator lint_off IMPURE */
`timescale 1ns/1ps

`define SLC_PORTS(N) \
  .slc``N``_req_valid  (slc_req_valid[N]),  .slc``N``_req_ready  (slc_req_ready[N]), \
  .slc``N``_req_line   (slc_req_line[N]),   .slc``N``_req_op     (slc_req_op[N]), \
  .slc``N``_req_id     (slc_req_id[N]),     .slc``N``_req_ticket (slc_req_ticket[N]), \
  .slc``N``_snp_valid  (slc_snp_valid[N]),  .slc``N``_snp_ready  (slc_snp_ready[N]), \
  .slc``N``_snp_set    (slc_snp_set[N]),    .slc``N``_snp_way    (slc_snp_way[N]), \
  .slc``N``_snp_tag    (slc_snp_tag[N]),    .slc``N``_snp_type   (slc_snp_type[N]), \
  .slc``N``_wb_valid   (slc_wb_valid[N]),   .slc``N``_wb_ready   (slc_wb_ready[N]), \
  .slc``N``_wb_set     (slc_wb_set[N]),     .slc``N``_wb_way     (slc_wb_way[N]), \
  .slc``N``_wb_tag     (slc_wb_tag[N]), \
  .slc``N``_wb_force   (slc_wb_force[N]),   .slc``N``_wb_drain   (slc_wb_drain[N]), \
  .slc``N``_upd_valid  (slc_upd_valid[N]),  .slc``N``_upd_ready  (slc_upd_ready[N]), \
  .slc``N``_upd_set    (slc_upd_set[N]),    .slc``N``_upd_way    (slc_upd_way[N]), \
  .slc``N``_upd_tag    (slc_upd_tag[N]),    .slc``N``_upd_state  (slc_upd_state[N]), \
  .slc``N``_upd_write  (slc_upd_write[N]),  .slc``N``_upd_kind   (slc_upd_kind[N]), \
  .slc``N``_upd_ticket (slc_upd_ticket[N]),

`define REQ_PORTS(N) \
  .req``N``_valid (req_valid[N]), .req``N``_ready (req_ready[N]), .req``N``_addr (req_addr[N]), \
  .req``N``_op (req_op[N]), .req``N``_id (req_id[N]),

`define SNP_PORTS(N) \
  .snp``N``_acvalid (ac_valid[N]), .snp``N``_acready (ac_ready[N]), .snp``N``_acaddr (ac_addr[N]), \
  .snp``N``_acsnoop (ac_snoop[N]), .snp``N``_acprot (ac_prot[N]), .snp``N``_crvalid (cr_valid[N]), \
  .snp``N``_crready (cr_ready[N]), .snp``N``_crresp (cr_resp[N]),

// The bench's own tasks stay inline. A task kept apart in the top module is
// declared outside its class when Verilator groups its output files, and the
// C++ fails; the slice and reference models are separate modules instead.
module l2pc_tb;
  import l2pc_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  logic core_clk   = 0;
  logic fab_clk    = 0;
  logic core_rst_n = 0;
  logic fab_rst_n  = 0;
  real  period_ns;
  real  core_half;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.938;
    core_half = period_ns / 2.0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial forever #1.25 fab_clk = ~fab_clk;

  always @(negedge core_clk) cycle = cycle + 1;

  // ===========================================================================
  // Port signals
  // ===========================================================================
  logic        slc_req_valid  [8];
  logic        slc_req_ready  [8];
  logic [32:0] slc_req_line   [8];
  logic [2:0]  slc_req_op     [8];
  logic [9:0]  slc_req_id     [8];
  logic [4:0]  slc_req_ticket [8];
  logic        slc_snp_valid  [8];
  logic        slc_snp_ready  [8];
  logic [7:0]  slc_snp_set    [8];
  logic [2:0]  slc_snp_way    [8];
  logic [24:0] slc_snp_tag    [8];
  logic [3:0]  slc_snp_type   [8];
  logic        slc_wb_valid   [8];
  logic        slc_wb_ready   [8];
  logic [7:0]  slc_wb_set     [8];
  logic [2:0]  slc_wb_way     [8];
  logic [24:0] slc_wb_tag     [8];
  logic        slc_wb_force   [8];
  logic        slc_wb_drain   [8];
  logic        slc_upd_valid  [8];
  logic        slc_upd_ready  [8];
  logic [7:0]  slc_upd_set    [8];
  logic [2:0]  slc_upd_way    [8];
  logic [24:0] slc_upd_tag    [8];
  logic [1:0]  slc_upd_state  [8];
  logic        slc_upd_write  [8];
  logic [1:0]  slc_upd_kind   [8];
  logic [4:0]  slc_upd_ticket [8];

  logic        req_valid [4];
  logic        req_ready [4];
  logic [39:0] req_addr  [4];
  logic [2:0]  req_op    [4];
  logic [7:0]  req_id    [4];

  logic        ac_valid  [2];
  logic        ac_ready  [2];
  logic [39:0] ac_addr   [2];
  logic [3:0]  ac_snoop  [2];
  logic [2:0]  ac_prot   [2];
  logic        cr_valid  [2];
  logic        cr_ready  [2];
  logic [4:0]  cr_resp   [2];

  logic [7:0]  pwr_gate_req;
  logic [7:0]  pwr_gate_ack;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  logic        scan_en;
  logic        test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  // ===========================================================================
  // Sampled ports
  // ===========================================================================
  // Every bench process reads the ports only through these copies, taken at the
  // falling edge, and drives the design only from always blocks at the rising edge
  // with nonblocking assignments. A task woken by a rising edge may see that edge's
  // flops already updated, and its own assignments may reach them at the same edge.
  logic        seen_slc_req_valid  [8];
  logic        seen_slc_req_ready  [8];
  logic [32:0] seen_slc_req_line   [8];
  logic [2:0]  seen_slc_req_op     [8];
  logic [9:0]  seen_slc_req_id     [8];
  logic [4:0]  seen_slc_req_ticket [8];
  logic        seen_slc_snp_valid  [8];
  logic        seen_slc_snp_ready  [8];
  logic [7:0]  seen_slc_snp_set    [8];
  logic [2:0]  seen_slc_snp_way    [8];
  logic [24:0] seen_slc_snp_tag    [8];
  logic [3:0]  seen_slc_snp_type   [8];
  logic        seen_slc_wb_valid   [8];
  logic        seen_slc_wb_ready   [8];
  logic [7:0]  seen_slc_wb_set     [8];
  logic [2:0]  seen_slc_wb_way     [8];
  logic [24:0] seen_slc_wb_tag     [8];
  logic        seen_slc_wb_force   [8];
  logic        seen_slc_wb_drain   [8];
  logic        seen_slc_upd_valid  [8];
  logic        seen_slc_upd_ready  [8];
  logic [7:0]  seen_slc_upd_set    [8];
  logic [2:0]  seen_slc_upd_way    [8];
  logic [24:0] seen_slc_upd_tag    [8];
  logic [1:0]  seen_slc_upd_state  [8];
  logic        seen_slc_upd_write  [8];
  logic [1:0]  seen_slc_upd_kind   [8];
  logic [4:0]  seen_slc_upd_ticket [8];

  logic        seen_req_valid [4];
  logic        seen_req_ready [4];
  logic [39:0] seen_req_addr  [4];
  logic [2:0]  seen_req_op    [4];
  logic [7:0]  seen_req_id    [4];

  logic        seen_ac_valid  [2];
  logic        seen_ac_ready  [2];
  logic [39:0] seen_ac_addr   [2];
  logic [3:0]  seen_ac_snoop  [2];
  logic        seen_cr_valid  [2];
  logic        seen_cr_ready  [2];
  logic [4:0]  seen_cr_resp   [2];

  logic [7:0]  seen_pwr_gate_req;
  logic [7:0]  seen_pwr_gate_ack;

  logic        seen_ahb_hsel;
  logic [11:0] seen_ahb_haddr;
  logic [1:0]  seen_ahb_htrans;
  logic        seen_ahb_hwrite;
  logic [31:0] seen_ahb_hwdata;
  logic        seen_ahb_hready;
  logic [31:0] seen_ahb_hrdata;
  logic        seen_ahb_hreadyout;
  logic        seen_ahb_hresp;
  logic        seen_ahb_irq;

  always @(negedge core_clk) begin
    seen_slc_req_valid  <= slc_req_valid;
    seen_slc_req_ready  <= slc_req_ready;
    seen_slc_req_line   <= slc_req_line;
    seen_slc_req_op     <= slc_req_op;
    seen_slc_req_id     <= slc_req_id;
    seen_slc_req_ticket <= slc_req_ticket;
    seen_slc_snp_valid  <= slc_snp_valid;
    seen_slc_snp_ready  <= slc_snp_ready;
    seen_slc_snp_set    <= slc_snp_set;
    seen_slc_snp_way    <= slc_snp_way;
    seen_slc_snp_tag    <= slc_snp_tag;
    seen_slc_snp_type   <= slc_snp_type;
    seen_slc_wb_valid   <= slc_wb_valid;
    seen_slc_wb_ready   <= slc_wb_ready;
    seen_slc_wb_set     <= slc_wb_set;
    seen_slc_wb_way     <= slc_wb_way;
    seen_slc_wb_tag     <= slc_wb_tag;
    seen_slc_wb_force   <= slc_wb_force;
    seen_slc_wb_drain   <= slc_wb_drain;
    seen_slc_upd_valid  <= slc_upd_valid;
    seen_slc_upd_ready  <= slc_upd_ready;
    seen_slc_upd_set    <= slc_upd_set;
    seen_slc_upd_way    <= slc_upd_way;
    seen_slc_upd_tag    <= slc_upd_tag;
    seen_slc_upd_state  <= slc_upd_state;
    seen_slc_upd_write  <= slc_upd_write;
    seen_slc_upd_kind   <= slc_upd_kind;
    seen_slc_upd_ticket <= slc_upd_ticket;
    seen_req_valid      <= req_valid;
    seen_req_ready      <= req_ready;
    seen_req_addr       <= req_addr;
    seen_req_op         <= req_op;
    seen_req_id         <= req_id;
    seen_ac_valid       <= ac_valid;
    seen_ac_ready       <= ac_ready;
    seen_ac_addr        <= ac_addr;
    seen_ac_snoop       <= ac_snoop;
    seen_cr_valid       <= cr_valid;
    seen_cr_ready       <= cr_ready;
    seen_cr_resp        <= cr_resp;
    seen_pwr_gate_req   <= pwr_gate_req;
    seen_pwr_gate_ack   <= pwr_gate_ack;
  end

  always @(negedge fab_clk) begin
    seen_ahb_hsel      <= ahb_hsel;
    seen_ahb_haddr     <= ahb_haddr;
    seen_ahb_htrans    <= ahb_htrans;
    seen_ahb_hwrite    <= ahb_hwrite;
    seen_ahb_hwdata    <= ahb_hwdata;
    seen_ahb_hready    <= ahb_hready;
    seen_ahb_hrdata    <= ahb_hrdata;
    seen_ahb_hreadyout <= ahb_hreadyout;
    seen_ahb_hresp     <= ahb_hresp;
    seen_ahb_irq       <= ahb_irq;
  end

  // The master and the bus leave reset through the same two-stage synchronizer as the slave.
  logic [1:0] ahb_reset_sync = 2'b00;
  always @(posedge fab_clk) ahb_reset_sync <= {ahb_reset_sync[0], fab_rst_n};

  // HREADY mux: the slave's HREADYOUT in its own data phase, else the default slave
  logic ahb_data_sel = 0;
  always @(posedge fab_clk)
    if (ahb_reset_sync[1] !== 1'b1) ahb_data_sel <= 0;
    else if (seen_ahb_hready) ahb_data_sel <= seen_ahb_hsel;
  assign ahb_hready = ahb_data_sel ? ahb_hreadyout : 1'b1;

  // ===========================================================================
  // Design
  // ===========================================================================
  l2pc_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    `SLC_PORTS(0)
    `SLC_PORTS(1)
    `SLC_PORTS(2)
    `SLC_PORTS(3)
    `SLC_PORTS(4)
    `SLC_PORTS(5)
    `SLC_PORTS(6)
    `SLC_PORTS(7)
    `REQ_PORTS(0)
    `REQ_PORTS(1)
    `REQ_PORTS(2)
    `REQ_PORTS(3)
    `SNP_PORTS(0)
    `SNP_PORTS(1)
    .pwr_gate_req  (pwr_gate_req),
    .pwr_gate_ack  (pwr_gate_ack),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Slices, scoreboard
  // ===========================================================================
  // The slices leave a core reset through two flops, as the block does. A slice that followed the
  // pin would leave a four-cycle reset before the partitions' slice outputs reach their reset
  // values at the sixth edge, and take a request sent before the reset.
  logic [1:0] slice_reset_sync = 2'b00;
  logic       slice_rst_n;
  always @(posedge core_clk) slice_reset_sync <= {slice_reset_sync[0], core_rst_n};
  assign slice_rst_n = core_rst_n && slice_reset_sync == 2'b11;

  for (genvar n = 0; n < 8; n++) begin : g_slice
    l2pc_slice_model #(.INDEX(n)) u_slice (
      .clk        (core_clk),
      .rst_n      (slice_rst_n),
      .gated      (seen_pwr_gate_ack[n]),
      .req_valid  (seen_slc_req_valid[n]),
      .req_ready  (slc_req_ready[n]),
      .req_line   (seen_slc_req_line[n]),
      .req_op     (seen_slc_req_op[n]),
      .req_id     (seen_slc_req_id[n]),
      .req_ticket (seen_slc_req_ticket[n]),
      .snp_valid  (seen_slc_snp_valid[n]),
      .snp_ready  (slc_snp_ready[n]),
      .snp_set    (seen_slc_snp_set[n]),
      .snp_way    (seen_slc_snp_way[n]),
      .snp_tag    (seen_slc_snp_tag[n]),
      .snp_type   (seen_slc_snp_type[n]),
      .wb_valid   (seen_slc_wb_valid[n]),
      .wb_ready   (slc_wb_ready[n]),
      .wb_set     (seen_slc_wb_set[n]),
      .wb_way     (seen_slc_wb_way[n]),
      .wb_tag     (seen_slc_wb_tag[n]),
      .wb_force   (seen_slc_wb_force[n]),
      .wb_drain   (seen_slc_wb_drain[n]),
      .upd_valid  (slc_upd_valid[n]),
      .upd_ready  (seen_slc_upd_ready[n]),
      .upd_set    (slc_upd_set[n]),
      .upd_way    (slc_upd_way[n]),
      .upd_tag    (slc_upd_tag[n]),
      .upd_state  (slc_upd_state[n]),
      .upd_write  (slc_upd_write[n]),
      .upd_kind   (slc_upd_kind[n]),
      .upd_ticket (slc_upd_ticket[n])
    );
  end

  l2pc_ref_model u_ref (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .slc_req_valid  (seen_slc_req_valid),
    .slc_req_ready  (seen_slc_req_ready),
    .slc_req_line   (seen_slc_req_line),
    .slc_req_op     (seen_slc_req_op),
    .slc_req_id     (seen_slc_req_id),
    .slc_req_ticket (seen_slc_req_ticket),
    .slc_snp_valid  (seen_slc_snp_valid),
    .slc_snp_ready  (seen_slc_snp_ready),
    .slc_snp_set    (seen_slc_snp_set),
    .slc_snp_way    (seen_slc_snp_way),
    .slc_snp_tag    (seen_slc_snp_tag),
    .slc_snp_type   (seen_slc_snp_type),
    .slc_wb_valid   (seen_slc_wb_valid),
    .slc_wb_ready   (seen_slc_wb_ready),
    .slc_wb_set     (seen_slc_wb_set),
    .slc_wb_way     (seen_slc_wb_way),
    .slc_wb_tag     (seen_slc_wb_tag),
    .slc_wb_force   (seen_slc_wb_force),
    .slc_wb_drain   (seen_slc_wb_drain),
    .slc_upd_valid  (seen_slc_upd_valid),
    .slc_upd_ready  (seen_slc_upd_ready),
    .slc_upd_set    (seen_slc_upd_set),
    .slc_upd_way    (seen_slc_upd_way),
    .slc_upd_tag    (seen_slc_upd_tag),
    .slc_upd_state  (seen_slc_upd_state),
    .slc_upd_write  (seen_slc_upd_write),
    .slc_upd_kind   (seen_slc_upd_kind),
    .slc_upd_ticket (seen_slc_upd_ticket),
    .req_valid      (seen_req_valid),
    .req_ready      (seen_req_ready),
    .req_addr       (seen_req_addr),
    .req_op         (seen_req_op),
    .req_id         (seen_req_id),
    .ac_valid       (seen_ac_valid),
    .ac_ready       (seen_ac_ready),
    .ac_addr        (seen_ac_addr),
    .ac_snoop       (seen_ac_snoop),
    .cr_valid       (seen_cr_valid),
    .cr_ready       (seen_cr_ready),
    .cr_resp        (seen_cr_resp),
    .pwr_gate_req   (seen_pwr_gate_req),
    .pwr_gate_ack   (seen_pwr_gate_ack),
    .ahb_hsel       (seen_ahb_hsel),
    .ahb_haddr      (seen_ahb_haddr),
    .ahb_htrans     (seen_ahb_htrans),
    .ahb_hwrite     (seen_ahb_hwrite),
    .ahb_hwdata     (seen_ahb_hwdata),
    .ahb_hready     (seen_ahb_hready),
    .ahb_hrdata     (seen_ahb_hrdata),
    .ahb_hreadyout  (seen_ahb_hreadyout),
    .ahb_hresp      (seen_ahb_hresp),
    .ahb_irq        (seen_ahb_irq)
  );

  // ===========================================================================
  // Power controller
  // ===========================================================================
  int pwr_count [8];

  initial begin
    pwr_gate_ack = '0;
    for (int n = 0; n < 8; n++) pwr_count[n] = 0;
  end

  always @(posedge core_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (seen_pwr_gate_req[n] === pwr_gate_ack[n]) pwr_count[n] = 0;
      else begin
        pwr_count[n]++;
        if (pwr_count[n] >= (seen_pwr_gate_req[n] ? pwr_rise_delay[n] : pwr_fall_delay[n])) begin
          pwr_gate_ack[n] <= (seen_pwr_gate_req[n] === 1'b1);
          pwr_count[n] = 0;
        end
      end
    end
  end

  // ===========================================================================
  // Address generation
  // ===========================================================================
  typedef struct {
    logic [63:0] buckets;
    int          set_lo;
    int          set_hi;
    int          tags;
    int          tag_base;
  } pool_t;

  function automatic logic [32:0] pool_line(pool_t p);
    int b, s, t;
    if (p.buckets == 0) p.buckets = '1;
    do b = $urandom_range(63); while (!p.buckets[b]);
    s = p.set_lo + $urandom_range(p.set_hi - p.set_lo);
    t = p.tag_base + $urandom_range(p.tags - 1);
    return make_line(b, s, t);
  endfunction

  function automatic logic [63:0] buckets_of(int n);
    logic [63:0] m;
    m = '0;
    for (int b = 0; b < 64; b++) if (b % 8 == n) m[b] = 1'b1;
    return m;
  endfunction

  // ===========================================================================
  // Request streams
  // ===========================================================================
  typedef struct {
    logic [39:0] addr;
    logic [2:0]  op;
  } rq_t;

  rq_t        rq_q [4][$];
  int         rq_rate [4];
  pool_t      rq_pool;
  int         rq_write_pct;
  logic [7:0] rq_id_next [4];
  int         rq_count [4];

  initial begin
    for (int s = 0; s < 4; s++) begin
      req_valid[s] = 0; req_addr[s] = '0; req_op[s] = '0; req_id[s] = '0;
      rq_rate[s] = 0; rq_id_next[s] = '0; rq_count[s] = 0;
    end
    rq_pool = '{buckets: '1, set_lo: 0, set_hi: 255, tags: 4, tag_base: 0};
    rq_write_pct = 30;
  end

  function automatic logic [2:0] random_op();
    int r;
    r = $urandom_range(99);
    if (r < rq_write_pct) return ($urandom_range(3) == 0) ? 3'd3 : 3'd2;
    r = $urandom_range(9);
    if (r < 6) return 3'd0;
    if (r < 8) return 3'd1;
    if (r < 9) return 3'd4;
    return 3'(5 + $urandom_range(2));
  endfunction

  always @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      bit load;
      load = !req_valid[s] || (seen_req_ready[s] === 1'b1);
      if (req_valid[s] && seen_req_ready[s] === 1'b1 && core_rst_n) rq_count[s]++;
      if (load) begin
        if (rq_q[s].size() > 0) begin
          rq_t r;
          r = rq_q[s].pop_front();
          req_valid[s] <= 1; req_addr[s] <= r.addr; req_op[s] <= r.op; req_id[s] <= rq_id_next[s];
          rq_id_next[s] = rq_id_next[s] + 1;
        end else if (rq_rate[s] > 0 && $urandom_range(99) < rq_rate[s]) begin
          req_valid[s] <= 1; req_addr[s] <= {pool_line(rq_pool), 7'($urandom_range(127))};
          req_op[s] <= random_op(); req_id[s] <= rq_id_next[s];
          rq_id_next[s] = rq_id_next[s] + 1;
        end else req_valid[s] <= 0;
      end
    end
  end

  task automatic push_req(int s, logic [32:0] line, int op);
    rq_t r;
    r.addr = {line, 7'h00};
    r.op = 3'(op);
    rq_q[s].push_back(r);
  endtask

  // ===========================================================================
  // Snoop masters
  // ===========================================================================
  typedef struct {
    logic [39:0] addr;
    logic [3:0]  typ;
    int          key;
    int          at;
  } sq_t;

  sq_t         sq_q [2][$];
  int          sq_out [2][$];
  int          sq_out_tac [2][$];
  int          sq_tcv [2];
  int          sq_rate [2];
  pool_t       sq_pool;
  int          sq_inval_pct;
  int          cr_mode [2];
  int          cr_pct [2];
  logic [4:0]  res_resp [int];
  int          res_lat [int];
  int          res_tac [int];
  int          sq_key;
  int          sq_count [2];
  int          acready_low_at_12 [2];
  int          max_owed [2];
  int          cr_unowed [2];

  initial begin
    for (int p = 0; p < 2; p++) begin
      ac_valid[p] = 0; ac_addr[p] = '0; ac_snoop[p] = '0; ac_prot[p] = '0; cr_ready[p] = 1; ac_line[p] = '1;
      sq_rate[p] = 0; cr_mode[p] = 0; cr_pct[p] = 100; sq_tcv[p] = -1; sq_count[p] = 0;
      acready_low_at_12[p] = 0; max_owed[p] = 0; cr_unowed[p] = 0;
    end
    sq_pool = '{buckets: '1, set_lo: 0, set_hi: 255, tags: 6, tag_base: 0};
    sq_inval_pct = 20;
    sq_key = 1000000;
  end

  function automatic logic [3:0] random_snoop_type();
    int r;
    r = $urandom_range(99);
    if (r < sq_inval_pct) begin
      case ($urandom_range(2))
        0: return SNP_READ_UNIQUE;
        1: return SNP_CLEAN_INVALID;
        default: return SNP_MAKE_INVALID;
      endcase
    end
    case ($urandom_range(6))
      0: return SNP_READ_ONCE;
      1: return SNP_READ_SHARED;
      2: return SNP_READ_CLEAN;
      3: return SNP_READ_NSD;
      4: return SNP_CLEAN_SHARED;
      5: return 4'b0101;
      default: return SNP_READ_SHARED;
    endcase
  endfunction

  int ac_key [2];

  // The interconnect starts no snoop to a line whose older snoop still owes its response or data.
  logic [32:0] ac_line [2];

  function automatic bit pick_snoop_line(int p, output logic [32:0] line);
    for (int tries = 0; tries < 8; tries++) begin
      line = pool_line(sq_pool);
      if (!u_ref.line_busy(line) && line != ac_line[1 - p] && line != ac_line[p]) return 1;
    end
    return 0;
  endfunction

  always @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      bit load;
      int key;
      logic [32:0] line;
      // response
      if (seen_cr_valid[p] === 1'b1 && sq_out[p].size() > 0 && sq_tcv[p] < 0) sq_tcv[p] = cycle;
      if (seen_cr_valid[p] === 1'b1 && cr_ready[p] && core_rst_n && sq_out[p].size() > 0) begin
        key = sq_out[p].pop_front();
        res_resp[key] = seen_cr_resp[p];
        res_tac[key] = sq_out_tac[p].pop_front();
        res_lat[key] = sq_tcv[p] - res_tac[key];
        sq_tcv[p] = -1;
      end else if (seen_cr_valid[p] === 1'b1 && cr_ready[p] && core_rst_n) cr_unowed[p]++;
      // request
      load = !ac_valid[p] || (seen_ac_ready[p] === 1'b1);
      if (ac_valid[p] && seen_ac_ready[p] === 1'b1 && core_rst_n) begin
        sq_count[p]++;
        sq_out[p].push_back(ac_key[p]);
        sq_out_tac[p].push_back(cycle);
      end
      if (sq_out[p].size() > max_owed[p]) max_owed[p] = sq_out[p].size();
      if (ac_valid[p] && seen_ac_ready[p] !== 1'b1 && sq_out[p].size() == 12) acready_low_at_12[p]++;
      if (load) begin
        if (sq_q[p].size() > 0 && cycle >= sq_q[p][0].at) begin
          sq_t r;
          r = sq_q[p].pop_front();
          ac_valid[p] <= 1; ac_addr[p] <= r.addr; ac_snoop[p] <= r.typ; ac_prot[p] <= 3'($urandom_range(7));
          ac_key[p] = r.key;
          ac_line[p] = r.addr[39:7];
        end else if (sq_q[p].size() == 0 && sq_rate[p] > 0 && $urandom_range(99) < sq_rate[p] && pick_snoop_line(p, line)) begin
          ac_valid[p] <= 1; ac_addr[p] <= {line, 7'($urandom_range(127))};
          ac_snoop[p] <= random_snoop_type(); ac_prot[p] <= 3'($urandom_range(7));
          ac_key[p] = sq_key++;
          ac_line[p] = line;
        end else begin
          ac_valid[p] <= 0;
          ac_line[p] = '1;
        end
      end
      // crready
      case (cr_mode[p])
        0: cr_ready[p] <= 1;
        1: cr_ready[p] <= ($urandom_range(99) < cr_pct[p]);
        default: cr_ready[p] <= 0;
      endcase
    end
  end

  // outstanding snoops die with a core reset
  always @(negedge core_rst_n) begin
    for (int p = 0; p < 2; p++) begin
      sq_out[p].delete();
      sq_out_tac[p].delete();
      sq_tcv[p] = -1;
    end
  end

  // A snoop given a cycle is offered from then on, for its AC handshake one cycle later.
  function automatic int push_snoop(int p, logic [32:0] line, logic [3:0] typ, int at = 0);
    sq_t r;
    r.addr = {line, 7'($urandom_range(127))};
    r.typ = typ;
    r.key = sq_key++;
    r.at = at;
    sq_q[p].push_back(r);
    return r.key;
  endfunction

  task automatic wait_snoop(int key, output logic [4:0] resp, output int lat);
    int n;
    n = 0;
    while (!res_resp.exists(key)) begin
      @(posedge core_clk);
      n++;
      if (n > 5000) begin
        fail($sformatf("snoop %0d never answered", key));
        resp = 'x;
        lat = -1;
        return;
      end
    end
    resp = res_resp[key];
    lat = res_lat[key];
  endtask

  task automatic snoop(int p, logic [32:0] line, logic [3:0] typ, output logic [4:0] resp, output int lat);
    int key;
    key = push_snoop(p, line, typ);
    wait_snoop(key, resp, lat);
  endtask

  task automatic expect_snoop(int p, logic [32:0] line, logic [3:0] typ, logic [4:0] exp, string what,
                              int max_lat = 0);
    logic [4:0] resp;
    int         lat;
    snoop(p, line, typ, resp, lat);
    if (resp !== exp) fail($sformatf("%s: snoop %b to line %h answered %05b, expected %05b", what, typ, line, resp, exp));
    else if (verbose) note($sformatf("%s: %05b in %0d cycles", what, resp, lat));
    if (max_lat > 0 && lat > max_lat) fail($sformatf("%s: snoop answered after %0d cycles, bound %0d", what, lat, max_lat));
  endtask

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [2:0]  burst;
    bit          seq;
    int          key;
  } ahb_op_t;

  typedef struct {
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
  } ahb_result_t;

  ahb_op_t     ahb_q [$];
  ahb_result_t ahb_done [int];
  ahb_op_t     ahb_addr_op;
  ahb_op_t     ahb_data_op;
  bit          ahb_addr_busy;
  bit          ahb_data_busy;
  int          ahb_key;
  int          ahb_errors_seen;
  bit          ahb_aborted;
  int          ahb_okays;

  initial begin
    ahb_hsel = 0; ahb_haddr = '0; ahb_htrans = '0; ahb_hwrite = 0; ahb_hsize = 3'd2;
    ahb_hburst = '0; ahb_hprot = 4'b0011; ahb_hwdata = '0;
    scan_en = 0; test_mode = 0; scan_in = '0;
    ahb_errors_seen = 0; ahb_key = 0; ahb_addr_busy = 0; ahb_data_busy = 0; ahb_okays = 0;
  end

  function automatic void ahb_finish(ahb_op_t op, logic [31:0] rdata, bit err, bit aborted);
    ahb_result_t r;
    r.rdata = rdata;
    r.err = err;
    r.aborted = aborted;
    ahb_done[op.key] = r;
    if (!err && !aborted) ahb_okays++;
  endfunction

  // transfers done since the crossing was last reset
  always @(negedge core_rst_n) ahb_okays = 0;

  // Transfers are taken from ahb_q. A single waits for the bus to be free, a
  // sequential beat follows its burst straight away.
  always @(posedge fab_clk) begin
    if (ahb_reset_sync[1] !== 1'b1) begin
      if (ahb_addr_busy) ahb_finish(ahb_addr_op, '0, 1, 1);
      if (ahb_data_busy) ahb_finish(ahb_data_op, '0, 1, 1);
      ahb_addr_busy = 0;
      ahb_data_busy = 0;
      ahb_okays = 0;
      ahb_hsel <= 0; ahb_htrans <= 2'b00; ahb_hwrite <= 0;
    end else if (seen_ahb_hready === 1'b1) begin
      if (ahb_data_busy) ahb_finish(ahb_data_op, seen_ahb_hrdata, seen_ahb_hresp, 0);
      ahb_data_busy = ahb_addr_busy;
      ahb_data_op = ahb_addr_op;
      if (ahb_addr_busy) ahb_hwdata <= ahb_addr_op.wdata;
      ahb_addr_busy = 0;
      if (ahb_q.size() > 0 && (ahb_q[0].seq ? ahb_data_busy : !ahb_data_busy)) begin
        ahb_addr_op = ahb_q.pop_front();
        ahb_addr_busy = 1;
        ahb_hsel <= 1; ahb_htrans <= ahb_addr_op.seq ? 2'b11 : 2'b10; ahb_haddr <= ahb_addr_op.addr;
        ahb_hwrite <= ahb_addr_op.write; ahb_hsize <= ahb_addr_op.size; ahb_hburst <= ahb_addr_op.burst;
      end else begin
        ahb_hsel <= 0; ahb_htrans <= 2'b00; ahb_hwrite <= 0;
      end
    end
  end

  function automatic int ahb_push(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                                  logic [2:0] burst, bit seq);
    ahb_op_t op;
    op.write = write; op.addr = addr; op.wdata = wdata; op.size = size; op.burst = burst; op.seq = seq;
    op.key = ahb_key++;
    ahb_q.push_back(op);
    return op.key;
  endfunction

  task automatic ahb_wait(int key, output logic [31:0] rdata, output bit err, output bit aborted);
    while (!ahb_done.exists(key)) @(posedge fab_clk);
    rdata = ahb_done[key].rdata;
    err = ahb_done[key].err;
    aborted = ahb_done[key].aborted;
    ahb_done.delete(key);
  endtask

  task automatic ahb_xfer(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                          output bit err, input logic [2:0] size = 3'd2);
    int key;
    bit aborted;
    key = ahb_push(write, addr, wdata, size, 3'b000, 0);
    ahb_wait(key, rdata, err, aborted);
    ahb_aborted = aborted;
    if (err && !aborted) ahb_errors_seen++;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rd;
    bit          err;
    ahb_xfer(1, addr, data, rd, err);
    if (err) fail($sformatf("AHB write %h = %h answered ERROR", addr, data));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit err;
    ahb_xfer(0, addr, '0, data, err);
    if (err) fail($sformatf("AHB read %h answered ERROR", addr));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] exp, logic [31:0] mask, string what);
    logic [31:0] rd;
    reg_read(addr, rd);
    if ((rd & mask) !== (exp & mask)) fail($sformatf("%s: register %h read %h, expected %h (mask %h)", what, addr, rd, exp, mask));
  endtask

  // incrementing four-beat read burst, pipelined
  task automatic ahb_burst_read4(logic [11:0] addr, output logic [31:0] data [4]);
    int keys [4];
    bit err, aborted;
    for (int i = 0; i < 4; i++) keys[i] = ahb_push(0, addr + 12'(4 * i), '0, 3'd2, 3'b011, i > 0);
    for (int i = 0; i < 4; i++) begin
      ahb_wait(keys[i], data[i], err, aborted);
      if (err) fail("burst beat answered ERROR");
    end
  endtask

  // ===========================================================================
  // Utility functions
  // ===========================================================================
  task automatic cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic traffic_off();
    for (int s = 0; s < 4; s++) rq_rate[s] = 0;
    for (int p = 0; p < 2; p++) sq_rate[p] = 0;
  endtask

  function automatic bit bench_quiet();
    for (int s = 0; s < 4; s++) if (rq_q[s].size() > 0 || req_valid[s]) return 0;
    for (int p = 0; p < 2; p++) if (sq_q[p].size() > 0 || sq_out[p].size() > 0 || ac_valid[p]) return 0;
    for (int n = 0; n < 8; n++) if (!slice_idle[n]) return 0;
    if (u_ref.outstanding() != 0) return 0;
    return 1;
  endfunction

  task automatic wait_quiet(int limit = 5000);
    int n, calm;
    n = 0;
    calm = 0;
    while (calm < 16) begin
      @(posedge core_clk);
      calm = bench_quiet() ? calm + 1 : 0;
      n++;
      if (n == limit) begin
        fail($sformatf("no quiet state after %0d cycles (outstanding %0d)", limit, u_ref.outstanding()));
        u_ref.final_check();
        return;
      end
    end
  endtask

  task automatic wait_ready(logic [7:0] mask, int limit = 3000);
    logic [31:0] st;
    int          t0;
    t0 = cycle;
    do begin
      reg_read(REG_STATUS, st);
      if (cycle - t0 > limit) begin
        fail($sformatf("partitions not ready: STATUS %h, expected ready %b", st, mask));
        return;
      end
    end while (st[31:24] != mask);
  endtask

  task automatic wait_move_done(int limit = 20000);
    logic [31:0] st;
    int          t0;
    t0 = cycle;
    do begin
      reg_read(REG_STATUS, st);
      if (cycle - t0 > limit) begin
        fail($sformatf("move not done after %0d cycles (STATUS %h)", limit, st));
        return;
      end
    end while (st[0]);
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "move_done interrupt");
    reg_write(REG_IRQ_STATUS, 32'h1);
  endtask

  task automatic start_move(int nexts [64]);
    for (int b = 0; b < 64; b++) if (u_ref.nxt[b] != nexts[b]) reg_write(REG_BIND + 12'(4 * b), 32'(nexts[b]));
    reg_write(REG_COMMAND, 32'h1);
  endtask

  task automatic move_and_wait(int nexts [64], int limit = 20000);
    start_move(nexts);
    wait_move_done(limit);
  endtask

  task automatic init_bench();
    for (int n = 0; n < 8; n++) begin
      for (int s = 0; s < 256; s++)
        for (int w = 0; w < 8; w++) begin
          slice_st[n][s][w] = ST_I;
          slice_tag[n][s][w] = '0;
        end
    end
    core_rst_n = 0;
    fab_rst_n = 0;
    repeat (16) @(posedge core_clk);
    drive_fab_reset(1);
    drive_core_reset(1);
    repeat (4) @(posedge core_clk);
  endtask

  // Resets are driven at the falling edge, half a cycle away from every flop.
  task automatic drive_core_reset(bit level);
    @(negedge core_clk);
    core_rst_n = level;
  endtask

  task automatic drive_fab_reset(bit level);
    @(negedge fab_clk);
    fab_rst_n = level;
  endtask

  // low for exactly n core cycles
  task automatic pulse_core_reset(int n);
    drive_core_reset(0);
    repeat (n - 1) @(negedge core_clk);
    drive_core_reset(1);
  endtask

  task automatic wait_core_okay(string what);
    logic [31:0] rd;
    bit          err;
    for (int tries = 0; tries < 20; tries++) begin
      ahb_xfer(0, REG_ID, '0, rd, err);
      if (!err) return;
    end
    fail($sformatf("%s: no OKAY response after the core reset", what));
  endtask

  task automatic reset_binding_array(output int nexts [64]);
    for (int b = 0; b < 64; b++) nexts[b] = b % 8;
  endtask

  task automatic finish_test();
    traffic_off();
    for (int p = 0; p < 2; p++) cr_mode[p] = 0;
    for (int n = 0; n < 8; n++) begin
      slc_snp_hold[n] = 0; slc_wb_hold[n] = 0; slc_fill_hold[n] = 0;
    end
    wait_quiet();
    u_ref.final_check();
    u_ref.report();
    $display("test %s: %0d errors in %0d cycles", test_name, errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // lines of one slice, one per (bucket, set) pick
  function automatic logic [32:0] slice_line(int n, int k, int set, int seed);
    return make_line(n + 8 * (k % 8), set, seed);
  endfunction

  // Check bits of a tag entry: data bit j sits at the j-th Hamming position
  // that is not a power of two, and the overall parity makes the word even.
  function automatic logic [6:0] entry_check(logic [26:0] data);
    logic [6:0] check;
    int         position;
    check    = '0;
    position = 2;
    for (int j = 0; j < 27; j++) begin
      while ((position & (position - 1)) == 0) position++;
      if (data[j]) check[5:0] ^= 6'(position);
      position++;
    end
    check[6] = ^data ^ ^check[5:0];
    return check;
  endfunction

  // Line of slice n in a set, written in M, or the line whose S entry has every
  // check bit inverted from that M entry. The M entries of one bucket and set
  // do not reach the inverted code, the S entries do.
  function automatic logic [32:0] check_bit_line(int n, int set, bit inverted);
    logic [32:0] first, line;
    first = slice_line(n, 2, set, 20 + 8 * set + n);
    if (!inverted) return first;
    for (int seed = 1000; seed < 100000; seed++) begin
      line = slice_line(n, 2, set, seed);
      if (entry_check({ST_S, line[32:8]}) == ~entry_check({ST_M, first[32:8]})) return line;
    end
    fail($sformatf("no line of slice %0d in set %0d with inverted check bits", n, set));
    return first;
  endfunction

  // ===========================================================================
  // Monitors used by the tests
  // ===========================================================================
  int wb_first [8];
  int wb_last  [8];
  int wb_count [8];
  int wb_force_count [8];
  int wb_drains [8];
  int wb_drain_cycle [8];
  int wb_force_set [8];
  int wb_force_way [8];
  int slc_deliveries [8];
  int slc_forwards [8];
  int slc_main_updates [8];
  int slc_snp_answers [8];
  int slc_cmd_writes [8];
  int slc_fill_cycle [8];
  logic [3:0]  slc_forward_type [8];
  logic [7:0]  slc_forward_set [8];
  logic [2:0]  slc_forward_way [8];
  logic [24:0] slc_forward_tag [8];

  task automatic wait_commands(int n, int count, int limit = 2000);
    int t0;
    t0 = cycle;
    while (wb_count[n] < count) begin
      @(posedge core_clk);
      if (cycle - t0 > limit) begin
        fail($sformatf("slice %0d: %0d walker commands, waited for %0d", n, wb_count[n], count));
        return;
      end
    end
  endtask

  task automatic clear_wb_monitor();
    for (int n = 0; n < 8; n++) begin
      wb_first[n] = -1; wb_last[n] = -1; wb_count[n] = 0; wb_force_count[n] = 0; wb_drains[n] = 0;
      wb_drain_cycle[n] = -1; wb_force_set[n] = -1; wb_force_way[n] = -1;
    end
  endtask

  initial begin
    clear_wb_monitor();
    for (int n = 0; n < 8; n++) begin
      slc_deliveries[n] = 0;
      slc_forwards[n] = 0;
      slc_main_updates[n] = 0;
      slc_snp_answers[n] = 0;
      slc_cmd_writes[n] = 0;
      slc_fill_cycle[n] = -1;
    end
  end

  always @(posedge core_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (seen_slc_wb_valid[n] === 1'b1 && seen_slc_wb_ready[n]) begin
        if (verbose && (wb_count[n] < 3 || seen_slc_wb_drain[n] || seen_slc_wb_force[n]))
          note($sformatf("slice %0d command set %0d way %0d tag %h force %0d drain %0d", n, seen_slc_wb_set[n],
                         seen_slc_wb_way[n], seen_slc_wb_tag[n], seen_slc_wb_force[n], seen_slc_wb_drain[n]));
        if (seen_slc_wb_drain[n]) begin
          wb_drains[n]++;
          wb_drain_cycle[n] = cycle;
        end else begin
          if (wb_first[n] < 0) wb_first[n] = cycle;
          wb_last[n] = cycle;
          wb_count[n]++;
          if (seen_slc_wb_force[n]) begin
            wb_force_count[n]++;
            wb_force_set[n] = seen_slc_wb_set[n];
            wb_force_way[n] = seen_slc_wb_way[n];
          end
        end
      end
      if (seen_slc_req_valid[n] === 1'b1 && seen_slc_req_ready[n]) slc_deliveries[n]++;
      if (seen_slc_snp_valid[n] === 1'b1 && seen_slc_snp_ready[n]) begin
        slc_forwards[n]++;
        slc_forward_type[n] = seen_slc_snp_type[n];
        slc_forward_set[n]  = seen_slc_snp_set[n];
        slc_forward_way[n]  = seen_slc_snp_way[n];
        slc_forward_tag[n]  = seen_slc_snp_tag[n];
      end
      if (seen_slc_upd_valid[n] === 1'b1 && seen_slc_upd_ready[n]) begin
        if (seen_slc_upd_kind[n] != 2'(KIND_CMD)) slc_main_updates[n]++;
        if (seen_slc_upd_kind[n] == 2'(KIND_SNP)) slc_snp_answers[n]++;
        if (seen_slc_upd_kind[n] == 2'(KIND_CMD) && seen_slc_upd_write[n]) slc_cmd_writes[n]++;
        if (seen_slc_upd_kind[n] == 2'(KIND_FILL)) slc_fill_cycle[n] = cycle;
      end
    end
  end

  bit snoop_trace = 0;
  always @(posedge core_clk)
    if (snoop_trace && (seen_ac_valid[0] || seen_cr_valid[0] === 1'b1))
      $display("[cycle %0d] ac valid %0d ready %0d addr %h | cr valid %0d ready %0d resp %05b", cycle,
               seen_ac_valid[0], seen_ac_ready[0], seen_ac_addr[0], seen_cr_valid[0], seen_cr_ready[0], seen_cr_resp[0]);

  bit ahb_trace = 0;
  always @(posedge fab_clk)
    if (ahb_trace)
      $display("[%0t] ahb sel %0d trans %0d addr %h write %0d wdata %h | readyout %0d resp %0d rdata %h",
               $time, seen_ahb_hsel, seen_ahb_htrans, seen_ahb_haddr, seen_ahb_hwrite, seen_ahb_hwdata, seen_ahb_hreadyout,
               seen_ahb_hresp, seen_ahb_hrdata);

  // ===========================================================================
  // Watchdog
  // ===========================================================================
  int watchdog_cycles = 30000;

  always @(posedge core_clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      u_ref.final_check();
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ===========================================================================
  // Test: latency
  // ===========================================================================
  task automatic test_latency();
    logic [32:0] lines [8][4];
    logic [3:0]  types [4];
    int          lat_min, lat_max, lat;
    logic [4:0]  resp, exp;
    logic [1:0]  st;
    logic [32:0] dirty [8];
    logic [3:0]  codes [8];
    $display("latency: uncontended snoops to every partition from both ports, hits and misses, exact crresp and one latency for all");
    watchdog_cycles = 12000;
    types = '{SNP_READ_ONCE, SNP_READ_SHARED, SNP_CLEAN_INVALID, SNP_CLEAN_SHARED};
    codes = '{4'd4, 4'd5, 4'd6, 4'd10, 4'd11, 4'd12, 4'd14, 4'd15};
    init_bench();
    wait_ready(8'hFF);
    note("partitions ready");

    for (int n = 0; n < 8; n++)
      for (int k = 0; k < 4; k++) begin
        lines[n][k] = slice_line(n, k, 17 * n + 5 * k, 11 + k);
        push_req(k, lines[n][k], (k == 1) ? OP_WRITE : OP_READ);
      end
    wait_quiet();
    note("lines in place");

    lat_min = 1000;
    lat_max = 0;
    for (int p = 0; p < 2; p++)
      for (int n = 0; n < 8; n++)
        for (int k = 0; k < 5; k++) begin
          logic [32:0] line;
          logic [3:0]  t;
          line = (k < 4) ? lines[n][k] : slice_line(n, 3, 200 + n, 99 + p);
          t = types[(k + p) % 4];
          st = slice_state_of(n, line);
          exp = snoop_resp(t, st, 0);
          snoop(p, line, t, resp, lat);
          if (resp !== exp) fail($sformatf("latency: port %0d partition %0d line %h %s type %b: crresp %05b, expected %05b",
                                           p, n, line, state_name(st), t, resp, exp));
          if (lat < lat_min) lat_min = lat;
          if (lat > lat_max) lat_max = lat;
          wait_quiet();
        end
    $display("snoop latency over %0d snoops: min %0d, max %0d cycles", 80, lat_min, lat_max);
    $display("FIGURE snoop_latency %0d", lat_max);
    if (lat_max > 10) fail($sformatf("snoop latency %0d exceeds 10", lat_max));
    if (lat_min != lat_max) fail("uncontended snoops differ in latency, so AC order is not kept by path length");

    // undefined snoop codes, one per partition, on lines in M
    $display("latency: undefined acsnoop codes to lines in M, answered and forwarded as ReadOnce");
    for (int n = 0; n < 8; n++) begin
      dirty[n] = slice_line(n, 5, 90 + n, 40 + n);
      push_req(n % 4, dirty[n], OP_WRITE);
    end
    wait_quiet();
    for (int n = 0; n < 8; n++) begin
      int    forwards;
      string what;
      what = $sformatf("undefined snoop code %b to a line in M", codes[n]);
      forwards = slc_forwards[n];
      expect_snoop(n % 2, dirty[n], codes[n], snoop_resp(SNP_READ_ONCE, ST_M, 0), what);
      wait_quiet();
      if (slc_forwards[n] - forwards != 1) fail($sformatf("%s: %0d forwards to slice %0d", what, slc_forwards[n] - forwards, n));
      else if (slc_forward_type[n] !== SNP_READ_ONCE)
        fail($sformatf("%s: forward carried slc%0d_snp_type %b, expected 0000", what, n, slc_forward_type[n]));
      if (slice_state_of(n, dirty[n]) != ST_M) fail($sformatf("%s: line left in %s", what, state_name(slice_state_of(n, dirty[n]))));
    end
    finish_test();
  endtask

  // ===========================================================================
  // Test: walk
  // ===========================================================================
  task automatic test_walk();
    int nexts [64];
    int count, walk, lat;
    int ways [8];
    logic [32:0] lines [256];
    logic [32:0] first [8], late [8], fresh [8];
    logic [4:0]  resp;
    $display("walk: partition 0 walks for bucket 0 with moving lines in sets 0 and 255 (figure), then in every set and all of set 255 (dense count); commands, drains, rebind");
    watchdog_cycles = 30000;
    init_bench();
    wait_ready(8'hFF);
    reset_binding_array(nexts);

    // uncontended pass
    push_req(0, make_line(0, 0, 3), OP_WRITE);
    push_req(1, make_line(0, 255, 4), OP_READ);
    for (int s = 1; s < 255; s += 2) push_req(2 + s % 2, make_line(8, s, 5), OP_READ);
    wait_quiet();
    clear_wb_monitor();
    nexts[0] = 1;
    move_and_wait(nexts);
    walk = wb_last[0] - wb_first[0] + 1;
    $display("walk: sparse pass, %0d commands on slice 0 from cycle %0d to %0d, %0d drains", wb_count[0], wb_first[0], wb_last[0], wb_drains[0]);
    if (wb_count[0] != 2) fail($sformatf("walk: %0d commands, expected 2", wb_count[0]));
    if (wb_drains[0] != 2) fail($sformatf("walk: %0d drain commands, expected 2", wb_drains[0]));
    for (int n = 1; n < 8; n++) if (wb_count[n] != 0 || wb_drains[n] != 0) fail($sformatf("walk: slice %0d walked", n));
    $display("FIGURE walk_cycles %0d", walk);
    if (walk > 256) fail($sformatf("walk took %0d cycles, bound 256", walk));
    expect_snoop(0, make_line(0, 0, 3), SNP_READ_SHARED, 5'b00000, "walked line in set 0");
    expect_snoop(1, make_line(0, 255, 4), SNP_READ_SHARED, 5'b00000, "walked line in set 255");

    // dense pass: bucket 0 returns to slice 0, which then holds one of its lines in every set
    nexts[0] = 0;
    move_and_wait(nexts);
    for (int s = 0; s < 256; s++) begin
      lines[s] = make_line(0, s, 300 + s);
      push_req(s % 4, lines[s], (s % 3 == 0) ? OP_WRITE : OP_READ);
    end
    for (int w = 1; w < 8; w++) push_req(w % 4, make_line(0, 255, 700 + w), OP_READ);
    wait_quiet();
    count = 0;
    for (int s = 0; s < 256; s++) if (slice_state_of(0, lines[s]) != ST_I) count++;
    if (count != 256) fail($sformatf("walk setup: slice 0 holds %0d of 256 lines", count));
    // The command port slows down late in the pass and set 255 holds eight moving
    // lines, so the closing drain waits for queue space while snoops read sets
    // whose lines are already gone.
    clear_wb_monitor();
    nexts[0] = 1;
    start_move(nexts);
    while (wb_count[0] < 200 && cycle < watchdog_cycles - 2000) @(posedge core_clk);
    slc_wb_ready_pct[0] = 10;
    sq_pool = '{buckets: buckets_of(0), set_lo: 0, set_hi: 150, tags: 4, tag_base: 500};
    for (int p = 0; p < 2; p++) sq_rate[p] = 30;
    wait_move_done();
    traffic_off();
    slc_wb_ready_pct[0] = 100;
    $display("walk: dense pass, %0d commands on slice 0 in %0d cycles, %0d drains", wb_count[0], wb_last[0] - wb_first[0] + 1, wb_drains[0]);
    if (wb_count[0] != 263) fail($sformatf("walk: %0d commands in the dense pass, expected 263", wb_count[0]));
    if (wb_drains[0] != 2) fail($sformatf("walk: %0d drain commands in the dense pass, expected 2", wb_drains[0]));

    // old lines are gone, the bucket now routes to slice 1
    for (int s = 0; s < 256; s += 37) expect_snoop(s % 2, lines[s], SNP_READ_SHARED, 5'b00000, "walked line");
    for (int s = 0; s < 16; s++) push_req(s % 4, make_line(0, s, 900 + s), OP_WRITE);
    wait_quiet();
    for (int s = 0; s < 16; s++)
      expect_snoop(s % 2, make_line(0, s, 900 + s), SNP_READ_ONCE, snoop_resp(SNP_READ_ONCE, ST_M, 0), "moved bucket at slice 1");

    // CMD answers that yield to the walker, in every partition
    $display("walk: every slice loses a bucket, a fill lands in a way whose CMD answer waits, snoops meet waiting answers");
    for (int n = 0; n < 8; n++) begin
      first[n] = make_line(16 + n, 3, 40 + n);
      late[n]  = make_line(16 + n, 150, 50 + n);
      fresh[n] = make_line(24 + n, 3, 60 + n);
      push_req(n % 4, first[n], OP_READ_UNIQUE);
      push_req((n + 1) % 4, late[n], OP_WRITE);
    end
    wait_quiet();
    for (int n = 0; n < 8; n++) begin
      ways[n] = -1;
      for (int w = 0; w < 8; w++) if (slice_st[n][3][w] == ST_E && slice_tag[n][3][w] == first[n][32:8]) ways[n] = w;
      nexts[16 + n] = (n + 1) % 8;
    end
    clear_wb_monitor();
    start_move(nexts);
    for (int n = 0; n < 8; n++) wait_commands(n, 1);
    cycles(8);
    for (int n = 0; n < 8; n++) begin
      slc_force_victim[n] = ways[n];
      slc_fill_min[n] = 2; slc_fill_max[n] = 2;
      push_req(n % 4, fresh[n], OP_WRITE);
    end
    wait_commands(2, 2);
    wait_commands(5, 2);
    cycles(45);
    snoop(0, late[2], SNP_READ_SHARED, resp, lat);
    $display("walk: snoop to a line whose CMD answer waits behind the walker answered %05b", resp);
    snoop(1, late[5], SNP_CLEAN_INVALID, resp, lat);
    wait_move_done();
    for (int n = 0; n < 8; n++) begin
      slc_force_victim[n] = -1;
      slc_fill_min[n] = 6; slc_fill_max[n] = 30;
    end
    for (int n = 0; n < 8; n++) begin
      if (slice_state_of(n, fresh[n]) != ST_M) fail($sformatf("walk: fill into a walked way of slice %0d was not installed", n));
      expect_snoop(n % 2, fresh[n], SNP_READ_ONCE, 5'b11001, $sformatf("slice %0d fill written after the CMD answer of its way", n));
      expect_snoop(n % 2, first[n], SNP_READ_ONCE, 5'b00000, $sformatf("slice %0d walked line after the move", n));
    end

    // three CMD answers queue behind a snoop flood, then a fill into the way of the third
    $display("walk: every slice loses a bucket with three lines in set 70, a fill waits for the three CMD answers");
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < 3; i++) push_req((n + i) % 4, make_line(32 + n, 70, 10 * n + i), OP_READ_UNIQUE);
      nexts[32 + n] = (n + 1) % 8;
    end
    wait_quiet();
    // the fill takes the way of the last of the three commands, which follow way order
    for (int n = 0; n < 8; n++) begin
      ways[n] = -1;
      for (int w = 0; w < 8; w++) if (slice_st[n][70][w] != ST_I && bucket_of({slice_tag[n][70][w], 8'd70}) == 32 + n) ways[n] = w;
      slc_force_victim[n] = ways[n];
      slc_fill_hold[n] = 1;
      slc_fill_min[n] = 1; slc_fill_max[n] = 1;
    end
    clear_wb_monitor();
    start_move(nexts);
    begin
      int held;
      held = 0;
      while (held < 8) begin
        @(posedge core_clk);
        for (int n = 0; n < 8; n++)
          if (wb_drains[n] > 0 && !slc_wb_hold[n]) begin
            slc_wb_hold[n] = 1;
            held++;
          end
        if (cycle > watchdog_cycles - 2000) break;
      end
    end
    for (int n = 0; n < 8; n++) push_req(n % 4, make_line(40 + n, 70, 500 + n), OP_READ_UNIQUE);
    cycles(400);
    for (int n = 0; n < 8; n++) begin
      int t0;
      for (int i = 0; i < 24; i++) void'(push_snoop(i % 2, make_line(40 + n, 100 + i, 600 + i), SNP_READ_ONCE));
      cycles(1 + n % 3);
      slc_wb_hold[n] = 0;
      t0 = cycle;
      while (slice_st[n][70][ways[n]] != ST_I && cycle - t0 < 100) @(posedge core_clk);
      slc_fill_hold[n] = 0;
      for (int p = 0; p < 2; p++) while (sq_q[p].size() > 0 || sq_out[p].size() > 0) @(posedge core_clk);
    end
    wait_move_done();
    for (int n = 0; n < 8; n++) begin
      slc_force_victim[n] = -1;
      slc_fill_min[n] = 6; slc_fill_max[n] = 30;
      expect_snoop(n % 2, make_line(40 + n, 70, 500 + n), SNP_READ_ONCE, 5'b11001,
                   $sformatf("slice %0d fill written after three queued CMD answers", n));
    end

    // A lone CMD answer waits while the walker reads sets 1 to 254. Two snoops to its line follow
    // each other in that window, the second after the first's response and its SNP update. The
    // first hits the old entry in M and takes the dirty line, so the second must never be answered
    // from that entry. After a ReadShared the forward's S is allowed while it is listed.
    $display("walk: sparse walk with the CMD answer of a dirty line waiting, then two snoops to that line");
    for (int r = 0; r < 2; r++) begin
      int          b, p, t0, key, answers, forwards;
      logic [32:0] x;
      logic [4:0]  early, late;
      string       what;
      b = 56 + r;
      p = b % 8;
      x = make_line(b, 0, 70 + r);
      if (r) what = "ReadShared then ReadShared";
      else what = "ReadUnique then ReadShared";
      push_req(0, x, OP_WRITE);
      push_req(1, make_line(b, 255, 80 + r), OP_WRITE);
      wait_quiet();
      if (slice_state_of(p, x) != ST_M) fail($sformatf("walk, %s: setup line not in M", what));
      clear_wb_monitor();
      nexts[b] = (p + 2) % 8;
      start_move(nexts);
      t0 = cycle;
      while (!(seen_slc_upd_valid[p] === 1'b1 && seen_slc_upd_ready[p] && seen_slc_upd_kind[p] == 2'(KIND_CMD) &&
               seen_slc_upd_write[p] && seen_slc_upd_set[p] == 8'd0) && cycle - t0 < 3000) @(posedge core_clk);
      if (cycle - t0 >= 3000) fail($sformatf("walk, %s: no CMD answer for set 0 of slice %0d", what, p));

      answers = slc_snp_answers[p];
      forwards = slc_forwards[p];
      key = push_snoop(0, x, r ? SNP_READ_SHARED : SNP_READ_UNIQUE);
      wait_snoop(key, early, lat);
      if (early !== (r ? 5'b11101 : 5'b10101))
        fail($sformatf("walk, %s: first snoop answered %05b, expected %05b from the old entry in M", what, early,
                       r ? 5'b11101 : 5'b10101));
      t0 = cycle;
      while (slc_snp_answers[p] == answers && cycle - t0 < 200) @(posedge core_clk);
      if (slc_forwards[p] - forwards != 1)
        fail($sformatf("walk, %s: %0d forwards to slice %0d for the first snoop", what, slc_forwards[p] - forwards, p));
      if (slc_snp_answers[p] == answers) fail($sformatf("walk, %s: the first snoop's forward was never answered", what));

      key = push_snoop(1, x, SNP_READ_SHARED);
      wait_snoop(key, late, lat);
      note($sformatf("walk, %s: answered %05b, then %05b", what, early, late));
      if (wb_count[p] != 1) fail($sformatf("walk, %s: the walk reached set 255 before the second snoop was answered", what));
      if (r == 0 && late !== 5'b00000)
        fail($sformatf("walk, %s: second snoop answered %05b, expected 00000", what, late));
      if (r == 1 && late !== 5'b00000 && late !== 5'b01001)
        fail($sformatf("walk, %s: second snoop answered %05b after the first got %05b, expected 00000 or 01001",
                       what, late, early));
      wait_move_done();
    end

    // The same two snoops where the slice's SNP update cannot be matched to the CMD answer
    // by its own fields. In the first pair of rounds the update that writes nothing names
    // another set and way. In the second the slice invalidates the line at once but presents
    // its CMD updates 60 cycles after each command, so the SNP update comes first.
    $display("walk: the same two snoops with SNP updates naming another way, then with CMD updates held by the slice");
    for (int i = 0; i < 4; i++) begin
      int          b, p, t0, key, answers, forwards, cmd_writes;
      bit          held;
      logic [32:0] x;
      logic [4:0]  early, late;
      string       what;
      held = i >= 2;
      b = 58 + i;
      p = b % 8;
      x = make_line(b, 0, 90 + i);
      what = {held ? "held CMD update, " : "SNP update naming another way, ",
              (i % 2) ? "ReadShared then ReadShared" : "ReadUnique then ReadShared"};
      push_req(0, x, OP_WRITE);
      push_req(1, make_line(b, 255, 100 + i), OP_WRITE);
      wait_quiet();
      if (slice_state_of(p, x) != ST_M) fail($sformatf("walk, %s: setup line not in M", what));
      slc_snp_scramble[p] = !held;
      slc_cmd_upd_delay[p] = held ? 60 : 0;
      clear_wb_monitor();
      nexts[b] = (p + 2) % 8;
      start_move(nexts);

      // The first snoop goes once the partition holds the line's CMD answer or, when the
      // slice holds that answer back, once the slice has taken the command.
      t0 = cycle;
      if (held) wait_commands(p, 1, 3000);
      else begin
        while (!(seen_slc_upd_valid[p] === 1'b1 && seen_slc_upd_ready[p] && seen_slc_upd_kind[p] == 2'(KIND_CMD) &&
                 seen_slc_upd_write[p] && seen_slc_upd_set[p] == 8'd0) && cycle - t0 < 3000) @(posedge core_clk);
        if (cycle - t0 >= 3000) fail($sformatf("walk, %s: no CMD answer for set 0 of slice %0d", what, p));
      end
      answers = slc_snp_answers[p];
      forwards = slc_forwards[p];
      cmd_writes = slc_cmd_writes[p];
      key = push_snoop(0, x, (i % 2) ? SNP_READ_SHARED : SNP_READ_UNIQUE);
      wait_snoop(key, early, lat);
      if (early !== ((i % 2) ? 5'b11101 : 5'b10101))
        fail($sformatf("walk, %s: first snoop answered %05b, expected %05b from the old entry in M", what, early,
                       (i % 2) ? 5'b11101 : 5'b10101));
      t0 = cycle;
      while (slc_snp_answers[p] == answers && cycle - t0 < 200) @(posedge core_clk);
      if (slc_forwards[p] - forwards != 1)
        fail($sformatf("walk, %s: %0d forwards to slice %0d for the first snoop", what, slc_forwards[p] - forwards, p));
      if (slc_snp_answers[p] == answers) fail($sformatf("walk, %s: the first snoop's forward was never answered", what));

      // The second snoop leaves room for the first one's data, as the interconnect would.
      cycles(6);
      key = push_snoop(1, x, SNP_READ_SHARED);
      wait_snoop(key, late, lat);
      note($sformatf("walk, %s: answered %05b, then %05b", what, early, late));
      if (wb_count[p] != 1) fail($sformatf("walk, %s: the walk reached set 255 before the second snoop was answered", what));
      if (held && slc_cmd_writes[p] != cmd_writes)
        fail($sformatf("walk, %s: the CMD update came before the second snoop was answered", what));
      if (i % 2 == 0 && late !== 5'b00000)
        fail($sformatf("walk, %s: second snoop answered %05b, expected 00000", what, late));
      if (i % 2 == 1 && late !== 5'b00000 && late !== 5'b01001)
        fail($sformatf("walk, %s: second snoop answered %05b after the first got %05b, expected 00000 or 01001",
                       what, late, early));
      wait_move_done();
      slc_snp_scramble[p] = 0;
      slc_cmd_upd_delay[p] = 0;
    end

    // Two dirty lines of a moving bucket share set 0, so two commands are outstanding when the
    // slice answers the forward of the first snoop with an update that writes nothing. Buckets
    // 48 to 55 rotate by one slice a round, so every partition loses one bucket and lists exactly
    // one forward a round, and in eight rounds that forward takes every slot of every list.
    // The slices hold their CMD updates 100 cycles, which covers both snoops of all eight
    // partitions and still ends well before the walk reaches set 255.
    $display("walk: two CMD updates held by every slice while a snoop's forward waits, in every slot of every list");
    for (int r = 0; r < 8; r++) begin
      int          t0, done, elapsed;
      int          owner [8], key [8], answers [8], forwards [8], cmd_writes [8];
      logic [32:0] x [8];
      logic [4:0]  early [8], late [8];
      string       codes;

      // two lines in M in set 0 and one in set 255 at the current owner
      for (int i = 0; i < 8; i++) begin
        owner[i] = nexts[48 + i];
        x[i] = make_line(48 + i, 0, 2000 + 8 * r + i);
        push_req(i % 4, make_line(48 + i, 0, 3000 + 8 * r + i), OP_WRITE);
        push_req((i + 1) % 4, x[i], OP_WRITE);
        push_req((i + 2) % 4, make_line(48 + i, 255, 4000 + 8 * r + i), OP_WRITE);
      end
      wait_quiet();
      for (int i = 0; i < 8; i++) begin
        if (slice_state_of(owner[i], x[i]) != ST_M ||
            slice_state_of(owner[i], make_line(48 + i, 0, 3000 + 8 * r + i)) != ST_M)
          fail($sformatf("walk, round %0d: setup lines of bucket %0d not in M at slice %0d", r, 48 + i, owner[i]));
        slc_cmd_upd_delay[owner[i]] = 100;
        nexts[48 + i] = (owner[i] + 1) % 8;
      end
      clear_wb_monitor();
      start_move(nexts);
      for (int n = 0; n < 8; n++) wait_commands(n, 2, 3000);

      // first snoops on port 0
      for (int i = 0; i < 8; i++) begin
        answers[i]    = slc_snp_answers[owner[i]];
        forwards[i]   = slc_forwards[owner[i]];
        cmd_writes[i] = slc_cmd_writes[owner[i]];
        key[i] = push_snoop(0, x[i], SNP_READ_UNIQUE);
      end
      for (int i = 0; i < 8; i++) begin
        wait_snoop(key[i], early[i], lat);
        if (early[i] !== 5'b10101)
          fail($sformatf("walk, round %0d: ReadUnique to slice %0d answered %05b, expected 10101 from the old entry in M",
                         r, owner[i], early[i]));
      end
      t0 = cycle;
      do begin
        @(posedge core_clk);
        done = 0;
        for (int i = 0; i < 8; i++) if (slc_snp_answers[owner[i]] != answers[i]) done++;
      end while (done < 8 && cycle - t0 < 200);
      for (int i = 0; i < 8; i++) begin
        if (slc_forwards[owner[i]] - forwards[i] != 1)
          fail($sformatf("walk, round %0d: %0d forwards to slice %0d for the first snoop", r,
                         slc_forwards[owner[i]] - forwards[i], owner[i]));
        if (slc_snp_answers[owner[i]] == answers[i])
          fail($sformatf("walk, round %0d: the forward to slice %0d was never answered", r, owner[i]));
      end

      // second snoops on port 1, after room for the data
      cycles(6);
      for (int i = 0; i < 8; i++) key[i] = push_snoop(1, x[i], SNP_READ_SHARED);
      for (int i = 0; i < 8; i++) wait_snoop(key[i], late[i], lat);
      elapsed = 0;
      for (int n = 0; n < 8; n++) if (cycle - wb_first[n] > elapsed) elapsed = cycle - wb_first[n];
      for (int i = 0; i < 8; i++) begin
        if (wb_count[owner[i]] != 2)
          fail($sformatf("walk, round %0d: slice %0d had %0d commands before the second snoops were answered, expected 2",
                         r, owner[i], wb_count[owner[i]]));
        if (slc_cmd_writes[owner[i]] != cmd_writes[i])
          fail($sformatf("walk, round %0d: a CMD update of slice %0d came before the second snoop was answered", r, owner[i]));
        if (late[i] !== 5'b00000)
          fail($sformatf("walk, round %0d: ReadShared to slice %0d answered %05b after the ReadUnique, expected 00000",
                         r, owner[i], late[i]));
      end

      // codes listed by slice
      codes = "";
      for (int n = 0; n < 8; n++)
        for (int i = 0; i < 8; i++) if (owner[i] == n) codes = {codes, $sformatf(" %05b", late[i])};
      note($sformatf("walk, round %0d: ReadShared after ReadUnique answered%s, %0d cycles after the first command",
                     r, codes, elapsed));
      wait_move_done();
      for (int n = 0; n < 8; n++) slc_cmd_upd_delay[n] = 0;
    end

    // The commands of all moving lines and the closing drain fit in the default queue of 24,
    // so on release they reach the slice one a cycle. The slice is kept always ready with no
    // command delay, so that its own four-entry command FIFO never stalls the port.
    begin
      localparam int MOVING_LINES = 22;
      int          p, t0, released, ready_pct, cmd_delay;
      logic [32:0] held_lines [MOVING_LINES];
      p = 6;
      $display("walk: slice %0d holds its command port through a pass of %0d commands in sets 0 to 2, then takes them and the closing drain",
               p, MOVING_LINES);
      for (int i = 0; i < MOVING_LINES; i++) begin
        held_lines[i] = make_line(62, i / 8, 5000 + i);
        push_req(i % 4, held_lines[i], (i % 2) ? OP_WRITE : OP_READ_UNIQUE);
      end
      wait_quiet();
      count = 0;
      for (int i = 0; i < MOVING_LINES; i++) if (slice_state_of(p, held_lines[i]) != ST_I) count++;
      if (count != MOVING_LINES)
        fail($sformatf("walk setup: slice %0d holds %0d of %0d lines of bucket 62", p, count, MOVING_LINES));

      ready_pct = slc_wb_ready_pct[p];
      cmd_delay = slc_cmd_delay[p];
      slc_wb_ready_pct[p] = 100;
      slc_cmd_delay[p]    = 0;
      clear_wb_monitor();
      nexts[62] = 7;
      start_move(nexts);
      t0 = cycle;
      while (wb_drains[p] == 0 && cycle - t0 < 3000) @(posedge core_clk);
      slc_wb_hold[p] = 1;

      // The pass ends about 255 cycles after the opening drain, so 320 leaves a margin.
      cycles(320);
      if (wb_count[p] != 0 || wb_drains[p] != 1)
        fail($sformatf("walk, held port: slice %0d took %0d commands and %0d drains while held, expected only the opening drain",
                       p, wb_count[p], wb_drains[p]));
      slc_wb_hold[p] = 0;
      released = cycle;
      wait_move_done();
      slc_wb_ready_pct[p] = ready_pct;
      slc_cmd_delay[p]    = cmd_delay;

      $display("walk: held port, %0d commands on slice %0d in cycles %0d to %0d, closing drain at %0d, released at %0d",
               wb_count[p], p, wb_first[p], wb_last[p], wb_drain_cycle[p], released);
      if (wb_count[p] != MOVING_LINES)
        fail($sformatf("walk, held port: %0d commands on slice %0d, expected %0d", wb_count[p], p, MOVING_LINES));
      if (wb_drains[p] != 2) fail($sformatf("walk, held port: %0d drain commands on slice %0d, expected 2", wb_drains[p], p));
      if (wb_last[p] - wb_first[p] != MOVING_LINES - 1 || wb_drain_cycle[p] - wb_first[p] != MOVING_LINES)
        fail($sformatf("walk, held port: slice %0d took %0d commands and the closing drain over %0d cycles, expected %0d in a row from the queue",
                       p, MOVING_LINES, wb_drain_cycle[p] - wb_first[p] + 1, MOVING_LINES + 1));
      if (wb_first[p] - released > 2)
        fail($sformatf("walk, held port: first command reached slice %0d %0d cycles after the release, bound 2",
                       p, wb_first[p] - released));
    end
    finish_test();
  endtask

  // ===========================================================================
  // Test: workload
  // ===========================================================================
  task automatic test_workload();
    int nexts [64];
    int t0, t1, h0, h1, moves;
    real rate;
    $display("workload: all eight walkers flushing while both snoop ports and all four request streams run at full rate");
    watchdog_cycles = 20000;
    init_bench();
    wait_ready(8'hFF);

    // lines of the buckets that will move
    rq_pool = '{buckets: 64'hFF, set_lo: 0, set_hi: 255, tags: 2, tag_base: 0};
    for (int s = 0; s < 4; s++) rq_rate[s] = 100;
    cycles(400);
    traffic_off();
    wait_quiet();

    // full rate
    rq_pool = '{buckets: ~64'hFF, set_lo: 0, set_hi: 255, tags: 4, tag_base: 10};
    sq_pool = '{buckets: '1, set_lo: 0, set_hi: 255, tags: 4, tag_base: 0};
    sq_inval_pct = 15;
    for (int s = 0; s < 4; s++) rq_rate[s] = 100;
    for (int p = 0; p < 2; p++) sq_rate[p] = 100;
    cycles(100);
    clear_wb_monitor();
    t0 = cycle;
    h0 = 0;
    for (int s = 0; s < 4; s++) h0 += rq_count[s];
    moves = 0;
    while (cycle - t0 < 2500) begin
      for (int b = 0; b < 64; b++) nexts[b] = b % 8;
      if (moves % 2 == 0) for (int b = 0; b < 8; b++) nexts[b] = (b + 1) % 8;
      move_and_wait(nexts);
      moves++;
    end
    t1 = cycle;
    h1 = 0;
    for (int s = 0; s < 4; s++) h1 += rq_count[s];
    rate = real'(h1 - h0) / real'(t1 - t0);
    $display("workload: %0d requests in %0d cycles over %0d moves, %0d and %0d snoops", h1 - h0, t1 - t0, moves, sq_count[0], sq_count[1]);
    for (int n = 0; n < 8; n++) begin
      $display("workload: slice %0d got %0d walker commands and %0d drains", n, wb_count[n], wb_drains[n]);
      if (wb_drains[n] != 2 * moves) fail($sformatf("workload: slice %0d sent %0d drains in %0d moves", n, wb_drains[n], moves));
    end
    $display("FIGURE requests_per_cycle %0.2f", rate);
    reg_expect(REG_ECC_COUNT, 32'h0, '1, "ECC_COUNT with no error injected");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hC, "no ECC interrupt with no error injected");
    // The specification derives about 2.9 for a slice that is always ready, and sets no target.
    if (rate < 2.6) fail($sformatf("request rate %0.2f per cycle is more than 10%% below the derived 2.9", rate));
    if (rate > 4.0) fail("request rate above the offered 4 per cycle");
    finish_test();
  endtask

  // ===========================================================================
  // Test: move with gating, refills in walked sets, gate then move back
  // ===========================================================================
  task automatic test_move_gate();
    int nexts [64];
    int earlier, key, lat, released;
    logic [32:0] held;
    logic [4:0]  resp;
    $display("move_gate: move under traffic with refills of walked sets from staying buckets, delayed drain, gating, ungating, move back");
    watchdog_cycles = 25000;
    init_bench();
    wait_ready(8'hFF);

    // hot sets and many tags, so ways of walked sets are refilled during the walk
    rq_pool = '{buckets: '1, set_lo: 0, set_hi: 15, tags: 6, tag_base: 0};
    sq_pool = '{buckets: '1, set_lo: 0, set_hi: 15, tags: 6, tag_base: 0};
    for (int s = 0; s < 4; s++) rq_rate[s] = 60;
    for (int p = 0; p < 2; p++) sq_rate[p] = 30;
    slc_wb_ready_pct[2] = 20;
    slc_cmd_delay[2] = 4;
    slc_drain_delay[2] = 150;
    slc_fill_min[2] = 20;
    slc_fill_max[2] = 120;
    cycles(500);

    $display("move_gate: bucket 2 and 18 leave slice 2, drain answer delayed 150 cycles");
    reset_binding_array(nexts);
    nexts[2] = 3;
    nexts[18] = 5;
    move_and_wait(nexts);
    if (slice_drain_answer_cycle[2] < 0) fail("move_gate: slice 2 never answered its drain");
    slc_wb_ready_pct[2] = 100;
    slc_drain_delay[2] = 0;
    cycles(200);

    $display("move_gate: every bucket of slice 7 leaves, slice 7 is gated");
    for (int b = 0; b < 64; b++) if (b % 8 == 7) nexts[b] = (b / 8) % 7;
    move_and_wait(nexts);
    if (!(seen_pwr_gate_req[7] && seen_pwr_gate_ack[7])) fail("move_gate: slice 7 not gated after losing every bucket");
    cycles(300);

    $display("move_gate: bucket 7 moves back to the gated slice 7");
    pwr_fall_delay[7] = 40;
    earlier = slc_deliveries[7];
    nexts[7] = 7;
    move_and_wait(nexts);
    if (seen_pwr_gate_req[7] || seen_pwr_gate_ack[7]) fail("move_gate: slice 7 still gated after gaining bucket 7");
    cycles(600);
    if (slc_deliveries[7] == earlier) fail("move_gate: no request reached slice 7 after it gained bucket 7");

    $display("move_gate: back to the reset binding");
    reset_binding_array(nexts);
    move_and_wait(nexts);
    cycles(200);
    traffic_off();
    wait_quiet();
    wait_ready(8'hFF);

    // forward held at a losing slice across the end of its walk
    $display("move_gate: bucket 4 leaves slice 4 while a forward to slice 4 is held past the end of the walk");
    held = make_line(12, 230, 61);
    push_req(0, held, OP_WRITE);
    push_req(1, make_line(4, 200, 62), OP_READ);
    wait_quiet();
    clear_wb_monitor();
    nexts[4] = 6;
    start_move(nexts);
    while (!(seen_slc_wb_valid[4] === 1'b1 && seen_slc_wb_ready[4] && seen_slc_wb_set[4] >= 200)) begin
      @(posedge core_clk);
      if (cycle > watchdog_cycles - 2000) break;
    end
    slc_snp_hold[4] = 1;
    key = push_snoop(0, held, SNP_READ_SHARED);
    cycles(20);
    earlier = slc_deliveries[6];
    push_req(2, make_line(4, 31, 63), OP_WRITE);
    while (wb_drains[4] < 2 || slice_drain_answer_cycle[4] <= wb_last[4]) begin
      @(posedge core_clk);
      if (cycle > watchdog_cycles - 2000) break;
    end
    cycles(100);
    if (slc_deliveries[6] != earlier) fail("move_gate: bucket 4 rebound while slice 4 held a forward");
    reg_expect(REG_STATUS, 32'h1, 32'h1, "move waits for the held forward");
    released = cycle;
    slc_snp_hold[4] = 0;
    while (slc_deliveries[6] == earlier && cycle - released < 1000) @(posedge core_clk);
    $display("move_gate: forward released at cycle %0d, first request of bucket 4 at slice 6 in cycle %0d", released, cycle);
    wait_move_done();
    wait_snoop(key, resp, lat);
    if (resp !== 5'b11101) fail($sformatf("move_gate: held forward's snoop answered %05b, expected 11101", resp));
    finish_test();
  endtask

  // ===========================================================================
  // Test: core reset alone
  // ===========================================================================
  task automatic test_core_reset();
    int nexts [64];
    logic [31:0] rd;
    bit err, ok;
    int tries;
    $display("core_reset: core reset in mid-traffic with an AHB write in flight, ERROR during reset, access right after; reset with slice 7 gated");
    watchdog_cycles = 25000;
    init_bench();
    wait_ready(8'hFF);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    for (int s = 0; s < 4; s++) rq_rate[s] = 70;
    for (int p = 0; p < 2; p++) sq_rate[p] = 50;
    cycles(300);

    // write in flight when the core reset arrives
    fork
      begin
        logic [31:0] r;
        bit e;
        ahb_xfer(1, REG_IRQ_ENABLE, 32'h1C, r, e);
        $display("core_reset: write in flight answered %s", e ? "ERROR" : "OKAY");
      end
      begin
        @(posedge fab_clk);
        drive_core_reset(0);
      end
    join
    repeat (40) @(posedge core_clk);
    ahb_xfer(0, REG_ID, '0, rd, err);
    if (!err) fail("core_reset: read during core reset not answered with ERROR");
    ahb_xfer(1, REG_BIND + 12'h4, 32'h5, rd, err);
    if (!err) fail("core_reset: write during core reset not answered with ERROR");
    repeat (20) @(posedge core_clk);

    // the first access after the reset ends
    drive_core_reset(1);
    ok = 0;
    tries = 0;
    while (!ok && tries < 20) begin
      ahb_xfer(0, REG_ID, '0, rd, err);
      if (!err) begin
        ok = 1;
        if (rd != ID_VALUE) fail($sformatf("core_reset: first OKAY read after reset returned %h", rd));
      end
      tries++;
    end
    if (!ok) fail("core_reset: no OKAY response after the core reset ended");
    $display("core_reset: first OKAY after reset on access %0d", tries);
    reg_expect(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after core reset");
    reg_expect(REG_BIND + 12'h4, 32'h11, '1, "BIND[1] after core reset");
    reg_expect(REG_STATUS, 32'h0, 32'h0000FF03, "STATUS after core reset");
    wait_ready(8'hFF);
    cycles(300);

    $display("core_reset: gate slice 7, then core reset with its acknowledge falling late");
    reset_binding_array(nexts);
    for (int b = 0; b < 64; b++) if (b % 8 == 7) nexts[b] = (b / 8) % 7;
    move_and_wait(nexts);
    if (!(seen_pwr_gate_req[7] && seen_pwr_gate_ack[7])) fail("core_reset: slice 7 not gated");
    cycles(100);
    // snoops to partition 7 now wait for its power-up and clear
    u_ref.max_snoop_age = 2000;
    pwr_fall_delay[7] = 500;
    drive_core_reset(0);
    cycles(20);
    drive_core_reset(1);
    cycles(8);
    if (seen_pwr_gate_req[7] !== 1'b0) fail("core_reset: pwr_gate_req[7] not withdrawn by the core reset");
    if (!seen_pwr_gate_ack[7]) fail("core_reset: acknowledge of slice 7 fell too early for this case");
    wait_ready(8'hFF, 3000);
    cycles(400);

    // The crossing across the same reset, at several phases of fab_clk. Each write is made the
    // odd transfer since the last reset, which leaves the crossing's request toggle high.
    $display("core_reset: four-cycle core resets after an IRQ_ENABLE or BIND write, and with a write in its data phase");
    for (int phase = 0; phase < 4; phase++)
      for (int c = 0; c < 3; c++) begin
        string       what;
        int          key;
        bit          aborted, error;
        logic [31:0] rdata;
        what = $sformatf("four-cycle core reset at phase %0d", phase);
        if (ahb_okays % 2 == 1) reg_expect(REG_ID, ID_VALUE, '1, "ID");
        if (c < 2) begin
          if (c == 0) reg_write(REG_IRQ_ENABLE, 32'h1F);
          else reg_write(REG_BIND + 12'h4, 32'h5);
          cycles(20);
          @(posedge fab_clk);
          repeat (phase) @(posedge core_clk);
          pulse_core_reset(4);
          // the bus stays idle after the reset, as software waits for it to end
          cycles(20);
        end else begin
          // the reset asserts in the first fab_clk cycle of the write's data phase
          key = ahb_push(1, REG_IRQ_ENABLE, 32'h1C, 3'd2, 3'b000, 0);
          do @(posedge fab_clk);
          while (!(seen_ahb_hsel && seen_ahb_htrans[1] && seen_ahb_hready && seen_ahb_hwrite &&
                   seen_ahb_haddr == REG_IRQ_ENABLE));
          repeat (phase % 2) @(posedge core_clk);
          pulse_core_reset(4);
          ahb_wait(key, rdata, error, aborted);
          if (!error) fail($sformatf("%s: write of IRQ_ENABLE in its data phase at the reset answered OKAY", what));
          cycles(20);
        end
        wait_core_okay(what);
        case (c)
          0: reg_expect(REG_IRQ_ENABLE, 32'h0, '1, {what, ", IRQ_ENABLE written 1F before it"});
          1: reg_expect(REG_BIND + 12'h4, 32'h11, '1, {what, ", BIND[1] written 5 before it"});
          default: reg_expect(REG_IRQ_ENABLE, 32'h0, '1, {what, ", IRQ_ENABLE written 1C in the data phase"});
        endcase
      end
    wait_ready(8'hFF);

    // shortest core reset in full traffic
    $display("core_reset: core reset of exactly four cycles with every stream and snoop port busy");
    for (int r = 0; r < 6; r++) begin
      string what;
      int    orders, t0;
      bit    stuck;
      what = $sformatf("four-cycle core reset %0d in traffic", r);
      for (int s = 0; s < 4; s++) rq_rate[s] = 70;
      for (int p = 0; p < 2; p++) sq_rate[p] = 50;
      cycles(120 + 13 * r);
      for (int p = 0; p < 2; p++) cr_unowed[p] = 0;
      orders = u_ref.stat_order_errors;
      pulse_core_reset(4);
      cycles(40);
      for (int p = 0; p < 2; p++)
        if (cr_unowed[p] != 0) fail($sformatf("%s: snp%0d returned %0d responses with no snoop owed", what, p, cr_unowed[p]));
      wait_core_okay(what);
      wait_ready(8'hFF);
      cycles(150);

      // every snoop taken and answered once traffic stops
      traffic_off();
      t0 = cycle;
      while ((ac_valid[0] || ac_valid[1] || sq_out[0].size() > 0 || sq_out[1].size() > 0) && cycle - t0 < 300)
        @(posedge core_clk);
      stuck = 0;
      for (int p = 0; p < 2; p++) begin
        if (ac_valid[p] || sq_out[p].size() > 0) begin
          fail($sformatf("%s: snp%0d still busy 300 cycles after traffic stopped (acready %0d, snoop offered %0d, %0d responses owed)",
                         what, p, seen_ac_ready[p], ac_valid[p], sq_out[p].size()));
          stuck = 1;
        end
        if (cr_unowed[p] != 0) fail($sformatf("%s: snp%0d returned %0d responses with no snoop owed", what, p, cr_unowed[p]));
      end
      if (u_ref.stat_order_errors != orders)
        fail($sformatf("%s: %0d requests reached their slice out of stream order", what, u_ref.stat_order_errors - orders));
      if (!stuck) wait_quiet();
    end
    finish_test();
  endtask

  // ===========================================================================
  // Test: fabric reset alone
  // ===========================================================================
  task automatic test_fab_reset();
    logic [31:0] rd;
    bit err;
    int earlier [8];
    $display("fab_reset: fabric reset in mid-traffic with an AHB write and a read in flight, access in the first cycle after; routing goes on");
    watchdog_cycles = 15000;
    init_bench();
    wait_ready(8'hFF);
    reg_write(REG_IRQ_ENABLE, 32'h05);
    reg_write(REG_BIND + 12'h24, 32'h3);
    for (int s = 0; s < 4; s++) rq_rate[s] = 70;
    for (int p = 0; p < 2; p++) sq_rate[p] = 50;
    cycles(200);
    for (int n = 0; n < 8; n++) earlier[n] = slc_deliveries[n];

    // write in flight
    fork
      begin
        logic [31:0] r;
        bit e;
        ahb_xfer(1, REG_IRQ_ENABLE, 32'h1A, r, e);
        if (!ahb_aborted) $display("fab_reset: write completed before the reset");
      end
      begin
        @(posedge fab_clk);
        drive_fab_reset(0);
      end
    join
    repeat (4) @(posedge fab_clk);
    drive_fab_reset(1);
    ahb_xfer(0, REG_IRQ_ENABLE, '0, rd, err);
    if (err) fail("fab_reset: first access after fabric reset answered ERROR");
    if (rd != 32'h05 && rd != 32'h1A) fail($sformatf("fab_reset: IRQ_ENABLE %h after interrupted write, expected 05 or 1A", rd));
    reg_expect(REG_BIND + 12'h24, 32'h13, '1, "BIND[9] kept through fabric reset");
    reg_expect(REG_ID, ID_VALUE, '1, "ID after fabric reset");

    // read in flight, then a write first after the reset
    fork
      begin
        logic [31:0] r;
        bit e;
        ahb_xfer(0, REG_BIND + 12'h24, '0, r, e);
      end
      begin
        @(posedge fab_clk);
        drive_fab_reset(0);
      end
    join
    repeat (3) @(posedge fab_clk);
    drive_fab_reset(1);
    ahb_xfer(1, REG_BIND + 12'h24, 32'h4, rd, err);
    if (err) fail("fab_reset: first write after fabric reset answered ERROR");
    reg_expect(REG_BIND + 12'h24, 32'h14, '1, "BIND[9] written right after fabric reset");
    reg_write(REG_BIND + 12'h24, 32'h1);
    cycles(300);
    for (int n = 0; n < 8; n++)
      if (slc_deliveries[n] == earlier[n]) fail($sformatf("fab_reset: no request reached slice %0d around the fabric reset", n));
    finish_test();
  endtask

  // ===========================================================================
  // Test: snoop and request conflicts
  // ===========================================================================
  task automatic test_conflicts();
    logic [32:0] line, v [8], nl;
    logic [32:0] full [8][7];
    logic [32:0] fill_line [2];
    logic [4:0]  resp;
    int          lat, key, p;
    int          forwards [8];
    $display("conflicts: snoop behind an in-flight request, polling stream, same-cycle snoop and store, second snoop while the first forward waits, dirty victim");
    watchdog_cycles = 40000;
    init_bench();
    wait_ready(8'hFF);

    // snoop behind an in-flight request to its line
    for (int n = 0; n < 8; n++) begin
      line = slice_line(n, 1, 30 + n, 5);
      push_req(n % 4, line, OP_READ_UNIQUE);
      wait_quiet();
      slc_req_ready_pct[n] = 10;
      push_req((n + 1) % 4, line, OP_WRITE);
      cycles(4);
      expect_snoop(n % 2, line, SNP_READ_SHARED, 5'b11101, "snoop after a store in flight");
      slc_req_ready_pct[n] = 100;
      wait_quiet();
    end

    // a stream polls one line while a snoop to it waits
    for (int n = 0; n < 8; n += 3) begin
      line = slice_line(n, 2, 60 + n, 6);
      push_req(0, line, OP_READ_UNIQUE);
      wait_quiet();
      for (int i = 0; i < 150; i++) begin
        push_req(0, line, OP_READ);
        push_req(1, line, (i % 5 == 0) ? OP_WRITE : OP_READ);
      end
      cycles(20);
      key = push_snoop(0, line, SNP_READ_SHARED);
      void'(push_snoop(0, slice_line((n + 1) % 8, 0, 3, 7), SNP_READ_ONCE));
      wait_snoop(key, resp, lat);
      if (lat > 64) fail($sformatf("polling: snoop waited %0d cycles behind a polling stream", lat));
      $display("conflicts: snoop to a polled line answered %05b after %0d cycles", resp, lat);
      wait_quiet();
    end

    // snoop and store to one clean line, same cycle and nearby cycles
    for (int off = -3; off <= 2; off++) begin
      logic [3:0] t;
      int         n;
      n = (off + 3) % 8;
      t = (off == 0) ? SNP_MAKE_INVALID : SNP_CLEAN_INVALID;
      line = slice_line(n, 3, 90 + n, 8);
      push_req(2, line, OP_READ_UNIQUE);
      wait_quiet();
      if (slice_state_of(n, line) != ST_E) fail("conflicts: setup line not in E");
      if (off < 0) begin
        push_req(3, line, OP_WRITE);
        cycles(-off);
        key = push_snoop(1, line, t);
      end else begin
        key = push_snoop(1, line, t);
        cycles(off);
        push_req(3, line, OP_WRITE);
      end
      wait_snoop(key, resp, lat);
      wait_quiet();
      if (off <= -3) begin
        if (resp !== snoop_resp(t, ST_M, 0)) fail($sformatf("store 3 cycles ahead of snoop: crresp %05b, expected %05b", resp, snoop_resp(t, ST_M, 0)));
        if (slice_state_of(n, line) != ST_I) fail("store ahead of invalidating snoop: line should be invalid");
      end else if (off >= 0) begin
        if (resp !== snoop_resp(t, ST_E, 0)) fail($sformatf("snoop and store offset %0d: crresp %05b, expected the snoop first (%05b)", off, resp, snoop_resp(t, ST_E, 0)));
        if (slice_state_of(n, line) != ST_M) fail($sformatf("snoop and store offset %0d: store lost, line %s", off, state_name(slice_state_of(n, line))));
        expect_snoop(0, line, SNP_READ_SHARED, 5'b11101, "store after invalidating snoop");
      end else begin
        if (resp === snoop_resp(t, ST_E, 0)) begin
          if (slice_state_of(n, line) != ST_M) fail("snoop ordered first but the store was lost");
        end else if (resp === snoop_resp(t, ST_M, 0)) begin
          if (slice_state_of(n, line) != ST_I) fail("store ordered first but the line survived the invalidation");
        end else fail($sformatf("snoop and store offset %0d: crresp %05b", off, resp));
      end
      wait_quiet();
    end

    // second snoop while the first invalidating forward waits at the slice; the first
    // moves no data, so the interconnect may start the second
    p = 5;
    line = slice_line(p, 4, 140, 9);
    push_req(1, line, OP_WRITE);
    wait_quiet();
    slc_snp_hold[p] = 1;
    expect_snoop(0, line, SNP_MAKE_INVALID, 5'b10000, "first invalidating snoop");
    expect_snoop(0, line, SNP_READ_SHARED, 5'b00000, "second snoop, first forward held", 10);
    expect_snoop(1, line, SNP_READ_ONCE, 5'b00000, "third snoop other port, first forward held", 10);
    push_req(3, line, OP_READ);
    cycles(40);
    slc_snp_hold[p] = 0;
    wait_quiet();
    if (slice_state_of(p, line) == ST_I) fail("request to a line behind its held forward was not refilled");
    nl = slice_line(p, 4, 141, 9);
    push_req(2, nl, OP_READ_UNIQUE);
    wait_quiet();
    slc_snp_hold[p] = 1;
    expect_snoop(1, nl, SNP_CLEAN_SHARED, 5'b11000, "first clean snoop");
    expect_snoop(1, nl, SNP_CLEAN_SHARED, 5'b11000, "second clean snoop, first forward held", 10);
    expect_snoop(0, nl, SNP_MAKE_INVALID, 5'b10000, "make invalid, forwards held", 10);
    expect_snoop(0, nl, SNP_READ_SHARED, 5'b00000, "read after make invalid, forwards held", 10);
    cycles(20);
    slc_snp_hold[p] = 0;
    wait_quiet();
    expect_snoop(0, nl, SNP_READ_ONCE, 5'b00000, "after held forwards applied");

    // dirty victim evicted by a miss, snoop to the victim and to the new line
    p = 6;
    for (int w = 0; w < 8; w++) begin
      v[w] = slice_line(p, w, 77, 20 + w);
      push_req(w % 4, v[w], (w == 3) ? OP_WRITE : OP_READ_UNIQUE);
    end
    wait_quiet();
    slc_force_victim[p] = -1;
    for (int w = 0; w < 8; w++)
      if (slice_st[p][77][w] != ST_I && slice_tag[p][77][w] == v[3][32:8]) slc_force_victim[p] = w;
    slc_fill_min[p] = 150; slc_fill_max[p] = 150; slc_mem_min[p] = 60; slc_mem_max[p] = 60;
    slc_read_shared_pct = 0;
    nl = slice_line(p, 5, 77, 40);
    push_req(0, nl, OP_READ);
    cycles(12);
    expect_snoop(0, v[3], SNP_READ_SHARED, 5'b11101, "snoop to the dirty victim before the fill", 10);
    expect_snoop(1, nl, SNP_READ_ONCE, 5'b00000, "snoop to the new line before its fill", 10);
    wait_quiet();
    expect_snoop(1, nl, SNP_READ_ONCE, 5'b11001, "new line after its fill");
    expect_snoop(0, v[3], SNP_READ_ONCE, 5'b00000, "victim after the fill");
    slc_force_victim[p] = -1;
    slc_fill_min[p] = 6; slc_fill_max[p] = 30; slc_mem_min[p] = 4; slc_mem_max[p] = 20;
    slc_read_shared_pct = 25;

    // FILL accepted 2 to 7 edges after a ReadShared's AC handshake. The snoop reaches P3 at edge
    // 6, so it must see a fill accepted up to edge 5 and must not see one accepted at edge 6 or 7.
    $display("conflicts: FILL update accepted at edges 2 to 7 of a snoop to the filled line or to its victim");
    slc_read_shared_pct = 0;
    for (int k = 2; k <= 7; k++)
      for (int to_victim = 0; to_victim < 2; to_victim++) begin
        int          n, way, base, forwards, offset, seen;
        logic [32:0] victim, filled, target;
        logic [4:0]  exp;
        string       what;
        n = (2 * k + to_victim) % 8;
        victim = slice_line(n, 6, 142 + 2 * (k - 2) + to_victim, 110);
        filled = slice_line(n, 7, 142 + 2 * (k - 2) + to_victim, 111);
        target = to_victim ? victim : filled;
        if (to_victim) what = $sformatf("FILL at edge %0d, snoop to the released victim", k);
        else what = $sformatf("FILL at edge %0d, snoop to the filled line", k);
        push_req(k % 4, victim, OP_READ_UNIQUE);
        wait_quiet();
        way = -1;
        for (int w = 0; w < 8; w++) if (slice_st[n][victim[7:0]][w] == ST_E && slice_tag[n][victim[7:0]][w] == victim[32:8]) way = w;
        if (way < 0) fail($sformatf("%s: victim line %h not in E at slice %0d", what, victim, n));
        slc_force_victim[n] = way;
        slc_fill_hold[n] = 1;
        slc_fill_min[n] = 1; slc_fill_max[n] = 1;
        push_req((k + 1) % 4, filled, OP_READ);
        cycles(20);

        base = cycle + 10;
        forwards = slc_forwards[n];
        key = push_snoop(to_victim, target, SNP_READ_SHARED, base);
        slc_fill_release[n] = base + k;
        wait_snoop(key, resp, lat);
        cycles(12);
        offset = slc_fill_cycle[n] - res_tac[key];
        if (offset != k) fail($sformatf("%s: FILL accepted %0d edges after the AC handshake", what, offset));

        seen = (k <= 5);
        exp = (seen != to_victim) ? 5'b11001 : 5'b00000;
        if (resp !== exp) fail($sformatf("%s: crresp %05b, expected %05b", what, resp, exp));
        if (slc_forwards[n] - forwards != (exp != 0))
          fail($sformatf("%s: %0d forwards for crresp %05b", what, slc_forwards[n] - forwards, resp));
        else if (exp != 0 && (slc_forward_way[n] != way || slc_forward_tag[n] != target[32:8]))
          fail($sformatf("%s: forward names way %0d tag %h, expected way %0d tag %h", what, slc_forward_way[n],
                         slc_forward_tag[n], way, target[32:8]));
        wait_quiet();
        slc_force_victim[n] = -1;
        slc_fill_hold[n] = 0;
        slc_fill_release[n] = -1;
        slc_fill_min[n] = 6; slc_fill_max[n] = 30;
      end
    slc_read_shared_pct = 25;

    // snoops queued behind a waiting snoop keep their types
    for (int q = 0; q < 2; q++) begin
      line = slice_line(2 + q, 2, 160 + q, 30);
      push_req(0, line, OP_READ_UNIQUE);
      for (int i = 0; i < 4; i++) begin
        v[i] = slice_line(4 + i, 1, 170 + i + 4 * q, 31);
        push_req(i, v[i], OP_WRITE);
      end
      wait_quiet();
      slc_req_ready_pct[2 + q] = 5;
      push_req(1, line, OP_WRITE);
      cycles(4);
      key = push_snoop(q, line, SNP_READ_SHARED);
      for (int i = 0; i < 4; i++) void'(push_snoop(q, v[i], (i % 2) ? SNP_CLEAN_SHARED : SNP_READ_ONCE));
      wait_snoop(key, resp, lat);
      slc_req_ready_pct[2 + q] = 100;
      wait_quiet();
    end

    // second snoop reads the set while the first one's SNP update is written
    for (int gap = 0; gap <= 11; gap++) begin
      for (int n = 0; n < 8; n++) begin
        full[n][0] = slice_line(n, 5, 120 + gap, 70 + n);
        push_req(n % 4, full[n][0], OP_READ_UNIQUE);
      end
      wait_quiet();
      for (int n = 0; n < 8; n++) begin
        void'(push_snoop(0, full[n][0], SNP_MAKE_INVALID));
        cycles(gap);
        key = push_snoop(1, full[n][0], SNP_READ_SHARED);
        wait_snoop(key, resp, lat);
        if (resp !== 5'b00000) fail($sformatf("snoop %0d cycles after a MakeInvalid to partition %0d answered %05b", gap, n, resp));
      end
      wait_quiet();
    end

    // FILL accepted while snoops take every macro cycle of its partition
    for (int pair = 0; pair < 4; pair++) begin
      for (int k = 0; k < 2; k++) begin
        fill_line[k] = slice_line(2 * pair + k, 3, 220 + pair, 60 + k);
        slc_fill_hold[2 * pair + k] = 1;
        slc_fill_min[2 * pair + k] = 1; slc_fill_max[2 * pair + k] = 1;
        push_req(k, fill_line[k], OP_WRITE);
      end
      cycles(40);
      for (int i = 0; i < 30; i++)
        for (int k = 0; k < 2; k++)
          void'(push_snoop(k, (i == 12) ? fill_line[k] : slice_line(2 * pair + k, 4, 100 + i, 62 + k), SNP_READ_ONCE));
      cycles(2);
      for (int k = 0; k < 2; k++) slc_fill_hold[2 * pair + k] = 0;
      wait_quiet();
      for (int k = 0; k < 2; k++) begin
        slc_fill_min[2 * pair + k] = 6; slc_fill_max[2 * pair + k] = 30;
      end
    end

    // Fills queued behind a snoop flood are seen by snoops. The fill under test
    // enters the four-entry update queue last. Either four fills are queued and
    // snoops to its victim follow it up the queue, or five are, so that it waits
    // behind three others, and snoops to its own line meet it there. Partition 0
    // tests every way both ways in each of the four queue positions, which the
    // bench steers with extra request updates counted since reset.
    for (int n = 0; n < 8; n++) begin
      for (int w = 0; w < 8; w++) push_req(w % 4, slice_line(n, w, 40, 100 + 10 * n + w), OP_READ_UNIQUE);
      wait_quiet();
      for (int r = 0; r < ((n == 0) ? 64 : 2); r++) begin
        int order [5];
        logic [32:0] victim [5], fresh [5];
        int delivered, last, count, extra;
        last = (n == 0) ? r / 8 : (n + 4 * r) % 8;
        count = (r % 2 == 0) ? 4 : 5;
        for (int i = 0; i < 5; i++) begin
          order[i] = (i == count - 1) ? last : (last + 1 + i) % 8;
          victim[i] = {slice_tag[n][40][order[i]], 8'd40};
          fresh[i] = slice_line(n, 4 + i, 40, 300 + 16 * r + 5 * n + i);
        end
        extra = (n == 0) ? (((r / 2) % 4) - (slc_main_updates[n] + 2 * count - 1)) & 3 : 0;
        for (int k = 0; k < extra; k++) begin
          delivered = slc_deliveries[n];
          push_req(0, {slice_tag[n][40][(last + 6) % 8], 8'd40}, OP_READ);
          while (slc_deliveries[n] == delivered) @(posedge core_clk);
        end
        slc_fill_hold[n] = 1;
        slc_fill_min[n] = 1; slc_fill_max[n] = 1;
        for (int i = 0; i < count; i++) begin
          slc_force_victim[n] = order[i];
          delivered = slc_deliveries[n];
          push_req(0, fresh[i], OP_READ_UNIQUE);
          while (slc_deliveries[n] == delivered) @(posedge core_clk);
        end
        for (int i = 0; i < 40; i++) void'(push_snoop(1, slice_line(n, i, i % 16, 300 + i), SNP_READ_ONCE));
        cycles(8);
        slc_fill_hold[n] = 0;
        if (count == 4) begin
          cycles(6);
          for (int i = 0; i < 14; i++) begin
            void'(push_snoop(0, victim[3], SNP_READ_ONCE));
            void'(push_snoop(0, (i < 3) ? victim[i] : slice_line(n, 2, 16 + i, 400 + i), SNP_READ_ONCE));
          end
        end else begin
          cycles(3);
          for (int i = 0; i < 16; i++) void'(push_snoop(0, fresh[4], SNP_READ_ONCE));
          for (int i = 0; i < 4; i++) void'(push_snoop(0, victim[i], SNP_READ_ONCE));
        end
        wait_quiet();
        slc_force_victim[n] = -1;
        slc_fill_min[n] = 6; slc_fill_max[n] = 30;
      end
    end

    // a fill into the way of a held forward is newer than the forward
    for (int n = 0; n < 8; n++) begin
      v[n] = slice_line(n, 1, 33, 80 + n);
      push_req(n % 4, v[n], OP_READ_UNIQUE);
    end
    wait_quiet();
    for (int n = 0; n < 8; n++) begin
      slc_force_victim[n] = -1;
      for (int w = 0; w < 8; w++) if (slice_st[n][33][w] != ST_I && slice_tag[n][33][w] == v[n][32:8]) slc_force_victim[n] = w;
      slc_fill_hold[n] = 1;
      slc_fill_min[n] = 1; slc_fill_max[n] = 1;
      push_req(n % 4, slice_line(n, 2, 33, 90 + n), OP_READ_UNIQUE);
    end
    cycles(30);
    for (int n = 0; n < 8; n++) slc_snp_hold[n] = 1;
    for (int n = 0; n < 8; n++) void'(push_snoop(n % 2, v[n], SNP_READ_SHARED));
    for (int p2 = 0; p2 < 2; p2++) while (sq_q[p2].size() > 0 || sq_out[p2].size() > 0) @(posedge core_clk);
    for (int n = 0; n < 8; n++) slc_fill_hold[n] = 0;
    cycles(30);
    for (int n = 0; n < 8; n++) begin
      expect_snoop(n % 2, v[n], SNP_READ_ONCE, 5'b00000, $sformatf("partition %0d: line replaced by a fill while its forward is held", n));
      expect_snoop(n % 2, slice_line(n, 2, 33, 90 + n), SNP_READ_ONCE, 5'b11001, $sformatf("partition %0d: fill into the way of a held forward", n));
    end
    for (int n = 0; n < 8; n++) begin
      slc_snp_hold[n] = 0;
      slc_force_victim[n] = -1;
      slc_fill_min[n] = 6; slc_fill_max[n] = 30;
    end
    wait_quiet();

    // A request to the set of a held forward waits for it, and a later snoop to the
    // line takes the forward's next state, in every slot of the list.
    for (int turn = 0; turn < 8; turn++)
      for (int n = 0; n < 8; n++) begin
        push_req((n + turn) % 4, slice_line(n, 6, 20 + turn, 80 + n), OP_READ_UNIQUE);
        push_req((n + turn + 1) % 4, slice_line(n, 5, 30 + turn, 70 + n), OP_READ_UNIQUE);
      end
    wait_quiet();
    for (int turn = 0; turn < 8; turn++) begin
      int delivered [8];
      for (int n = 0; n < 8; n++) slc_snp_hold[n] = 1;
      for (int n = 0; n < 8; n++) void'(push_snoop(n % 2, slice_line(n, 6, 20 + turn, 80 + n), SNP_READ_SHARED));
      for (int p2 = 0; p2 < 2; p2++) while (sq_q[p2].size() > 0 || sq_out[p2].size() > 0) @(posedge core_clk);
      for (int n = 0; n < 8; n++) begin
        delivered[n] = slc_deliveries[n];
        push_req(n % 4, slice_line(n, 7, 20 + turn, 90 + n), OP_READ);
      end
      // a hit with another next state passes, then the held forward still decides;
      // three forwards a turn move the list through all eight slots
      for (int n = 0; n < 8; n++) void'(push_snoop(n % 2, slice_line(n, 5, 30 + turn, 70 + n), SNP_READ_ONCE));
      for (int n = 0; n < 8; n++)
        expect_snoop(n % 2, slice_line(n, 6, 20 + turn, 80 + n), SNP_READ_ONCE, 5'b01001,
                     $sformatf("partition %0d: second snoop to a line with a held forward", n));
      cycles(40);
      for (int n = 0; n < 8; n++)
        if (slc_deliveries[n] != delivered[n])
          fail($sformatf("partition %0d: request to set %0d passed a held forward of that set", n, 20 + turn));
      for (int n = 0; n < 8; n++) slc_snp_hold[n] = 0;
      wait_quiet();
    end

    // The slices take every forward but hold their answers, so each list fills with sent forwards
    // and the ninth snoop waits for a credit. Nine forwards a round move the oldest entry on by one,
    // so over eight rounds a full list is seen from every one of its entries.
    for (int n = 0; n < 8; n++)
      for (int i = 0; i < 9; i++) push_req((n + i) % 4, slice_line(n, i, 240 + i, 20 + n), OP_READ_UNIQUE);
    wait_quiet();
    for (int round = 0; round < 8; round++) begin
      for (int n = 0; n < 8; n++) begin
        slc_upd_hold[n] = 1;
        forwards[n] = slc_forwards[n];
      end
      for (int i = 0; i < 9; i++)
        for (int n = 0; n < 8; n++) void'(push_snoop(n % 2, slice_line(n, i, 240 + i, 20 + n), SNP_READ_ONCE));
      cycles(150);
      for (int n = 0; n < 8; n++)
        if (slc_forwards[n] - forwards[n] != 8)
          fail($sformatf("full list, round %0d: partition %0d sent %0d forwards on eight snoop credits", round, n,
                         slc_forwards[n] - forwards[n]));
      for (int n = 0; n < 8; n++) slc_upd_hold[n] = 0;
      wait_quiet();
      for (int n = 0; n < 8; n++)
        if (slc_forwards[n] - forwards[n] != 9)
          fail($sformatf("full list, round %0d: partition %0d sent %0d forwards for nine hits", round, n,
                         slc_forwards[n] - forwards[n]));
    end

    // every forward list nearly full while the slices hold their forwards
    for (int n = 0; n < 8; n++)
      for (int i = 0; i < 7; i++) begin
        full[n][i] = slice_line(n, i, 180 + i, 40 + n);
        push_req((n + i) % 4, full[n][i], OP_READ_UNIQUE);
      end
    wait_quiet();
    for (int n = 0; n < 8; n++) slc_snp_hold[n] = 1;
    for (int i = 0; i < 7; i++)
      for (int n = 0; n < 8; n++) begin
        void'(push_snoop((n + i) % 2, full[n][i], (i % 3 == 0) ? SNP_CLEAN_SHARED : SNP_READ_ONCE));
        if (i % 2 == 0) void'(push_snoop((n + i + 1) % 2, slice_line(n, 7, 200 + i, 50 + n), SNP_READ_SHARED));
      end
    for (int p2 = 0; p2 < 2; p2++) while (sq_q[p2].size() > 0 || sq_out[p2].size() > 0) @(posedge core_clk);
    cycles(40);
    for (int n = 0; n < 8; n++) slc_snp_hold[n] = 0;
    wait_quiet();
    finish_test();
  endtask

  // ===========================================================================
  // Test: ECC
  // ===========================================================================
  task automatic test_ecc();
    int          nexts [64];
    logic [31:0] c0, c1, rd;
    logic [32:0] a, b, c, x, d;
    int          p, way, key;
    logic [4:0]  resp;
    int          lat;
    logic [3:0]  snoop_types [8];
    int          forwarded;
    $display("ecc: single and double errors by ECC_INJECT, uncorrectable hits in ways 1 to 7, write-back dropped by a later update to the way and kept with another way, double error on a dirty line during a walk");
    watchdog_cycles = 40000;
    init_bench();
    wait_ready(8'hFF);
    p = 4;
    reg_write(REG_IRQ_ENABLE, 32'h0C);

    // single error on a tag bit: found by a miss in its set, written back, then hit
    reg_read(REG_ECC_COUNT, c0);
    reg_write(REG_ECC_INJECT, 32'h1 | (p << 1) | (5 << 4));
    cycles(40);
    reg_expect(REG_ECC_INJECT, (p << 1) | (5 << 4), 32'h1FFFF, "ECC_INJECT after arm");
    a = slice_line(p, 1, 10, 1);
    push_req(0, a, OP_WRITE);
    wait_quiet();
    expect_snoop(0, slice_line(p, 2, 10, 7), SNP_READ_ONCE, 5'b00000, "miss in a set with a corrected way");
    cycles(30);
    reg_read(REG_ECC_COUNT, c1);
    if (c1[15:0] != c0[15:0] + 1) fail($sformatf("ECC_COUNT corrected %0d, expected %0d", c1[15:0], c0[15:0] + 1));
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4, "ecc_corrected interrupt");
    if (!seen_ahb_irq) fail("ahb_irq low with ecc_corrected enabled");
    expect_snoop(1, a, SNP_READ_ONCE, 5'b11001, "line after its corrected write-back");
    cycles(30);
    reg_read(REG_ECC_COUNT, c0);
    if (c0[15:0] != c1[15:0]) fail("single error found again after its write-back");

    // single error on a state bit
    reg_write(REG_ECC_INJECT, 32'h1 | (p << 1) | (25 << 4));
    b = slice_line(p, 2, 11, 1);
    push_req(1, b, OP_WRITE);
    wait_quiet();
    expect_snoop(0, b, SNP_READ_SHARED, 5'b11101, "state bit corrected");
    wait_quiet();

    // double error
    reg_write(REG_IRQ_STATUS, 32'h1F);
    reg_write(REG_ECC_INJECT, 32'h1 | (p << 1) | (2 << 4) | (30 << 10) | (1 << 16));
    b = slice_line(p, 3, 12, 1);
    push_req(2, b, OP_READ_UNIQUE);
    wait_quiet();
    c = slice_line(p, 4, 12, 2);
    expect_snoop(0, c, SNP_READ_ONCE, 5'b11011, "miss in a set with an uncorrectable way");
    wait_quiet();
    expect_snoop(1, b, SNP_READ_SHARED, 5'b11111, "uncorrectable line");
    wait_quiet();
    expect_snoop(0, b, SNP_READ_ONCE, 5'b01001, "line rewritten by its snoop answer");
    expect_snoop(1, c, SNP_READ_ONCE, 5'b00000, "set clean again");
    reg_read(REG_ECC_COUNT, c1);
    if (c1[31:16] < 2) fail($sformatf("ECC_COUNT uncorrectable %0d, expected at least 2", c1[31:16]));
    reg_expect(REG_IRQ_STATUS, 32'h8, 32'h8, "ecc_uncorrectable interrupt");

    // single and double errors in every partition
    for (int q = 0; q < 8; q++) begin
      reg_read(REG_ECC_COUNT, c0);
      reg_write(REG_ECC_INJECT, 32'h1 | (q << 1) | ((3 + q) << 4));
      a = slice_line(q, 5, 20 + q, 80 + q);
      push_req(q % 4, a, OP_WRITE);
      wait_quiet();
      expect_snoop(q % 2, a, SNP_READ_ONCE, 5'b11001, $sformatf("partition %0d single error", q));
      wait_quiet();
      expect_snoop(1 - q % 2, a, SNP_READ_ONCE, 5'b11001, $sformatf("partition %0d line after its write-back", q));
      reg_write(REG_ECC_INJECT, 32'h1 | (q << 1) | ((2 + q) << 4) | ((24 - q) << 10) | (1 << 16));
      b = slice_line(q, 6, 40 + q, 90 + q);
      push_req(q % 4, b, OP_READ_UNIQUE);
      wait_quiet();
      expect_snoop(1 - q % 2, b, SNP_READ_SHARED, 5'b11111, $sformatf("partition %0d double error", q));
      wait_quiet();
      reg_read(REG_ECC_COUNT, c1);
      if (c1[15:0] != c0[15:0] + 1 || c1[31:16] != c0[31:16] + 1)
        fail($sformatf("partition %0d: ECC_COUNT %h after one single and one double error, before %h", q, c1, c0));
    end

    // uncorrectable hit in ways 1 to 7
    // Way 0 of each set holds another line, so the uncorrectable way is not the
    // only valid one. Every snoop type moves a line in M to another state, so the
    // slice's SNP answer always writes the way.
    snoop_types = '{SNP_READ_SHARED, SNP_READ_UNIQUE, SNP_CLEAN_SHARED, SNP_CLEAN_INVALID,
                    SNP_READ_CLEAN, SNP_MAKE_INVALID, SNP_READ_NSD, SNP_READ_SHARED};
    for (int q = 0; q < 8; q++) push_req(q % 4, slice_line(q, 6, 70 + q, 40 + q), OP_PREFETCH);
    wait_quiet();
    forwarded = 0;
    for (int q = 0; q < 8; q++) begin
      int          set, target, port, forwards, errors_before, t0;
      logic [1:0]  next;
      logic [32:0] line, other;
      string       where;
      set    = 70 + q;
      target = 1 + q % 7;
      port   = q % 2;
      next   = snoop_next(snoop_types[q], ST_M);
      line   = slice_line(q, 7, set, 30 + q);
      other  = slice_line(q, 5, set, 50 + q);
      where  = $sformatf("partition %0d set %0d way %0d", q, set, target);
      errors_before = errors;

      // dirty line in the target way, double error on its fill
      reg_read(REG_ECC_COUNT, c0);
      reg_write(REG_ECC_INJECT, 32'h1 | (q << 1) | ((4 * q) << 4) | ((33 - q) << 10) | (1 << 16));
      slc_force_victim[q] = target;
      push_req(q % 4, line, OP_WRITE);
      wait_quiet();
      slc_force_victim[q] = -1;
      if (slice_st[q][set][target] != ST_M || slice_tag[q][set][target] != line[32:8])
        fail($sformatf("%s: line %h not placed in the way", where, line));

      // hit on the uncorrectable way alone
      forwards = slc_forwards[q];
      expect_snoop(port, line, snoop_types[q], snoop_resp(snoop_types[q], ST_M, 1), {where, ": snoop hitting only an uncorrectable way"});
      t0 = cycle;
      while (slc_forwards[q] == forwards && cycle - t0 < 100) @(posedge core_clk);
      if (slc_forwards[q] - forwards != 1)
        fail($sformatf("%s: %0d forwards to slice %0d for the uncorrectable hit, expected 1", where, slc_forwards[q] - forwards, q));
      else if (slc_forward_set[q] != set || slc_forward_way[q] != target || slc_forward_tag[q] != line[32:8])
        fail($sformatf("%s: uncorrectable hit forwarded with set %0d way %0d tag %h, expected set %0d way %0d tag %h",
                       where, slc_forward_set[q], slc_forward_way[q], slc_forward_tag[q], set, target, line[32:8]));
      wait_quiet();
      if (slice_state_of(q, line) != next)
        fail($sformatf("%s: slice left the line in %s, expected %s", where, state_name(slice_state_of(q, line)), state_name(next)));

      // way rewritten by the SNP answer
      expect_snoop(1 - port, line, SNP_READ_ONCE, snoop_resp(SNP_READ_ONCE, next, 0), {where, ": line after the SNP answer"});
      expect_snoop(port, other, SNP_READ_ONCE, 5'b00000, {where, ": miss after the SNP answer"});
      reg_read(REG_ECC_COUNT, c1);
      if (c1[31:16] != c0[31:16] + 1 || c1[15:0] != c0[15:0])
        fail($sformatf("%s: ECC_COUNT went from %h to %h over three snoops, expected one more uncorrectable", where, c0, c1));
      if (errors == errors_before) forwarded++;
    end
    $display("ecc: %0d of 8 snoops hitting only an uncorrectable way forwarded to that way and cleared by the SNP answer", forwarded);
    reg_write(REG_IRQ_STATUS, 32'h1F);

    // write-back dropped when the way is rewritten between read and write-back
    for (int q = 0; q < 8; q++)
      for (int k = 0; k < 8; k++) begin
        int s;
        s = 100 + k;
        reg_write(REG_ECC_INJECT, 32'h1 | (q << 1) | (7 << 4));
        a = slice_line(q, 1, s, 50 + k);
        push_req(0, a, OP_READ_UNIQUE);
        wait_quiet();
        way = -1;
        for (int w = 0; w < 8; w++) if (slice_st[q][s][w] != ST_I && slice_tag[q][s][w] == a[32:8]) way = w;
        slc_force_victim[q] = way;
        slc_fill_hold[q] = 1;
        slc_fill_min[q] = 1; slc_fill_max[q] = 1;
        c = slice_line(q, 2, s, 60 + k);
        push_req(1, c, OP_WRITE);
        cycles(10);
        x = slice_line(q, 3, s, 70 + k);
        key = push_snoop(k % 2, x, SNP_READ_ONCE);
        cycles(1 + k);
        slc_fill_hold[q] = 0;
        wait_snoop(key, resp, lat);
        wait_quiet();
        slc_force_victim[q] = -1;
        slc_fill_min[q] = 6; slc_fill_max[q] = 30;
        expect_snoop(0, c, SNP_READ_SHARED, 5'b11101, $sformatf("partition %0d update after a corrected read, offset %0d", q, k));
        expect_snoop(1, a, SNP_READ_ONCE, 5'b00000, $sformatf("partition %0d old line after update, offset %0d", q, k));
      end

    // write-back kept when another way of the set is written around the read
    // The other way differs from the corrected one in a single index bit. Each
    // offset finds the error once, and the read of the line after it none.
    for (int q = 0; q < 8; q++)
      for (int b = 0; b < 3; b++) begin
        reg_read(REG_ECC_COUNT, c0);
        for (int k = 3; k < 7; k++) begin
          int s;
          s = 110 + 4 * b + k - 3;
          reg_write(REG_ECC_INJECT, 32'h1 | (q << 1) | (7 << 4));
          a = slice_line(q, 1, s, 150 + k);
          push_req(0, a, OP_READ_UNIQUE);
          wait_quiet();
          way = -1;
          for (int w = 0; w < 8; w++) if (slice_st[q][s][w] != ST_I && slice_tag[q][s][w] == a[32:8]) way = w;
          slc_force_victim[q] = way ^ (1 << b);
          slc_fill_hold[q] = 1;
          slc_fill_min[q] = 1; slc_fill_max[q] = 1;
          c = slice_line(q, 2, s, 160 + k);
          push_req(1, c, OP_WRITE);
          cycles(10);
          key = push_snoop(k % 2, slice_line(q, 3, s, 170 + k), SNP_READ_ONCE);
          cycles(1 + k);
          slc_fill_hold[q] = 0;
          wait_snoop(key, resp, lat);
          wait_quiet();
          slc_force_victim[q] = -1;
          slc_fill_min[q] = 6; slc_fill_max[q] = 30;
          expect_snoop(1 - k % 2, a, SNP_READ_ONCE, snoop_resp(SNP_READ_ONCE, slice_state_of(q, a), 0),
                       $sformatf("partition %0d corrected line, way %0d written at offset %0d", q, way ^ (1 << b), k));
        end
        cycles(20);
        reg_read(REG_ECC_COUNT, c1);
        if (c1[15:0] != c0[15:0] + 4)
          fail($sformatf("partition %0d, other way differing in index bit %0d: ECC_COUNT corrected went from %0d to %0d, expected %0d",
                         q, b, c0[15:0], c1[15:0], c0[15:0] + 4));
      end

    // an error in a check bit of each way, corrected once and written back
    // The second round's entries have every check bit inverted from the
    // first's, so each check bit of each way is written back as 0 and as 1.
    for (int round = 0; round < 2; round++) begin
      for (int r = 0; r < 8; r++)
        for (int q = 0; q < 8; q++) begin
          reg_write(REG_ECC_INJECT, 32'h1 | (q << 1) | ((27 + r % 7) << 4));
          slc_force_victim[q] = (q + r) % 8;
          push_req(q % 4, check_bit_line(q, 230 + r, round), round ? OP_PREFETCH : OP_WRITE);
        end
      wait_quiet();
      for (int q = 0; q < 8; q++) slc_force_victim[q] = -1;
      for (int pass = 0; pass < 2; pass++) begin
        reg_read(REG_ECC_COUNT, c0);
        for (int r = 0; r < 8; r++) begin
          for (int q = 0; q < 8; q++) void'(push_snoop(q % 2, slice_line(q, 3, 230 + r, 90 + r), SNP_READ_ONCE));
          wait_quiet();
        end
        cycles(20);
        reg_read(REG_ECC_COUNT, c1);
        if (c1[15:0] != c0[15:0] + ((pass == 0) ? 64 : 0))
          fail($sformatf("check-bit errors, round %0d, read pass %0d: ECC_COUNT corrected went from %0d to %0d",
                         round, pass, c0[15:0], c1[15:0]));
      end
    end
    reg_write(REG_IRQ_STATUS, 32'h1F);

    // double error on a dirty line of a staying bucket during a walk
    reg_write(REG_ECC_INJECT, 32'h1 | (p << 1) | (1 << 4) | (20 << 10) | (1 << 16));
    d = make_line(12, 200, 5);
    push_req(3, d, OP_WRITE);
    wait_quiet();
    way = -1;
    for (int w = 0; w < 8; w++) if (slice_st[p][200][w] == ST_M && slice_tag[p][200][w] == d[32:8]) way = w;
    for (int s = 0; s < 256; s += 8) push_req(s % 4, make_line(4, s, 3), OP_READ);
    wait_quiet();
    clear_wb_monitor();
    reset_binding_array(nexts);
    nexts[4] = 5;
    move_and_wait(nexts);
    if (wb_force_count[p] != 1 || wb_force_set[p] != 200 || wb_force_way[p] != way)
      fail($sformatf("walk: %0d forced commands (set %0d way %0d), expected one for set 200 way %0d",
                     wb_force_count[p], wb_force_set[p], wb_force_way[p], way));
    expect_snoop(0, d, SNP_READ_ONCE, 5'b00000, "uncorrectable dirty line invalidated by the walk");
    if (slice_state_of(p, d) != ST_I) fail("slice kept the uncorrectable line");
    finish_test();
  endtask

  // ===========================================================================
  // Test: BIST
  // ===========================================================================
  task automatic test_bist();
    int nexts [64];
    logic [31:0] st;
    int t0;
    $display("bist: refused on a partition with buckets, run on partitions whose slices own none, result per way, refused move during BIST");
    watchdog_cycles = 25000;
    init_bench();
    wait_ready(8'hFF);
    for (int s = 0; s < 4; s++) rq_rate[s] = 40;
    for (int p = 0; p < 2; p++) sq_rate[p] = 30;
    reg_write(REG_IRQ_ENABLE, 32'h12);

    reg_write(REG_COMMAND, 32'h2 | (2 << 4));
    cycles(20);
    reg_expect(REG_IRQ_STATUS, 32'h10, 32'h12, "BIST refused on an owning partition");
    reg_expect(REG_STATUS, 32'h0, 32'h2, "no BIST after refusal");
    reg_expect(REG_BIST_RESULT, 32'h0, '1, "BIST_RESULT untouched");
    if (!seen_ahb_irq) fail("ahb_irq low with refused enabled");
    reg_write(REG_IRQ_STATUS, 32'h10);
    @(posedge fab_clk); @(posedge fab_clk); @(posedge fab_clk);
    if (seen_ahb_irq) fail("ahb_irq still high after clearing refused");

    reset_binding_array(nexts);
    for (int b = 0; b < 64; b++) if (b % 8 == 0 || b % 8 == 5) nexts[b] = 1 + (b / 8) % 4;
    move_and_wait(nexts);
    if (!seen_pwr_gate_ack[5]) fail("bist: slice 5 not gated");
    if (!seen_pwr_gate_ack[0]) fail("bist: slice 0 not gated");

    reg_write(REG_COMMAND, 32'h2 | (5 << 4));
    reg_expect(REG_STATUS, 32'h2, 32'h2, "BIST busy");
    reg_write(REG_COMMAND, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h10, 32'h10, "move refused during BIST");
    t0 = cycle;
    do begin
      reg_read(REG_STATUS, st);
      if (cycle - t0 > 12000) begin fail("BIST never finished"); break; end
    end while (st[1]);
    $display("bist: partition 5 took about %0d cycles", cycle - t0);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "bist_done interrupt");
    reg_expect(REG_BIST_RESULT, 32'h500, 32'h7FF, "BIST passes on every way");
    reg_expect(REG_STATUS, 32'h0, 32'h1, "refused move did not start");
    reg_write(REG_IRQ_STATUS, 32'h1F);

    // second BIST, with no COMMAND write after it
    reg_write(REG_COMMAND, 32'h2 | (5 << 4));
    t0 = cycle;
    do begin
      reg_read(REG_STATUS, st);
      if (cycle - t0 > 12000) begin fail("second BIST never finished"); break; end
    end while (st[1]);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h12, "second BIST done and not refused");
    reg_write(REG_IRQ_STATUS, 32'h2);
    cycles(200);
    reg_expect(REG_STATUS, 32'h0, 32'h3, "sequencer idle after the second BIST");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h2, "one bist_done for one BIST command");

    // partition 0
    reg_write(REG_COMMAND, 32'h2 | (0 << 4));
    t0 = cycle;
    do begin
      reg_read(REG_STATUS, st);
      if (cycle - t0 > 12000) begin fail("BIST of partition 0 never finished"); break; end
    end while (st[1]);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h12, "BIST of partition 0 done and not refused");
    reg_expect(REG_BIST_RESULT, 32'h000, 32'h7FF, "BIST of partition 0 passes on every way");
    reg_write(REG_IRQ_STATUS, 32'h2);

    nexts[13] = 5;
    move_and_wait(nexts);
    cycles(300);
    reset_binding_array(nexts);
    move_and_wait(nexts);
    finish_test();
  endtask

  // ===========================================================================
  // Test: registers
  // ===========================================================================
  task automatic test_regs();
    int nexts [64];
    logic [31:0] rd, burst [4];
    logic [11:0] unl [6];
    logic [31:0] both [2];
    bit err;
    $display("regs: every register, unlisted reads, W1C, interrupt line, narrow and burst accesses, refused command and BIND write during a move");
    watchdog_cycles = 20000;
    init_bench();
    for (int s = 0; s < 4; s++) rq_rate[s] = 30;
    for (int p = 0; p < 2; p++) sq_rate[p] = 20;
    wait_ready(8'hFF);

    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_expect(REG_STATUS, 32'hFF000000, 32'hFFFFFF03, "STATUS after reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after reset");
    reg_expect(REG_BIST_RESULT, 32'h0, '1, "BIST_RESULT after reset");
    reg_expect(REG_ECC_INJECT, 32'h0, '1, "ECC_INJECT after reset");
    reg_expect(REG_ECC_COUNT, 32'h0, '1, "ECC_COUNT after reset");
    for (int b = 0; b < 64; b++) reg_expect(REG_BIND + 12'(4 * b), 32'((b % 8) * 17), '1, "BIND after reset");
    unl = '{12'h020, 12'h024, 12'h0FC, 12'h200, 12'h7FC, 12'hFFC};
    both = '{32'h03, 32'h23};
    foreach (unl[i]) begin
      reg_write(unl[i], 32'hFFFFFFFF);
      reg_expect(unl[i], 32'h0, '1, "unlisted address");
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_ECC_COUNT, 32'hFFFF);
    reg_write(REG_BIST_RESULT, 32'h7FF);
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after write");
    reg_expect(REG_ECC_COUNT, 32'h0, '1, "ECC_COUNT after write");
    reg_expect(REG_BIST_RESULT, 32'h0, '1, "BIST_RESULT after write");
    reg_write(REG_COMMAND, 32'h0);
    reg_write(REG_COMMAND, 32'h70);
    cycles(20);
    reg_expect(REG_STATUS, 32'h0, 32'h3, "COMMAND without a start bit");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1F, "no interrupt from a COMMAND without a start bit");

    // both start bits, with bucket 6 bound elsewhere so that a move would show
    foreach (both[i]) begin
      string what;
      int    t0, busy;
      what = $sformatf("COMMAND %h with both start bits", both[i]);
      reg_write(REG_BIND + 12'h18, 32'h3);
      clear_wb_monitor();
      reg_write(REG_COMMAND, both[i]);
      reg_expect(REG_STATUS, 32'h0, 32'h3, {what, ", STATUS"});
      reg_expect(REG_IRQ_STATUS, 32'h10, 32'h1F, {what, ", IRQ_STATUS"});
      reg_write(REG_IRQ_STATUS, 32'h10);
      reg_write(REG_BIND + 12'h18, 32'h4);
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1F, {what, ", BIND write after it"});

      // a move or BIST would hold its busy bit far longer than one poll
      busy = 0;
      t0 = cycle;
      while (cycle - t0 < 800) begin
        reg_read(REG_STATUS, rd);
        if (rd[1:0] != 0) busy++;
      end
      if (busy != 0) fail($sformatf("%s: STATUS showed move_busy or bist_busy on %0d polls", what, busy));
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1F, {what, ", IRQ_STATUS later"});
      reg_expect(REG_BIND + 12'h18, 32'h64, '1, {what, ", BIND[6] later"});
      for (int n = 0; n < 8; n++)
        if (wb_count[n] != 0 || wb_drains[n] != 0)
          fail($sformatf("%s: slice %0d got %0d walker commands and %0d drains", what, n, wb_count[n], wb_drains[n]));
      reg_write(REG_IRQ_STATUS, 32'h1F);
      reg_write(REG_BIND + 12'h18, 32'h6);
    end

    reg_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h1F, '1, "IRQ_ENABLE all");
    ahb_xfer(1, REG_IRQ_ENABLE, 32'h0000000A, rd, err, 3'd0);
    reg_expect(REG_IRQ_ENABLE, 32'h0A, '1, "byte write reaches the word");
    ahb_xfer(1, REG_IRQ_ENABLE, 32'h00000011, rd, err, 3'd1);
    reg_expect(REG_IRQ_ENABLE, 32'h11, '1, "halfword write reaches the word");
    reg_write(REG_ECC_INJECT, 32'h1FFFE);
    reg_expect(REG_ECC_INJECT, 32'h1FFFE, '1, "ECC_INJECT readback");
    reg_write(REG_ECC_INJECT, 32'h0);

    for (int b = 0; b < 64; b++) reg_write(REG_BIND + 12'(4 * b), 32'((b + 3) % 8) | 32'hFFFFFFF8);
    ahb_burst_read4(REG_BIND + 12'h10, burst);
    for (int i = 0; i < 4; i++)
      if (burst[i] != 32'(((4 + i) % 8) * 16 + (7 + i) % 8)) fail($sformatf("burst beat %0d read %h", i, burst[i]));
    for (int b = 0; b < 64; b++) reg_write(REG_BIND + 12'(4 * b), 32'(b % 8));

    // a move with refusals inside it
    reg_write(REG_IRQ_ENABLE, 32'h11);
    reset_binding_array(nexts);
    nexts[1] = 2;
    nexts[9] = 2;
    start_move(nexts);
    reg_write(REG_COMMAND, 32'h1);
    reg_write(REG_BIND + 12'h4, 32'h5);
    reg_write(REG_BIND + 12'hC, 32'h6);
    reg_expect(REG_IRQ_STATUS, 32'h10, 32'h10, "refused command and BIND writes");
    reg_expect(REG_BIND + 12'h4, 32'h2, 32'h7, "BIND[1] next kept during the move");
    reg_expect(REG_BIND + 12'hC, 32'h3, 32'h7, "BIND[3] next kept during the move");
    if (!seen_ahb_irq) fail("ahb_irq low with refused pending and enabled");
    wait_move_done();
    reg_expect(REG_BIND + 12'h4, 32'h22, '1, "BIND[1] after the move");
    reg_expect(REG_BIND + 12'hC, 32'h33, '1, "BIND[3] after the move");
    reg_write(REG_IRQ_STATUS, 32'h10);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1F, "IRQ_STATUS cleared");
    @(posedge fab_clk); @(posedge fab_clk); @(posedge fab_clk);
    if (seen_ahb_irq) fail("ahb_irq high after W1C");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    nexts[2] = 4;
    start_move(nexts);
    wait_move_done();
    if (seen_ahb_irq) fail("ahb_irq high with every source disabled");
    reg_write(REG_IRQ_STATUS, 32'h1F);
    cycles(200);
    reset_binding_array(nexts);
    move_and_wait(nexts);
    finish_test();
  endtask

  // ===========================================================================
  // Test: CR back-pressure
  // ===========================================================================
  task automatic test_backpressure();
    int hot;
    $display("backpressure: crready held low under full-rate snoops, acready falls at 12 owed, no response lost, AC order kept");
    watchdog_cycles = 15000;
    u_ref.max_snoop_age = 1500;
    init_bench();
    wait_ready(8'hFF);
    // hot sets, so that snoops meet lines in flight
    sq_pool = '{buckets: '1, set_lo: 0, set_hi: 15, tags: 2, tag_base: 0};
    rq_pool = '{buckets: '1, set_lo: 0, set_hi: 15, tags: 2, tag_base: 0};
    sq_inval_pct = 30;
    if ($value$plusargs("sets=%d", hot)) begin
      sq_pool.set_hi = hot - 1;
      rq_pool.set_hi = hot - 1;
    end
    for (int n = 0; n < 8; n += 2) begin
      slc_snp_ready_pct[n] = 40;
      slc_req_ready_pct[n] = 70;
      slc_fill_max[n] = 80;
    end
    for (int s = 0; s < 4; s++) rq_rate[s] = 50;
    for (int p = 0; p < 2; p++) sq_rate[p] = 100;
    cycles(200);
    cr_mode[0] = 2;
    cr_mode[1] = 1; cr_pct[1] = 30;
    cycles(250);
    cr_mode[0] = 0;
    cr_mode[1] = 2;
    cycles(250);
    cr_mode[0] = 2;
    cycles(120);
    cr_mode[0] = 1; cr_pct[0] = 10;
    cr_mode[1] = 1; cr_pct[1] = 10;
    cycles(400);
    cr_mode[0] = 0;
    cr_mode[1] = 0;
    cycles(100);
    for (int p = 0; p < 2; p++) begin
      $display("backpressure: port %0d owed at most %0d, acready low at 12 owed for %0d cycles", p, max_owed[p], acready_low_at_12[p]);
      if (acready_low_at_12[p] == 0) fail($sformatf("port %0d never reached 12 owed responses", p));
      if (max_owed[p] > 12) fail($sformatf("port %0d owed %0d responses", p, max_owed[p]));
    end
    finish_test();
  endtask

  // ===========================================================================
  // Test: random mix
  // ===========================================================================
  task automatic test_random();
    int nexts [64];
    $display("random: random slice back-pressure, fills, crready, ops and snoop types, with moves and an injected error");
    watchdog_cycles = 25000;
    u_ref.max_snoop_age = 1500;
    init_bench();
    wait_ready(8'hFF);
    for (int n = 0; n < 8; n++) begin
      slc_req_ready_pct[n] = 60 + $urandom_range(40);
      slc_snp_ready_pct[n] = 50 + $urandom_range(50);
      slc_wb_ready_pct[n] = 50 + $urandom_range(50);
      slc_fill_max[n] = 10 + $urandom_range(80);
      slc_cmd_delay[n] = 1 + $urandom_range(5);
    end
    rq_pool = '{buckets: '1, set_lo: 0, set_hi: 63, tags: 5, tag_base: 0};
    sq_pool = '{buckets: '1, set_lo: 0, set_hi: 63, tags: 5, tag_base: 0};
    sq_inval_pct = 30;
    for (int s = 0; s < 4; s++) rq_rate[s] = 50 + $urandom_range(50);
    for (int p = 0; p < 2; p++) begin
      sq_rate[p] = 30 + $urandom_range(70);
      cr_mode[p] = 1;
      cr_pct[p] = 40 + $urandom_range(60);
    end
    cycles(600);
    reg_write(REG_ECC_INJECT, 32'h1 | (3 << 1) | (9 << 4));
    for (int m = 0; m < 3; m++) begin
      reset_binding_array(nexts);
      for (int i = 0; i < 6; i++) nexts[$urandom_range(63)] = $urandom_range(7);
      move_and_wait(nexts);
      cycles(300);
    end
    reset_binding_array(nexts);
    move_and_wait(nexts);
    cycles(200);
    finish_test();
  endtask

  // ===========================================================================
  // Dispatch
  // ===========================================================================
  initial begin
    int seed, dd;
    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($test$plusargs("verbose")) verbose = 1;
    if ($test$plusargs("ahbtrace")) ahb_trace = 1;
    if ($test$plusargs("snooptrace")) snoop_trace = 1;
    void'($urandom(seed));
    if ($value$plusargs("drain_delay=%d", dd)) for (int n = 0; n < 8; n++) slc_drain_delay[n] = dd;
    $display("l2pc_tb: test %s seed %0d core period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "latency":      test_latency();
      "walk":         test_walk();
      "workload":     test_workload();
      "move_gate":    test_move_gate();
      "core_reset":   test_core_reset();
      "fab_reset":    test_fab_reset();
      "conflicts":    test_conflicts();
      "ecc":          test_ecc();
      "bist":         test_bist();
      "regs":         test_regs();
      "backpressure": test_backpressure();
      "random":       test_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
