module clock_controller #(
  parameter WAIT_CYCLES = 16
) (
  input  func_clk,
  input  scan_clk,
  input  scan_mode,
  input  scan_en,
  output clk_out,
  output scan_shift
);

  localparam COUNT_WIDTH = (WAIT_CYCLES <= 4)   ? 2 :
                           (WAIT_CYCLES <= 8)   ? 3 :
                           (WAIT_CYCLES <= 16)  ? 4 :
                           (WAIT_CYCLES <= 32)  ? 5 :
                           (WAIT_CYCLES <= 64)  ? 6 :
                           (WAIT_CYCLES <= 128) ? 7 : 8;

  localparam integer LAST_WAIT = WAIT_CYCLES - 1;

  localparam HOLD  = 2'd0;
  localparam ARMED = 2'd1;
  localparam DELAY = 2'd2;
  localparam PULSE = 2'd3;

  wire mode_sync;
  wire shift_sync;
  wire scan_enable;
  wire functional_gclk;
  wire scan_gclk;

  reg [1:0]             phase;
  reg [1:0]             phase_next;
  reg [COUNT_WIDTH-1:0] count;
  reg [COUNT_WIDTH-1:0] count_next;
  reg                   functional_enable;
  reg                   functional_stopped;

  // mode and shift enable on the raw functional clock
  sync_2ff #(
    .WIDTH(2)
  ) u_sync (
    .clk(func_clk),
    .d  ({scan_mode, scan_en}),
    .q  ({mode_sync, shift_sync})
  );

  // capture sequence: wait after the fall of scan_en, then two pulses
  always @(*) begin
    phase_next = phase;
    count_next = count;
    if (!mode_sync) begin
      phase_next = HOLD;
      count_next = {COUNT_WIDTH{1'b0}};
    end else begin
      case (phase)
        HOLD: begin
          if (shift_sync)
            phase_next = ARMED;
        end
        ARMED: begin
          if (!shift_sync) begin
            phase_next = DELAY;
            count_next = {COUNT_WIDTH{1'b0}};
          end
        end
        DELAY: begin
          if (shift_sync) begin
            phase_next = ARMED;
          end else if (count == LAST_WAIT[COUNT_WIDTH-1:0]) begin
            phase_next = PULSE;
            count_next = {COUNT_WIDTH{1'b0}};
          end else begin
            count_next = count + 1'b1;
          end
        end
        default: begin
          if (count == {{(COUNT_WIDTH-1){1'b0}}, 1'b1})
            phase_next = HOLD;
          else
            count_next = count + 1'b1;
        end
      endcase
    end
  end

  // in func the enable depends on mode_sync alone, so it is known a few
  // cycles after power-up without any reset
  wire functional_enable_next = ~mode_sync | (phase_next == PULSE);

  always @(posedge func_clk) begin
    phase <= phase_next;
    count <= count_next;
    functional_enable <= functional_enable_next;
    functional_stopped <= ~functional_enable & ~functional_enable_next;
  end

  // scan side opens only after the last functional pulse has ended
  assign scan_enable = scan_mode & scan_en & functional_stopped;

  // shift enable of the domain's scan flops
  // It rises only once the functional clock has stopped, so that the edges that the controller still passes after
  // a joint rise of scan_mode and scan_en capture instead of shift. The flow connects the SE pins to this cell,
  // which has no load in the RTL and is kept for that.
  (* keep *)
  AND3x2_ASAP7_75t_R u_shift_and (
    .A(scan_mode),
    .B(scan_en),
    .C(functional_stopped),
    .Y(scan_shift)
  );

  clock_gate u_functional_gate (
    .clk        (func_clk),
    .enable     (functional_enable),
    .test_enable(1'b0),
    .gclk       (functional_gclk)
  );

  clock_gate u_scan_gate (
    .clk        (scan_clk),
    .enable     (scan_enable),
    .test_enable(1'b0),
    .gclk       (scan_gclk)
  );

  clock_or u_clock_or (
    .clk0   (functional_gclk),
    .clk1   (scan_gclk),
    .clk_out(clk_out)
  );

endmodule
