// ============================================================================
// scan_tiny.v
// Sixteen two-flop scan chains and eight macros in the pnc_top frame
// ============================================================================

module pnc_top (clk,
    rst_n,
    s_grid_tvalid,
    s_grid_tready,
    s_grid_tdata,
    s_grid_tuser,
    s_grid_tlast,
    s_chan_tvalid,
    s_chan_tready,
    s_chan_tdata,
    s_chan_tlast,
    m_sym_tvalid,
    m_sym_tdata,
    m_sym_tlast,
    pclk,
    presetn,
    paddr,
    psel,
    penable,
    pwrite,
    pwdata,
    pstrb,
    pprot,
    prdata,
    pready,
    pslverr,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input s_grid_tvalid;
 output s_grid_tready;
 input [47:0] s_grid_tdata;
 input [3:0] s_grid_tuser;
 input s_grid_tlast;
 input s_chan_tvalid;
 output s_chan_tready;
 input [95:0] s_chan_tdata;
 input s_chan_tlast;
 output m_sym_tvalid;
 output [55:0] m_sym_tdata;
 output m_sym_tlast;
 input pclk;
 input presetn;
 input [11:0] paddr;
 input psel;
 input penable;
 input pwrite;
 input [31:0] pwdata;
 input [3:0] pstrb;
 input [2:0] pprot;
 output [31:0] prdata;
 output pready;
 output pslverr;
 input test_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire low;
 wire gated_clk;
 wire chain_0_a;
 wire chain_0_b;
 wire chain_1_a;
 wire chain_1_b;
 wire chain_2_a;
 wire chain_2_b;
 wire chain_3_a;
 wire chain_3_b;
 wire chain_4_a;
 wire chain_4_b;
 wire chain_5_a;
 wire chain_5_b;
 wire chain_6_a;
 wire chain_6_b;
 wire chain_7_a;
 wire chain_7_b;
 wire chain_8_a;
 wire chain_8_b;
 wire chain_9_a;
 wire chain_9_b;
 wire chain_10_a;
 wire chain_10_b;
 wire chain_11_a;
 wire chain_11_b;
 wire chain_12_a;
 wire chain_12_b;
 wire chain_13_a;
 wire chain_13_b;
 wire chain_14_a;
 wire chain_14_b;
 wire chain_15_a;
 wire chain_15_b;
 wire chain_5_lockup;
 wire \u_sram_grid_a0.ce_in ;
 wire \u_sram_grid_a0.we_in ;
 wire \u_sram_grid_a1.ce_in ;
 wire \u_sram_grid_a1.we_in ;
 wire \u_sram_grid_a2.ce_in ;
 wire \u_sram_grid_a2.we_in ;
 wire \u_sram_grid_b0.ce_in ;
 wire \u_sram_grid_b0.we_in ;
 wire \u_sram_grid_b1.ce_in ;
 wire \u_sram_grid_b1.we_in ;
 wire \u_sram_grid_b2.ce_in ;
 wire \u_sram_grid_b2.we_in ;
 wire \u_sram_dec.ce_in ;
 wire \u_sram_dec.we_in ;
 wire \u_sram_table.ce_in ;
 wire \u_sram_table.we_in ;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 TAPCELL_ASAP7_75t_L tap ();
 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));

 SDFHx1_ASAP7_75t_L chain_0_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0_a));
 SDFHx1_ASAP7_75t_L chain_0_second (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_0_a), .QN(chain_0_b));
 BUFx2_ASAP7_75t_L chain_0_out (.A(chain_0_b), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L chain_1_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1_a));
 SDFHx1_ASAP7_75t_L chain_1_second (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_1_a), .QN(chain_1_b));
 BUFx2_ASAP7_75t_L chain_1_out (.A(chain_1_b), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L chain_2_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(chain_2_a));
 SDFHx1_ASAP7_75t_L chain_2_second (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_2_a), .QN(chain_2_b));
 BUFx2_ASAP7_75t_L chain_2_out (.A(chain_2_b), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_L chain_3_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(chain_3_a));
 SDFHx1_ASAP7_75t_L chain_3_second (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_3_a), .QN(chain_3_b));
 BUFx2_ASAP7_75t_L chain_3_out (.A(chain_3_b), .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_L chain_4_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(chain_4_a));
 SDFHx1_ASAP7_75t_L chain_4_second (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_4_a), .QN(chain_4_b));
 BUFx2_ASAP7_75t_L chain_4_out (.A(chain_4_b), .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_L chain_5_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(chain_5_a));
 DLLx1_ASAP7_75t_R chain_5_lockup_latch (.CLK(clk), .D(chain_5_a), .Q(chain_5_lockup));
 SDFHx1_ASAP7_75t_L chain_5_second (.CLK(pclk), .D(low), .SE(scan_en), .SI(chain_5_lockup), .QN(chain_5_b));
 BUFx2_ASAP7_75t_L chain_5_out (.A(chain_5_b), .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_L chain_6_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(chain_6_a));
 SDFHx1_ASAP7_75t_L chain_6_second (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_6_a), .QN(chain_6_b));
 BUFx2_ASAP7_75t_L chain_6_out (.A(chain_6_b), .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_L chain_7_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(chain_7_a));
 SDFHx1_ASAP7_75t_L chain_7_second (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_7_a), .QN(chain_7_b));
 BUFx2_ASAP7_75t_L chain_7_out (.A(chain_7_b), .Y(scan_out[7]));
 SDFHx1_ASAP7_75t_L chain_8_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[8]), .QN(chain_8_a));
 SDFHx1_ASAP7_75t_L chain_8_second (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_8_a), .QN(chain_8_b));
 BUFx2_ASAP7_75t_L chain_8_out (.A(chain_8_b), .Y(scan_out[8]));
 SDFHx1_ASAP7_75t_L chain_9_first (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[9]), .QN(chain_9_a));
 SDFHx1_ASAP7_75t_L chain_9_second (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(chain_9_a), .QN(chain_9_b));
 BUFx2_ASAP7_75t_L chain_9_out (.A(chain_9_b), .Y(scan_out[9]));
 SDFHx1_ASAP7_75t_L chain_10_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(chain_10_a));
 SDFHx1_ASAP7_75t_L chain_10_second (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_10_a), .QN(chain_10_b));
 BUFx2_ASAP7_75t_L chain_10_out (.A(chain_10_b), .Y(scan_out[10]));
 SDFHx1_ASAP7_75t_L chain_11_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(chain_11_a));
 SDFHx1_ASAP7_75t_L chain_11_second (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_11_a), .QN(chain_11_b));
 BUFx2_ASAP7_75t_L chain_11_out (.A(chain_11_b), .Y(scan_out[11]));
 SDFHx1_ASAP7_75t_L chain_12_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(chain_12_a));
 SDFHx1_ASAP7_75t_L chain_12_second (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_12_a), .QN(chain_12_b));
 BUFx2_ASAP7_75t_L chain_12_out (.A(chain_12_b), .Y(scan_out[12]));
 SDFHx1_ASAP7_75t_L chain_13_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(chain_13_a));
 SDFHx1_ASAP7_75t_L chain_13_second (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_13_a), .QN(chain_13_b));
 BUFx2_ASAP7_75t_L chain_13_out (.A(chain_13_b), .Y(scan_out[13]));
 SDFHx1_ASAP7_75t_L chain_14_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(chain_14_a));
 SDFHx1_ASAP7_75t_L chain_14_second (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_14_a), .QN(chain_14_b));
 BUFx2_ASAP7_75t_L chain_14_out (.A(chain_14_b), .Y(scan_out[14]));
 SDFHx1_ASAP7_75t_L chain_15_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(chain_15_a));
 SDFHx1_ASAP7_75t_L chain_15_second (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_15_a), .QN(chain_15_b));
 BUFx2_ASAP7_75t_L chain_15_out (.A(chain_15_b), .Y(scan_out[15]));

 // Macros, each enable held low by test_mode
 NOR2x1_ASAP7_75t_L \u_sram_grid_a0.ce_gate  (.A(chain_0_a), .B(test_mode), .Y(\u_sram_grid_a0.ce_in ));
 NOR2x1_ASAP7_75t_L \u_sram_grid_a0.we_gate  (.A(chain_0_b), .B(test_mode), .Y(\u_sram_grid_a0.we_in ));
 fakeram_256x128 \u_sram_grid_a0.u_macro  (.clk(clk), .ce_in(\u_sram_grid_a0.ce_in ), .we_in(\u_sram_grid_a0.we_in ),
    .addr_in({8{low}}), .wd_in({128{low}}), .rd_out());
 NOR2x1_ASAP7_75t_L \u_sram_grid_a1.ce_gate  (.A(chain_1_a), .B(test_mode), .Y(\u_sram_grid_a1.ce_in ));
 NOR2x1_ASAP7_75t_L \u_sram_grid_a1.we_gate  (.A(chain_1_b), .B(test_mode), .Y(\u_sram_grid_a1.we_in ));
 fakeram_256x128 \u_sram_grid_a1.u_macro  (.clk(clk), .ce_in(\u_sram_grid_a1.ce_in ), .we_in(\u_sram_grid_a1.we_in ),
    .addr_in({8{low}}), .wd_in({128{low}}), .rd_out());
 NOR2x1_ASAP7_75t_L \u_sram_grid_a2.ce_gate  (.A(chain_2_a), .B(test_mode), .Y(\u_sram_grid_a2.ce_in ));
 NOR2x1_ASAP7_75t_L \u_sram_grid_a2.we_gate  (.A(chain_2_b), .B(test_mode), .Y(\u_sram_grid_a2.we_in ));
 fakeram_256x128 \u_sram_grid_a2.u_macro  (.clk(clk), .ce_in(\u_sram_grid_a2.ce_in ), .we_in(\u_sram_grid_a2.we_in ),
    .addr_in({8{low}}), .wd_in({128{low}}), .rd_out());
 NOR2x1_ASAP7_75t_L \u_sram_grid_b0.ce_gate  (.A(chain_3_a), .B(test_mode), .Y(\u_sram_grid_b0.ce_in ));
 NOR2x1_ASAP7_75t_L \u_sram_grid_b0.we_gate  (.A(chain_3_b), .B(test_mode), .Y(\u_sram_grid_b0.we_in ));
 fakeram_256x128 \u_sram_grid_b0.u_macro  (.clk(clk), .ce_in(\u_sram_grid_b0.ce_in ), .we_in(\u_sram_grid_b0.we_in ),
    .addr_in({8{low}}), .wd_in({128{low}}), .rd_out());
 NOR2x1_ASAP7_75t_L \u_sram_grid_b1.ce_gate  (.A(chain_4_a), .B(test_mode), .Y(\u_sram_grid_b1.ce_in ));
 NOR2x1_ASAP7_75t_L \u_sram_grid_b1.we_gate  (.A(chain_4_b), .B(test_mode), .Y(\u_sram_grid_b1.we_in ));
 fakeram_256x128 \u_sram_grid_b1.u_macro  (.clk(clk), .ce_in(\u_sram_grid_b1.ce_in ), .we_in(\u_sram_grid_b1.we_in ),
    .addr_in({8{low}}), .wd_in({128{low}}), .rd_out());
 NOR2x1_ASAP7_75t_L \u_sram_grid_b2.ce_gate  (.A(chain_5_a), .B(test_mode), .Y(\u_sram_grid_b2.ce_in ));
 NOR2x1_ASAP7_75t_L \u_sram_grid_b2.we_gate  (.A(chain_5_b), .B(test_mode), .Y(\u_sram_grid_b2.we_in ));
 fakeram_256x128 \u_sram_grid_b2.u_macro  (.clk(clk), .ce_in(\u_sram_grid_b2.ce_in ), .we_in(\u_sram_grid_b2.we_in ),
    .addr_in({8{low}}), .wd_in({128{low}}), .rd_out());
 NOR2x1_ASAP7_75t_L \u_sram_dec.ce_gate  (.A(chain_6_a), .B(test_mode), .Y(\u_sram_dec.ce_in ));
 NOR2x1_ASAP7_75t_L \u_sram_dec.we_gate  (.A(chain_6_b), .B(test_mode), .Y(\u_sram_dec.we_in ));
 fakeram_256x128 \u_sram_dec.u_macro  (.clk(clk), .ce_in(\u_sram_dec.ce_in ), .we_in(\u_sram_dec.we_in ),
    .addr_in({8{low}}), .wd_in({128{low}}), .rd_out());
 NOR2x1_ASAP7_75t_L \u_sram_table.ce_gate  (.A(chain_7_a), .B(test_mode), .Y(\u_sram_table.ce_in ));
 NOR2x1_ASAP7_75t_L \u_sram_table.we_gate  (.A(chain_7_b), .B(test_mode), .Y(\u_sram_table.we_in ));
 fakeram_256x128 \u_sram_table.u_macro  (.clk(clk), .ce_in(\u_sram_table.ce_in ), .we_in(\u_sram_table.we_in ),
    .addr_in({8{low}}), .wd_in({128{low}}), .rd_out());

 assign s_grid_tready = low;
 assign s_chan_tready = low;
 assign m_sym_tvalid = low;
 assign m_sym_tdata = {56{low}};
 assign m_sym_tlast = low;
 assign prdata = {32{low}};
 assign pready = low;
 assign pslverr = low;
endmodule
