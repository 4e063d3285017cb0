// Bad case for the scan shift check: chain 2 crosses into clk_ring, chain 3's lockup
// latch is clocked from clk_ring, chain 4 ends on a synchronizer's first stage, and every
// chain passes the blocks out of ring order

module scan_bad_block (clk_core, clk_ring, rst_core_n, rst_ring_n, scan_en, test_mode, scan_in, scan_out);
 input clk_core;
 input clk_ring;
 input rst_core_n;
 input rst_ring_n;
 input scan_en;
 input test_mode;
 input [4:0] scan_in;
 output [4:0] scan_out;

 SDFHx1_ASAP7_75t_R \u_chain0.bit$_DFF_P_  (.CLK(clk_core),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_chain1.bit$_DFF_P_  (.CLK(clk_core),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R \u_chain2.bit$_DFF_P_  (.CLK(clk_core),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R \u_chain3.bit$_DFF_P_  (.CLK(clk_core),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R \u_chain4.bit$_DFF_P_  (.CLK(clk_ring),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(scan_out[4]));
endmodule

module scan_bad_top (clk_core, clk_ring, rst_core_n, rst_ring_n, scan_en, test_mode, scan_in, scan_out);
 input clk_core;
 input clk_ring;
 input rst_core_n;
 input rst_ring_n;
 input scan_en;
 input test_mode;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire ring_clock;
 wire [4:0] top_out;
 wire [4:0] block_out;
 wire [4:0] part_out;
 wire chain0_q0;
 wire chain1_q0;
 wire chain2_q0;
 wire chain3_q0;
 wire chain4_q0;
 wire chain3_hop;

 BUFx2_ASAP7_75t_R clock_buffer_ring (.A(clk_ring),
    .Y(ring_clock));
 SDFHx1_ASAP7_75t_R \u_chain0.bit[0]$_DFF_P_  (.CLK(clk_core),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_q0));
 SDFHx1_ASAP7_75t_R \u_chain0.bit[1]$_DFF_P_  (.CLK(clk_core),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain0_q0),
    .QN(top_out[0]));
 SDFHx1_ASAP7_75t_R \u_chain1.bit[0]$_DFF_P_  (.CLK(clk_core),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_q0));
 SDFHx1_ASAP7_75t_R \u_chain1.bit[1]$_DFF_P_  (.CLK(clk_core),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain1_q0),
    .QN(top_out[1]));
 SDFHx1_ASAP7_75t_R \u_chain2.bit[0]$_DFF_P_  (.CLK(clk_core),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(chain2_q0));
 SDFHx1_ASAP7_75t_R \u_chain2.bit[1]$_DFF_P_  (.CLK(ring_clock),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain2_q0),
    .QN(top_out[2]));
 SDFHx1_ASAP7_75t_R \u_chain3.bit[0]$_DFF_P_  (.CLK(clk_core),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(chain3_q0));
 SDFHx1_ASAP7_75t_R \u_chain3.bit[1]$_DFF_P_  (.CLK(clk_core),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain3_q0),
    .QN(top_out[3]));
 DLLx1_ASAP7_75t_R scan_lockup_chain3_c3 (.CLK(ring_clock),
    .D(top_out[3]),
    .Q(chain3_hop));
 SDFHx1_ASAP7_75t_R \u_ring_sync.stable$_DFF_P_  (.CLK(ring_clock),
    .D(1'b0),
    .SE(scan_en),
    .SI(part_out[4]),
    .QN(chain4_q0));
 SDFHx1_ASAP7_75t_R \u_ring_sync.meta$_DFF_P_  (.CLK(ring_clock),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain4_q0),
    .QN(scan_out[4]));
 scan_bad_block u_part1 (.clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[4], chain3_hop, top_out[2:0]}),
    .scan_out(block_out));
 scan_bad_block u_part0 (.clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(block_out),
    .scan_out({part_out[4], scan_out[3:0]}));
endmodule
