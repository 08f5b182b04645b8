// ---------------------------------------------------------------------------
// l2pc_part.v : slice partition with duplicate tags
// ---------------------------------------------------------------------------
module l2pc_part #(
    parameter WB_QUEUE_DEPTH = 24
) (
    input  wire         core_clk,

    // clock lanes: lane k carries the clock of the partition k+1 farther out
    input  wire [2:0]   thru_clk_in,
    output wire [2:0]   thru_clk_out,

    // own link down
    input  wire         dn_req_valid,
    input  wire [32:0]  dn_req_line,
    input  wire [2:0]   dn_req_op,
    input  wire [9:0]   dn_req_id,
    input  wire [4:0]   dn_req_ticket,
    input  wire         dn_snp_valid,
    input  wire [32:0]  dn_snp_line,
    input  wire [3:0]   dn_snp_type,
    input  wire         dn_snp_port,
    input  wire         dn_ctl_valid,
    input  wire [3:0]   dn_ctl_cmd,
    input  wire [15:0]  dn_ctl_data,
    input  wire         dn_gate_req,
    input  wire         dn_gate_ack,
    input  wire         core_rst,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [3:0]   scan_in,

    // own link up
    output wire         up_req_credit,
    output wire         up_snp_credit,
    output wire         up_retire_valid,
    output wire [4:0]   up_retire_ticket,
    output wire         up_snp_resp_valid,
    output wire         up_snp_resp_port,
    output wire [4:0]   up_snp_resp,
    output wire         up_ready,
    output wire         up_walk_busy,
    output wire         up_bist_busy,
    output wire [7:0]   up_bist_fail,
    output wire         up_ecc_corrected,
    output wire         up_ecc_uncorrectable,
    output wire [3:0]   scan_out,

    // pass-through lanes
    input  wire [362:0] thru_dn_in,
    output wire [362:0] thru_dn_out,
    input  wire [95:0]  thru_up_in,
    output wire [95:0]  thru_up_out,

    // slice request
    output wire         slc_req_valid,
    input  wire         slc_req_ready,
    output wire [32:0]  slc_req_line,
    output wire [2:0]   slc_req_op,
    output wire [9:0]   slc_req_id,
    output wire [4:0]   slc_req_ticket,

    // slice snoop forward
    output wire         slc_snp_valid,
    input  wire         slc_snp_ready,
    output wire [7:0]   slc_snp_set,
    output wire [2:0]   slc_snp_way,
    output wire [24:0]  slc_snp_tag,
    output wire [3:0]   slc_snp_type,

    // slice walker command
    output wire         slc_wb_valid,
    input  wire         slc_wb_ready,
    output wire [7:0]   slc_wb_set,
    output wire [2:0]   slc_wb_way,
    output wire [24:0]  slc_wb_tag,
    output wire         slc_wb_force,
    output wire         slc_wb_drain,

    // slice tag update
    input  wire         slc_upd_valid,
    output wire         slc_upd_ready,
    input  wire [7:0]   slc_upd_set,
    input  wire [2:0]   slc_upd_way,
    input  wire [24:0]  slc_upd_tag,
    input  wire [1:0]   slc_upd_state,
    input  wire         slc_upd_write,
    input  wire [1:0]   slc_upd_kind,
    input  wire [4:0]   slc_upd_ticket
);

    // ------------------------------------------------------------------
    // Clock lanes
    // ------------------------------------------------------------------
    // Each lane crosses the partition from its inner to its outer edge
    // through a buffer at each end. The top drives every partition's clock
    // from its root, outward through these lanes, so that all partitions
    // see the same clock arrival; no register here uses a lane.
    wire [2:0] clk_lane_mid;

    l2pc_clock_buf u_clk_lane0_entry (.clk_in (thru_clk_in[0]),  .clk_out (clk_lane_mid[0]));
    l2pc_clock_buf u_clk_lane0_exit  (.clk_in (clk_lane_mid[0]), .clk_out (thru_clk_out[0]));
    l2pc_clock_buf u_clk_lane1_entry (.clk_in (thru_clk_in[1]),  .clk_out (clk_lane_mid[1]));
    l2pc_clock_buf u_clk_lane1_exit  (.clk_in (clk_lane_mid[1]), .clk_out (thru_clk_out[1]));
    l2pc_clock_buf u_clk_lane2_entry (.clk_in (thru_clk_in[2]),  .clk_out (clk_lane_mid[2]));
    l2pc_clock_buf u_clk_lane2_exit  (.clk_in (clk_lane_mid[2]), .clk_out (thru_clk_out[2]));

    // ------------------------------------------------------------------
    // Link
    // ------------------------------------------------------------------
    wire        rst;
    wire        scan_enable;
    wire        req_valid;
    wire [32:0] req_line;
    wire [2:0]  req_op;
    wire [9:0]  req_id;
    wire [4:0]  req_ticket;
    wire        snp_valid;
    wire [32:0] snp_line;
    wire [3:0]  snp_type;
    wire        snp_port;
    wire [3:0]  mask_write;
    wire [15:0] mask_data;
    wire        walk_start;
    wire        clear_start;
    wire        bist_start;
    wire        inject_start;
    wire [12:0] inject_data;

    wire        req_credit_return;
    wire        snp_credit_miss;
    wire        snp_credit_retire;
    wire        retire_valid;
    wire [4:0]  retire_ticket;
    wire        resp_valid;
    wire        resp_port;
    wire [4:0]  resp_code;
    wire        walk_busy;
    wire        bist_busy;
    wire [7:0]  bist_fail;
    wire        clear_done;
    wire        ecc_corrected;
    wire        ecc_uncorrectable;

    l2pc_part_link u_link (
        .core_clk             (core_clk),
        .dn_req_valid         (dn_req_valid),
        .dn_req_line          (dn_req_line),
        .dn_req_op            (dn_req_op),
        .dn_req_id            (dn_req_id),
        .dn_req_ticket        (dn_req_ticket),
        .dn_snp_valid         (dn_snp_valid),
        .dn_snp_line          (dn_snp_line),
        .dn_snp_type          (dn_snp_type),
        .dn_snp_port          (dn_snp_port),
        .dn_ctl_valid         (dn_ctl_valid),
        .dn_ctl_cmd           (dn_ctl_cmd),
        .dn_ctl_data          (dn_ctl_data),
        .dn_gate_req          (dn_gate_req),
        .dn_gate_ack          (dn_gate_ack),
        .core_rst             (core_rst),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (scan_in),
        .up_req_credit        (up_req_credit),
        .up_snp_credit        (up_snp_credit),
        .up_retire_valid      (up_retire_valid),
        .up_retire_ticket     (up_retire_ticket),
        .up_snp_resp_valid    (up_snp_resp_valid),
        .up_snp_resp_port     (up_snp_resp_port),
        .up_snp_resp          (up_snp_resp),
        .up_ready             (up_ready),
        .up_walk_busy         (up_walk_busy),
        .up_bist_busy         (up_bist_busy),
        .up_bist_fail         (up_bist_fail),
        .up_ecc_corrected     (up_ecc_corrected),
        .up_ecc_uncorrectable (up_ecc_uncorrectable),
        .scan_out             (scan_out),
        .thru_dn_in           (thru_dn_in),
        .thru_dn_out          (thru_dn_out),
        .thru_up_in           (thru_up_in),
        .thru_up_out          (thru_up_out),
        .rst                  (rst),
        .req_valid            (req_valid),
        .req_line             (req_line),
        .req_op               (req_op),
        .req_id               (req_id),
        .req_ticket           (req_ticket),
        .snp_valid            (snp_valid),
        .snp_line             (snp_line),
        .snp_type             (snp_type),
        .snp_port             (snp_port),
        .scan_enable          (scan_enable),
        .mask_write           (mask_write),
        .mask_data            (mask_data),
        .walk_start           (walk_start),
        .clear_start          (clear_start),
        .bist_start           (bist_start),
        .inject_start         (inject_start),
        .inject_data          (inject_data),
        .req_credit_return    (req_credit_return),
        .snp_credit_miss      (snp_credit_miss),
        .snp_credit_retire    (snp_credit_retire),
        .retire_valid         (retire_valid),
        .retire_ticket        (retire_ticket),
        .resp_valid           (resp_valid),
        .resp_port            (resp_port),
        .resp_code            (resp_code),
        .walk_busy            (walk_busy),
        .bist_busy            (bist_busy),
        .bist_fail            (bist_fail),
        .clear_done           (clear_done),
        .ecc_corrected        (ecc_corrected),
        .ecc_uncorrectable    (ecc_uncorrectable)
    );

    // ------------------------------------------------------------------
    // Tag access arbiter
    // ------------------------------------------------------------------
    wire         update_request;
    wire         update_urgent;
    wire [7:0]   update_set;
    wire [2:0]   update_way;
    wire [33:0]  update_word;
    wire         update_grant;
    wire         walk_request;
    wire [7:0]   walk_set;
    wire         walk_squash;

    wire [7:0]   ram_enable;
    wire [7:0]   ram_write;
    wire [7:0]   ram_address;
    wire [33:0]  ram_write_data;
    wire         issue_read;
    wire         issue_snoop;
    wire         issue_walk;

    wire         p3_read;
    wire         p3_snoop;
    wire         p3_walk;
    wire [7:0]   p3_set;
    wire [24:0]  p3_tag;
    wire [3:0]   p3_type;
    wire         p3_port;
    wire [7:0]   p3_hit;
    wire [7:0]   p3_single;
    wire [7:0]   p3_double;
    wire [215:0] p3_data;
    wire [55:0]  p3_check;
    wire [47:0]  p3_bucket;

    wire         bist_active;

    l2pc_tag_arbiter u_arbiter (
        .clk            (core_clk),
        .rst            (rst),
        .bist_active    (bist_active),
        .snoop_valid    (snp_valid),
        .snoop_set      (snp_line[7:0]),
        .update_request (update_request),
        .update_urgent  (update_urgent),
        .update_set     (update_set),
        .update_way     (update_way),
        .update_word    (update_word),
        .update_grant   (update_grant),
        .walk_request   (walk_request),
        .walk_set       (walk_set),
        .p3_read        (p3_read),
        .p3_set         (p3_set),
        .p3_single      (p3_single),
        .p3_data        (p3_data),
        .p3_check       (p3_check),
        .inject_start   (inject_start),
        .inject_data    (inject_data),
        .ram_enable     (ram_enable),
        .ram_write      (ram_write),
        .ram_address    (ram_address),
        .ram_write_data (ram_write_data),
        .issue_read     (issue_read),
        .issue_snoop    (issue_snoop),
        .issue_walk     (issue_walk)
    );

    // ------------------------------------------------------------------
    // Tag macros
    // ------------------------------------------------------------------
    wire         bist_enable;
    wire         bist_write;
    wire [7:0]   bist_address;
    wire [33:0]  bist_write_data;
    wire         bist_read;
    wire [271:0] read_data;

    genvar way;
    generate
        for (way = 0; way < 8; way = way + 1) begin : g_way
            l2pc_tag_ram u_ram (
                .clk             (core_clk),
                .enable          (ram_enable[way]),
                .write           (ram_write[way]),
                .address         (ram_address),
                .write_data      (ram_write_data),
                .bist_select     (bist_active),
                .bist_enable     (bist_enable),
                .bist_write      (bist_write),
                .bist_address    (bist_address),
                .bist_write_data (bist_write_data),
                .read_data       (read_data[34*way +: 34])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Lookup pipeline
    // ------------------------------------------------------------------
    wire         p1_snoop;
    wire [7:0]   p1_set;
    wire [7:0]   pending_ways;
    wire [271:0] pending_words;
    wire [7:0]   written_ways;
    wire [7:0]   written_set;
    wire [33:0]  written_word;
    wire         p2_snoop;
    wire [7:0]   p2_set;
    wire [24:0]  p2_tag;
    wire [271:0] p2_word;

    // clear and BIST writes count like any other
    assign written_ways = bist_active ? {8{bist_enable & bist_write}} : ram_write;
    assign written_set  = bist_active ? bist_address : ram_address;
    assign written_word = bist_active ? bist_write_data : ram_write_data;

    l2pc_lookup u_lookup (
        .clk             (core_clk),
        .rst             (rst),
        .scan_enable     (scan_enable),
        .issue_read      (issue_read),
        .issue_snoop     (issue_snoop),
        .issue_walk      (issue_walk),
        .issue_bist_read (bist_read),
        .issue_set       (ram_address),
        .issue_tag       (snp_line[32:8]),
        .issue_type      (snp_type),
        .issue_port      (snp_port),
        .walk_squash     (walk_squash),
        .read_data       (read_data),
        .pending_ways    (pending_ways),
        .pending_words   (pending_words),
        .write_ways      (written_ways),
        .write_set       (written_set),
        .write_word      (written_word),
        .p1_snoop        (p1_snoop),
        .p1_set          (p1_set),
        .p2_snoop        (p2_snoop),
        .p2_set          (p2_set),
        .p2_tag          (p2_tag),
        .p2_word         (p2_word),
        .p3_read         (p3_read),
        .p3_snoop        (p3_snoop),
        .p3_walk         (p3_walk),
        .p3_set          (p3_set),
        .p3_tag          (p3_tag),
        .p3_type         (p3_type),
        .p3_port         (p3_port),
        .p3_hit          (p3_hit),
        .p3_single       (p3_single),
        .p3_double       (p3_double),
        .p3_data         (p3_data),
        .p3_check        (p3_check),
        .p3_bucket       (p3_bucket)
    );

    assign ecc_corrected     = p3_read & (p3_single != 8'h00);
    assign ecc_uncorrectable = p3_read & (p3_double != 8'h00);

    // ------------------------------------------------------------------
    // Snoop response and forward list
    // ------------------------------------------------------------------
    wire [15:0] p3_state;
    wire        pushed;
    wire [2:0]  pushed_slot;
    wire [7:0]  list_valid;
    wire [63:0] list_set;
    wire [7:0]  retire_slots;
    wire        forward_done;
    wire        forward_waiting;
    wire        snoop_accepted;
    wire [11:0] snoop_wait;
    wire        command_done;
    wire        accepted_valid;
    wire [7:0]  accepted_set;
    wire [2:0]  accepted_way;

    generate
        for (way = 0; way < 8; way = way + 1) begin : g_state
            assign p3_state[2*way +: 2] = p3_data[27*way + 25 +: 2];
        end
    endgenerate

    l2pc_snoop_resp u_snoop (
        .clk             (core_clk),
        .rst             (rst),
        .p2_set          (p2_set),
        .p2_tag          (p2_tag),
        .p3_snoop        (p3_snoop),
        .p3_set          (p3_set),
        .p3_tag          (p3_tag),
        .p3_type         (p3_type),
        .p3_port         (p3_port),
        .p3_hit          (p3_hit),
        .p3_double       (p3_double),
        .p3_state        (p3_state),
        .resp_valid      (resp_valid),
        .resp_port       (resp_port),
        .resp_code       (resp_code),
        .credit_miss     (snp_credit_miss),
        .credit_retire   (snp_credit_retire),
        .pushed          (pushed),
        .pushed_slot     (pushed_slot),
        .list_valid      (list_valid),
        .list_set        (list_set),
        .retire_slots    (retire_slots),
        .forward_done    (forward_done),
        .snoop_accepted  (snoop_accepted),
        .snoop_wait      (snoop_wait),
        .command_done    (command_done),
        .forward_waiting (forward_waiting),
        .accepted_valid  (accepted_valid),
        .accepted_set    (accepted_set),
        .accepted_way    (accepted_way),
        .slc_snp_valid   (slc_snp_valid),
        .slc_snp_ready   (slc_snp_ready),
        .slc_snp_set     (slc_snp_set),
        .slc_snp_way     (slc_snp_way),
        .slc_snp_tag     (slc_snp_tag),
        .slc_snp_type    (slc_snp_type)
    );

    // ------------------------------------------------------------------
    // Tag updates
    // ------------------------------------------------------------------
    wire command_answer;
    wire older_written;

    l2pc_update u_update (
        .clk             (core_clk),
        .rst             (rst),
        .slc_upd_valid   (slc_upd_valid),
        .slc_upd_ready   (slc_upd_ready),
        .slc_upd_set     (slc_upd_set),
        .slc_upd_way     (slc_upd_way),
        .slc_upd_tag     (slc_upd_tag),
        .slc_upd_state   (slc_upd_state),
        .slc_upd_write   (slc_upd_write),
        .slc_upd_kind    (slc_upd_kind),
        .slc_upd_ticket  (slc_upd_ticket),
        .update_request  (update_request),
        .update_urgent   (update_urgent),
        .update_set      (update_set),
        .update_way      (update_way),
        .update_word     (update_word),
        .update_grant    (update_grant),
        .retire_valid    (retire_valid),
        .retire_ticket   (retire_ticket),
        .command_answer  (command_answer),
        .older_written   (older_written),
        .command_sent    (slc_wb_valid & slc_wb_ready),
        .forward_waiting (forward_waiting),
        .forward_done    (forward_done),
        .snoop_accepted  (snoop_accepted),
        .snoop_wait      (snoop_wait),
        .command_done    (command_done),
        .pending_set     (p1_set),
        .pending_ways    (pending_ways),
        .pending_words   (pending_words),
        .accepted_valid  (accepted_valid),
        .accepted_set    (accepted_set),
        .accepted_way    (accepted_way)
    );

    // ------------------------------------------------------------------
    // Requests to the slice
    // ------------------------------------------------------------------
    l2pc_request_fwd u_request (
        .clk            (core_clk),
        .rst            (rst),
        .req_valid      (req_valid),
        .req_line       (req_line),
        .req_op         (req_op),
        .req_id         (req_id),
        .req_ticket     (req_ticket),
        .link_snoop     (snp_valid),
        .link_set       (snp_line[7:0]),
        .p1_snoop       (p1_snoop),
        .p1_set         (p1_set),
        .p2_snoop       (p2_snoop),
        .p2_set         (p2_set),
        .p3_snoop       (p3_snoop),
        .p3_set         (p3_set),
        .pushed         (pushed),
        .pushed_slot    (pushed_slot),
        .list_valid     (list_valid),
        .list_set       (list_set),
        .retire_slots   (retire_slots),
        .slc_req_valid  (slc_req_valid),
        .slc_req_ready  (slc_req_ready),
        .slc_req_line   (slc_req_line),
        .slc_req_op     (slc_req_op),
        .slc_req_id     (slc_req_id),
        .slc_req_ticket (slc_req_ticket),
        .credit_return  (req_credit_return)
    );

    // ------------------------------------------------------------------
    // Walker and writeback queue
    // ------------------------------------------------------------------
    wire [4:0]   queue_free;
    wire         push_group;
    wire         push_drain;
    wire [7:0]   push_set;
    wire [7:0]   push_mask;
    wire [7:0]   push_force;
    wire [23:0]  push_prefix;
    wire [3:0]   push_count;
    wire [199:0] push_tag;

    l2pc_walker u_walker (
        .clk            (core_clk),
        .rst            (rst),
        .mask_write     (mask_write),
        .mask_data      (mask_data),
        .walk_start     (walk_start),
        .walk_request   (walk_request),
        .walk_set       (walk_set),
        .walk_grant     (issue_walk),
        .walk_squash    (walk_squash),
        .p3_walk        (p3_walk),
        .p3_set         (p3_set),
        .p3_data        (p3_data),
        .p3_double      (p3_double),
        .p3_bucket      (p3_bucket),
        .queue_free     (queue_free),
        .push_valid     (push_group),
        .push_drain     (push_drain),
        .push_set       (push_set),
        .push_mask      (push_mask),
        .push_force     (push_force),
        .push_prefix    (push_prefix),
        .push_count     (push_count),
        .push_tag       (push_tag),
        .command_answer (command_answer),
        .older_written  (older_written),
        .busy           (walk_busy)
    );

    l2pc_wb_queue #(
        .WB_QUEUE_DEPTH (WB_QUEUE_DEPTH)
    ) u_queue (
        .clk          (core_clk),
        .rst          (rst),
        .scan_enable  (scan_enable),
        .push_valid   (push_group),
        .push_drain   (push_drain),
        .push_set     (push_set),
        .push_mask    (push_mask),
        .push_force   (push_force),
        .push_prefix  (push_prefix),
        .push_count   (push_count),
        .push_tag     (push_tag),
        .queue_free   (queue_free),
        .slc_wb_valid (slc_wb_valid),
        .slc_wb_ready (slc_wb_ready),
        .slc_wb_set   (slc_wb_set),
        .slc_wb_way   (slc_wb_way),
        .slc_wb_tag   (slc_wb_tag),
        .slc_wb_force (slc_wb_force),
        .slc_wb_drain (slc_wb_drain)
    );

    // ------------------------------------------------------------------
    // Memory BIST and clear
    // ------------------------------------------------------------------
    l2pc_mbist u_mbist (
        .clk             (core_clk),
        .rst             (rst),
        .clear_start     (clear_start),
        .bist_start      (bist_start),
        .active          (bist_active),
        .ram_enable      (bist_enable),
        .ram_write       (bist_write),
        .ram_address     (bist_address),
        .ram_write_data  (bist_write_data),
        .ram_read        (bist_read),
        .p2_word         (p2_word),
        .clear_done      (clear_done),
        .bist_busy       (bist_busy),
        .bist_fail       (bist_fail)
    );

endmodule
