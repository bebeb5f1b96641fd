`timescale 1ps/1ps

module scan_capture_tb;

  parameter WAIT_CYCLES = 16;
  parameter PERIOD = 1000;
  parameter PHASE = 0;

  reg func_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  wire clk_out;
  wire scan_shift;

  clock_controller #(
    .WAIT_CYCLES(WAIT_CYCLES)
  ) u_controller (
    .func_clk  (func_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_out),
    .scan_shift(scan_shift)
  );

  always #(PERIOD / 2) func_clk = ~func_clk;

  integer counting = 0;
  integer pulses = 0;
  time first_edge = 0;
  time rise_time = 0;

  always @(posedge func_clk) begin
    if (counting && first_edge == 0)
      first_edge = $time;
  end

  // edge number, counted from the fall of scan_en, and width of each pulse
  always @(posedge clk_out) begin
    if (counting) begin
      pulses = pulses + 1;
      rise_time = $time;
      $write("pulse %0d edge %0d", pulses, (rise_time - first_edge) / PERIOD + 1);
    end
  end

  always @(negedge clk_out) begin
    if (counting)
      $display(" width %0d", $time - rise_time);
  end

  // entry as the protocol gives it, a long shift with scan_clk idle, then capture
  initial begin
    #(20 * PERIOD + PHASE);
    scan_mode = 1'b1;
    #50000;
    scan_en = 1'b1;
    #100000;
    scan_en = 1'b0;
    counting = 1;
    #60000;
    counting = 0;
    $display("pulses %0d", pulses);
    $finish;
  end

endmodule
