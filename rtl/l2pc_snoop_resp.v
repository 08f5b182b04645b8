// ---------------------------------------------------------------------------
// l2pc_snoop_resp.v : snoop response code and slice forward list
// ---------------------------------------------------------------------------
module l2pc_snoop_resp (
    input  wire         clk,
    input  wire         rst,

    // P2 record for the early list compare
    input  wire [7:0]   p2_set,
    input  wire [24:0]  p2_tag,

    // P3 register
    input  wire         p3_snoop,
    input  wire [7:0]   p3_set,
    input  wire [24:0]  p3_tag,
    input  wire [3:0]   p3_type,
    input  wire         p3_port,
    input  wire [7:0]   p3_hit,
    input  wire [7:0]   p3_double,
    input  wire [15:0]  p3_state,

    // P4 response register
    output reg          resp_valid,
    output reg          resp_port,
    output reg  [4:0]   resp_code,

    // credits
    output wire         credit_miss,
    output wire         credit_retire,

    // list view for request ordering
    output reg          pushed,
    output reg  [2:0]   pushed_slot,
    output wire [7:0]   list_valid,
    output wire [63:0]  list_set,
    output wire [7:0]   retire_slots,

    // release after the SNP update and the commands before it
    input  wire         forward_done,
    input  wire         snoop_accepted,
    input  wire [11:0]  snoop_wait,
    input  wire         command_done,
    output reg          forward_waiting,

    // accepted array writes, one cycle late
    input  wire         accepted_valid,
    input  wire [7:0]   accepted_set,
    input  wire [2:0]   accepted_way,

    // snoop forward to the slice
    output reg          slc_snp_valid,
    input  wire         slc_snp_ready,
    output reg  [7:0]   slc_snp_set,
    output reg  [2:0]   slc_snp_way,
    output reg  [24:0]  slc_snp_tag,
    output reg  [3:0]   slc_snp_type
);

    localparam [1:0] STATE_I = 2'd0;
    localparam [1:0] STATE_S = 2'd1;
    localparam [1:0] STATE_E = 2'd2;
    localparam [1:0] STATE_M = 2'd3;

    // ------------------------------------------------------------------
    // Forward list
    // ------------------------------------------------------------------
    reg        slot_valid      [0:7];
    reg        slot_sent       [0:7];
    reg        slot_superseded [0:7];
    reg [7:0]  slot_set        [0:7];
    reg [2:0]  slot_way        [0:7];
    reg [24:0] slot_tag        [0:7];
    reg [3:0]  slot_type       [0:7];
    reg [1:0]  slot_next       [0:7];

    reg [2:0]  head;
    reg [2:0]  tail;
    reg [2:0]  send;

    genvar slot;

    // ------------------------------------------------------------------
    // Release
    // ------------------------------------------------------------------
    // A forward answered by an update that writes nothing keeps overriding
    // until every command sent before that update is written, since one of
    // them may have taken the line and its invalidate may still be queued.
    // Forwards leave in order, so a done forward can wait behind the head.
    reg  [2:0]  answer;
    reg  [3:0]  done_count;
    reg  [11:0] slot_wait    [0:7];
    reg  [7:0]  slot_waiting;
    wire        forward_retire;

    assign forward_retire = ((done_count != 4'd0) | forward_done) & ~slot_waiting[head];

    always @(posedge clk) begin
        if (rst) begin
            answer          <= 3'd0;
            done_count      <= 4'd0;
            forward_waiting <= 1'b0;
        end else begin
            answer          <= answer + {2'b00, snoop_accepted};
            done_count      <= done_count + {3'd0, forward_done} - {3'd0, forward_retire};
            forward_waiting <= (slot_waiting != 8'h00);
        end
    end

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_wait
            wire [11:0] wait_next;

            assign wait_next = (snoop_accepted & (answer == slot))        ? snoop_wait :
                               (command_done & (slot_wait[slot] != 12'd0)) ? slot_wait[slot] - 12'd1 :
                                                                            slot_wait[slot];

            always @(posedge clk) begin
                if (rst) begin
                    slot_wait[slot]    <= 12'd0;
                    slot_waiting[slot] <= 1'b0;
                end else begin
                    slot_wait[slot]    <= wait_next;
                    slot_waiting[slot] <= (wait_next != 12'd0);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Pending forward override
    // ------------------------------------------------------------------
    // A later snoop to a line with a forward still in the list takes that
    // forward's next state and way, because the array is not yet updated.
    // Only the newest forward of a line is live, so at most one matches.
    // The list is compared a cycle early against the P2 record, and the
    // slot pushed and the slot retired at the next edge are corrected for.
    wire [7:0] early_match;
    wire       bypass;
    wire       hit;
    reg  [7:0] match;
    reg  [1:0] override_state;
    reg  [2:0] override_way;

    // A forward stops overriding once a request or fill write to its set
    // and way is accepted at or after its snoop's P3 edge. That write is
    // newer, and the queue view or the array carries it to every snoop
    // behind. The accepted write arrives a cycle late, which lines it up
    // with the snoop in P3 and with the list compare of the snoop in P2.
    wire [7:0] accepted_ways;
    wire [7:0] newer_now;
    wire [7:0] way_select;

    assign accepted_ways = accepted_valid ? (8'd1 << accepted_way) : 8'd0;
    assign newer_now     = (accepted_set == p3_set) ? accepted_ways : 8'd0;

    wire [7:0] slot_overwritten;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_match
            assign slot_overwritten[slot] = accepted_ways[slot_way[slot]] & (accepted_set == slot_set[slot]);
            assign early_match[slot] = slot_valid[slot] & ~slot_superseded[slot] & ~slot_overwritten[slot] &
                                       ~retire_slots[slot] & (slot_set[slot] == p2_set) & (slot_tag[slot] == p2_tag);
            assign list_valid[slot]      = slot_valid[slot];
            assign list_set[8*slot +: 8] = slot_set[slot];
        end
    endgenerate

    assign bypass = hit & ((newer_now & way_select) == 8'h00) & (p3_set == p2_set) & (p3_tag == p2_tag);

    always @(posedge clk) begin
        match <= bypass ? (8'd1 << tail) : early_match;
    end

    integer slot_index;

    always @(*) begin
        override_state = STATE_I;
        override_way   = 3'd0;
        for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1) begin
            override_state = override_state | ({2{match[slot_index]}} & slot_next[slot_index]);
            override_way   = override_way   | ({3{match[slot_index]}} & slot_way[slot_index]);
        end
    end

    // ------------------------------------------------------------------
    // Array result
    // ------------------------------------------------------------------
    reg [2:0] hit_way;
    reg [1:0] hit_state;
    reg [2:0] error_way;

    integer way_index;

    always @(*) begin
        hit_way   = 3'd0;
        hit_state = p3_state[1:0];
        error_way = 3'd0;
        for (way_index = 7; way_index >= 0; way_index = way_index - 1) begin
            if (p3_hit[way_index]) begin
                hit_way   = way_index[2:0];
                hit_state = p3_state[2*way_index +: 2];
            end
            if (p3_double[way_index])
                error_way = way_index[2:0];
        end
    end

    // an uncorrectable way stands for a line in M when nothing else hits
    wire       override;
    wire       true_hit;
    wire       error_hit;
    reg  [1:0] state;
    reg  [2:0] way;

    assign override  = (match != 8'h00);
    assign true_hit  = (p3_hit != 8'h00);
    assign error_hit = ~override & ~true_hit & (p3_double != 8'h00);

    assign way_select = 8'd1 << way;

    always @(*) begin
        if (override) begin
            state = override_state;
            way   = override_way;
        end else if (true_hit) begin
            state = hit_state;
            way   = hit_way;
        end else if (error_hit) begin
            state = STATE_M;
            way   = error_way;
        end else begin
            state = STATE_I;
            way   = 3'd0;
        end
    end

    // ------------------------------------------------------------------
    // Next state and response code
    // ------------------------------------------------------------------
    wire       read_shared;
    wire       read_unique;
    wire       clean_shared;
    wire       clean_invalid;
    wire       make_invalid;
    reg  [1:0] next_state;
    wire [4:0] code;

    assign read_shared   = (p3_type == 4'b0001) | (p3_type == 4'b0010) | (p3_type == 4'b0011);
    assign read_unique   = (p3_type == 4'b0111);
    assign clean_shared  = (p3_type == 4'b1000);
    assign clean_invalid = (p3_type == 4'b1001);
    assign make_invalid  = (p3_type == 4'b1101);

    // codes outside the defined set are forwarded as ReadOnce
    wire       defined_type;
    wire [3:0] forward_type;

    assign defined_type = (p3_type == 4'b0000) | read_shared | read_unique | clean_shared | clean_invalid | make_invalid;
    assign forward_type = defined_type ? p3_type : 4'b0000;

    always @(*) begin
        if (read_shared)
            next_state = STATE_S;
        else if (read_unique | clean_invalid | make_invalid)
            next_state = STATE_I;
        else if (clean_shared)
            next_state = (state == STATE_S) ? STATE_S : STATE_E;
        else
            next_state = state;
    end

    assign hit = p3_snoop & (state != STATE_I);

    // {WasUnique, IsShared, PassDirty, Error, DataTransfer}
    assign code[4] = state[1];
    assign code[3] = (next_state != STATE_I);
    assign code[2] = (state == STATE_M) & (read_shared | read_unique | clean_invalid | clean_shared);
    assign code[1] = error_hit;
    assign code[0] = ~(clean_shared | clean_invalid | make_invalid) | code[2];

    always @(posedge clk) begin
        if (rst)
            resp_valid <= 1'b0;
        else
            resp_valid <= p3_snoop;
    end

    always @(posedge clk) begin
        resp_port <= p3_port;
        resp_code <= hit ? code : 5'b00000;
    end

    assign credit_miss   = p3_snoop & ~hit;
    assign credit_retire = forward_retire;

    // ------------------------------------------------------------------
    // List push, retire and send
    // ------------------------------------------------------------------
    wire load_send;

    assign retire_slots = forward_retire ? (8'd1 << head) : 8'd0;
    assign load_send    = (~slc_snp_valid | slc_snp_ready) & slot_valid[send] & ~slot_sent[send];

    always @(posedge clk) begin
        if (rst)
            pushed <= 1'b0;
        else
            pushed <= hit;
    end

    always @(posedge clk) begin
        pushed_slot <= tail;
    end

    always @(posedge clk) begin
        if (rst) begin
            head <= 3'd0;
            tail <= 3'd0;
            send <= 3'd0;
        end else begin
            head <= head + {2'b00, forward_retire};
            tail <= tail + {2'b00, hit};
            send <= send + {2'b00, load_send};
        end
    end

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            always @(posedge clk) begin
                if (rst) begin
                    slot_valid[slot] <= 1'b0;
                end else if (hit & (tail == slot)) begin
                    slot_valid[slot] <= 1'b1;
                end else if (retire_slots[slot]) begin
                    slot_valid[slot] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (p3_snoop & (tail == slot)) begin
                    slot_sent[slot]       <= 1'b0;
                    slot_superseded[slot] <= ((newer_now & way_select) != 8'h00);
                end else begin
                    if (load_send & (send == slot))
                        slot_sent[slot] <= 1'b1;
                    if ((hit & match[slot]) | slot_overwritten[slot])
                        slot_superseded[slot] <= 1'b1;
                end
            end

            // the tail slot is always free, so every snoop may load it
            always @(posedge clk) begin
                if (p3_snoop & (tail == slot)) begin
                    slot_set[slot]  <= p3_set;
                    slot_way[slot]  <= way;
                    slot_tag[slot]  <= p3_tag;
                    slot_type[slot] <= forward_type;
                    slot_next[slot] <= next_state;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            slc_snp_valid <= 1'b0;
        else if (load_send)
            slc_snp_valid <= 1'b1;
        else if (slc_snp_ready)
            slc_snp_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (load_send) begin
            slc_snp_set  <= slot_set[send];
            slc_snp_way  <= slot_way[send];
            slc_snp_tag  <= slot_tag[send];
            slc_snp_type <= slot_type[send];
        end
    end

endmodule
