diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -40,7 +40,7 @@
       "+test=buffer_share",
       "+test=backpressure",
       "+test=reconfigure",
-      "+test=resets,bus_resets +seed=3",
+      "+test=resets,bus_resets,clear_resets +seed=3",
       "+test=corners +seed=4",
       "+test=deadline +seed=2"
     ]
diff -ruN a/model/spectrometer.py b/model/spectrometer.py
--- a/model/spectrometer.py
+++ b/model/spectrometer.py
@@ -253,6 +253,7 @@
 
 
 def accumulate(sums, frame_powers, slot, rebin, first):
+    clipped = set()
     for position, value in enumerate(frame_powers):
         c = channel(position, slot, rebin)
         if c >= CHANNELS:
@@ -260,7 +261,19 @@
         if first and position % rebin == 0:
             sums[c] = value
         else:
+            if sums[c] + value > SUM_LIMIT:
+                clipped.add(c)
             sums[c] = min(sums[c] + value, SUM_LIMIT)
+    return clipped
+
+
+# SATURATION FLAGS
+
+def saturation_flags(bank, channels):
+    flags = 0
+    for c in channels:
+        flags |= 1 << (4 * bank + c // SLOT_CHANNELS)
+    return flags
 
 
 # SPECTRA
@@ -270,10 +283,12 @@
     return powers(transform(samples), window.shift)
 
 
-def integrate_frames(outputs, window, indices):
+def integrate_frames(outputs, window, indices, clipped=None):
     sums = [0] * CHANNELS
     for count, index in enumerate(indices):
-        accumulate(sums, frame_powers(outputs, window, index), window.slot, window.rebin, count == 0)
+        channels = accumulate(sums, frame_powers(outputs, window, index), window.slot, window.rebin, count == 0)
+        if clipped is not None:
+            clipped |= channels
     return [sums[c] for c in channel_range(window.size, window.slot, window.rebin)]
 
 
@@ -282,11 +297,11 @@
     return integrate_frames(outputs, window, indices)
 
 
-def spectra(samples, window):
+def spectra(samples, window, clipped=None):
     outputs = downconvert(samples, window.ftw, window.decimation)
     length = window.frames_per_integration()
     total = frame_count(outputs, window.offset, window.size) // length
-    return [integrate_frames(outputs, window, range(k * length, (k + 1) * length))
+    return [integrate_frames(outputs, window, range(k * length, (k + 1) * length), clipped)
             for k in range(total)]
 
 
@@ -315,6 +330,7 @@
     parser.add_argument("--shift", type=int, default=0)
     parser.add_argument("--slot", type=int, choices=(0, 1, 2, 3), default=0)
     parser.add_argument("--integ", type=int, default=1)
+    parser.add_argument("--bank", type=int, choices=(0, 1), default=0)
     parser.add_argument("--ddc", action="store_true", help="print the DDC output instead of spectra")
     return parser.parse_args()
 
@@ -328,12 +344,14 @@
         return
     window = Window(ftw=options.ftw, decimation=options.decimation, size=options.size,
                     offset=options.offset, rebin=options.rebin, shift=options.shift,
-                    slot=options.slot, integ=options.integ)
+                    slot=options.slot, integ=options.integ, bank=options.bank)
     channels = channel_range(window.size, window.slot, window.rebin)
-    for k, sums in enumerate(spectra(samples, window)):
+    clipped = set()
+    for k, sums in enumerate(spectra(samples, window, clipped)):
         print(f"spectrum {k}")
         for c, value in zip(channels, sums):
             print(f"  {c:3d} {value:10d}")
+    print(f"SATURATED 0x{saturation_flags(window.bank, clipped):02x}")
 
 
 if __name__ == "__main__":
diff -ruN a/tb/blumenau_spec_tb.sv b/tb/blumenau_spec_tb.sv
--- a/tb/blumenau_spec_tb.sv
+++ b/tb/blumenau_spec_tb.sv
@@ -11,6 +11,7 @@
   // REGISTER MAP
   localparam int ADDRESS_ID = 'h000;
   localparam int ADDRESS_PARAMS = 'h004;
+  localparam int ADDRESS_SATURATED = 'h008;
   localparam int ADDRESS_ENGINE0_CYCLES = 'h010;
   localparam int ADDRESS_ENGINE1_CYCLES = 'h014;
   localparam int WINDOW_BASE = 'h100;
@@ -24,7 +25,7 @@
   localparam int DROPS = 'h18;
   localparam int SPECTRA = 'h1C;
   localparam int EXPECTED_ID = 'h4253_5043;
-  localparam int EXPECTED_PARAMS = 'h223;
+  localparam int EXPECTED_PARAMS = 'h1223;
   localparam int CONFIG_MASK = 'h311F_0333;
 
   // SETTING CODES
@@ -246,6 +247,14 @@
   int saturated_channels = 0;
   int last_saturated = 0;
 
+  // SATURATION FLAGS
+  int flags_required = 0;             // slots of the spectra that clipped since the last clear
+  int last_clipped = 0;
+  longint last_largest = 0;
+  longint largest_sum = 0;            // largest channel total of the spectra since the last round began
+  int saturation_epochs [$];          // epochs that may have clipped since the last clear
+  int saturation_clears = 0;          // writes to SATURATED since the configuration reset
+
   // BANK TRAFFIC
   // Counted over the whole run by the probes of tb/bank_probes.sv, which only the simulator run binds.
   int probed_engines = 0;
@@ -564,6 +573,7 @@
       epoch_frames[e].delete();
       window_epochs[w].push_back(e);
       phase_epochs.push_back(e);
+      saturation_epochs.push_back(e);
       model_start(w, e, start);
       return e;
     endfunction
@@ -584,11 +594,19 @@
       first_expected = 0;
       first_got = 0;
       last_saturated = 0;
+      last_clipped = 0;
+      last_largest = 0;
       for (int c = 0; c < epoch_channels[e]; c++) begin
         total = 0;
         foreach (chosen[i]) begin
           total += frame_sum[epoch_frames[e][chosen[i]]][c];
         end
+        if (clips(total)) begin
+          last_clipped |= saturation_bit(epoch_bank[e], 64 * epoch_slot[e] + c);
+        end
+        if (total > last_largest) begin
+          last_largest = total;
+        end
         if (total >= SUM_LIMIT) begin
           total = SUM_LIMIT;
           last_saturated++;
@@ -644,6 +662,10 @@
                        epoch_window[e], last));
       end
       saturated_channels += last_saturated;
+      flags_required |= last_clipped;
+      if (last_largest > largest_sum) begin
+        largest_sum = last_largest;
+      end
       epoch_next[e] = next + span;
       epoch_matched[e] += chosen.size();
       epoch_missing[e] += span - chosen.size();
@@ -1214,6 +1236,9 @@
       request_rst_n = 1;
       request_cfg_rst_n = 1;
       -> drive;
+      flags_required = 0;
+      saturation_epochs.delete();
+      saturation_clears = 0;
       wait_cycles(8);
     endtask
 
@@ -1223,10 +1248,13 @@
         window_epochs[w].delete();
       end
       phase_epochs.delete();
+      flags_required = 0;
+      saturation_epochs.delete();
     endfunction
 
     function void configuration_reset_begin();
       shadow_clear();
+      saturation_clears = 0;
       for (int w = 0; w < WINDOWS; w++) begin
         model_stop(w, cycle + 3);
       end
@@ -1339,6 +1367,104 @@
         end
       end
       phase_epochs.delete();
+      check_saturation(label);
+    endtask
+
+    // SATURATION FLAGS
+    // A bank sum holds at most INTEG frames of one epoch, some of them cut short by a
+    // cancel, so the largest INTEG frame sums of a channel bound what it can reach.
+    function int flags_allowed();
+      int allowed;
+      int e;
+      int count;
+      longint total;
+      longint values [$];
+      allowed = 0;
+      foreach (saturation_epochs[i]) begin
+        e = saturation_epochs[i];
+        count = epoch_frames[e].size();
+        for (int c = 0; c < epoch_channels[e]; c++) begin
+          total = 0;
+          for (int f = 0; f < count; f++) begin
+            total += frame_sum[epoch_frames[e][f]][c];
+          end
+          if (clips(total) && count > epoch_integ[e]) begin
+            values.delete();
+            for (int f = 0; f < count; f++) begin
+              values.push_back(frame_sum[epoch_frames[e][f]][c]);
+            end
+            values.rsort();
+            total = 0;
+            for (int f = 0; f < epoch_integ[e]; f++) begin
+              total += values[f];
+            end
+          end
+          if (clips(total)) begin
+            allowed |= saturation_bit(epoch_bank[e], 64 * epoch_slot[e] + c);
+          end
+        end
+      end
+      return allowed;
+    endfunction
+
+    // Every write to SATURATED counts, whatever its strobes.
+    task clear_saturation(int mask, int strobe);
+      longint done_cycle;
+      axil_write(ADDRESS_SATURATED, mask, strobe, done_cycle);
+      saturation_clears++;
+      if (strobe & 1) begin
+        flags_required &= ~mask;
+        if ((mask & 'hFF) == 'hFF) begin
+          saturation_epochs.delete();
+        end
+      end
+    endtask
+
+    // Every window is stopped and the stream is quiet here, so no update is in flight.
+    task check_saturation(string label);
+      int value;
+      int allowed;
+      read_register(ADDRESS_SATURATED, value);
+      allowed = flags_allowed();
+      $display("%s: SATURATED %02h, spectra clipped in %02h, the model allows %02h", label, value, flags_required, allowed);
+      if ((flags_required & ~value) != 0 || (value & ~allowed) != 0) begin
+        fail($sformatf("%s: SATURATED reads %02h, the spectra need %02h and the model allows %02h",
+                       label, value, flags_required, allowed));
+      end
+      clear_saturation('hFF, 'hF);
+      expect_register(ADDRESS_SATURATED, 0, $sformatf("%s: flags after a clear of all", label));
+    endtask
+
+    // Windows 0 and 1 integrate full-scale DC at FTW 0 in one slot of each bank, with 64-point
+    // frames and no shift. A frame holds at most 2^28 of power, so 18 frames clip and 10
+    // frames stay between 2^31 and the limit.
+    task saturation_round(int slot_bank0, int slot_bank1, int integ);
+      int expected;
+      int first;
+      int second;
+      longint deadline;
+      stimulus_mode = STIMULUS_DC;
+      drops_allowed[0] = 0;
+      drops_allowed[1] = 0;
+      largest_sum = 0;
+      configure_window(0, 0, config_word(DECIMATE_16, POINTS_64, REBIN_8, 0, 0, slot_bank0), 0, integ);
+      configure_window(1, 0, config_word(DECIMATE_16, POINTS_64, REBIN_8, 0, 1, slot_bank1), 0, integ);
+      enable_window(0);
+      first = model_epoch[0];
+      enable_window(1);
+      second = model_epoch[1];
+      deadline = cycle + 1024 * integ + 6000;
+      while (epoch_spectra[first] < 1 || epoch_spectra[second] < 1) begin
+        wait_cycles(1);
+        if (cycle > deadline) begin
+          fatal("no clipped spectrum from windows 0 and 1");
+        end
+      end
+      disable_window(0);
+      disable_window(1);
+      stimulus_mode = STIMULUS_TONES;
+      $display("saturation: slots %0d of bank 0 and %0d of bank 1 reached %0d in %0d frames, cycle %0d",
+               slot_bank0, slot_bank1, largest_sum, integ, cycle);
     endtask
 
     task poll_frames(int w, int goal, int limit, output longint seen_cycle);
@@ -1527,6 +1653,7 @@
       reset_all();
       expect_register(ADDRESS_ID, EXPECTED_ID, "ID");
       expect_register(ADDRESS_PARAMS, EXPECTED_PARAMS, "PARAMS");
+      expect_register(ADDRESS_SATURATED, 0, "SATURATED reset value");
       for (int w = 0; w < WINDOWS; w++) begin
         for (int r = CTRL; r <= SPECTRA; r += 4) begin
           expect_register(window_address(w, r), 0, "reset value");
@@ -2233,10 +2360,12 @@
 
     task core_reset_in_traffic(int phase);
       int value;
+      int flags_before;
       longint release_cycle;
       longint deadline;
       bit read_done;
 
+      read_register(ADDRESS_SATURATED, flags_before);
       wait_mid_packet(6000);
       wait_phase(phase);
       #(period_ns * 0.3);
@@ -2248,7 +2377,7 @@
       if (phase == 0) begin
         fork
           begin
-            axil_read(window_address(1, CONFIG), value);
+            axil_read(ADDRESS_SATURATED, value);
             read_done = 1;
           end
         join_none
@@ -2278,9 +2407,10 @@
             fatal("read held over the core reset never completed");
           end
         end
-        if (value != shadow_config[1]) begin
-          fail($sformatf("CONFIG of window 1 reads %08h after the core reset, expected %08h", value, shadow_config[1]));
+        if (value != 0) begin
+          fail($sformatf("SATURATED reads %02h in the first read after the core reset, %02h before it", value, flags_before));
         end
+        expect_register(window_address(1, CONFIG), shadow_config[1], "CONFIG of window 1 after the core reset");
       end else begin
         write_register(window_address(2, INTEG), 'h1234);
         expect_register(window_address(2, INTEG), 'h1234, "write right after the core reset");
@@ -2298,8 +2428,11 @@
     task configuration_reset_in_traffic(int phase, bit stalled);
       int frames_before;
       int frames_after;
+      int flags_before;
+      int flags_after;
       longint deadline;
       bit write_done;
+      bit read_done;
       longint done_cycle;
 
       if (stalled) begin
@@ -2313,6 +2446,7 @@
         wait_mid_packet(6000);
       end
       read_register(window_address(0, FRAMES), frames_before);
+      read_register(ADDRESS_SATURATED, flags_before);
       wait_phase(phase);
       #(period_ns * 0.3);
       request_cfg_rst_n = 0;
@@ -2320,23 +2454,32 @@
       configuration_reset_begin();
       wait_cycles(3);
       write_done = 0;
+      read_done = 0;
       fork
         begin
           axil_write(window_address(2, FREQ), 'h00ABCDEF, 'hF, done_cycle);
           write_done = 1;
         end
+        begin
+          axil_read(ADDRESS_SATURATED, flags_after);
+          read_done = 1;
+        end
       join_none
       wait_cycles(5);
       wait_phase(1 - phase);
       request_cfg_rst_n = 1;
       -> drive;
       deadline = cycle + 200;
-      while (!write_done) begin
+      while (!write_done || !read_done) begin
         wait_cycles(1);
         if (cycle > deadline) begin
-          fatal("write held over the configuration reset never completed");
+          fatal("access held over the configuration reset never completed");
         end
       end
+      if (flags_after != flags_before) begin
+        fail($sformatf("SATURATED reads %02h in the first read after the configuration reset, %02h before it",
+                       flags_after, flags_before));
+      end
       wait_cycles(20);
       stall_hold = 0;
       if (stalled) begin
@@ -2408,6 +2551,13 @@
     task test_resets();
       phase_begin(1);
       drops_allowed = '{0, 0, 0};
+
+      // FLAGS FOR THE CORE RESET
+      saturation_round(2, 1, 18);
+      expect_register(ADDRESS_SATURATED, 'h24, "flags before the core reset");
+      clear_saturation('h04, 'hF);
+      expect_register(ADDRESS_SATURATED, 'h20, "flags after clearing bit 2");
+
       configure_window(2, random_ftw(), config_word(DECIMATE_32, POINTS_64, REBIN_4, 3, 1, 2), 9, 5);
       start_reset_traffic();
       wait_more_packets(0, 3, 8000);
@@ -2417,6 +2567,19 @@
       core_reset_in_traffic(0);
       core_reset_in_traffic(1);
 
+      // FLAGS FOR THE CONFIGURATION RESET
+      // The reset finds the clear toggle high with a mask of all ones, and must clear no flag.
+      disable_window(0);
+      disable_window(1);
+      if (saturation_clears % 2 == 1) begin
+        clear_saturation(0, 'hF);
+      end
+      clear_saturation('hFF, 'hF);
+      saturation_round(0, 3, 18);
+      expect_register(ADDRESS_SATURATED, 'h81, "flags before the configuration reset");
+      start_reset_traffic();
+      wait_more_packets(0, 2, 8000);
+
       // CONFIGURATION RESET ALONE
       configuration_reset_in_traffic(0, 1);
       wait_cycles(6000);
@@ -2689,6 +2852,42 @@
       end
     endtask
 
+    // TEST: CLEARS ACROSS A CONFIGURATION RESET
+    // The clear toggle is high with a mask of all ones, and flags are set again after the clear, when
+    // a configuration reset alone arrives. It must leave the flags as they were. In the simulator
+    // run, +hold_clear_masks makes the mask take the reset one cfg_clk edge after its toggle
+    // (tb/clear_probes.sv), as a slow reset path to the mask could in silicon.
+    task test_clear_resets();
+      int saturated_before;
+      int saturated_after;
+
+      if (saturation_clears % 2 == 1) begin
+        clear_saturation(0, 'hF);
+      end
+      clear_saturation('hFF, 'hF);
+      saturation_round(0, 3, 18);
+      read_register(ADDRESS_SATURATED, saturated_before);
+      if (saturated_before == 0 || saturation_clears % 2 == 0) begin
+        fatal($sformatf("clear resets: SATURATED %02h after %0d clears", saturated_before, saturation_clears));
+      end
+
+      wait_cycles(1);
+      request_cfg_rst_n = 0;
+      -> drive;
+      configuration_reset_begin();
+      wait_cycles(6);
+      request_cfg_rst_n = 1;
+      -> drive;
+      wait_cycles(8);
+      read_register(ADDRESS_SATURATED, saturated_after);
+      $display("clear resets: SATURATED %02h before the configuration reset, %02h after it", saturated_before,
+               saturated_after);
+      if (saturated_after != saturated_before) begin
+        fail($sformatf("clear resets: SATURATED reads %02h after a configuration reset alone, %02h before it",
+                       saturated_after, saturated_before));
+      end
+    endtask
+
     // TEST: CORNERS
     task test_registers();
       int value;
@@ -2714,7 +2913,7 @@
       end
       write_register(ADDRESS_ID, 0);
       expect_register(ADDRESS_ID, EXPECTED_ID, "ID after a write");
-      unmapped = '{'h008, 'h00C, 'h018, 'h0FC, 'h160, 'h17C, 'h180, 'h1A0, 'h800, 'hFFC};
+      unmapped = '{'h01C, 'h00C, 'h018, 'h0FC, 'h160, 'h17C, 'h180, 'h1A0, 'h800, 'hFFC};
       foreach (unmapped[i]) begin
         write_register(unmapped[i], 'hFFFFFFFF);
         expect_register(unmapped[i], 0, "unmapped address");
@@ -2809,7 +3008,7 @@
       phase_begin(1);
       drops_allowed = '{0, 0, 0};
       saturated_channels = 0;
-      configure_window(0, 0, config_word(DECIMATE_16, POINTS_64, REBIN_1, 0, 0, 0), 0, 20);
+      configure_window(0, 0, config_word(DECIMATE_16, POINTS_64, REBIN_1, 0, 1, 1), 0, 20);
       configure_window(1, random_ftw(), config_word(DECIMATE_32, POINTS_128, REBIN_1, 4, 0, 3), 255, 0);
       configure_window(2, 'hFFFFFF, config_word(DECIMATE_128, POINTS_64, REBIN_2, 31, 1, 0), choose(0, 31), 0);
       enable_window(0);
@@ -2836,6 +3035,84 @@
       phase_end("corners");
       stimulus_mode = STIMULUS_TONES;
       ready_low_percent = 0;
+      test_saturation();
+    endtask
+
+    task test_saturation();
+      int flags;
+      int mask;
+      int value;
+      int expected;
+      int same_edge;
+      longint write_seen;
+      longint read_seen;
+
+      phase_begin(1);
+      drops_allowed = '{0, 0, 0};
+      expect_register(ADDRESS_SATURATED, 0, "flags after a clear of all");
+
+      // SUMS ABOVE 2^31 BELOW THE LIMIT
+      saturation_round(2, 3, 10);
+      if (largest_sum < 64'h8000_0000 || clips(largest_sum)) begin
+        fail($sformatf("the model's largest sum %0d is not between 2^31 and the limit", largest_sum));
+      end
+      expect_register(ADDRESS_SATURATED, 0, "flags of sums below the limit");
+
+      // ONE SLOT OF EACH BANK PER ROUND
+      saturation_round(1, 2, 18);
+      expect_register(ADDRESS_SATURATED, flags_required, "flags of slot 1 of bank 0 and slot 2 of bank 1");
+      saturation_round(3, 0, 18);
+      expect_register(ADDRESS_SATURATED, flags_required, "flags of slot 3 of bank 0 and slot 0 of bank 1");
+      flags = 'h5A;
+      if (flags_required != flags) begin
+        fail($sformatf("the model clips %02h, the rounds were set up to clip %02h", flags_required, flags));
+      end
+
+      // STROBES AND UNUSED BITS
+      clear_saturation('hFF, 'b1110);
+      expect_register(ADDRESS_SATURATED, flags, "flags after a write without byte lane 0");
+      clear_saturation('hFFFFFF00, 'hF);
+      expect_register(ADDRESS_SATURATED, flags, "flags after a write of ones to bits 31:8");
+
+      // ONE FLAG AT A TIME
+      clear_saturation('h02, 'b0001);
+      flags = 'h58;
+      expect_register(ADDRESS_SATURATED, flags, "flags after clearing bit 1");
+
+      // READ AT THE EDGE OF A CLEAR
+      // The read that completes at the clear's bvalid edge returns the flags before the clear.
+      same_edge = 0;
+      for (int lag = 0; lag < 3; lag++) begin
+        mask = flags & -flags;
+        write_seen = 0;
+        read_seen = 0;
+        fork
+          begin
+            axil_write(ADDRESS_SATURATED, mask, 'hF, write_seen);
+          end
+          begin
+            wait_cycles(2 * lag);
+            axil_read(ADDRESS_SATURATED, value);
+            read_seen = cycle;
+          end
+        join
+        saturation_clears++;
+        flags_required &= ~mask;
+        expected = (read_seen <= write_seen) ? flags : flags & ~mask;
+        if (read_seen == write_seen) begin
+          same_edge++;
+        end
+        if (value != expected) begin
+          fail($sformatf("read at cycle %0d of SATURATED cleared with %02h at cycle %0d returned %02h, expected %02h",
+                         read_seen, mask, write_seen, value, expected));
+        end
+        flags &= ~mask;
+      end
+      if (same_edge == 0) begin
+        fail("no read of SATURATED completed at the edge of a clear");
+      end
+      expect_register(ADDRESS_SATURATED, 0, "flags after clearing each one");
+      phase_end("saturation flags");
     endtask
 
     // TEST SELECTION
@@ -2924,6 +3201,11 @@
           reset_all();
           test_bus_resets();
         end
+        "clear_resets": begin
+          watchdog(100000);
+          reset_all();
+          test_clear_resets();
+        end
         default: fatal($sformatf("unknown test %s", name));
       endcase
     endtask
diff -ruN a/tb/clear_probes.sv b/tb/clear_probes.sv
--- a/tb/clear_probes.sv
+++ b/tb/clear_probes.sv
@@ -0,0 +1,42 @@
+// Hold of the clear mask over the first cfg_clk edge of a configuration reset.
+module clear_mask_hold (
+  input logic cfg_clk,
+  input logic cfg_rst_n
+);
+
+  bit enabled;
+  bit released = 0;
+  int holds = 0;
+  logic [7:0] saturation_mask;
+
+  initial enabled = $test$plusargs("hold_clear_masks");
+
+  always @(posedge cfg_rst_n) begin
+    released = 1;
+  end
+
+  // With +hold_clear_masks the mask keeps its value over the first cfg_clk edge of a configuration
+  // reset and takes the reset one edge after its toggle, as it can in silicon when its reset path is
+  // slower than the toggle's. The reset at power-up is left alone.
+  always @(negedge cfg_rst_n) begin
+    if (enabled && released) begin
+      saturation_mask = config_regs.clear_mask;
+      force config_regs.clear_mask = saturation_mask;
+      @(posedge cfg_clk);
+      @(negedge cfg_clk);
+      release config_regs.clear_mask;
+      holds++;
+    end
+  end
+
+  final begin
+    if (enabled) begin
+      $display("PROBE clear masks %m: held over the first cfg_clk edge of %0d configuration resets", holds);
+    end
+  end
+
+endmodule
+
+// Only the simulator runs of the Makefile bind this file, since the sign-off command refuses a bench
+// that reaches inside the design.
+bind config_regs clear_mask_hold clear_mask_hold (.cfg_clk, .cfg_rst_n);
diff -ruN a/tb/spectrometer_model_pkg.sv b/tb/spectrometer_model_pkg.sv
--- a/tb/spectrometer_model_pkg.sv
+++ b/tb/spectrometer_model_pkg.sv
@@ -137,4 +137,13 @@
     return (position + points / 2) % points;
   endfunction
 
+  // SATURATION FLAGS
+  function automatic bit clips(longint total);
+    return total > SUM_LIMIT;
+  endfunction
+
+  function automatic int saturation_bit(int bank, int channel);
+    return 1 << (4 * bank + channel / 64);
+  endfunction
+
 endpackage
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -157,8 +157,10 @@
   each held for 1 to 120 cycles. Windows stay enabled across a core reset.
 - The AXI4-Lite master presents address and data up to three cycles apart
   and holds ``bready`` and ``rready`` back at random. A read goes out after a
-  gap of up to 40 ``cfg_clk`` cycles: status registers, settings, ``ID``,
-  ``PARAMS`` and unmapped addresses. Either reset drops the transfers in flight.
+  gap of up to 40 ``cfg_clk`` cycles: status registers, settings, ``ID``
+  and unmapped addresses. ``PARAMS`` and ``SATURATED`` changed in release
+  1.2, so the bench moves reads and stray writes of them to the unmapped
+  0x00C. Either reset drops the transfers in flight.
 - ``scan_en`` and ``scan_mode`` stay 0, and ``scan_in`` is random.
 
 Two enabled windows never share a slot of one bank, which the interface
@@ -233,3 +235,28 @@
 What the bench does not cover: inputs change only at the falling edge of
 ``clk``, so no reset is asserted at another phase of the clock, and scan is
 not exercised, since the chains exist only in the layout.
+
+Saturation bench
+----------------
+
+``tests/saturation_tb.sv`` runs one ``accumulator_bank`` with its
+``tpram_256x32`` in the four-state simulator and checks the saturation flags
+at every ``clk`` edge, which the ports of the block cannot time. The bench
+drives updates and dump reads, and changes ``clear_toggle`` and
+``clear_mask`` only at ``cfg_clk`` edges, as ``config_regs`` does. A copy of
+the sums predicts each written sum and whether its add carries, and the
+flags follow from it: a clip sets its slot's flag one edge after the sum is
+registered, and a clear acts at the one edge in the middle of the
+``cfg_clk`` cycle that starts with the toggle.
+
+The bench covers first writes and dump reads of full sums, a sum of exactly
+0xFFFF_FFFF, a clip in each slot, clears of some bits, a clip whose sum is
+registered one edge before the toggle and zero, one or two edges after it,
+and the core reset. It prints ``SATURATION PASS`` or ``SATURATION FAIL``
+and stops with an error on a failure.
+
+``saturation_fault.patch`` is a deliberate bug, as its first line says: the
+clear acts in two ``clk`` cycles. Applied on top of the working RTL, it
+makes the bench fail at the clip registered at the toggle edge, whose flag
+the second cycle clears. The block's own testbench passes with this bug,
+since its accesses cannot place a clip at a given ``clk`` edge.
diff -ruN a/tests/cases/saturation_fault.patch b/tests/cases/saturation_fault.patch
--- a/tests/cases/saturation_fault.patch
+++ b/tests/cases/saturation_fault.patch
@@ -0,0 +1,24 @@
+Deliberate test bug for the saturation unit bench: a clear of the saturation flags acts in two clk cycles instead of one.
+--- a/rtl/accumulator_bank.sv
++++ b/rtl/accumulator_bank.sv
+@@ -217,6 +217,7 @@
+     // from its copy, and a clip in that cycle wins.
+     logic [3:0] clip_event;
+     logic       clear_seen;
++    logic       clear_late;
+     logic       clear_now;
+ 
+     always_ff @(posedge clk or negedge rst_n) begin
+@@ -227,10 +228,11 @@
+         end
+     end
+ 
+-    assign clear_now = clear_toggle ^ clear_seen;
++    assign clear_now = clear_toggle ^ clear_late;
+ 
+     always_ff @(posedge clk) begin
+         clear_seen <= clear_toggle;
++        clear_late <= clear_seen;
+         if (!rst_n) begin
+             saturated <= '0;
+         end else begin
diff -ruN a/tests/lockstep_tb.sv b/tests/lockstep_tb.sv
--- a/tests/lockstep_tb.sv
+++ b/tests/lockstep_tb.sv
@@ -333,6 +333,14 @@
         return (old_value & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
     endfunction
 
+    // PARAMS and SATURATED differ from the frozen RTL, so they are moved to an unmapped address.
+    function automatic int unchanged_register(int address);
+        if (address[11:2] == 1 || address[11:2] == 2) begin
+            return address | 'h00C;
+        end
+        return address;
+    endfunction
+
     function automatic int target_window(int address);
         if (address[11:8] != 4'h1 || address[7:5] >= WINDOWS) begin
             return -1;
@@ -657,7 +665,7 @@
                     0: queue_write(window_address(window, FRAMES + 4 * random_below(3)), random_word());
                     1: queue_write(ENGINE0_CYCLES + 4 * random_below(2), random_word());
                     2: queue_write(window_address(3 + random_below(5), random_below(8) * 4), random_word());
-                    default: queue_write(random_word() & 'hEFC, random_word());
+                    default: queue_write(unchanged_register(random_word() & 'hEFC), random_word());
                 endcase
             end
         endcase
@@ -852,8 +860,8 @@
                 0, 1, 2, 3, 4: current_read = window_address(random_below(WINDOWS), FRAMES + 4 * random_below(3));
                 5: current_read = ENGINE0_CYCLES + 4 * random_below(2);
                 6, 7: current_read = window_address(random_below(WINDOWS), 4 * random_below(5));
-                8: current_read = random_below(2) * 4;
-                default: current_read = random_word() & 'hFFF;
+                8: current_read = 0;
+                default: current_read = unchanged_register(random_word() & 'hFFF);
             endcase
             read_busy = 1;
             read_answered = 0;
diff -ruN a/tests/saturation_tb.sv b/tests/saturation_tb.sv
--- a/tests/saturation_tb.sv
+++ b/tests/saturation_tb.sv
@@ -0,0 +1,403 @@
+// Cycle-level check of the saturation flags of one accumulator bank.
+`timescale 1ns/1ps
+
+module saturation_tb;
+
+    localparam real CLK_PERIOD = 7.5;
+    localparam logic [31:0] LIMIT = 32'hFFFF_FFFF;
+    localparam int SUM_STAGE = 3;           // grant edge to the edge that registers the sum
+
+    // BANK PORTS
+    logic             clk = 1'b0;
+    logic             cfg_clk = 1'b0;
+    logic             rst_n = 1'b0;
+    logic [1:0]       update_valid = '0;
+    logic [1:0][7:0]  update_channel = '0;
+    logic [1:0][31:0] update_value = '0;
+    logic [1:0]       update_first = '0;
+    logic [1:0]       update_take;
+    logic             dump_read_valid = 1'b0;
+    logic [7:0]       dump_read_channel = '0;
+    logic             dump_read_take;
+    logic             dump_data_valid;
+    logic [31:0]      dump_data;
+    logic             sums_read_enable;
+    logic [7:0]       sums_read_address;
+    logic [31:0]      sums_read_data;
+    logic             sums_write_enable;
+    logic [7:0]       sums_write_address;
+    logic [31:0]      sums_write_data;
+    logic             clear_toggle = 1'b0;
+    logic [3:0]       clear_mask = '0;
+    logic [3:0]       saturated;
+
+    accumulator_bank u_bank (.*);
+
+    tpram_256x32 u_sums (
+        .clk           (clk),
+        .read_enable   (sums_read_enable),
+        .read_address  (sums_read_address),
+        .read_data     (sums_read_data),
+        .write_enable  (sums_write_enable),
+        .write_address (sums_write_address),
+        .write_data    (sums_write_data)
+    );
+
+    // CLOCKS
+    // cfg_clk rises with every other clk edge.
+    initial begin
+        forever begin
+            #(CLK_PERIOD / 2.0);
+            clk = 1'b1;
+            cfg_clk = ~cfg_clk;
+            #(CLK_PERIOD / 2.0);
+            clk = 1'b0;
+        end
+    end
+
+    // CLEAR DRIVER
+    // Toggle and mask change at cfg_clk edges only, as the configuration registers drive them.
+    bit         clear_request = 0;
+    logic [3:0] request_mask = '0;
+
+    always @(posedge cfg_clk) begin
+        if (clear_request) begin
+            clear_toggle <= ~clear_toggle;
+            clear_mask <= request_mask;
+            clear_request <= 0;
+        end
+    end
+
+    // RUN STATE
+    int     errors = 0;
+    longint edge_number = 0;            // clk edges so far, as seen at the falling edge
+    bit     checking = 0;
+    event   tick;
+
+    // REFERENCE
+    // Each update taken is applied in order to a copy of the sums. Its sum reaches the write
+    // port at the edge that registers it, and a clip there sets the flag one edge later.
+    logic [31:0] sums_model [256];
+    bit          known [256];
+    logic [7:0]  pending_channel [$];
+    logic [31:0] pending_sum [$];
+    bit          pending_clip [$];
+    logic [7:0]  dump_pending [$];
+    logic [3:0]  flags_model = '0;
+    logic [3:0]  event_registered = '0;
+    bit          clear_due = 0;
+    logic [3:0]  mask_due = '0;
+    logic        toggle_before = 1'b0;
+    logic [1:0]  taken_at_edge = '0;
+    bit          dump_taken_at_edge = 0;
+    longint      last_write_edge = -1;
+    longint      last_take_edge = -1;
+
+    function void fail(string text);
+        errors++;
+        $display("SATURATION FAIL edge %0d: %s", edge_number, text);
+        if (errors >= 5) begin
+            $error("SATURATION FAIL after %0d errors", errors);
+            $finish;
+        end
+    endfunction
+
+    function void take_update(int engine);
+        logic [7:0] channel;
+        logic [32:0] total;
+        bit clip;
+        channel = update_channel[engine];
+        if (update_first[engine]) begin
+            total = {1'b0, update_value[engine]};
+        end else begin
+            if (!known[channel]) begin
+                fail($sformatf("update of channel %0d before its first write", channel));
+            end
+            total = {1'b0, sums_model[channel]} + {1'b0, update_value[engine]};
+        end
+        clip = total[32];
+        sums_model[channel] = clip ? LIMIT : total[31:0];
+        known[channel] = 1;
+        pending_channel.push_back(channel);
+        pending_sum.push_back(sums_model[channel]);
+        pending_clip.push_back(clip);
+        last_take_edge = edge_number;
+    endfunction
+
+    // Grants are sampled ahead of the edge's register updates.
+    always @(posedge clk) begin
+        taken_at_edge = update_take;
+        dump_taken_at_edge = dump_read_take;
+    end
+
+    // Inputs still hold the values of the last edge here, because the driver changes them after the tick.
+    always @(negedge clk) begin
+        logic [3:0] clip_now;
+        edge_number++;
+
+        // FLAGS AFTER THIS EDGE
+        if (rst_n !== 1'b1) begin
+            flags_model = '0;
+        end else begin
+            flags_model = event_registered | (flags_model & ~(clear_due ? mask_due : 4'b0000));
+        end
+        clear_due = clear_toggle !== toggle_before;
+        mask_due = clear_mask;
+        toggle_before = clear_toggle;
+
+        // SUM REGISTERED AT THIS EDGE
+        clip_now = '0;
+        if (checking && sums_write_enable === 1'b1) begin
+            if (pending_channel.size() == 0) begin
+                fail($sformatf("sum of channel %0d written with no update taken", sums_write_address));
+            end else begin
+                if (sums_write_address !== pending_channel[0] || sums_write_data !== pending_sum[0]) begin
+                    fail($sformatf("channel %0d sum %08h written, expected channel %0d sum %08h",
+                                   sums_write_address, sums_write_data, pending_channel[0], pending_sum[0]));
+                end
+                if (pending_clip[0]) begin
+                    clip_now = 4'b0001 << pending_channel[0][7:6];
+                end
+                void'(pending_channel.pop_front());
+                void'(pending_sum.pop_front());
+                void'(pending_clip.pop_front());
+                last_write_edge = edge_number;
+            end
+        end
+        event_registered = clip_now;
+
+        if (checking && dump_data_valid === 1'b1) begin
+            if (dump_pending.size() == 0) begin
+                fail("dump data with no dump read taken");
+            end else begin
+                if (dump_data !== sums_model[dump_pending[0]]) begin
+                    fail($sformatf("dump of channel %0d gave %08h, expected %08h", dump_pending[0], dump_data,
+                                   sums_model[dump_pending[0]]));
+                end
+                void'(dump_pending.pop_front());
+            end
+        end
+
+        // GRANTS AT THIS EDGE
+        if (checking) begin
+            for (int engine = 0; engine < 2; engine++) begin
+                if (taken_at_edge[engine] === 1'b1) begin
+                    take_update(engine);
+                end
+            end
+            if (dump_taken_at_edge) begin
+                dump_pending.push_back(dump_read_channel);
+            end
+        end
+
+        if (checking && saturated !== flags_model) begin
+            fail($sformatf("flags %b, expected %b", saturated, flags_model));
+        end
+        -> tick;
+    end
+
+    // DRIVER
+    task wait_cycles(int count);
+        repeat (count) @(tick);
+    endtask
+
+    task update(int channel, logic [31:0] value, bit first);
+        update_valid[0] = 1'b1;
+        update_channel[0] = channel[7:0];
+        update_value[0] = value;
+        update_first[0] = first;
+        @(tick);
+        while (taken_at_edge[0] !== 1'b1) begin
+            @(tick);
+        end
+        update_valid[0] = 1'b0;
+    endtask
+
+    task dump_read(int channel);
+        dump_read_valid = 1'b1;
+        dump_read_channel = channel[7:0];
+        @(tick);
+        dump_read_valid = 1'b0;
+    endtask
+
+    task settle();
+        wait_cycles(SUM_STAGE + 4);
+        if (pending_channel.size() != 0 || dump_pending.size() != 0) begin
+            fail("bank pipeline did not empty");
+        end
+    endtask
+
+    // Waits for a falling edge at which the next clk edge is a cfg_clk edge.
+    task wait_before_cfg_edge();
+        @(tick);
+        while (cfg_clk !== 1'b0) begin
+            @(tick);
+        end
+    endtask
+
+    task clear(logic [3:0] mask);
+        wait_before_cfg_edge();
+        request_mask = mask;
+        clear_request = 1;
+        wait_cycles(4);
+    endtask
+
+    task expect_flags(logic [3:0] expected, string what);
+        if (saturated !== expected) begin
+            fail($sformatf("%s: flags %b, expected %b", what, saturated, expected));
+        end
+    endtask
+
+    // A clip whose sum registers at offset edges after the clear's toggle edge, for a flag
+    // that was set before. The clear acts at offset 1 alone, and a clip registered at
+    // offset 0 or 1 must survive it.
+    task clip_beside_clear(int channel, int offset, bit kept);
+        longint toggle_edge;
+        longint grant_edge;
+        logic [3:0] slot_bit;
+        slot_bit = 4'b0001 << channel[7:6];
+        if (!(saturated & slot_bit)) begin
+            fail($sformatf("offset %0d: flag of slot %0d not set before the clear", offset, channel[7:6]));
+        end
+        update(channel, LIMIT - 32'd50, 1);
+        settle();
+
+        wait_before_cfg_edge();
+        toggle_edge = edge_number + 9;
+        grant_edge = toggle_edge + offset - SUM_STAGE;
+        while (edge_number < grant_edge - 1) begin
+            @(tick);
+        end
+        update_valid[0] = 1'b1;
+        update_channel[0] = channel[7:0];
+        update_value[0] = 32'd60;
+        update_first[0] = 1'b0;
+        while (edge_number < toggle_edge - 1) begin
+            @(tick);
+            update_valid[0] = 1'b0;
+        end
+        request_mask = slot_bit;
+        clear_request = 1;
+        @(tick);
+        update_valid[0] = 1'b0;
+        if (last_take_edge != grant_edge) begin
+            fail($sformatf("offset %0d: update granted at edge %0d, planned for %0d", offset, last_take_edge, grant_edge));
+        end
+        settle();
+        if (last_write_edge != toggle_edge + offset) begin
+            fail($sformatf("offset %0d: clipped sum registered at edge %0d, clear toggled at edge %0d",
+                           offset, last_write_edge, toggle_edge));
+        end
+        if ((saturated & slot_bit) !== (kept ? slot_bit : 4'b0000)) begin
+            fail($sformatf("clip registered %0d edges after the clear's toggle: flags %b", offset, saturated));
+        end
+        $display("clip %0d edges after the clear's toggle: flag %s", offset, kept ? "kept" : "cleared");
+    endtask
+
+    // TEST
+    initial begin
+        for (int c = 0; c < 256; c++) begin
+            known[c] = 0;
+            sums_model[c] = '0;
+        end
+
+        // RESET
+        rst_n = 1'b0;
+        wait_cycles(4);
+        rst_n = 1'b1;
+        wait_cycles(2);
+        checking = 1;
+        expect_flags(4'b0000, "after reset");
+
+        // FIRST WRITES NEVER CLIP
+        update(10, LIMIT, 1);
+        update(10, LIMIT, 1);
+        update(10, 32'd7, 1);
+        update(80, LIMIT - 32'd3, 1);
+        update(80, LIMIT, 1);
+        settle();
+        expect_flags(4'b0000, "first writes onto full sums");
+
+        // EXACTLY THE LIMIT
+        update(70, 32'hFFFF_0000, 1);
+        update(70, 32'h0000_FFFF, 0);
+        update(70, 32'd0, 0);
+        settle();
+        expect_flags(4'b0000, "sum of exactly FFFFFFFF");
+
+        // DUMP READS NEVER CLIP
+        dump_read(70);
+        wait_cycles(1);
+        dump_read(80);
+        settle();
+        expect_flags(4'b0000, "dump reads of full sums");
+
+        // CLIP IN EACH SLOT
+        update(70, 32'd1, 0);
+        settle();
+        expect_flags(4'b0010, "clip in slot 1");
+        update(3, 32'h8000_0000, 1);
+        update(3, 32'h8000_0000, 0);
+        update(150, LIMIT, 1);
+        update(150, LIMIT, 0);
+        update(255, 32'd5, 1);
+        update(255, LIMIT - 32'd4, 0);
+        settle();
+        expect_flags(4'b1111, "clips in every slot");
+
+        // ONE BIT CLEARED
+        clear(4'b0100);
+        expect_flags(4'b1011, "slot 2 cleared");
+        clear(4'b0000);
+        expect_flags(4'b1011, "clear with an empty mask");
+        clear(4'b1001);
+        expect_flags(4'b0010, "slots 0 and 3 cleared");
+
+        // CLIP AT THE CLEAR
+        update(20, LIMIT, 1);
+        update(20, 32'd1, 0);
+        settle();
+        clip_beside_clear(20, -1, 0);
+        update(20, LIMIT, 1);
+        update(20, 32'd1, 0);
+        settle();
+        clip_beside_clear(20, 0, 1);
+        clip_beside_clear(20, 1, 1);
+        clip_beside_clear(20, 2, 1);
+        update(200, LIMIT, 1);
+        update(200, 32'd1, 0);
+        settle();
+        clip_beside_clear(200, 1, 1);
+        expect_flags(4'b1011, "after the clips at the clear");
+
+        // CORE RESET
+        wait_cycles(1);
+        rst_n = 1'b0;
+        wait_cycles(1);
+        expect_flags(4'b0000, "one edge into the core reset");
+        wait_cycles(3);
+        rst_n = 1'b1;
+        wait_cycles(2);
+        expect_flags(4'b0000, "after the core reset");
+        clear(4'b1111);
+        update(130, 32'd9, 1);
+        update(130, LIMIT, 0);
+        settle();
+        expect_flags(4'b0100, "clip after the core reset");
+
+        if (errors == 0) begin
+            $display("SATURATION PASS");
+        end else begin
+            $error("SATURATION FAIL %0d errors", errors);
+        end
+        $finish;
+    end
+
+    // WATCHDOG
+    initial begin
+        #(CLK_PERIOD * 5000);
+        $error("SATURATION FAIL watchdog");
+        $finish;
+    end
+
+endmodule
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -196,6 +196,24 @@
     assert sums[0] == limit and sums[7] == limit
 
 
+def test_saturation_flags():
+    limit = 2 ** 32 - 1
+    sums = [0] * 256
+    sums[64] = limit - 20
+    assert model.accumulate(sums, [20] + [0] * 63, 1, 1, False) == set()
+    assert sums[64] == limit
+    assert model.accumulate(sums, [0] * 64, 1, 1, False) == set()
+    assert model.accumulate(sums, [1] + [0] * 63, 1, 1, False) == {64}
+
+    full = model.power(-32768, -32768, 0)
+    assert model.accumulate(sums, [full] * 64, 3, 2, True) == {c for c in range(192, 224)}
+    assert model.accumulate(sums, [limit] * 64, 2, 1, True) == set()
+
+    assert model.saturation_flags(0, {5, 64}) == 0x03
+    assert model.saturation_flags(1, {255, 130}) == 0xC0
+    assert model.saturation_flags(1, set()) == 0
+
+
 def test_spectra_split_into_integrations():
     samples = model.read_hex(ROOT / "tests" / "cases" / "adc_stimulus.hex", 8)
     window = model.Window(ftw=0x123456, decimation=16, size=64, offset=1, rebin=2, shift=1,
