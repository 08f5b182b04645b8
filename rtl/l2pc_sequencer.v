// ---------------------------------------------------------------------------
// l2pc_sequencer.v : bucket move, gate handshake and BIST sequencing
// ---------------------------------------------------------------------------
module l2pc_sequencer (
    input  wire         clk,
    input  wire         reset,

    input  wire         start_move,
    input  wire         start_bist,
    input  wire [2:0]   bist_partition,
    output reg          refused,
    output reg          move_done,
    output reg          bist_done,
    output wire         move_busy,
    output wire         bist_busy,
    output reg  [7:0]   bist_result,
    output reg  [2:0]   bist_result_partition,

    input  wire [63:0]  move_mask,
    input  wire [7:0]   owner_cur,
    input  wire [7:0]   gain,
    input  wire [7:0]   lose,
    output wire         move_hold,
    output wire [7:0]   snoop_hold,
    output wire         rebind,
    input  wire         tracker_in_move,

    output reg  [7:0]   gate_req,
    input  wire [7:0]   gate_ack,
    input  wire [7:0]   part_ready,
    input  wire [7:0]   part_walk_busy,
    input  wire [7:0]   part_snoop_idle,
    input  wire [7:0]   part_bist_busy,
    input  wire [63:0]  part_bist_fail_flat,

    input  wire         inject_request,
    input  wire [2:0]   inject_partition,
    input  wire [15:0]  inject_data,
    output wire         inject_sent,

    output reg  [7:0]   ctl_valid,
    output reg  [3:0]   ctl_cmd,
    output reg  [15:0]  ctl_data
);

    // Control commands
    localparam CMD_MASK0  = 4'd1;
    localparam CMD_WALK   = 4'd5;
    localparam CMD_CLEAR  = 4'd6;
    localparam CMD_BIST   = 4'd7;
    localparam CMD_INJECT = 4'd8;

    // States
    localparam IDLE        = 4'd0;
    localparam UP_DROP     = 4'd1;
    localparam UP_CLEAR    = 4'd2;
    localparam UP_ACK      = 4'd3;
    localparam UP_READY    = 4'd4;
    localparam HOLD        = 4'd5;
    localparam MASK        = 4'd6;
    localparam WALK_WAIT   = 4'd7;
    localparam REBIND      = 4'd8;
    localparam GATE_SETTLE = 4'd9;
    localparam GATE_WAIT   = 4'd10;
    localparam DONE        = 4'd11;
    localparam BIST_SEND   = 4'd12;
    localparam BIST_WAIT   = 4'd13;
    localparam SNOOP_WAIT  = 4'd14;

    reg [3:0] state;
    reg [7:0] up_set;
    reg [7:0] walk_set;
    reg [7:0] gate_set;
    reg [2:0] step;
    reg [2:0] bist_target;

    // A level reported by a partition lags a command by a round trip of the
    // link, about eight cycles. Every wait on such a level therefore starts
    // with sixteen cycles of settling.
    reg [4:0] settle;
    wire      settled = settle[4];

    wire idle       = state == IDLE;
    wire bist_owned = owner_cur[bist_partition];

    always @(posedge clk) begin
        if (reset) begin
            state                 <= IDLE;
            gate_req              <= 8'd0;
            refused               <= 1'b0;
            move_done             <= 1'b0;
            bist_done             <= 1'b0;
            settle                <= 5'd0;
            step                  <= 3'd0;
            up_set                <= 8'd0;
            walk_set              <= 8'd0;
            gate_set              <= 8'd0;
            bist_target           <= 3'd0;
            bist_result           <= 8'd0;
            bist_result_partition <= 3'd0;
        end else begin
            refused   <= 1'b0;
            move_done <= 1'b0;
            bist_done <= 1'b0;
            if (!settled)
                settle <= settle + 5'd1;
            case (state)
                IDLE: begin
                    if (start_move && start_bist) begin
                        refused <= 1'b1;
                    end else if (start_move) begin
                        up_set   <= gain & gate_req;
                        walk_set <= lose;
                        state    <= |(gain & gate_req) ? UP_DROP : HOLD;
                    end else if (start_bist) begin
                        bist_target <= bist_partition;
                        state       <= bist_owned ? IDLE : BIST_SEND;
                        refused     <= bist_owned;
                    end
                end

                UP_DROP: begin
                    gate_req <= gate_req & ~up_set;
                    state    <= UP_CLEAR;
                end

                UP_CLEAR: begin
                    state <= UP_ACK;
                end

                UP_ACK: begin
                    settle <= 5'd0;
                    if ((gate_ack & up_set) == 8'd0)
                        state <= UP_READY;
                end

                UP_READY: begin
                    if (settled && (part_ready & up_set) == up_set)
                        state <= HOLD;
                end

                HOLD: begin
                    step <= 3'd0;
                    if (!tracker_in_move)
                        state <= MASK;
                end

                MASK: begin
                    step   <= step + 3'd1;
                    settle <= 5'd0;
                    if (step == 3'd4)
                        state <= WALK_WAIT;
                end

                WALK_WAIT: begin
                    if (settled && (part_walk_busy & walk_set) == 8'd0)
                        state <= SNOOP_WAIT;
                end

                // Snoops to the losing partitions wait at their ports from
                // here until the rebind. The rebind waits for every snoop
                // already sent to them, since a store released by the
                // rebind must not reach the new owner ahead of it.
                SNOOP_WAIT: begin
                    if ((part_snoop_idle & walk_set) == walk_set)
                        state <= REBIND;
                end

                REBIND: begin
                    settle <= 5'd0;
                    state  <= GATE_SETTLE;
                end

                GATE_SETTLE: begin
                    if (settled) begin
                        gate_set <= ~owner_cur;
                        state    <= GATE_WAIT;
                    end
                end

                // A slice is gated only once every snoop forward to it has
                // retired and its partition has no command open, so nothing
                // still in flight can reach the powered-down slice.
                GATE_WAIT: begin
                    gate_req <= gate_req | (gate_set & part_snoop_idle & ~part_walk_busy);
                    if ((gate_ack & gate_set) == gate_set)
                        state <= DONE;
                end

                DONE: begin
                    move_done <= 1'b1;
                    state     <= IDLE;
                end

                BIST_SEND: begin
                    settle <= 5'd0;
                    state  <= BIST_WAIT;
                end

                BIST_WAIT: begin
                    if (settled && !part_bist_busy[bist_target]) begin
                        bist_result           <= part_bist_fail_flat[8*bist_target +: 8];
                        bist_result_partition <= bist_target;
                        bist_done             <= 1'b1;
                        state                 <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
            if (!idle && (start_move || start_bist))
                refused <= 1'b1;
        end
    end

    assign move_busy  = !idle && state != BIST_SEND && state != BIST_WAIT;
    assign bist_busy  = state == BIST_SEND || state == BIST_WAIT;
    assign move_hold  = state == HOLD || state == MASK || state == WALK_WAIT || state == SNOOP_WAIT || state == REBIND;
    assign snoop_hold = (state == SNOOP_WAIT || state == REBIND) ? walk_set : 8'd0;
    assign rebind     = state == REBIND;

    // Control channel, sequencer first, then error injection. CLEAR leaves
    // in the first link word that carries the lowered gate request. The
    // partition then cannot report ready on the strength of its clear from
    // before the gating.
    reg sequencer_command;

    always @(*) begin
        sequencer_command = 1'b1;
        ctl_valid         = 8'd0;
        ctl_cmd           = 4'd0;
        ctl_data          = 16'd0;
        case (state)
            UP_CLEAR: begin
                ctl_valid = up_set;
                ctl_cmd   = CMD_CLEAR;
            end
            MASK: begin
                ctl_valid = walk_set;
                ctl_cmd   = step == 3'd4 ? CMD_WALK : CMD_MASK0 + {1'b0, step};
                ctl_data  = move_mask[16*step[1:0] +: 16];
            end
            BIST_SEND: begin
                ctl_valid[bist_target] = 1'b1;
                ctl_cmd                = CMD_BIST;
            end
            default: begin
                sequencer_command = 1'b0;
            end
        endcase
        if (!sequencer_command && inject_request) begin
            ctl_valid[inject_partition] = 1'b1;
            ctl_cmd                     = CMD_INJECT;
            ctl_data                    = inject_data;
        end
    end

    assign inject_sent = !sequencer_command && inject_request;

endmodule
