`timescale 1ns/1ps

module fourstate_tb;

  reg         dac_clk = 1'b0;
  reg         adc_clk = 1'b0;
  reg         apb_clk = 1'b0;
  reg         scan_clk = 1'b0;
  reg         apb_rst_n = 1'b0;
  reg         dac_rst_n = 1'b0;
  reg         adc_rst_n = 1'b0;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [13:0] apb_paddr = 14'd0;
  reg  [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  reg  [11:0] adc_data = 12'd0;
  wire [11:0] dac0_i;
  wire [11:0] dac0_q;
  wire        dac0_mark;
  wire [11:0] dac1_i;
  wire [11:0] dac1_q;
  wire        dac1_mark;
  reg         scan_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  varazze_awg dut (
    .dac_clk    (dac_clk),
    .adc_clk    (adc_clk),
    .apb_clk    (apb_clk),
    .scan_clk   (scan_clk),
    .apb_rst_n  (apb_rst_n),
    .dac_rst_n  (dac_rst_n),
    .adc_rst_n  (adc_rst_n),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .adc_data   (adc_data),
    .dac0_i     (dac0_i),
    .dac0_q     (dac0_q),
    .dac0_mark  (dac0_mark),
    .dac1_i     (dac1_i),
    .dac1_q     (dac1_q),
    .dac1_mark  (dac1_mark),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // asynchronous clocks, scan_clk held low
  initial begin
    #0.13;
    forever #0.5 dac_clk = ~dac_clk;
  end

  initial begin
    #0.37;
    forever #1.0 adc_clk = ~adc_clk;
  end

  initial begin
    #2.71;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // a known ramp on the loopback port
  always @(posedge adc_clk)
    adc_data <= adc_data + 12'd37;

  // unknown outputs
  integer errors = 0;
  reg checking = 1'b0;

  function unknown(input [31:0] value);
    unknown = (^value === 1'bx);
  endfunction

  task report(input [8*12-1:0] name, input [31:0] value);
    begin
      errors = errors + 1;
      if (errors <= 30)
        $display("ERROR %t fourstate: %0s is %0h, expected no x or z bit", $realtime, name, value);
    end
  endtask

  task check_outputs;
    begin
      if (unknown(apb_pready))  report("apb_pready", apb_pready);
      if (unknown(apb_pslverr)) report("apb_pslverr", apb_pslverr);
      if (unknown(apb_prdata))  report("apb_prdata", apb_prdata);
      if (unknown(dac0_mark))   report("dac0_mark", dac0_mark);
      if (unknown(dac1_mark))   report("dac1_mark", dac1_mark);
      if (unknown(dac0_i))      report("dac0_i", dac0_i);
      if (unknown(dac0_q))      report("dac0_q", dac0_q);
      if (unknown(dac1_i))      report("dac1_i", dac1_i);
      if (unknown(dac1_q))      report("dac1_q", dac1_q);
      if (unknown(scan_out))    report("scan_out", scan_out);
    end
  endtask

  // The domain clocks and resets are watched too, because a flip-flop in RTL takes a rise to x as a clock edge,
  // so an unknown clock enable would not show at the outputs.
  reg domains_checked = 1'b0;

  task check_domains;
    begin
      if (unknown(dut.clk_dac)) report("clk_dac", dut.clk_dac);
      if (unknown(dut.clk_adc)) report("clk_adc", dut.clk_adc);
      if (unknown(dut.clk_apb)) report("clk_apb", dut.clk_apb);
      if (unknown(dut.rst_dac)) report("rst_dac", dut.rst_dac);
      if (unknown(dut.rst_adc)) report("rst_adc", dut.rst_adc);
      if (unknown(dut.rst_apb)) report("rst_apb", dut.rst_apb);
    end
  endtask

  always @(dut.clk_dac or dut.clk_adc or dut.clk_apb or dut.rst_dac or dut.rst_adc or dut.rst_apb)
    if (domains_checked)
      check_domains;

  always @(apb_pready or apb_pslverr or apb_prdata or dac0_mark or dac1_mark
           or dac0_i or dac0_q or dac1_i or dac1_q or scan_out)
    if (checking)
      check_outputs;

  // With playback stopped and the pilots off, every DAC word is mid-scale
  // (offset binary) and every marker 0.
  always @(negedge dac_clk)
    if (checking && {dac0_i, dac0_q, dac0_mark, dac1_i, dac1_q, dac1_mark} !== {12'h800, 12'h800, 1'b0, 12'h800, 12'h800, 1'b0}) begin
      errors = errors + 1;
      if (errors <= 30)
        $display("ERROR %t fourstate: DAC outputs %h %h %b %h %h %b with playback stopped, expected words 800 and markers 0",
                 $realtime, dac0_i, dac0_q, dac0_mark, dac1_i, dac1_q, dac1_mark);
    end

  // APB3 read
  task apb_read(input [13:0] address, input [31:0] expected);
    integer cycles;
    begin
      @(posedge apb_clk);
      #1.0;
      apb_psel = 1'b1;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      @(posedge apb_clk);
      #1.0;
      apb_penable = 1'b1;
      cycles = 0;
      @(posedge apb_clk);
      while (apb_pready !== 1'b1 && cycles < 100) begin
        cycles = cycles + 1;
        @(posedge apb_clk);
      end
      if (apb_pready !== 1'b1) begin
        $display("ERROR %t fourstate: read of 0x%h not ended after 100 cycles", $realtime, address);
        errors = errors + 1;
      end
      else if (apb_pslverr !== 1'b0 || apb_prdata !== expected) begin
        $display("ERROR %t fourstate: read of 0x%h gave %h with pslverr %b, expected %h with pslverr 0",
                 $realtime, address, apb_prdata, apb_pslverr, expected);
        errors = errors + 1;
      end
      else
        $display("INFO  %t fourstate: read of 0x%h gave %h after %0d wait cycles", $realtime, address, apb_prdata, cycles);
      #1.0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task reset_pulse(input integer domain, input real width);
    begin
      $display("INFO  %t fourstate: %0s reset alone for %0.1f ns",
               $realtime, domain == 0 ? "apb" : domain == 1 ? "dac" : "adc", width);
      case (domain)
        0: apb_rst_n = 1'b0;
        1: dac_rst_n = 1'b0;
        default: adc_rst_n = 1'b0;
      endcase
      #(width);
      {apb_rst_n, dac_rst_n, adc_rst_n} = 3'b111;
      #500.0;
    end
  endtask

  // power-up with all three resets, then each reset alone
  integer domain;

  initial begin
    $timeformat(-9, 3, " ns", 10);

    #100.0;
    $display("INFO  %t fourstate: checking domain clocks and resets from here on", $realtime);
    domains_checked = 1'b1;
    check_domains;

    #100.0;
    apb_rst_n = 1'b1;
    #3.3;
    dac_rst_n = 1'b1;
    #4.4;
    adc_rst_n = 1'b1;

    #20.0;
    $display("INFO  %t fourstate: resets released, checking outputs from here on", $realtime);
    checking = 1'b1;
    check_outputs;
    #800.0;

    apb_read(14'h3800, 32'h56415747);
    apb_read(14'h3804, 32'h00000000);
    apb_read(14'h3840, 32'h00000000);
    apb_read(14'h3880, 32'h00000000);

    for (domain = 0; domain < 3; domain = domain + 1) begin
      reset_pulse(domain, 2.0);
      reset_pulse(domain, 100.0);
    end

    apb_read(14'h3800, 32'h56415747);
    apb_read(14'h3840, 32'h00000000);
    apb_read(14'h3880, 32'h00000000);

    check_outputs;
    if (errors == 0)
      $display("CHECK PASS");
    else begin
      $display("INFO  %0d errors", errors);
      $display("CHECK FAIL");
    end
    $finish(0);
  end

  initial begin
    #50000.0;
    $display("ERROR %t fourstate: watchdog", $realtime);
    $display("CHECK FAIL");
    $finish(0);
  end

endmodule
