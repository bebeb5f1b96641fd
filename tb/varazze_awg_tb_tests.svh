  // estimator activity with tracking off, so every correction stays 0

  task automatic start_quiet_estimator();
    logic [31:0] config_line [0:7];
    $readmemh({cases_folder, "track_config.hex"}, config_line);
    for (int k = 0; k < 4; k++)
      write_ok(BIN_COEF + 14'(4 * k), config_line[k]);
    write_ok(TRK_CTRL, 0);
    loop_phase[0] = 0.3;
    loop_phase[1] = -1.1;
    loop_offset_hz[0] = 0.0;
    loop_offset_hz[1] = 0.0;
    loop_start_ns = $realtime;
    adc_mode = ADC_LOOPBACK;
    write_ok(EST_CTRL, 32'h2B);
  endtask

  task automatic report_throughput();
    longint slower;
    slower = matched[0] < matched[1] ? matched[0] : matched[1];
    if (played == 0) begin
      fail("no playback samples were compared");
      return;
    end
    note($sformatf("playback window %0d cycles, matching samples band 0 %0d, band 1 %0d", played, matched[0], matched[1]));
    $display("FIGURE playback_end_ns %0.1f", playback_end_ns);
    $display("FIGURE samples_per_kcycle %0d", (1000 * slower) / played);
    if (played < 10000)
      fail($sformatf("playback window of %0d cycles is shorter than 10000", played));
  endtask

  // workload

  task automatic test_workload();
    reset_all();
    load_expect({cases_folder, "workload_expect.hex"});
    next_segment = 0;
    setup_pilots(default_freq);
    start_quiet_estimator();
    counting = 1;
    run_program({cases_folder, "workload_program.hex"});
    if (segments_done != 1)
      fail("workload playback did not complete");
    report_throughput();
  endtask

  // short entries, collisions, stop and plan changes

  task automatic test_entries();
    reset_all();
    load_expect({cases_folder, "entries_expect.hex"});
    next_segment = 0;
    setup_pilots(default_freq);
    run_program({cases_folder, "entries_program.hex"});
    if (segments_done != segment_count)
      fail($sformatf("%0d of %0d playbacks completed", segments_done, segment_count));
  endtask

  // registers and memory access

  task automatic check_rw(input logic [13:0] address, input logic [31:0] mask, input logic [31:0] ones = 32'hFFFF_FFFF);
    logic [31:0] pattern;
    read_expect(address, 0);
    write_ok(address, ones);
    read_expect(address, mask);
    pattern = 32'hA5C3_5A3C ^ {18'd0, address};
    write_ok(address, pattern);
    read_expect(address, pattern & mask);
    write_ok(address, 0);
    read_expect(address, 0);
  endtask

  task automatic check_ro(input logic [13:0] address, input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF);
    read_expect(address, value, mask);
    write_error(address, ~value);
    read_expect(address, value, mask);
  endtask

  task automatic check_unmapped(input logic [13:0] address);
    write_error(address, 32'h1234_5678);
    read_error(address);
  endtask

  task automatic write_wide(input logic [13:0] base, input int lanes, input logic [31:0] value [8]);
    for (int l = 0; l < lanes; l++)
      write_ok(base + 14'(4 * l), value[l]);
  endtask

  task automatic read_wide(input logic [13:0] base, input int lanes, input logic [31:0] value [8]);
    for (int l = 0; l < lanes; l++)
      read_expect(base + 14'(4 * l), value[l]);
  endtask

  task automatic test_regs();
    logic [31:0] word [8];
    logic [31:0] staged [8];
    logic [31:0] data;
    int staging_cycles;
    int crossing_cycles;
    int register_cycles;

    scan_clock_on = 1;
    reset_all();

    // apb domain
    check_ro(ID, 32'h5641_5747);
    register_cycles = apb_wait_cycles;
    check_ro(STATUS, 0);
    read_expect(ID | 14'h3, 32'h5641_5747);
    read_expect(ID | 14'h1, 32'h5641_5747);
    if (register_cycles != 0)
      fail($sformatf("APB-domain register read did not end in the second cycle of its access phase (%0d more)", register_cycles));

    // dac domain registers
    check_rw(SEQ_CTRL, 32'h003F_3F02, 32'hFFFF_FFFE);
    check_ro(SEQ_STATUS, 0);
    check_rw(PILOT_EN, 32'h0000_000F);
    for (int k = 0; k < 4; k++)
      check_rw(PILOT_FREQ + 14'(4 * k), 32'hFFFF_FFFF);
    check_ro(CORR0, 0);
    check_ro(CORR1, 0);
    foreach (word[i])
      word[i] = 0;
    check_unmapped(14'h384C);
    for (logic [13:0] a = 14'h3868; a < 14'h3880; a += 4)
      check_unmapped(a);

    // adc domain registers
    check_rw(EST_CTRL, 32'h0000_003E, 32'hFFFF_FFFE);
    read_expect(CAP_STATUS, 0);
    write_ok(CAP_STATUS, 32'hFFFF_FFFF);
    read_expect(CAP_STATUS, 0);
    check_ro(WINDOW_COUNT, 0);
    read_expect(TRK_CTRL, 0);
    write_ok(TRK_CTRL, 32'hFFFF_FFFF);
    read_expect(TRK_CTRL, 32'h3);
    write_ok(TRK_CTRL, 32'h301);
    read_expect(TRK_CTRL, 32'h1);
    write_ok(TRK_CTRL, 0);
    read_expect(TRK_CTRL, 0);
    for (int k = 0; k < 4; k++) begin
      check_rw(BIN_COEF + 14'(4 * k), 32'h0FFF_0FFF);
      check_rw(BIN_REF + 14'(4 * k), 32'h0000_FFFF);
      check_ro(BIN_RESULT + 14'(4 * k), 0);
    end
    for (int b = 0; b < 2; b++) begin
      check_rw(MAG_MIN + 14'(4 * b), 32'h0000_FFFF);
      check_rw(GAIN + 14'(4 * b), 32'hFFFF_FFFF);
    end
    check_ro(TRK_ERR, 0);
    check_ro(TRK_CORR0, 0);
    check_ro(TRK_CORR1, 0);
    check_ro(TRK_STATUS, 0);
    for (logic [13:0] a = 14'h38E0; a < 14'h3900; a += 4)
      check_unmapped(a);

    // unmapped ranges and read-only memories
    check_unmapped(14'h3808);
    check_unmapped(14'h383C);
    check_unmapped(14'h2900);
    check_unmapped(14'h2BFC);
    check_unmapped(14'h3400);
    check_unmapped(14'h37FC);
    check_unmapped(14'h3900);
    check_unmapped(14'h3FFC);
    write_error(CAP0, 32'h1);
    write_error(CAP0 + 14'h3FC, 32'h1);
    write_error(CAP1, 32'h1);
    write_error(CAP1 + 14'h3FC, 32'h1);

    // segment words through the staging lanes
    for (int l = 0; l < 4; l++)
      word[l] = $urandom;
    write_wide(SEG0 + 14'(16 * 5), 4, word);
    read_wide(SEG0 + 14'(16 * 5), 4, word);
    for (int l = 0; l < 4; l++)
      word[l] = $urandom;
    write_ok(SEG1 + 14'(16 * 200), word[0]);
    staging_cycles = apb_wait_cycles;
    write_ok(SEG1 + 14'(16 * 200) + 4, word[1]);
    write_ok(SEG1 + 14'(16 * 200) + 8, word[2]);
    write_ok(SEG1 + 14'(16 * 200) + 12, word[3]);
    crossing_cycles = apb_wait_cycles;
    read_wide(SEG1 + 14'(16 * 200), 4, word);
    note($sformatf("staging write %0d wait cycles, crossing write %0d", staging_cycles, crossing_cycles));
    if (staging_cycles > 1)
      fail($sformatf("staging lane write took %0d extra access cycles, it should end at once", staging_cycles));

    // staging lanes are shared and keep their values
    for (int l = 0; l < 8; l++)
      staged[l] = $urandom;
    write_wide(SEG0 + 14'(16 * 9), 3, staged);
    write_ok(SEG1 + 14'(16 * 7) + 12, staged[3]);
    read_wide(SEG1 + 14'(16 * 7), 4, staged);
    write_ok(SEG0 + 14'(16 * 255) + 12, staged[4]);
    word = staged;
    word[3] = staged[4];
    read_wide(SEG0 + 14'(16 * 255), 4, word);
    for (int l = 3; l < 7; l++)
      write_ok(PLAN + 14'(32 * 63) + 14'(4 * l), staged[l]);
    write_ok(PLAN + 14'(32 * 63) + 28, staged[7]);
    read_wide(PLAN + 14'(32 * 63), 8, staged);
    staged[7] = ~staged[7];
    write_ok(PLAN + 14'(32 * 2) + 28, staged[7]);
    read_wide(PLAN + 14'(32 * 2), 8, staged);
    for (int l = 0; l < 4; l++)
      word[l] = staged[l];
    word[3] = 32'h2468_ACE0;
    write_ok(SEG1 + 14'(16 * 9) + 12, word[3]);
    read_wide(SEG1 + 14'(16 * 9), 4, word);

    // sequence entries and ignored address bits
    write_ok(SEQ, 32'hFFFF_FFFF);
    read_expect(SEQ, 32'h0FFF_FFFF);
    write_ok(SEQ + 14'h0FF, 32'h0123_4567);
    read_expect(SEQ + 14'h0FC, 32'h0123_4567);
    write_ok(SEQ + 14'h7, 32'h0ABC_DEF1);
    read_expect(SEQ + 14'h4, 32'h0ABC_DEF1);
    read_expect(SEQ + 14'h5, 32'h0ABC_DEF1);
    write_ok(PILOT_FREQ | 14'h3, 32'h1357_9BDF);
    read_expect(PILOT_FREQ, 32'h1357_9BDF);
    write_ok(PILOT_FREQ, 0);

    read_expect(STATUS, 0);
    scan_clock_on = 0;
  endtask

  // estimator: capture flags and slow reads

  task automatic check_window_words(input int memory, input int words, input int gap_ns, output logic [11:0] first);
    logic [31:0] data;
    logic [11:0] low;
    logic [11:0] high;
    for (int w = 0; w < words; w++) begin
      read_ok(cap_address(memory, w), data);
      low = data[11:0];
      high = data[27:16];
      if (w == 0)
        first = low;
      if (low != 12'(first + 2 * w) || high != 12'(first + 2 * w + 1) || data[15:12] != 0 || data[31:28] != 0)
        fail($sformatf("capture memory %0d word %0d is %h, not samples %0d and %0d of the window starting at %h",
                       memory, w, data, 2 * w, 2 * w + 1, first));
      if (gap_ns > 0)
        #(gap_ns);
    end
  endtask

  task automatic estimator_capture();
    logic [31:0] data;
    logic [11:0] first_start;
    logic [11:0] second_start;
    logic [11:0] third_start;
    int first;
    int second;
    logic [31:0] windows;
    int skipped;
    bit error;

    adc_mode = ADC_COUNTER;
    write_ok(CAP_STATUS, 3);
    write_ok(EST_CTRL, 32'h07);

    // the first window after reset goes to memory 1, the one not written last
    wait_full(first);
    if (first != 1)
      fail($sformatf("first window after reset captured in memory %0d; last resets to 0, so memory 1 is expected", first));
    read_ok(CAP_STATUS, data);
    if (data[2] != first[0])
      fail($sformatf("CAP_STATUS last %0d does not name memory %0d", data[2], first));

    // slow read of a full memory while windows go on
    check_window_words(first, 64, 150, first_start);
    read_ok(CAP_STATUS, data);
    second = 1 - first;
    if (data[1:0] != 2'b11)
      fail($sformatf("both memories should be full after a slow read, CAP_STATUS %h", data));
    if (data[2] != second[0])
      fail($sformatf("CAP_STATUS last %0d should name memory %0d", data[2], second));
    if (data[31:16] < 16'd20)
      fail($sformatf("only %0d windows skipped during a 16 us read", data[31:16]));
    check_window_words(first, 64, 0, third_start);
    if (third_start != first_start)
      fail("a full capture memory changed while it was full");
    check_window_words(second, 64, 0, second_start);
    if (((second_start - first_start) & 12'h7F) != 0)
      fail($sformatf("windows start at %h and %h, not a whole number of 128-sample windows apart", first_start, second_start));

    // stop and compare the skip count with the window count
    write_ok(EST_CTRL, 32'h06);
    #300;
    read_ok(WINDOW_COUNT, windows);
    read_ok(CAP_STATUS, data);
    skipped = int'(data[31:16]);
    if (skipped != int'(windows) - 2)
      fail($sformatf("%0d windows ended and 2 were captured, but skipped reads %0d", windows, skipped));

    // write 1 to clear, one flag at a time; the read-only fields ignore writes
    write_ok(CAP_STATUS, 32'hFFFF_0004 | (1 << second));
    read_ok(CAP_STATUS, data);
    if (data[1:0] != (2'b11 & ~(2'b01 << second)) || data[2] != second[0] || int'(data[31:16]) != skipped)
      fail($sformatf("CAP_STATUS %h after clearing full%0d", data, second));
    write_ok(CAP_STATUS, 0);
    read_ok(CAP_STATUS, data);
    if (data[1:0] != (2'b11 & ~(2'b01 << second)))
      fail("writing 0 changed a full flag");

    // the memory not written last is full, so the next window goes to the one written last
    write_ok(EST_CTRL, 32'h07);
    for (int tries = 0; tries < 40; tries++) begin
      read_ok(CAP_STATUS, data);
      if (data[second])
        break;
    end
    if (data[1:0] != 2'b11 || data[2] != second[0])
      fail($sformatf("with memory %0d full the next window did not go to memory %0d, CAP_STATUS %h", first, second, data));
    check_window_words(second, 64, 0, second_start);
    write_ok(EST_CTRL, 32'h06);
    #300;
    write_ok(CAP_STATUS, 32'h1 << first);

    // the next window goes to the free memory; reads of it while it fills do not fail
    write_ok(EST_CTRL, 32'h07);
    for (int w = 0; w < 3; w++) begin
      apb_read(cap_address(first, 5 * w), data, error);
      if (error)
        fail("read of a capture memory while it is written ended with pslverr");
    end
    for (int tries = 0; tries < 40; tries++) begin
      read_ok(CAP_STATUS, data);
      if (data[first])
        break;
    end
    read_ok(WINDOW_COUNT, windows);
    if (data[1:0] != 2'b11 || data[2] != first[0])
      fail($sformatf("after freeing memory %0d the next window went elsewhere, CAP_STATUS %h", first, data));
    if (windows > 4)
      fail($sformatf("WINDOW_COUNT %0d did not restart when enable was set", windows));
    check_window_words(first, 64, 0, third_start);
    write_ok(EST_CTRL, 0);
    #300;
    write_ok(CAP_STATUS, 3);
    read_expect(CAP_STATUS, first << 2, 32'h0000_0007);
  endtask

  // estimator: bins for every window offset, periodic stimulus

  task automatic estimator_offsets(input string name, input int length);
    logic [31:0] config_line [0:7];
    logic [127:0] results [0:255];
    logic [31:0] data;
    longint start;
    int memory;
    int offset;

    write_ok(EST_CTRL, 0);
    write_ok(CAP_STATUS, 3);
    $readmemh({cases_folder, name, "_config.hex"}, config_line);
    $readmemh({cases_folder, name, "_stim.hex"}, pattern_mem);
    $readmemh({cases_folder, name, "_result.hex"}, results);
    pattern_length = length;
    pattern_index = 0;
    align_at = -1;
    adc_mode = ADC_PATTERN;
    for (int k = 0; k < 4; k++)
      write_ok(BIN_COEF + 14'(4 * k), config_line[1 + k]);
    write_ok(TRK_CTRL, 0);
    write_ok(EST_CTRL, config_line[0]);
    wait_full(memory);
    find_window(memory, length, start);
    offset = adc_index_history[start % HISTORY];
    wait_adc_count(adc_count + 3 * length);
    write_ok(EST_CTRL, 0);
    #200;
    for (int k = 0; k < 4; k++) begin
      read_ok(BIN_RESULT + 14'(4 * k), data);
      if (data !== results[offset][32 * k +: 32])
        fail($sformatf("%s offset %0d bin %0d: expected phase %0d magnitude %0d, seen phase %0d magnitude %0d", name, offset, k,
                       results[offset][32 * k +: 16], results[offset][32 * k + 16 +: 16], data[15:0], data[31:16]));
    end
    read_expect(TRK_ERR, 0);
    read_expect(TRK_STATUS, 3);
    read_expect(TRK_CORR0, 0);
    note($sformatf("%s: window offset %0d checked", name, offset));
  endtask

  // estimator: windows aligned to the stimulus, every update against the model

  logic [255:0] track_expect [0:63];
  logic [63:0] track_sched [0:127];
  longint track_base;
  longint track_first;
  int latency_window;

  function automatic logic [31:0] update_value(input int register, input int update, input int window);
    case (register)
      0, 1, 2, 3: return track_expect[update][32 * register +: 32];
      4: return track_expect[update][128 +: 32];
      5, 8: return track_expect[update][160 +: 32];
      6, 9: return track_expect[update][192 +: 32];
      7: return track_expect[update][224 +: 32];
      default: return 32'(((track_base - track_first) / 512 + window) & 16'hFFFF);
    endcase
  endfunction

  function automatic logic [13:0] update_address(input int register);
    case (register)
      0, 1, 2, 3: return BIN_RESULT + 14'(4 * register);
      4: return TRK_ERR;
      5: return TRK_CORR0;
      6: return TRK_CORR1;
      7: return TRK_STATUS;
      8: return CORR0;
      9: return CORR1;
      default: return WINDOW_COUNT;
    endcase
  endfunction

  // fits the cycle of correction step "step" to the pilot outputs of both bands
  task automatic search_step(input int step, input longint first, input longint last, input longint from, input longint finish_at,
                             output longint low, output longint high);
    int pi;
    int pq;
    bit good;
    low = -1;
    high = -1;
    corr_steps = step + 1;
    for (longint s = first; s <= last; s++) begin
      corr_at[step] = s;
      good = 1;
      for (longint t = from; t < finish_at && good; t++)
        for (int band = 0; band < 2 && good; band++) begin
          pilot_pair(band, 0, t, pi, pq);
          if (sext12(ring_i[band][t % RING]) != pi || sext12(ring_q[band][t % RING]) != pq)
            good = 0;
        end
      if (good) begin
        if (low < 0)
          low = s;
        high = s;
      end
    end
  endtask

  function automatic longint cycle_of_sample(input longint count);
    return dac_cycle - longint'(($realtime - adc_edge_ns[count % HISTORY]) / dac_period);
  endfunction

  // runs through windows L-1 and L: a dac reset in window L-1 clears the correction phases, so the
  // corrections of updates L-1 and L (an integrator clear makes the second a large step) can be timed
  task automatic measure_latency(input longint boundary, inout int sched);
    logic [31:0] data;
    logic [31:0] resent [2];
    longint release_cycle;
    longint enable_cycle;
    longint end_first;
    longint end_second;
    longint low;
    longint high;
    longint fit_low;
    longint fit_high;
    longint step_low;
    longint step_high;
    int step;
    real latency;
    real worst;
    bit error;

    dac_rst_n = 0;
    #40;
    dac_rst_n = 1;
    release_cycle = dac_cycle;
    for (int tries = 0; tries < 40; tries++) begin
      apb_read(STATUS, data, error);
      if (data[0] == 0)
        break;
    end
    write_ok(PILOT_EN, 32'h5);
    enable_cycle = apb_end_cycle;
    read_ok(CORR0, resent[0]);
    read_ok(CORR1, resent[1]);
    for (int band = 0; band < 2; band++)
      if (resent[band] !== track_expect[latency_window - 2][160 + 32 * band +: 32])
        fail($sformatf("band %0d correction after a dac reset reads %h; the latest correction %h should have been sent again",
                       band, resent[band], track_expect[latency_window - 2][160 + 32 * band +: 32]));

    wait_adc_count(boundary + 512 + 50);
    while (sched < 128 && track_sched[sched][63:48] == 16'(latency_window)) begin
      write_ok(track_sched[sched][45:32], track_sched[sched][31:0]);
      sched++;
    end
    wait_adc_count(boundary + 1024 + 400);
    end_first = cycle_of_sample(boundary + 511);
    end_second = cycle_of_sample(boundary + 1023);

    for (int band = 0; band < 2; band++) begin
      pilot_freq[band][0] = 0;
      pilot_tau[band][0] = 0;
      pilot_on[band][0] = 1;
      pilot_on[band][1] = 0;
      corr_value[0][band] = longint'(signed'(resent[band]));
      corr_value[1][band] = longint'(signed'(track_expect[latency_window - 1][160 + 32 * band +: 32]));
      corr_value[2][band] = longint'(signed'(track_expect[latency_window][160 + 32 * band +: 32]));
    end

    // a correction in effect right after the reset, resent or not
    if (resent[0] != 0 || resent[1] != 0) begin
      search_step(0, release_cycle - 60, enable_cycle, enable_cycle + 60, end_first, low, high);
      if (low < 0 || low != high)
        fail($sformatf("resent correction fits cycles %0d to %0d", low, high));
      corr_at[0] = low;
    end else begin
      search_step(0, end_first, end_first, enable_cycle + 60, end_first, low, high);
      if (low < 0)
        fail("outputs after the dac reset do not show a zero correction phase");
      corr_at[0] = end_first + 100000;
      for (int band = 0; band < 2; band++)
        corr_value[0][band] = 0;
    end

    // the update of window L-1, then that of window L for every fitting cycle of the first
    search_step(1, end_first - 4, end_first + 300, end_first - 4, end_second - 4, fit_low, fit_high);
    if (fit_low < 0) begin
      fail("no cycle fits the correction of the first window in both bands");
      return;
    end
    step_low = -1;
    step_high = -1;
    for (longint s = fit_low; s <= fit_high; s++) begin
      corr_at[1] = s;
      search_step(2, end_second - 4, end_second + 300, end_second - 4, end_second + 700, low, high);
      if (low >= 0) begin
        if (step_low < 0 || low < step_low)
          step_low = low;
        if (high > step_high)
          step_high = high;
      end
    end
    corr_steps = 0;
    if (step_low < 0) begin
      fail("no cycle fits the correction of the second window in both bands");
      return;
    end
    worst = dac_edge_ns[(step_high + 1) % RING] - adc_edge_ns[(boundary + 1023) % HISTORY];
    latency = dac_edge_ns[(fit_high + 1) % RING] - adc_edge_ns[(boundary + 511) % HISTORY];
    note($sformatf("first update takes effect at cycles %0d to %0d (%0.3f ns), second at %0d to %0d (%0.3f ns)",
                   fit_low, fit_high, latency, step_low, step_high, worst));
    if (latency > worst && fit_low == fit_high)
      worst = latency;
    $display("FIGURE tracking_latency_ns %0.3f", worst);
    if (worst > 30 * adc_period + 16 * dac_period + dac_period)
      fail($sformatf("tracking latency %0.3f ns exceeds 30 adc_clk and 16 dac_clk cycles", worst));
  endtask

  task automatic estimator_tracking();
    logic [31:0] config_line [0:3];
    logic [31:0] data;
    logic [63:0] entry;
    logic [13:0] address;
    longint boundary;
    int memory;
    int updates;
    int rotation;
    int sched;

    $readmemh({cases_folder, "est_track_stim.hex"}, pattern_mem);
    $readmemh({cases_folder, "est_track_expect.hex"}, track_expect);
    $readmemh({cases_folder, "est_track_config.hex"}, config_line);
    for (int i = 0; i < 128; i++)
      track_sched[i] = '1;
    $readmemh({cases_folder, "est_track_sched.hex"}, track_sched);
    updates = int'(config_line[1]);

    write_ok(EST_CTRL, 0);
    write_ok(CAP_STATUS, 3);
    pattern_length = 2048;
    pattern_index = 0;
    align_at = -1;
    adc_mode = ADC_PATTERN;
    sched = 0;
    while (track_sched[sched][63:48] == 16'hFFFE) begin
      write_ok(track_sched[sched][45:32], track_sched[sched][31:0]);
      sched++;
    end
    for (int i = sched; i < 128; i++)
      if (track_sched[i][63:48] == 16'hFFFF) begin
        latency_window = int'(track_sched[i][31:0]);
        break;
      end

    // find the window grid, then restart the stimulus on a window boundary
    write_ok(EST_CTRL, config_line[0]);
    wait_full(memory);
    find_window(memory, 512, track_first);
    track_base = track_first + 512;
    while (track_base < adc_count + 300)
      track_base += 512;
    align_at = track_base;

    rotation = 0;
    for (int window = 0; window <= updates; window++) begin
      boundary = track_base + 512 * window;
      wait_adc_count(boundary + 50);
      while (window != latency_window && sched < 128 && track_sched[sched][63:48] == 16'(window)) begin
        write_ok(track_sched[sched][45:32], track_sched[sched][31:0]);
        sched++;
      end
      if (window == latency_window - 1) begin
        measure_latency(boundary, sched);
        continue;
      end
      if (window == latency_window)
        continue;
      if (window == 0)
        continue;
      while (adc_count < boundary + 512 - 80) begin
        address = update_address(rotation);
        read_ok(address, data);
        if (data !== update_value(rotation, window - 1, window))
          fail($sformatf("update %0d, register %h: expected %h, seen %h", window - 1, address,
                         update_value(rotation, window - 1, window), data));
        rotation = (rotation + 1) % 11;
      end
    end
    write_ok(EST_CTRL, 0);
    note($sformatf("%0d aligned updates checked", updates));
  endtask

  // windows with known results
  // every reference is an eighth of a turn below its bin's phase, so each live update has an error of +8192
  // in both bands and gives a negative correction

  logic [31:0] known_config [0:7];
  logic [127:0] known_results [0:255];
  longint known_start;

  task automatic start_known_windows(input bit configure, input logic [31:0] gain);
    int memory;
    int offset;
    if (configure) begin
      $readmemh({cases_folder, "est_n256_config.hex"}, known_config);
      $readmemh({cases_folder, "est_n256_stim.hex"}, pattern_mem);
      $readmemh({cases_folder, "est_n256_result.hex"}, known_results);
      pattern_length = 256;
      pattern_index = 0;
      align_at = -1;
      adc_mode = ADC_PATTERN;
      for (int k = 0; k < 4; k++)
        write_ok(BIN_COEF + 14'(4 * k), known_config[1 + k]);
      write_ok(GAIN, gain);
      write_ok(GAIN + 4, gain);
      write_ok(MAG_MIN, 0);
      write_ok(MAG_MIN + 4, 0);
    end
    write_ok(CAP_STATUS, 3);
    write_ok(EST_CTRL, known_config[0]);
    wait_full(memory);
    find_window(memory, 256, known_start);
    offset = adc_index_history[known_start % HISTORY];
    for (int k = 0; k < 4; k++)
      write_ok(BIN_REF + 14'(4 * k), {16'd0, known_results[offset][32 * k +: 16] - 16'h2000});
  endtask

  function automatic longint next_window_end(input longint after);
    longint last_sample;
    last_sample = known_start + 255;
    while (last_sample <= after)
      last_sample += 256;
    return last_sample;
  endfunction

  // first live update after a dac reset
  // C starts from 0 and the pilot frequencies are 0, so the first sample that uses the negative correction
  // moves pilot 0 from index 0 to index 255 in both bands on the same cycle (interface manual, Tracking loop)
  task automatic time_first_update(output real latency);
    longint from;
    longint changed;
    longint last_sample;
    bit stepped;
    latency = 0.0;
    write_ok(TRK_CTRL, 3);
    from = apb_start_cycle;
    repeat (1500) @(posedge dac_clk);
    changed = -1;
    for (longint t = from; t < dac_cycle - 1 && changed < 0; t++)
      if (sext12(ring_i[0][t % RING]) != pilot_cos(0) || sext12(ring_q[0][t % RING]) != pilot_sin(0))
        changed = t;
    if (changed < 0) begin
      fail("no output step in the 1500 cycles after tracking was enabled");
      return;
    end
    for (int band = 0; band < 2; band++) begin
      stepped = sext12(ring_i[band][(changed - 1) % RING]) == pilot_cos(0) && sext12(ring_q[band][(changed - 1) % RING]) == pilot_sin(0)
                && sext12(ring_i[band][changed % RING]) == pilot_cos(255) && sext12(ring_q[band][changed % RING]) == pilot_sin(255);
      if (!stepped)
        fail($sformatf("band %0d does not step from pilot index 0 to 255 at cycle %0d", band, changed));
    end
    last_sample = known_start + 255;
    while (last_sample + 256 <= adc_count && adc_edge_ns[(last_sample + 256) % HISTORY] < dac_edge_ns[changed % RING])
      last_sample += 256;
    latency = dac_edge_ns[changed % RING] - adc_edge_ns[last_sample % HISTORY];
  endtask

  // latency against the phase of the window grid (interface manual, Latency)
  // the correction sender starts again at the end of every dac reset, so the reset is released at ten
  // successive adc_clk cycles of the grid and the first update after it is timed each time
  task automatic estimator_latency_phases();
    localparam logic [31:0] GAIN_SMALL = 32'h0400_0400;
    longint grid;
    real release_at;
    real latency;
    real worst;
    worst = 0.0;
    for (int phase = 0; phase < 10; phase++) begin
      pulse_reset(DOMAIN_ADC, 2.0);
      wait_out_of_reset(1);
      start_known_windows(1, GAIN_SMALL);
      grid = next_window_end(adc_count + 8);
      wait_adc_count(grid - 4);
      release_at = adc_edge_ns[(grid - 4) % HISTORY] + (4 + phase) * adc_period + 0.6;
      #(release_at - 2.0 - $realtime);
      pulse_reset(DOMAIN_DAC, 2.0);
      repeat (30) @(posedge apb_clk);
      wait_out_of_reset(0);
      write_ok(PILOT_EN, 32'h5);
      repeat (100) @(posedge dac_clk);

      time_first_update(latency);
      note($sformatf("dac reset released %0d adc_clk cycles into the window grid: first update after %0.3f ns", phase, latency));
      if (latency > worst)
        worst = latency;
      if (latency > 30 * adc_period + 16 * dac_period + dac_period)
        fail($sformatf("tracking latency %0.3f ns at grid phase %0d exceeds 30 adc_clk and 16 dac_clk cycles", latency, phase));
    end
    note($sformatf("first update after a dac reset: at most %0.3f ns over ten grid phases", worst));
  endtask

  task automatic test_estimator();
    reset_all();
    estimator_capture();
    estimator_offsets("est_n64", 64);
    estimator_offsets("est_n128", 128);
    estimator_offsets("est_n256", 256);
    estimator_tracking();
    estimator_latency_phases();
  endtask
  // closed loop through a model of the analog loopback

  localparam real TURN = 65536.0;
  localparam real PI = 3.14159265358979;

  logic [63:0] track_line [0:3];
  int natural [4];

  function automatic int wrap16(input int value);
    logic [15:0] bits;
    bits = value[15:0];
    return int'(signed'(bits));
  endfunction

  function automatic int degrees(input real value);
    return int'(value * TURN / 360.0);
  endfunction

  task automatic closed_loop_start(input logic [31:0] gain);
    logic [31:0] data;
    reset_all();
    $readmemh({cases_folder, "track_config.hex"}, track_line);
    for (int k = 0; k < 4; k++) begin
      write_ok(PILOT_FREQ + 14'(4 * k), track_line[k][63:32]);
      write_ok(BIN_COEF + 14'(4 * k), track_line[k][31:0]);
    end
    write_ok(PILOT_EN, 32'hF);
    write_ok(MAG_MIN, 30);
    write_ok(MAG_MIN + 4, 30);
    write_ok(GAIN, gain);
    write_ok(GAIN + 4, gain);
    write_ok(TRK_CTRL, 0);
    for (int band = 0; band < 2; band++) begin
      loop_phase[band] = 0.0;
      loop_offset_hz[band] = 0.0;
    end
    loop_start_ns = $realtime;
    adc_mode = ADC_LOOPBACK;
    write_ok(EST_CTRL, 32'h29);

    // pilot phases as measured with no analog error and no correction
    #3200;
    for (int k = 0; k < 4; k++) begin
      read_ok(BIN_RESULT + 14'(4 * k), data);
      natural[k] = int'(data[15:0]);
      if (data[31:16] < 16'd60)
        fail($sformatf("bin %0d magnitude %0d through the loopback is too small", k, data[31:16]));
    end
  endtask

  task automatic apply_loopback_error(input real phase0, input real phase1, input real offset0, input real offset1);
    loop_phase[0] = phase0 * PI / 180.0;
    loop_phase[1] = phase1 * PI / 180.0;
    loop_offset_hz[0] = offset0;
    loop_offset_hz[1] = offset1;
    loop_start_ns = $realtime;
  endtask

  task automatic read_errors(output int err0, output int err1, output int window);
    logic [31:0] data;
    read_ok(WINDOW_COUNT, data);
    window = int'(data[15:0]);
    read_ok(TRK_ERR, data);
    err0 = int'(signed'(data[15:0]));
    err1 = int'(signed'(data[31:16]));
  endtask

  // convergence from a phase and frequency error, then a muted pilot holds the correction
  task automatic test_track();
    localparam int SETTLE = 300;
    localparam int FINISH = 460;
    int err [2];
    int window;
    int first;
    int worst [2];
    int seen_start;
    real target [2];
    logic [31:0] data;
    logic [31:0] held;

    closed_loop_start(65535 | (60 << 16));
    for (int k = 0; k < 4; k++)
      write_ok(BIN_REF + 14'(4 * k), natural[k]);
    apply_loopback_error(30.0, -20.0, 100.0, -70.0);
    target[0] = -100.0 * 4.294967296;
    target[1] = 70.0 * 4.294967296;
    read_ok(WINDOW_COUNT, data);
    first = int'(data[15:0]);
    write_ok(TRK_CTRL, 3);

    seen_start = 0;
    worst[0] = 0;
    worst[1] = 0;
    forever begin
      read_errors(err[0], err[1], window);
      window -= first;
      if (window >= 3 && !seen_start) begin
        seen_start = 1;
        if (err[0] < degrees(15.0) || err[1] > -degrees(12.0))
          fail($sformatf("initial errors %0d and %0d do not show the loopback's 30 and -20 degrees", err[0], err[1]));
      end
      if (window >= SETTLE)
        for (int band = 0; band < 2; band++)
          if ((err[band] < 0 ? -err[band] : err[band]) > worst[band])
            worst[band] = err[band] < 0 ? -err[band] : err[band];
      if (window >= FINISH)
        break;
      #300;
    end
    note($sformatf("largest error from window %0d to %0d: band 0 %0.2f, band 1 %0.2f degrees", SETTLE, FINISH,
                   worst[0] * 360.0 / TURN, worst[1] * 360.0 / TURN));
    for (int band = 0; band < 2; band++) begin
      if (worst[band] > degrees(4.0))
        fail($sformatf("band %0d pilot phase error did not settle within 4 degrees by window %0d", band, SETTLE));
      read_ok(band == 0 ? TRK_CORR0 : TRK_CORR1, data);
      note($sformatf("band %0d correction %0d, offset compensation %0.1f", band, int'(signed'(data)), target[band]));
      if (real'(int'(signed'(data))) / target[band] < 0.5 || real'(int'(signed'(data))) / target[band] > 2.0)
        fail($sformatf("band %0d correction %0d has not converged towards %0.1f", band, int'(signed'(data)), target[band]));
    end

    // one pilot muted
    write_ok(PILOT_EN, 32'hD);
    #2000;
    read_expect(TRK_STATUS, 32'h1);
    read_ok(TRK_CORR0, held);
    for (int i = 0; i < 12; i++) begin
      #500;
      read_expect(TRK_CORR0, held);
      read_expect(TRK_ERR, 0, 32'h0000_FFFF);
      read_expect(CORR0, held);
    end
    read_expect(TRK_STATUS, 32'h1);
  endtask

  // a band starting inverted with unequal pilot offsets leaves it;
  // the pilots of band 1 drift apart through a half turn without a jump in its error
  task automatic test_track_r5();
    localparam int FINISH = 130;
    int err [2];
    int previous;
    int window;
    int first;
    int band_error;
    int difference;
    int last_difference;
    int travelled;
    bit seen_start;
    logic [31:0] data;
    logic [31:0] phase [4];

    closed_loop_start(65535 | (200 << 16));
    write_ok(BIN_REF, natural[0] + degrees(20.0));
    write_ok(BIN_REF + 4, natural[1] - degrees(20.0));
    write_ok(BIN_REF + 8, natural[2] + degrees(75.0));
    write_ok(BIN_REF + 12, natural[3] - degrees(75.0));
    apply_loopback_error(180.0, 10.0, 0.0, 0.0);
    write_ok(PILOT_FREQ + 14'hC, track_line[3][63:32] + 32'd23301);
    read_ok(WINDOW_COUNT, data);
    first = int'(data[15:0]);
    write_ok(TRK_CTRL, 3);

    seen_start = 0;
    previous = 0;
    travelled = 0;
    last_difference = degrees(150.0);
    forever begin
      read_errors(err[0], err[1], window);
      window -= first;
      for (int k = 0; k < 4; k++)
        read_ok(BIN_RESULT + 14'(4 * k), phase[k]);
      band_error = wrap16(int'(phase[0][15:0]) - natural[0]);
      difference = wrap16(int'(phase[3][15:0]) - natural[3] - int'(phase[2][15:0]) + natural[2] + degrees(150.0));
      travelled += wrap16(difference - last_difference);
      last_difference = difference;
      if (window >= 2 && !seen_start) begin
        seen_start = 1;
        previous = err[1];
        if ((err[0] < 0 ? -err[0] : err[0]) < degrees(170.0))
          fail($sformatf("band 0 error %0d at the start is not near a half turn", err[0]));
      end else if (seen_start) begin
        if ((wrap16(err[1] - previous) < 0 ? -wrap16(err[1] - previous) : wrap16(err[1] - previous)) > degrees(10.0))
          fail($sformatf("band 1 error jumped from %0d to %0d while its pilots drift apart", previous, err[1]));
        previous = err[1];
      end
      if (window == 40 && (band_error < 0 ? -band_error : band_error) > degrees(150.0))
        fail($sformatf("band 0 still %0d from lock after 40 windows", band_error));
      if (window >= FINISH)
        break;
    end
    note($sformatf("band 0 error %0.1f degrees after %0d windows, band 1 pilot difference moved %0.1f degrees",
                   band_error * 360.0 / TURN, FINISH, travelled * 360.0 / TURN));
    if ((band_error < 0 ? -band_error : band_error) > degrees(90.0))
      fail($sformatf("band 0 did not leave the inverted start, error %0d after %0d windows", band_error, FINISH));
    if (travelled < degrees(60.0))
      fail("band 1 pilot difference did not pass through a half turn");
  endtask
  // resets of one domain

  localparam int DOMAIN_APB = 0;
  localparam int DOMAIN_DAC = 1;
  localparam int DOMAIN_ADC = 2;

  // with apb_hold set the master keeps its access through an APB reset, as a master outside the block would
  bit apb_hold = 0;

  task automatic drive_reset(input int domain, input bit level);
    case (domain)
      DOMAIN_APB: begin
        apb_rst_n = level;
        if (!level && !apb_hold)
          apb_abort = 1;
      end
      DOMAIN_DAC: dac_rst_n = level;
      default: adc_rst_n = level;
    endcase
  endtask

  task automatic pulse_reset(input int domain, input real width);
    drive_reset(domain, 0);
    #(width);
    drive_reset(domain, 1);
  endtask

  // an access with a reset pulse of its domain starting offset ns after the access starts;
  // an access to the APB domain's own reset is dropped by the master, as a system reset would
  task automatic access_with_reset(input int domain, input bit write, input logic [13:0] address, input logic [31:0] data,
                                   input real offset, input real width, output logic [31:0] rdata,
                                   output bit error, output bit aborted, output real reset_at, output real end_at);
    fork
      apb_access(write, address, data, rdata, error, aborted);
      begin
        wait (apb_psel === 1'b1);
        #(offset);
        reset_at = $realtime;
        pulse_reset(domain, width);
      end
    join
    end_at = apb_end_ns;
    apb_abort = 0;
  endtask

  task automatic wait_out_of_reset(input int bit_index);
    logic [31:0] data;
    bit error;
    for (int tries = 0; tries < 60; tries++) begin
      apb_read(STATUS, data, error);
      if (!error && data[bit_index] == 0)
        return;
    end
    fail($sformatf("STATUS bit %0d never cleared", bit_index));
  endtask

  // the looping playback that runs through resets of the other domains
  task automatic start_loop_playback(input bit load);
    load_expect({cases_folder, "loop_expect.hex"});
    next_segment = 0;
    setup_pilots(default_freq);
    if (load)
      run_program({cases_folder, "loop_program.hex"});
    else begin
      arm(0);
      write_ok(SEQ_CTRL, 32'h0007_0703);
    end
    repeat (400) @(posedge dac_clk);
    if (check_state != PLAYING)
      fail("looping playback did not start");
    read_expect(SEQ_STATUS, 32'h0000_0701, 32'h0000_3F01);
  endtask

  task automatic check_still_playing(input string when);
    if (check_state != PLAYING)
      fail($sformatf("playback not running %s", when));
  endtask

  // dac and adc: trials of a write with a reset pulse of the target domain at several offsets,
  // then a write in the first cycle after a reset ends, then a check that no write is repeated
  task automatic reset_trials(input int domain, input logic [13:0] address, input bit memory);
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen;
    logic [31:0] settled;
    real reset_at;
    real end_at;
    real widths [2];
    bit error;
    bit aborted;
    int status_bit;
    widths[0] = 2.0;
    widths[1] = 150.0;
    status_bit = domain == DOMAIN_DAC ? 0 : 1;
    for (int w = 0; w < 2; w++) begin
      for (int step = 0; step < 10; step++) begin
        old_value = memory ? {4'd0, 28'($urandom)} : {16'd0, 16'($urandom)};
        new_value = memory ? {4'd0, 28'($urandom)} : {16'd0, 16'($urandom)};
        write_ok(address, old_value);
        access_with_reset(domain, 1, address, new_value, 9.0 * step + 3.0, widths[w], rdata, error, aborted, reset_at, end_at);
        if (aborted)
          fail("access to a domain in reset never ended");
        if (!error && reset_at < end_at - 50.0)
          fail($sformatf("write ended without pslverr although its domain entered reset %0.1f ns before its end", end_at - reset_at));
        wait_out_of_reset(status_bit);
        read_ok(address, seen);
        if (memory) begin
          if (seen != old_value && seen != new_value)
            fail($sformatf("entry after a reset in mid-write is %h, neither old %h nor new %h", seen, old_value, new_value));
          if (!error && seen != new_value)
            fail("write that ended without pslverr was lost");
        end else if (seen != 0)
          fail($sformatf("register written around a reset reads %h, not its reset value", seen));

        // a write in the first cycle after the port is released meets the stretched reset
        settled = seen;
        new_value = memory ? {4'd0, 28'($urandom)} : {16'd0, 16'($urandom)};
        drive_reset(domain, 0);
        #(widths[w]);
        drive_reset(domain, 1);
        apb_write(address, new_value, error);
        if (!error)
          fail("write started in the first cycle after a reset ended without pslverr");
        wait_out_of_reset(status_bit);
        read_expect(address, memory ? settled : 0);

        // no earlier write may be performed again later
        new_value = memory ? {4'd0, 28'($urandom)} : {16'd0, 16'($urandom)};
        write_ok(address, new_value);
        #600;
        read_expect(address, new_value);
      end
    end
  endtask

  // APB reset

  int dac0_marks = 0;

  always @(negedge dac_clk)
    if (dac0_mark === 1'b1)
      dac0_marks++;

  // a write held until apb_pready, with an APB reset falling cycles and delay ns after its setup edge
  task automatic held_write_with_reset(input logic [13:0] address, input logic [31:0] data, input int cycles,
                                       input real delay, input real width, output bit error, output bit interrupted);
    logic [31:0] unused;
    real reset_at;
    bit aborted;
    apb_hold = 1;
    fork
      apb_access(1, address, data, unused, error, aborted);
      begin
        wait (apb_psel === 1'b1);
        @(posedge apb_clk);
        repeat (cycles) @(posedge apb_clk);
        #(delay);
        reset_at = $realtime;
        pulse_reset(DOMAIN_APB, width);
      end
    join
    apb_hold = 0;
    apb_abort = 0;
    interrupted = !aborted && reset_at < apb_end_ns;
  endtask

  task automatic wait_sequencer_stopped();
    logic [31:0] status;
    for (int tries = 0; tries < 20; tries++) begin
      read_ok(SEQ_STATUS, status);
      if (!status[0])
        return;
    end
    fail("sequencer did not stop");
  endtask

  // resets swept over a held SEQ_CTRL write and a held top-lane write
  task automatic held_transfer_sweep();
    real delays [4];
    real widths [4];
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] old_word [8];
    logic [31:0] new_word [8];
    logic [31:0] seen [4];
    bit error;
    bit interrupted;
    bit whole_old;
    bit whole_new;
    int passes;
    int trials;
    int errored;
    int missed;
    int performed;
    delays = '{1.5, 4.5, 6.5, 8.5};
    widths = '{1.0, 13.0, 27.0, 40.0};

    // sequencer stopped, entry 5 two words long and played once
    check_on = 0;
    write_ok(SEQ_CTRL, 0);
    wait_sequencer_stopped();
    write_ok(SEQ + 14'd20, 32'h0140_01C8);
    read_ok(SEQ_STATUS, status_before);
    passes = dac0_marks;
    write_ok(SEQ_CTRL, 32'h0005_0501);
    repeat (400) @(posedge dac_clk);
    passes = dac0_marks - passes;
    read_ok(SEQ_STATUS, status_after);
    if (passes != 1 || status_after[31:16] != status_before[31:16] + 16'd1)
      fail($sformatf("one SEQ_CTRL write without a reset gave %0d markers and %0d entries started",
                     passes, status_after[31:16] - status_before[31:16]));

    trials = 0;
    errored = 0;
    missed = 0;
    performed = 0;
    for (int cycles = 2; cycles <= 6; cycles++) begin
      for (int v = 0; v < 4; v++) begin
        read_ok(SEQ_STATUS, status_before);
        passes = dac0_marks;
        held_write_with_reset(SEQ_CTRL, 32'h0005_0501, cycles, delays[v], widths[(cycles + v) % 4], error, interrupted);
        repeat (400) @(posedge dac_clk);
        passes = dac0_marks - passes;
        read_ok(SEQ_STATUS, status_after);
        trials++;
        errored += error;
        missed += !interrupted;
        performed += passes > 0;
        if (passes > 1)
          fail($sformatf("SEQ_CTRL write held through an APB reset %0d cycles and %0.1f ns after its setup, %0.0f ns wide: %0d passes",
                         cycles, delays[v], widths[(cycles + v) % 4], passes));
        if (!error && passes != 1)
          fail($sformatf("SEQ_CTRL write held through an APB reset %0d cycles and %0.1f ns after its setup ended okay with %0d passes",
                         cycles, delays[v], passes));
        if (status_after[0])
          fail("sequencer still playing after one pass of entry 5");
        if (status_after[31:16] - status_before[31:16] != 16'(passes))
          fail($sformatf("%0d entries started for %0d markers", status_after[31:16] - status_before[31:16], passes));
        read_expect(SEQ_CTRL, 32'h0005_0500);
      end
    end
    note($sformatf("SEQ_CTRL held through an APB reset: %0d trials, %0d with pslverr, %0d performed, %0d with the reset after the end",
                   trials, errored, performed, missed));

    // a setup phase inside the reset waits for its end and is performed once
    for (int w = 0; w < 2; w++) begin
      read_ok(SEQ_STATUS, status_before);
      passes = dac0_marks;
      #1.5;
      apb_hold = 1;
      fork
        begin
          drive_reset(DOMAIN_APB, 0);
          #(w == 0 ? 60.0 : 150.0);
          drive_reset(DOMAIN_APB, 1);
        end
        begin
          #40.0;
          apb_write(SEQ_CTRL, 32'h0005_0501, error);
        end
      join
      apb_hold = 0;
      repeat (400) @(posedge dac_clk);
      passes = dac0_marks - passes;
      read_ok(SEQ_STATUS, status_after);
      if (error || passes != 1 || status_after[31:16] != status_before[31:16] + 16'd1)
        fail($sformatf("SEQ_CTRL write set up inside an APB reset %0.0f ns wide: pslverr %0d, %0d passes, %0d entries started",
                       w == 0 ? 60.0 : 150.0, error, passes, status_after[31:16] - status_before[31:16]));
    end

    // segment word 120: whole old or whole new after a reset during its top-lane write
    trials = 0;
    errored = 0;
    missed = 0;
    performed = 0;
    for (int cycles = 0; cycles <= 6; cycles++) begin
      for (int v = 0; v < 4; v++) begin
        for (int l = 0; l < 4; l++) begin
          old_word[l] = {trials[0], 31'($urandom)};
          new_word[l] = {~trials[0], 31'($urandom)};
        end
        write_wide(SEG0 + 14'(16 * 120), 4, old_word);
        write_wide(SEG0 + 14'(16 * 120), 3, new_word);
        held_write_with_reset(SEG0 + 14'(16 * 120) + 12, new_word[3], cycles, delays[v], widths[(cycles + 2 * v) % 4], error, interrupted);
        for (int l = 0; l < 4; l++)
          read_ok(SEG0 + 14'(16 * 120) + 14'(4 * l), seen[l]);
        whole_old = 1;
        whole_new = 1;
        for (int l = 0; l < 4; l++) begin
          whole_old &= seen[l] === old_word[l];
          whole_new &= seen[l] === new_word[l];
        end
        trials++;
        errored += error;
        missed += !interrupted;
        performed += whole_new;
        if (!whole_old && !whole_new)
          fail($sformatf("segment word 120 after an APB reset %0d cycles and %0.1f ns into its top-lane write reads %h %h %h %h, neither old %h %h %h %h nor new %h %h %h %h",
                         cycles, delays[v], seen[0], seen[1], seen[2], seen[3], old_word[0], old_word[1], old_word[2], old_word[3],
                         new_word[0], new_word[1], new_word[2], new_word[3]));
        else if (!error && !whole_new)
          fail($sformatf("top-lane write held through an APB reset %0d cycles and %0.1f ns after its setup ended okay but was lost",
                         cycles, delays[v]));
      end
    end
    note($sformatf("top lane held through an APB reset: %0d trials, %0d with pslverr, %0d written, %0d with the reset after the end",
                   trials, errored, performed, missed));
  endtask

  task automatic test_reset_apb();
    logic [31:0] rdata;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] value [4];
    real reset_at;
    real end_at;
    bit error;
    bit aborted;

    reset_all();
    start_loop_playback(1);
    start_quiet_estimator();
    read_ok(WINDOW_COUNT, count_before);

    // staging lanes return to 0
    write_ok(SEG1 + 14'(16 * 100), 32'h1111_1111);
    write_ok(SEG1 + 14'(16 * 100) + 4, 32'h2222_2222);
    write_ok(SEG1 + 14'(16 * 100) + 8, 32'h3333_3333);
    pulse_reset(DOMAIN_APB, 2.0);
    apb_abort = 0;
    read_expect(ID, 32'h5641_5747);
    write_ok(SEG1 + 14'(16 * 100) + 12, 32'h4444_4444);
    value[0] = 0;
    value[1] = 0;
    value[2] = 0;
    value[3] = 32'h4444_4444;
    for (int l = 0; l < 4; l++)
      read_expect(SEG1 + 14'(16 * 100) + 14'(4 * l), value[l]);

    for (int w = 0; w < 2; w++) begin
      for (int step = 0; step < 12; step++) begin
        logic [13:0] address;
        logic [31:0] old_value;
        logic [31:0] new_value;
        address = step % 2 ? BIN_REF : SEQ + 14'd240;
        old_value = {16'd0, 16'($urandom)};
        new_value = {16'd0, 16'($urandom)};
        write_ok(address, old_value);
        access_with_reset(DOMAIN_APB, 1, address, new_value, 10.0 * step + 4.0, w == 0 ? 2.0 : 200.0, rdata, error, aborted, reset_at, end_at);

        // an access in the first cycle after the port is released, or once the bridge is out of reset
        if (step % 3 == 0)
          read_expect(ID, 32'h5641_5747);
        else begin
          #100;
          apb_read(address, rdata, error);
          if (error)
            fail("read in the first cycle after an APB reset ended with pslverr");
          if (rdata != old_value && rdata != new_value)
            fail($sformatf("%h after an APB reset in mid-write is %h, neither old %h nor new %h", address, rdata, old_value, new_value));
        end
        new_value = {16'd0, 16'($urandom)};
        write_ok(address, new_value);
        #400;
        read_expect(address, new_value);
        check_still_playing("after an APB reset");
      end
    end

    read_expect(STATUS, 0);
    read_ok(WINDOW_COUNT, count_after);
    if (count_after[15:0] <= count_before[15:0] + 16'd10)
      fail($sformatf("estimator windows did not go on through APB resets (%0d then %0d)", count_before[15:0], count_after[15:0]));
    check_still_playing("at the end");

    held_transfer_sweep();
  endtask

  // dac reset

  task automatic test_reset_dac();
    logic [31:0] data;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] kept;
    logic [31:0] correction [2];
    bit error;

    reset_all();
    start_loop_playback(1);
    start_quiet_estimator();
    write_ok(SEQ + 14'd244, 32'h0765_4321);

    // the playback is checked up to the second dac_clk edge after the fall, and every DAC word
    // is 0x800 from the third edge on, through the reset and until the pilots are enabled again
    for (int w = 0; w < 2; w++) begin
      read_ok(WINDOW_COUNT, count_before);
      check_still_playing("before a dac reset");
      @(posedge dac_clk);
      #(w == 0 ? 0.2 : 0.7);
      drive_reset(DOMAIN_DAC, 0);
      repeat (2) @(posedge dac_clk);
      if (w == 0) begin
        #0.3;
        drive_reset(DOMAIN_DAC, 1);
      end
      @(posedge dac_clk);
      check_still_playing("at the second edge of a dac reset");
      check_state = STOPPED;
      for (int band = 0; band < 2; band++) begin
        pilot_on[band][0] = 0;
        pilot_on[band][1] = 0;
      end
      midscale_cycles = 0;
      midscale_watch = 1;
      if (w == 1) begin
        repeat (12) @(posedge dac_clk);
        read_expect(STATUS, 32'h1);
        write_error(SEQ + 14'd244, 32'h0111_1111);
        read_error(SEQ_CTRL);
        read_error(PILOT_FREQ);
        read_expect(TRK_CTRL, 0);
        #200;
        drive_reset(DOMAIN_DAC, 1);
      end

      // every dac register is back at its reset value
      wait_out_of_reset(0);
      read_expect(SEQ_CTRL, 0);
      read_expect(SEQ_STATUS, 0);
      read_expect(PILOT_EN, 0);
      for (int k = 0; k < 4; k++)
        read_expect(PILOT_FREQ + 14'(4 * k), 0);
      read_expect(CORR0, 0);
      read_expect(CORR1, 0);
      read_expect(SEQ + 14'd244, 32'h0765_4321);
      repeat (300) @(posedge dac_clk);
      read_ok(WINDOW_COUNT, count_after);
      if (count_after[15:0] == count_before[15:0])
        fail("estimator windows stopped during a dac reset");
      midscale_watch = 0;
      note($sformatf("DAC words at 0x800 for %0d cycles from the third edge of the reset", midscale_cycles));
      if (midscale_cycles < 400)
        fail($sformatf("mid-scale checked in only %0d cycles", midscale_cycles));

      // memories kept: the same playback again, bit for bit
      start_loop_playback(0);
      repeat (500) @(posedge dac_clk);
      check_still_playing("after a dac reset");
    end

    // with the sequencer stopped and the pilots off, resets of every width and phase keep the words at 0x800
    check_on = 0;
    pulse_reset(DOMAIN_DAC, 2.0);
    wait_out_of_reset(0);
    midscale_watch = 1;
    reset_trials(DOMAIN_DAC, SEQ + 14'd248, 1);

    // the latest correction is sent again after a dac reset
    write_ok(EST_CTRL, 0);
    write_ok(CAP_STATUS, 3);
    $readmemh({cases_folder, "est_n64_stim.hex"}, pattern_mem);
    pattern_length = 64;
    pattern_index = 0;
    adc_mode = ADC_PATTERN;
    write_ok(MAG_MIN, 0);
    write_ok(MAG_MIN + 4, 0);
    write_ok(GAIN, 32'hFFFF_FFFF);
    write_ok(GAIN + 4, 32'h1000_8000);
    write_ok(BIN_REF, 16'h4000);
    write_ok(BIN_REF + 8, 16'hC000);
    write_ok(TRK_CTRL, 3);
    write_ok(EST_CTRL, 32'h01);
    #3000;
    write_ok(EST_CTRL, 0);
    #300;
    read_ok(TRK_CORR0, correction[0]);
    read_ok(TRK_CORR1, correction[1]);
    read_expect(CORR0, correction[0]);
    read_expect(CORR1, correction[1]);
    if (correction[0] == 0 || correction[1] == 0)
      fail("open-loop corrections are 0, so the resend is not tested");
    pulse_reset(DOMAIN_DAC, 2.0);
    wait_out_of_reset(0);
    #200;
    read_expect(CORR0, correction[0]);
    read_expect(CORR1, correction[1]);
    midscale_watch = 0;
  endtask

  // adc reset

  task automatic test_reset_adc();
    logic [31:0] data;
    logic [31:0] words [4];
    logic [31:0] correction;
    int memory;
    bit error;

    reset_all();
    start_loop_playback(1);
    start_quiet_estimator();

    for (int w = 0; w < 2; w++) begin
      // a captured window, then the reset while windows run
      write_ok(CAP_STATUS, 3);
      wait_full(memory);
      for (int i = 0; i < 4; i++)
        read_ok(cap_address(memory, i), words[i]);
      write_ok(BIN_REF + 4, 32'h1234);
      if (w == 0) begin
        pulse_reset(DOMAIN_ADC, 2.0);
      end else begin
        drive_reset(DOMAIN_ADC, 0);
        repeat (3) @(posedge apb_clk);
        read_expect(STATUS, 32'h2);
        read_error(EST_CTRL);
        write_error(BIN_REF + 4, 32'h5678);
        read_error(cap_address(memory, 0));
        read_expect(PILOT_EN, 32'hF);
        #300;
        drive_reset(DOMAIN_ADC, 1);
      end
      wait_out_of_reset(1);
      read_expect(EST_CTRL, 0);
      read_expect(CAP_STATUS, 0);
      read_expect(WINDOW_COUNT, 0);
      read_expect(BIN_REF + 4, 0);
      read_expect(BIN_RESULT, 0);
      read_expect(TRK_CORR0, 0);
      read_expect(TRK_STATUS, 0);
      for (int i = 0; i < 4; i++)
        read_expect(cap_address(memory, i), words[i]);
      check_still_playing("after an adc reset");
      start_quiet_estimator();
    end

    reset_trials(DOMAIN_ADC, BIN_REF + 8, 0);
    check_still_playing("after adc reset trials");

    // resets while the CORDIC and the loop filters work on a window's results leave nothing behind
    start_quiet_estimator();
    for (int step = 0; step < 8; step++) begin
      longint start;
      write_ok(CAP_STATUS, 3);
      wait_full(memory);
      find_window(memory, 256, start);
      while (start + 256 < adc_count)
        start += 256;
      wait_adc_count(start + 256 + 3 * step);
      pulse_reset(DOMAIN_ADC, 2.0);
      wait_out_of_reset(1);
      #200;
      for (int k = 0; k < 4; k++)
        read_expect(BIN_RESULT + 14'(4 * k), 0);
      read_expect(TRK_ERR, 0);
      read_expect(TRK_CORR0, 0);
      read_expect(TRK_CORR1, 0);
      read_expect(TRK_STATUS, 0);
      read_expect(WINDOW_COUNT, 0);
      read_expect(CORR0, 0);
      start_quiet_estimator();
    end
    check_still_playing("after adc resets during window results");

    // an adc reset sends a zero correction; the loop is open here, so output checks stop
    check_on = 0;
    write_ok(EST_CTRL, 0);
    $readmemh({cases_folder, "est_n64_stim.hex"}, pattern_mem);
    pattern_length = 64;
    pattern_index = 0;
    adc_mode = ADC_PATTERN;
    write_ok(MAG_MIN, 0);
    write_ok(MAG_MIN + 4, 0);
    write_ok(GAIN, 32'hFFFF_FFFF);
    write_ok(GAIN + 4, 32'hFFFF_FFFF);
    write_ok(BIN_REF, 16'h4000);
    write_ok(BIN_REF + 8, 16'hC000);
    write_ok(TRK_CTRL, 3);
    write_ok(EST_CTRL, 32'h01);
    #2000;
    write_ok(EST_CTRL, 0);
    #300;
    read_ok(CORR0, correction);
    if (correction == 0)
      fail("open-loop correction is 0, so the zero correction after reset is not tested");
    pulse_reset(DOMAIN_ADC, 2.0);
    wait_out_of_reset(1);
    #200;
    read_expect(CORR0, 0);
    read_expect(CORR1, 0);
    read_expect(TRK_CORR0, 0);
    read_expect(TRK_CTRL, 0);

    // integrators are 0: one held update gives a zero correction
    write_ok(MAG_MIN, 32'hFFFF);
    write_ok(MAG_MIN + 4, 32'hFFFF);
    write_ok(TRK_CTRL, 3);
    write_ok(EST_CTRL, 32'h01);
    #1000;
    write_ok(EST_CTRL, 0);
    read_expect(TRK_STATUS, 3);
    read_expect(TRK_CORR0, 0);
    read_expect(TRK_CORR1, 0);
  endtask

  // scan capture

  localparam real SCAN_SETTLE_NS = 50.0;

  bit scan_watch = 0;
  int scan_changes = 0;
  real scan_change_ns [64];
  logic [11:0] scan_change_i [2][64];
  logic [11:0] scan_change_q [2][64];

  always @(dac0_i or dac0_q or dac0_mark or dac1_i or dac1_q or dac1_mark) begin
    if (scan_watch) begin
      if (scan_changes == 0 || scan_change_ns[(scan_changes - 1) % 64] != $realtime)
        scan_changes++;
      scan_change_ns[(scan_changes - 1) % 64] = $realtime;
      scan_change_i[0][(scan_changes - 1) % 64] = dac0_i;
      scan_change_q[0][(scan_changes - 1) % 64] = dac0_q;
      scan_change_i[1][(scan_changes - 1) % 64] = dac1_i;
      scan_change_q[1][(scan_changes - 1) % 64] = dac1_q;
    end
  end

  // a pilot of a quarter turn a cycle visits four points, so every clock edge moves the outputs
  function automatic int quarter_index(input logic [11:0] value_i, input logic [11:0] value_q);
    for (int m = 0; m < 4; m++)
      if (dac_value(value_i) == pilot_cos(64 * m) && dac_value(value_q) == pilot_sin(64 * m))
        return m;
    return -1;
  endfunction

  task automatic check_quarter_steps(input int first, input int last, input int origin [2], input string when);
    int index;
    for (int band = 0; band < 2; band++)
      for (int n = first; n <= last; n++) begin
        index = quarter_index(scan_change_i[band][n % 64], scan_change_q[band][n % 64]);
        if (index != (origin[band] + n - first + 1) % 4)
          fail($sformatf("band %0d output %h %h %s is not the next pilot point", band,
                         scan_change_i[band][n % 64], scan_change_q[band][n % 64], when));
      end
  endtask

  task automatic scan_count_from(input real start, output int first, output int count);
    first = scan_changes;
    for (int n = scan_changes - 1; n >= 0 && n >= scan_changes - 64; n--)
      if (scan_change_ns[n % 64] > start)
        first = n;
    count = scan_changes - first;
  endtask

  task automatic test_scan();
    int origin [2];
    int first;
    int count;
    real mode_at;
    real capture_at;
    real opened_at;

    reset_all();
    write_ok(PILOT_FREQ, 32'h4000_0000);
    write_ok(PILOT_FREQ + 8, 32'h4000_0000);
    write_ok(PILOT_EN, 32'h5);
    repeat (20) @(posedge dac_clk);

    // func: one step a dac_clk cycle
    scan_watch = 1;
    repeat (40) @(posedge dac_clk);
    @(negedge dac_clk);
    if (scan_changes < 39)
      fail($sformatf("%0d output changes in 40 func cycles", scan_changes));
    for (int band = 0; band < 2; band++)
      origin[band] = quarter_index(scan_change_i[band][0], scan_change_q[band][0]) + 3;
    check_quarter_steps(0, scan_changes - 1, origin, "in func");

    // shift; scan_clk stays low, because at gate level its pulses would shift the chains,
    // which the RTL leaves out
    wait (scan_clk == 1'b0);
    #3.0;
    mode_at = $realtime;
    scan_mode = 1;
    scan_en = 1;
    #(SCAN_SETTLE_NS);
    scan_count_from(mode_at + 8.0 * dac_period, first, count);
    if (count != 0)
      fail($sformatf("%0d output changes later than 8 ns after scan_mode rose", count));
    for (int band = 0; band < 2; band++)
      origin[band] = quarter_index(scan_change_i[band][(scan_changes - 1) % 64], scan_change_q[band][(scan_changes - 1) % 64]);
    #(SCAN_SETTLE_NS);
    scan_count_from(mode_at + 8.0 * dac_period, first, count);
    if (count != 0)
      fail($sformatf("%0d output changes in shift without scan_clk", count));

    // capture: two pulses at the dac_clk period after the wait
    capture_at = $realtime;
    scan_en = 0;
    #40.0;
    scan_clock_on = 1;
    #60.0;
    scan_clock_on = 0;
    #(SCAN_SETTLE_NS);
    scan_count_from(capture_at, first, count);
    if (count != 2) begin
      fail($sformatf("%0d output changes in capture instead of 2", count));
    end else begin
      note($sformatf("capture pulses %0.3f ns and %0.3f ns after scan_en fell",
                     scan_change_ns[first % 64] - capture_at, scan_change_ns[(first + 1) % 64] - capture_at));
      if (scan_change_ns[first % 64] - capture_at < 16.0)
        fail("first capture pulse within 16 ns of the fall of scan_en");
      if (scan_change_ns[first % 64] - capture_at > 16.0 + 6.0 * dac_period)
        fail("first capture pulse more than 6 dac_clk cycles late");
      if (scan_change_ns[(first + 1) % 64] - scan_change_ns[first % 64] > 1.01 * dac_period ||
          scan_change_ns[(first + 1) % 64] - scan_change_ns[first % 64] < 0.99 * dac_period)
        fail("capture pulses not one dac_clk period apart");
      check_quarter_steps(first, first + 1, origin, "in capture");
    end

    // a second shift and capture
    wait (scan_clk == 1'b0);
    #3.0;
    scan_en = 1;
    #(SCAN_SETTLE_NS);
    scan_count_from(capture_at, first, count);
    if (count != 2)
      fail("outputs changed in the second shift");
    for (int band = 0; band < 2; band++)
      origin[band] = quarter_index(scan_change_i[band][(scan_changes - 1) % 64], scan_change_q[band][(scan_changes - 1) % 64]);
    capture_at = $realtime;
    scan_en = 0;
    #100.0;
    scan_count_from(capture_at, first, count);
    if (count != 2)
      fail($sformatf("%0d output changes in the second capture instead of 2", count));
    else
      check_quarter_steps(first, first + 1, origin, "in the second capture");

    // back to func
    for (int band = 0; band < 2; band++)
      origin[band] = quarter_index(scan_change_i[band][(scan_changes - 1) % 64], scan_change_q[band][(scan_changes - 1) % 64]);
    opened_at = $realtime;
    scan_mode = 0;
    #(SCAN_SETTLE_NS);
    scan_count_from(opened_at, first, count);
    if (count == 0)
      fail("no output change after the return to func");
    else begin
      if (scan_change_ns[first % 64] - opened_at > 8.0 * dac_period)
        fail("functional clock back more than 8 cycles after scan_mode fell");
      check_quarter_steps(first, scan_changes - 1, origin, "after the return to func");
    end
    scan_watch = 0;

    read_expect(ID, 32'h5641_5747);
    read_expect(STATUS, 0);
    read_expect(PILOT_EN, 32'h5);
    write_ok(PILOT_FREQ + 4, 32'h1234_5678);
    read_expect(PILOT_FREQ + 4, 32'h1234_5678);
    read_expect(EST_CTRL, 0);
  endtask

  // scan entry in the middle of a correction transfer
  // scan_mode rises 0.6 ns after each adc_clk edge of the update's path, so that in some trial the dac clock
  // stops one cycle before the adc clock launches the request; the request must then wait for the dac side,
  // and back in func the correction in effect is the latest (interface manual, Modes and Tracking loop)
  task automatic scan_entry_corrections();
    logic [31:0] earlier [2];
    logic [31:0] latest [2];
    logic [31:0] in_effect [2];
    longint last_sample;
    real rise_at;
    start_known_windows(1, 32'h0400_0400);
    write_ok(TRK_CTRL, 3);
    for (int cycle = 0; cycle < 32; cycle++) begin
      if (cycle > 0)
        start_known_windows(0, 32'h0400_0400);
      last_sample = next_window_end(adc_count + 8);
      wait_adc_count(last_sample + 60);
      read_ok(CORR0, earlier[0]);
      read_ok(CORR1, earlier[1]);

      last_sample = next_window_end(adc_count + 8);
      wait_adc_count(last_sample - 4);
      rise_at = adc_edge_ns[(last_sample - 4) % HISTORY] + (cycle + 4) * adc_period + 0.6;
      #(rise_at - $realtime);
      scan_mode = 1;
      #100.0;
      wait (apb_clk == 1'b0);
      scan_mode = 0;
      #50.0;

      write_ok(EST_CTRL, 0);
      #300.0;
      read_ok(TRK_CORR0, latest[0]);
      read_ok(TRK_CORR1, latest[1]);
      read_ok(CORR0, in_effect[0]);
      read_ok(CORR1, in_effect[1]);
      for (int band = 0; band < 2; band++) begin
        if (latest[band] == earlier[band])
          fail($sformatf("scan entry %0d cycles after a window end: band %0d correction unchanged, so no transfer was cut",
                         cycle, band));
        if (in_effect[band] !== latest[band])
          fail($sformatf("scan entry %0d cycles after a window end: band %0d correction in effect %h, latest %h",
                         cycle, band, in_effect[band], latest[band]));
      end
    end
  endtask

  // scan entry with scan_mode ahead of scan_en
  task automatic test_scan_ordered();
    int origin [2];
    int first;
    int count;
    real mode_at;
    real shift_at;
    real capture_at;
    real opened_at;

    reset_all();
    write_ok(PILOT_FREQ, 32'h4000_0000);
    write_ok(PILOT_FREQ + 4, 32'h2468_ACE0);
    write_ok(PILOT_FREQ + 8, 32'h4000_0000);
    write_ok(PILOT_EN, 32'h5);
    write_ok(BIN_COEF, 32'h0ABC_0123);
    write_ok(BIN_REF + 12, 32'h0000_9876);
    write_ok(MAG_MIN + 4, 32'h0000_4321);
    write_ok(GAIN, 32'h1357_2468);
    repeat (20) @(posedge dac_clk);

    // func: one step a dac_clk cycle
    scan_watch = 1;
    repeat (40) @(posedge dac_clk);
    @(negedge dac_clk);
    if (scan_changes < 39)
      fail($sformatf("%0d output changes in 40 func cycles", scan_changes));
    for (int band = 0; band < 2; band++)
      origin[band] = quarter_index(scan_change_i[band][0], scan_change_q[band][0]) + 3;

    // scan_mode alone stops the functional clocks with scan_en still 0, so their last edges
    // capture functional data even where every flop is a scan flop
    wait (scan_clk == 1'b0);
    #3.0;
    mode_at = $realtime;
    scan_mode = 1;
    #(SCAN_SETTLE_NS);
    scan_count_from(mode_at, first, count);
    if (count == 0 || count > 4)
      fail($sformatf("%0d output changes after scan_mode rose instead of 1 to 4", count));
    else
      note($sformatf("%0d functional steps after scan_mode rose, the last %0.3f ns after it",
                     count, scan_change_ns[(scan_changes - 1) % 64] - mode_at));
    if (scan_changes > 0 && scan_change_ns[(scan_changes - 1) % 64] - mode_at > 8.0 * dac_period)
      fail("functional clock still running 8 ns after scan_mode rose");
    check_quarter_steps(0, scan_changes - 1, origin, "in func and as the clock stops");
    for (int band = 0; band < 2; band++)
      origin[band] = quarter_index(scan_change_i[band][(scan_changes - 1) % 64], scan_change_q[band][(scan_changes - 1) % 64]);

    // shift with scan_clk held low
    wait (scan_clk == 1'b0);
    #3.0;
    shift_at = $realtime;
    scan_en = 1;
    #(2.0 * SCAN_SETTLE_NS);
    scan_count_from(shift_at, first, count);
    if (count != 0)
      fail($sformatf("%0d output changes after scan_en rose", count));

    // capture: two pulses at the dac_clk period after the wait
    capture_at = $realtime;
    scan_en = 0;
    #40.0;
    scan_clock_on = 1;
    #60.0;
    scan_clock_on = 0;
    #(SCAN_SETTLE_NS);
    scan_count_from(capture_at, first, count);
    if (count != 2) begin
      fail($sformatf("%0d output changes in capture instead of 2", count));
    end else begin
      note($sformatf("capture pulses %0.3f ns and %0.3f ns after scan_en fell",
                     scan_change_ns[first % 64] - capture_at, scan_change_ns[(first + 1) % 64] - capture_at));
      if (scan_change_ns[first % 64] - capture_at < 16.0)
        fail("first capture pulse within 16 ns of the fall of scan_en");
      if (scan_change_ns[first % 64] - capture_at > 16.0 + 6.0 * dac_period)
        fail("first capture pulse more than 6 dac_clk cycles late");
      if (scan_change_ns[(first + 1) % 64] - scan_change_ns[first % 64] > 1.01 * dac_period ||
          scan_change_ns[(first + 1) % 64] - scan_change_ns[first % 64] < 0.99 * dac_period)
        fail("capture pulses not one dac_clk period apart");
      check_quarter_steps(first, first + 1, origin, "in capture");
    end

    // a second shift and capture
    wait (scan_clk == 1'b0);
    #3.0;
    scan_en = 1;
    #(SCAN_SETTLE_NS);
    scan_count_from(capture_at, first, count);
    if (count != 2)
      fail("outputs changed in the second shift");
    for (int band = 0; band < 2; band++)
      origin[band] = quarter_index(scan_change_i[band][(scan_changes - 1) % 64], scan_change_q[band][(scan_changes - 1) % 64]);
    capture_at = $realtime;
    scan_en = 0;
    #100.0;
    scan_count_from(capture_at, first, count);
    if (count != 2)
      fail($sformatf("%0d output changes in the second capture instead of 2", count));
    else
      check_quarter_steps(first, first + 1, origin, "in the second capture");

    // back to func
    for (int band = 0; band < 2; band++)
      origin[band] = quarter_index(scan_change_i[band][(scan_changes - 1) % 64], scan_change_q[band][(scan_changes - 1) % 64]);
    opened_at = $realtime;
    scan_mode = 0;
    #(SCAN_SETTLE_NS);
    scan_count_from(opened_at, first, count);
    if (count == 0)
      fail("no output change after the return to func");
    else begin
      if (scan_change_ns[first % 64] - opened_at > 8.0 * dac_period)
        fail("functional clock back more than 8 cycles after scan_mode fell");
      check_quarter_steps(first, scan_changes - 1, origin, "after the return to func");
    end
    scan_watch = 0;

    // configuration of both fast domains kept
    read_expect(ID, 32'h5641_5747);
    read_expect(STATUS, 0);
    read_expect(PILOT_EN, 32'h5);
    read_expect(PILOT_FREQ, 32'h4000_0000);
    read_expect(PILOT_FREQ + 4, 32'h2468_ACE0);
    read_expect(PILOT_FREQ + 8, 32'h4000_0000);
    read_expect(PILOT_FREQ + 12, 0);
    read_expect(EST_CTRL, 0);
    read_expect(TRK_CTRL, 0);
    read_expect(BIN_COEF, 32'h0ABC_0123);
    read_expect(BIN_REF + 12, 32'h0000_9876);
    read_expect(MAG_MIN + 4, 32'h0000_4321);
    read_expect(GAIN, 32'h1357_2468);
    write_ok(PILOT_FREQ + 4, 32'h1234_5678);
    read_expect(PILOT_FREQ + 4, 32'h1234_5678);

    scan_entry_corrections();
  endtask

  // offset-binary words over full-scale and saturating samples, with every pilot and without pilots

  task automatic test_format();
    string kind [7];
    int need [2][7];

    reset_all();
    load_expect({cases_folder, "format_expect.hex"});
    next_segment = 0;
    setup_pilots(default_freq);
    format_pass = 0;
    run_program({cases_folder, "format_program.hex"});

    set_pilot_enable(4'h0);
    format_pass = 1;
    next_segment = 0;
    arm(next_armed_segment());
    write_ok(SEQ_CTRL, 32'h000C_0C01);
    for (int waited = 0; waited < 20000 && check_state != STOPPED; waited++)
      @(posedge dac_clk);
    if (check_state != STOPPED)
      fail("playback without pilots did not end");
    repeat (40) @(posedge dac_clk);
    read_expect(SEQ_CTRL, 32'h000C_0C00);
    format_pass = -1;
    if (segments_done != 2)
      fail($sformatf("%0d of 2 playbacks completed", segments_done));

    // every kind of word seen on both rails of both bands
    kind = '{"0xFFF", "0x000", "0x800", "0x7FF", "0x801", "saturated high by the pilots", "saturated low by the pilots"};
    need[0] = '{1, 1, 0, 0, 0, 1, 1};
    need[1] = '{1, 1, 1, 1, 1, 0, 0};
    for (int pass = 0; pass < 2; pass++)
      for (int band = 0; band < 2; band++)
        for (int rail = 0; rail < 2; rail++)
          for (int k = 0; k < 7; k++)
            if (need[pass][k] && format_count[pass][band][rail][k] == 0)
              fail($sformatf("no %s word on band %0d rail %0d in pass %0d", kind[k], band, rail, pass));
    for (int pass = 0; pass < 2; pass++)
      for (int band = 0; band < 2; band++)
        note($sformatf("pass %0d band %0d: words by kind, i %p, q %p", pass, band, format_count[pass][band][0], format_count[pass][band][1]));
  endtask
