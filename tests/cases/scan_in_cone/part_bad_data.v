// ---------------------------------------------------------------------------
// part_bad_data.v : a scan input also captured at a D pin
// ---------------------------------------------------------------------------
module l2pc_part (core_clk,
    scan_en,
    test_mode,
    slc_req_ready,
    slc_req_valid,
    scan_in,
    scan_out,
    thru_dn_in,
    thru_dn_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input slc_req_ready;
 output slc_req_valid;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [1:0] thru_dn_in;
 output [1:0] thru_dn_out;

 wire se_buffered;
 wire se_inverted;
 wire se_local;
 wire chain_si;
 wire gated_clk;
 wire \chain_q[0] ;
 wire \chain_q[1] ;
 wire lane_q;
 wire lane_0;
 wire capture_q;

 BUFx4_ASAP7_75t_L scan_en_buffer1 (.A(scan_en),
    .Y(se_buffered));
 INVx1_ASAP7_75t_L se_invert1 (.A(se_buffered),
    .Y(se_inverted));
 INVx2_ASAP7_75t_L se_invert2 (.A(se_inverted),
    .Y(se_local));
 BUFx2_ASAP7_75t_L hold1 (.A(scan_in[0]),
    .Y(chain_si));
 ICGx1_ASAP7_75t_L clock_gate (.CLK(core_clk),
    .ENA(slc_req_ready),
    .SE(test_mode),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \chain_reg[0]  (.CLK(core_clk),
    .D(slc_req_ready),
    .QN(\chain_q[0] ),
    .SE(se_local),
    .SI(chain_si));
 SDFHx1_ASAP7_75t_L \chain_reg[1]  (.CLK(core_clk),
    .D(\chain_q[0] ),
    .QN(\chain_q[1] ),
    .SE(se_local),
    .SI(\chain_q[0] ));
 SDFLx1_ASAP7_75t_L lane_reg (.CLK(gated_clk),
    .D(\chain_q[1] ),
    .QN(lane_q),
    .SE(se_buffered),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L capture_reg (.CLK(core_clk),
    .D(scan_in[1]),
    .QN(capture_q),
    .SE(se_local),
    .SI(lane_q));
 BUFx2_ASAP7_75t_L output1 (.A(\chain_q[1] ),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L output2 (.A(lane_q),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_L output3 (.A(lane_q),
    .Y(slc_req_valid));
 BUFx2_ASAP7_75t_L feed1 (.A(thru_dn_in[0]),
    .Y(lane_0));
 BUFx2_ASAP7_75t_L feed2 (.A(lane_0),
    .Y(thru_dn_out[0]));
 BUFx2_ASAP7_75t_L feed3 (.A(thru_dn_in[1]),
    .Y(thru_dn_out[1]));
endmodule
