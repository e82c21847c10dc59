// Test netlist for the shift exception proof: it must fail. The first flop's
// SE follows one inverter, so scan_en = 1 gives SE = 0; the second flop's SE
// follows an AND gate with test_mode.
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
 output [1:0] q;

 wire net1;
 wire net2;
 wire gated_se;

 BUFx2_ASAP7_75t_R input1 (.A(scan_en),
    .Y(net1));
 INVx1_ASAP7_75t_R inv1 (.A(net1),
    .Y(net2));
 SDFHx1_ASAP7_75t_R \u_receive_fifo/u_read_pointer_sync/stage_first[0]$_DFF_P_  (.CLK(clk),
    .D(d[0]),
    .QN(q[0]),
    .SE(net2),
    .SI(scan_in[0]));
 AND2x2_ASAP7_75t_R and1 (.A(net1),
    .B(test_mode),
    .Y(gated_se));
 SDFHx1_ASAP7_75t_R \u_receive_fifo/u_read_pointer_sync/stage_first[1]$_DFF_P_  (.CLK(clk),
    .D(d[1]),
    .QN(q[1]),
    .SE(gated_se),
    .SI(scan_in[1]));
endmodule
