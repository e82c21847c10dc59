// Test netlist for the shift exception proof: it must pass. Scan enable
// reaches the read pointer synchronizer's first stage through a buffer and two
// inverters, and through a wire join, and the write pointer synchronizer's
// first stage through the buffer; the lock status synchronizer's flop, whose
// SE follows an AND gate, is outside the pattern. The partition instance is an
// undefined module, as in the final netlist.
module placer_dhr (clk,
    scan_en,
    test_mode,
    scan_in,
    d,
    q);
 input clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 input [1:0] d;
 output [3:0] q;

 wire net1;
 wire net2;
 wire net3;
 wire \se_join ;
 wire gated_se;

 BUFx2_ASAP7_75t_R input1 (.A(scan_en),
    .Y(net1));
 INVx1_ASAP7_75t_R inv1 (.A(net1),
    .Y(net2));
 INVx1_ASAP7_75t_R inv2 (.A(net2),
    .Y(net3));
 assign \se_join  = net3;
 SDFHx1_ASAP7_75t_R \u_receive_fifo/u_read_pointer_sync/stage_first[0]$_DFF_P_  (.CLK(clk),
    .D(d[0]),
    .QN(q[0]),
    .SE(\se_join ),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_receive_fifo/u_read_pointer_sync/stage_first[1]$_DFF_P_  (.CLK(clk),
    .D(d[1]),
    .QN(q[1]),
    .SE(net1),
    .SI(scan_in[1]));
 AND2x2_ASAP7_75t_R and1 (.A(scan_en),
    .B(test_mode),
    .Y(gated_se));
 SDFHx1_ASAP7_75t_R \u_receive_fifo/u_write_pointer_sync/stage_first[0]$_DFF_P_  (.CLK(clk),
    .D(d[1]),
    .QN(q[3]),
    .SE(net1),
    .SI(q[1]));
 SDFHx1_ASAP7_75t_R \u_locked_sync/stage_first$_DFF_P_  (.CLK(clk),
    .D(d[0]),
    .QN(q[2]),
    .SE(gated_se),
    .SI(q[0]));
 plane_engine u_plane0 (.clk(clk),
    .scan_en(net1));
endmodule
