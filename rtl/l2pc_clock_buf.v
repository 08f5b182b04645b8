// ---------------------------------------------------------------------------
// l2pc_clock_buf.v : clock buffer at each end of a partition's clock lanes
// ---------------------------------------------------------------------------
module l2pc_clock_buf (
    input  wire clk_in,
    output wire clk_out
);

    BUFx12f_ASAP7_75t_L u_buf (
        .A (clk_in),
        .Y (clk_out)
    );

endmodule
