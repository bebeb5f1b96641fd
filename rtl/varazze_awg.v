module varazze_awg #(
  parameter FIR_TAPS = 3
) (
  input         dac_clk,
  input         adc_clk,
  input         apb_clk,
  input         scan_clk,
  input         apb_rst_n,
  input         dac_rst_n,
  input         adc_rst_n,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [13:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  input  [11:0] adc_data,
  output [11:0] dac0_i,
  output [11:0] dac0_q,
  output        dac0_mark,
  output [11:0] dac1_i,
  output [11:0] dac1_q,
  output        dac1_mark,
  input         scan_mode,
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  wire clk_dac;
  wire clk_adc;
  // shift enables of the dac and adc scan flops, connected by the flow
  (* keep *) wire dac_scan_shift;
  (* keep *) wire adc_scan_shift;
  wire clk_apb;
  wire rst_dac;
  wire rst_adc;
  wire rst_apb;

  wire         dac_req;
  wire [13:0]  dac_addr;
  wire         dac_write;
  wire [255:0] dac_wdata;
  wire         dac_ack;
  wire [31:0]  dac_rdata;
  wire         dac_err;

  wire         adc_req;
  wire [13:0]  adc_addr;
  wire         adc_write;
  wire [31:0]  adc_wdata;
  wire         adc_ack;
  wire [31:0]  adc_rdata;
  wire         adc_err;

  wire         corr_req;
  wire [47:0]  corr_word;
  wire         corr_ack;

  wire         seg0_ce;
  wire         seg0_we;
  wire [7:0]   seg0_addr;
  wire [127:0] seg0_wdata;
  wire [127:0] seg0_rdata;
  wire         seg1_ce;
  wire         seg1_we;
  wire [7:0]   seg1_addr;
  wire [127:0] seg1_wdata;
  wire [127:0] seg1_rdata;
  wire         plan_ce;
  wire         plan_we;
  wire [5:0]   plan_addr;
  wire [255:0] plan_wdata;
  wire [255:0] plan_rdata;
  wire         seq_ce;
  wire         seq_we;
  wire [5:0]   seq_addr;
  wire [27:0]  seq_wdata;
  wire [27:0]  seq_rdata;
  wire         cap0_ce;
  wire         cap0_we;
  wire [7:0]   cap0_addr;
  wire [31:0]  cap0_wdata;
  wire [31:0]  cap0_rdata;
  wire         cap1_ce;
  wire         cap1_we;
  wire [7:0]   cap1_addr;
  wire [31:0]  cap1_wdata;
  wire [31:0]  cap1_rdata;

  // clocks
  clock_controller #(
    .WAIT_CYCLES(16)
  ) u_occ_dac (
    .func_clk (dac_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .scan_en  (scan_en),
    .clk_out  (clk_dac),
    .scan_shift(dac_scan_shift)
  );

  clock_controller #(
    .WAIT_CYCLES(8)
  ) u_occ_adc (
    .func_clk (adc_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .scan_en  (scan_en),
    .clk_out  (clk_adc),
    .scan_shift(adc_scan_shift)
  );

  clock_mux u_apb_clk_mux (
    .clk0   (apb_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk_out(clk_apb)
  );

  // resets, each held for at least three apb_clk periods
  reset_sync #(
    .STRETCH(3)
  ) u_rst_apb (
    .clk      (clk_apb),
    .rst_n    (apb_rst_n),
    .scan_mode(scan_mode),
    .rst      (rst_apb)
  );

  reset_sync #(
    .STRETCH(32)
  ) u_rst_dac (
    .clk      (clk_dac),
    .rst_n    (dac_rst_n),
    .scan_mode(scan_mode),
    .rst      (rst_dac)
  );

  reset_sync #(
    .STRETCH(16)
  ) u_rst_adc (
    .clk      (clk_adc),
    .rst_n    (adc_rst_n),
    .scan_mode(scan_mode),
    .rst      (rst_adc)
  );

  // control
  apb_bridge u_apb (
    .clk         (clk_apb),
    .rst         (rst_apb),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .dac_rst_flag(rst_dac),
    .adc_rst_flag(rst_adc),
    .dac_req     (dac_req),
    .dac_addr    (dac_addr),
    .dac_write   (dac_write),
    .dac_wdata   (dac_wdata),
    .dac_ack     (dac_ack),
    .dac_rdata   (dac_rdata),
    .dac_err     (dac_err),
    .adc_req     (adc_req),
    .adc_addr    (adc_addr),
    .adc_write   (adc_write),
    .adc_wdata   (adc_wdata),
    .adc_ack     (adc_ack),
    .adc_rdata   (adc_rdata),
    .adc_err     (adc_err)
  );

  // playback
  dac_core #(
    .FIR_TAPS(FIR_TAPS)
  ) u_dac (
    .clk       (clk_dac),
    .rst       (rst_dac),
    .acc_req   (dac_req),
    .acc_addr  (dac_addr),
    .acc_write (dac_write),
    .acc_wdata (dac_wdata),
    .acc_ack   (dac_ack),
    .acc_rdata (dac_rdata),
    .acc_err   (dac_err),
    .corr_req  (corr_req),
    .corr_word (corr_word),
    .corr_ack  (corr_ack),
    .seg0_ce   (seg0_ce),
    .seg0_we   (seg0_we),
    .seg0_addr (seg0_addr),
    .seg0_wdata(seg0_wdata),
    .seg0_rdata(seg0_rdata),
    .seg1_ce   (seg1_ce),
    .seg1_we   (seg1_we),
    .seg1_addr (seg1_addr),
    .seg1_wdata(seg1_wdata),
    .seg1_rdata(seg1_rdata),
    .plan_ce   (plan_ce),
    .plan_we   (plan_we),
    .plan_addr (plan_addr),
    .plan_wdata(plan_wdata),
    .plan_rdata(plan_rdata),
    .seq_ce    (seq_ce),
    .seq_we    (seq_we),
    .seq_addr  (seq_addr),
    .seq_wdata (seq_wdata),
    .seq_rdata (seq_rdata),
    .dac0_i    (dac0_i),
    .dac0_q    (dac0_q),
    .dac0_mark (dac0_mark),
    .dac1_i    (dac1_i),
    .dac1_q    (dac1_q),
    .dac1_mark (dac1_mark)
  );

  seg_ram u_seg_ram0 (
    .clk  (clk_dac),
    .ce   (seg0_ce),
    .we   (seg0_we),
    .addr (seg0_addr),
    .wdata(seg0_wdata),
    .rdata(seg0_rdata)
  );

  seg_ram u_seg_ram1 (
    .clk  (clk_dac),
    .ce   (seg1_ce),
    .we   (seg1_we),
    .addr (seg1_addr),
    .wdata(seg1_wdata),
    .rdata(seg1_rdata)
  );

  plan_ram u_plan_ram (
    .clk  (clk_dac),
    .ce   (plan_ce),
    .we   (plan_we),
    .addr (plan_addr),
    .wdata(plan_wdata),
    .rdata(plan_rdata)
  );

  seq_ram u_seq_ram (
    .clk  (clk_dac),
    .ce   (seq_ce),
    .we   (seq_we),
    .addr (seq_addr),
    .wdata(seq_wdata),
    .rdata(seq_rdata)
  );

  // estimator
  adc_core u_adc (
    .clk         (clk_adc),
    .rst         (rst_adc),
    .adc_data    (adc_data),
    .dac_rst_flag(rst_dac),
    .acc_req     (adc_req),
    .acc_addr    (adc_addr),
    .acc_write   (adc_write),
    .acc_wdata   (adc_wdata),
    .acc_ack     (adc_ack),
    .acc_rdata   (adc_rdata),
    .acc_err     (adc_err),
    .corr_req    (corr_req),
    .corr_word   (corr_word),
    .corr_ack    (corr_ack),
    .cap0_ce     (cap0_ce),
    .cap0_we     (cap0_we),
    .cap0_addr   (cap0_addr),
    .cap0_wdata  (cap0_wdata),
    .cap0_rdata  (cap0_rdata),
    .cap1_ce     (cap1_ce),
    .cap1_we     (cap1_we),
    .cap1_addr   (cap1_addr),
    .cap1_wdata  (cap1_wdata),
    .cap1_rdata  (cap1_rdata)
  );

  cap_ram u_cap_ram0 (
    .clk  (clk_adc),
    .ce   (cap0_ce),
    .we   (cap0_we),
    .addr (cap0_addr),
    .wdata(cap0_wdata),
    .rdata(cap0_rdata)
  );

  cap_ram u_cap_ram1 (
    .clk  (clk_adc),
    .ce   (cap1_ce),
    .we   (cap1_we),
    .addr (cap1_addr),
    .wdata(cap1_wdata),
    .rdata(cap1_rdata)
  );

  // chains are stitched after synthesis
  assign scan_out = 16'd0;

endmodule
