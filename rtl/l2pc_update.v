// ---------------------------------------------------------------------------
// l2pc_update.v : tag update FIFOs from the slice, ticket retire
// ---------------------------------------------------------------------------
module l2pc_update (
    input  wire        clk,
    input  wire        rst,

    // slice tag updates
    input  wire        slc_upd_valid,
    output reg         slc_upd_ready,
    input  wire [7:0]  slc_upd_set,
    input  wire [2:0]  slc_upd_way,
    input  wire [24:0] slc_upd_tag,
    input  wire [1:0]  slc_upd_state,
    input  wire        slc_upd_write,
    input  wire [1:0]  slc_upd_kind,
    input  wire [4:0]  slc_upd_ticket,

    // write request to the arbiter
    output wire        update_request,
    output wire        update_urgent,
    output wire [7:0]  update_set,
    output wire [2:0]  update_way,
    output wire [33:0] update_word,
    input  wire        update_grant,

    // answers
    output wire        retire_valid,
    output wire [4:0]  retire_ticket,
    output wire        command_answer,
    output wire        older_written,

    // forward list release
    input  wire        command_sent,
    input  wire        forward_waiting,
    output wire        forward_done,
    output wire        snoop_accepted,
    output wire [11:0] snoop_wait,
    output reg         command_done,

    // queued writes to the set of a read in P2
    input  wire [7:0]   pending_set,
    output wire [7:0]   pending_ways,
    output wire [271:0] pending_words,

    // accepted array writes, one cycle late
    output reg         accepted_valid,
    output reg  [7:0]  accepted_set,
    output reg  [2:0]  accepted_way
);

    localparam [2:0] DEPTH    = 3'd4;
    localparam [1:0] KIND_REQ = 2'd0;
    localparam [1:0] KIND_SNP = 2'd2;
    localparam [1:0] KIND_CMD = 2'd3;

    wire push;
    wire push_main;
    wire push_command;

    assign push         = slc_upd_valid & slc_upd_ready;
    assign push_main    = push & (slc_upd_kind != KIND_CMD);
    assign push_command = push & (slc_upd_kind == KIND_CMD);

    // check bits are made on the way in, to keep them off the macro input
    wire [6:0]  check;
    wire [33:0] word;

    l2pc_ecc_encode u_encode (
        .data  ({slc_upd_state, slc_upd_tag}),
        .check (check)
    );

    assign word = {check, slc_upd_state, slc_upd_tag};

    // ------------------------------------------------------------------
    // Command FIFO
    // ------------------------------------------------------------------
    reg [7:0]  command_set   [0:DEPTH-1];
    reg [2:0]  command_way   [0:DEPTH-1];
    reg [33:0] command_word  [0:DEPTH-1];
    reg        command_write [0:DEPTH-1];

    reg  [1:0] command_head;
    reg  [1:0] command_tail;
    reg  [2:0] command_count;
    reg        command_valid;
    reg        command_head_write;
    wire [1:0] command_head_next;
    wire [2:0] command_count_next;
    wire       command_bypass;
    wire       command_request;
    wire       command_grant;
    wire       command_pop;

    assign command_request    = command_valid & command_head_write;
    assign command_pop        = command_valid & (~command_head_write | command_grant);
    assign command_count_next = command_count + {2'b00, push_command} - {2'b00, command_pop};
    assign command_head_next  = command_head + {1'b0, command_pop};
    assign command_bypass     = push_command & (command_tail == command_head_next);

    always @(posedge clk) begin
        if (rst) begin
            command_head  <= 2'd0;
            command_tail  <= 2'd0;
            command_count <= 3'd0;
            command_valid <= 1'b0;
        end else begin
            command_head  <= command_head_next;
            command_tail  <= command_tail + {1'b0, push_command};
            command_count <= command_count_next;
            command_valid <= (command_count_next != 3'd0);
        end
    end

    always @(posedge clk) begin
        command_head_write <= command_bypass ? slc_upd_write : command_write[command_head_next];
    end

    always @(posedge clk) begin
        if (push_command) begin
            command_set[command_tail]   <= slc_upd_set;
            command_way[command_tail]   <= slc_upd_way;
            command_word[command_tail]  <= word;
            command_write[command_tail] <= slc_upd_write;
        end
    end

    // ------------------------------------------------------------------
    // Main FIFO
    // ------------------------------------------------------------------
    reg [7:0]  entry_set    [0:DEPTH-1];
    reg [2:0]  entry_way    [0:DEPTH-1];
    reg [33:0] entry_word   [0:DEPTH-1];
    reg        entry_write  [0:DEPTH-1];
    reg [1:0]  entry_kind   [0:DEPTH-1];
    reg [4:0]  entry_ticket [0:DEPTH-1];

    reg  [1:0] head;
    reg  [1:0] tail;
    reg  [2:0] count;
    reg        head_valid;
    reg        head_write;
    reg  [1:0] head_kind;
    reg        head_held;
    wire [1:0] head_next;
    wire [2:0] count_next;
    wire       bypass;
    wire       main_request;
    wire       main_grant;
    wire       pop;

    // an update that writes nothing leaves without an access
    assign main_request = head_valid & head_write & ~head_held;
    assign pop          = head_valid & ~head_held & (~head_write | main_grant);
    assign count_next   = count + {2'b00, push_main} - {2'b00, pop};
    assign head_next    = head + {1'b0, pop};
    assign bypass       = push_main & (tail == head_next);

    always @(posedge clk) begin
        if (rst) begin
            head          <= 2'd0;
            tail          <= 2'd0;
            count         <= 3'd0;
            head_valid    <= 1'b0;
            slc_upd_ready <= 1'b0;
        end else begin
            head          <= head_next;
            tail          <= tail + {1'b0, push_main};
            count         <= count_next;
            head_valid    <= (count_next != 3'd0);
            slc_upd_ready <= (count_next != DEPTH) & (command_count_next != DEPTH);
        end
    end

    // An update that writes a set and way with an older command answer
    // still queued waits until every older answer has been written, so the
    // two FIFOs never reorder writes to one entry.
    reg  [3*DEPTH-1:0] entry_hold;
    wire [3*DEPTH-1:0] hold_next;
    wire [DEPTH-1:0]   command_conflict;
    wire [2:0]         hold_start;

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_hold
            localparam [1:0] SLOT = slot;

            wire [1:0] offset;
            wire [2:0] hold;

            assign offset = SLOT - command_head;
            assign command_conflict[slot] = ({1'b0, offset} < command_count) & command_write[slot] &
                                            (command_set[slot] == slc_upd_set) & (command_way[slot] == slc_upd_way);

            // older answers left, counted down as they leave
            assign hold = entry_hold[3*slot +: 3];
            assign hold_next[3*slot +: 3] = (push_main & (tail == SLOT))    ? hold_start :
                                            (command_pop & (hold != 3'd0)) ? hold - 3'd1 :
                                                                             hold;
        end
    endgenerate

    assign hold_start = (slc_upd_write & (command_conflict != {DEPTH{1'b0}})) ? command_count_next : 3'd0;

    always @(posedge clk) begin
        entry_hold <= hold_next;
    end

    // head flags are kept in flops, since they steer the macro arbiter
    always @(posedge clk) begin
        head_write <= bypass ? slc_upd_write : entry_write[head_next];
        head_kind  <= bypass ? slc_upd_kind  : entry_kind[head_next];
        head_held  <= (hold_next[3*head_next +: 3] != 3'd0);
    end

    always @(posedge clk) begin
        if (push_main) begin
            entry_set[tail]    <= slc_upd_set;
            entry_way[tail]    <= slc_upd_way;
            entry_word[tail]   <= word;
            entry_write[tail]  <= slc_upd_write;
            entry_kind[tail]   <= slc_upd_kind;
            entry_ticket[tail] <= slc_upd_ticket;
        end
    end

    // ------------------------------------------------------------------
    // Write request
    // ------------------------------------------------------------------
    // The main FIFO goes first. Command answers pass the walker once two
    // are queued, or when a held main update or a listed forward waits for
    // them.
    assign update_request = main_request | command_request;
    assign update_urgent  = main_request |
                            (command_request & ((command_count >= 3'd2) | (head_valid & head_held) | forward_waiting));
    assign update_set     = main_request ? entry_set[head]  : command_set[command_head];
    assign update_way     = main_request ? entry_way[head]  : command_way[command_head];
    assign update_word    = main_request ? entry_word[head] : command_word[command_head];

    assign main_grant    = update_grant & main_request;
    assign command_grant = update_grant & ~main_request;

    // ------------------------------------------------------------------
    // Queued writes seen by a read
    // ------------------------------------------------------------------
    // Every accepted write not yet issued, youngest last, so the latest
    // write to a way wins. The head granted in this cycle still counts,
    // because it lands after the read it is compared with. The update
    // accepted at the end of this cycle is the youngest of all, since it is
    // accepted before the read's P3 edge.
    wire [DEPTH-1:0] live;
    wire             arriving;

    assign arriving = push_main & slc_upd_write & (slc_upd_set == pending_set);

    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_live
            localparam [1:0] SLOT = slot;

            wire [1:0] age;

            assign age        = SLOT - head;
            assign live[slot] = ({1'b0, age} < count) & entry_write[slot] & (entry_set[slot] == pending_set);
        end
    endgenerate

    genvar way;
    generate
        for (way = 0; way < 8; way = way + 1) begin : g_pending
            localparam [2:0] WAY = way;

            reg  [33:0] newest;
            reg         found;
            reg  [1:0]  position;

            integer age;

            always @(*) begin
                found  = 1'b0;
                newest = entry_word[head];
                for (age = 0; age < DEPTH; age = age + 1) begin
                    position = head + age[1:0];
                    if (live[position] & (entry_way[position] == WAY)) begin
                        found  = 1'b1;
                        newest = entry_word[position];
                    end
                end
                if (arriving & (slc_upd_way == WAY)) begin
                    found  = 1'b1;
                    newest = word;
                end
            end

            assign pending_ways[way]           = found;
            assign pending_words[34*way +: 34] = newest;
        end
    endgenerate

    // A request or fill answer that writes the array is newer than every
    // forward whose snoop read before it was accepted. A forward answer is
    // not, since it carries the state the forward list already predicts.
    always @(posedge clk) begin
        if (rst)
            accepted_valid <= 1'b0;
        else
            accepted_valid <= push_main & slc_upd_write & (slc_upd_kind != KIND_SNP);
    end

    always @(posedge clk) begin
        accepted_set <= slc_upd_set;
        accepted_way <= slc_upd_way;
    end

    // ------------------------------------------------------------------
    // Answers
    // ------------------------------------------------------------------
    assign retire_valid   = pop & (head_kind == KIND_REQ);
    assign retire_ticket  = entry_ticket[head];
    assign command_answer = command_pop;

    // main updates older than the last command answer
    reg [2:0] older_count;

    always @(posedge clk) begin
        if (rst)
            older_count <= 3'd0;
        else if (push_command)
            older_count <= count_next;
        else if (pop & (older_count != 3'd0))
            older_count <= older_count - 3'd1;
    end

    assign older_written = (older_count == 3'd0);

    // Forward and command releases, two cycles after the write is issued or
    // the update leaves without one, so that a snoop that read the set
    // before that write still finds the forward
    reg [1:0] forward_delay;

    always @(posedge clk) begin
        if (rst)
            forward_delay <= 2'b00;
        else
            forward_delay <= {forward_delay[0], pop & (head_kind == KIND_SNP)};
    end

    assign forward_done = forward_delay[1];

    always @(posedge clk) begin
        if (rst)
            command_done <= 1'b0;
        else
            command_done <= command_pop;
    end

    // Commands sent to the slice and not yet released. A SNP update that
    // writes nothing may follow a command that took its line from the
    // slice, and only commands sent before it can have done so, so its
    // forward waits for that many releases.
    reg  [11:0] command_open;
    wire [11:0] command_open_next;

    assign command_open_next = command_open + {11'd0, command_sent} - {11'd0, command_done};

    always @(posedge clk) begin
        if (rst)
            command_open <= 12'd0;
        else
            command_open <= command_open_next;
    end

    assign snoop_accepted = push_main & (slc_upd_kind == KIND_SNP);
    assign snoop_wait     = slc_upd_write ? 12'd0 : command_open_next;

endmodule
