// ----------------------------------------------------------------------------
// netlist.v   Two short chains with a lockup latch and buffers
// ----------------------------------------------------------------------------

module scan_small (clk,
    ring_clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire gated_clk;
 wire ring_q0;
 wire ring_q1;
 wire lockup_q;
 wire core_a;
 wire hold1;
 wire hold2;
 wire core_c;
 wire core_d;
 wire core_e;
 wire core_f;
 wire sync_first;
 wire sync_out;

 BUFx2_ASAP7_75t_L input1 (.A(scan_in[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_L \ring.q[0]$_DFF_P_  (.CLK(ring_clk),
    .D(ring_q1),
    .QN(ring_q0),
    .SE(scan_en),
    .SI(net1));
 SDFHx1_ASAP7_75t_L \ring.q[1]$_DFF_P_  (.CLK(ring_clk),
    .D(ring_q0),
    .QN(ring_q1),
    .SE(scan_en),
    .SI(ring_q0));
 DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(ring_clk),
    .D(ring_q1),
    .Q(lockup_q));
 ICGx1_ASAP7_75t_L clock_gate (.CLK(clk),
    .ENA(ring_q1),
    .GCLK(gated_clk),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_L \core.a$_DFF_P_  (.CLK(gated_clk),
    .D(ring_q1),
    .QN(core_a),
    .SE(scan_en),
    .SI(lockup_q));
 INVx1_ASAP7_75t_L hold_1 (.A(core_a),
    .Y(hold1));
 INVx1_ASAP7_75t_L hold_2 (.A(hold1),
    .Y(hold2));
 SDFHx1_ASAP7_75t_L \core.b$_DFF_P_  (.CLK(clk),
    .D(core_a),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(hold2));
 SDFHx1_ASAP7_75t_L \core.c$_DFF_P_  (.CLK(clk),
    .D(sync_out),
    .QN(core_c),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \core.d$_DFF_P_  (.CLK(clk),
    .D(core_c),
    .QN(core_d),
    .SE(scan_en),
    .SI(core_c));
 SDFHx1_ASAP7_75t_L \core.e$_DFF_P_  (.CLK(clk),
    .D(core_d),
    .QN(core_e),
    .SE(scan_en),
    .SI(core_d));
 SDFHx1_ASAP7_75t_L \core.f$_DFF_P_  (.CLK(clk),
    .D(core_e),
    .QN(core_f),
    .SE(scan_en),
    .SI(core_e));
 BUFx2_ASAP7_75t_L output1 (.A(core_f),
    .Y(scan_out[1]));
 DFFHQNx1_ASAP7_75t_L \u_sync/first_stage$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(sync_first));
 DFFHQNx1_ASAP7_75t_L \u_sync/data_out$_DFF_P_  (.CLK(clk),
    .D(sync_first),
    .QN(sync_out));
endmodule
