// ---------------------------------------------------------------------------
// l2pc_slice_model.sv : one L2 slice seen from its tag port
// ---------------------------------------------------------------------------
// Bench tasks are kept out of line so that the generated model stays small
// enough to compile, and they read module state, which Verilator calls impure.
/* verilator lint_off IMPURE */
module l2pc_slice_model #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gated,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [32:0] req_line,
  input  logic [2:0]  req_op,
  input  logic [9:0]  req_id,
  input  logic [4:0]  req_ticket,

  input  logic        snp_valid,
  output logic        snp_ready,
  input  logic [7:0]  snp_set,
  input  logic [2:0]  snp_way,
  input  logic [24:0] snp_tag,
  input  logic [3:0]  snp_type,

  input  logic        wb_valid,
  output logic        wb_ready,
  input  logic [7:0]  wb_set,
  input  logic [2:0]  wb_way,
  input  logic [24:0] wb_tag,
  input  logic        wb_force,
  input  logic        wb_drain,

  output logic        upd_valid,
  input  logic        upd_ready,
  output logic [7:0]  upd_set,
  output logic [2:0]  upd_way,
  output logic [24:0] upd_tag,
  output logic [1:0]  upd_state,
  output logic        upd_write,
  output logic [1:0]  upd_kind,
  output logic [4:0]  upd_ticket
);
  // Kept as its own class, so its tasks compile once and not into every caller.
  /*verilator no_inline_module*/
  import l2pc_tb_pkg::*;

  // ===========================================================================
  // Work records
  // ===========================================================================
  typedef struct {
    logic [7:0]  set;
    logic [2:0]  way;
    logic [24:0] tag;
    logic [1:0]  state;
    logic        write;
    logic [1:0]  kind;
    logic [4:0]  ticket;
    bit          is_fill;
    int          fill_seq;
    int          due;
  } upd_t;

  typedef struct {
    int          set;
    int          way;
    logic [24:0] tag;
    logic [1:0]  state;
    int          due;
    int          mem_seq;
    int          seq;
  } fill_t;

  typedef struct {
    int due;
    int seq;
  } mem_t;

  typedef struct {
    logic [7:0]  set;
    logic [2:0]  way;
    logic [24:0] tag;
    logic        force_;
    logic        drain;
    int          due;
    int          seq_limit;
    int          ready_at;
    int          taken;
  } cmd_t;

  upd_t  req_q[$];
  upd_t  oth_q[$];
  fill_t fills[$];
  mem_t  mems[$];
  cmd_t  cmds[$];
  upd_t  held_cmd_q[$];
  int    seq;
  int    out_fill_seq;
  bit    cleared;
  int    now;

  // ===========================================================================
  // Utility functions
  // ===========================================================================
  function automatic int rand_range(int lo, int hi);
    /*verilator no_inline_task*/
    if (hi <= lo) return lo;
    return lo + int'($urandom_range(hi - lo));
  endfunction

  function automatic bit roll(int pct);
    /*verilator no_inline_task*/
    return int'($urandom_range(99)) < pct;
  endfunction

  function automatic int add_mem_write();
    /*verilator no_inline_task*/
    mem_t m;
    seq++;
    m.seq = seq;
    m.due = now + rand_range(slc_mem_min[INDEX], slc_mem_max[INDEX]);
    mems.push_back(m);
    return seq;
  endfunction

  function automatic bit mem_pending(int s);
    /*verilator no_inline_task*/
    foreach (mems[i]) if (mems[i].seq == s) return 1;
    return 0;
  endfunction

  function automatic bit way_filling(int set, int way);
    /*verilator no_inline_task*/
    foreach (fills[i]) if (fills[i].set == set && fills[i].way == way) return 1;
    return 0;
  endfunction

  function automatic int fill_of_line(int set, logic [24:0] tag);
    /*verilator no_inline_task*/
    foreach (fills[i]) if (fills[i].set == set && fills[i].tag == tag) return i;
    return -1;
  endfunction

  function automatic void push_oth(logic [7:0] set, logic [2:0] way, logic [24:0] tag, logic [1:0] state,
                                   logic write, int kind);
    /*verilator no_inline_task*/
    upd_t u;
    u.set = set; u.way = way; u.tag = tag; u.state = state; u.write = write;
    u.kind = 2'(kind); u.ticket = '0; u.is_fill = 0; u.fill_seq = 0;
    oth_q.push_back(u);
  endfunction

  function automatic void clear_all();
    /*verilator no_inline_task*/
    out_fill_seq = 0;
    req_q.delete();
    oth_q.delete();
    fills.delete();
    mems.delete();
    cmds.delete();
    held_cmd_q.delete();
    for (int s = 0; s < 256; s++)
      for (int w = 0; w < 8; w++) begin
        slice_st[INDEX][s][w]  = ST_I;
        slice_tag[INDEX][s][w] = '0;
      end
  endfunction

  // ===========================================================================
  // Snoop forward
  // ===========================================================================
  function automatic void take_forward();
    /*verilator no_inline_task*/
    logic [1:0] st, nx;
    st = slice_st[INDEX][snp_set][snp_way];
    if (st != ST_I && slice_tag[INDEX][snp_set][snp_way] == snp_tag) begin
      nx = snoop_next(snp_type, st);
      slice_st[INDEX][snp_set][snp_way] = nx;
      if (st == ST_M && nx != ST_M) void'(add_mem_write());
      push_oth(snp_set, snp_way, snp_tag, nx, 1'b1, KIND_SNP);
    end else if (slc_snp_scramble[INDEX]) begin
      push_oth(snp_set ^ 8'h80, snp_way ^ 3'h4, ~snp_tag, ST_M, 1'b0, KIND_SNP);
    end else begin
      push_oth(snp_set, snp_way, snp_tag, ST_I, 1'b0, KIND_SNP);
    end
  endfunction

  // ===========================================================================
  // Request
  // ===========================================================================
  function automatic void take_request();
    /*verilator no_inline_task*/
    int          set, hit_way, victim, f, candidates[$];
    logic [24:0] tag;
    logic [1:0]  st, nx, fill_st;
    upd_t        u;
    fill_t       nf;
    set = req_line[7:0];
    tag = req_line[32:8];
    hit_way = -1;
    for (int w = 0; w < 8; w++)
      if (slice_st[INDEX][set][w] != ST_I && slice_tag[INDEX][set][w] == tag) hit_way = w;
    u.set = req_line[7:0]; u.tag = tag; u.kind = 2'(KIND_REQ); u.ticket = req_ticket;
    u.is_fill = 0; u.fill_seq = 0; u.write = 0; u.way = 0; u.state = ST_I;
    f = fill_of_line(set, tag);

    // hit, or a victim whose fill is pending (its data is leaving, so no change)
    if (hit_way >= 0) begin
      st = slice_st[INDEX][set][hit_way];
      nx = st;
      if (!way_filling(set, hit_way)) begin
        case (req_op)
          3'd1:       nx = (st == ST_S) ? ST_E : st;
          3'd2, 3'd3: nx = ST_M;
          default:    nx = st;
        endcase
      end
      u.way   = 3'(hit_way);
      u.state = nx;
      u.write = (nx != st);
      slice_st[INDEX][set][hit_way] = nx;

    // line already on its way in. A FILL already on the port keeps its state,
    // so the request's change follows it as a REQ write.
    end else if (f >= 0) begin
      st = fills[f].state;
      nx = st;
      if (req_op == 3'd2 || req_op == 3'd3) nx = ST_M;
      else if (req_op == 3'd1 && st == ST_S) nx = ST_E;
      fills[f].state = nx;
      u.way = 3'(fills[f].way);
      if (fills[f].seq == out_fill_seq) begin
        u.state = nx;
        u.write = (nx != st);
      end

    // miss
    end else begin
      victim = -1;
      if (slc_force_victim[INDEX] >= 0 && !way_filling(set, slc_force_victim[INDEX]))
        victim = slc_force_victim[INDEX];
      for (int w = 0; w < 8 && victim < 0; w++)
        if (slice_st[INDEX][set][w] == ST_I && !way_filling(set, w)) victim = w;
      if (victim < 0) begin
        for (int w = 0; w < 8; w++) if (!way_filling(set, w)) candidates.push_back(w);
        if (candidates.size() > 0) victim = candidates[$urandom_range(candidates.size() - 1)];
      end
      if (victim >= 0) begin
        case (req_op)
          3'd1:       fill_st = ST_E;
          3'd2, 3'd3: fill_st = ST_M;
          3'd4:       fill_st = ST_S;
          default:    fill_st = roll(slc_read_shared_pct) ? ST_S : ST_E;
        endcase
        seq++;
        nf.set = set; nf.way = victim; nf.tag = tag; nf.state = fill_st; nf.seq = seq;
        nf.due = now + rand_range(slc_fill_min[INDEX], slc_fill_max[INDEX]);
        nf.mem_seq = (slice_st[INDEX][set][victim] == ST_M) ? add_mem_write() : 0;
        fills.push_back(nf);
        u.way = 3'(victim);
      end
    end
    req_q.push_back(u);
  endfunction

  // ===========================================================================
  // Walker command
  // ===========================================================================
  // An answer waits in its own queue while the delay is set or an older one
  // still waits there, so the CMD updates keep command order.
  function automatic void answer_command(cmd_t c, logic [24:0] tag, logic write);
    /*verilator no_inline_task*/
    upd_t u;
    if (slc_cmd_upd_delay[INDEX] == 0 && held_cmd_q.size() == 0) begin
      push_oth(c.set, c.way, tag, ST_I, write, KIND_CMD);
      return;
    end
    u.set = c.set; u.way = c.way; u.tag = tag; u.state = ST_I; u.write = write;
    u.kind = 2'(KIND_CMD); u.ticket = '0; u.is_fill = 0; u.fill_seq = 0;
    u.due = c.taken + slc_cmd_upd_delay[INDEX];
    held_cmd_q.push_back(u);
  endfunction

  function automatic bit run_command(ref cmd_t c);
    /*verilator no_inline_task*/
    logic [1:0] st;
    if (c.drain) begin
      foreach (fills[i]) if (fills[i].seq <= c.seq_limit) return 0;
      foreach (mems[i])  if (mems[i].seq <= c.seq_limit)  return 0;
      if (c.ready_at < 0) c.ready_at = now + slc_drain_delay[INDEX];
      if (now < c.ready_at) return 0;
      answer_command(c, c.tag, 1'b0);
      slice_drain_answer_cycle[INDEX] = now;
      return 1;
    end
    st = slice_st[INDEX][c.set][c.way];
    if (c.force_) begin
      if (st == ST_M) void'(add_mem_write());
      slice_st[INDEX][c.set][c.way] = ST_I;
      answer_command(c, slice_tag[INDEX][c.set][c.way], 1'b1);
    end else if (st != ST_I && slice_tag[INDEX][c.set][c.way] == c.tag) begin
      if (st == ST_M) void'(add_mem_write());
      st = ST_I;
      slice_st[INDEX][c.set][c.way] = st;
      answer_command(c, c.tag, 1'b1);
    end else begin
      answer_command(c, c.tag, 1'b0);
    end
    return 1;
  endfunction

  // ===========================================================================
  // Cycle
  // ===========================================================================
  initial begin
    req_ready = 0; snp_ready = 0; wb_ready = 0; upd_valid = 0;
    upd_set = '0; upd_way = '0; upd_tag = '0; upd_state = '0; upd_write = 0; upd_kind = '0; upd_ticket = '0;
    seq = 0; out_fill_seq = 0; cleared = 0; now = 0;
  end

  always @(posedge clk) begin
    cmd_t  c;
    upd_t  u;
    bit    loaded;
    now = cycle;

    if (!rst_n || gated) begin
      if (!cleared) begin
        if (rst_n && (fills.size() != 0 || mems.size() != 0 || cmds.size() != 0 || held_cmd_q.size() != 0 ||
                      req_q.size() != 0 || oth_q.size() != 0 || upd_valid))
          fail($sformatf("slice %0d powered down with work outstanding", INDEX));
        clear_all();
        cleared = 1;
      end
      req_ready <= 0; snp_ready <= 0; wb_ready <= 0; upd_valid <= 0;
      slice_idle[INDEX] = 1;
    end else begin
      cleared = 0;

      // update handshake; a fill lands in the array when the partition takes it
      loaded = upd_valid && !upd_ready;
      if (upd_valid && upd_ready && out_fill_seq != 0) begin
        for (int i = 0; i < fills.size(); i++)
          if (fills[i].seq == out_fill_seq) begin
            slice_st[INDEX][fills[i].set][fills[i].way]  = fills[i].state;
            slice_tag[INDEX][fills[i].set][fills[i].way] = fills[i].tag;
            fills.delete(i);
            break;
          end
        out_fill_seq = 0;
      end

      // forward first, then request
      if (snp_valid && snp_ready) take_forward();
      if (req_valid && req_ready) take_request();
      if (wb_valid && wb_ready) begin
        c.set = wb_set; c.way = wb_way; c.tag = wb_tag; c.force_ = wb_force;
        c.drain = wb_drain; c.due = now + slc_cmd_delay[INDEX]; c.seq_limit = seq; c.ready_at = -1;
        c.taken = now;
        cmds.push_back(c);
      end

      // memory writes
      for (int i = mems.size() - 1; i >= 0; i--) if (mems[i].due <= now) mems.delete(i);

      // fills that are due and whose victim data has left
      if (!slc_fill_hold[INDEX] || (slc_fill_release[INDEX] >= 0 && now >= slc_fill_release[INDEX])) begin
        for (int i = 0; i < fills.size(); i++)
          if (fills[i].due <= now && (fills[i].mem_seq == 0 || !mem_pending(fills[i].mem_seq))) begin
            u.set = 8'(fills[i].set); u.way = 3'(fills[i].way); u.tag = fills[i].tag; u.state = fills[i].state;
            u.write = 1; u.kind = 2'(KIND_FILL); u.ticket = '0; u.is_fill = 1; u.fill_seq = fills[i].seq;
            oth_q.push_back(u);
            fills[i].due = 32'h7fffffff;
            break;
          end
      end

      // command in order
      if (cmds.size() > 0 && cmds[0].due <= now) begin
        c = cmds[0];
        if (run_command(c)) void'(cmds.pop_front());
        else cmds[0] = c;
      end

      // delayed CMD answers
      while (held_cmd_q.size() > 0 && held_cmd_q[0].due <= now) oth_q.push_back(held_cmd_q.pop_front());

      // present the next update, requests first. A slice that holds its
      // updates takes no request, since a REQ update is due within two cycles.
      if (!loaded) begin
        if (slc_upd_hold[INDEX]) ;
        else if (req_q.size() > 0) begin
          u = req_q.pop_front();
          loaded = 1;
        end else if (oth_q.size() > 0) begin
          u = oth_q.pop_front();
          loaded = 1;
          // the fill carries the writes of requests merged into it so far
          if (u.is_fill) begin
            for (int i = 0; i < fills.size(); i++)
              if (fills[i].seq == u.fill_seq) u.state = fills[i].state;
            out_fill_seq = u.fill_seq;
          end
        end
        if (loaded) begin
          upd_set <= u.set; upd_way <= u.way; upd_tag <= u.tag; upd_state <= u.state;
          upd_write <= u.write; upd_kind <= u.kind; upd_ticket <= u.ticket;
        end
        upd_valid <= loaded;
      end

      // readies
      req_ready <= roll(slc_req_ready_pct[INDEX]) && (req_q.size() == 0) && !slc_upd_hold[INDEX];
      snp_ready <= !slc_snp_hold[INDEX] && roll(slc_snp_ready_pct[INDEX]);
      wb_ready  <= !slc_wb_hold[INDEX] && roll(slc_wb_ready_pct[INDEX]) && (cmds.size() < 4);
      slice_idle[INDEX] = (fills.size() == 0 && mems.size() == 0 && cmds.size() == 0 && held_cmd_q.size() == 0 &&
                           req_q.size() == 0 && oth_q.size() == 0 && !loaded);
    end
  end

endmodule
