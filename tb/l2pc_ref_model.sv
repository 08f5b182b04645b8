// ---------------------------------------------------------------------------
// l2pc_ref_model.sv : port-level reference model and scoreboard
// ---------------------------------------------------------------------------
// Bench tasks are kept out of line so that the generated model stays small
// enough to compile, and they read module state, which Verilator calls impure.
/* verilator lint_off IMPURE */
module l2pc_ref_model (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  input  logic        slc_req_valid  [8],
  input  logic        slc_req_ready  [8],
  input  logic [32:0] slc_req_line   [8],
  input  logic [2:0]  slc_req_op     [8],
  input  logic [9:0]  slc_req_id     [8],
  input  logic [4:0]  slc_req_ticket [8],
  input  logic        slc_snp_valid  [8],
  input  logic        slc_snp_ready  [8],
  input  logic [7:0]  slc_snp_set    [8],
  input  logic [2:0]  slc_snp_way    [8],
  input  logic [24:0] slc_snp_tag    [8],
  input  logic [3:0]  slc_snp_type   [8],
  input  logic        slc_wb_valid   [8],
  input  logic        slc_wb_ready   [8],
  input  logic [7:0]  slc_wb_set     [8],
  input  logic [2:0]  slc_wb_way     [8],
  input  logic [24:0] slc_wb_tag     [8],
  input  logic        slc_wb_force   [8],
  input  logic        slc_wb_drain   [8],
  input  logic        slc_upd_valid  [8],
  input  logic        slc_upd_ready  [8],
  input  logic [7:0]  slc_upd_set    [8],
  input  logic [2:0]  slc_upd_way    [8],
  input  logic [24:0] slc_upd_tag    [8],
  input  logic [1:0]  slc_upd_state  [8],
  input  logic        slc_upd_write  [8],
  input  logic [1:0]  slc_upd_kind   [8],
  input  logic [4:0]  slc_upd_ticket [8],

  input  logic        req_valid [4],
  input  logic        req_ready [4],
  input  logic [39:0] req_addr  [4],
  input  logic [2:0]  req_op    [4],
  input  logic [7:0]  req_id    [4],

  input  logic        ac_valid  [2],
  input  logic        ac_ready  [2],
  input  logic [39:0] ac_addr   [2],
  input  logic [3:0]  ac_snoop  [2],
  input  logic        cr_valid  [2],
  input  logic        cr_ready  [2],
  input  logic [4:0]  cr_resp   [2],

  input  logic [7:0]  pwr_gate_req,
  input  logic [7:0]  pwr_gate_ack,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic        ahb_irq
);
  // Kept as its own class, so its tasks compile once and not into every caller.
  /*verilator no_inline_module*/
  import l2pc_tb_pkg::*;

  // ===========================================================================
  // Timing assumptions of the snoop check
  // ===========================================================================
  // An update handshaken at the slice port is taken as written within UPD_LAG
  // cycles, and a snoop is taken as read no later than 5 cycles before its CR.
  // A lone CMD answer yields to the walker, so its lag counts only from the
  // next CMD answer, a write to its way or the closing drain command.
  localparam int UPD_LAG   = 32;
  localparam int NOT_DUE   = 32'h3fffffff;
  localparam int CHECK_GAP = 8;
  localparam int VIS = 1;
  localparam int INV = 2;
  localparam int ANY = 0;

  // ===========================================================================
  // Records
  // ===========================================================================
  typedef struct {
    logic [32:0] line;
    logic [2:0]  op;
    logic [7:0]  id;
    int          t_rq;
  } preq_t;

  typedef struct {
    logic [32:0] line;
    int          t_rq;
    int          t_del;
  } deliv_t;

  typedef struct {
    int          port;
    int          pseq;
    logic [32:0] line;
    logic [3:0]  typ;
    int          t_ac;
    int          t_cr;
    int          slices;
    bit          hit;
    logic [4:0]  resp;
    logic [3:0]  nx_mask;
    logic [7:0]  way_mask;
    int          fid;
    bit          fwd_optional;
    bit          answered;
    int          upd_t;
  } snoop_t;

  typedef struct {
    int          slice;
    logic [7:0]  set;
    logic [2:0]  way;
    logic [24:0] tag;
    logic [3:0]  typ;
    int          t;
    int          sid;
    int          upd_t;
  } fwd_t;

  typedef struct {
    int          t;
    int          set;
    int          way;
    logic [26:0] old_d;
    logic [26:0] new_d;
    int          old_e;
    int          new_e;
    int          kind;
    int          t_rq;
    int          t_del;
    logic [32:0] line;
    int          fid;
    int          due;
  } wlog_t;

  typedef struct {
    logic [7:0]  set;
    logic [2:0]  way;
    logic [24:0] tag;
    bit          frc;
    bit          drain;
    int          t;
  } cmd_t;

  typedef struct {
    logic [4:0] resp;
    int         way;
    logic [1:0] st;
    logic [1:0] nx;
    int         slice;
  } cand_t;

  // ===========================================================================
  // State
  // ===========================================================================
  int          cyc;
  bit          in_reset;
  bit          reset_seen;
  int          reset_start;
  int          reset_end;
  time         core_rst_low_time;
  time         core_rst_high_time;

  preq_t       pend [4][$];
  bit          tk_live  [32];
  int          tk_slice [32];
  logic [32:0] tk_line  [32];
  int          tk_t_rq  [32];
  int          tk_t_del [32];
  deliv_t      deliv [8][$];

  snoop_t      snp [int];
  int          port_q [2][$];
  int          port_seq [2];
  int          hit_list [8][$];
  int          sid_next;
  fwd_t        fwd [int];
  int          fid_next;
  int          fwdq [8][$];
  int          fwd_unmatched [8][$];
  int          fwd_offer_t [8];
  int          exp_fwd [$];
  int          opt_pool [$];

  logic [26:0] dup_d [8][256][8];
  int          dup_e [8][256][8];
  wlog_t       wlog [8][$];
  cmd_t        cmdq [8][$];

  int          cur [64];
  int          nxt [64];
  bit          move_active;
  logic [63:0] move_mask;
  logic [7:0]  losing;
  logic [7:0]  gaining;
  logic [7:0]  to_gate;
  logic [7:0]  walk_started;
  int          drain_cmd [8];
  int          drain_ans [8];
  bit          rebind_seen;
  int          move_start_t;
  time         move_cmd_done_time;
  int          moves_done;
  bit          snap [8][256][8];
  bit          err_seen [8][256][8];

  bit          bist_active;
  int          bist_part;
  time         bist_cmd_done_time;
  int          bists_done;

  bit          inj_pending [8];
  bit          inj_two [8];
  int          inj_a [8];
  int          inj_b [8];

  // register model
  logic [4:0]  irq_enable;
  logic [16:0] ecc_inject;
  bit          uncertain [int];
  logic [31:0] uncertain_old [int];

  // statistics
  int          stat_req_port;
  int          stat_req_slice;
  int          stat_snoops;
  int          stat_hits;
  int          stat_fwd;
  int          stat_cmds;
  int          stat_force;
  int          stat_cmd_nop;
  int          stat_ahb;
  int          stat_ahb_err;
  int          stat_ovl;
  int          stat_order_errors = 0;
  int          stat_bad_types    = 0;
  int          trace_set      = -1;
  int          trace_slice    = -1;
  int          max_snoop_age  = 400;
  int          max_req_age    = 3000;
  bit          check_owner    = 1;

  logic [7:0]  pwr_req_q;
  int          pwr_req_change [8];
  int          pwr_ack_change [8];
  logic [7:0]  pwr_ack_q;

  // ===========================================================================
  // Utility functions
  // ===========================================================================
  function automatic bit owns_bucket(int n);
    /*verilator no_inline_task*/
    for (int b = 0; b < 64; b++) if (cur[b] == n) return 1;
    return 0;
  endfunction

  function automatic int oldest_snoop_t();
    /*verilator no_inline_task*/
    int t;
    t = cyc;
    for (int p = 0; p < 2; p++) if (port_q[p].size() > 0 && snp[port_q[p][0]].t_ac < t) t = snp[port_q[p][0]].t_ac;
    return t;
  endfunction

  function automatic void clear_dup(int n);
    /*verilator no_inline_task*/
    for (int s = 0; s < 256; s++)
      for (int w = 0; w < 8; w++) begin
        dup_d[n][s][w] = '0;
        dup_e[n][s][w] = 0;
        snap[n][s][w] = 0;
        err_seen[n][s][w] = 0;
      end
    wlog[n].delete();
  endfunction

  function automatic void reset_binding();
    /*verilator no_inline_task*/
    for (int b = 0; b < 64; b++) begin
      cur[b] = b % 8;
      nxt[b] = b % 8;
    end
  endfunction

  function automatic void flush_all();
    /*verilator no_inline_task*/
    for (int s = 0; s < 4; s++) pend[s].delete();
    for (int t = 0; t < 32; t++) tk_live[t] = 0;
    for (int n = 0; n < 8; n++) begin
      deliv[n].delete();
      hit_list[n].delete();
      fwdq[n].delete();
      fwd_unmatched[n].delete();
      cmdq[n].delete();
      clear_dup(n);
      inj_pending[n] = 0;
    end
    for (int p = 0; p < 2; p++) port_q[p].delete();
    exp_fwd.delete();
    for (int n = 0; n < 8; n++) fwd_offer_t[n] = -1;
    opt_pool.delete();
    snp.delete();
    fwd.delete();
    reset_binding();
    move_active = 0;
    rebind_seen = 0;
    bist_active = 0;
    pwr_req_q = '0;
    irq_enable = '0;
    ecc_inject = '0;
    uncertain.delete();
  endfunction

  // ===========================================================================
  // Snoop expectation
  // ===========================================================================
  function automatic int order(int j, int k);
    /*verilator no_inline_task*/
    if (snp[j].port == snp[k].port) return (snp[j].pseq < snp[k].pseq) ? 1 : -1;
    if (snp[j].t_cr >= 0 && snp[j].t_cr - CHECK_GAP < snp[k].t_ac + 1) return 1;
    if (snp[k].t_cr >= 0 && snp[k].t_cr - CHECK_GAP < snp[j].t_ac + 1) return -1;
    return 0;
  endfunction

  function automatic int classify(wlog_t x, int k);
    /*verilator no_inline_task*/
    int j, o;
    if (x.kind == KIND_REQ && x.line == snp[k].line) begin
      if (x.t_del < snp[k].t_ac + 3) return VIS;
      if (x.t_rq >= snp[k].t_cr - CHECK_GAP) return INV;
    end
    if (x.kind == KIND_SNP && x.fid >= 0 && fwd.exists(x.fid) && fwd[x.fid].sid >= 0 && fwd[x.fid].sid != k) begin
      j = fwd[x.fid].sid;
      // an earlier snoop's answer written late is seen through the forward list instead
      if (snp[j].line == snp[k].line) begin
        o = order(j, k);
        if (o > 0 && x.t < snp[k].t_cr - 4) return VIS;
        if (o > 0) return ANY;
        if (o < 0) return INV;
      end
    end
    if (x.kind != KIND_CMD && x.t < snp[k].t_ac) return VIS;
    if (x.due < snp[k].t_ac - UPD_LAG) return VIS;
    if (x.t >= snp[k].t_cr - 4) return INV;
    return ANY;
  endfunction

  function automatic void add_cand(ref cand_t c[$], input logic [3:0] typ, logic [1:0] st, bit err, int way, int n);
    /*verilator no_inline_task*/
    cand_t x;
    x.st    = err ? ST_M : st;
    x.way   = (st == ST_I && !err) ? -1 : way;
    x.nx    = snoop_next(typ, x.st);
    x.resp  = snoop_resp(typ, st, err);
    x.slice = n;
    foreach (c[i]) if (c[i].resp == x.resp && c[i].way == x.way && c[i].nx == x.nx && c[i].slice == n) return;
    c.push_back(x);
  endfunction

  function automatic void add_lookup(ref cand_t c[$], input logic [26:0] d[8], int e[8], logic [24:0] tag,
                                     logic [3:0] typ, int n);
    /*verilator no_inline_task*/
    for (int w = 0; w < 8; w++)
      if (e[w] != 2 && d[w][26:25] != ST_I && d[w][24:0] == tag) begin
        add_cand(c, typ, d[w][26:25], 0, w, n);
        return;
      end
    for (int w = 0; w < 8; w++)
      if (e[w] == 2) begin
        add_cand(c, typ, ST_M, 1, w, n);
        return;
      end
    add_cand(c, typ, ST_I, 0, -1, n);
  endfunction

  // A REQ or FILL write to the way of forward j, accepted after j's snoop, is newer
  // than the forward and ends its override for snoop k: VIS when that is certain,
  // ANY when either order is possible, INV when there is no such write.
  function automatic int newer_write(int n, int j, int k);
    /*verilator no_inline_task*/
    int r;
    r = INV;
    foreach (wlog[n][i]) begin
      wlog_t x;
      x = wlog[n][i];
      if (x.kind != KIND_REQ && x.kind != KIND_FILL) continue;
      if (x.set != snp[k].line[7:0] || !snp[j].way_mask[x.way] || x.t < snp[j].t_ac) continue;
      if (x.t >= snp[k].t_cr - 4) continue;
      if (x.t > snp[j].t_cr && x.t < snp[k].t_ac && $onehot(snp[j].way_mask)) return VIS;
      r = ANY;
    end
    return r;
  endfunction

  function automatic void slice_cands(int n, int k, ref cand_t c[$]);
    /*verilator no_inline_task*/
    logic [32:0] line;
    int          set, pmin, pmax, cnt, o, j;
    logic [24:0] tag;
    logic [26:0] d[8];
    int          e[8];
    wlog_t       x;
    cand_t       arr[$];
    cand_t       sure[$];
    cand_t       maybe[$];
    bit          is_sure;
    int          late[$];
    logic [26:0] ld[8];
    int          le[8];
    bit          moved;
    int          overwrite;
    line = snp[k].line;
    set  = line[7:0];
    tag  = line[32:8];
    for (int w = 0; w < 8; w++) begin
      d[w] = dup_d[n][set][w];
      e[w] = dup_e[n][set][w];
    end
    cnt  = wlog[n].size();
    pmin = 0;
    pmax = cnt;
    for (int i = 0; i < cnt; i++) begin
      o = classify(wlog[n][i], k);
      if (o == VIS && i + 1 > pmin) pmin = i + 1;
      if (o == INV && i < pmax) pmax = i;
      if (o == ANY && wlog[n][i].kind == KIND_CMD && wlog[n][i].set == set) late.push_back(i);
    end
    if (pmin > pmax) begin
      fail($sformatf("snoop %0d line %h: slice %0d updates ordered before it were written after updates ordered after it",
                     k, line, n));
      pmax = pmin;
    end
    for (int p = cnt; p >= pmin; p--) begin
      if (p <= pmax) add_lookup(arr, d, e, tag, snp[k].typ, n);

      // the same prefix with CMD answers that may still wait behind the walker
      if (p <= pmax && late.size() > 0) begin
        ld = d;
        le = e;
        moved = 0;
        foreach (late[j]) if (late[j] < p) begin
          bit newer;
          newer = 0;
          for (int i = late[j] + 1; i < p; i++)
            if (wlog[n][i].set == set && wlog[n][i].way == wlog[n][late[j]].way) newer = 1;
          if (!newer) begin
            ld[wlog[n][late[j]].way] = wlog[n][late[j]].old_d;
            le[wlog[n][late[j]].way] = wlog[n][late[j]].old_e;
            moved = 1;
          end
        end
        if (moved) add_lookup(arr, ld, le, tag, snp[k].typ, n);
      end

      if (p > pmin) begin
        x = wlog[n][p - 1];
        if (x.set == set) begin
          d[x.way] = x.old_d;
          e[x.way] = x.old_e;
        end
      end
    end

    // forwards still listed in the partition
    foreach (hit_list[n][i]) begin
      j = hit_list[n][i];
      if (j == k || !snp.exists(j) || snp[j].line != line) continue;
      o = order(j, k);
      if (o < 0) continue;
      if (snp[j].answered && snp[j].upd_t < snp[k].t_ac - UPD_LAG) continue;
      // a hit that answers like a miss counts once its forward is seen
      if (snp[j].fwd_optional && snp[j].fid < 0 && snp[k].t_ac - snp[j].t_cr > 400) continue;
      overwrite = newer_write(n, j, k);
      if (overwrite == VIS) continue;
      is_sure = (o > 0) && (!snp[j].answered || snp[j].upd_t >= snp[k].t_cr - 4) &&
                (!snp[j].fwd_optional || snp[j].fid >= 0) && (overwrite != ANY);
      for (int s = 0; s < 4; s++)
        if (snp[j].nx_mask[s])
          for (int w = 0; w < 8; w++)
            if (snp[j].way_mask[w]) begin
              if (is_sure) add_cand(sure, snp[k].typ, 2'(s), 0, w, n);
              else         add_cand(maybe, snp[k].typ, 2'(s), 0, w, n);
            end
    end
    if (sure.size() > 0) begin
      stat_ovl++;
      arr = sure;
    end
    foreach (maybe[i]) add_cand(arr, snp[k].typ, maybe[i].st, 0, maybe[i].way, n);
    foreach (arr[i]) c.push_back(arr[i]);
  endfunction

  // A snoop of the other port to the same line that may have gone first
  function automatic void cross_port_cands(int k, ref cand_t c[$]);
    /*verilator no_inline_task*/
    int    q, j, cnt;
    cand_t extra[$];
    q = 1 - snp[k].port;
    foreach (port_q[q][i]) begin
      j = port_q[q][i];
      if (snp[j].line != snp[k].line) continue;
      if (snp[j].t_ac > snp[k].t_cr - CHECK_GAP) continue;
      cnt = c.size();
      for (int i2 = 0; i2 < cnt; i2++)
        if (c[i2].way >= 0)
          add_cand(extra, snp[k].typ, snoop_next(snp[j].typ, c[i2].st), 0, c[i2].way, c[i2].slice);
    end
    foreach (extra[i]) c.push_back(extra[i]);
  endfunction

  function automatic bit fwd_matches(int fid, int sid, int n);
    /*verilator no_inline_task*/
    if (fwd[fid].slice != n) return 0;
    if ({fwd[fid].tag, fwd[fid].set} != snp[sid].line) return 0;
    if (fwd[fid].typ != snp[sid].typ && fwd[fid].typ != snoop_class(snp[sid].typ)) return 0;
    if (!snp[sid].way_mask[fwd[fid].way]) return 0;
    return 1;
  endfunction

  function automatic void check_overtake(int sid, int n, int t_upd);
    /*verilator no_inline_task*/
    foreach (deliv[n][i])
      if (deliv[n][i].line[7:0] == snp[sid].line[7:0] &&
          deliv[n][i].t_rq >= snp[sid].t_cr - CHECK_GAP &&
          deliv[n][i].t_del <= t_upd)
        fail($sformatf("slice %0d: request line %h (port cycle %0d) reached the slice at %0d before the answer of the older snoop forward of line %h (AC %0d, answered %0d)",
                       n, deliv[n][i].line, deliv[n][i].t_rq, deliv[n][i].t_del, snp[sid].line, snp[sid].t_ac, t_upd));
  endfunction

  function automatic void link(int sid, int fid);
    /*verilator no_inline_task*/
    int n;
    n = fwd[fid].slice;
    fwd[fid].sid = sid;
    snp[sid].fid = fid;
    if (fwd[fid].upd_t >= 0) begin
      snp[sid].answered = 1;
      snp[sid].upd_t = fwd[fid].upd_t;
      check_overtake(sid, n, fwd[fid].upd_t);
    end
  endfunction

  function automatic void snoop_done(int p);
    /*verilator no_inline_task*/
    int          sid, b, found;
    bit          hit_possible, miss_possible;
    logic [32:0] line;
    cand_t       c[$];
    string       s;
    if (port_q[p].size() == 0) begin
      fail($sformatf("snoop port %0d: CR response with no snoop owed", p));
      return;
    end
    sid = port_q[p].pop_front();
    snp[sid].t_cr = cyc;
    line = snp[sid].line;
    b = bucket_of(line);
    stat_snoops++;

    // older requests to the line must have retired
    for (int t = 0; t < 32; t++)
      if (tk_live[t] && tk_line[t] == line && tk_t_del[t] < snp[sid].t_ac + 3)
        fail($sformatf("snoop line %h (AC %0d) answered while the older request ticket %0d (slice cycle %0d) had not retired",
                       line, snp[sid].t_ac, t, tk_t_del[t]));

    if (move_active && move_mask[b]) begin
      slice_cands(cur[b], sid, c);
      slice_cands(nxt[b], sid, c);
    end else begin
      slice_cands(cur[b], sid, c);
    end
    cross_port_cands(sid, c);

    snp[sid].resp = cr_resp[p];
    if (verbose || (line[7:0] == trace_set && cur[b] == trace_slice))
      note($sformatf("trace: snoop port %0d line %h type %b bucket %0d (AC %0d): crresp %05b", p, line, snp[sid].typ, b, snp[sid].t_ac, cr_resp[p]));
    snp[sid].nx_mask = '0;
    snp[sid].way_mask = '0;
    snp[sid].slices = 0;
    found = 0;
    hit_possible = 0;
    miss_possible = 0;
    foreach (c[i]) if (c[i].resp == cr_resp[p]) begin
      found = 1;
      if (c[i].way < 0) miss_possible = 1;
      else begin
        hit_possible = 1;
        snp[sid].nx_mask[c[i].nx] = 1'b1;
        snp[sid].way_mask[c[i].way] = 1'b1;
        snp[sid].slices |= (1 << c[i].slice);
      end
    end
    if (!found) begin
      s = "";
      foreach (c[i]) s = {s, $sformatf(" %05b(slice %0d way %0d %s)", c[i].resp, c[i].slice, c[i].way, state_name(c[i].st))};
      fail($sformatf("snoop port %0d line %h type %b bucket %0d (AC %0d): crresp %05b, expected one of:%s",
                     p, line, snp[sid].typ, b, snp[sid].t_ac, cr_resp[p], s));
      return;
    end
    // CleanInvalid and MakeInvalid on S answer like a miss, but are forwarded
    if (hit_possible) begin
      snp[sid].hit = 1;
      snp[sid].fwd_optional = miss_possible;
      stat_hits++;
      for (int n = 0; n < 8; n++) if (snp[sid].slices & (1 << n)) hit_list[n].push_back(sid);
      if (miss_possible) begin
        opt_pool.push_back(sid);
        return;
      end
      for (int n = 0; n < 8; n++) begin
        if (!(snp[sid].slices & (1 << n))) continue;
        foreach (fwd_unmatched[n][i]) if (fwd_matches(fwd_unmatched[n][i], sid, n)) begin
          link(sid, fwd_unmatched[n][i]);
          fwd_unmatched[n].delete(i);
          return;
        end
      end
      exp_fwd.push_back(sid);
    end
  endfunction

  // ===========================================================================
  // Slice side
  // ===========================================================================
  function automatic bit walking(int n);
    /*verilator no_inline_task*/
    return move_active && losing[n] && drain_ans[n] >= 1 && drain_cmd[n] < 2;
  endfunction

  // CMD answers still queued behind the walker become due now
  function automatic void release_cmd(int n, int set, int way);
    /*verilator no_inline_task*/
    foreach (wlog[n][i])
      if (wlog[n][i].due == NOT_DUE && (set < 0 || (wlog[n][i].set == set && wlog[n][i].way == way)))
        wlog[n][i].due = cyc;
  endfunction

  task automatic slice_update(int n);
    /*verilator no_inline_task*/
    wlog_t x;
    int    fid, sid, t;
    x.t = cyc; x.set = slc_upd_set[n]; x.way = slc_upd_way[n]; x.kind = slc_upd_kind[n];
    x.t_rq = 0; x.t_del = 0; x.line = '0; x.fid = -1; x.due = cyc;
    x.old_d = dup_d[n][x.set][x.way];
    x.old_e = dup_e[n][x.set][x.way];
    x.new_d = {slc_upd_state[n], slc_upd_tag[n]};
    x.new_e = 0;

    case (slc_upd_kind[n])
      2'(KIND_REQ): begin
        t = slc_upd_ticket[n];
        if (!tk_live[t] || tk_slice[t] != n)
          fail($sformatf("slice %0d: REQ update for ticket %0d that is not live there", n, t));
        x.t_rq = tk_t_rq[t]; x.t_del = tk_t_del[t]; x.line = tk_line[t];
        tk_live[t] = 0;
      end
      2'(KIND_SNP): begin
        if (fwdq[n].size() == 0) fail($sformatf("slice %0d: SNP update with no forward outstanding", n));
        else begin
          fid = fwdq[n].pop_front();
          x.fid = fid;
          fwd[fid].upd_t = cyc;
          sid = fwd[fid].sid;
          if (sid >= 0) begin
            snp[sid].answered = 1;
            snp[sid].upd_t = cyc;
            check_overtake(sid, n, cyc);
          end
        end
      end
      2'(KIND_CMD): begin
        release_cmd(n, -1, -1);
        if (walking(n)) x.due = NOT_DUE;
        if (cmdq[n].size() == 0) fail($sformatf("slice %0d: CMD update with no command outstanding", n));
        else if (cmdq[n][0].drain) begin
          drain_ans[n]++;
          note($sformatf("slice %0d answered drain %0d", n, drain_ans[n]));
          if (slc_upd_write[n]) fail($sformatf("slice %0d: drain answered with a write", n));
          if (drain_ans[n] == 1) take_snapshot(n);
          void'(cmdq[n].pop_front());
        end else begin
          if (!slc_upd_write[n]) stat_cmd_nop++;
          void'(cmdq[n].pop_front());
        end
      end
      default: ;
    endcase

    if (n == trace_slice && x.set == trace_set)
      note($sformatf("trace: slice %0d update kind %0d write %0d way %0d tag %h state %s ticket %0d",
                     n, x.kind, slc_upd_write[n], x.way, slc_upd_tag[n], state_name(slc_upd_state[n]), slc_upd_ticket[n]));
    if (slc_upd_write[n]) begin
      if (x.kind != KIND_CMD) release_cmd(n, x.set, x.way);
      if (inj_pending[n]) begin
        x.new_e = (inj_two[n] && inj_a[n] != inj_b[n]) ? 2 : ((inj_two[n]) ? 0 : 1);
        inj_pending[n] = 0;
        if (verbose) note($sformatf("error injected at slice %0d set %0d way %0d kind %0d", n, x.set, x.way, x.new_e));
      end
      dup_d[n][x.set][x.way] = x.new_d;
      dup_e[n][x.set][x.way] = x.new_e;
      snap[n][x.set][x.way] = 0;
      if (x.new_e == 2 && move_active) err_seen[n][x.set][x.way] = 1;
      wlog[n].push_back(x);
    end
  endtask

  task automatic slice_request(int n);
    /*verilator no_inline_task*/
    int          st, t, found;
    int          b;
    logic [32:0] line;
    deliv_t      dv;
    line = slc_req_line[n];
    st   = slc_req_id[n][9:8];
    t    = slc_req_ticket[n];
    b    = bucket_of(line);
    stat_req_slice++;
    found = -1;
    foreach (pend[st][i])
      if (pend[st][i].line == line && pend[st][i].op == slc_req_op[n] && pend[st][i].id == slc_req_id[n][7:0]) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail($sformatf("slice %0d: request line %h op %0d id %h ticket %0d was never issued on stream %0d (or twice)",
                     n, line, slc_req_op[n], slc_req_id[n], t, st));
      return;
    end
    dv.line = line; dv.t_rq = pend[st][found].t_rq; dv.t_del = cyc;

    // one stream's requests reach a slice in stream order
    if (!move_active)
      for (int i = 0; i < found; i++)
        if (cur[bucket_of(pend[st][i].line)] == n) begin
          stat_order_errors++;
          fail($sformatf("slice %0d: request line %h id %h of stream %0d arrived ahead of the older line %h id %h",
                         n, line, slc_req_id[n][7:0], st, pend[st][i].line, pend[st][i].id));
          break;
        end
    if (n == trace_slice && line[7:0] == trace_set)
      note($sformatf("trace: slice %0d request line %h op %0d ticket %0d (port cycle %0d)", n, line, slc_req_op[n], t, dv.t_rq));
    pend[st].delete(found);
    deliv[n].push_back(dv);

    if (tk_live[t])
      fail($sformatf("slice %0d: ticket %0d reused while live (slice %0d line %h)", n, t, tk_slice[t], tk_line[t]));
    tk_live[t] = 1; tk_slice[t] = n; tk_line[t] = line; tk_t_rq[t] = dv.t_rq; tk_t_del[t] = cyc;

    if (pwr_gate_ack[n] || pwr_gate_req[n])
      fail($sformatf("slice %0d: request delivered while its power gate is requested or acknowledged", n));

    // owner of the bucket
    if (!check_owner) return;
    if (move_active && move_mask[b]) begin
      if (n == cur[b]) begin
        if (walk_started[n] || drain_cmd[n] > 0 || rebind_seen)
          fail($sformatf("slice %0d: request of moving bucket %0d reached the losing slice after its walk began", n, b));
      end else if (n == nxt[b]) begin
        if (!drains_done())
          fail($sformatf("slice %0d: request of moving bucket %0d reached the gaining slice before every drain was answered", n, b));
        if (!rebind_seen) begin
          note($sformatf("rebind seen: bucket %0d now at slice %0d", b, n));
          // the rebind came after this request reached its port and waits for every snoop credit of the losing slices
          for (int m = 0; m < 8; m++)
            if (losing[m]) begin
              foreach (fwdq[m][i])
                if (fwd[fwdq[m][i]].t <= dv.t_rq)
                  fail($sformatf("slice %0d: bucket %0d rebound while a forward to losing slice %0d (cycle %0d) was unanswered",
                                 n, b, m, fwd[fwdq[m][i]].t));
              if (fwd_offer_t[m] >= 0 && fwd_offer_t[m] <= dv.t_rq)
                fail($sformatf("slice %0d: bucket %0d rebound while a forward offered to losing slice %0d (cycle %0d) was not taken",
                               n, b, m, fwd_offer_t[m]));
            end
        end
        rebind_seen = 1;
      end else
        fail($sformatf("slice %0d: request of moving bucket %0d (from %0d to %0d) reached a third slice", n, b, cur[b], nxt[b]));
    end else if (n != cur[b])
      fail($sformatf("slice %0d: request line %h bucket %0d belongs to slice %0d", n, line, b, cur[b]));
  endtask

  task automatic slice_forward(int n);
    /*verilator no_inline_task*/
    fwd_t f;
    int   fid;
    f.slice = n; f.set = slc_snp_set[n]; f.way = slc_snp_way[n]; f.tag = slc_snp_tag[n];
    f.typ = slc_snp_type[n]; f.t = cyc; f.sid = -1; f.upd_t = -1;
    fid = fid_next++;
    fwd[fid] = f;
    if (verbose || (n == trace_slice && f.set == trace_set))
      note($sformatf("trace: slice %0d forward set %0d way %0d tag %h type %b", n, f.set, f.way, f.tag, f.typ));
    fwdq[n].push_back(fid);
    stat_fwd++;
    // Undefined codes must reach the slice as ReadOnce. Only the first miss is reported, because
    // random snoops repeat it.
    if (snoop_class(f.typ) != f.typ) begin
      stat_bad_types++;
      if (stat_bad_types == 1) fail($sformatf("slice %0d: forward with the undefined snoop type %b, expected 0000", n, f.typ));
    end
    if (pwr_gate_ack[n]) fail($sformatf("slice %0d: snoop forward while gated", n));
    foreach (exp_fwd[i]) if (fwd_matches(fid, exp_fwd[i], n)) begin
      link(exp_fwd[i], fid);
      exp_fwd.delete(i);
      return;
    end
    fwd_unmatched[n].push_back(fid);
  endtask

  task automatic slice_command(int n);
    /*verilator no_inline_task*/
    cmd_t        c;
    logic [32:0] line;
    int          b, left;
    c.set = slc_wb_set[n]; c.way = slc_wb_way[n]; c.tag = slc_wb_tag[n];
    c.frc = slc_wb_force[n]; c.drain = slc_wb_drain[n]; c.t = cyc;
    cmdq[n].push_back(c);
    stat_cmds++;
    line = {c.tag, c.set};
    b = bucket_of(line);
    if (pwr_gate_ack[n]) fail($sformatf("slice %0d: walker command while gated", n));
    if (!move_active || !losing[n]) begin
      fail($sformatf("slice %0d: walker command (set %0d way %0d drain %0d) with no walk of this slice", n, c.set, c.way, c.drain));
      return;
    end
    // one drain before the walk, one after set 255
    if (c.drain) begin
      drain_cmd[n]++;
      if (drain_cmd[n] > 2) fail($sformatf("slice %0d: third drain command in one move", n));
      if (drain_cmd[n] == 1 && walk_started[n]) fail($sformatf("slice %0d: walker command before the first drain", n));
      if (drain_cmd[n] == 2) begin
        release_cmd(n, -1, -1);
        if (drain_ans[n] < 1) fail($sformatf("slice %0d: second drain sent before the first was answered", n));
        left = 0;
        for (int s = 0; s < 256; s++)
          for (int w = 0; w < 8; w++)
            if (snap[n][s][w]) begin
              if (left < 4) fail($sformatf("slice %0d: walk ended without a command for set %0d way %0d (line %h %s)",
                                           n, s, w, {dup_d[n][s][w][24:0], 8'(s)}, state_name(dup_d[n][s][w][26:25])));
              left++;
            end
      end
      return;
    end
    walk_started[n] = 1;
    if (drain_ans[n] < 1) fail($sformatf("slice %0d: walker command before the first drain was answered", n));
    if (drain_cmd[n] >= 2) fail($sformatf("slice %0d: walker command after the final drain command", n));
    if (c.frc) begin
      stat_force++;
      if (dup_e[n][c.set][c.way] != 2 && !err_seen[n][c.set][c.way])
        fail($sformatf("slice %0d: forced command for set %0d way %0d which holds no uncorrectable entry", n, c.set, c.way));
    end else begin
      if (!move_mask[b] || cur[b] != n)
        fail($sformatf("slice %0d: walker command for line %h of bucket %0d, which this slice does not lose", n, line, b));
      if (dup_d[n][c.set][c.way][24:0] == c.tag) snap[n][c.set][c.way] = 0;
    end
  endtask

  // ===========================================================================
  // Move and BIST
  // ===========================================================================
  function automatic void start_move();
    /*verilator no_inline_task*/
    bit owner_after [8];
    move_active = 1;
    rebind_seen = 0;
    move_start_t = cyc;
    move_mask = '0;
    losing = '0; gaining = '0; to_gate = '0;
    walk_started = '0;
    for (int n = 0; n < 8; n++) begin
      drain_cmd[n] = 0;
      drain_ans[n] = 0;
    end
    for (int n = 0; n < 8; n++) owner_after[n] = 0;
    for (int b = 0; b < 64; b++) begin
      owner_after[nxt[b]] = 1;
      if (cur[b] != nxt[b]) begin
        move_mask[b] = 1'b1;
        losing[cur[b]] = 1'b1;
        gaining[nxt[b]] = 1'b1;
      end
    end
    for (int n = 0; n < 8; n++) if (!owner_after[n]) to_gate[n] = 1'b1;
    for (int n = 0; n < 8; n++)
      for (int s = 0; s < 256; s++)
        for (int w = 0; w < 8; w++) begin
          err_seen[n][s][w] = (dup_e[n][s][w] == 2);
          snap[n][s][w] = 0;
        end
    note($sformatf("move started: mask %h losing %b gaining %b gating %b", move_mask, losing, gaining, to_gate));
  endfunction

  // Lines of moving buckets once the first drain is answered: every earlier fill has
  // landed and no request of those buckets is routed, so the walk must name each one.
  function automatic void take_snapshot(int n);
    /*verilator no_inline_task*/
    logic [5:0] b;
    for (int s = 0; s < 256; s++)
      for (int w = 0; w < 8; w++) begin
        snap[n][s][w] = 0;
        if (dup_d[n][s][w][26:25] != ST_I && dup_e[n][s][w] != 2) begin
          b = bucket_of({dup_d[n][s][w][24:0], 8'(s)});
          if (move_mask[b] && cur[b] == n) snap[n][s][w] = 1;
        end
      end
  endfunction

  function automatic bit drains_done();
    /*verilator no_inline_task*/
    for (int n = 0; n < 8; n++) if (losing[n] && drain_ans[n] < 2) return 0;
    return 1;
  endfunction

  function automatic void finish_move();
    /*verilator no_inline_task*/
    for (int n = 0; n < 8; n++) release_cmd(n, -1, -1);
    for (int n = 0; n < 8; n++) begin
      if (losing[n] && drain_ans[n] < 2) fail($sformatf("move done before slice %0d answered both drains", n));
      if (to_gate[n] && !(pwr_gate_req[n] && pwr_gate_ack[n])) fail($sformatf("move done but slice %0d is not gated", n));
      if (gaining[n] && (pwr_gate_req[n] || pwr_gate_ack[n])) fail($sformatf("move done but gaining slice %0d is still gated", n));
      if (cmdq[n].size() != 0 && losing[n]) fail($sformatf("move done with slice %0d commands unanswered", n));
    end
    for (int b = 0; b < 64; b++) cur[b] = nxt[b];
    move_active = 0;
    rebind_seen = 0;
    moves_done++;
    note("move done");
  endfunction

  // ===========================================================================
  // Core side, per cycle
  // ===========================================================================
  logic        prev_req_valid [8];
  logic [52:0] prev_req_data  [8];
  logic        prev_snp_valid [8];
  logic [39:0] prev_snp_data  [8];
  logic        prev_wb_valid  [8];
  logic [37:0] prev_wb_data   [8];
  logic        prev_cr_valid  [2];
  logic [4:0]  prev_cr_resp   [2];
  bit          prev_live;

  initial begin
    cyc = 0; in_reset = 0; reset_seen = 0; reset_start = 0; reset_end = 0;
    sid_next = 0; fid_next = 0; port_seq[0] = 0; port_seq[1] = 0;
    moves_done = 0; bists_done = 0;
    stat_req_port = 0; stat_req_slice = 0; stat_snoops = 0; stat_hits = 0; stat_fwd = 0;
    stat_cmds = 0; stat_force = 0; stat_cmd_nop = 0; stat_ahb = 0; stat_ahb_err = 0; stat_ovl = 0;
    core_rst_low_time = 0; core_rst_high_time = 0;
    move_cmd_done_time = 0; bist_cmd_done_time = 0;
    pwr_req_q = '0; pwr_ack_q = '0;
    if (!$value$plusargs("trace_set=%d", trace_set)) trace_set = -1;
    if (!$value$plusargs("trace_slice=%d", trace_slice)) trace_slice = -1;
    for (int n = 0; n < 8; n++) begin
      pwr_req_change[n] = 0; pwr_ack_change[n] = 0;
      prev_req_valid[n] = 0; prev_snp_valid[n] = 0; prev_wb_valid[n] = 0;
      prev_req_data[n] = '0; prev_snp_data[n] = '0; prev_wb_data[n] = '0;
    end
    for (int p = 0; p < 2; p++) begin prev_cr_valid[p] = 0; prev_cr_resp[p] = '0; end
    prev_live = 0;
    flush_all();
  end

  always @(negedge core_rst_n) core_rst_low_time = $time;
  always @(posedge core_rst_n) core_rst_high_time = $time;

  always @(posedge core_clk) begin
    cyc = cycle;
    if (!core_rst_n) begin
      if (!in_reset) begin
        if (reset_seen) note("core reset asserted: scoreboard flushed");
        flush_all();
        in_reset = 1;
        reset_start = cyc;
      end
      reset_seen = 1;
      if (cyc - reset_start >= 4) check_in_reset(cyc - reset_start >= 12);
      prev_live = 0;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        reset_end = cyc;
      end
      if (reset_seen) core_cycle();
    end
  end

  // The partitions see the reset through the link stages, so their side is judged later.
  task automatic check_in_reset(bit partitions);
    /*verilator no_inline_task*/
    for (int s = 0; s < 4; s++) if (req_ready[s] !== 1'b0) fail($sformatf("req%0d_ready high during core reset", s));
    for (int p = 0; p < 2; p++) begin
      if (ac_ready[p] !== 1'b0) fail($sformatf("snp%0d_acready high during core reset", p));
      if (cr_valid[p] !== 1'b0) fail($sformatf("snp%0d_crvalid high during core reset", p));
    end
    for (int n = 0; n < 8 && partitions; n++) begin
      if (slc_upd_ready[n] !== 1'b0) fail($sformatf("slc%0d_upd_ready high during core reset", n));
      if (slc_req_valid[n] !== 1'b0 || slc_snp_valid[n] !== 1'b0 || slc_wb_valid[n] !== 1'b0)
        fail($sformatf("slc%0d valid high during core reset", n));
    end
    if (pwr_gate_req !== 8'h00) fail("pwr_gate_req not low during core reset");
  endtask

  task automatic core_cycle();
    /*verilator no_inline_task*/
    bit live;
    live = (cyc - reset_end) >= 3;

    // outputs known
    if (live) begin
      for (int s = 0; s < 4; s++) if ($isunknown(req_ready[s])) fail($sformatf("req%0d_ready unknown", s));
      for (int p = 0; p < 2; p++) if ($isunknown({ac_ready[p], cr_valid[p]})) fail($sformatf("snp%0d control unknown", p));
      for (int n = 0; n < 8; n++)
        if ($isunknown({slc_req_valid[n], slc_snp_valid[n], slc_wb_valid[n], slc_upd_ready[n]}))
          fail($sformatf("slc%0d control unknown", n));
      if ($isunknown(pwr_gate_req)) fail("pwr_gate_req unknown");
    end

    // protocol stability of held outputs
    for (int n = 0; n < 8; n++) begin
      if (prev_live && prev_req_valid[n] && !(slc_req_valid[n] && prev_req_data[n] == {slc_req_line[n], slc_req_op[n], slc_req_id[n], slc_req_ticket[n], 2'b00}))
        fail($sformatf("slc%0d_req dropped or changed before ready", n));
      if (prev_live && prev_snp_valid[n] && !(slc_snp_valid[n] && prev_snp_data[n] == {slc_snp_set[n], slc_snp_way[n], slc_snp_tag[n], slc_snp_type[n]}))
        fail($sformatf("slc%0d_snp dropped or changed before ready", n));
      if (prev_live && prev_wb_valid[n] && !(slc_wb_valid[n] && prev_wb_data[n] == {slc_wb_set[n], slc_wb_way[n], slc_wb_tag[n], slc_wb_force[n], slc_wb_drain[n]}))
        fail($sformatf("slc%0d_wb dropped or changed before ready", n));
      prev_req_valid[n] = slc_req_valid[n] && !slc_req_ready[n];
      prev_req_data[n]  = {slc_req_line[n], slc_req_op[n], slc_req_id[n], slc_req_ticket[n], 2'b00};
      prev_snp_valid[n] = slc_snp_valid[n] && !slc_snp_ready[n];
      prev_snp_data[n]  = {slc_snp_set[n], slc_snp_way[n], slc_snp_tag[n], slc_snp_type[n]};
      prev_wb_valid[n]  = slc_wb_valid[n] && !slc_wb_ready[n];
      prev_wb_data[n]   = {slc_wb_set[n], slc_wb_way[n], slc_wb_tag[n], slc_wb_force[n], slc_wb_drain[n]};
    end
    for (int p = 0; p < 2; p++) begin
      if (prev_live && prev_cr_valid[p] && !(cr_valid[p] && cr_resp[p] == prev_cr_resp[p]))
        fail($sformatf("snp%0d_crvalid dropped or crresp changed before crready", p));
      prev_cr_valid[p] = cr_valid[p] && !cr_ready[p];
      prev_cr_resp[p]  = cr_resp[p];
    end
    prev_live = live;

    // slice side: updates, forwards, commands, requests
    for (int n = 0; n < 8; n++) if (slc_upd_valid[n] && slc_upd_ready[n]) slice_update(n);
    for (int n = 0; n < 8; n++) if (slc_snp_valid[n] && slc_snp_ready[n]) slice_forward(n);
    for (int n = 0; n < 8; n++) if (slc_wb_valid[n] && slc_wb_ready[n]) slice_command(n);
    for (int n = 0; n < 8; n++) if (slc_req_valid[n] && slc_req_ready[n]) slice_request(n);

    // request ports
    for (int s = 0; s < 4; s++) if (req_valid[s] && req_ready[s]) begin
      preq_t r;
      r.line = req_addr[s][39:7]; r.op = req_op[s]; r.id = req_id[s]; r.t_rq = cyc;
      pend[s].push_back(r);
      stat_req_port++;
    end

    // snoop ports
    for (int p = 0; p < 2; p++) if (ac_valid[p] && ac_ready[p]) begin
      snoop_t k;
      k.port = p; k.pseq = port_seq[p]++; k.line = ac_addr[p][39:7]; k.typ = ac_snoop[p];
      k.t_ac = cyc; k.t_cr = -1; k.slices = 0; k.hit = 0; k.resp = '0; k.nx_mask = '0; k.way_mask = '0;
      k.fid = -1; k.answered = 0; k.upd_t = -1; k.fwd_optional = 0;
      snp[sid_next] = k;
      port_q[p].push_back(sid_next);
      sid_next++;
      if (port_q[p].size() > 12) fail($sformatf("snp%0d: AC handshake with %0d responses owed", p, port_q[p].size() - 1));
    end
    for (int p = 0; p < 2; p++) if (cr_valid[p] && cr_ready[p]) snoop_done(p);

    // power
    for (int n = 0; n < 8; n++) begin
      if (pwr_gate_req[n] && !pwr_req_q[n]) begin
        if (!move_active || !to_gate[n])
          fail($sformatf("pwr_gate_req[%0d] rose outside the gating step of a move", n));
        else if (!drains_done())
          fail($sformatf("pwr_gate_req[%0d] rose before the drain answers", n));
        if (fwdq[n].size() != 0 || slc_snp_valid[n])
          fail($sformatf("pwr_gate_req[%0d] rose with a snoop forward open at the slice", n));
        if (cmdq[n].size() != 0)
          fail($sformatf("pwr_gate_req[%0d] rose with walker commands unanswered", n));
        note($sformatf("slice %0d gate requested", n));
        pwr_req_change[n] = cyc;
      end
      if (!pwr_gate_req[n] && pwr_req_q[n]) begin
        if (!move_active || !gaining[n])
          fail($sformatf("pwr_gate_req[%0d] fell outside the power-up step of a move", n));
        note($sformatf("slice %0d power-up requested", n));
        clear_dup(n);
        pwr_req_change[n] = cyc;
      end
      if (pwr_gate_ack[n] != pwr_ack_q[n]) pwr_ack_change[n] = cyc;
      if (pwr_gate_ack[n] && (slc_req_valid[n] || slc_snp_valid[n] || slc_wb_valid[n]))
        fail($sformatf("slice %0d: valid toward a gated slice", n));
    end
    pwr_req_q = pwr_gate_req;

    // forward offered to a slice and not yet taken
    for (int n = 0; n < 8; n++) begin
      if (!slc_snp_valid[n] || slc_snp_ready[n]) fwd_offer_t[n] = -1;
      else if (fwd_offer_t[n] < 0) fwd_offer_t[n] = cyc;
    end
    pwr_ack_q = pwr_gate_ack;

    age_checks();
    if (cyc % 8 == 0) reconcile(0);
    if (cyc % 64 == 0) prune();
  endtask

  // A forward left over is given to a snoop whose answer may also mean a miss, once no
  // snoop still owed could be its owner.
  function automatic bit claimable(int fid);
    /*verilator no_inline_task*/
    for (int p = 0; p < 2; p++)
      foreach (port_q[p][i])
        if (snp[port_q[p][i]].t_ac <= fwd[fid].t && snp[port_q[p][i]].line == {fwd[fid].tag, fwd[fid].set}) return 1;
    return 0;
  endfunction

  function automatic void reconcile(bit last);
    /*verilator no_inline_task*/
    int fid, n, j;
    bit done;
    for (n = 0; n < 8; n++)
      for (int i = fwd_unmatched[n].size() - 1; i >= 0; i--) begin
        fid = fwd_unmatched[n][i];
        if (claimable(fid) && !last) continue;
        done = 0;
        foreach (opt_pool[k]) if (!done && fwd_matches(fid, opt_pool[k], n)) begin
          link(opt_pool[k], fid);
          opt_pool.delete(k);
          done = 1;
        end
        if (done) fwd_unmatched[n].delete(i);
        else if (last || cyc - fwd[fid].t > 600) begin
          fail($sformatf("slice %0d: forward of line %h type %b (cycle %0d) belongs to no hitting snoop",
                         n, {fwd[fid].tag, fwd[fid].set}, fwd[fid].typ, fwd[fid].t));
          fwd_unmatched[n].delete(i);
        end
      end
    for (int k = opt_pool.size() - 1; k >= 0; k--)
      if (cyc - snp[opt_pool[k]].t_cr > 600) opt_pool.delete(k);
  endfunction

  task automatic age_checks();
    /*verilator no_inline_task*/
    for (int p = 0; p < 2; p++)
      if (port_q[p].size() > 0 && cyc - snp[port_q[p][0]].t_ac == max_snoop_age)
        fail($sformatf("snp%0d: snoop line %h waiting %0d cycles for its response", p, snp[port_q[p][0]].line, max_snoop_age));
    for (int s = 0; s < 4; s++)
      if (pend[s].size() > 0 && cyc - pend[s][0].t_rq == max_req_age)
        fail($sformatf("stream %0d: request line %h not delivered after %0d cycles", s, pend[s][0].line, max_req_age));
    for (int i = exp_fwd.size() - 1; i >= 0; i--)
      if (cyc - snp[exp_fwd[i]].t_cr >= 400) begin
        fail($sformatf("snoop line %h hit (crresp %05b) but no forward reached a slice", snp[exp_fwd[i]].line, snp[exp_fwd[i]].resp));
        exp_fwd.delete(i);
      end
  endtask

  task automatic prune();
    /*verilator no_inline_task*/
    int lim;
    lim = oldest_snoop_t() - UPD_LAG - 16;
    if (lim > cyc - 300) lim = cyc - 300;
    for (int n = 0; n < 8; n++) begin
      while (wlog[n].size() > 0 && wlog[n][0].due < lim) void'(wlog[n].pop_front());
      while (deliv[n].size() > 0 && deliv[n][0].t_del < lim - 600) void'(deliv[n].pop_front());
      for (int i = hit_list[n].size() - 1; i >= 0; i--)
        if (!snp.exists(hit_list[n][i]) || (snp[hit_list[n][i]].answered && snp[hit_list[n][i]].upd_t < lim))
          hit_list[n].delete(i);
    end
  endtask

  // ===========================================================================
  // AHB-Lite monitor and register model
  // ===========================================================================
  bit          dp_active;
  logic [11:0] dp_addr;
  bit          dp_write;
  bit          dp_applied;
  time         dp_addr_time;
  bit          prev_err_first;
  logic [31:0] bind_old;

  initial begin
    dp_active = 0; dp_addr = '0; dp_write = 0; dp_applied = 0; dp_addr_time = 0; prev_err_first = 0;
  end

  function automatic bit core_reset_during(time from);
    /*verilator no_inline_task*/
    if (!core_rst_n) return 1;
    return core_rst_high_time >= from - 40ns;
  endfunction

  function automatic bit core_in_reset_long(time at);
    /*verilator no_inline_task*/
    return !core_rst_n && (at - core_rst_low_time) > 30ns;
  endfunction

  function automatic logic [31:0] reg_value(logic [11:0] a);
    /*verilator no_inline_task*/
    logic [31:0] v;
    int b;
    v = '0;
    if (a >= REG_BIND && a < REG_BIND + 12'h100) begin
      b = (a - REG_BIND) >> 2;
      v[2:0] = 3'(nxt[b]);
      v[6:4] = 3'(cur[b]);
    end else if (a == REG_IRQ_ENABLE) v[4:0] = irq_enable;
    return v;
  endfunction

  // register write, taken when the write data is first on the bus
  function automatic void apply_write(logic [11:0] a, logic [31:0] wd);
    /*verilator no_inline_task*/
    int b;
    if (a[11:2] == REG_COMMAND[11:2]) begin
      if (wd[0] && wd[1]) note("COMMAND with move and BIST together refused (expected)");
      else if (wd[0]) begin
        if (move_active || bist_active) note("move command refused (expected)");
        else start_move();
      end else if (wd[1]) begin
        if (move_active || bist_active || owns_bucket(wd[6:4])) note($sformatf("BIST command for partition %0d refused (expected)", wd[6:4]));
        else begin
          bist_active = 1;
          bist_part = wd[6:4];
          clear_dup(bist_part);
          note($sformatf("BIST started on partition %0d", bist_part));
        end
      end
    end else if (a[11:2] == REG_IRQ_ENABLE[11:2]) begin
      uncertain_old[a[11:2]] = reg_value(REG_IRQ_ENABLE);
      irq_enable = wd[4:0];
    end else if (a[11:2] == REG_ECC_INJECT[11:2]) begin
      ecc_inject = wd[16:0];
      if (wd[0]) begin
        inj_pending[wd[3:1]] = 1;
        inj_a[wd[3:1]] = wd[9:4];
        inj_b[wd[3:1]] = wd[15:10];
        inj_two[wd[3:1]] = wd[16];
      end
    end else if (a >= REG_BIND && a < REG_BIND + 12'h100) begin
      b = (a - REG_BIND) >> 2;
      uncertain_old[a[11:2]] = reg_value(a);
      if (move_active) note($sformatf("BIND[%0d] write during a move refused (expected)", b));
      else nxt[b] = wd[2:0];
    end
  endfunction

  function automatic void check_read(logic [11:0] a, logic [31:0] rd);
    /*verilator no_inline_task*/
    logic [31:0] exp;
    logic [11:0] w;
    int b;
    w = {a[11:2], 2'b00};
    if (uncertain.exists(w[11:2])) begin
      if (rd != reg_value(w) && rd != uncertain_old[w[11:2]])
        fail($sformatf("AHB read %h = %h after an interrupted write, expected %h or %h", w, rd, reg_value(w), uncertain_old[w[11:2]]));
      else if (rd == uncertain_old[w[11:2]]) begin
        if (w == REG_IRQ_ENABLE) irq_enable = rd[4:0];
        else if (w >= REG_BIND) nxt[(w - REG_BIND) >> 2] = rd[2:0];
      end
      uncertain.delete(w[11:2]);
      return;
    end
    if (w == REG_ID) begin
      if (rd != ID_VALUE) fail($sformatf("ID read %h", rd));
    end else if (w == REG_STATUS) begin
      if (!move_active && moves_done > 0 && rd[0]) fail("STATUS.move_busy set after the move was seen done");
      if (move_active && !rd[0] && dp_addr_time > move_cmd_done_time) finish_move();
      if (bist_active && !rd[1] && dp_addr_time > bist_cmd_done_time) begin
        bist_active = 0;
        bists_done++;
        note("BIST done");
      end
      for (int n = 0; n < 8; n++) begin
        if (cyc - pwr_req_change[n] > 24 && rd[8 + n] != pwr_gate_req[n])
          fail($sformatf("STATUS.pwr_gate_req[%0d] = %0d, port is %0d", n, rd[8 + n], pwr_gate_req[n]));
        if (cyc - pwr_ack_change[n] > 24 && rd[16 + n] != pwr_gate_ack[n])
          fail($sformatf("STATUS.pwr_gate_ack[%0d] = %0d, port is %0d", n, rd[16 + n], pwr_gate_ack[n]));
        if (cyc - pwr_ack_change[n] > 24 && pwr_gate_ack[n] && rd[24 + n])
          fail($sformatf("STATUS reports gated partition %0d ready", n));
      end
    end else if (w == REG_IRQ_ENABLE) begin
      if (rd != {27'b0, irq_enable}) fail($sformatf("IRQ_ENABLE read %h, expected %h", rd, irq_enable));
    end else if (w == REG_ECC_INJECT) begin
      if (rd[16:1] != ecc_inject[16:1] || rd[31:17] != 0) fail($sformatf("ECC_INJECT read %h, written %h", rd, ecc_inject));
    end else if (w >= REG_BIND && w < REG_BIND + 12'h100) begin
      b = (w - REG_BIND) >> 2;
      if (rd[2:0] != 3'(nxt[b]) || rd[3] || rd[31:7] != 0)
        fail($sformatf("BIND[%0d] read %h, next expected %0d", b, rd, nxt[b]));
      if (!move_active && rd[6:4] != 3'(cur[b])) fail($sformatf("BIND[%0d] read %h, cur expected %0d", b, rd, cur[b]));
      if (move_active && rd[6:4] != 3'(cur[b]) && rd[6:4] != 3'(nxt[b]))
        fail($sformatf("BIND[%0d] read %h during a move, cur expected %0d or %0d", b, rd, cur[b], nxt[b]));
    end else if (w == REG_IRQ_STATUS || w == REG_BIST_RESULT || w == REG_ECC_COUNT || w == REG_COMMAND) begin
      // checked by the tests
    end else begin
      if (rd != 0) fail($sformatf("unlisted register %h read %h", w, rd));
    end
  endfunction

  int fab_live = 0;
  logic [1:0] fab_sync = 2'b00;

  // the bus sees the fabric reset through the same synchronizer as the slave
  always @(posedge fab_clk) begin
    fab_live = fab_sync[1] ? fab_live + 1 : 0;
    fab_sync = {fab_sync[0], fab_rst_n};
    if (fab_live == 0) begin
      if (dp_active && dp_write && dp_applied) uncertain[dp_addr[11:2]] = 1;
      dp_active = 0;
      prev_err_first = 0;
    end else begin
      // data phase
      if (dp_active) begin
        if (dp_write && !dp_applied && !core_reset_during(dp_addr_time)) begin
          apply_write(dp_addr, ahb_hwdata);
          dp_applied = 1;
        end
        if (!ahb_hready && ahb_hresp) prev_err_first = 1;
        else if (!ahb_hready && !ahb_hresp) prev_err_first = 0;
        if (ahb_hready) begin
          stat_ahb++;
          if (ahb_hresp) begin
            stat_ahb_err++;
            if (!prev_err_first) fail("AHB ERROR response without its first wait cycle");
            if (!core_reset_during(dp_addr_time))
              fail($sformatf("AHB ERROR response to %h with the core out of reset", dp_addr));
          end else begin
            if (prev_err_first) fail("AHB ERROR first cycle not followed by ERROR");
            if (core_in_reset_long(dp_addr_time))
              fail($sformatf("AHB OKAY response to %h while the core is in reset", dp_addr));
            if (dp_write && !dp_applied) begin
              apply_write(dp_addr, ahb_hwdata);
              dp_applied = 1;
            end
            if (!dp_write && !core_reset_during(dp_addr_time)) check_read(dp_addr, ahb_hrdata);
            if (dp_write && dp_addr[11:2] == REG_COMMAND[11:2]) begin
              move_cmd_done_time = $time;
              bist_cmd_done_time = $time;
            end
          end
          dp_active = 0;
          prev_err_first = 0;
        end
      end

      // address phase
      if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
        dp_active = 1;
        dp_addr = ahb_haddr;
        dp_write = ahb_hwrite;
        dp_applied = 0;
        dp_addr_time = $time;
      end
    end
  end

  // A snoop to the line still owes its response, or its data from a held forward
  function automatic bit line_busy(logic [32:0] line);
    /*verilator no_inline_task*/
    for (int p = 0; p < 2; p++) foreach (port_q[p][i]) if (snp[port_q[p][i]].line == line) return 1;
    for (int n = 0; n < 8; n++)
      foreach (hit_list[n][i])
        if (snp.exists(hit_list[n][i]) && snp[hit_list[n][i]].line == line && !snp[hit_list[n][i]].answered &&
            snp[hit_list[n][i]].resp[0]) return 1;
    return 0;
  endfunction

  // ===========================================================================
  // End of test
  // ===========================================================================
  function automatic int outstanding();
    /*verilator no_inline_task*/
    int c;
    c = 0;
    for (int s = 0; s < 4; s++) c += pend[s].size();
    for (int t = 0; t < 32; t++) c += tk_live[t];
    for (int p = 0; p < 2; p++) c += port_q[p].size();
    for (int n = 0; n < 8; n++) c += fwdq[n].size() + fwd_unmatched[n].size() + cmdq[n].size();
    c += exp_fwd.size();
    return c;
  endfunction

  function automatic void final_check();
    /*verilator no_inline_task*/
    reconcile(1);
    for (int s = 0; s < 4; s++)
      foreach (pend[s][i]) if (i < 3) fail($sformatf("stream %0d: request line %h id %h never reached a slice", s, pend[s][i].line, pend[s][i].id));
    for (int t = 0; t < 32; t++) if (tk_live[t]) fail($sformatf("ticket %0d never answered", t));
    for (int p = 0; p < 2; p++) if (port_q[p].size() > 0) fail($sformatf("snp%0d: %0d responses never returned", p, port_q[p].size()));
    for (int n = 0; n < 8; n++) begin
      if (fwdq[n].size() > 0) fail($sformatf("slice %0d: %0d forwards unanswered", n, fwdq[n].size()));
      if (cmdq[n].size() > 0) fail($sformatf("slice %0d: %0d commands unanswered", n, cmdq[n].size()));
    end
    foreach (exp_fwd[i]) fail($sformatf("hitting snoop line %h never forwarded", snp[exp_fwd[i]].line));
  endfunction

  function automatic void report();
    /*verilator no_inline_task*/
    $display("scoreboard: %0d requests at ports, %0d at slices, %0d snoops (%0d hit, %0d by pending forward), %0d forwards",
             stat_req_port, stat_req_slice, stat_snoops, stat_hits, stat_ovl, stat_fwd);
    $display("scoreboard: %0d walker commands (%0d forced, %0d found their line gone), %0d AHB transfers (%0d ERROR), %0d moves",
             stat_cmds, stat_force, stat_cmd_nop, stat_ahb, stat_ahb_err, moves_done);
    if (stat_bad_types > 1) $display("scoreboard: %0d forwards with an undefined snoop type", stat_bad_types);
  endfunction

endmodule
