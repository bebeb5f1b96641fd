`timescale 1ns/1ps

module varazze_awg_tb;

  localparam logic [13:0] SEG0 = 14'h0000;
  localparam logic [13:0] SEG1 = 14'h1000;
  localparam logic [13:0] PLAN = 14'h2000;
  localparam logic [13:0] SEQ = 14'h2800;
  localparam logic [13:0] CAP0 = 14'h2C00;
  localparam logic [13:0] CAP1 = 14'h3000;
  localparam logic [13:0] ID = 14'h3800;
  localparam logic [13:0] STATUS = 14'h3804;
  localparam logic [13:0] SEQ_CTRL = 14'h3840;
  localparam logic [13:0] SEQ_STATUS = 14'h3844;
  localparam logic [13:0] PILOT_EN = 14'h3848;
  localparam logic [13:0] PILOT_FREQ = 14'h3850;
  localparam logic [13:0] CORR0 = 14'h3860;
  localparam logic [13:0] CORR1 = 14'h3864;
  localparam logic [13:0] EST_CTRL = 14'h3880;
  localparam logic [13:0] CAP_STATUS = 14'h3884;
  localparam logic [13:0] WINDOW_COUNT = 14'h3888;
  localparam logic [13:0] TRK_CTRL = 14'h388C;
  localparam logic [13:0] BIN_COEF = 14'h3890;
  localparam logic [13:0] BIN_REF = 14'h38A0;
  localparam logic [13:0] MAG_MIN = 14'h38B0;
  localparam logic [13:0] GAIN = 14'h38B8;
  localparam logic [13:0] BIN_RESULT = 14'h38C0;
  localparam logic [13:0] TRK_ERR = 14'h38D0;
  localparam logic [13:0] TRK_CORR0 = 14'h38D4;
  localparam logic [13:0] TRK_CORR1 = 14'h38D8;
  localparam logic [13:0] TRK_STATUS = 14'h38DC;

  localparam int RING = 4096;
  localparam int HISTORY = 8192;

  // ports

  logic dac_clk = 0;
  logic adc_clk = 0;
  logic apb_clk = 0;
  logic scan_clk = 0;
  logic apb_rst_n = 0;
  logic dac_rst_n = 0;
  logic adc_rst_n = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [13:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [11:0] adc_data = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;

  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [11:0] dac0_i;
  wire [11:0] dac0_q;
  wire dac0_mark;
  wire [11:0] dac1_i;
  wire [11:0] dac1_q;
  wire dac1_mark;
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

  // clocks
  // adc_clk and apb_clk are offset so that no edge meets a dac_clk edge

  real dac_period = 1.0;
  real adc_period = 2.0;
  real apb_period = 10.0;
  real scan_period = 10.0;
  bit scan_clock_on = 0;
  string test_name = "workload";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", dac_period));
    forever begin
      #(dac_period / 2.0);
      dac_clk = ~dac_clk;
    end
  end

  initial begin
    #(adc_period / 8.0);
    forever begin
      adc_clk = 1;
      #(adc_period / 2.0);
      adc_clk = 0;
      #(adc_period / 2.0);
    end
  end

  initial begin
    #0.3;
    forever begin
      apb_clk = 1;
      #(apb_period / 2.0);
      apb_clk = 0;
      #(apb_period / 2.0);
    end
  end

  initial begin
    #0.7;
    forever begin
      #(scan_period / 2.0);
      if (scan_clock_on)
        scan_clk = ~scan_clk;
      else
        scan_clk = 0;
    end
  end

  // test inputs are read beside this file, because the bench runs from the project's root
  // even when it is a patched copy

  function automatic string source_folder();
    string path;
    int slash;
    path = `__FILE__;
    slash = -1;
    for (int i = 0; i < path.len(); i++)
      if (path[i] == "/")
        slash = i;
    return slash < 0 ? "" : path.substr(0, slash);
  endfunction

  string cases_folder = {source_folder(), "../tests/cases/"};

  // reporting

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 60)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endtask

  real watchdog_ns = 400000.0;

  initial begin
    #1;
    #(watchdog_ns);
    $display("ERROR %0.3f ns: watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // cycle counts and output samples

  longint dac_cycle = 0;
  real dac_edge_ns [RING];

  always @(posedge dac_clk) begin
    dac_cycle <= dac_cycle + 1;
    dac_edge_ns[(dac_cycle + 1) % RING] <= $realtime;
  end

  logic [11:0] ring_i [2][RING];
  logic [11:0] ring_q [2][RING];
  logic ring_mark [2][RING];
  logic [11:0] port_i [2];
  logic [11:0] port_q [2];
  int out_i [2];
  int out_q [2];
  logic out_mark [2];

  function automatic int sext12(input logic [11:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int sat12(input int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  // offset-binary DAC words
  // a port word is the saturated two's complement sum with bit 11 inverted

  function automatic logic [11:0] dac_word(input int value);
    logic [11:0] word;
    word = 12'(sat12(value));
    return {~word[11], word[10:0]};
  endfunction

  function automatic int dac_value(input logic [11:0] word);
    return sext12({~word[11], word[10:0]});
  endfunction

  // pilot prediction, from the model's table

  logic [7:0] pilot_table [0:63];
  logic [31:0] pilot_freq [2][2];
  longint pilot_tau [2][2];
  bit pilot_on [2][2];

  // correction phase as steps of the correction in effect, in output cycles
  int corr_steps = 0;
  longint corr_at [4];
  longint corr_value [4][2];

  function automatic int pilot_sin(input int index);
    int low;
    low = index & 63;
    case ((index >> 6) & 3)
      0: return int'(pilot_table[low]);
      1: return int'(pilot_table[63 - low]);
      2: return -int'(pilot_table[low]);
      default: return -int'(pilot_table[63 - low]);
    endcase
  endfunction

  function automatic int pilot_cos(input int index);
    return pilot_sin((index + 64) & 255);
  endfunction

  function automatic logic [31:0] corr_phase(input int band, input longint t);
    logic [63:0] phase;
    longint previous;
    phase = 0;
    previous = 0;
    for (int i = 0; i < corr_steps; i++) begin
      if (t > corr_at[i])
        phase += (corr_value[i][band] - previous) * (t - corr_at[i]);
      previous = corr_value[i][band];
    end
    return phase[31:0];
  endfunction

  function automatic void pilot_pair(input int band, input int k, input longint t, output int value_i, output int value_q);
    logic [63:0] wide;
    logic [31:0] phase;
    wide = pilot_freq[band][k] * (t - pilot_tau[band][k]);
    phase = wide[31:0] + corr_phase(band, t);
    value_i = pilot_cos(int'(phase[31:24]));
    value_q = pilot_sin(int'(phase[31:24]));
  endfunction

  function automatic void pilot_sum(input int band, input longint t, output int value_i, output int value_q);
    int pi;
    int pq;
    value_i = 0;
    value_q = 0;
    for (int k = 0; k < 2; k++) begin
      if (pilot_on[band][k]) begin
        pilot_pair(band, k, t, pi, pq);
        value_i += pi;
        value_q += pq;
      end
    end
  endfunction

  // expected streams

  localparam int FLAG_MARK_A = 1;
  localparam int FLAG_MARK_B = 2;
  localparam int FLAG_GROUP = 4;
  localparam int FLAG_SWITCH = 8;
  localparam int FLAG_EITHER = 16;
  localparam int FLAG_LOOP_START = 32;
  localparam int FLAG_LOOP_END = 64;
  localparam int FLAG_LAST = 128;

  logic [135:0] expect_mem [0:16383];
  int segment_start [64];
  int segment_mark [64];
  int segment_loop [64];
  int segment_count = 0;

  task automatic load_expect(input string file);
    int line;
    bit fresh;
    for (int i = 0; i < 16384; i++)
      expect_mem[i] = '1;
    $readmemh(file, expect_mem);
    segment_count = 0;
    fresh = 1;
    for (line = 0; line < 16384; line++) begin
      if (fresh) begin
        segment_start[segment_count] = line;
        segment_mark[segment_count] = -1;
        segment_loop[segment_count] = line;
        fresh = 0;
      end
      if (expect_mem[line][128] && segment_mark[segment_count] < 0)
        segment_mark[segment_count] = line;
      if (expect_mem[line][128 + 5])
        segment_loop[segment_count] = line;
      if (expect_mem[line][128 + 7]) begin
        segment_count++;
        fresh = 1;
        if (line + 1 >= 16384 || expect_mem[line + 1] === '1)
          break;
      end
    end
    note($sformatf("%s: %0d expected segments", file, segment_count));
  endtask

  function automatic int data_field(input logic [63:0] data, input int band, input int rail);
    logic [15:0] value;
    value = data[32 * band + 16 * rail +: 16];
    return int'(signed'(value));
  endfunction

  // stream checker, one call per dac_clk cycle

  localparam int STOPPED = 0;
  localparam int ARMED = 1;
  localparam int PLAYING = 2;

  bit check_on = 0;
  int check_state = STOPPED;
  int check_segment = 0;
  int check_line = 0;
  int marks_seen = 0;
  int segments_done = 0;
  bit alive_a;
  bit alive_b;
  int switch_new [2];
  bit group_old [2];
  bit group_new [2];
  int mismatches = 0;
  longint matched [2];
  longint played = 0;
  bit counting = 0;
  real playback_end_ns = 0.0;

  // expected words of the format run, by pass, band, rail and kind
  localparam int WORD_TOP = 0;
  localparam int WORD_BOTTOM = 1;
  localparam int WORD_MID = 2;
  localparam int WORD_BELOW_MID = 3;
  localparam int WORD_ABOVE_MID = 4;
  localparam int PILOT_HIGH = 5;
  localparam int PILOT_LOW = 6;

  int format_pass = -1;
  int format_count [2][2][2][7];

  task automatic tally_format(input int band, input logic [63:0] data, input int pilot_i, input int pilot_q);
    int sample;
    int pilot;
    logic [11:0] word;
    for (int rail = 0; rail < 2; rail++) begin
      sample = data_field(data, band, rail);
      pilot = rail == 0 ? pilot_i : pilot_q;
      word = dac_word(sample + pilot);
      case (word)
        12'hFFF: format_count[format_pass][band][rail][WORD_TOP]++;
        12'h000: format_count[format_pass][band][rail][WORD_BOTTOM]++;
        12'h800: format_count[format_pass][band][rail][WORD_MID]++;
        12'h7FF: format_count[format_pass][band][rail][WORD_BELOW_MID]++;
        12'h801: format_count[format_pass][band][rail][WORD_ABOVE_MID]++;
        default: ;
      endcase
      if (sample <= 2047 && sample + pilot > 2047)
        format_count[format_pass][band][rail][PILOT_HIGH]++;
      if (sample >= -2048 && sample + pilot < -2048)
        format_count[format_pass][band][rail][PILOT_LOW]++;
    end
  endtask

  function automatic bit sample_matches(input int band, input logic [63:0] data, input bit mark, input int pilot_i, input int pilot_q);
    logic [11:0] want_i;
    logic [11:0] want_q;
    want_i = dac_word(data_field(data, band, 0) + pilot_i);
    want_q = dac_word(data_field(data, band, 1) + pilot_q);
    return (port_i[band] === want_i) && (port_q[band] === want_q) && (out_mark[band] === mark);
  endfunction

  task automatic report_mismatch(input int band, input logic [63:0] data, input bit mark, input int pilot_i, input int pilot_q, input string what);
    mismatches++;
    if (mismatches <= 12)
      fail($sformatf("band %0d %s line %0d cycle %0d: expected i %h q %h mark %0d, seen i %h q %h mark %0d",
                     band, what, check_line, dac_cycle,
                     dac_word(data_field(data, band, 0) + pilot_i), dac_word(data_field(data, band, 1) + pilot_q), mark,
                     port_i[band], port_q[band], out_mark[band]));
    else
      errors++;
  endtask

  task automatic resolve_group(input int band);
    if (!switch_new[band]) begin
      if (!group_old[band] && group_new[band])
        switch_new[band] = 1;
    end
  endtask

  task automatic check_sample();
    int pilot_i [2];
    int pilot_q [2];
    logic [135:0] line;
    int flags;
    bit match_a;
    bit match_b;
    bit any_mark;

    for (int band = 0; band < 2; band++)
      pilot_sum(band, dac_cycle, pilot_i[band], pilot_q[band]);
    any_mark = out_mark[0] | out_mark[1];

    if (check_state == ARMED && any_mark) begin
      if (counting && played == 0)
        $display("FIGURE playback_start_ns %0.1f", $realtime);
      check_state = PLAYING;
      check_line = segment_mark[check_segment];
      alive_a = 1;
      alive_b = 1;
      for (int band = 0; band < 2; band++) begin
        switch_new[band] = 0;
        group_old[band] = 1;
        group_new[band] = 1;
      end
    end

    if (check_state != PLAYING) begin
      for (int band = 0; band < 2; band++) begin
        if (!sample_matches(band, 64'd0, 1'b0, pilot_i[band], pilot_q[band]))
          report_mismatch(band, 64'd0, 1'b0, pilot_i[band], pilot_q[band], check_state == ARMED ? "before start" : "stopped");
      end
      return;
    end

    line = expect_mem[check_line];
    flags = int'(line[135:128]);
    if (any_mark)
      marks_seen++;

    if (flags & FLAG_EITHER) begin
      match_a = 1;
      match_b = 1;
      for (int band = 0; band < 2; band++) begin
        match_a &= sample_matches(band, line[127:64], flags[0], pilot_i[band], pilot_q[band]);
        match_b &= sample_matches(band, line[63:0], flags[1], pilot_i[band], pilot_q[band]);
      end
      if (alive_a && !match_a && !alive_b)
        report_mismatch(0, line[127:64], flags[0], pilot_i[0], pilot_q[0], "old variant");
      if (alive_b && !match_b && !alive_a)
        report_mismatch(0, line[63:0], flags[1], pilot_i[0], pilot_q[0], "new variant");
      if (alive_a && alive_b && !match_a && !match_b)
        report_mismatch(0, line[127:64], flags[0], pilot_i[0], pilot_q[0], "neither variant");
      alive_a &= match_a;
      alive_b &= match_b;
    end else if (flags & FLAG_SWITCH) begin
      for (int band = 0; band < 2; band++) begin
        if (flags & FLAG_GROUP) begin
          resolve_group(band);
          group_old[band] = !switch_new[band];
          group_new[band] = 1;
        end
        match_a = sample_matches(band, line[127:64], flags[0], pilot_i[band], pilot_q[band]);
        match_b = sample_matches(band, line[63:0], flags[1], pilot_i[band], pilot_q[band]);
        if ((group_old[band] || group_new[band]) && !(group_old[band] && match_a) && !(group_new[band] && match_b))
          report_mismatch(band, group_old[band] ? line[127:64] : line[63:0], group_old[band] ? flags[0] : flags[1],
                          pilot_i[band], pilot_q[band], "switch");
        group_old[band] &= match_a;
        group_new[band] &= match_b;
      end
    end else begin
      for (int band = 0; band < 2; band++) begin
        if (sample_matches(band, line[127:64], flags[0], pilot_i[band], pilot_q[band]))
          matched[band]++;
        else
          report_mismatch(band, line[127:64], flags[0], pilot_i[band], pilot_q[band], "");
        if (format_pass >= 0)
          tally_format(band, line[127:64], pilot_i[band], pilot_q[band]);
      end
      played++;
    end

    if (flags & FLAG_LOOP_END)
      check_line = segment_loop[check_segment];
    else if (flags & FLAG_LAST) begin
      if (flags & FLAG_SWITCH) begin
        for (int band = 0; band < 2; band++)
          resolve_group(band);
        note($sformatf("switch segment %0d ended, band 0 %s, band 1 %s", check_segment,
                       switch_new[0] ? "new" : "old", switch_new[1] ? "new" : "old"));
      end
      if (flags & FLAG_EITHER)
        note($sformatf("either segment %0d ended: old %0d new %0d", check_segment, alive_a, alive_b));
      check_state = STOPPED;
      playback_end_ns = $realtime;
      segments_done++;
    end else
      check_line++;
  endtask

  // every DAC word at mid-scale and both markers low, checked at each cycle while set
  bit midscale_watch = 0;
  int midscale_cycles = 0;

  always @(negedge dac_clk) begin
    port_i[0] = dac0_i;
    port_q[0] = dac0_q;
    port_i[1] = dac1_i;
    port_q[1] = dac1_q;
    out_mark[0] = dac0_mark;
    out_mark[1] = dac1_mark;
    if (midscale_watch) begin
      midscale_cycles++;
      if ({dac0_i, dac0_q, dac1_i, dac1_q} !== {4{12'h800}} || {dac0_mark, dac1_mark} !== 2'b00)
        fail($sformatf("cycle %0d: DAC words %h %h %h %h markers %b%b, not mid-scale 800 with markers 0",
                       dac_cycle, dac0_i, dac0_q, dac1_i, dac1_q, dac0_mark, dac1_mark));
    end
    for (int band = 0; band < 2; band++) begin
      out_i[band] = dac_value(port_i[band]);
      out_q[band] = dac_value(port_q[band]);
      ring_i[band][dac_cycle % RING] = out_i[band][11:0];
      ring_q[band][dac_cycle % RING] = out_q[band][11:0];
      ring_mark[band][dac_cycle % RING] = out_mark[band];
    end
    if (check_on)
      check_sample();
  end

  task automatic arm(input int segment);
    check_segment = segment;
    check_state = ARMED;
    marks_seen = 0;
  endtask

  // apb master

  longint apb_start_cycle;
  longint apb_end_cycle;
  real apb_start_ns;
  real apb_end_ns;
  int apb_wait_cycles;
  bit apb_abort = 0;
  bit prdata_monitor = 0;

  task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int waited;
    aborted = 0;
    rdata = 0;
    error = 0;
    @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_start_cycle = dac_cycle;
    apb_start_ns = $realtime;
    @(negedge apb_clk);
    apb_penable = 1;
    waited = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_abort) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited > 300) begin
        fail($sformatf("apb access to %h started at %0.1f ns got no apb_pready in 300 cycles; the master drops it",
                       address, apb_start_ns));
        aborted = 1;
        break;
      end
    end
    apb_wait_cycles = waited;
    rdata = apb_prdata;
    error = (apb_pslverr === 1'b1);
    if (!aborted && apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
      fail($sformatf("apb_pslverr unknown at the end of an access to %h", address));
    if (!aborted && write && apb_prdata !== 32'd0)
      fail($sformatf("apb_prdata %h not 0 at the end of a write to %h", apb_prdata, address));
    apb_end_cycle = dac_cycle;
    apb_end_ns = $realtime;
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_write(input logic [13:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit aborted;
    apb_access(1, address, data, unused, error, aborted);
  endtask

  task automatic apb_read(input logic [13:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    apb_access(0, address, 0, data, error, aborted);
  endtask

  task automatic write_ok(input logic [13:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error)
      fail($sformatf("write %h to %h ended with pslverr", data, address));
  endtask

  task automatic read_ok(input logic [13:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of %h ended with pslverr", address));
  endtask

  task automatic read_expect(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read %h: expected %h under mask %h, seen %h", address, expected & mask, mask, data));
  endtask

  task automatic write_error(input logic [13:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (!error)
      fail($sformatf("write %h to %h should end with pslverr", data, address));
  endtask

  task automatic read_error(input logic [13:0] address);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (!error)
      fail($sformatf("read of %h should end with pslverr", address));
    if (data !== 32'd0)
      fail($sformatf("read of %h with pslverr returned %h, not 0", address, data));
  endtask

  // apb_pready and apb_pslverr are 0 from the third apb_clk edge after apb_rst_n falls
  // a transfer whose normal end is that edge still ends there, so the cycle before it is not checked
  int apb_reset_edges = 0;

  always @(posedge apb_clk)
    apb_reset_edges = apb_rst_n ? 0 : apb_reset_edges + 1;

  always @(negedge apb_clk) begin
    if (prdata_monitor && !apb_rst_n && apb_reset_edges >= 3 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail($sformatf("apb_pready %b apb_pslverr %b after apb_clk edge %0d of an APB reset", apb_pready, apb_pslverr, apb_reset_edges));
  end

  // apb_prdata is 0 except in the cycle that ends a read
  always @(negedge apb_clk) begin
    if (prdata_monitor && apb_rst_n) begin
      if (apb_pready !== 1'b1 && apb_prdata !== 32'd0)
        fail($sformatf("apb_prdata %h outside the cycle that ends a read", apb_prdata));
      if (apb_pready !== 1'b1 && apb_pslverr !== 1'b0)
        fail("apb_pslverr high without apb_pready");
    end
  end

  // program runner, operations as written by model/gen_cases.py

  localparam logic [3:0] OP_WRITE = 0;
  localparam logic [3:0] OP_ARM = 1;
  localparam logic [3:0] OP_WAIT_END = 2;
  localparam logic [3:0] OP_WAIT_MARK = 3;
  localparam logic [3:0] OP_WAIT_CYCLES = 5;
  localparam logic [3:0] OP_TRAFFIC = 6;
  localparam logic [3:0] OP_READ = 7;
  localparam logic [3:0] OP_CHECK = 8;

  logic [83:0] program_mem [0:4095];

  task automatic run_program(input string file);
    logic [3:0] code;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int waited;
    for (int i = 0; i < 4096; i++)
      program_mem[i] = {4'hF, 80'd0};
    $readmemh(file, program_mem);
    for (int i = 0; i < 4096; i++) begin
      {code, address, data, mask} = program_mem[i];
      case (code)
        OP_WRITE: write_ok(address[13:0], data);
        OP_ARM: arm(next_armed_segment());
        OP_WAIT_END: begin
          waited = 0;
          while (check_state != STOPPED && waited < 200000) begin
            @(posedge dac_clk);
            waited++;
          end
          if (check_state != STOPPED)
            fail($sformatf("segment %0d did not end", check_segment));
          repeat (20) @(posedge dac_clk);
        end
        OP_WAIT_MARK: begin
          waited = 0;
          while (marks_seen < int'(data) && waited < 200000) begin
            @(posedge dac_clk);
            waited++;
          end
          if (marks_seen < int'(data))
            fail($sformatf("marker %0d of segment %0d never seen", data, check_segment));
        end
        OP_WAIT_CYCLES: repeat (int'(data)) @(posedge dac_clk);
        OP_TRAFFIC: traffic(int'(data), mask[0]);
        OP_CHECK: begin
          check_state = STOPPED;
          check_on = data[0];
        end
        OP_READ: read_expect(address[13:0], data, mask);
        default: break;
      endcase
    end
  endtask

  int next_segment = 0;

  // APB traffic to words that playback does not use, while it runs
  task automatic traffic(input int rounds, input bit plan_only);
    logic [31:0] word [8];
    logic [13:0] base;
    int round;
    round = 0;
    while (rounds > 0 ? round < rounds : check_state != STOPPED) begin
      case (plan_only ? 0 : round % 3)
        0: begin
          base = PLAN + 14'(32 * (48 + round % 16));
          for (int l = 0; l < 8; l++)
            word[l] = $urandom;
          for (int l = 0; l < 8; l++)
            write_ok(base + 14'(4 * l), word[l]);
          for (int l = 7; l >= 0; l--)
            read_expect(base + 14'(4 * l), word[l]);
        end
        default: begin
          base = (round % 2 ? SEG1 : SEG0) + 14'(16 * (128 + round % 64));
          for (int l = 0; l < 4; l++)
            word[l] = $urandom;
          for (int l = 0; l < 4; l++)
            write_ok(base + 14'(4 * l), word[l]);
          for (int l = 0; l < 4; l++)
            read_expect(base + 14'(4 * l), word[l]);
        end
      endcase
      round++;
    end
    note($sformatf("%0d spare words written and read back during playback", round));
    repeat (20) @(posedge dac_clk);
  endtask

  function automatic int next_armed_segment();
    next_segment++;
    return next_segment - 1;
  endfunction

  // resets

  task automatic reset_all();
    apb_rst_n = 0;
    dac_rst_n = 0;
    adc_rst_n = 0;
    #100;
    apb_rst_n = 1;
    dac_rst_n = 1;
    adc_rst_n = 1;
    #150;
    wait_domains_up();
    prdata_monitor = 1;
  endtask

  task automatic wait_domains_up();
    logic [31:0] data;
    bit error;
    for (int tries = 0; tries < 50; tries++) begin
      apb_read(STATUS, data, error);
      if (!error && data[1:0] == 2'b00)
        return;
    end
    fail("dac and adc domains never left reset");
  endtask

  // pilot setup: find each pilot's phase origin from the outputs

  logic [31:0] default_freq [2][2];

  // the bench's pilot arithmetic against the model before any run relies on it
  task automatic check_pilot_model();
    logic [31:0] words [0:7];
    logic [63:0] check [0:63];
    int pi;
    int pq;
    $readmemh({cases_folder, "pilot_freq.hex"}, words);
    $readmemh({cases_folder, "pilot_check.hex"}, check);
    for (int band = 0; band < 2; band++) begin
      for (int k = 0; k < 2; k++) begin
        default_freq[band][k] = words[2 * band + k];
        pilot_freq[band][k] = words[2 * band + k];
        pilot_tau[band][k] = 0;
        pilot_on[band][k] = 1;
      end
      corr_value[0][band] = longint'(signed'(words[4 + band]));
    end
    corr_at[0] = 0;
    corr_steps = 1;
    for (int n = 0; n < 64; n++)
      for (int band = 0; band < 2; band++) begin
        pilot_sum(band, n, pi, pq);
        if (int'(dac_word(pi)) != data_field(check[n], band, 0) || int'(dac_word(pq)) != data_field(check[n], band, 1))
          fail($sformatf("bench pilot arithmetic differs from the model at sample %0d band %0d", n, band));
      end
    corr_steps = 0;
    for (int band = 0; band < 2; band++)
      for (int k = 0; k < 2; k++) begin
        pilot_on[band][k] = 0;
        pilot_freq[band][k] = 0;
      end
  endtask

  // the bench's saturation and offset-binary words against the model's
  task automatic check_format_model();
    logic [95:0] check [0:127];
    logic [15:0] field [6];
    int lines;
    for (int n = 0; n < 128; n++)
      check[n] = '1;
    $readmemh({cases_folder, "format_check.hex"}, check);
    lines = 0;
    for (int n = 0; n < 128 && check[n] !== '1; n++) begin
      for (int f = 0; f < 6; f++)
        field[f] = check[n][80 - 16 * f +: 16];
      if (16'(dac_word(int'(signed'(field[0])) + int'(signed'(field[2])))) !== field[4] ||
          16'(dac_word(int'(signed'(field[1])) + int'(signed'(field[3])))) !== field[5])
        fail($sformatf("bench DAC word differs from the model for sample %h %h with pilots %h %h", field[0], field[1], field[2], field[3]));
      lines++;
    end
    if (lines < 80)
      fail($sformatf("only %0d lines in the model's format check", lines));
  endtask

  task automatic find_pilot(input int band, input int k, input longint first, input longint last, input longint from, input int samples);
    int found;
    longint best;
    int pi;
    int pq;
    bit good;
    found = 0;
    best = 0;
    pilot_on[band][0] = 0;
    pilot_on[band][1] = 0;
    for (longint tau = first; tau <= last; tau++) begin
      pilot_tau[band][k] = tau;
      good = 1;
      for (longint t = from; t < from + samples && good; t++) begin
        pilot_pair(band, k, t, pi, pq);
        if (sext12(ring_i[band][t % RING]) != pi || sext12(ring_q[band][t % RING]) != pq || ring_mark[band][t % RING])
          good = 0;
      end
      if (good) begin
        if (found == 0)
          best = tau;
        found++;
      end
    end
    if (found == 0)
      fail($sformatf("no phase origin of band %0d pilot %0d fits the outputs", band, k));
    else if (found > 1)
      fail($sformatf("%0d phase origins of band %0d pilot %0d fit the outputs", found, band, k));
    pilot_tau[band][k] = best;
  endtask

  task automatic setup_pilots(input logic [31:0] freq [2][2], input logic [3:0] final_enable = 4'hF);
    longint write_first [2][2];
    longint write_last [2][2];
    longint from;
    check_on = 0;
    corr_steps = 0;
    write_ok(PILOT_EN, 0);
    for (int band = 0; band < 2; band++) begin
      for (int k = 0; k < 2; k++) begin
        pilot_on[band][k] = 0;
        pilot_freq[band][k] = freq[band][k];
        write_ok(PILOT_FREQ + 14'(8 * band + 4 * k), freq[band][k]);
        write_first[band][k] = apb_start_cycle;
        write_last[band][k] = apb_end_cycle + 160;
      end
    end
    for (int k = 0; k < 2; k++) begin
      write_ok(PILOT_EN, k == 0 ? 32'h5 : 32'hA);
      repeat (160) @(posedge dac_clk);
      from = dac_cycle - 100;
      for (int band = 0; band < 2; band++)
        find_pilot(band, k, write_first[band][k] - 8, write_last[band][k], from, 96);
    end
    write_ok(PILOT_EN, {28'd0, final_enable});
    repeat (160) @(posedge dac_clk);
    for (int band = 0; band < 2; band++)
      for (int k = 0; k < 2; k++)
        pilot_on[band][k] = final_enable[2 * band + k];
    check_state = STOPPED;
    check_on = 1;
  endtask

  task automatic set_pilot_enable(input logic [3:0] enable);
    check_on = 0;
    write_ok(PILOT_EN, {28'd0, enable});
    repeat (160) @(posedge dac_clk);
    for (int band = 0; band < 2; band++)
      for (int k = 0; k < 2; k++)
        pilot_on[band][k] = enable[2 * band + k];
    check_on = 1;
  endtask

  // adc stimulus and loopback

  localparam int ADC_ZERO = 0;
  localparam int ADC_COUNTER = 1;
  localparam int ADC_PATTERN = 2;
  localparam int ADC_LOOPBACK = 3;

  int adc_mode = ADC_ZERO;
  longint adc_count = 0;
  logic [11:0] adc_history [HISTORY];
  real adc_edge_ns [HISTORY];
  int adc_index_history [HISTORY];
  logic [11:0] pattern_mem [0:4095];
  int pattern_length = 1;
  int pattern_index = 0;
  longint align_at = -1;

  real loop_gain = 6.0;
  real loop_phase [2];
  real loop_offset_hz [2];
  real loop_start_ns = 0.0;

  function automatic logic [11:0] loopback_value();
    real sum;
    real angle;
    real elapsed;
    int value;
    elapsed = ($realtime - loop_start_ns) * 1.0e-9;
    sum = 0.0;
    for (int band = 0; band < 2; band++) begin
      angle = loop_phase[band] + 2.0 * 3.14159265358979 * loop_offset_hz[band] * elapsed;
      sum += real'(out_i[band]) * $cos(angle) - real'(out_q[band]) * $sin(angle);
    end
    value = int'($floor(loop_gain * sum + 0.5));
    if (value > 2047)
      value = 2047;
    if (value < -2048)
      value = -2048;
    return value[11:0];
  endfunction

  always @(negedge adc_clk) begin
    longint upcoming;
    logic [11:0] value;
    upcoming = adc_count + 1;
    case (adc_mode)
      ADC_COUNTER: value = upcoming[11:0];
      ADC_PATTERN: begin
        if (upcoming == align_at)
          pattern_index = 0;
        value = pattern_mem[pattern_index];
        adc_index_history[upcoming % HISTORY] = pattern_index;
        pattern_index = (pattern_index + 1) % pattern_length;
      end
      ADC_LOOPBACK: value = loopback_value();
      default: value = 0;
    endcase
    adc_data = value;
    adc_history[upcoming % HISTORY] = value;
  end

  always @(posedge adc_clk) begin
    adc_count = adc_count + 1;
    adc_edge_ns[adc_count % HISTORY] = $realtime;
  end

  task automatic wait_adc_count(input longint count);
    while (adc_count < count)
      @(posedge adc_clk);
  endtask

  // capture memories

  function automatic logic [13:0] cap_address(input int memory, input int word);
    return (memory == 0 ? CAP0 : CAP1) + 14'(4 * word);
  endfunction

  task automatic wait_full(output int memory, input int timeout_ns = 20000);
    logic [31:0] data;
    real limit;
    limit = $realtime + timeout_ns;
    memory = -1;
    while ($realtime < limit) begin
      read_ok(CAP_STATUS, data);
      if (data[0] || data[1]) begin
        memory = data[0] && data[1] ? int'(data[2]) : (data[0] ? 0 : 1);
        if (data[0] && data[1])
          note("both capture memories were full when first seen");
        return;
      end
    end
    fail("no capture memory became full");
  endtask

  // the captured window's first sample is found in the port history
  task automatic find_window(input int memory, input int length, output longint start);
    logic [31:0] word [4];
    logic [11:0] sample [8];
    bit good;
    for (int w = 0; w < 4; w++) begin
      read_ok(cap_address(memory, w), word[w]);
      sample[2 * w] = word[w][11:0];
      sample[2 * w + 1] = word[w][27:16];
      if (word[w][15:12] != 0 || word[w][31:28] != 0)
        fail($sformatf("capture word %0d has bits outside the two samples: %h", w, word[w]));
    end
    start = -1;
    for (longint c = adc_count - length + 1; c > adc_count - HISTORY + 16 && c > 0; c--) begin
      good = 1;
      for (int n = 0; n < 8 && good; n++)
        if (adc_history[(c + n) % HISTORY] != sample[n])
          good = 0;
      if (good) begin
        start = c;
        break;
      end
    end
    if (start < 0)
      fail($sformatf("captured window of memory %0d matches no recent port samples", memory));
  endtask

  `include "varazze_awg_tb_tests.svh"

  initial begin
    note($sformatf("test %s, dac_clk %0.3f ns", test_name, dac_period));
    for (int band = 0; band < 2; band++) begin
      matched[band] = 0;
      for (int k = 0; k < 2; k++) begin
        pilot_on[band][k] = 0;
        pilot_freq[band][k] = 0;
        pilot_tau[band][k] = 0;
      end
    end
    $readmemh({cases_folder, "pilot_table.hex"}, pilot_table);
    check_pilot_model();
    check_format_model();
    case (test_name)
      "workload": test_workload();
      "regs": test_regs();
      "entries": test_entries();
      "estimator": test_estimator();
      "track": test_track();
      "track_r5": test_track_r5();
      "reset_apb": test_reset_apb();
      "reset_dac": test_reset_dac();
      "reset_adc": test_reset_adc();
      "scan": test_scan();
      "scan_ordered": test_scan_ordered();
      "format": test_format();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_on = 0;
    if (errors == 0) begin
      $display("test %s passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
