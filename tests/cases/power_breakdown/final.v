// Hand-written test input for scripts/power_breakdown.py
module btb (clk,
    fe_meta_valid,
    reg_clk,
    scan_en,
    scan_in,
    up_valid,
    up_data);
 input clk;
 output fe_meta_valid;
 input reg_clk;
 input scan_en;
 input scan_in;
 input up_valid;
 input [1:0] up_data;

 wire _00001_;
 wire _00002_;
 wire _00003_;
 wire _00005_;
 wire _00006_;
 wire _00007_;
 wire _00008_;
 wire _00009_;
 wire _00012_;
 wire _00013_;
 wire clknet_0_clk;
 wire clknet_0_reg_clk;
 wire clknet_leaf_0__00001_;
 wire clock_sram_net_0;
 wire net1;
 wire net2;
 wire net3;

 FILLER_ASAP7_75t_L FILLER_0_0 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_0 ();
 XOR2x2_ASAP7_75t_L _00101_ (.A(net1),
    .B(net3),
    .Y(_00002_));
 AND2x2_ASAP7_75t_L _00102_ (.A(_00012_),
    .B(net1),
    .Y(_00003_));
 BUFx12f_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx12f_ASAP7_75t_L clkbuf_0_reg_clk (.A(reg_clk),
    .Y(clknet_0_reg_clk));
 BUFx8_ASAP7_75t_L clkbuf_leaf_0__00001_ (.A(_00001_),
    .Y(clknet_leaf_0__00001_));
 BUFx2_ASAP7_75t_L hold1 (.A(up_data[0]),
    .Y(net2));
 BUFx2_ASAP7_75t_L input1 (.A(up_valid),
    .Y(net1));
 BUFx2_ASAP7_75t_L output2 (.A(_00013_),
    .Y(fe_meta_valid));
 BUFx4_ASAP7_75t_L rebuffer1 (.A(_00007_),
    .Y(net3));
 BUFx6f_ASAP7_75t_L sram_clock_buffer_0 (.A(clknet_0_clk),
    .Y(clock_sram_net_0));
 SDFHx1_ASAP7_75t_L \u_fa/valid$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(_00007_),
    .D(_00002_),
    .SE(scan_en),
    .SI(_00006_));
 SDFHx1_ASAP7_75t_L \u_l0/entry[0].e1[0]$_DFF_P_  (.CLK(clknet_leaf_0__00001_),
    .QN(_00005_),
    .D(net1),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \u_l0/entry[0].e1[1]$_DFF_P_  (.CLK(clknet_leaf_0__00001_),
    .QN(_00006_),
    .D(net2),
    .SE(scan_en),
    .SI(_00005_));
 ICGx1_ASAP7_75t_L \u_l0/entry[0].u_gate/u_icg  (.ENA(_00012_),
    .GCLK(_00001_),
    .SE(scan_en),
    .CLK(clknet_0_clk));
 fakeram_256x64 \u_l1/u_copy_a_way0/u_ram  (.rd_out({_00013_,
    _00012_}),
    .wd_in({net2,
    net1}),
    .addr_in({_00005_,
    _00006_}),
    .we_in(_00003_),
    .ce_in(net1),
    .clk(clock_sram_net_0));
 SDFHx1_ASAP7_75t_L \u_regs/counter[0][0]$_SDFFE_PP0P_  (.CLK(clknet_0_reg_clk),
    .QN(_00009_),
    .D(_00009_),
    .SE(scan_en),
    .SI(_00008_));
 SDFHx1_ASAP7_75t_L \u_upd/toggle$_DFFE_PP_  (.CLK(clknet_0_clk),
    .QN(_00008_),
    .D(_00003_),
    .SE(scan_en),
    .SI(_00007_));
endmodule
