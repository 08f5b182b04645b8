// ---------------------------------------------------------------------------
// top_good.v : scan inputs into two partitions and one top flop
// ---------------------------------------------------------------------------
module l2pc_top (core_clk,
    scan_en,
    test_mode,
    slc0_req_ready,
    slc0_req_valid,
    slc1_req_ready,
    slc1_req_valid,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input slc0_req_ready;
 output slc0_req_valid;
 input slc1_req_ready;
 output slc1_req_valid;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire se_top;
 wire scan_in_0_buffered;
 wire scan_in_2_inverted;
 wire \lane[0] ;
 wire \lane[1] ;
 wire \tie[0] ;
 wire \tie[1] ;
 wire top_si;
 wire top_q;

 BUFx4_ASAP7_75t_L scan_en_buffer1 (.A(scan_en),
    .Y(se_top));
 BUFx2_ASAP7_75t_L input1 (.A(scan_in[0]),
    .Y(scan_in_0_buffered));
 INVx1_ASAP7_75t_L input2 (.A(scan_in[2]),
    .Y(scan_in_2_inverted));
 BUFx2_ASAP7_75t_L hold1 (.A(scan_in[4]),
    .Y(top_si));
 TIELOx1_ASAP7_75t_L tie0 (.L(\tie[0] ));
 TIELOx1_ASAP7_75t_L tie1 (.L(\tie[1] ));
 SDFHx1_ASAP7_75t_L top_reg (.CLK(core_clk),
    .D(slc0_req_ready),
    .QN(top_q),
    .SE(se_top),
    .SI(top_si));
 BUFx2_ASAP7_75t_L output1 (.A(top_q),
    .Y(scan_out[4]));
 l2pc_part u_part0 (.core_clk(core_clk),
    .scan_en(\lane[1] ),
    .test_mode(test_mode),
    .slc_req_ready(slc0_req_ready),
    .slc_req_valid(slc0_req_valid),
    .scan_in({scan_in[1],
    \lane[0] }),
    .scan_out(scan_out[1:0]),
    .thru_dn_in({\tie[1] ,
    \tie[0] }),
    .thru_dn_out());
 l2pc_part u_part1 (.core_clk(core_clk),
    .scan_en(se_top),
    .test_mode(test_mode),
    .slc_req_ready(slc1_req_ready),
    .slc_req_valid(slc1_req_valid),
    .scan_in({scan_in[3],
    scan_in_2_inverted}),
    .scan_out(scan_out[3:2]),
    .thru_dn_in({se_top,
    scan_in_0_buffered}),
    .thru_dn_out({\lane[1] ,
    \lane[0] }));
endmodule
