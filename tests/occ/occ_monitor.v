`timescale 1ns/1ps

module occ_monitor #(
  parameter NAME = "dac",
  parameter real FUNC_PERIOD = 1.0,
  parameter real SCAN_PERIOD = 10.0,
  parameter integer WAIT_CYCLES = 16,
  parameter integer POWERUP_CYCLES = 8,
  parameter integer SETTLE_CYCLES = 6,
  parameter real FUNC_STOP_LIMIT = 40.0
) (
  input func_clk,
  input scan_clk,
  input scan_mode,
  input scan_en,
  input clk_out,
  input scan_shift,
  input rule_break
);

  localparam real TOLERANCE = 0.010;
  localparam real FUNC_HALF = FUNC_PERIOD / 2.0;
  localparam real SCAN_HALF = SCAN_PERIOD / 2.0;

  localparam [1:0] MODE_FUNC = 2'd0;
  localparam [1:0] MODE_SHIFT = 2'd1;
  localparam [1:0] MODE_CAPTURE = 2'd2;
  localparam [1:0] MODE_ENTRY = 2'd3;

  localparam [1:0] SOURCE_NONE = 2'd0;
  localparam [1:0] SOURCE_FUNC = 2'd1;
  localparam [1:0] SOURCE_SCAN = 2'd2;

  integer errors = 0;
  integer func_pulses = 0;
  integer scan_pulses = 0;
  integer captures = 0;
  integer power_up_rises = 0;
  reg known_required = 1'b0;

  realtime func_rise = -1.0e6;
  realtime scan_rise = -1.0e6;
  realtime out_rise = -1.0e6;
  realtime out_fall = -1.0e6;
  reg [1:0] source = SOURCE_NONE;
  reg [1:0] last_source = SOURCE_NONE;

  reg [1:0] mode = MODE_FUNC;
  reg [1:0] last_mode = MODE_FUNC;
  realtime mode_start = 0.0;
  integer mode_func_rises = 0;
  integer shift_scan_pulses = 0;
  integer shift_func_pulses = 0;
  reg func_resumed = 1'b1;

  realtime scan_en_fall = 0.0;
  realtime synchronized_fall = -1.0;
  integer capture_pulses = 0;
  realtime launch_rise = 0.0;

  function real magnitude(input real value);
    magnitude = (value < 0.0) ? -value : value;
  endfunction

  function string mode_name(input [1:0] value);
    case (value)
      MODE_FUNC: mode_name = "func";
      MODE_SHIFT: mode_name = "shift";
      MODE_CAPTURE: mode_name = "capture";
      default: mode_name = "shift entry";
    endcase
  endfunction

  task fail(input string text);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR %t occ %0s: %0s", $realtime, NAME, text);
    end
  endtask

  // source edges
  always @(posedge func_clk) begin
    func_rise = $realtime;
    mode_func_rises = mode_func_rises + 1;
    if (mode == MODE_CAPTURE && mode_func_rises == 2)
      synchronized_fall = $realtime;
    if (power_up_rises < POWERUP_CYCLES) begin
      power_up_rises = power_up_rises + 1;
      if (power_up_rises == POWERUP_CYCLES)
        known_required = 1'b1;
    end
  end

  always @(posedge scan_clk)
    scan_rise = $realtime;

  // unknown output
  always @(clk_out or known_required)
    if (known_required && clk_out !== 1'b0 && clk_out !== 1'b1)
      fail($sformatf("clk_out is %b, expected 0 or 1", clk_out));

  // mode changes
  // scan_mode rising alone from func is the ordered shift entry of the tester rules, not a capture
  wire [1:0] pin_mode = !scan_mode ? MODE_FUNC : scan_en ? MODE_SHIFT : MODE_CAPTURE;

  always @(pin_mode)
    if (pin_mode != mode && !(pin_mode == MODE_CAPTURE && mode == MODE_ENTRY)) begin
      last_mode = mode;
      mode = (pin_mode == MODE_CAPTURE && last_mode == MODE_FUNC) ? MODE_ENTRY : pin_mode;
      mode_start = $realtime;
      mode_func_rises = 0;
      func_resumed = 1'b0;

      if (last_mode == MODE_CAPTURE) begin
        captures = captures + 1;
        if (capture_pulses != 2)
          fail($sformatf("capture from %t gave %0d pulses, expected 2", scan_en_fall, capture_pulses));
      end

      if (last_mode == MODE_SHIFT)
        $display("INFO  %t occ %0s: shift ended, %0d functional and %0d scan pulses passed",
                 $realtime, NAME, shift_func_pulses, shift_scan_pulses);
      shift_scan_pulses = 0;
      shift_func_pulses = 0;

      if (mode == MODE_CAPTURE) begin
        scan_en_fall = $realtime;
        synchronized_fall = -1.0;
        capture_pulses = 0;
      end
    end

  // source and low time at each rise
  always @(posedge clk_out)
    if (!known_required)
      out_rise = $realtime;
    else begin
      if ($realtime - func_rise <= TOLERANCE && $realtime - scan_rise <= TOLERANCE)
        fail("functional and scan clock rise together, change the clock phases");

      last_source = source;
      if ($realtime - func_rise <= TOLERANCE)
        source = SOURCE_FUNC;
      else if ($realtime - scan_rise <= TOLERANCE)
        source = SOURCE_SCAN;
      else begin
        source = SOURCE_NONE;
        fail($sformatf("clk_out rises %0.3f ns after func_clk and %0.3f ns after scan_clk, expected with one of them",
                       $realtime - func_rise, $realtime - scan_rise));
      end

      if (source == SOURCE_SCAN && last_source == SOURCE_SCAN) begin
        if ($realtime - out_fall < SCAN_HALF - TOLERANCE)
          fail($sformatf("low time %0.3f ns between scan pulses, expected at least %0.3f ns",
                         $realtime - out_fall, SCAN_HALF));
      end
      else if ($realtime - out_fall < FUNC_HALF - TOLERANCE)
        fail($sformatf("low time %0.3f ns, expected at least %0.3f ns", $realtime - out_fall, FUNC_HALF));

      out_rise = $realtime;

      if (source == SOURCE_FUNC) begin
        func_pulses = func_pulses + 1;
        if (mode == MODE_FUNC && !func_resumed) begin
          func_resumed = 1'b1;
          $display("INFO  %t occ %0s: clk_out follows func_clk from its rise %0d after scan_mode fell",
                   $realtime, NAME, mode_func_rises);
        end
        if (mode == MODE_SHIFT) begin
          shift_func_pulses = shift_func_pulses + 1;
          if (last_mode != MODE_FUNC)
            fail($sformatf("functional pulse in shift entered from %0s", mode_name(last_mode)));
          else if (shift_scan_pulses > 0)
            fail("functional pulse in shift after a scan pulse");
          else if ($realtime - mode_start > FUNC_STOP_LIMIT)
            fail("functional pulse in shift more than 40 ns after scan_en rose");
        end
        if (mode == MODE_ENTRY && $realtime - mode_start > FUNC_STOP_LIMIT)
          fail("functional pulse more than 40 ns after scan_mode rose");
        if (scan_shift !== 1'b0)
          fail($sformatf("functional pulse in %0s with scan_shift at %b", mode_name(mode), scan_shift));
        if (mode == MODE_CAPTURE) begin
          capture_pulses = capture_pulses + 1;
          if (capture_pulses == 1) begin
            launch_rise = $realtime;
            if (synchronized_fall < 0.0)
              fail("launch pulse before the synchronized fall of scan_en");
            else begin
              $display("INFO  %t occ %0s: launch %0.3f ns after scan_en fell, %0.3f ns after its synchronized fall",
                       $realtime, NAME, $realtime - scan_en_fall, $realtime - synchronized_fall);
              if ($realtime - synchronized_fall < WAIT_CYCLES * FUNC_PERIOD - TOLERANCE)
                fail($sformatf("launch %0.3f ns after the synchronized fall of scan_en, expected at least %0.3f ns",
                               $realtime - synchronized_fall, WAIT_CYCLES * FUNC_PERIOD));
            end
          end
          else if (capture_pulses == 2) begin
            if (magnitude($realtime - launch_rise - FUNC_PERIOD) > TOLERANCE)
              fail($sformatf("capture pulse %0.3f ns after launch, expected %0.3f ns",
                             $realtime - launch_rise, FUNC_PERIOD));
          end
          else
            fail("more than two pulses in capture");
        end
      end

      if (source == SOURCE_SCAN) begin
        scan_pulses = scan_pulses + 1;
        if (mode == MODE_SHIFT)
          shift_scan_pulses = shift_scan_pulses + 1;
        else
          fail("scan pulse outside shift");
        if (scan_shift !== 1'b1)
          fail($sformatf("scan pulse with scan_shift at %b", scan_shift));
      end
    end

  // high time at each fall
  always @(negedge clk_out) begin
    if (known_required && source == SOURCE_FUNC && magnitude($realtime - out_rise - FUNC_HALF) > TOLERANCE)
      fail($sformatf("functional pulse high for %0.3f ns, expected %0.3f ns",
                     $realtime - out_rise, FUNC_HALF));
    if (known_required && source == SOURCE_SCAN && magnitude($realtime - out_rise - SCAN_HALF) > TOLERANCE)
      fail($sformatf("scan pulse high for %0.3f ns, expected %0.3f ns", $realtime - out_rise, SCAN_HALF));
    out_fall = $realtime;
  end

  // every functional edge passes in func after the settling cycles
  always @(posedge func_clk) begin
    #(TOLERANCE);
    if (mode == MODE_FUNC && known_required && mode_func_rises > SETTLE_CYCLES
        && magnitude(out_rise - func_rise) > TOLERANCE) begin
      fail($sformatf("func_clk rose at %t but clk_out did not follow (last rise %t)", func_rise, out_rise));
    end
  end

  // every scan edge passes in shift, except where the bench breaks the 40 ns rule on purpose
  always @(posedge scan_clk)
    if (mode == MODE_SHIFT && !rule_break) begin
      #(TOLERANCE);
      if (magnitude(out_rise - scan_rise) > TOLERANCE)
        fail($sformatf("scan_clk rose at %t in shift but clk_out did not follow (last rise %t)",
                       scan_rise, out_rise));
    end

  // shift enable off as soon as shift ends
  always @(pin_mode)
    if (pin_mode != MODE_SHIFT && known_required) begin
      #(TOLERANCE);
      if (scan_shift !== 1'b0)
        fail($sformatf("scan_shift is %b %0.3f ns after leaving shift, expected 0", scan_shift, TOLERANCE));
    end

endmodule
