module mini (core_clk,
    scan_en,
    load,
    data_in,
    data_out);
 input core_clk;
 input scan_en;
 input load;
 input [1:0] data_in;
 output data_out;

 wire clknet_0_core_clk;
 wire clknet_1_0__leaf_core_clk;
 wire clknet_store;
 wire gated_clk;
 wire clknet_0_gated_clk;
 wire enable_n;
 wire enable_q;
 wire mode_low;
 wire mode_n;
 wire data_held;
 wire crossing;
 wire [1:0] value_n;
 wire [1:0] rdata;

 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 BUFx2_ASAP7_75t_R clkbuf_1_0__f_core_clk (.A(clknet_0_core_clk),
    .Y(clknet_1_0__leaf_core_clk));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(clknet_0_core_clk),
    .Y(clknet_store));
 ICGx1_ASAP7_75t_L \u_ctrl.u_gate.u_icg  (.ENA(enable_q),
    .GCLK(gated_clk),
    .SE(scan_en),
    .CLK(clknet_1_0__leaf_core_clk));
 BUFx2_ASAP7_75t_R clkbuf_0_gated_clk (.A(gated_clk),
    .Y(clknet_0_gated_clk));
 SDFHx1_ASAP7_75t_R \u_data.value[0]$_DFF_P_  (.CLK(clknet_0_gated_clk),
    .QN(value_n[0]),
    .D(data_held),
    .SE(scan_en),
    .SI(value_n[1]));
 SDFHx1_ASAP7_75t_R \u_data.value[1]$_DFF_P_  (.CLK(clknet_0_gated_clk),
    .QN(value_n[1]),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(value_n[0]));
 BUFx2_ASAP7_75t_R hold1 (.A(data_in[0]),
    .Y(data_held));
 SDFHx1_ASAP7_75t_R \u_ctrl.enable$_DFF_P_  (.CLK(clknet_1_0__leaf_core_clk),
    .QN(enable_n),
    .D(load),
    .SE(scan_en),
    .SI(value_n[1]));
 INVx1_ASAP7_75t_R _5_ (.A(enable_n),
    .Y(enable_q));
 SDFHx1_ASAP7_75t_R \u_ctrl.mode$_DFF_P_  (.CLK(clknet_1_0__leaf_core_clk),
    .QN(mode_n),
    .D(mode_low),
    .SE(scan_en),
    .SI(enable_n));
 TIELOx1_ASAP7_75t_R \u_ctrl.mode_tie  (.L(mode_low));
 regfile_8x4 \u_store.u_macro  (.clk(clknet_store),
    .wen(mode_n),
    .wdata({value_n[1],
    value_n[0]}),
    .rdata({rdata[1],
    rdata[0]}));
 BUFx2_ASAP7_75t_R output1 (.A(rdata[0]),
    .Y(data_out));
 NAND2xp33_ASAP7_75t_R _6_ (.A(rdata[1]),
    .B(value_n[0]),
    .Y(crossing));
endmodule
