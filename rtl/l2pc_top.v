// ---------------------------------------------------------------------------
// l2pc_top.v : L2 power-collapse and snoop-routing strip
// ---------------------------------------------------------------------------
module l2pc_top (
    // Clocks and resets
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        fab_clk,
    input  wire        fab_rst_n,

    // Slice 0
    output wire        slc0_req_valid,
    input  wire        slc0_req_ready,
    output wire [32:0] slc0_req_line,
    output wire [2:0]  slc0_req_op,
    output wire [9:0]  slc0_req_id,
    output wire [4:0]  slc0_req_ticket,
    output wire        slc0_snp_valid,
    input  wire        slc0_snp_ready,
    output wire [7:0]  slc0_snp_set,
    output wire [2:0]  slc0_snp_way,
    output wire [24:0] slc0_snp_tag,
    output wire [3:0]  slc0_snp_type,
    output wire        slc0_wb_valid,
    input  wire        slc0_wb_ready,
    output wire [7:0]  slc0_wb_set,
    output wire [2:0]  slc0_wb_way,
    output wire [24:0] slc0_wb_tag,
    output wire        slc0_wb_force,
    output wire        slc0_wb_drain,
    input  wire        slc0_upd_valid,
    output wire        slc0_upd_ready,
    input  wire [7:0]  slc0_upd_set,
    input  wire [2:0]  slc0_upd_way,
    input  wire [24:0] slc0_upd_tag,
    input  wire [1:0]  slc0_upd_state,
    input  wire        slc0_upd_write,
    input  wire [1:0]  slc0_upd_kind,
    input  wire [4:0]  slc0_upd_ticket,

    // Slice 1
    output wire        slc1_req_valid,
    input  wire        slc1_req_ready,
    output wire [32:0] slc1_req_line,
    output wire [2:0]  slc1_req_op,
    output wire [9:0]  slc1_req_id,
    output wire [4:0]  slc1_req_ticket,
    output wire        slc1_snp_valid,
    input  wire        slc1_snp_ready,
    output wire [7:0]  slc1_snp_set,
    output wire [2:0]  slc1_snp_way,
    output wire [24:0] slc1_snp_tag,
    output wire [3:0]  slc1_snp_type,
    output wire        slc1_wb_valid,
    input  wire        slc1_wb_ready,
    output wire [7:0]  slc1_wb_set,
    output wire [2:0]  slc1_wb_way,
    output wire [24:0] slc1_wb_tag,
    output wire        slc1_wb_force,
    output wire        slc1_wb_drain,
    input  wire        slc1_upd_valid,
    output wire        slc1_upd_ready,
    input  wire [7:0]  slc1_upd_set,
    input  wire [2:0]  slc1_upd_way,
    input  wire [24:0] slc1_upd_tag,
    input  wire [1:0]  slc1_upd_state,
    input  wire        slc1_upd_write,
    input  wire [1:0]  slc1_upd_kind,
    input  wire [4:0]  slc1_upd_ticket,

    // Slice 2
    output wire        slc2_req_valid,
    input  wire        slc2_req_ready,
    output wire [32:0] slc2_req_line,
    output wire [2:0]  slc2_req_op,
    output wire [9:0]  slc2_req_id,
    output wire [4:0]  slc2_req_ticket,
    output wire        slc2_snp_valid,
    input  wire        slc2_snp_ready,
    output wire [7:0]  slc2_snp_set,
    output wire [2:0]  slc2_snp_way,
    output wire [24:0] slc2_snp_tag,
    output wire [3:0]  slc2_snp_type,
    output wire        slc2_wb_valid,
    input  wire        slc2_wb_ready,
    output wire [7:0]  slc2_wb_set,
    output wire [2:0]  slc2_wb_way,
    output wire [24:0] slc2_wb_tag,
    output wire        slc2_wb_force,
    output wire        slc2_wb_drain,
    input  wire        slc2_upd_valid,
    output wire        slc2_upd_ready,
    input  wire [7:0]  slc2_upd_set,
    input  wire [2:0]  slc2_upd_way,
    input  wire [24:0] slc2_upd_tag,
    input  wire [1:0]  slc2_upd_state,
    input  wire        slc2_upd_write,
    input  wire [1:0]  slc2_upd_kind,
    input  wire [4:0]  slc2_upd_ticket,

    // Slice 3
    output wire        slc3_req_valid,
    input  wire        slc3_req_ready,
    output wire [32:0] slc3_req_line,
    output wire [2:0]  slc3_req_op,
    output wire [9:0]  slc3_req_id,
    output wire [4:0]  slc3_req_ticket,
    output wire        slc3_snp_valid,
    input  wire        slc3_snp_ready,
    output wire [7:0]  slc3_snp_set,
    output wire [2:0]  slc3_snp_way,
    output wire [24:0] slc3_snp_tag,
    output wire [3:0]  slc3_snp_type,
    output wire        slc3_wb_valid,
    input  wire        slc3_wb_ready,
    output wire [7:0]  slc3_wb_set,
    output wire [2:0]  slc3_wb_way,
    output wire [24:0] slc3_wb_tag,
    output wire        slc3_wb_force,
    output wire        slc3_wb_drain,
    input  wire        slc3_upd_valid,
    output wire        slc3_upd_ready,
    input  wire [7:0]  slc3_upd_set,
    input  wire [2:0]  slc3_upd_way,
    input  wire [24:0] slc3_upd_tag,
    input  wire [1:0]  slc3_upd_state,
    input  wire        slc3_upd_write,
    input  wire [1:0]  slc3_upd_kind,
    input  wire [4:0]  slc3_upd_ticket,

    // Slice 4
    output wire        slc4_req_valid,
    input  wire        slc4_req_ready,
    output wire [32:0] slc4_req_line,
    output wire [2:0]  slc4_req_op,
    output wire [9:0]  slc4_req_id,
    output wire [4:0]  slc4_req_ticket,
    output wire        slc4_snp_valid,
    input  wire        slc4_snp_ready,
    output wire [7:0]  slc4_snp_set,
    output wire [2:0]  slc4_snp_way,
    output wire [24:0] slc4_snp_tag,
    output wire [3:0]  slc4_snp_type,
    output wire        slc4_wb_valid,
    input  wire        slc4_wb_ready,
    output wire [7:0]  slc4_wb_set,
    output wire [2:0]  slc4_wb_way,
    output wire [24:0] slc4_wb_tag,
    output wire        slc4_wb_force,
    output wire        slc4_wb_drain,
    input  wire        slc4_upd_valid,
    output wire        slc4_upd_ready,
    input  wire [7:0]  slc4_upd_set,
    input  wire [2:0]  slc4_upd_way,
    input  wire [24:0] slc4_upd_tag,
    input  wire [1:0]  slc4_upd_state,
    input  wire        slc4_upd_write,
    input  wire [1:0]  slc4_upd_kind,
    input  wire [4:0]  slc4_upd_ticket,

    // Slice 5
    output wire        slc5_req_valid,
    input  wire        slc5_req_ready,
    output wire [32:0] slc5_req_line,
    output wire [2:0]  slc5_req_op,
    output wire [9:0]  slc5_req_id,
    output wire [4:0]  slc5_req_ticket,
    output wire        slc5_snp_valid,
    input  wire        slc5_snp_ready,
    output wire [7:0]  slc5_snp_set,
    output wire [2:0]  slc5_snp_way,
    output wire [24:0] slc5_snp_tag,
    output wire [3:0]  slc5_snp_type,
    output wire        slc5_wb_valid,
    input  wire        slc5_wb_ready,
    output wire [7:0]  slc5_wb_set,
    output wire [2:0]  slc5_wb_way,
    output wire [24:0] slc5_wb_tag,
    output wire        slc5_wb_force,
    output wire        slc5_wb_drain,
    input  wire        slc5_upd_valid,
    output wire        slc5_upd_ready,
    input  wire [7:0]  slc5_upd_set,
    input  wire [2:0]  slc5_upd_way,
    input  wire [24:0] slc5_upd_tag,
    input  wire [1:0]  slc5_upd_state,
    input  wire        slc5_upd_write,
    input  wire [1:0]  slc5_upd_kind,
    input  wire [4:0]  slc5_upd_ticket,

    // Slice 6
    output wire        slc6_req_valid,
    input  wire        slc6_req_ready,
    output wire [32:0] slc6_req_line,
    output wire [2:0]  slc6_req_op,
    output wire [9:0]  slc6_req_id,
    output wire [4:0]  slc6_req_ticket,
    output wire        slc6_snp_valid,
    input  wire        slc6_snp_ready,
    output wire [7:0]  slc6_snp_set,
    output wire [2:0]  slc6_snp_way,
    output wire [24:0] slc6_snp_tag,
    output wire [3:0]  slc6_snp_type,
    output wire        slc6_wb_valid,
    input  wire        slc6_wb_ready,
    output wire [7:0]  slc6_wb_set,
    output wire [2:0]  slc6_wb_way,
    output wire [24:0] slc6_wb_tag,
    output wire        slc6_wb_force,
    output wire        slc6_wb_drain,
    input  wire        slc6_upd_valid,
    output wire        slc6_upd_ready,
    input  wire [7:0]  slc6_upd_set,
    input  wire [2:0]  slc6_upd_way,
    input  wire [24:0] slc6_upd_tag,
    input  wire [1:0]  slc6_upd_state,
    input  wire        slc6_upd_write,
    input  wire [1:0]  slc6_upd_kind,
    input  wire [4:0]  slc6_upd_ticket,

    // Slice 7
    output wire        slc7_req_valid,
    input  wire        slc7_req_ready,
    output wire [32:0] slc7_req_line,
    output wire [2:0]  slc7_req_op,
    output wire [9:0]  slc7_req_id,
    output wire [4:0]  slc7_req_ticket,
    output wire        slc7_snp_valid,
    input  wire        slc7_snp_ready,
    output wire [7:0]  slc7_snp_set,
    output wire [2:0]  slc7_snp_way,
    output wire [24:0] slc7_snp_tag,
    output wire [3:0]  slc7_snp_type,
    output wire        slc7_wb_valid,
    input  wire        slc7_wb_ready,
    output wire [7:0]  slc7_wb_set,
    output wire [2:0]  slc7_wb_way,
    output wire [24:0] slc7_wb_tag,
    output wire        slc7_wb_force,
    output wire        slc7_wb_drain,
    input  wire        slc7_upd_valid,
    output wire        slc7_upd_ready,
    input  wire [7:0]  slc7_upd_set,
    input  wire [2:0]  slc7_upd_way,
    input  wire [24:0] slc7_upd_tag,
    input  wire [1:0]  slc7_upd_state,
    input  wire        slc7_upd_write,
    input  wire [1:0]  slc7_upd_kind,
    input  wire [4:0]  slc7_upd_ticket,

    // GPU request streams
    input  wire        req0_valid,
    output wire        req0_ready,
    input  wire [39:0] req0_addr,
    input  wire [2:0]  req0_op,
    input  wire [7:0]  req0_id,
    input  wire        req1_valid,
    output wire        req1_ready,
    input  wire [39:0] req1_addr,
    input  wire [2:0]  req1_op,
    input  wire [7:0]  req1_id,
    input  wire        req2_valid,
    output wire        req2_ready,
    input  wire [39:0] req2_addr,
    input  wire [2:0]  req2_op,
    input  wire [7:0]  req2_id,
    input  wire        req3_valid,
    output wire        req3_ready,
    input  wire [39:0] req3_addr,
    input  wire [2:0]  req3_op,
    input  wire [7:0]  req3_id,

    // Snoop ports
    input  wire        snp0_acvalid,
    output wire        snp0_acready,
    input  wire [39:0] snp0_acaddr,
    input  wire [3:0]  snp0_acsnoop,
    input  wire [2:0]  snp0_acprot,
    output wire        snp0_crvalid,
    input  wire        snp0_crready,
    output wire [4:0]  snp0_crresp,
    input  wire        snp1_acvalid,
    output wire        snp1_acready,
    input  wire [39:0] snp1_acaddr,
    input  wire [3:0]  snp1_acsnoop,
    input  wire [2:0]  snp1_acprot,
    output wire        snp1_crvalid,
    input  wire        snp1_crready,
    output wire [4:0]  snp1_crresp,

    // Power controller
    output wire [7:0]  pwr_gate_req,
    input  wire [7:0]  pwr_gate_ack,

    // AHB-Lite control port
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [2:0]  ahb_hburst,
    input  wire [3:0]  ahb_hprot,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire        ahb_irq,

    // Test
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [35:0] scan_in,
    output wire [35:0] scan_out
);

    // -----------------------------------------------------------------------
    // Link layout
    // -----------------------------------------------------------------------
    localparam DN_W                 = 121;
    localparam UP_W                 = 32;

    // Scan fields sit at the top of each link word and are never registered
    localparam DN_REGISTERED        = 115;
    localparam UP_REGISTERED        = 28;

    localparam DN_REQ_VALID         = 0;
    localparam DN_REQ_LINE          = 1;
    localparam DN_REQ_OP            = 34;
    localparam DN_REQ_ID            = 37;
    localparam DN_REQ_TICKET        = 47;
    localparam DN_SNP_VALID         = 52;
    localparam DN_SNP_LINE          = 53;
    localparam DN_SNP_TYPE          = 86;
    localparam DN_SNP_PORT          = 90;
    localparam DN_CTL_VALID         = 91;
    localparam DN_CTL_CMD           = 92;
    localparam DN_CTL_DATA          = 96;
    localparam DN_GATE_REQ          = 112;
    localparam DN_GATE_ACK          = 113;
    localparam DN_CORE_RST          = 114;
    localparam DN_SCAN_EN           = 115;
    localparam DN_TEST_MODE         = 116;
    localparam DN_SCAN_IN           = 117;

    localparam UP_REQ_CREDIT        = 0;
    localparam UP_SNP_CREDIT        = 1;
    localparam UP_RETIRE_VALID      = 2;
    localparam UP_RETIRE_TICKET     = 3;
    localparam UP_SNP_RESP_VALID    = 8;
    localparam UP_SNP_RESP_PORT     = 9;
    localparam UP_SNP_RESP          = 10;
    localparam UP_READY             = 15;
    localparam UP_WALK_BUSY         = 16;
    localparam UP_BIST_BUSY         = 17;
    localparam UP_BIST_FAIL         = 18;
    localparam UP_ECC_CORRECTED     = 26;
    localparam UP_ECC_UNCORRECTABLE = 27;
    localparam UP_SCAN_OUT          = 28;

    genvar n;

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------
    wire core_rst;
    wire fab_rst;
    wire fab_rst_core;
    wire core_rst_fab;
    wire core_rst_returned;

    l2pc_reset_sync u_core_reset (
        .clk     (core_clk),
        .reset_n (core_rst_n),
        .reset   (core_rst)
    );

    l2pc_reset_sync u_fab_reset (
        .clk     (fab_clk),
        .reset_n (fab_rst_n),
        .reset   (fab_rst)
    );

    l2pc_sync #(
        .WIDTH (1)
    ) u_fab_reset_to_core (
        .clk   (core_clk),
        .reset (1'b0),
        .d     (fab_rst),
        .q     (fab_rst_core)
    );

    // Crossing reset handshake
    // A core reset reaches the fabric side two or three fab_clk cycles late,
    // after the shortest core reset has already ended. It is therefore held
    // toward the fabric side until it comes back, and the core side of the
    // crossing stays in reset until the fabric side has left it again, so
    // neither side acts on a toggle from before the reset.
    reg core_rst_crossing;

    always @(posedge core_clk) begin
        if (core_rst)
            core_rst_crossing <= 1'b1;
        else if (core_rst_returned)
            core_rst_crossing <= 1'b0;
    end

    wire crossing_rst_core = core_rst || core_rst_crossing || core_rst_returned || fab_rst_core;

    l2pc_sync #(
        .WIDTH (1)
    ) u_core_reset_to_fab (
        .clk   (fab_clk),
        .reset (1'b0),
        .d     (core_rst_crossing),
        .q     (core_rst_fab)
    );

    l2pc_sync #(
        .WIDTH (1)
    ) u_core_reset_returned (
        .clk   (core_clk),
        .reset (1'b0),
        .d     (core_rst_fab),
        .q     (core_rst_returned)
    );

    // -----------------------------------------------------------------------
    // Power controller
    // -----------------------------------------------------------------------
    wire [7:0] gate_req;
    wire [7:0] gate_ack;

    l2pc_sync #(
        .WIDTH (8)
    ) u_gate_ack_sync (
        .clk   (core_clk),
        .reset (1'b0),
        .d     (pwr_gate_ack),
        .q     (gate_ack)
    );

    assign pwr_gate_req = gate_req;

    // -----------------------------------------------------------------------
    // Up link fields
    // -----------------------------------------------------------------------
    wire [8*UP_W-1:0] up_flat;
    wire [7:0]        req_credit;
    wire [7:0]        snp_credit;
    wire [7:0]        retire_valid;
    wire [39:0]       retire_ticket_flat;
    wire [7:0]        response_valid;
    wire [7:0]        response_port;
    wire [39:0]       response_flat;
    wire [7:0]        part_ready;
    wire [7:0]        walk_busy;
    wire [7:0]        bist_busy;
    wire [63:0]       bist_fail_flat;
    wire [7:0]        ecc_corrected;
    wire [7:0]        ecc_uncorrectable;

    // Stale words after a core reset
    // The partitions take a core reset three cycles after the top, so words
    // that they sent before it reach the top up to four cycles after its own
    // reset asserts, after the end of a four-cycle reset. Their first words
    // from after it arrive five cycles after the reset ends. The valid fields
    // and levels are dropped until four cycles after the reset, which removes
    // the first for any reset length and keeps the second. The mask comes
    // straight from a register to keep it off the up link paths.
    reg  [3:0] stale_window;
    wire       up_live = !stale_window[0];

    always @(posedge core_clk) begin
        if (core_rst)
            stale_window <= 4'b1111;
        else
            stale_window <= {1'b0, stale_window[3:1]};
    end

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_up_fields
            assign req_credit[n]                 = up_flat[UP_W*n + UP_REQ_CREDIT] && up_live;
            assign snp_credit[n]                 = up_flat[UP_W*n + UP_SNP_CREDIT] && up_live;
            assign retire_valid[n]               = up_flat[UP_W*n + UP_RETIRE_VALID] && up_live;
            assign retire_ticket_flat[5*n +: 5]  = up_flat[UP_W*n + UP_RETIRE_TICKET +: 5];
            assign response_valid[n]             = up_flat[UP_W*n + UP_SNP_RESP_VALID] && up_live;
            assign response_port[n]              = up_flat[UP_W*n + UP_SNP_RESP_PORT];
            assign response_flat[5*n +: 5]       = up_flat[UP_W*n + UP_SNP_RESP +: 5];
            assign part_ready[n]                 = up_flat[UP_W*n + UP_READY] && up_live;
            assign walk_busy[n]                  = up_flat[UP_W*n + UP_WALK_BUSY] && up_live;
            assign bist_busy[n]                  = up_flat[UP_W*n + UP_BIST_BUSY] && up_live;
            assign bist_fail_flat[8*n +: 8]      = up_flat[UP_W*n + UP_BIST_FAIL +: 8];
            assign ecc_corrected[n]              = up_flat[UP_W*n + UP_ECC_CORRECTED] && up_live;
            assign ecc_uncorrectable[n]          = up_flat[UP_W*n + UP_ECC_UNCORRECTABLE] && up_live;
            // Gated by scan_en, so that no functional path runs from the
            // outer partitions' last flops to scan_out
            assign scan_out[4*n +: 4]            = up_flat[UP_W*n + UP_SCAN_OUT +: 4] & {4{scan_en}};
        end
    endgenerate

    // The top's own chains are stitched by the flow
    assign scan_out[35:32] = 4'd0;

    // -----------------------------------------------------------------------
    // Binding table
    // -----------------------------------------------------------------------
    wire [191:0] cur_flat;
    wire [191:0] next_flat;
    wire [63:0]  move_mask;
    wire [7:0]   owner_cur;
    wire [7:0]   gain;
    wire [7:0]   lose;
    wire         bind_write;
    wire [5:0]   bind_bucket;
    wire [2:0]   bind_next;
    wire         rebind;

    l2pc_bind_table u_bind_table (
        .clk          (core_clk),
        .reset        (core_rst),
        .write_valid  (bind_write),
        .write_bucket (bind_bucket),
        .write_next   (bind_next),
        .rebind       (rebind),
        .cur_flat     (cur_flat),
        .next_flat    (next_flat),
        .move_mask    (move_mask),
        .owner_cur    (owner_cur),
        .gain         (gain),
        .lose         (lose)
    );

    // -----------------------------------------------------------------------
    // Snoop ports
    // -----------------------------------------------------------------------
    wire [1:0]  snoop_stage_valid;
    wire [65:0] snoop_stage_line_flat;
    wire [7:0]  snoop_stage_type_flat;
    wire [5:0]  snoop_stage_partition_flat;
    wire [1:0]  snoop_advance;
    wire [1:0]  snoop_match;
    wire [1:0]  snoop_response_valid;
    wire [9:0]  snoop_response_flat;

    l2pc_snoop_port u_snoop_port0 (
        .clk             (core_clk),
        .reset           (core_rst),
        .acvalid         (snp0_acvalid),
        .acready         (snp0_acready),
        .acaddr          (snp0_acaddr),
        .acsnoop         (snp0_acsnoop),
        .crvalid         (snp0_crvalid),
        .crready         (snp0_crready),
        .crresp          (snp0_crresp),
        .cur_flat        (cur_flat),
        .stage_valid     (snoop_stage_valid[0]),
        .stage_line      (snoop_stage_line_flat[32:0]),
        .stage_type      (snoop_stage_type_flat[3:0]),
        .stage_partition (snoop_stage_partition_flat[2:0]),
        .advance         (snoop_advance[0]),
        .response_valid  (snoop_response_valid[0]),
        .response        (snoop_response_flat[4:0])
    );

    l2pc_snoop_port u_snoop_port1 (
        .clk             (core_clk),
        .reset           (core_rst),
        .acvalid         (snp1_acvalid),
        .acready         (snp1_acready),
        .acaddr          (snp1_acaddr),
        .acsnoop         (snp1_acsnoop),
        .crvalid         (snp1_crvalid),
        .crready         (snp1_crready),
        .crresp          (snp1_crresp),
        .cur_flat        (cur_flat),
        .stage_valid     (snoop_stage_valid[1]),
        .stage_line      (snoop_stage_line_flat[65:33]),
        .stage_type      (snoop_stage_type_flat[7:4]),
        .stage_partition (snoop_stage_partition_flat[5:3]),
        .advance         (snoop_advance[1]),
        .response_valid  (snoop_response_valid[1]),
        .response        (snoop_response_flat[9:5])
    );

    // Responses return in AC order, at most one per port a cycle
    reg [1:0] response_hit;
    reg [9:0] response_merge;

    integer part;

    always @(*) begin
        response_hit   = 2'd0;
        response_merge = 10'd0;
        for (part = 0; part < 8; part = part + 1) begin
            if (response_valid[part]) begin
                response_hit[response_port[part]] = 1'b1;
                if (response_port[part])
                    response_merge[9:5] = response_merge[9:5] | response_flat[5*part +: 5];
                else
                    response_merge[4:0] = response_merge[4:0] | response_flat[5*part +: 5];
            end
        end
    end

    assign snoop_response_valid = response_hit;
    assign snoop_response_flat  = response_merge;

    // -----------------------------------------------------------------------
    // Request ports
    // -----------------------------------------------------------------------
    wire         move_hold;
    wire [3:0]   request_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
    wire [159:0] request_addr  = {req3_addr, req2_addr, req1_addr, req0_addr};
    wire [11:0]  request_op    = {req3_op, req2_op, req1_op, req0_op};
    wire [31:0]  request_id    = {req3_id, req2_id, req1_id, req0_id};
    wire [3:0]   request_ready;
    wire [3:0]   head_valid;
    wire [3:0]   head_ready;
    wire [3:0]   head_blocked;
    wire [131:0] head_line_flat;
    wire [11:0]  head_op_flat;
    wire [31:0]  head_id_flat;
    wire [11:0]  head_partition_flat;
    wire [3:0]   head_in_mask;
    wire [3:0]   request_grant;

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_req_port
            l2pc_req_port u_req_port (
                .clk            (core_clk),
                .reset          (core_rst),
                .req_valid      (request_valid[n]),
                .req_ready      (request_ready[n]),
                .req_addr       (request_addr[40*n +: 40]),
                .req_op         (request_op[3*n +: 3]),
                .req_id         (request_id[8*n +: 8]),
                .cur_flat       (cur_flat),
                .move_mask      (move_mask),
                .move_hold      (move_hold),
                .snoop0_valid   (snoop_stage_valid[0]),
                .snoop0_line    (snoop_stage_line_flat[32:0]),
                .snoop1_valid   (snoop_stage_valid[1]),
                .snoop1_line    (snoop_stage_line_flat[65:33]),
                .head_valid     (head_valid[n]),
                .head_ready     (head_ready[n]),
                .head_blocked   (head_blocked[n]),
                .head_line      (head_line_flat[33*n +: 33]),
                .head_op        (head_op_flat[3*n +: 3]),
                .head_id        (head_id_flat[8*n +: 8]),
                .head_partition (head_partition_flat[3*n +: 3]),
                .head_in_mask   (head_in_mask[n]),
                .grant          (request_grant[n])
            );
        end
    endgenerate

    assign req0_ready = request_ready[0];
    assign req1_ready = request_ready[1];
    assign req2_ready = request_ready[2];
    assign req3_ready = request_ready[3];

    // -----------------------------------------------------------------------
    // Tracker
    // -----------------------------------------------------------------------
    wire [3:0]  entry_free;
    wire [11:0] entry_index_flat;
    wire        tracker_in_move;

    l2pc_tracker u_tracker (
        .clk                (core_clk),
        .reset              (core_rst),
        .scan_en            (scan_en),
        .alloc_pending      (head_valid),
        .alloc_valid        (request_grant),
        .alloc_line_flat    (head_line_flat),
        .alloc_in_mask      (head_in_mask),
        .entry_free         (entry_free),
        .entry_index_flat   (entry_index_flat),
        .retire_valid       (retire_valid),
        .retire_ticket_flat (retire_ticket_flat),
        .snoop0_line        (snoop_stage_line_flat[32:0]),
        .snoop1_line        (snoop_stage_line_flat[65:33]),
        .match              (snoop_match),
        .mask_changed       (bind_write),
        .any_in_move        (tracker_in_move)
    );

    // -----------------------------------------------------------------------
    // Request crossbar and snoop router
    // -----------------------------------------------------------------------
    wire [7:0]   link_req_valid;
    wire [263:0] link_req_line_flat;
    wire [23:0]  link_req_op_flat;
    wire [79:0]  link_req_id_flat;
    wire [39:0]  link_req_ticket_flat;
    wire [7:0]   link_snp_valid;
    wire [263:0] link_snp_line_flat;
    wire [31:0]  link_snp_type_flat;
    wire [7:0]   link_snp_port;
    wire [7:0]   snoop_idle;
    wire [7:0]   snoop_hold;

    l2pc_req_xbar u_req_xbar (
        .clk                 (core_clk),
        .reset               (core_rst),
        .head_ready          (head_ready),
        .head_blocked        (head_blocked),
        .head_line_flat      (head_line_flat),
        .head_op_flat        (head_op_flat),
        .head_id_flat        (head_id_flat),
        .head_partition_flat (head_partition_flat),
        .grant               (request_grant),
        .entry_free          (entry_free),
        .entry_index_flat    (entry_index_flat),
        .credit_return       (req_credit),
        .gate_req            (gate_req),
        .link_valid          (link_req_valid),
        .link_line_flat      (link_req_line_flat),
        .link_op_flat        (link_req_op_flat),
        .link_id_flat        (link_req_id_flat),
        .link_ticket_flat    (link_req_ticket_flat)
    );

    l2pc_snoop_router u_snoop_router (
        .clk                  (core_clk),
        .reset                (core_rst),
        .stage_valid          (snoop_stage_valid),
        .stage_line_flat      (snoop_stage_line_flat),
        .stage_type_flat      (snoop_stage_type_flat),
        .stage_partition_flat (snoop_stage_partition_flat),
        .match                (snoop_match),
        .hold                 (snoop_hold),
        .advance              (snoop_advance),
        .credit_return        (snp_credit),
        .gate_req             (gate_req),
        .credit_full          (snoop_idle),
        .link_valid           (link_snp_valid),
        .link_line_flat       (link_snp_line_flat),
        .link_type_flat       (link_snp_type_flat),
        .link_port            (link_snp_port)
    );

    // -----------------------------------------------------------------------
    // Sequencer and registers
    // -----------------------------------------------------------------------
    wire        start_move;
    wire        start_bist;
    wire [2:0]  bist_partition;
    wire        sequencer_refused;
    wire        move_done;
    wire        bist_done;
    wire        move_busy;
    wire        bist_running;
    wire [7:0]  bist_result;
    wire [2:0]  bist_result_partition;
    wire        inject_request;
    wire [2:0]  inject_partition;
    wire [15:0] inject_data;
    wire        inject_sent;
    wire [7:0]  ctl_valid;
    wire [3:0]  ctl_cmd;
    wire [15:0] ctl_data;

    l2pc_sequencer u_sequencer (
        .clk                   (core_clk),
        .reset                 (core_rst),
        .start_move            (start_move),
        .start_bist            (start_bist),
        .bist_partition        (bist_partition),
        .refused               (sequencer_refused),
        .move_done             (move_done),
        .bist_done             (bist_done),
        .move_busy             (move_busy),
        .bist_busy             (bist_running),
        .bist_result           (bist_result),
        .bist_result_partition (bist_result_partition),
        .move_mask             (move_mask),
        .owner_cur             (owner_cur),
        .gain                  (gain),
        .lose                  (lose),
        .move_hold             (move_hold),
        .snoop_hold            (snoop_hold),
        .rebind                (rebind),
        .tracker_in_move       (tracker_in_move),
        .gate_req              (gate_req),
        .gate_ack              (gate_ack),
        .part_ready            (part_ready),
        .part_walk_busy        (walk_busy),
        .part_snoop_idle       (snoop_idle),
        .part_bist_busy        (bist_busy),
        .part_bist_fail_flat   (bist_fail_flat),
        .inject_request        (inject_request),
        .inject_partition      (inject_partition),
        .inject_data           (inject_data),
        .inject_sent           (inject_sent),
        .ctl_valid             (ctl_valid),
        .ctl_cmd               (ctl_cmd),
        .ctl_data              (ctl_data)
    );

    wire        request_toggle;
    wire        acknowledge_toggle;
    wire [11:0] access_address;
    wire        access_write;
    wire [31:0] access_write_data;
    wire [31:0] access_read_data;
    wire        core_irq;

    l2pc_regs u_regs (
        .clk                   (core_clk),
        .reset                 (core_rst),
        .crossing_reset        (crossing_rst_core),
        .request_toggle        (request_toggle),
        .acknowledge_toggle    (acknowledge_toggle),
        .access_address        (access_address),
        .access_write          (access_write),
        .access_write_data     (access_write_data),
        .access_read_data      (access_read_data),
        .move_busy             (move_busy),
        .bist_busy             (bist_running),
        .move_done             (move_done),
        .bist_done             (bist_done),
        .sequencer_refused     (sequencer_refused),
        .bist_result           (bist_result),
        .bist_result_partition (bist_result_partition),
        .start_move            (start_move),
        .start_bist            (start_bist),
        .bist_partition        (bist_partition),
        .cur_flat              (cur_flat),
        .next_flat             (next_flat),
        .bind_write            (bind_write),
        .bind_bucket           (bind_bucket),
        .bind_next             (bind_next),
        .gate_req              (gate_req),
        .gate_ack              (gate_ack),
        .part_ready            (part_ready),
        .ecc_corrected         (ecc_corrected),
        .ecc_uncorrectable     (ecc_uncorrectable),
        .inject_request        (inject_request),
        .inject_partition      (inject_partition),
        .inject_data           (inject_data),
        .inject_sent           (inject_sent),
        .irq                   (core_irq)
    );

    l2pc_ahb_slave u_ahb_slave (
        .clk                (fab_clk),
        .reset              (fab_rst),
        .core_reset         (core_rst_fab),
        .hsel               (ahb_hsel),
        .haddr              (ahb_haddr),
        .htrans             (ahb_htrans),
        .hwrite             (ahb_hwrite),
        .hwdata             (ahb_hwdata),
        .hready             (ahb_hready),
        .hrdata             (ahb_hrdata),
        .hreadyout          (ahb_hreadyout),
        .hresp              (ahb_hresp),
        .irq                (ahb_irq),
        .request_toggle     (request_toggle),
        .access_address     (access_address),
        .access_write       (access_write),
        .access_write_data  (access_write_data),
        .acknowledge_toggle (acknowledge_toggle),
        .access_read_data   (access_read_data),
        .core_irq           (core_irq)
    );

    // -----------------------------------------------------------------------
    // Down links, link register for all eight, repeater for P2 to P5
    // -----------------------------------------------------------------------
    wire [8*DN_W-1:0] dn_source;
    wire [8*DN_W-1:0] dn_link;
    wire [8*DN_W-1:0] dn_flat;
    wire [8*UP_W-1:0] up_raw;

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_link
            assign dn_source[DN_W*n +: DN_W] = {scan_in[4*n +: 4],
                                                test_mode,
                                                scan_en,
                                                core_rst,
                                                gate_ack[n],
                                                gate_req[n],
                                                ctl_data,
                                                ctl_cmd,
                                                ctl_valid[n],
                                                link_snp_port[n],
                                                link_snp_type_flat[4*n +: 4],
                                                link_snp_line_flat[33*n +: 33],
                                                link_snp_valid[n],
                                                link_req_ticket_flat[5*n +: 5],
                                                link_req_id_flat[10*n +: 10],
                                                link_req_op_flat[3*n +: 3],
                                                link_req_line_flat[33*n +: 33],
                                                link_req_valid[n]};

            l2pc_link_repeater #(
                .WIDTH (DN_REGISTERED)
            ) u_link (
                .clk (core_clk),
                .d   (dn_source[DN_W*n +: DN_REGISTERED]),
                .q   (dn_link[DN_W*n +: DN_REGISTERED])
            );

            assign dn_link[DN_W*n + DN_REGISTERED +: DN_W - DN_REGISTERED] = dn_source[DN_W*n + DN_REGISTERED +: DN_W - DN_REGISTERED];

            if (n >= 2 && n <= 5) begin : g_repeat
                l2pc_link_repeater #(
                    .WIDTH (DN_REGISTERED)
                ) u_repeat_dn (
                    .clk (core_clk),
                    .d   (dn_link[DN_W*n +: DN_REGISTERED]),
                    .q   (dn_flat[DN_W*n +: DN_REGISTERED])
                );

                l2pc_link_repeater #(
                    .WIDTH (UP_REGISTERED)
                ) u_repeat_up (
                    .clk (core_clk),
                    .d   (up_raw[UP_W*n +: UP_REGISTERED]),
                    .q   (up_flat[UP_W*n +: UP_REGISTERED])
                );

                assign dn_flat[DN_W*n + DN_REGISTERED +: DN_W - DN_REGISTERED] = dn_link[DN_W*n + DN_REGISTERED +: DN_W - DN_REGISTERED];
                assign up_flat[UP_W*n + UP_REGISTERED +: UP_W - UP_REGISTERED] = up_raw[UP_W*n + UP_REGISTERED +: UP_W - UP_REGISTERED];
            end else begin : g_direct
                assign dn_flat[DN_W*n +: DN_W] = dn_link[DN_W*n +: DN_W];
                assign up_flat[UP_W*n +: UP_W] = up_raw[UP_W*n +: UP_W];
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Strip wiring
    // -----------------------------------------------------------------------
    // Inner lane k+1 leaves as outer lane k, and the outermost inner lane of
    // each partition that the top does not reach is tied low.
    wire [DN_W-1:0]   part0_dn;
    wire [DN_W-1:0]   part1_dn;
    wire [DN_W-1:0]   part2_dn;
    wire [DN_W-1:0]   part3_dn;
    wire [DN_W-1:0]   part4_dn;
    wire [DN_W-1:0]   part5_dn;
    wire [DN_W-1:0]   part6_dn;
    wire [DN_W-1:0]   part7_dn;
    wire [UP_W-1:0]   part0_up;
    wire [UP_W-1:0]   part1_up;
    wire [UP_W-1:0]   part2_up;
    wire [UP_W-1:0]   part3_up;
    wire [UP_W-1:0]   part4_up;
    wire [UP_W-1:0]   part5_up;
    wire [UP_W-1:0]   part6_up;
    wire [UP_W-1:0]   part7_up;
    wire [3*DN_W-1:0] part0_thru_dn_in;
    wire [3*DN_W-1:0] part1_thru_dn_in;
    wire [3*DN_W-1:0] part2_thru_dn_in;
    wire [3*DN_W-1:0] part3_thru_dn_in;
    wire [3*DN_W-1:0] part4_thru_dn_in;
    wire [3*DN_W-1:0] part5_thru_dn_in;
    wire [3*DN_W-1:0] part6_thru_dn_in;
    wire [3*DN_W-1:0] part7_thru_dn_in;
    wire [3*DN_W-1:0] part0_thru_dn_out;
    wire [3*DN_W-1:0] part1_thru_dn_out;
    wire [3*DN_W-1:0] part2_thru_dn_out;
    wire [3*DN_W-1:0] part3_thru_dn_out;
    wire [3*DN_W-1:0] part4_thru_dn_out;
    wire [3*DN_W-1:0] part5_thru_dn_out;
    wire [3*DN_W-1:0] part6_thru_dn_out;
    wire [3*DN_W-1:0] part7_thru_dn_out;
    wire [3*UP_W-1:0] part0_thru_up_in;
    wire [3*UP_W-1:0] part1_thru_up_in;
    wire [3*UP_W-1:0] part2_thru_up_in;
    wire [3*UP_W-1:0] part3_thru_up_in;
    wire [3*UP_W-1:0] part4_thru_up_in;
    wire [3*UP_W-1:0] part5_thru_up_in;
    wire [3*UP_W-1:0] part6_thru_up_in;
    wire [3*UP_W-1:0] part7_thru_up_in;
    wire [3*UP_W-1:0] part0_thru_up_out;
    wire [3*UP_W-1:0] part1_thru_up_out;
    wire [3*UP_W-1:0] part2_thru_up_out;
    wire [3*UP_W-1:0] part3_thru_up_out;
    wire [3*UP_W-1:0] part4_thru_up_out;
    wire [3*UP_W-1:0] part5_thru_up_out;
    wire [3*UP_W-1:0] part6_thru_up_out;
    wire [3*UP_W-1:0] part7_thru_up_out;
    wire              part0_clk;
    wire              part1_clk;
    wire              part2_clk;
    wire              part3_clk;
    wire              part4_clk;
    wire              part5_clk;
    wire              part6_clk;
    wire              part7_clk;
    wire [2:0]        part0_clk_lane_in;
    wire [2:0]        part1_clk_lane_in;
    wire [2:0]        part2_clk_lane_in;
    wire [2:0]        part3_clk_lane_in;
    wire [2:0]        part4_clk_lane_in;
    wire [2:0]        part5_clk_lane_in;
    wire [2:0]        part6_clk_lane_in;
    wire [2:0]        part7_clk_lane_in;
    wire [2:0]        part0_clk_lane_out;
    wire [2:0]        part1_clk_lane_out;
    wire [2:0]        part2_clk_lane_out;
    wire [2:0]        part3_clk_lane_out;
    wire [2:0]        part4_clk_lane_out;
    wire [2:0]        part5_clk_lane_out;
    wire [2:0]        part6_clk_lane_out;
    wire [2:0]        part7_clk_lane_out;

    // Clocks. The top drives the clock pin of P3 (P4) and its three clock
    // lanes from core_clk; lane k of a partition carries the clock of the
    // partition k+1 farther out, and steps one place at each partition like
    // the data lanes. The flow delays each of the four so that every
    // partition's clock pin sees the same arrival.
    assign part3_clk         = core_clk;
    assign part3_clk_lane_in = {3{core_clk}};
    assign part2_clk         = part3_clk_lane_out[0];
    assign part2_clk_lane_in = {1'b0, part3_clk_lane_out[2:1]};
    assign part1_clk         = part2_clk_lane_out[0];
    assign part1_clk_lane_in = {1'b0, part2_clk_lane_out[2:1]};
    assign part0_clk         = part1_clk_lane_out[0];
    assign part0_clk_lane_in = {1'b0, part1_clk_lane_out[2:1]};

    assign part4_clk         = core_clk;
    assign part4_clk_lane_in = {3{core_clk}};
    assign part5_clk         = part4_clk_lane_out[0];
    assign part5_clk_lane_in = {1'b0, part4_clk_lane_out[2:1]};
    assign part6_clk         = part5_clk_lane_out[0];
    assign part6_clk_lane_in = {1'b0, part5_clk_lane_out[2:1]};
    assign part7_clk         = part6_clk_lane_out[0];
    assign part7_clk_lane_in = {1'b0, part6_clk_lane_out[2:1]};

    // West, P3 nearest the top
    assign part3_dn         = dn_flat[DN_W*3 +: DN_W];
    assign part3_thru_dn_in = {dn_flat[DN_W*0 +: DN_W], dn_flat[DN_W*1 +: DN_W], dn_flat[DN_W*2 +: DN_W]};
    assign part2_dn         = part3_thru_dn_out[0 +: DN_W];
    assign part2_thru_dn_in = {{DN_W{1'b0}}, part3_thru_dn_out[DN_W +: 2*DN_W]};
    assign part1_dn         = part2_thru_dn_out[0 +: DN_W];
    assign part1_thru_dn_in = {{DN_W{1'b0}}, part2_thru_dn_out[DN_W +: 2*DN_W]};
    assign part0_dn         = part1_thru_dn_out[0 +: DN_W];
    assign part0_thru_dn_in = {{DN_W{1'b0}}, part1_thru_dn_out[DN_W +: 2*DN_W]};

    assign part0_thru_up_in = {3*UP_W{1'b0}};
    assign part1_thru_up_in = {part0_thru_up_out[0 +: 2*UP_W], part0_up};
    assign part2_thru_up_in = {part1_thru_up_out[0 +: 2*UP_W], part1_up};
    assign part3_thru_up_in = {part2_thru_up_out[0 +: 2*UP_W], part2_up};
    assign up_raw[UP_W*3 +: UP_W] = part3_up;
    assign up_raw[UP_W*2 +: UP_W] = part3_thru_up_out[0 +: UP_W];
    assign up_raw[UP_W*1 +: UP_W] = part3_thru_up_out[UP_W +: UP_W];
    assign up_raw[UP_W*0 +: UP_W] = part3_thru_up_out[2*UP_W +: UP_W];

    // East, P4 nearest the top
    assign part4_dn         = dn_flat[DN_W*4 +: DN_W];
    assign part4_thru_dn_in = {dn_flat[DN_W*7 +: DN_W], dn_flat[DN_W*6 +: DN_W], dn_flat[DN_W*5 +: DN_W]};
    assign part5_dn         = part4_thru_dn_out[0 +: DN_W];
    assign part5_thru_dn_in = {{DN_W{1'b0}}, part4_thru_dn_out[DN_W +: 2*DN_W]};
    assign part6_dn         = part5_thru_dn_out[0 +: DN_W];
    assign part6_thru_dn_in = {{DN_W{1'b0}}, part5_thru_dn_out[DN_W +: 2*DN_W]};
    assign part7_dn         = part6_thru_dn_out[0 +: DN_W];
    assign part7_thru_dn_in = {{DN_W{1'b0}}, part6_thru_dn_out[DN_W +: 2*DN_W]};

    assign part7_thru_up_in = {3*UP_W{1'b0}};
    assign part6_thru_up_in = {part7_thru_up_out[0 +: 2*UP_W], part7_up};
    assign part5_thru_up_in = {part6_thru_up_out[0 +: 2*UP_W], part6_up};
    assign part4_thru_up_in = {part5_thru_up_out[0 +: 2*UP_W], part5_up};
    assign up_raw[UP_W*4 +: UP_W] = part4_up;
    assign up_raw[UP_W*5 +: UP_W] = part4_thru_up_out[0 +: UP_W];
    assign up_raw[UP_W*6 +: UP_W] = part4_thru_up_out[UP_W +: UP_W];
    assign up_raw[UP_W*7 +: UP_W] = part4_thru_up_out[2*UP_W +: UP_W];

    // -----------------------------------------------------------------------
    // Partitions, west to east
    // -----------------------------------------------------------------------

    l2pc_part u_part0 (
        .core_clk             (part0_clk),
        .thru_clk_in          (part0_clk_lane_in),
        .thru_clk_out         (part0_clk_lane_out),
        .dn_req_valid         (part0_dn[DN_REQ_VALID]),
        .dn_req_line          (part0_dn[DN_REQ_LINE +: 33]),
        .dn_req_op            (part0_dn[DN_REQ_OP +: 3]),
        .dn_req_id            (part0_dn[DN_REQ_ID +: 10]),
        .dn_req_ticket        (part0_dn[DN_REQ_TICKET +: 5]),
        .dn_snp_valid         (part0_dn[DN_SNP_VALID]),
        .dn_snp_line          (part0_dn[DN_SNP_LINE +: 33]),
        .dn_snp_type          (part0_dn[DN_SNP_TYPE +: 4]),
        .dn_snp_port          (part0_dn[DN_SNP_PORT]),
        .dn_ctl_valid         (part0_dn[DN_CTL_VALID]),
        .dn_ctl_cmd           (part0_dn[DN_CTL_CMD +: 4]),
        .dn_ctl_data          (part0_dn[DN_CTL_DATA +: 16]),
        .dn_gate_req          (part0_dn[DN_GATE_REQ]),
        .dn_gate_ack          (part0_dn[DN_GATE_ACK]),
        .core_rst             (part0_dn[DN_CORE_RST]),
        .scan_en              (part0_dn[DN_SCAN_EN]),
        .test_mode            (part0_dn[DN_TEST_MODE]),
        .scan_in              (part0_dn[DN_SCAN_IN +: 4]),
        .up_req_credit        (part0_up[UP_REQ_CREDIT]),
        .up_snp_credit        (part0_up[UP_SNP_CREDIT]),
        .up_retire_valid      (part0_up[UP_RETIRE_VALID]),
        .up_retire_ticket     (part0_up[UP_RETIRE_TICKET +: 5]),
        .up_snp_resp_valid    (part0_up[UP_SNP_RESP_VALID]),
        .up_snp_resp_port     (part0_up[UP_SNP_RESP_PORT]),
        .up_snp_resp          (part0_up[UP_SNP_RESP +: 5]),
        .up_ready             (part0_up[UP_READY]),
        .up_walk_busy         (part0_up[UP_WALK_BUSY]),
        .up_bist_busy         (part0_up[UP_BIST_BUSY]),
        .up_bist_fail         (part0_up[UP_BIST_FAIL +: 8]),
        .up_ecc_corrected     (part0_up[UP_ECC_CORRECTED]),
        .up_ecc_uncorrectable (part0_up[UP_ECC_UNCORRECTABLE]),
        .scan_out             (part0_up[UP_SCAN_OUT +: 4]),
        .thru_dn_in           (part0_thru_dn_in),
        .thru_dn_out          (part0_thru_dn_out),
        .thru_up_in           (part0_thru_up_in),
        .thru_up_out          (part0_thru_up_out),
        .slc_req_valid        (slc0_req_valid),
        .slc_req_ready        (slc0_req_ready),
        .slc_req_line         (slc0_req_line),
        .slc_req_op           (slc0_req_op),
        .slc_req_id           (slc0_req_id),
        .slc_req_ticket       (slc0_req_ticket),
        .slc_snp_valid        (slc0_snp_valid),
        .slc_snp_ready        (slc0_snp_ready),
        .slc_snp_set          (slc0_snp_set),
        .slc_snp_way          (slc0_snp_way),
        .slc_snp_tag          (slc0_snp_tag),
        .slc_snp_type         (slc0_snp_type),
        .slc_wb_valid         (slc0_wb_valid),
        .slc_wb_ready         (slc0_wb_ready),
        .slc_wb_set           (slc0_wb_set),
        .slc_wb_way           (slc0_wb_way),
        .slc_wb_tag           (slc0_wb_tag),
        .slc_wb_force         (slc0_wb_force),
        .slc_wb_drain         (slc0_wb_drain),
        .slc_upd_valid        (slc0_upd_valid),
        .slc_upd_ready        (slc0_upd_ready),
        .slc_upd_set          (slc0_upd_set),
        .slc_upd_way          (slc0_upd_way),
        .slc_upd_tag          (slc0_upd_tag),
        .slc_upd_state        (slc0_upd_state),
        .slc_upd_write        (slc0_upd_write),
        .slc_upd_kind         (slc0_upd_kind),
        .slc_upd_ticket       (slc0_upd_ticket)
    );

    l2pc_part u_part1 (
        .core_clk             (part1_clk),
        .thru_clk_in          (part1_clk_lane_in),
        .thru_clk_out         (part1_clk_lane_out),
        .dn_req_valid         (part1_dn[DN_REQ_VALID]),
        .dn_req_line          (part1_dn[DN_REQ_LINE +: 33]),
        .dn_req_op            (part1_dn[DN_REQ_OP +: 3]),
        .dn_req_id            (part1_dn[DN_REQ_ID +: 10]),
        .dn_req_ticket        (part1_dn[DN_REQ_TICKET +: 5]),
        .dn_snp_valid         (part1_dn[DN_SNP_VALID]),
        .dn_snp_line          (part1_dn[DN_SNP_LINE +: 33]),
        .dn_snp_type          (part1_dn[DN_SNP_TYPE +: 4]),
        .dn_snp_port          (part1_dn[DN_SNP_PORT]),
        .dn_ctl_valid         (part1_dn[DN_CTL_VALID]),
        .dn_ctl_cmd           (part1_dn[DN_CTL_CMD +: 4]),
        .dn_ctl_data          (part1_dn[DN_CTL_DATA +: 16]),
        .dn_gate_req          (part1_dn[DN_GATE_REQ]),
        .dn_gate_ack          (part1_dn[DN_GATE_ACK]),
        .core_rst             (part1_dn[DN_CORE_RST]),
        .scan_en              (part1_dn[DN_SCAN_EN]),
        .test_mode            (part1_dn[DN_TEST_MODE]),
        .scan_in              (part1_dn[DN_SCAN_IN +: 4]),
        .up_req_credit        (part1_up[UP_REQ_CREDIT]),
        .up_snp_credit        (part1_up[UP_SNP_CREDIT]),
        .up_retire_valid      (part1_up[UP_RETIRE_VALID]),
        .up_retire_ticket     (part1_up[UP_RETIRE_TICKET +: 5]),
        .up_snp_resp_valid    (part1_up[UP_SNP_RESP_VALID]),
        .up_snp_resp_port     (part1_up[UP_SNP_RESP_PORT]),
        .up_snp_resp          (part1_up[UP_SNP_RESP +: 5]),
        .up_ready             (part1_up[UP_READY]),
        .up_walk_busy         (part1_up[UP_WALK_BUSY]),
        .up_bist_busy         (part1_up[UP_BIST_BUSY]),
        .up_bist_fail         (part1_up[UP_BIST_FAIL +: 8]),
        .up_ecc_corrected     (part1_up[UP_ECC_CORRECTED]),
        .up_ecc_uncorrectable (part1_up[UP_ECC_UNCORRECTABLE]),
        .scan_out             (part1_up[UP_SCAN_OUT +: 4]),
        .thru_dn_in           (part1_thru_dn_in),
        .thru_dn_out          (part1_thru_dn_out),
        .thru_up_in           (part1_thru_up_in),
        .thru_up_out          (part1_thru_up_out),
        .slc_req_valid        (slc1_req_valid),
        .slc_req_ready        (slc1_req_ready),
        .slc_req_line         (slc1_req_line),
        .slc_req_op           (slc1_req_op),
        .slc_req_id           (slc1_req_id),
        .slc_req_ticket       (slc1_req_ticket),
        .slc_snp_valid        (slc1_snp_valid),
        .slc_snp_ready        (slc1_snp_ready),
        .slc_snp_set          (slc1_snp_set),
        .slc_snp_way          (slc1_snp_way),
        .slc_snp_tag          (slc1_snp_tag),
        .slc_snp_type         (slc1_snp_type),
        .slc_wb_valid         (slc1_wb_valid),
        .slc_wb_ready         (slc1_wb_ready),
        .slc_wb_set           (slc1_wb_set),
        .slc_wb_way           (slc1_wb_way),
        .slc_wb_tag           (slc1_wb_tag),
        .slc_wb_force         (slc1_wb_force),
        .slc_wb_drain         (slc1_wb_drain),
        .slc_upd_valid        (slc1_upd_valid),
        .slc_upd_ready        (slc1_upd_ready),
        .slc_upd_set          (slc1_upd_set),
        .slc_upd_way          (slc1_upd_way),
        .slc_upd_tag          (slc1_upd_tag),
        .slc_upd_state        (slc1_upd_state),
        .slc_upd_write        (slc1_upd_write),
        .slc_upd_kind         (slc1_upd_kind),
        .slc_upd_ticket       (slc1_upd_ticket)
    );

    l2pc_part u_part2 (
        .core_clk             (part2_clk),
        .thru_clk_in          (part2_clk_lane_in),
        .thru_clk_out         (part2_clk_lane_out),
        .dn_req_valid         (part2_dn[DN_REQ_VALID]),
        .dn_req_line          (part2_dn[DN_REQ_LINE +: 33]),
        .dn_req_op            (part2_dn[DN_REQ_OP +: 3]),
        .dn_req_id            (part2_dn[DN_REQ_ID +: 10]),
        .dn_req_ticket        (part2_dn[DN_REQ_TICKET +: 5]),
        .dn_snp_valid         (part2_dn[DN_SNP_VALID]),
        .dn_snp_line          (part2_dn[DN_SNP_LINE +: 33]),
        .dn_snp_type          (part2_dn[DN_SNP_TYPE +: 4]),
        .dn_snp_port          (part2_dn[DN_SNP_PORT]),
        .dn_ctl_valid         (part2_dn[DN_CTL_VALID]),
        .dn_ctl_cmd           (part2_dn[DN_CTL_CMD +: 4]),
        .dn_ctl_data          (part2_dn[DN_CTL_DATA +: 16]),
        .dn_gate_req          (part2_dn[DN_GATE_REQ]),
        .dn_gate_ack          (part2_dn[DN_GATE_ACK]),
        .core_rst             (part2_dn[DN_CORE_RST]),
        .scan_en              (part2_dn[DN_SCAN_EN]),
        .test_mode            (part2_dn[DN_TEST_MODE]),
        .scan_in              (part2_dn[DN_SCAN_IN +: 4]),
        .up_req_credit        (part2_up[UP_REQ_CREDIT]),
        .up_snp_credit        (part2_up[UP_SNP_CREDIT]),
        .up_retire_valid      (part2_up[UP_RETIRE_VALID]),
        .up_retire_ticket     (part2_up[UP_RETIRE_TICKET +: 5]),
        .up_snp_resp_valid    (part2_up[UP_SNP_RESP_VALID]),
        .up_snp_resp_port     (part2_up[UP_SNP_RESP_PORT]),
        .up_snp_resp          (part2_up[UP_SNP_RESP +: 5]),
        .up_ready             (part2_up[UP_READY]),
        .up_walk_busy         (part2_up[UP_WALK_BUSY]),
        .up_bist_busy         (part2_up[UP_BIST_BUSY]),
        .up_bist_fail         (part2_up[UP_BIST_FAIL +: 8]),
        .up_ecc_corrected     (part2_up[UP_ECC_CORRECTED]),
        .up_ecc_uncorrectable (part2_up[UP_ECC_UNCORRECTABLE]),
        .scan_out             (part2_up[UP_SCAN_OUT +: 4]),
        .thru_dn_in           (part2_thru_dn_in),
        .thru_dn_out          (part2_thru_dn_out),
        .thru_up_in           (part2_thru_up_in),
        .thru_up_out          (part2_thru_up_out),
        .slc_req_valid        (slc2_req_valid),
        .slc_req_ready        (slc2_req_ready),
        .slc_req_line         (slc2_req_line),
        .slc_req_op           (slc2_req_op),
        .slc_req_id           (slc2_req_id),
        .slc_req_ticket       (slc2_req_ticket),
        .slc_snp_valid        (slc2_snp_valid),
        .slc_snp_ready        (slc2_snp_ready),
        .slc_snp_set          (slc2_snp_set),
        .slc_snp_way          (slc2_snp_way),
        .slc_snp_tag          (slc2_snp_tag),
        .slc_snp_type         (slc2_snp_type),
        .slc_wb_valid         (slc2_wb_valid),
        .slc_wb_ready         (slc2_wb_ready),
        .slc_wb_set           (slc2_wb_set),
        .slc_wb_way           (slc2_wb_way),
        .slc_wb_tag           (slc2_wb_tag),
        .slc_wb_force         (slc2_wb_force),
        .slc_wb_drain         (slc2_wb_drain),
        .slc_upd_valid        (slc2_upd_valid),
        .slc_upd_ready        (slc2_upd_ready),
        .slc_upd_set          (slc2_upd_set),
        .slc_upd_way          (slc2_upd_way),
        .slc_upd_tag          (slc2_upd_tag),
        .slc_upd_state        (slc2_upd_state),
        .slc_upd_write        (slc2_upd_write),
        .slc_upd_kind         (slc2_upd_kind),
        .slc_upd_ticket       (slc2_upd_ticket)
    );

    l2pc_part u_part3 (
        .core_clk             (part3_clk),
        .thru_clk_in          (part3_clk_lane_in),
        .thru_clk_out         (part3_clk_lane_out),
        .dn_req_valid         (part3_dn[DN_REQ_VALID]),
        .dn_req_line          (part3_dn[DN_REQ_LINE +: 33]),
        .dn_req_op            (part3_dn[DN_REQ_OP +: 3]),
        .dn_req_id            (part3_dn[DN_REQ_ID +: 10]),
        .dn_req_ticket        (part3_dn[DN_REQ_TICKET +: 5]),
        .dn_snp_valid         (part3_dn[DN_SNP_VALID]),
        .dn_snp_line          (part3_dn[DN_SNP_LINE +: 33]),
        .dn_snp_type          (part3_dn[DN_SNP_TYPE +: 4]),
        .dn_snp_port          (part3_dn[DN_SNP_PORT]),
        .dn_ctl_valid         (part3_dn[DN_CTL_VALID]),
        .dn_ctl_cmd           (part3_dn[DN_CTL_CMD +: 4]),
        .dn_ctl_data          (part3_dn[DN_CTL_DATA +: 16]),
        .dn_gate_req          (part3_dn[DN_GATE_REQ]),
        .dn_gate_ack          (part3_dn[DN_GATE_ACK]),
        .core_rst             (part3_dn[DN_CORE_RST]),
        .scan_en              (part3_dn[DN_SCAN_EN]),
        .test_mode            (part3_dn[DN_TEST_MODE]),
        .scan_in              (part3_dn[DN_SCAN_IN +: 4]),
        .up_req_credit        (part3_up[UP_REQ_CREDIT]),
        .up_snp_credit        (part3_up[UP_SNP_CREDIT]),
        .up_retire_valid      (part3_up[UP_RETIRE_VALID]),
        .up_retire_ticket     (part3_up[UP_RETIRE_TICKET +: 5]),
        .up_snp_resp_valid    (part3_up[UP_SNP_RESP_VALID]),
        .up_snp_resp_port     (part3_up[UP_SNP_RESP_PORT]),
        .up_snp_resp          (part3_up[UP_SNP_RESP +: 5]),
        .up_ready             (part3_up[UP_READY]),
        .up_walk_busy         (part3_up[UP_WALK_BUSY]),
        .up_bist_busy         (part3_up[UP_BIST_BUSY]),
        .up_bist_fail         (part3_up[UP_BIST_FAIL +: 8]),
        .up_ecc_corrected     (part3_up[UP_ECC_CORRECTED]),
        .up_ecc_uncorrectable (part3_up[UP_ECC_UNCORRECTABLE]),
        .scan_out             (part3_up[UP_SCAN_OUT +: 4]),
        .thru_dn_in           (part3_thru_dn_in),
        .thru_dn_out          (part3_thru_dn_out),
        .thru_up_in           (part3_thru_up_in),
        .thru_up_out          (part3_thru_up_out),
        .slc_req_valid        (slc3_req_valid),
        .slc_req_ready        (slc3_req_ready),
        .slc_req_line         (slc3_req_line),
        .slc_req_op           (slc3_req_op),
        .slc_req_id           (slc3_req_id),
        .slc_req_ticket       (slc3_req_ticket),
        .slc_snp_valid        (slc3_snp_valid),
        .slc_snp_ready        (slc3_snp_ready),
        .slc_snp_set          (slc3_snp_set),
        .slc_snp_way          (slc3_snp_way),
        .slc_snp_tag          (slc3_snp_tag),
        .slc_snp_type         (slc3_snp_type),
        .slc_wb_valid         (slc3_wb_valid),
        .slc_wb_ready         (slc3_wb_ready),
        .slc_wb_set           (slc3_wb_set),
        .slc_wb_way           (slc3_wb_way),
        .slc_wb_tag           (slc3_wb_tag),
        .slc_wb_force         (slc3_wb_force),
        .slc_wb_drain         (slc3_wb_drain),
        .slc_upd_valid        (slc3_upd_valid),
        .slc_upd_ready        (slc3_upd_ready),
        .slc_upd_set          (slc3_upd_set),
        .slc_upd_way          (slc3_upd_way),
        .slc_upd_tag          (slc3_upd_tag),
        .slc_upd_state        (slc3_upd_state),
        .slc_upd_write        (slc3_upd_write),
        .slc_upd_kind         (slc3_upd_kind),
        .slc_upd_ticket       (slc3_upd_ticket)
    );

    l2pc_part u_part4 (
        .core_clk             (part4_clk),
        .thru_clk_in          (part4_clk_lane_in),
        .thru_clk_out         (part4_clk_lane_out),
        .dn_req_valid         (part4_dn[DN_REQ_VALID]),
        .dn_req_line          (part4_dn[DN_REQ_LINE +: 33]),
        .dn_req_op            (part4_dn[DN_REQ_OP +: 3]),
        .dn_req_id            (part4_dn[DN_REQ_ID +: 10]),
        .dn_req_ticket        (part4_dn[DN_REQ_TICKET +: 5]),
        .dn_snp_valid         (part4_dn[DN_SNP_VALID]),
        .dn_snp_line          (part4_dn[DN_SNP_LINE +: 33]),
        .dn_snp_type          (part4_dn[DN_SNP_TYPE +: 4]),
        .dn_snp_port          (part4_dn[DN_SNP_PORT]),
        .dn_ctl_valid         (part4_dn[DN_CTL_VALID]),
        .dn_ctl_cmd           (part4_dn[DN_CTL_CMD +: 4]),
        .dn_ctl_data          (part4_dn[DN_CTL_DATA +: 16]),
        .dn_gate_req          (part4_dn[DN_GATE_REQ]),
        .dn_gate_ack          (part4_dn[DN_GATE_ACK]),
        .core_rst             (part4_dn[DN_CORE_RST]),
        .scan_en              (part4_dn[DN_SCAN_EN]),
        .test_mode            (part4_dn[DN_TEST_MODE]),
        .scan_in              (part4_dn[DN_SCAN_IN +: 4]),
        .up_req_credit        (part4_up[UP_REQ_CREDIT]),
        .up_snp_credit        (part4_up[UP_SNP_CREDIT]),
        .up_retire_valid      (part4_up[UP_RETIRE_VALID]),
        .up_retire_ticket     (part4_up[UP_RETIRE_TICKET +: 5]),
        .up_snp_resp_valid    (part4_up[UP_SNP_RESP_VALID]),
        .up_snp_resp_port     (part4_up[UP_SNP_RESP_PORT]),
        .up_snp_resp          (part4_up[UP_SNP_RESP +: 5]),
        .up_ready             (part4_up[UP_READY]),
        .up_walk_busy         (part4_up[UP_WALK_BUSY]),
        .up_bist_busy         (part4_up[UP_BIST_BUSY]),
        .up_bist_fail         (part4_up[UP_BIST_FAIL +: 8]),
        .up_ecc_corrected     (part4_up[UP_ECC_CORRECTED]),
        .up_ecc_uncorrectable (part4_up[UP_ECC_UNCORRECTABLE]),
        .scan_out             (part4_up[UP_SCAN_OUT +: 4]),
        .thru_dn_in           (part4_thru_dn_in),
        .thru_dn_out          (part4_thru_dn_out),
        .thru_up_in           (part4_thru_up_in),
        .thru_up_out          (part4_thru_up_out),
        .slc_req_valid        (slc4_req_valid),
        .slc_req_ready        (slc4_req_ready),
        .slc_req_line         (slc4_req_line),
        .slc_req_op           (slc4_req_op),
        .slc_req_id           (slc4_req_id),
        .slc_req_ticket       (slc4_req_ticket),
        .slc_snp_valid        (slc4_snp_valid),
        .slc_snp_ready        (slc4_snp_ready),
        .slc_snp_set          (slc4_snp_set),
        .slc_snp_way          (slc4_snp_way),
        .slc_snp_tag          (slc4_snp_tag),
        .slc_snp_type         (slc4_snp_type),
        .slc_wb_valid         (slc4_wb_valid),
        .slc_wb_ready         (slc4_wb_ready),
        .slc_wb_set           (slc4_wb_set),
        .slc_wb_way           (slc4_wb_way),
        .slc_wb_tag           (slc4_wb_tag),
        .slc_wb_force         (slc4_wb_force),
        .slc_wb_drain         (slc4_wb_drain),
        .slc_upd_valid        (slc4_upd_valid),
        .slc_upd_ready        (slc4_upd_ready),
        .slc_upd_set          (slc4_upd_set),
        .slc_upd_way          (slc4_upd_way),
        .slc_upd_tag          (slc4_upd_tag),
        .slc_upd_state        (slc4_upd_state),
        .slc_upd_write        (slc4_upd_write),
        .slc_upd_kind         (slc4_upd_kind),
        .slc_upd_ticket       (slc4_upd_ticket)
    );

    l2pc_part u_part5 (
        .core_clk             (part5_clk),
        .thru_clk_in          (part5_clk_lane_in),
        .thru_clk_out         (part5_clk_lane_out),
        .dn_req_valid         (part5_dn[DN_REQ_VALID]),
        .dn_req_line          (part5_dn[DN_REQ_LINE +: 33]),
        .dn_req_op            (part5_dn[DN_REQ_OP +: 3]),
        .dn_req_id            (part5_dn[DN_REQ_ID +: 10]),
        .dn_req_ticket        (part5_dn[DN_REQ_TICKET +: 5]),
        .dn_snp_valid         (part5_dn[DN_SNP_VALID]),
        .dn_snp_line          (part5_dn[DN_SNP_LINE +: 33]),
        .dn_snp_type          (part5_dn[DN_SNP_TYPE +: 4]),
        .dn_snp_port          (part5_dn[DN_SNP_PORT]),
        .dn_ctl_valid         (part5_dn[DN_CTL_VALID]),
        .dn_ctl_cmd           (part5_dn[DN_CTL_CMD +: 4]),
        .dn_ctl_data          (part5_dn[DN_CTL_DATA +: 16]),
        .dn_gate_req          (part5_dn[DN_GATE_REQ]),
        .dn_gate_ack          (part5_dn[DN_GATE_ACK]),
        .core_rst             (part5_dn[DN_CORE_RST]),
        .scan_en              (part5_dn[DN_SCAN_EN]),
        .test_mode            (part5_dn[DN_TEST_MODE]),
        .scan_in              (part5_dn[DN_SCAN_IN +: 4]),
        .up_req_credit        (part5_up[UP_REQ_CREDIT]),
        .up_snp_credit        (part5_up[UP_SNP_CREDIT]),
        .up_retire_valid      (part5_up[UP_RETIRE_VALID]),
        .up_retire_ticket     (part5_up[UP_RETIRE_TICKET +: 5]),
        .up_snp_resp_valid    (part5_up[UP_SNP_RESP_VALID]),
        .up_snp_resp_port     (part5_up[UP_SNP_RESP_PORT]),
        .up_snp_resp          (part5_up[UP_SNP_RESP +: 5]),
        .up_ready             (part5_up[UP_READY]),
        .up_walk_busy         (part5_up[UP_WALK_BUSY]),
        .up_bist_busy         (part5_up[UP_BIST_BUSY]),
        .up_bist_fail         (part5_up[UP_BIST_FAIL +: 8]),
        .up_ecc_corrected     (part5_up[UP_ECC_CORRECTED]),
        .up_ecc_uncorrectable (part5_up[UP_ECC_UNCORRECTABLE]),
        .scan_out             (part5_up[UP_SCAN_OUT +: 4]),
        .thru_dn_in           (part5_thru_dn_in),
        .thru_dn_out          (part5_thru_dn_out),
        .thru_up_in           (part5_thru_up_in),
        .thru_up_out          (part5_thru_up_out),
        .slc_req_valid        (slc5_req_valid),
        .slc_req_ready        (slc5_req_ready),
        .slc_req_line         (slc5_req_line),
        .slc_req_op           (slc5_req_op),
        .slc_req_id           (slc5_req_id),
        .slc_req_ticket       (slc5_req_ticket),
        .slc_snp_valid        (slc5_snp_valid),
        .slc_snp_ready        (slc5_snp_ready),
        .slc_snp_set          (slc5_snp_set),
        .slc_snp_way          (slc5_snp_way),
        .slc_snp_tag          (slc5_snp_tag),
        .slc_snp_type         (slc5_snp_type),
        .slc_wb_valid         (slc5_wb_valid),
        .slc_wb_ready         (slc5_wb_ready),
        .slc_wb_set           (slc5_wb_set),
        .slc_wb_way           (slc5_wb_way),
        .slc_wb_tag           (slc5_wb_tag),
        .slc_wb_force         (slc5_wb_force),
        .slc_wb_drain         (slc5_wb_drain),
        .slc_upd_valid        (slc5_upd_valid),
        .slc_upd_ready        (slc5_upd_ready),
        .slc_upd_set          (slc5_upd_set),
        .slc_upd_way          (slc5_upd_way),
        .slc_upd_tag          (slc5_upd_tag),
        .slc_upd_state        (slc5_upd_state),
        .slc_upd_write        (slc5_upd_write),
        .slc_upd_kind         (slc5_upd_kind),
        .slc_upd_ticket       (slc5_upd_ticket)
    );

    l2pc_part u_part6 (
        .core_clk             (part6_clk),
        .thru_clk_in          (part6_clk_lane_in),
        .thru_clk_out         (part6_clk_lane_out),
        .dn_req_valid         (part6_dn[DN_REQ_VALID]),
        .dn_req_line          (part6_dn[DN_REQ_LINE +: 33]),
        .dn_req_op            (part6_dn[DN_REQ_OP +: 3]),
        .dn_req_id            (part6_dn[DN_REQ_ID +: 10]),
        .dn_req_ticket        (part6_dn[DN_REQ_TICKET +: 5]),
        .dn_snp_valid         (part6_dn[DN_SNP_VALID]),
        .dn_snp_line          (part6_dn[DN_SNP_LINE +: 33]),
        .dn_snp_type          (part6_dn[DN_SNP_TYPE +: 4]),
        .dn_snp_port          (part6_dn[DN_SNP_PORT]),
        .dn_ctl_valid         (part6_dn[DN_CTL_VALID]),
        .dn_ctl_cmd           (part6_dn[DN_CTL_CMD +: 4]),
        .dn_ctl_data          (part6_dn[DN_CTL_DATA +: 16]),
        .dn_gate_req          (part6_dn[DN_GATE_REQ]),
        .dn_gate_ack          (part6_dn[DN_GATE_ACK]),
        .core_rst             (part6_dn[DN_CORE_RST]),
        .scan_en              (part6_dn[DN_SCAN_EN]),
        .test_mode            (part6_dn[DN_TEST_MODE]),
        .scan_in              (part6_dn[DN_SCAN_IN +: 4]),
        .up_req_credit        (part6_up[UP_REQ_CREDIT]),
        .up_snp_credit        (part6_up[UP_SNP_CREDIT]),
        .up_retire_valid      (part6_up[UP_RETIRE_VALID]),
        .up_retire_ticket     (part6_up[UP_RETIRE_TICKET +: 5]),
        .up_snp_resp_valid    (part6_up[UP_SNP_RESP_VALID]),
        .up_snp_resp_port     (part6_up[UP_SNP_RESP_PORT]),
        .up_snp_resp          (part6_up[UP_SNP_RESP +: 5]),
        .up_ready             (part6_up[UP_READY]),
        .up_walk_busy         (part6_up[UP_WALK_BUSY]),
        .up_bist_busy         (part6_up[UP_BIST_BUSY]),
        .up_bist_fail         (part6_up[UP_BIST_FAIL +: 8]),
        .up_ecc_corrected     (part6_up[UP_ECC_CORRECTED]),
        .up_ecc_uncorrectable (part6_up[UP_ECC_UNCORRECTABLE]),
        .scan_out             (part6_up[UP_SCAN_OUT +: 4]),
        .thru_dn_in           (part6_thru_dn_in),
        .thru_dn_out          (part6_thru_dn_out),
        .thru_up_in           (part6_thru_up_in),
        .thru_up_out          (part6_thru_up_out),
        .slc_req_valid        (slc6_req_valid),
        .slc_req_ready        (slc6_req_ready),
        .slc_req_line         (slc6_req_line),
        .slc_req_op           (slc6_req_op),
        .slc_req_id           (slc6_req_id),
        .slc_req_ticket       (slc6_req_ticket),
        .slc_snp_valid        (slc6_snp_valid),
        .slc_snp_ready        (slc6_snp_ready),
        .slc_snp_set          (slc6_snp_set),
        .slc_snp_way          (slc6_snp_way),
        .slc_snp_tag          (slc6_snp_tag),
        .slc_snp_type         (slc6_snp_type),
        .slc_wb_valid         (slc6_wb_valid),
        .slc_wb_ready         (slc6_wb_ready),
        .slc_wb_set           (slc6_wb_set),
        .slc_wb_way           (slc6_wb_way),
        .slc_wb_tag           (slc6_wb_tag),
        .slc_wb_force         (slc6_wb_force),
        .slc_wb_drain         (slc6_wb_drain),
        .slc_upd_valid        (slc6_upd_valid),
        .slc_upd_ready        (slc6_upd_ready),
        .slc_upd_set          (slc6_upd_set),
        .slc_upd_way          (slc6_upd_way),
        .slc_upd_tag          (slc6_upd_tag),
        .slc_upd_state        (slc6_upd_state),
        .slc_upd_write        (slc6_upd_write),
        .slc_upd_kind         (slc6_upd_kind),
        .slc_upd_ticket       (slc6_upd_ticket)
    );

    l2pc_part u_part7 (
        .core_clk             (part7_clk),
        .thru_clk_in          (part7_clk_lane_in),
        .thru_clk_out         (part7_clk_lane_out),
        .dn_req_valid         (part7_dn[DN_REQ_VALID]),
        .dn_req_line          (part7_dn[DN_REQ_LINE +: 33]),
        .dn_req_op            (part7_dn[DN_REQ_OP +: 3]),
        .dn_req_id            (part7_dn[DN_REQ_ID +: 10]),
        .dn_req_ticket        (part7_dn[DN_REQ_TICKET +: 5]),
        .dn_snp_valid         (part7_dn[DN_SNP_VALID]),
        .dn_snp_line          (part7_dn[DN_SNP_LINE +: 33]),
        .dn_snp_type          (part7_dn[DN_SNP_TYPE +: 4]),
        .dn_snp_port          (part7_dn[DN_SNP_PORT]),
        .dn_ctl_valid         (part7_dn[DN_CTL_VALID]),
        .dn_ctl_cmd           (part7_dn[DN_CTL_CMD +: 4]),
        .dn_ctl_data          (part7_dn[DN_CTL_DATA +: 16]),
        .dn_gate_req          (part7_dn[DN_GATE_REQ]),
        .dn_gate_ack          (part7_dn[DN_GATE_ACK]),
        .core_rst             (part7_dn[DN_CORE_RST]),
        .scan_en              (part7_dn[DN_SCAN_EN]),
        .test_mode            (part7_dn[DN_TEST_MODE]),
        .scan_in              (part7_dn[DN_SCAN_IN +: 4]),
        .up_req_credit        (part7_up[UP_REQ_CREDIT]),
        .up_snp_credit        (part7_up[UP_SNP_CREDIT]),
        .up_retire_valid      (part7_up[UP_RETIRE_VALID]),
        .up_retire_ticket     (part7_up[UP_RETIRE_TICKET +: 5]),
        .up_snp_resp_valid    (part7_up[UP_SNP_RESP_VALID]),
        .up_snp_resp_port     (part7_up[UP_SNP_RESP_PORT]),
        .up_snp_resp          (part7_up[UP_SNP_RESP +: 5]),
        .up_ready             (part7_up[UP_READY]),
        .up_walk_busy         (part7_up[UP_WALK_BUSY]),
        .up_bist_busy         (part7_up[UP_BIST_BUSY]),
        .up_bist_fail         (part7_up[UP_BIST_FAIL +: 8]),
        .up_ecc_corrected     (part7_up[UP_ECC_CORRECTED]),
        .up_ecc_uncorrectable (part7_up[UP_ECC_UNCORRECTABLE]),
        .scan_out             (part7_up[UP_SCAN_OUT +: 4]),
        .thru_dn_in           (part7_thru_dn_in),
        .thru_dn_out          (part7_thru_dn_out),
        .thru_up_in           (part7_thru_up_in),
        .thru_up_out          (part7_thru_up_out),
        .slc_req_valid        (slc7_req_valid),
        .slc_req_ready        (slc7_req_ready),
        .slc_req_line         (slc7_req_line),
        .slc_req_op           (slc7_req_op),
        .slc_req_id           (slc7_req_id),
        .slc_req_ticket       (slc7_req_ticket),
        .slc_snp_valid        (slc7_snp_valid),
        .slc_snp_ready        (slc7_snp_ready),
        .slc_snp_set          (slc7_snp_set),
        .slc_snp_way          (slc7_snp_way),
        .slc_snp_tag          (slc7_snp_tag),
        .slc_snp_type         (slc7_snp_type),
        .slc_wb_valid         (slc7_wb_valid),
        .slc_wb_ready         (slc7_wb_ready),
        .slc_wb_set           (slc7_wb_set),
        .slc_wb_way           (slc7_wb_way),
        .slc_wb_tag           (slc7_wb_tag),
        .slc_wb_force         (slc7_wb_force),
        .slc_wb_drain         (slc7_wb_drain),
        .slc_upd_valid        (slc7_upd_valid),
        .slc_upd_ready        (slc7_upd_ready),
        .slc_upd_set          (slc7_upd_set),
        .slc_upd_way          (slc7_upd_way),
        .slc_upd_tag          (slc7_upd_tag),
        .slc_upd_state        (slc7_upd_state),
        .slc_upd_write        (slc7_upd_write),
        .slc_upd_kind         (slc7_upd_kind),
        .slc_upd_ticket       (slc7_upd_ticket)
    );

endmodule
