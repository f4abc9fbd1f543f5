// Trial top of the rxba macro

module rxba_trial (
  // Clocks, resets and test
  input         clk,
  input         clk_axi,
  input         rst_n,
  input         axi_rst_n,
  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out,

  // PHY link
  input         phy_valid,
  input  [63:0] phy_data,
  input         phy_ppdu_start,
  input         phy_ppdu_end,
  input  [7:0]  phy_user,

  // MPDU link
  output        mpdu_valid,
  output [63:0] mpdu_data,
  output [7:0]  mpdu_be,
  output        mpdu_first,
  output        mpdu_last,
  output        mpdu_fcs_ok,
  output [7:0]  mpdu_user,

  // Bitmap link
  output        bmp_valid,
  output [63:0] bmp_data,
  output        bmp_first,
  output        bmp_last,
  output [8:0]  bmp_agreement,
  output [11:0] bmp_ssn,

  // AXI4-Lite and interrupt
  input         s_axi_awvalid,
  output        s_axi_awready,
  input  [11:0] s_axi_awaddr,
  input  [2:0]  s_axi_awprot,
  input         s_axi_wvalid,
  output        s_axi_wready,
  input  [31:0] s_axi_wdata,
  input  [3:0]  s_axi_wstrb,
  output        s_axi_bvalid,
  input         s_axi_bready,
  output [1:0]  s_axi_bresp,
  input         s_axi_arvalid,
  output        s_axi_arready,
  input  [11:0] s_axi_araddr,
  input  [2:0]  s_axi_arprot,
  output        s_axi_rvalid,
  input         s_axi_rready,
  output [31:0] s_axi_rdata,
  output [1:0]  s_axi_rresp,
  output        irq
);

  rxba u_rxba (
    .clk(clk),
    .clk_axi(clk_axi),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),

    .phy_valid(phy_valid),
    .phy_data(phy_data),
    .phy_ppdu_start(phy_ppdu_start),
    .phy_ppdu_end(phy_ppdu_end),
    .phy_user(phy_user),

    .mpdu_valid(mpdu_valid),
    .mpdu_data(mpdu_data),
    .mpdu_be(mpdu_be),
    .mpdu_first(mpdu_first),
    .mpdu_last(mpdu_last),
    .mpdu_fcs_ok(mpdu_fcs_ok),
    .mpdu_user(mpdu_user),

    .bmp_valid(bmp_valid),
    .bmp_data(bmp_data),
    .bmp_first(bmp_first),
    .bmp_last(bmp_last),
    .bmp_agreement(bmp_agreement),
    .bmp_ssn(bmp_ssn),

    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq)
  );

endmodule
