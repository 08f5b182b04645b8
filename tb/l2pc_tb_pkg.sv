// ---------------------------------------------------------------------------
// l2pc_tb_pkg.sv : bench rules, knobs and shared slice state
// ---------------------------------------------------------------------------
package l2pc_tb_pkg;

  // ===========================================================================
  // Codes
  // ===========================================================================
  localparam logic [1:0] ST_I = 2'd0;
  localparam logic [1:0] ST_S = 2'd1;
  localparam logic [1:0] ST_E = 2'd2;
  localparam logic [1:0] ST_M = 2'd3;

  localparam logic [3:0] SNP_READ_ONCE      = 4'b0000;
  localparam logic [3:0] SNP_READ_SHARED    = 4'b0001;
  localparam logic [3:0] SNP_READ_CLEAN     = 4'b0010;
  localparam logic [3:0] SNP_READ_NSD       = 4'b0011;
  localparam logic [3:0] SNP_READ_UNIQUE    = 4'b0111;
  localparam logic [3:0] SNP_CLEAN_SHARED   = 4'b1000;
  localparam logic [3:0] SNP_CLEAN_INVALID  = 4'b1001;
  localparam logic [3:0] SNP_MAKE_INVALID   = 4'b1101;

  localparam int OP_READ        = 0;
  localparam int OP_READ_UNIQUE = 1;
  localparam int OP_WRITE       = 2;
  localparam int OP_ATOMIC      = 3;
  localparam int OP_PREFETCH    = 4;

  localparam int KIND_REQ  = 0;
  localparam int KIND_FILL = 1;
  localparam int KIND_SNP  = 2;
  localparam int KIND_CMD  = 3;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_COMMAND     = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] REG_BIST_RESULT = 12'h014;
  localparam logic [11:0] REG_ECC_INJECT  = 12'h018;
  localparam logic [11:0] REG_ECC_COUNT   = 12'h01C;
  localparam logic [11:0] REG_BIND        = 12'h100;
  localparam logic [31:0] ID_VALUE        = 32'h4C325043;

  localparam int IRQ_MOVE_DONE = 0;
  localparam int IRQ_BIST_DONE = 1;
  localparam int IRQ_ECC_CORR  = 2;
  localparam int IRQ_ECC_UNC   = 3;
  localparam int IRQ_REFUSED   = 4;

  // ===========================================================================
  // Run state
  // ===========================================================================
  int          errors = 0;
  int          cycle  = 0;
  string       test_name = "";
  bit          verbose = 0;

  function automatic void fail(string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, msg);
    if (errors >= 40) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string msg);
    $display("[%0d] %s", cycle, msg);
  endfunction

  // ===========================================================================
  // Address rules
  // ===========================================================================
  function automatic logic [5:0] bucket_of(logic [32:0] line);
    return line[5:0] ^ line[11:6] ^ line[17:12] ^ line[23:18] ^ line[29:24] ^ {3'b000, line[32:30]};
  endfunction

  // Any set, any bucket; seed picks the remaining tag bits
  function automatic logic [32:0] make_line(int bucket, int set, int seed);
    logic [32:0] line;
    logic [31:0] h;
    h = seed * 32'h9E3779B1 + 32'h7F4A7C15;
    h = h ^ (h >> 15);
    line = '0;
    line[7:0]   = set[7:0];
    line[11:8]  = h[3:0];
    line[32:18] = h[18:4];
    line[17:12] = 6'(bucket) ^ line[5:0] ^ line[11:6] ^ line[23:18] ^ line[29:24] ^ {3'b000, line[32:30]};
    return line;
  endfunction

  function automatic logic [39:0] line_addr(logic [32:0] line);
    return {line, 7'h00};
  endfunction

  // ===========================================================================
  // Snoop rules
  // ===========================================================================
  function automatic logic [3:0] snoop_class(logic [3:0] t);
    case (t)
      SNP_READ_ONCE, SNP_READ_SHARED, SNP_READ_CLEAN, SNP_READ_NSD, SNP_READ_UNIQUE,
      SNP_CLEAN_SHARED, SNP_CLEAN_INVALID, SNP_MAKE_INVALID: return t;
      default: return SNP_READ_ONCE;
    endcase
  endfunction

  function automatic logic [1:0] snoop_next(logic [3:0] t, logic [1:0] st);
    if (st == ST_I) return ST_I;
    case (snoop_class(t))
      SNP_READ_ONCE:                                   return st;
      SNP_READ_SHARED, SNP_READ_CLEAN, SNP_READ_NSD:   return ST_S;
      SNP_CLEAN_SHARED:                                return (st == ST_S) ? ST_S : ST_E;
      default:                                         return ST_I;
    endcase
  endfunction

  // crresp = {WasUnique, IsShared, PassDirty, Error, DataTransfer}
  function automatic logic [4:0] snoop_resp(logic [3:0] t, logic [1:0] st, bit err);
    logic [3:0] c;
    logic [1:0] nx;
    logic       data, dirty;
    if (st == ST_I && !err) return 5'b00000;
    c     = snoop_class(t);
    nx    = snoop_next(t, err ? ST_M : st);
    data  = (c == SNP_READ_ONCE || c == SNP_READ_SHARED || c == SNP_READ_CLEAN ||
             c == SNP_READ_NSD || c == SNP_READ_UNIQUE);
    dirty = (err || st == ST_M) && (c != SNP_READ_ONCE) && (c != SNP_MAKE_INVALID);
    // dirty data always travels with the response
    return {(err || st == ST_M || st == ST_E), (nx != ST_I), dirty, err, data | dirty};
  endfunction

  function automatic string state_name(logic [1:0] st);
    case (st)
      ST_I: return "I";
      ST_S: return "S";
      ST_E: return "E";
      default: return "M";
    endcase
  endfunction

  // ===========================================================================
  // Slice knobs (per slice)
  // ===========================================================================
  int  slc_req_ready_pct [8] = '{default: 100};
  int  slc_snp_ready_pct [8] = '{default: 100};
  int  slc_wb_ready_pct  [8] = '{default: 100};
  bit  slc_snp_hold      [8] = '{default: 0};
  bit  slc_wb_hold       [8] = '{default: 0};
  int  slc_fill_min      [8] = '{default: 6};
  int  slc_fill_max      [8] = '{default: 30};
  int  slc_mem_min       [8] = '{default: 4};
  int  slc_mem_max       [8] = '{default: 20};
  int  slc_cmd_delay     [8] = '{default: 1};
  int  slc_drain_delay   [8] = '{default: 0};
  int  slc_force_victim  [8] = '{default: -1};
  bit  slc_fill_hold     [8] = '{default: 0};
  int  slc_fill_release  [8] = '{default: -1};   // held fills go from this cycle on
  bit  slc_upd_hold      [8] = '{default: 0};
  bit  slc_snp_scramble  [8] = '{default: 0};   // SNP nops name another set and way
  int  slc_cmd_upd_delay [8] = '{default: 0};   // CMD updates wait this long from the command
  int  slc_read_shared_pct    = 25;

  // power controller
  int  pwr_rise_delay    [8] = '{default: 6};
  int  pwr_fall_delay    [8] = '{default: 6};

  // ===========================================================================
  // Slice state shared with the tests
  // ===========================================================================
  logic [24:0] slice_tag [8][256][8];
  logic [1:0]  slice_st  [8][256][8];
  bit          slice_idle [8] = '{default: 1};
  int          slice_drain_answer_cycle [8] = '{default: -1};

  function automatic logic [1:0] slice_state_of(int n, logic [32:0] line);
    for (int w = 0; w < 8; w++)
      if (slice_st[n][line[7:0]][w] != ST_I && slice_tag[n][line[7:0]][w] == line[32:8])
        return slice_st[n][line[7:0]][w];
    return ST_I;
  endfunction

endpackage
