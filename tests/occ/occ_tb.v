`timescale 1ns/1ps

module occ_tb;

  real dac_phase = 0.07;
  real adc_phase = 0.33;

  reg dac_clk = 1'b0;
  reg adc_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  wire clk_dac;
  wire clk_adc;
  wire shift_dac;
  wire shift_adc;
  reg rule_break = 1'b0;

  clock_controller #(.WAIT_CYCLES(16)) u_occ_dac (
    .func_clk(dac_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clk_out(clk_dac),
    .scan_shift(shift_dac)
  );

  clock_controller #(.WAIT_CYCLES(8)) u_occ_adc (
    .func_clk(adc_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clk_out(clk_adc),
    .scan_shift(shift_adc)
  );

  occ_monitor #(.NAME("dac"), .FUNC_PERIOD(1.0), .WAIT_CYCLES(16)) u_monitor_dac (
    .func_clk(dac_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clk_out(clk_dac),
    .scan_shift(shift_dac),
    .rule_break(rule_break)
  );

  occ_monitor #(.NAME("adc"), .FUNC_PERIOD(2.0), .WAIT_CYCLES(8)) u_monitor_adc (
    .func_clk(adc_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clk_out(clk_adc),
    .scan_shift(shift_adc),
    .rule_break(rule_break)
  );

  // functional clocks
  initial begin
    if ($value$plusargs("dac_phase=%f", dac_phase))
      $display("INFO  dac_clk phase %0.3f ns", dac_phase);
    #(dac_phase);
    forever #0.5 dac_clk = ~dac_clk;
  end

  initial begin
    if ($value$plusargs("adc_phase=%f", adc_phase))
      $display("INFO  adc_clk phase %0.3f ns", adc_phase);
    #(adc_phase);
    forever #1.0 adc_clk = ~adc_clk;
  end

  // tester
  reg scan_running = 1'b0;
  realtime last_change = -1.0e6;
  integer capture_count = 0;

  // Scan pulses sit on a 10 ns grid and keep 40 ns clear of every change of scan_en or scan_mode.
  task automatic scan_pulses(input integer count);
    integer i;
    realtime start;
    begin
      for (i = 0; i < count; i = i + 1) begin
        start = ($realtime > last_change + 40.0) ? $realtime : last_change + 40.0;
        start = 10.0 * $ceil(start / 10.0);
        #(start - $realtime);
        scan_clk = 1'b1;
        #5.0;
        scan_clk = 1'b0;
      end
    end
  endtask

  always begin : free_running
    realtime start;
    wait (scan_running);
    start = ($realtime > last_change + 40.0) ? $realtime : last_change + 40.0;
    start = 10.0 * $ceil(start / 10.0);
    #(start - $realtime);
    if (scan_running && $realtime >= last_change + 40.0) begin
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
    end
  end

  task set_mode(input mode_bit, input enable_bit);
    begin
      if (scan_running) begin
        @(negedge scan_clk);
        #1.0;
      end
      else if (scan_clk)
        @(negedge scan_clk);
      if (scan_mode && scan_en && mode_bit && !enable_bit)
        capture_count = capture_count + 1;
      {scan_mode, scan_en} = {mode_bit, enable_bit};
      last_change = $realtime;
    end
  endtask

  task start_case(input integer number, input [8*72-1:0] text);
    $display("CASE %0d %t: %0s", number, $realtime, text);
  endtask

  // The functional clocks start at their phase and have periods of 1 and 2 ns, so a change at
  // 10 ns steps plus an offset meets both at a fixed point of their cycle.
  task wait_until(input realtime offset);
    realtime target;
    begin
      target = 10.0 * $ceil($realtime / 10.0) + offset;
      #(target - $realtime);
    end
  endtask

  // tester rules
  integer tester_errors = 0;
  realtime pin_change = -1.0e6;
  reg pin_mode_func = 1'b1;
  realtime capture_start = 0.0;
  reg in_capture = 1'b0;
  reg in_entry = 1'b0;

  // scan_mode rising alone from func starts the ordered shift entry, which is not a capture
  always @(scan_mode or scan_en) begin
    if (scan_clk) begin
      $display("ERROR %t tester: scan_en or scan_mode changed while scan_clk is high", $realtime);
      tester_errors = tester_errors + 1;
    end
    if (in_capture && !(scan_mode && !scan_en) && $realtime - capture_start < 60.0) begin
      $display("ERROR %t tester: capture lasted %0.3f ns, less than 60 ns", $realtime, $realtime - capture_start);
      tester_errors = tester_errors + 1;
    end
    if (!in_capture && !in_entry && scan_mode && !scan_en) begin
      if (pin_mode_func)
        in_entry = 1'b1;
      else
        capture_start = $realtime;
    end
    if (!(scan_mode && !scan_en))
      in_entry = 1'b0;
    in_capture = scan_mode && !scan_en && !in_entry;
    pin_mode_func = !scan_mode;
    pin_change = $realtime;
  end

  always @(posedge scan_clk)
    if ($realtime - pin_change < 40.0) begin
      if (rule_break)
        $display("INFO  %t tester: scan_clk rose %0.3f ns after a mode change, on purpose", $realtime, $realtime - pin_change);
      else begin
        $display("ERROR %t tester: scan_clk rose %0.3f ns after a mode change", $realtime, $realtime - pin_change);
        tester_errors = tester_errors + 1;
      end
    end

  // cases
  integer i;
  integer errors;

  initial begin
    $timeformat(-9, 3, " ns", 10);

    start_case(0, "power-up in func, scan_clk held low");
    #200.0;

    start_case(1, "func, shift, capture with scan_clk idle, shift, func");
    set_mode(1'b1, 1'b1);
    scan_pulses(6);
    #2.1;
    set_mode(1'b1, 1'b0);
    #75.3;
    set_mode(1'b1, 1'b1);
    scan_pulses(6);
    #3.4;
    set_mode(1'b0, 1'b0);
    #150.0;

    start_case(2, "capture with scan_clk pulsing");
    set_mode(1'b1, 1'b1);
    scan_pulses(3);
    #1.0;
    set_mode(1'b1, 1'b0);
    scan_pulses(3);
    #1.7;
    set_mode(1'b1, 1'b1);
    scan_pulses(3);
    #2.6;
    set_mode(1'b0, 1'b0);
    #150.0;

    start_case(3, "func to shift 1 ns after a scan_clk fall, scan_clk running");
    scan_running = 1'b1;
    #100.0;
    set_mode(1'b1, 1'b1);
    #200.0;
    set_mode(1'b1, 1'b0);
    #100.0;
    set_mode(1'b1, 1'b1);
    #100.0;
    set_mode(1'b0, 1'b0);
    #150.0;
    @(negedge scan_clk);
    scan_running = 1'b0;
    #50.0;

    start_case(4, "several captures in a row");
    set_mode(1'b1, 1'b1);
    scan_pulses(2);
    for (i = 0; i < 6; i = i + 1) begin
      #(1.3 + 0.6 * i);
      set_mode(1'b1, 1'b0);
      if (i % 2) begin
        scan_pulses(2);
        if ($realtime < last_change + 60.0)
          #(last_change + 60.0 - $realtime);
      end
      else
        #(60.0 + 7.9 * i);
      #(0.4 + 0.3 * i);
      set_mode(1'b1, 1'b1);
      if (i % 3)
        scan_pulses(i % 3);
      else
        #45.0;
    end
    #2.2;
    set_mode(1'b0, 1'b0);
    #150.0;

    start_case(5, "capture straight back to func");
    set_mode(1'b1, 1'b1);
    scan_pulses(2);
    #1.1;
    set_mode(1'b1, 1'b0);
    #70.2;
    set_mode(1'b0, 1'b0);
    #150.0;

    // The second review's case: scan_clk rises soon after scan_en, while the functional clocks
    // still run. Only the scan-side interlock keeps the two sources apart here.
    start_case(6, "func to shift, scan_clk 4 ns after scan_en, 40 ns rule broken on purpose");
    rule_break = 1'b1;
    set_mode(1'b1, 1'b1);
    #4.0;
    for (i = 0; i < 8; i = i + 1) begin
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
      #5.0;
    end
    #45.0;
    set_mode(1'b0, 1'b0);
    #150.0;
    rule_break = 1'b0;

    // Twelve entries 0.17 ns apart cover a 2 ns adc_clk cycle and two dac_clk cycles.
    start_case(7, "func to shift with scan_mode and scan_en together, twelve phases");
    for (i = 0; i < 12; i = i + 1) begin
      wait_until(1.0 + 0.17 * i);
      set_mode(1'b1, 1'b1);
      scan_pulses(2);
      #1.3;
      set_mode(1'b1, 1'b0);
      #70.0;
      set_mode(1'b0, 1'b0);
      #40.0;
    end
    #110.0;

    start_case(8, "func to shift with scan_mode first and scan_en 50 ns later, three phases");
    for (i = 0; i < 3; i = i + 1) begin
      wait_until(1.0 + 0.61 * i);
      set_mode(1'b1, 1'b0);
      #50.0;
      set_mode(1'b1, 1'b1);
      scan_pulses(3);
      #1.3;
      set_mode(1'b1, 1'b0);
      #70.0;
      set_mode(1'b1, 1'b1);
      scan_pulses(1);
      #2.1;
      set_mode(1'b0, 1'b0);
      #60.0;
    end
    #90.0;

    // scan_clk rises 1.5 ns after a joint rise of scan_mode and scan_en. The dac controller sets its
    // stopped flag at the fourth dac_clk rise after the change, at least 3 ns later, so this edge falls
    // inside the stop window of both controllers at every phase and must be held off by the scan-side gate.
    start_case(9, "scan_clk 1.5 ns after scan_en, in the stop window of both controllers");
    rule_break = 1'b1;
    for (i = 0; i < 4; i = i + 1) begin
      wait_until(1.0 + 0.29 * i);
      set_mode(1'b1, 1'b1);
      #1.5;
      repeat (4) begin
        scan_clk = 1'b1;
        #5.0;
        scan_clk = 1'b0;
        #5.0;
      end
      #1.0;
      set_mode(1'b0, 1'b0);
      #60.0;
    end
    rule_break = 1'b0;
    #90.0;

    errors = u_monitor_dac.errors + u_monitor_adc.errors + tester_errors;
    $display("INFO  dac: %0d functional and %0d scan pulses, %0d of %0d captures checked",
             u_monitor_dac.func_pulses, u_monitor_dac.scan_pulses, u_monitor_dac.captures, capture_count);
    $display("INFO  adc: %0d functional and %0d scan pulses, %0d of %0d captures checked",
             u_monitor_adc.func_pulses, u_monitor_adc.scan_pulses, u_monitor_adc.captures, capture_count);
    if (u_monitor_dac.captures != capture_count || u_monitor_adc.captures != capture_count) begin
      $display("ERROR %t: the monitors checked fewer captures than the bench ran", $realtime);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("CHECK PASS");
    else begin
      $display("INFO  %0d errors", errors);
      $display("CHECK FAIL");
    end
    $finish(0);
  end

  initial begin
    #20000.0;
    $display("ERROR %t: watchdog", $realtime);
    $display("CHECK FAIL");
    $finish(0);
  end

endmodule
