--- a/design.json
+++ b/design.json
@@ -107,7 +107,8 @@
       "+test=reset_dac",
       "+test=reset_adc",
       "+test=scan",
-      "+test=scan_ordered"
+      "+test=scan_ordered",
+      "+test=format"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/varazze_model.py
+++ b/model/varazze_model.py
@@ -204,11 +204,16 @@
     return rows
 
 
+# DAC words are offset binary: the two's complement word with bit 11 inverted
+def offset_binary(value):
+    return (value & 0xFFF) ^ 0x800
+
+
 def output_word(data, pilots):
     d_i, d_q = data
     p_i = sum(p[0] for p in pilots)
     p_q = sum(p[1] for p in pilots)
-    return sat(d_i + p_i, 12), sat(d_q + p_q, 12)
+    return offset_binary(sat(d_i + p_i, 12)), offset_binary(sat(d_q + p_q, 12))
 
 
 # estimator
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -428,6 +428,58 @@
     write_hex(name + "_expect.hex", stream_lines(rows, loop=loop))
 
 
+# offset-binary words at full scale and in saturation
+
+# FIR outputs y (I, Q); the band's sample is y / 16 after the rotation
+FORMAT_TARGETS = [
+    (32767, 0), (0, 32767), (-32768, 0), (0, -32768), (32767, -32768), (-32768, 32767),
+    (0, 0), (16, 0), (-16, 0), (0, 16), (0, -16), (16, -16), (-16, 16), (0, 0),
+    (31000, -31000), (-31000, 31000), (31400, 31400), (-31400, -31400), (31800, -31800), (-31800, 31800),
+    (32200, 32200), (-32200, -32200), (32600, -32600), (-32600, 32600), (30600, 30600), (-30600, -30600),
+    (31200, 31600), (-31600, -31200), (32000, -31000), (-32000, 31000), (32400, 32400), (-32400, -32400),
+]
+
+
+def gen_format(rng):
+    """One entry of full-scale, near full-scale and near-zero samples; band 1 has a FIR gain of 1.5."""
+    memories = Memories()
+    program = Program()
+    gains = [16384, 24576]
+    for band in range(2):
+        samples = [(vm.round_half_up(i * 16384 / gains[band]), vm.round_half_up(q * 16384 / gains[band])) for i, q in FORMAT_TARGETS]
+        samples = [(vm.sat(i, 16), vm.sat(q, 16)) for i, q in samples]
+        while len(samples) < 64:
+            samples.append((random_sample(rng), random_sample(rng)))
+        rng.shuffle(samples)
+        for word in range(16):
+            memories.segment[band][16 + word] = vm.seg_word(samples[4 * word:4 * word + 4])
+            program.segment(band, 16 + word, memories.segment[band][16 + word])
+    memories.plan[9] = vm.plan_word(vm.plan_band(0, [0, gains[0], 0, 0]), vm.plan_band(0, [0, gains[1], 0, 0]))
+    program.plan(9, memories.plan[9])
+    memories.seq[12] = vm.seq_entry(16, 15, 3, 9)
+    program.entry(12, memories.seq[12])
+    program.op(OP_ARM)
+    program.write(REG_BASE + 0x40, seq_ctrl(1, 0, 12, 12))
+    program.op(OP_WAIT_END)
+    program.read(REG_BASE + 0x40, seq_ctrl(0, 0, 12, 12))
+    states = [vm.BandState(), vm.BandState()]
+    rows, _ = run_playback(memories, states, [12])
+    write_hex("format_program.hex", program.finish())
+    write_hex("format_expect.hex", stream_lines(rows))
+
+    # the model's words for band samples and pilot sums around both ends of the range
+    check = []
+    values = [-4096, -2300, -2049, -2048, -2047, -1, 0, 1, 2046, 2047, 2048, 2300, 4095]
+    pilots = [-130, -65, -1, 0, 1, 65, 130]
+    for value in values:
+        for pilot in pilots:
+            data = (value, -value)
+            words = vm.output_word(data, [(pilot, pilot)])
+            check.append("%04x%04x%04x%04x%04x%04x" % (data[0] & 0xFFFF, data[1] & 0xFFFF, pilot & 0xFFFF, pilot & 0xFFFF,
+                                                     words[0], words[1]))
+    write_hex("format_check.hex", check)
+
+
 # estimator
 
 def bin_coef(bin_index, length):
@@ -635,6 +687,7 @@
     gen_estimator_offsets(rng)
     gen_estimator_tracking(rng)
     gen_track_config()
+    gen_format(random.Random(12))
 
 
 if __name__ == "__main__":
--- a/tb/varazze_awg_tb.sv
+++ b/tb/varazze_awg_tb.sv
@@ -142,6 +142,22 @@
     end
   end
 
+  // test inputs are read beside this file, because the bench runs from the project's root
+  // even when it is a patched copy
+
+  function automatic string source_folder();
+    string path;
+    int slash;
+    path = `__FILE__;
+    slash = -1;
+    for (int i = 0; i < path.len(); i++)
+      if (path[i] == "/")
+        slash = i;
+    return slash < 0 ? "" : path.substr(0, slash);
+  endfunction
+
+  string cases_folder = {source_folder(), "../tests/cases/"};
+
   // reporting
 
   int errors = 0;
@@ -179,6 +195,8 @@
   logic [11:0] ring_i [2][RING];
   logic [11:0] ring_q [2][RING];
   logic ring_mark [2][RING];
+  logic [11:0] port_i [2];
+  logic [11:0] port_q [2];
   int out_i [2];
   int out_q [2];
   logic out_mark [2];
@@ -195,6 +213,19 @@
     return value;
   endfunction
 
+  // offset-binary DAC words
+  // a port word is the saturated two's complement sum with bit 11 inverted
+
+  function automatic logic [11:0] dac_word(input int value);
+    logic [11:0] word;
+    word = 12'(sat12(value));
+    return {~word[11], word[10:0]};
+  endfunction
+
+  function automatic int dac_value(input logic [11:0] word);
+    return sext12({~word[11], word[10:0]});
+  endfunction
+
   // pilot prediction, from the model's table
 
   logic [7:0] pilot_table [0:63];
@@ -333,21 +364,56 @@
   bit counting = 0;
   real playback_end_ns = 0.0;
 
+  // expected words of the format run, by pass, band, rail and kind
+  localparam int WORD_TOP = 0;
+  localparam int WORD_BOTTOM = 1;
+  localparam int WORD_MID = 2;
+  localparam int WORD_BELOW_MID = 3;
+  localparam int WORD_ABOVE_MID = 4;
+  localparam int PILOT_HIGH = 5;
+  localparam int PILOT_LOW = 6;
+
+  int format_pass = -1;
+  int format_count [2][2][2][7];
+
+  task automatic tally_format(input int band, input logic [63:0] data, input int pilot_i, input int pilot_q);
+    int sample;
+    int pilot;
+    logic [11:0] word;
+    for (int rail = 0; rail < 2; rail++) begin
+      sample = data_field(data, band, rail);
+      pilot = rail == 0 ? pilot_i : pilot_q;
+      word = dac_word(sample + pilot);
+      case (word)
+        12'hFFF: format_count[format_pass][band][rail][WORD_TOP]++;
+        12'h000: format_count[format_pass][band][rail][WORD_BOTTOM]++;
+        12'h800: format_count[format_pass][band][rail][WORD_MID]++;
+        12'h7FF: format_count[format_pass][band][rail][WORD_BELOW_MID]++;
+        12'h801: format_count[format_pass][band][rail][WORD_ABOVE_MID]++;
+        default: ;
+      endcase
+      if (sample <= 2047 && sample + pilot > 2047)
+        format_count[format_pass][band][rail][PILOT_HIGH]++;
+      if (sample >= -2048 && sample + pilot < -2048)
+        format_count[format_pass][band][rail][PILOT_LOW]++;
+    end
+  endtask
+
   function automatic bit sample_matches(input int band, input logic [63:0] data, input bit mark, input int pilot_i, input int pilot_q);
-    int want_i;
-    int want_q;
-    want_i = sat12(data_field(data, band, 0) + pilot_i);
-    want_q = sat12(data_field(data, band, 1) + pilot_q);
-    return (out_i[band] == want_i) && (out_q[band] == want_q) && (out_mark[band] == mark);
+    logic [11:0] want_i;
+    logic [11:0] want_q;
+    want_i = dac_word(data_field(data, band, 0) + pilot_i);
+    want_q = dac_word(data_field(data, band, 1) + pilot_q);
+    return (port_i[band] === want_i) && (port_q[band] === want_q) && (out_mark[band] === mark);
   endfunction
 
   task automatic report_mismatch(input int band, input logic [63:0] data, input bit mark, input int pilot_i, input int pilot_q, input string what);
     mismatches++;
     if (mismatches <= 12)
-      fail($sformatf("band %0d %s line %0d cycle %0d: expected i %0d q %0d mark %0d, seen i %0d q %0d mark %0d",
+      fail($sformatf("band %0d %s line %0d cycle %0d: expected i %h q %h mark %0d, seen i %h q %h mark %0d",
                      band, what, check_line, dac_cycle,
-                     sat12(data_field(data, band, 0) + pilot_i), sat12(data_field(data, band, 1) + pilot_q), mark,
-                     out_i[band], out_q[band], out_mark[band]));
+                     dac_word(data_field(data, band, 0) + pilot_i), dac_word(data_field(data, band, 1) + pilot_q), mark,
+                     port_i[band], port_q[band], out_mark[band]));
     else
       errors++;
   endtask
@@ -435,6 +501,8 @@
           matched[band]++;
         else
           report_mismatch(band, line[127:64], flags[0], pilot_i[band], pilot_q[band], "");
+        if (format_pass >= 0)
+          tally_format(band, line[127:64], pilot_i[band], pilot_q[band]);
       end
       played++;
     end
@@ -457,14 +525,26 @@
       check_line++;
   endtask
 
+  // every DAC word at mid-scale and both markers low, checked at each cycle while set
+  bit midscale_watch = 0;
+  int midscale_cycles = 0;
+
   always @(negedge dac_clk) begin
-    out_i[0] = sext12(dac0_i);
-    out_q[0] = sext12(dac0_q);
-    out_i[1] = sext12(dac1_i);
-    out_q[1] = sext12(dac1_q);
+    port_i[0] = dac0_i;
+    port_q[0] = dac0_q;
+    port_i[1] = dac1_i;
+    port_q[1] = dac1_q;
     out_mark[0] = dac0_mark;
     out_mark[1] = dac1_mark;
+    if (midscale_watch) begin
+      midscale_cycles++;
+      if ({dac0_i, dac0_q, dac1_i, dac1_q} !== {4{12'h800}} || {dac0_mark, dac1_mark} !== 2'b00)
+        fail($sformatf("cycle %0d: DAC words %h %h %h %h markers %b%b, not mid-scale 800 with markers 0",
+                       dac_cycle, dac0_i, dac0_q, dac1_i, dac1_q, dac0_mark, dac1_mark));
+    end
     for (int band = 0; band < 2; band++) begin
+      out_i[band] = dac_value(port_i[band]);
+      out_q[band] = dac_value(port_q[band]);
       ring_i[band][dac_cycle % RING] = out_i[band][11:0];
       ring_q[band][dac_cycle % RING] = out_q[band][11:0];
       ring_mark[band][dac_cycle % RING] = out_mark[band];
@@ -742,8 +822,8 @@
     logic [63:0] check [0:63];
     int pi;
     int pq;
-    $readmemh("tests/cases/pilot_freq.hex", words);
-    $readmemh("tests/cases/pilot_check.hex", check);
+    $readmemh({cases_folder, "pilot_freq.hex"}, words);
+    $readmemh({cases_folder, "pilot_check.hex"}, check);
     for (int band = 0; band < 2; band++) begin
       for (int k = 0; k < 2; k++) begin
         default_freq[band][k] = words[2 * band + k];
@@ -758,7 +838,7 @@
     for (int n = 0; n < 64; n++)
       for (int band = 0; band < 2; band++) begin
         pilot_sum(band, n, pi, pq);
-        if (sat12(pi) != data_field(check[n], band, 0) || sat12(pq) != data_field(check[n], band, 1))
+        if (int'(dac_word(pi)) != data_field(check[n], band, 0) || int'(dac_word(pq)) != data_field(check[n], band, 1))
           fail($sformatf("bench pilot arithmetic differs from the model at sample %0d band %0d", n, band));
       end
     corr_steps = 0;
@@ -769,6 +849,27 @@
       end
   endtask
 
+  // the bench's saturation and offset-binary words against the model's
+  task automatic check_format_model();
+    logic [95:0] check [0:127];
+    logic [15:0] field [6];
+    int lines;
+    for (int n = 0; n < 128; n++)
+      check[n] = '1;
+    $readmemh({cases_folder, "format_check.hex"}, check);
+    lines = 0;
+    for (int n = 0; n < 128 && check[n] !== '1; n++) begin
+      for (int f = 0; f < 6; f++)
+        field[f] = check[n][80 - 16 * f +: 16];
+      if (16'(dac_word(int'(signed'(field[0])) + int'(signed'(field[2])))) !== field[4] ||
+          16'(dac_word(int'(signed'(field[1])) + int'(signed'(field[3])))) !== field[5])
+        fail($sformatf("bench DAC word differs from the model for sample %h %h with pilots %h %h", field[0], field[1], field[2], field[3]));
+      lines++;
+    end
+    if (lines < 80)
+      fail($sformatf("only %0d lines in the model's format check", lines));
+  endtask
+
   task automatic find_pilot(input int band, input int k, input longint first, input longint last, input longint from, input int samples);
     int found;
     longint best;
@@ -975,8 +1076,9 @@
         pilot_tau[band][k] = 0;
       end
     end
-    $readmemh("tests/cases/pilot_table.hex", pilot_table);
+    $readmemh({cases_folder, "pilot_table.hex"}, pilot_table);
     check_pilot_model();
+    check_format_model();
     case (test_name)
       "workload": test_workload();
       "regs": test_regs();
@@ -989,6 +1091,7 @@
       "reset_adc": test_reset_adc();
       "scan": test_scan();
       "scan_ordered": test_scan_ordered();
+      "format": test_format();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     check_on = 0;
--- a/tb/varazze_awg_tb_tests.svh
+++ b/tb/varazze_awg_tb_tests.svh
@@ -2,7 +2,7 @@
 
   task automatic start_quiet_estimator();
     logic [31:0] config_line [0:7];
-    $readmemh("tests/cases/track_config.hex", config_line);
+    $readmemh({cases_folder, "track_config.hex"}, config_line);
     for (int k = 0; k < 4; k++)
       write_ok(BIN_COEF + 14'(4 * k), config_line[k]);
     write_ok(TRK_CTRL, 0);
@@ -33,12 +33,12 @@
 
   task automatic test_workload();
     reset_all();
-    load_expect("tests/cases/workload_expect.hex");
+    load_expect({cases_folder, "workload_expect.hex"});
     next_segment = 0;
     setup_pilots(default_freq);
     start_quiet_estimator();
     counting = 1;
-    run_program("tests/cases/workload_program.hex");
+    run_program({cases_folder, "workload_program.hex"});
     if (segments_done != 1)
       fail("workload playback did not complete");
     report_throughput();
@@ -48,10 +48,10 @@
 
   task automatic test_entries();
     reset_all();
-    load_expect("tests/cases/entries_expect.hex");
+    load_expect({cases_folder, "entries_expect.hex"});
     next_segment = 0;
     setup_pilots(default_freq);
-    run_program("tests/cases/entries_program.hex");
+    run_program({cases_folder, "entries_program.hex"});
     if (segments_done != segment_count)
       fail($sformatf("%0d of %0d playbacks completed", segments_done, segment_count));
   endtask
@@ -354,9 +354,9 @@
 
     write_ok(EST_CTRL, 0);
     write_ok(CAP_STATUS, 3);
-    $readmemh({"tests/cases/", name, "_config.hex"}, config_line);
-    $readmemh({"tests/cases/", name, "_stim.hex"}, pattern_mem);
-    $readmemh({"tests/cases/", name, "_result.hex"}, results);
+    $readmemh({cases_folder, name, "_config.hex"}, config_line);
+    $readmemh({cases_folder, name, "_stim.hex"}, pattern_mem);
+    $readmemh({cases_folder, name, "_result.hex"}, results);
     pattern_length = length;
     pattern_index = 0;
     align_at = -1;
@@ -562,12 +562,12 @@
     int rotation;
     int sched;
 
-    $readmemh("tests/cases/est_track_stim.hex", pattern_mem);
-    $readmemh("tests/cases/est_track_expect.hex", track_expect);
-    $readmemh("tests/cases/est_track_config.hex", config_line);
+    $readmemh({cases_folder, "est_track_stim.hex"}, pattern_mem);
+    $readmemh({cases_folder, "est_track_expect.hex"}, track_expect);
+    $readmemh({cases_folder, "est_track_config.hex"}, config_line);
     for (int i = 0; i < 128; i++)
       track_sched[i] = '1;
-    $readmemh("tests/cases/est_track_sched.hex", track_sched);
+    $readmemh({cases_folder, "est_track_sched.hex"}, track_sched);
     updates = int'(config_line[1]);
 
     write_ok(EST_CTRL, 0);
@@ -637,9 +637,9 @@
     int memory;
     int offset;
     if (configure) begin
-      $readmemh("tests/cases/est_n256_config.hex", known_config);
-      $readmemh("tests/cases/est_n256_stim.hex", pattern_mem);
-      $readmemh("tests/cases/est_n256_result.hex", known_results);
+      $readmemh({cases_folder, "est_n256_config.hex"}, known_config);
+      $readmemh({cases_folder, "est_n256_stim.hex"}, pattern_mem);
+      $readmemh({cases_folder, "est_n256_result.hex"}, known_results);
       pattern_length = 256;
       pattern_index = 0;
       align_at = -1;
@@ -764,7 +764,7 @@
   task automatic closed_loop_start(input logic [31:0] gain);
     logic [31:0] data;
     reset_all();
-    $readmemh("tests/cases/track_config.hex", track_line);
+    $readmemh({cases_folder, "track_config.hex"}, track_line);
     for (int k = 0; k < 4; k++) begin
       write_ok(PILOT_FREQ + 14'(4 * k), track_line[k][63:32]);
       write_ok(BIN_COEF + 14'(4 * k), track_line[k][31:0]);
@@ -994,11 +994,11 @@
 
   // the looping playback that runs through resets of the other domains
   task automatic start_loop_playback(input bit load);
-    load_expect("tests/cases/loop_expect.hex");
+    load_expect({cases_folder, "loop_expect.hex"});
     next_segment = 0;
     setup_pilots(default_freq);
     if (load)
-      run_program("tests/cases/loop_program.hex");
+      run_program({cases_folder, "loop_program.hex"});
     else begin
       arm(0);
       write_ok(SEQ_CTRL, 32'h0007_0703);
@@ -1156,18 +1156,30 @@
     start_quiet_estimator();
     write_ok(SEQ + 14'd244, 32'h0765_4321);
 
+    // the playback is checked up to the second dac_clk edge after the fall, and every DAC word
+    // is 0x800 from the third edge on, through the reset and until the pilots are enabled again
     for (int w = 0; w < 2; w++) begin
       read_ok(WINDOW_COUNT, count_before);
-      check_on = 0;
+      check_still_playing("before a dac reset");
+      @(posedge dac_clk);
+      #(w == 0 ? 0.2 : 0.7);
       drive_reset(DOMAIN_DAC, 0);
+      repeat (2) @(posedge dac_clk);
+      if (w == 0) begin
+        #0.3;
+        drive_reset(DOMAIN_DAC, 1);
+      end
+      @(posedge dac_clk);
+      check_still_playing("at the second edge of a dac reset");
+      check_state = STOPPED;
       for (int band = 0; band < 2; band++) begin
         pilot_on[band][0] = 0;
         pilot_on[band][1] = 0;
       end
+      midscale_cycles = 0;
+      midscale_watch = 1;
       if (w == 1) begin
         repeat (12) @(posedge dac_clk);
-        check_state = STOPPED;
-        check_on = 1;
         read_expect(STATUS, 32'h1);
         write_error(SEQ + 14'd244, 32'h0111_1111);
         read_error(SEQ_CTRL);
@@ -1175,15 +1187,9 @@
         read_expect(TRK_CTRL, 0);
         #200;
         drive_reset(DOMAIN_DAC, 1);
-      end else begin
-        #2;
-        drive_reset(DOMAIN_DAC, 1);
-        repeat (12) @(posedge dac_clk);
-        check_state = STOPPED;
-        check_on = 1;
       end
 
-      // outputs stay 0 and every dac register is back at its reset value
+      // every dac register is back at its reset value
       wait_out_of_reset(0);
       read_expect(SEQ_CTRL, 0);
       read_expect(SEQ_STATUS, 0);
@@ -1197,6 +1203,10 @@
       read_ok(WINDOW_COUNT, count_after);
       if (count_after[15:0] == count_before[15:0])
         fail("estimator windows stopped during a dac reset");
+      midscale_watch = 0;
+      note($sformatf("DAC words at 0x800 for %0d cycles from the third edge of the reset", midscale_cycles));
+      if (midscale_cycles < 400)
+        fail($sformatf("mid-scale checked in only %0d cycles", midscale_cycles));
 
       // memories kept: the same playback again, bit for bit
       start_loop_playback(0);
@@ -1204,15 +1214,17 @@
       check_still_playing("after a dac reset");
     end
 
+    // with the sequencer stopped and the pilots off, resets of every width and phase keep the words at 0x800
     check_on = 0;
+    pulse_reset(DOMAIN_DAC, 2.0);
+    wait_out_of_reset(0);
+    midscale_watch = 1;
     reset_trials(DOMAIN_DAC, SEQ + 14'd248, 1);
-    check_on = 1;
 
     // the latest correction is sent again after a dac reset
-    check_on = 0;
     write_ok(EST_CTRL, 0);
     write_ok(CAP_STATUS, 3);
-    $readmemh("tests/cases/est_n64_stim.hex", pattern_mem);
+    $readmemh({cases_folder, "est_n64_stim.hex"}, pattern_mem);
     pattern_length = 64;
     pattern_index = 0;
     adc_mode = ADC_PATTERN;
@@ -1238,6 +1250,7 @@
     #200;
     read_expect(CORR0, correction[0]);
     read_expect(CORR1, correction[1]);
+    midscale_watch = 0;
   endtask
 
   // adc reset
@@ -1318,7 +1331,7 @@
     // an adc reset sends a zero correction; the loop is open here, so output checks stop
     check_on = 0;
     write_ok(EST_CTRL, 0);
-    $readmemh("tests/cases/est_n64_stim.hex", pattern_mem);
+    $readmemh({cases_folder, "est_n64_stim.hex"}, pattern_mem);
     pattern_length = 64;
     pattern_index = 0;
     adc_mode = ADC_PATTERN;
@@ -1381,7 +1394,7 @@
   // a pilot of a quarter turn a cycle visits four points, so every clock edge moves the outputs
   function automatic int quarter_index(input logic [11:0] value_i, input logic [11:0] value_q);
     for (int m = 0; m < 4; m++)
-      if (sext12(value_i) == pilot_cos(64 * m) && sext12(value_q) == pilot_sin(64 * m))
+      if (dac_value(value_i) == pilot_cos(64 * m) && dac_value(value_q) == pilot_sin(64 * m))
         return m;
     return -1;
   endfunction
@@ -1698,3 +1711,46 @@
 
     scan_entry_corrections();
   endtask
+
+  // offset-binary words over full-scale and saturating samples, with every pilot and without pilots
+
+  task automatic test_format();
+    string kind [7];
+    int need [2][7];
+
+    reset_all();
+    load_expect({cases_folder, "format_expect.hex"});
+    next_segment = 0;
+    setup_pilots(default_freq);
+    format_pass = 0;
+    run_program({cases_folder, "format_program.hex"});
+
+    set_pilot_enable(4'h0);
+    format_pass = 1;
+    next_segment = 0;
+    arm(next_armed_segment());
+    write_ok(SEQ_CTRL, 32'h000C_0C01);
+    for (int waited = 0; waited < 20000 && check_state != STOPPED; waited++)
+      @(posedge dac_clk);
+    if (check_state != STOPPED)
+      fail("playback without pilots did not end");
+    repeat (40) @(posedge dac_clk);
+    read_expect(SEQ_CTRL, 32'h000C_0C00);
+    format_pass = -1;
+    if (segments_done != 2)
+      fail($sformatf("%0d of 2 playbacks completed", segments_done));
+
+    // every kind of word seen on both rails of both bands
+    kind = '{"0xFFF", "0x000", "0x800", "0x7FF", "0x801", "saturated high by the pilots", "saturated low by the pilots"};
+    need[0] = '{1, 1, 0, 0, 0, 1, 1};
+    need[1] = '{1, 1, 1, 1, 1, 0, 0};
+    for (int pass = 0; pass < 2; pass++)
+      for (int band = 0; band < 2; band++)
+        for (int rail = 0; rail < 2; rail++)
+          for (int k = 0; k < 7; k++)
+            if (need[pass][k] && format_count[pass][band][rail][k] == 0)
+              fail($sformatf("no %s word on band %0d rail %0d in pass %0d", kind[k], band, rail, pass));
+    for (int pass = 0; pass < 2; pass++)
+      for (int band = 0; band < 2; band++)
+        note($sformatf("pass %0d band %0d: words by kind, i %p, q %p", pass, band, format_count[pass][band][0], format_count[pass][band][1]));
+  endtask
--- /dev/null
+++ b/tests/cases/format_check.hex
@@ -0,0 +1,92 @@
+// generated by model/gen_cases.py, do not edit
+f0001000ff7eff7e00000fff
+f0001000ffbfffbf00000fff
+f0001000ffffffff00000fff
+f00010000000000000000fff
+f00010000001000100000fff
+f00010000041004100000fff
+f00010000082008200000fff
+f70408fcff7eff7e00000fff
+f70408fcffbfffbf00000fff
+f70408fcffffffff00000fff
+f70408fc0000000000000fff
+f70408fc0001000100000fff
+f70408fc0041004100000fff
+f70408fc0082008200000fff
+f7ff0801ff7eff7e00000f7f
+f7ff0801ffbfffbf00000fc0
+f7ff0801ffffffff00000fff
+f7ff08010000000000000fff
+f7ff08010001000100000fff
+f7ff08010041004100400fff
+f7ff08010082008200810fff
+f8000800ff7eff7e00000f7e
+f8000800ffbfffbf00000fbf
+f8000800ffffffff00000fff
+f80008000000000000000fff
+f80008000001000100010fff
+f80008000041004100410fff
+f80008000082008200820fff
+f80107ffff7eff7e00000f7d
+f80107ffffbfffbf00000fbe
+f80107ffffffffff00000ffe
+f80107ff0000000000010fff
+f80107ff0001000100020fff
+f80107ff0041004100420fff
+f80107ff0082008200830fff
+ffff0001ff7eff7e077d077f
+ffff0001ffbfffbf07be07c0
+ffff0001ffffffff07fe0800
+ffff00010000000007ff0801
+ffff00010001000108000802
+ffff00010041004108400842
+ffff00010082008208810883
+00000000ff7eff7e077e077e
+00000000ffbfffbf07bf07bf
+00000000ffffffff07ff07ff
+000000000000000008000800
+000000000001000108010801
+000000000041004108410841
+000000000082008208820882
+0001ffffff7eff7e077f077d
+0001ffffffbfffbf07c007be
+0001ffffffffffff080007fe
+0001ffff00000000080107ff
+0001ffff0001000108020800
+0001ffff0041004108420840
+0001ffff0082008208830881
+07fef802ff7eff7e0f7c0000
+07fef802ffbfffbf0fbd0000
+07fef802ffffffff0ffd0001
+07fef802000000000ffe0002
+07fef802000100010fff0003
+07fef802004100410fff0043
+07fef802008200820fff0084
+07fff801ff7eff7e0f7d0000
+07fff801ffbfffbf0fbe0000
+07fff801ffffffff0ffe0000
+07fff801000000000fff0001
+07fff801000100010fff0002
+07fff801004100410fff0042
+07fff801008200820fff0083
+0800f800ff7eff7e0f7e0000
+0800f800ffbfffbf0fbf0000
+0800f800ffffffff0fff0000
+0800f800000000000fff0000
+0800f800000100010fff0001
+0800f800004100410fff0041
+0800f800008200820fff0082
+08fcf704ff7eff7e0fff0000
+08fcf704ffbfffbf0fff0000
+08fcf704ffffffff0fff0000
+08fcf704000000000fff0000
+08fcf704000100010fff0000
+08fcf704004100410fff0000
+08fcf704008200820fff0000
+0ffff001ff7eff7e0fff0000
+0ffff001ffbfffbf0fff0000
+0ffff001ffffffff0fff0000
+0ffff001000000000fff0000
+0ffff001000100010fff0000
+0ffff001004100410fff0000
+0ffff001008200820fff0000
--- /dev/null
+++ b/tests/cases/format_expect.hex
@@ -0,0 +1,273 @@
+// generated by model/gen_cases.py, do not edit
+0000000000000000000000000000000000
+0000000000000000000000000000000000
+0000000000000000000000000000000000
+0000000000000000000000000000000000
+0000000000000000000000000000000000
+0000000000000000000000000000000000
+0000000000000000000000000000000000
+0000000000000000000000000000000000
+0300000000000000000000000000000000
+00064302f5ffff0000064302f5ffff0000
+0000000001fe8701dd00000001fe8701dd
+00f814f81a003efc6cf814f81a003efc6c
+000003080007ba079b0003080007ba079b
+00fef0f800f8720794fef0f800f8720794
+0002c407effdb7024902c407effdb70249
+00f872079407e007d9f872079407e007d9
+00fb3afcfa029d04a8fb3afcfa029d04a8
+00fd84ffb403dc008bfd84ffb403dc008b
+0007ed0690078ef82d07ed0690078ef82d
+00f84007c600010000f84007c600010000
+00fa010614f84007c6fa010614f84007c6
+0001f9fb1900eafb9801f9fb1900eafb98
+0007e007d9f803080307e007d9f8030803
+0007c0f83a03c6052f07c0f83a03c6052f
+00f820f827f885f88af820f827f885f88a
+00ff69fda60000ffffff69fda60000ffff
+00fd5603b8f814f81afd5603b8f814f81a
+00f87207d300eb04b6f87207d300eb04b6
+000799f7fdf87207d30799f7fdf87207d3
+00fa5cf802f853f859fa5cf802f853f859
+00fa0e0691f8000003fa0e0691f8000003
+00ffff0001fb14fd83ffff0001fb14fd83
+00033bf7ff00000000033bf7ff00000000
+000393ff20fbf1013f0393ff20fbf1013f
+000454ffdefaf8054c0454ffdefaf8054c
+00faee034e00000000faee034e00000000
+00000000000415ff23000000000415ff23
+00f853f859ff8a0522f853f859ff8a0522
+0000000000000308000000000000030800
+00078ef82d02c4fc4c078ef82d02c4fc4c
+00f8030803fffdf800f8030803fffdf800
+0002ac0342f85ff84c02ac0342f85ff84c
+00fd24f82d025afb55fd24f82d025afb55
+0000010000fcc3031300010000fcc30313
+000800fffdffff00010800fffdffff0001
+00ffff0000fb7b0243ffff0000fb7b0243
+000603fe320021fa500603fe320021fa50
+00077b0776fe7201bc077b0776fe7201bc
+0007f2f8080311fdc707f2f8080311fdc7
+00f80e07f9009f050bf80e07f9009f050b
+00fde1f851f820f827fde1f851f820f827
+0001e607a3078ef86c01e607a3078ef86c
+00fe0cfc5a04bafb1bfe0cfc5a04bafb1b
+00f885f88a00000001f885f88a00000001
+0007fdf7fd07c0f83a07fdf7fd07c0f83a
+00f80205ca0006012ef80205ca0006012e
+00080101e104d500d6080101e104d500d6
+0007dbf7fdff92fcbd07dbf7fdff92fcbd
+00fffdf80007f2f807fffdf80007f2f807
+0003dcfcb7f80e07f903dcfcb7f80e07f9
+0007ad07a707ad07a707ad07a707ad07a7
+00fdee0743fc790422fdee0743fc790422
+00fd01fb86fa6efb8cfd01fb86fa6efb8c
+00fc7bfbc20001fffffc7bfbc20001ffff
+00fb94fff507fdf7fdfb94fff507fdf7fd
+00f8000003fd57035df8000003fd57035d
+0007ec07e604b6fa2907ec07e604b6fa29
+00f85ff84c0800fffdf85ff84c0800fffd
+000001ffffffbf04ce0001ffffffbf04ce
+00078ff86c077b0776078ff86c077b0776
+000000ffff0183046f0000ffff0183046f
+0007ba079b07ec07e607ba079b07ec07e6
+000463025cfce203070463025cfce20307
+00064302f5ffff0000064302f5ffff0000
+0000000001fe8701dd00000001fe8701dd
+00f814f81a003efc6cf814f81a003efc6c
+000003080007ba079b0003080007ba079b
+00fef0f800f8720794fef0f800f8720794
+0002c407effdb7024902c407effdb70249
+00f872079407e007d9f872079407e007d9
+00fb3afcfa029d04a8fb3afcfa029d04a8
+00fd84ffb403dc008bfd84ffb403dc008b
+0007ed0690078ef82d07ed0690078ef82d
+00f84007c600010000f84007c600010000
+00fa010614f84007c6fa010614f84007c6
+0001f9fb1900eafb9801f9fb1900eafb98
+0007e007d9f803080307e007d9f8030803
+0007c0f83a03c6052f07c0f83a03c6052f
+00f820f827f885f88af820f827f885f88a
+00ff69fda60000ffffff69fda60000ffff
+00fd5603b8f814f81afd5603b8f814f81a
+00f87207d300eb04b6f87207d300eb04b6
+000799f7fdf87207d30799f7fdf87207d3
+00fa5cf802f853f859fa5cf802f853f859
+00fa0e0691f8000003fa0e0691f8000003
+00ffff0001fb14fd83ffff0001fb14fd83
+00033bf7ff00000000033bf7ff00000000
+000393ff20fbf1013f0393ff20fbf1013f
+000454ffdefaf8054c0454ffdefaf8054c
+00faee034e00000000faee034e00000000
+00000000000415ff23000000000415ff23
+00f853f859ff8a0522f853f859ff8a0522
+0000000000000308000000000000030800
+00078ef82d02c4fc4c078ef82d02c4fc4c
+00f8030803fffdf800f8030803fffdf800
+0002ac0342f85ff84c02ac0342f85ff84c
+00fd24f82d025afb55fd24f82d025afb55
+0000010000fcc3031300010000fcc30313
+000800fffdffff00010800fffdffff0001
+00ffff0000fb7b0243ffff0000fb7b0243
+000603fe320021fa500603fe320021fa50
+00077b0776fe7201bc077b0776fe7201bc
+0007f2f8080311fdc707f2f8080311fdc7
+00f80e07f9009f050bf80e07f9009f050b
+00fde1f851f820f827fde1f851f820f827
+0001e607a3078ef86c01e607a3078ef86c
+00fe0cfc5a04bafb1bfe0cfc5a04bafb1b
+00f885f88a00000001f885f88a00000001
+0007fdf7fd07c0f83a07fdf7fd07c0f83a
+00f80205ca0006012ef80205ca0006012e
+00080101e104d500d6080101e104d500d6
+0007dbf7fdff92fcbd07dbf7fdff92fcbd
+00fffdf80007f2f807fffdf80007f2f807
+0003dcfcb7f80e07f903dcfcb7f80e07f9
+0007ad07a707ad07a707ad07a707ad07a7
+00fdee0743fc790422fdee0743fc790422
+00fd01fb86fa6efb8cfd01fb86fa6efb8c
+00fc7bfbc20001fffffc7bfbc20001ffff
+00fb94fff507fdf7fdfb94fff507fdf7fd
+00f8000003fd57035df8000003fd57035d
+0007ec07e604b6fa2907ec07e604b6fa29
+00f85ff84c0800fffdf85ff84c0800fffd
+000001ffffffbf04ce0001ffffffbf04ce
+00078ff86c077b0776078ff86c077b0776
+000000ffff0183046f0000ffff0183046f
+0007ba079b07ec07e607ba079b07ec07e6
+000463025cfce203070463025cfce20307
+00064302f5ffff0000064302f5ffff0000
+0000000001fe8701dd00000001fe8701dd
+00f814f81a003efc6cf814f81a003efc6c
+000003080007ba079b0003080007ba079b
+00fef0f800f8720794fef0f800f8720794
+0002c407effdb7024902c407effdb70249
+00f872079407e007d9f872079407e007d9
+00fb3afcfa029d04a8fb3afcfa029d04a8
+00fd84ffb403dc008bfd84ffb403dc008b
+0007ed0690078ef82d07ed0690078ef82d
+00f84007c600010000f84007c600010000
+00fa010614f84007c6fa010614f84007c6
+0001f9fb1900eafb9801f9fb1900eafb98
+0007e007d9f803080307e007d9f8030803
+0007c0f83a03c6052f07c0f83a03c6052f
+00f820f827f885f88af820f827f885f88a
+00ff69fda60000ffffff69fda60000ffff
+00fd5603b8f814f81afd5603b8f814f81a
+00f87207d300eb04b6f87207d300eb04b6
+000799f7fdf87207d30799f7fdf87207d3
+00fa5cf802f853f859fa5cf802f853f859
+00fa0e0691f8000003fa0e0691f8000003
+00ffff0001fb14fd83ffff0001fb14fd83
+00033bf7ff00000000033bf7ff00000000
+000393ff20fbf1013f0393ff20fbf1013f
+000454ffdefaf8054c0454ffdefaf8054c
+00faee034e00000000faee034e00000000
+00000000000415ff23000000000415ff23
+00f853f859ff8a0522f853f859ff8a0522
+0000000000000308000000000000030800
+00078ef82d02c4fc4c078ef82d02c4fc4c
+00f8030803fffdf800f8030803fffdf800
+0002ac0342f85ff84c02ac0342f85ff84c
+00fd24f82d025afb55fd24f82d025afb55
+0000010000fcc3031300010000fcc30313
+000800fffdffff00010800fffdffff0001
+00ffff0000fb7b0243ffff0000fb7b0243
+000603fe320021fa500603fe320021fa50
+00077b0776fe7201bc077b0776fe7201bc
+0007f2f8080311fdc707f2f8080311fdc7
+00f80e07f9009f050bf80e07f9009f050b
+00fde1f851f820f827fde1f851f820f827
+0001e607a3078ef86c01e607a3078ef86c
+00fe0cfc5a04bafb1bfe0cfc5a04bafb1b
+00f885f88a00000001f885f88a00000001
+0007fdf7fd07c0f83a07fdf7fd07c0f83a
+00f80205ca0006012ef80205ca0006012e
+00080101e104d500d6080101e104d500d6
+0007dbf7fdff92fcbd07dbf7fdff92fcbd
+00fffdf80007f2f807fffdf80007f2f807
+0003dcfcb7f80e07f903dcfcb7f80e07f9
+0007ad07a707ad07a707ad07a707ad07a7
+00fdee0743fc790422fdee0743fc790422
+00fd01fb86fa6efb8cfd01fb86fa6efb8c
+00fc7bfbc20001fffffc7bfbc20001ffff
+00fb94fff507fdf7fdfb94fff507fdf7fd
+00f8000003fd57035df8000003fd57035d
+0007ec07e604b6fa2907ec07e604b6fa29
+00f85ff84c0800fffdf85ff84c0800fffd
+000001ffffffbf04ce0001ffffffbf04ce
+00078ff86c077b0776078ff86c077b0776
+000000ffff0183046f0000ffff0183046f
+0007ba079b07ec07e607ba079b07ec07e6
+000463025cfce203070463025cfce20307
+00064302f5ffff0000064302f5ffff0000
+0000000001fe8701dd00000001fe8701dd
+00f814f81a003efc6cf814f81a003efc6c
+000003080007ba079b0003080007ba079b
+00fef0f800f8720794fef0f800f8720794
+0002c407effdb7024902c407effdb70249
+00f872079407e007d9f872079407e007d9
+00fb3afcfa029d04a8fb3afcfa029d04a8
+00fd84ffb403dc008bfd84ffb403dc008b
+0007ed0690078ef82d07ed0690078ef82d
+00f84007c600010000f84007c600010000
+00fa010614f84007c6fa010614f84007c6
+0001f9fb1900eafb9801f9fb1900eafb98
+0007e007d9f803080307e007d9f8030803
+0007c0f83a03c6052f07c0f83a03c6052f
+00f820f827f885f88af820f827f885f88a
+00ff69fda60000ffffff69fda60000ffff
+00fd5603b8f814f81afd5603b8f814f81a
+00f87207d300eb04b6f87207d300eb04b6
+000799f7fdf87207d30799f7fdf87207d3
+00fa5cf802f853f859fa5cf802f853f859
+00fa0e0691f8000003fa0e0691f8000003
+00ffff0001fb14fd83ffff0001fb14fd83
+00033bf7ff00000000033bf7ff00000000
+000393ff20fbf1013f0393ff20fbf1013f
+000454ffdefaf8054c0454ffdefaf8054c
+00faee034e00000000faee034e00000000
+00000000000415ff23000000000415ff23
+00f853f859ff8a0522f853f859ff8a0522
+0000000000000308000000000000030800
+00078ef82d02c4fc4c078ef82d02c4fc4c
+00f8030803fffdf800f8030803fffdf800
+0002ac0342f85ff84c02ac0342f85ff84c
+00fd24f82d025afb55fd24f82d025afb55
+0000010000fcc3031300010000fcc30313
+000800fffdffff00010800fffdffff0001
+00ffff0000fb7b0243ffff0000fb7b0243
+000603fe320021fa500603fe320021fa50
+00077b0776fe7201bc077b0776fe7201bc
+0007f2f8080311fdc707f2f8080311fdc7
+00f80e07f9009f050bf80e07f9009f050b
+00fde1f851f820f827fde1f851f820f827
+0001e607a3078ef86c01e607a3078ef86c
+00fe0cfc5a04bafb1bfe0cfc5a04bafb1b
+00f885f88a00000001f885f88a00000001
+0007fdf7fd07c0f83a07fdf7fd07c0f83a
+00f80205ca0006012ef80205ca0006012e
+00080101e104d500d6080101e104d500d6
+0007dbf7fdff92fcbd07dbf7fdff92fcbd
+00fffdf80007f2f807fffdf80007f2f807
+0003dcfcb7f80e07f903dcfcb7f80e07f9
+0007ad07a707ad07a707ad07a707ad07a7
+00fdee0743fc790422fdee0743fc790422
+00fd01fb86fa6efb8cfd01fb86fa6efb8c
+00fc7bfbc20001fffffc7bfbc20001ffff
+00fb94fff507fdf7fdfb94fff507fdf7fd
+00f8000003fd57035df8000003fd57035d
+0007ec07e604b6fa2907ec07e604b6fa29
+00f85ff84c0800fffdf85ff84c0800fffd
+000001ffffffbf04ce0001ffffffbf04ce
+00078ff86c077b0776078ff86c077b0776
+000000ffff0183046f0000ffff0183046f
+0007ba079b07ec07e607ba079b07ec07e6
+000463025cfce203070463025cfce20307
+0000000000000000000000000000000000
+0000000000000000000000000000000000
+0000000000000000000000000000000000
+0000000000000000000000000000000000
+0000000000000000000000000000000000
+0000000000000000000000000000000000
+8000000000000000000000000000000000
--- /dev/null
+++ b/tests/cases/format_program.hex
@@ -0,0 +1,140 @@
+// generated by model/gen_cases.py, do not edit
+00100fff00000ffffffff
+00104e8681dc7ffffffff
+0010803f3c6c1ffffffff
+0010c7b7079e0ffffffff
+0011086e87918ffffffff
+00114db662488ffffffff
+001187dc87dc8ffffffff
+0011c29b54a90ffffffff
+001203dc108c8ffffffff
+0012479188300ffffffff
+0012800100000ffffffff
+0012c83c87c38ffffffff
+001300ebeb98affffffff
+0013480007fffffffffff
+001383c39530affffffff
+0013c88788878ffffffff
+001400000fff0ffffffff
+0014481708170ffffffff
+001480e974b6effffffff
+0014c86e87d00ffffffff
+0015085588558ffffffff
+0015480000000ffffffff
+00158b14fd813ffffffff
+0015c00000000ffffffff
+00160bf0e13d9ffffffff
+00164af6554a3ffffffff
+0016800000000ffffffff
+0016c4157f242ffffffff
+00170f885521bffffffff
+0017400007fffffffffff
+001782c5cc4d3ffffffff
+0017c00008000ffffffff
+0018086208490ffffffff
+0018425b6b559ffffffff
+00188cc1c3123ffffffff
+0018cfff00010ffffffff
+00190b7a6241affffffff
+00194022fa507ffffffff
+00198e71c1bbdffffffff
+0019c3125dc86ffffffff
+001a009d450b2ffffffff
+001a482388238ffffffff
+001a8791886e8ffffffff
+001ac4bbbb1cfffffffff
+001b000000010ffffffff
+001b47c3883c8ffffffff
+001b8005e12e7ffffffff
+001bc4d4b0d79ffffffff
+001c0f935cbcaffffffff
+001c47f5880a8ffffffff
+001c880a87f58ffffffff
+001cc7aa87aa8ffffffff
+001d0c772420dffffffff
+001d4a703b89cffffffff
+001d80010fff0ffffffff
+001dc7fff8000ffffffff
+001e0d55b35c2ffffffff
+001e44b8ca2adffffffff
+001e87fff0000ffffffff
+001ecfbcb4cd9ffffffff
+001f077887788ffffffff
+001f4181046f6ffffffff
+001f87e907e90ffffffff
+001fcce14305effffffff
+0110042c31fa0ffffffff
+011040000000bffffffff
+01108aba0aba0ffffffff
+0110c00005555ffffffff
+01110f4cca85effffffff
+011141d6454abffffffff
+01118af4550bbffffffff
+0111ccd25dfaaffffffff
+01120e57efcceffffffff
+01124546b4626ffffffff
+01128ad3052d0ffffffff
+0112cbff640bbffffffff
+011301524cbc2ffffffff
+0113453db53dbffffffff
+0113852d0ad30ffffffff
+0113cac25ac25ffffffff
+01140f9bfe6ecffffffff
+01144e383279effffffff
+01148af455355ffffffff
+0114c512ca98cffffffff
+01150c3f9a93affffffff
+01154c07c45f0ffffffff
+01158fff5000bffffffff
+0115c229ca475ffffffff
+011602622f6baffffffff
+011642e2bfea7ffffffff
+01168c9e1232bffffffff
+0116c00000000ffffffff
+01170ae3bae3bffffffff
+0117400000000ffffffff
+0117850bbacabffffffff
+0117caaab5555ffffffff
+011801c7622d0ffffffff
+01184e19fac7effffffff
+01188000b0000ffffffff
+0118c55550000ffffffff
+01190fff50000ffffffff
+01194402cecd4ffffffff
+011984fb04fb0ffffffff
+0119c54e5ab1bffffffff
+011a0ab1b54e5ffffffff
+011a4e97eae06ffffffff
+011a81420517dffffffff
+011aceb37d90dffffffff
+011b0b050b050ffffffff
+011b45555aaabffffffff
+011b8a3f53d9effffffff
+011bc56a61431ffffffff
+011c053f0a331ffffffff
+011c40000aaabffffffff
+011c82939dd01ffffffff
+011cc51c551c5ffffffff
+011d0e9c94d68ffffffff
+011d4e018d036ffffffff
+011d8da8ad2b1ffffffff
+011dcd0d1ff7bffffffff
+011e0aaab0000ffffffff
+011e454605460ffffffff
+011e8aec0adb5ffffffff
+011ec000bfff5ffffffff
+011f050bbaf45ffffffff
+011f40000fff5ffffffff
+011f8524b5140ffffffff
+011fc2ec11938ffffffff
+0212000000000ffffffff
+0212440000000ffffffff
+0212800000000ffffffff
+0213460000000ffffffff
+0213c00000000ffffffff
+0283002430f10ffffffff
+1000000000000ffffffff
+03840000c0c01ffffffff
+2000000000000ffffffff
+73840000c0c00ffffffff
+f000000000000ffffffff
--- a/tests/cases/pilot_check.hex
+++ b/tests/cases/pilot_check.hex
@@ -1,65 +1,65 @@
 // generated by model/gen_cases.py, do not edit
-0002008200020082
-0033007700380072
-005b0059005d0049
-0075002b00660016
-0078fffc0054ffeb
-0067ffcf0031ffd7
-0048ffaf000fffdd
-001fffa2fffffff5
-fff9ffa50007000e
-ffdaffb800230018
-ffc9ffd30043000b
-ffc8fff00056ffe7
-ffd00006004fffb7
-ffe20012002bff8f
-fff20012fff5ff80
-fffe000affbeff91
-0000fffdff97ffbb
-fff7fff1ff8dfff2
-ffe8fff0ffa10022
-ffd8fff7ffc6003a
-ffcb000affed0038
-ffcc002400040021
-ffd7004000030005
-fff20055ffeefff6
-0017005cffcffffc
-003d0053ffbd001b
-00600038ffc10045
-0073000effe10069
-0076ffde00130079
-0062ffb1004b0069
-003bff8e0072003d
-000bff7f007c0004
-ffd7ff850068ffd2
-ffabffa0003fffb5
-ff8effca0013ffb3
-ff86fffafff4ffcc
-ff920029ffefffea
-ffaf004c00000000
-ffd6005e001a0000
-000000600030ffe9
-0020004f002fffc4
-003600340013ffa1
-003d0017ffe4ff92
-0035fffeffafffa2
-0025ffefff89ffcd
-0013ffeaff7f0006
-0006fff0ff94003a
-0000fffeffc0005b
-00050008fff1005d
-0013000f00150047
-0022000b00220024
-0030fffa00160009
-0034ffe2fffb0001
-002cffc7ffe50011
-0014ffb1ffe10030
-fff2ffa6fff60051
-ffccffab0020005f
-ffa8ffc200520052
-ff90ffe800770027
-ff8a00160081ffee
-ff990047006bffb9
-ffbb006b003dff97
-ffe900800008ff93
-001e007effdeffaa
+0802088208020882
+0833087708380872
+085b0859085d0849
+0875082b08660816
+087807fc085407eb
+086707cf083107d7
+084807af080f07dd
+081f07a207ff07f5
+07f907a50807080e
+07da07b808230818
+07c907d30843080b
+07c807f0085607e7
+07d00806084f07b7
+07e20812082b078f
+07f2081207f50780
+07fe080a07be0791
+080007fd079707bb
+07f707f1078d07f2
+07e807f007a10822
+07d807f707c6083a
+07cb080a07ed0838
+07cc082408040821
+07d7084008030805
+07f2085507ee07f6
+0817085c07cf07fc
+083d085307bd081b
+0860083807c10845
+0873080e07e10869
+087607de08130879
+086207b1084b0869
+083b078e0872083d
+080b077f087c0804
+07d70785086807d2
+07ab07a0083f07b5
+078e07ca081307b3
+078607fa07f407cc
+0792082907ef07ea
+07af084c08000800
+07d6085e081a0800
+08000860083007e9
+0820084f082f07c4
+08360834081307a1
+083d081707e40792
+083507fe07af07a2
+082507ef078907cd
+081307ea077f0806
+080607f00794083a
+080007fe07c0085b
+0805080807f1085d
+0813080f08150847
+0822080b08220824
+083007fa08160809
+083407e207fb0801
+082c07c707e50811
+081407b107e10830
+07f207a607f60851
+07cc07ab0820085f
+07a807c208520852
+079007e808770827
+078a0816088107ee
+07990847086b07b9
+07bb086b083d0797
+07e9088008080793
+081e087e07de07aa
