`timescale 1ns/1ps

module scan_tb;

  reg         dac_clk = 1'b0;
  reg         adc_clk = 1'b0;
  reg         apb_clk = 1'b0;
  reg         scan_clk = 1'b0;
  reg         scan_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg         apb_rst_n = 1'b0;
  reg         dac_rst_n = 1'b0;
  reg         adc_rst_n = 1'b0;
  reg  [15:0] scan_in = 16'b0;
  wire [15:0] scan_out;

  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [11:0] dac0_i;
  wire [11:0] dac0_q;
  wire [11:0] dac1_i;
  wire [11:0] dac1_q;
  wire        dac0_mark;
  wire        dac1_mark;

  varazze_awg dut (
    .dac_clk    (dac_clk),
    .adc_clk    (adc_clk),
    .apb_clk    (apb_clk),
    .scan_clk   (scan_clk),
    .apb_rst_n  (apb_rst_n),
    .dac_rst_n  (dac_rst_n),
    .adc_rst_n  (adc_rst_n),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (14'd0),
    .apb_pwdata (32'd0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .adc_data   (12'd0),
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

  // free-running clocks at unrelated phases
  initial begin
    #0.13;
    forever #0.5 dac_clk = ~dac_clk;
  end

  initial begin
    #0.71;
    forever #1.0 adc_clk = ~adc_clk;
  end

  initial begin
    #2.9;
    forever #5.0 apb_clk = ~apb_clk;
  end

  integer log_file;
  integer cycles;
  integer seed;

  // shift enables at the controllers, by the cell pin names that survive flattening
  wire dac_shift_enable = dut.\u_occ_dac.u_shift_and.Y ;
  wire adc_shift_enable = dut.\u_occ_adc.u_shift_and.Y ;

  // domain clock edges, and those that find the domain's shift enable at 1
  integer dac_pulses = 0;
  integer adc_pulses = 0;
  integer apb_pulses = 0;
  integer dac_shifting = 0;
  integer adc_shifting = 0;
  integer apb_shifting = 0;

  always @(posedge dut.clk_dac) begin
    dac_pulses = dac_pulses + 1;
    if (dac_shift_enable)
      dac_shifting = dac_shifting + 1;
  end

  always @(posedge dut.clk_adc) begin
    adc_pulses = adc_pulses + 1;
    if (adc_shift_enable)
      adc_shifting = adc_shifting + 1;
  end

  always @(posedge dut.clk_apb) begin
    apb_pulses = apb_pulses + 1;
    if (scan_en)
      apb_shifting = apb_shifting + 1;
  end

  task clear_pulses;
    begin
      dac_pulses = 0;
      adc_pulses = 0;
      apb_pulses = 0;
      dac_shifting = 0;
      adc_shifting = 0;
      apb_shifting = 0;
    end
  endtask

  task report_pulses(input [8*8-1:0] step);
    begin
      $fdisplay(log_file, "pulses %0s %0d %0d %0d", step, dac_pulses, adc_pulses, apb_pulses);
      $fdisplay(log_file, "shifting %0s %0d %0d %0d", step, dac_shifting, adc_shifting, apb_shifting);
    end
  endtask

  // constant, alternating, then random bits, a different stream per chain
  function [15:0] pattern(input integer cycle);
    integer chain;
    begin
      for (chain = 0; chain < 16; chain = chain + 1) begin
        if (cycle < 24)
          pattern[chain] = 1'b0;
        else if (cycle < 48)
          pattern[chain] = 1'b1;
        else if (cycle < 112)
          pattern[chain] = cycle[0];
        else
          pattern[chain] = $random(seed);
      end
    end
  endfunction

  // scan_clk low for 5 ns, then high for 5 ns
  task shift(input integer step);
    integer cycle;
    begin
      clear_pulses;
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        #1.0;
        scan_in = pattern(cycle);
        #3.5;
        $fdisplay(log_file, "shift %0d %0d %b %b", step, cycle, scan_in, scan_out);
        #0.5;
        scan_clk = 1'b1;
        #5.0;
        scan_clk = 1'b0;
      end
      report_pulses(step == 1 ? "shift1" : step == 2 ? "shift2" : "shift3");
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    log_file = $fopen("scan.log", "w");
    if (cycles <= 0) begin
      $fdisplay(log_file, "error no +cycles given");
      $finish;
    end

    // func with reset, then func for a while
    #60.0;
    apb_rst_n = 1'b1;
    dac_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    #100.0;
    $fdisplay(log_file, "idle func %b", scan_out);

    // ordered shift entry, scan_mode first and scan_en 60 ns later
    clear_pulses;
    scan_mode = 1'b1;
    #60.0;
    scan_en = 1'b1;
    #50.0;
    report_pulses("enter1");

    shift(1);

    // capture, with one scan_clk pulse for the apb domain
    #10.0;
    clear_pulses;
    scan_en = 1'b0;
    #50.0;
    $fdisplay(log_file, "idle capture %b", scan_out);
    scan_clk = 1'b1;
    #5.0;
    scan_clk = 1'b0;
    #45.0;
    scan_en = 1'b1;
    report_pulses("capture");
    #50.0;

    shift(2);

    // back to func through a capture, since scan_mode may fall only 40 ns after scan_en,
    // then scan_mode and scan_en together, as the bench run scan enters shift
    #10.0;
    scan_en = 1'b0;
    #50.0;
    scan_mode = 1'b0;
    #200.0;
    clear_pulses;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #50.0;
    report_pulses("enter2");

    shift(3);

    $fdisplay(log_file, "done");
    $fclose(log_file);
    $finish;
  end

endmodule
