// Scan test netlist: scan_out[0] also driven by a tie buffer
module mesite_dbe (clk,
    ring_clk,
    scan_en,
    test_mode,
    pix_in_valid,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input test_mode;
 input pix_in_valid;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire scan_enable;
 wire gated_clk;
 wire gate_enable;
 wire a_qn;
 wire b_qn;
 wire b_q;
 wire c_qn;
 wire scan_in_1;
 wire d_qn;
 wire e_qn;
 wire scan_out_tie;

 BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en),
    .Y(scan_enable));
 TIELOx1_ASAP7_75t_L gate_tie (.L(gate_enable));
 ICGx1_ASAP7_75t_R \u_core.u_gate.u_icg  (.CLK(clk),
    .ENA(gate_enable),
    .SE(scan_enable),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \u_core.a_reg$_DFF_P_  (.CLK(clk),
    .D(pix_in_valid),
    .SE(scan_enable),
    .SI(scan_in[0]),
    .QN(a_qn));
 SDFHx1_ASAP7_75t_R \u_core.b_reg$_DFF_P_  (.CLK(gated_clk),
    .D(a_qn),
    .SE(scan_enable),
    .SI(a_qn),
    .QN(b_qn));
 INVx1_ASAP7_75t_SL b_inverter (.A(b_qn),
    .Y(b_q));
 SDFHx2_ASAP7_75t_SL \u_core.c_reg[0]$_DFF_P_  (.CLK(clk),
    .D(b_q),
    .SE(scan_enable),
    .SI(b_q),
    .QN(c_qn));
 HB1xp67_ASAP7_75t_L scan_out_buffer_0 (.A(c_qn),
    .Y(scan_out[0]));
 INVx1_ASAP7_75t_R scan_in_inverter_1 (.A(scan_in[1]),
    .Y(scan_in_1));
 SDFHx1_ASAP7_75t_L \u_ring.u_sync.stage1$_DFF_P_  (.CLK(ring_clk),
    .D(test_mode),
    .SE(scan_enable),
    .SI(scan_in_1),
    .QN(d_qn));
 SDFHx1_ASAP7_75t_L \u_ring.u_sync.sync_out$_DFF_P_  (.CLK(ring_clk),
    .D(d_qn),
    .SE(scan_enable),
    .SI(d_qn),
    .QN(e_qn));
 TIELOx1_ASAP7_75t_L scan_out_tie_cell (.L(scan_out_tie));
 BUFx2_ASAP7_75t_L scan_out_tie_buffer (.A(scan_out_tie),
    .Y(scan_out[0]));
 assign scan_out[1] = e_qn;
endmodule
