module varazze_awg (dac_clk,
    apb_clk,
    scan_clk,
    scan_en,
    scan_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input dac_clk;
 input apb_clk;
 input scan_clk;
 input scan_en;
 input scan_mode;
 input data_in;
 output data_out;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire clk_dac;
 wire clk_apb;
 wire clknet_dac;
 wire mode_n;
 wire scan_en_buffered;
 wire stopped;
 wire dac_scan_shift;
 wire dac_scan_shift_buffered;
 wire d0;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q6;
 wire q7;
 wire chain0_hold;
 wire chain1_inverted;
 wire gated0;
 wire gated1;
 wire gated2;

 OR2x2_ASAP7_75t_R \u_occ_dac.u_clock_or.u_or  (.A(dac_clk),
    .B(scan_clk),
    .Y(clk_dac));
 BUFx4_ASAP7_75t_R clkbuf_0_clk_dac (.A(clk_dac),
    .Y(clknet_dac));
 INVx1_ASAP7_75t_R \u_apb_clk_mux.u_inv  (.A(scan_mode),
    .Y(mode_n));
 AO22x2_ASAP7_75t_R \u_apb_clk_mux.u_ao  (.A1(apb_clk),
    .A2(mode_n),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(clk_apb));
 BUFx2_ASAP7_75t_R hold1 (.A(scan_en),
    .Y(scan_en_buffered));
 DFFHQNx1_ASAP7_75t_R \u_occ_dac.functional_stopped$_DFF_P_  (.CLK(dac_clk),
    .D(scan_en),
    .QN(stopped));
 AND3x2_ASAP7_75t_R \u_occ_dac.u_shift_and  (.A(scan_mode),
    .B(scan_en),
    .C(stopped),
    .Y(dac_scan_shift));
 BUFx2_ASAP7_75t_R place1 (.A(dac_scan_shift),
    .Y(dac_scan_shift_buffered));
 NAND2x1_ASAP7_75t_R _001_ (.A(q1),
    .B(data_in),
    .Y(d0));
 BUFx2_ASAP7_75t_R hold2 (.A(scan_in[0]),
    .Y(chain0_hold));
 SDFHx1_ASAP7_75t_R \u_dac.band_q[0]$_DFF_P_  (.CLK(clknet_dac),
    .D(d0),
    .SE(dac_scan_shift),
    .SI(chain0_hold),
    .QN(q0));
 SDFHx1_ASAP7_75t_R \u_dac.band_q[1]$_DFF_P_  (.CLK(clknet_dac),
    .D(q0),
    .SE(dac_scan_shift),
    .SI(q0),
    .QN(q1));
 SDFHx1_ASAP7_75t_R \u_dac.band_q[2]$_DFF_P_  (.CLK(clknet_dac),
    .D(q1),
    .SE(dac_scan_shift_buffered),
    .SI(q1),
    .QN(q2));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(q2),
    .B(scan_en_buffered),
    .Y(gated0));
 BUFx2_ASAP7_75t_L output1 (.A(gated0),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_dac.count_q[0]$_DFF_P_  (.CLK(clknet_dac),
    .D(q2),
    .SE(dac_scan_shift),
    .SI(scan_in[1]),
    .QN(q3));
 INVx1_ASAP7_75t_R repair3 (.A(q3),
    .Y(chain1_inverted));
 SDFHx1_ASAP7_75t_R \u_dac.count_q[1]$_DFF_P_  (.CLK(clk_apb),
    .D(q3),
    .SE(dac_scan_shift),
    .SI(chain1_inverted),
    .QN(q4));
 SDFHx1_ASAP7_75t_R \u_dac.count_q[2]$_DFF_P_  (.CLK(clknet_dac),
    .D(q4),
    .SE(dac_scan_shift),
    .SI(q4),
    .QN(q5));
 AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(scan_en),
    .B(q5),
    .Y(gated1));
 assign scan_out[1] = gated1;
 SDFHx1_ASAP7_75t_R \u_apb.paddr_q[0]$_DFF_P_  (.CLK(clk_apb),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(q6));
 SDFHx1_ASAP7_75t_R \u_apb.paddr_q[1]$_DFF_P_  (.CLK(clk_apb),
    .D(q6),
    .SE(scan_en),
    .SI(q6),
    .QN(q7));
 AND2x2_ASAP7_75t_R scan_out_gate_2 (.A(q7),
    .B(scan_en),
    .Y(gated2));
 BUFx2_ASAP7_75t_L output2 (.A(gated2),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_L output3 (.A(q7),
    .Y(data_out));
 TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
