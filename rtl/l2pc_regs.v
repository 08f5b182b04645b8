// ---------------------------------------------------------------------------
// l2pc_regs.v : core-domain control registers and interrupt sources
// ---------------------------------------------------------------------------
module l2pc_regs (
    input  wire         clk,
    input  wire         reset,
    input  wire         crossing_reset,

    input  wire         request_toggle,
    output reg          acknowledge_toggle,
    input  wire [11:0]  access_address,
    input  wire         access_write,
    input  wire [31:0]  access_write_data,
    output reg  [31:0]  access_read_data,

    input  wire         move_busy,
    input  wire         bist_busy,
    input  wire         move_done,
    input  wire         bist_done,
    input  wire         sequencer_refused,
    input  wire [7:0]   bist_result,
    input  wire [2:0]   bist_result_partition,
    output reg          start_move,
    output reg          start_bist,
    output reg  [2:0]   bist_partition,

    input  wire [191:0] cur_flat,
    input  wire [191:0] next_flat,
    output reg          bind_write,
    output reg  [5:0]   bind_bucket,
    output reg  [2:0]   bind_next,

    input  wire [7:0]   gate_req,
    input  wire [7:0]   gate_ack,
    input  wire [7:0]   part_ready,
    input  wire [7:0]   ecc_corrected,
    input  wire [7:0]   ecc_uncorrectable,

    output wire         inject_request,
    output wire [2:0]   inject_partition,
    output wire [15:0]  inject_data,
    input  wire         inject_sent,

    output reg          irq
);

    localparam ADDR_ID          = 10'h000;
    localparam ADDR_STATUS      = 10'h001;
    localparam ADDR_COMMAND     = 10'h002;
    localparam ADDR_IRQ_STATUS  = 10'h003;
    localparam ADDR_IRQ_ENABLE  = 10'h004;
    localparam ADDR_BIST_RESULT = 10'h005;
    localparam ADDR_ECC_INJECT  = 10'h006;
    localparam ADDR_ECC_COUNT   = 10'h007;

    // Crossing, core side
    wire request_sync;

    l2pc_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (clk),
        .reset (crossing_reset),
        .d     (request_toggle),
        .q     (request_sync)
    );

    wire       access = request_sync != acknowledge_toggle && !crossing_reset;
    wire [9:0] word   = access_address[11:2];
    wire       write  = access && access_write;

    always @(posedge clk) begin
        if (crossing_reset)
            acknowledge_toggle <= 1'b0;
        else if (access)
            acknowledge_toggle <= request_sync;
    end

    // Decode
    wire bind_select    = word[9:6] == 4'h1;
    wire command_write  = write && word == ADDR_COMMAND;
    wire irq_write      = write && word == ADDR_IRQ_STATUS;
    wire enable_write   = write && word == ADDR_IRQ_ENABLE;
    wire inject_write   = write && word == ADDR_ECC_INJECT;
    wire bind_access    = write && bind_select;
    wire bind_refused   = bind_access && move_busy;

    // Commands and bindings
    always @(posedge clk) begin
        if (reset) begin
            start_move <= 1'b0;
            start_bist <= 1'b0;
            bind_write <= 1'b0;
        end else begin
            start_move <= command_write && access_write_data[0];
            start_bist <= command_write && access_write_data[1];
            bind_write <= bind_access && !move_busy;
        end
    end

    always @(posedge clk) begin
        if (command_write)
            bist_partition <= access_write_data[6:4];
        if (bind_access) begin
            bind_bucket <= word[5:0];
            bind_next   <= access_write_data[2:0];
        end
    end

    // Error injection
    reg        inject_arm;
    reg [2:0]  inject_target;
    reg [5:0]  inject_bit_a;
    reg [5:0]  inject_bit_b;
    reg        inject_two;

    always @(posedge clk) begin
        if (reset) begin
            inject_arm    <= 1'b0;
            inject_target <= 3'd0;
            inject_bit_a  <= 6'd0;
            inject_bit_b  <= 6'd0;
            inject_two    <= 1'b0;
        end else if (inject_write) begin
            inject_arm    <= access_write_data[0];
            inject_target <= access_write_data[3:1];
            inject_bit_a  <= access_write_data[9:4];
            inject_bit_b  <= access_write_data[15:10];
            inject_two    <= access_write_data[16];
        end else if (inject_sent) begin
            inject_arm <= 1'b0;
        end
    end

    assign inject_request   = inject_arm;
    assign inject_partition = inject_target;
    assign inject_data      = {3'd0, inject_two, inject_bit_b, inject_bit_a};

    // ECC event counters
    reg  [7:0]  corrected_seen;
    reg  [7:0]  uncorrectable_seen;
    reg  [15:0] corrected_count;
    reg  [15:0] uncorrectable_count;
    reg  [3:0]  corrected_sum;
    reg  [3:0]  uncorrectable_sum;
    reg  [16:0] corrected_total;
    reg  [16:0] uncorrectable_total;

    integer n;

    always @(*) begin
        corrected_sum     = 4'd0;
        uncorrectable_sum = 4'd0;
        for (n = 0; n < 8; n = n + 1) begin
            corrected_sum     = corrected_sum + {3'd0, corrected_seen[n]};
            uncorrectable_sum = uncorrectable_sum + {3'd0, uncorrectable_seen[n]};
        end
        corrected_total     = {1'b0, corrected_count} + {13'd0, corrected_sum};
        uncorrectable_total = {1'b0, uncorrectable_count} + {13'd0, uncorrectable_sum};
    end

    always @(posedge clk) begin
        if (reset) begin
            corrected_seen      <= 8'd0;
            uncorrectable_seen  <= 8'd0;
            corrected_count     <= 16'd0;
            uncorrectable_count <= 16'd0;
        end else begin
            corrected_seen      <= ecc_corrected;
            uncorrectable_seen  <= ecc_uncorrectable;
            corrected_count     <= corrected_total[16] ? 16'hFFFF : corrected_total[15:0];
            uncorrectable_count <= uncorrectable_total[16] ? 16'hFFFF : uncorrectable_total[15:0];
        end
    end

    // Interrupts
    reg  [4:0] irq_status;
    reg  [4:0] irq_enable;
    wire [4:0] irq_event = {sequencer_refused || bind_refused,
                            |uncorrectable_seen,
                            |corrected_seen,
                            bist_done,
                            move_done};

    always @(posedge clk) begin
        if (reset) begin
            irq_status <= 5'd0;
            irq_enable <= 5'd0;
            irq        <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~(irq_write ? access_write_data[4:0] : 5'd0)) | irq_event;
            if (enable_write)
                irq_enable <= access_write_data[4:0];
            irq <= |(irq_status & irq_enable);
        end
    end

    // Read data
    reg [31:0] read_value;
    wire [5:0] bucket = word[5:0];

    always @(*) begin
        read_value = 32'd0;
        if (bind_select) begin
            read_value[2:0] = next_flat[3*bucket +: 3];
            read_value[6:4] = cur_flat[3*bucket +: 3];
        end else begin
            case (word)
                ADDR_ID:          read_value = 32'h4C325043;
                ADDR_STATUS:      read_value = {part_ready, gate_ack, gate_req, 6'd0, bist_busy, move_busy};
                ADDR_IRQ_STATUS:  read_value = {27'd0, irq_status};
                ADDR_IRQ_ENABLE:  read_value = {27'd0, irq_enable};
                ADDR_BIST_RESULT: read_value = {21'd0, bist_result_partition, bist_result};
                ADDR_ECC_INJECT:  read_value = {15'd0, inject_two, inject_bit_b, inject_bit_a, inject_target, inject_arm};
                ADDR_ECC_COUNT:   read_value = {uncorrectable_count, corrected_count};
                default:          read_value = 32'd0;
            endcase
        end
    end

    always @(posedge clk) begin
        if (access && !access_write)
            access_read_data <= read_value;
    end

endmodule
