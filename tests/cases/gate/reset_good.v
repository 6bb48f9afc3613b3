// Reset test netlist: every control output cleared by its synchronized reset
module mesite_dbe (clk,
    ring_clk,
    rst_n,
    ring_rst_n,
    scan_en,
    pix_in_valid,
    pix_in_ready,
    traj_ready,
    pix_out_valid,
    ring_out_valid);
 input clk;
 input ring_clk;
 input rst_n;
 input ring_rst_n;
 input scan_en;
 input pix_in_valid;
 output pix_in_ready;
 output traj_ready;
 output pix_out_valid;
 output ring_out_valid;

 wire scan_tie;
 wire core_stage1_qn;
 wire core_run;
 wire ready_next;
 wire ready_qn;
 wire valid_next;
 wire valid_qn;
 wire ring_stage1_qn;
 wire ring_run;
 wire ring_valid_next;
 wire ring_valid_qn;

 TIELOx1_ASAP7_75t_L scan_tie_cell (.L(scan_tie));
 SDFHx1_ASAP7_75t_L \u_core_reset.u_sync.stage1$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_tie),
    .QN(core_stage1_qn));
 SDFHx1_ASAP7_75t_L \u_core_reset.u_sync.sync_out$_DFF_P_  (.CLK(clk),
    .D(core_stage1_qn),
    .SE(scan_en),
    .SI(scan_tie),
    .QN(core_run));
 AND2x2_ASAP7_75t_R ready_gate (.A(core_run),
    .B(pix_in_ready),
    .Y(ready_next));
 SDFHx1_ASAP7_75t_R \u_front.ready$_DFF_P_  (.CLK(clk),
    .D(ready_next),
    .SE(scan_en),
    .SI(scan_tie),
    .QN(ready_qn));
 INVx1_ASAP7_75t_R ready_inverter (.A(ready_qn),
    .Y(pix_in_ready));
 BUFx2_ASAP7_75t_R traj_ready_buffer (.A(pix_in_ready),
    .Y(traj_ready));
 AND2x2_ASAP7_75t_SL valid_gate (.A(core_run),
    .B(pix_in_valid),
    .Y(valid_next));
 SDFHx1_ASAP7_75t_R \u_back.valid$_DFF_P_  (.CLK(clk),
    .D(valid_next),
    .SE(scan_en),
    .SI(scan_tie),
    .QN(valid_qn));
 INVx1_ASAP7_75t_R valid_inverter (.A(valid_qn),
    .Y(pix_out_valid));
 SDFHx1_ASAP7_75t_L \u_ring_reset.u_sync.stage1$_DFF_P_  (.CLK(ring_clk),
    .D(ring_rst_n),
    .SE(scan_en),
    .SI(scan_tie),
    .QN(ring_stage1_qn));
 SDFHx1_ASAP7_75t_L \u_ring_reset.u_sync.sync_out$_DFF_P_  (.CLK(ring_clk),
    .D(ring_stage1_qn),
    .SE(scan_en),
    .SI(scan_tie),
    .QN(ring_run));
 AND2x2_ASAP7_75t_R ring_valid_gate (.A(ring_run),
    .B(ring_out_valid),
    .Y(ring_valid_next));
 SDFHx1_ASAP7_75t_R \u_ring.valid$_DFF_P_  (.CLK(ring_clk),
    .D(ring_valid_next),
    .SE(scan_en),
    .SI(scan_tie),
    .QN(ring_valid_qn));
 INVx1_ASAP7_75t_R ring_valid_inverter (.A(ring_valid_qn),
    .Y(ring_out_valid));
endmodule
