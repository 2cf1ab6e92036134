// Self-checking top-level testbench of the Blumenau-SPEC spectrometer core.
module blumenau_spec_tb;

  import spectrometer_model_pkg::*;

  localparam int WINDOWS = 3;
  localparam int MAX_EPOCHS = 256;
  localparam int MAX_FRAMES = 2048;
  localparam int ERROR_LIMIT = 5;

  // REGISTER MAP
  localparam int ADDRESS_ID = 'h000;
  localparam int ADDRESS_PARAMS = 'h004;
  localparam int ADDRESS_ENGINE0_CYCLES = 'h010;
  localparam int ADDRESS_ENGINE1_CYCLES = 'h014;
  localparam int WINDOW_BASE = 'h100;
  localparam int WINDOW_STRIDE = 'h20;
  localparam int CTRL = 'h00;
  localparam int FREQ = 'h04;
  localparam int CONFIG = 'h08;
  localparam int OFFSET = 'h0C;
  localparam int INTEG = 'h10;
  localparam int FRAMES = 'h14;
  localparam int DROPS = 'h18;
  localparam int SPECTRA = 'h1C;
  localparam int EXPECTED_ID = 'h4253_5043;
  localparam int EXPECTED_PARAMS = 'h223;
  localparam int CONFIG_MASK = 'h311F_0333;

  // SETTING CODES
  localparam int DECIMATE_16 = 0;
  localparam int DECIMATE_32 = 1;
  localparam int DECIMATE_64 = 2;
  localparam int DECIMATE_128 = 3;
  localparam int POINTS_64 = 0;
  localparam int POINTS_128 = 1;
  localparam int POINTS_256 = 2;
  localparam int POINTS_256_ALIAS = 3;
  localparam int REBIN_1 = 0;
  localparam int REBIN_2 = 1;
  localparam int REBIN_4 = 2;
  localparam int REBIN_8 = 3;

  localparam int STIMULUS_TONES = 0;
  localparam int STIMULUS_DC = 1;

  // PORTS
  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  logic [7:0] adc_data = 0;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 0;
  logic m_axis_tlast;
  logic [2:0] m_axis_tdest;
  logic [11:0] s_axil_awaddr = 0;
  logic s_axil_awvalid = 0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0] s_axil_wstrb = 0;
  logic s_axil_wvalid = 0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1;
  logic [11:0] s_axil_araddr = 0;
  logic s_axil_arvalid = 0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  blumenau_spec dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .adc_data(adc_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tdest(m_axis_tdest),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "model";
  string current_test = "";
  longint watchdog_limit = 0;
  longint watchdog_cycles = 0;
  int seed = 1;
  real period_ns = 7.5;
  longint cycle = 0;
  int errors = 0;
  bit armed = 0;
  event tick;

  // RANDOM SOURCES
  int unsigned choice_state = 32'h9E37_79B9;
  int unsigned noise_state = 32'h2545_F491;
  int unsigned ready_state = 32'h6A09_E667;
  int unsigned tuning_state = 32'hBB67_AE85;

  // STIMULUS
  int stimulus_mode = STIMULUS_TONES;
  int tone_phase_a = 0;
  int tone_phase_b = 0;
  int tone_step_a = 'h13C6A7;
  int tone_step_b = 'h0F4000;
  int adc_history [16];

  // STREAM CONTROL
  bit stall_hold = 0;
  int stall_window = -1;      // stall when this window's packet reaches stall_words
  int stall_words = 0;
  int stall_packets = 0;      // and the window has sent this many packets before
  longint stall_began = 0;
  int ready_low_percent = 0;

  // STREAM MONITOR
  int unsigned packet_words [$];
  int packet_window = 0;
  int packets_received [WINDOWS];
  bit stream_previous_valid = 0;
  bit stream_previous_ready = 0;
  logic [31:0] stream_previous_data = 0;
  bit stream_previous_last = 0;
  logic [2:0] stream_previous_dest = 0;
  longint stream_activity = 0;
  int core_reset_ticks = 0;

  // AXI4-LITE MONITOR
  bit write_in_flight = 0;
  bit read_in_flight = 0;
  int reset_cfg_ticks = 0;
  bit lite_previous_bvalid = 0;
  bit lite_previous_rvalid = 0;
  logic [31:0] lite_previous_rdata = 0;
  longint read_accept_cycle = 0;
  int bready_hold = 0;
  int rready_hold = 0;

  // FABRIC ACROSS RESETS
  // The bus_resets test drives the AXI4-Lite ports itself, so that its fabric can stay out of a reset.
  bit bus_watch = 0;
  string bus_label = "";
  bit bus_address_taken = 0;
  bit bus_data_taken = 0;
  bit bus_response_taken = 0;
  bit bus_read_taken = 0;
  bit bus_data_returned = 0;
  int bus_read_value = 0;
  bit [2:0] bus_taken_now = 0;        // arvalid, wvalid and awvalid taken at the coming cfg_clk edge
  bit bus_failed = 0;                 // a failure of this access was reported

  // SHADOW REGISTERS
  int shadow_ctrl [WINDOWS];
  int shadow_freq [WINDOWS];
  int shadow_config [WINDOWS];
  int shadow_offset [WINDOWS];
  int shadow_integ [WINDOWS];
  bit drops_allowed [WINDOWS];

  // WINDOW MODELS
  bit model_running [WINDOWS];
  int model_epoch [WINDOWS];
  longint model_first_cycle [WINDOWS];
  int model_phase [WINDOWS];
  int model_count [WINDOWS];
  int model_outputs [WINDOWS];
  longint integrator_real [WINDOWS][3];
  longint integrator_imag [WINDOWS][3];
  longint comb_delay [WINDOWS][6];
  int frame_real [WINDOWS][256];
  int frame_imag [WINDOWS][256];
  bit capture_ddc = 0;
  int unsigned ddc_words [$];

  // EPOCHS
  // An epoch is one enabled run of a window, from its sample 0 to its disable or reset.
  int epoch_count = 0;
  int epoch_window [MAX_EPOCHS];
  int epoch_ftw [MAX_EPOCHS];
  int epoch_decimation [MAX_EPOCHS];
  int epoch_points [MAX_EPOCHS];
  int epoch_rebin [MAX_EPOCHS];
  int epoch_shift [MAX_EPOCHS];
  int epoch_bank [MAX_EPOCHS];
  int epoch_slot [MAX_EPOCHS];
  int epoch_offset [MAX_EPOCHS];
  int epoch_integ [MAX_EPOCHS];
  int epoch_channels [MAX_EPOCHS];
  longint epoch_start [MAX_EPOCHS];
  longint epoch_end [MAX_EPOCHS];
  bit epoch_drops_allowed [MAX_EPOCHS];
  int epoch_next [MAX_EPOCHS];
  int epoch_matched [MAX_EPOCHS];
  int epoch_missing [MAX_EPOCHS];
  int epoch_spectra [MAX_EPOCHS];
  int epoch_first_dropped [MAX_EPOCHS];
  int epoch_frames [MAX_EPOCHS][$];
  int window_epochs [WINDOWS][$];
  int phase_epochs [$];

  // FRAME STORE
  int frame_count = 0;
  longint frame_sum [MAX_FRAMES][256];
  longint frame_done [MAX_FRAMES];
  bit frame_matched [MAX_FRAMES];

  // PHASE COUNTERS
  int base_frames [WINDOWS];
  int base_drops [WINDOWS];
  int base_spectra [WINDOWS];
  int phase_packets [WINDOWS];

  longint file_values [$];
  int saturated_channels = 0;
  int last_saturated = 0;

  // BANK TRAFFIC
  // Counted over the whole run by the probes of tb/bank_probes.sv, which only the simulator run binds.
  int probed_engines = 0;
  int probed_banks = 0;
  longint bins_sent = 0;              // bins leaving the engines' readouts
  longint updates_taken = 0;
  longint updates_written = 0;        // sums written by the banks
  longint both_waiting = 0;           // cycles in which both engines held an update for one bank
  longint both_waiting_taken = 0;
  longint both_waiting_dumps = 0;     // of those, cycles given to a dump read
  bit fault_drop_update = 0;
  bit fault_throttle_bank = 0;

  // INPUT REQUESTS
  // Class methods post input values here and the driver process below applies them, because the simulator
  // does not wake logic behind a port that a class method writes directly.
  bit request_rst_n = 0;
  bit request_cfg_rst_n = 0;
  logic [11:0] request_awaddr = 0;
  bit request_awvalid = 0;
  logic [31:0] request_wdata = 0;
  logic [3:0] request_wstrb = 0;
  bit request_wvalid = 0;
  bit request_bready = 1;
  logic [11:0] request_araddr = 0;
  bit request_arvalid = 0;
  bit request_rready = 1;
  event drive;

  // PROCEDURES
  // The procedures are methods of one class, because the simulator then builds each of them once
  // instead of inlining it at every call, which keeps the build short.
  class procedures;

    // REPORTING
    function void fail(string text);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
      if (errors >= ERROR_LIMIT) begin
        $display("BENCH FAIL after %0d errors", errors);
        $finish;
      end
    endfunction

    function void fatal(string text);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
      $finish;
    endfunction

    task finish_run();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", errors);
      end
      $finish;
    endtask

    // RANDOM NUMBERS
    function int unsigned xorshift(int unsigned state);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int choose(int low, int high);
      choice_state = xorshift(choice_state);
      return low + int'(choice_state % (high - low + 1));
    endfunction

    function int next_sample();
      int value;
      noise_state = xorshift(noise_state);
      if (stimulus_mode == STIMULUS_DC) begin
        return -128 + int'(noise_state >> 30);
      end
      tone_phase_a = (tone_phase_a + tone_step_a) & 'hFFFFFF;
      tone_phase_b = (tone_phase_b + tone_step_b) & 'hFFFFFF;
      value = ((72 * nco_sine(tone_phase_a >> 14)) >>> 11) + ((48 * nco_sine(tone_phase_b >> 14)) >>> 11);
      value += (int'(noise_state >> 24) - 128) >>> 2;
      if (value > 127) begin
        value = 127;
      end
      if (value < -128) begin
        value = -128;
      end
      return value;
    endfunction

    // SETTINGS
    function int config_word(int decimation, int size, int rebin, int shift, int bank, int slot);
      return decimation | (size << 4) | (rebin << 8) | (shift << 16) | (bank << 24) | (slot << 28);
    endfunction

    function int window_address(int w, int register_offset);
      return WINDOW_BASE + WINDOW_STRIDE * w + register_offset;
    endfunction

    function void shadow_write(int address, int data, int strobe);
      int w;
      int register_offset;
      int mask;
      int old_value;
      int merged;
      address = address & 'hFFC;
      if (address < WINDOW_BASE || address >= WINDOW_BASE + WINDOWS * WINDOW_STRIDE) begin
        return;
      end
      w = (address - WINDOW_BASE) / WINDOW_STRIDE;
      register_offset = (address - WINDOW_BASE) % WINDOW_STRIDE;
      mask = 0;
      for (int b = 0; b < 4; b++) begin
        if (strobe & (1 << b)) begin
          mask |= 'hFF << (8 * b);
        end
      end
      case (register_offset)
        CTRL: old_value = shadow_ctrl[w];
        FREQ: old_value = shadow_freq[w];
        CONFIG: old_value = shadow_config[w];
        OFFSET: old_value = shadow_offset[w];
        INTEG: old_value = shadow_integ[w];
        default: return;
      endcase
      merged = (old_value & ~mask) | (data & mask);
      case (register_offset)
        CTRL: shadow_ctrl[w] = merged & 1;
        FREQ: shadow_freq[w] = merged & 'hFFFFFF;
        CONFIG: shadow_config[w] = merged & CONFIG_MASK;
        OFFSET: shadow_offset[w] = merged & 'hFF;
        INTEG: shadow_integ[w] = merged & 'hFFFF;
        default: ;
      endcase
    endfunction

    function int shadow_value(int w, int register_offset);
      case (register_offset)
        CTRL: return shadow_ctrl[w];
        FREQ: return shadow_freq[w];
        CONFIG: return shadow_config[w];
        OFFSET: return shadow_offset[w];
        INTEG: return shadow_integ[w];
        default: return 0;
      endcase
    endfunction

    function void shadow_clear();
      for (int w = 0; w < WINDOWS; w++) begin
        shadow_ctrl[w] = 0;
        shadow_freq[w] = 0;
        shadow_config[w] = 0;
        shadow_offset[w] = 0;
        shadow_integ[w] = 0;
      end
    endfunction

    // WINDOW MODEL
    function void model_start(int w, int e, longint first_cycle);
      model_running[w] = 1;
      model_epoch[w] = e;
      model_first_cycle[w] = first_cycle;
      model_phase[w] = 0;
      model_count[w] = 0;
      model_outputs[w] = 0;
      for (int i = 0; i < 3; i++) begin
        integrator_real[w][i] = 0;
        integrator_imag[w][i] = 0;
      end
      for (int i = 0; i < 6; i++) begin
        comb_delay[w][i] = 0;
      end
    endfunction

    function void model_stop(int w, longint last_cycle);
      if (model_running[w]) begin
        model_running[w] = 0;
        epoch_end[model_epoch[w]] = last_cycle;
      end
    endfunction

    function int comb_step(int w, int base, longint value, int decimation);
      longint first;
      longint second;
      longint third;
      first = wrap41(value - comb_delay[w][base]);
      second = wrap41(first - comb_delay[w][base + 1]);
      third = wrap41(second - comb_delay[w][base + 2]);
      comb_delay[w][base] = value;
      comb_delay[w][base + 1] = first;
      comb_delay[w][base + 2] = second;
      return cic_round(third, cic_output_shift(decimation));
    endfunction

    function void frame_finish(int w, longint sample_cycle);
      int e;
      int id;
      int points;
      int channel;
      int real_part [256];
      int imag_part [256];
      e = model_epoch[w];
      points = epoch_points[e];
      if (frame_count >= MAX_FRAMES) begin
        fatal("frame store full");
      end
      id = frame_count;
      frame_count++;
      for (int i = 0; i < 256; i++) begin
        real_part[i] = frame_real[w][i];
        imag_part[i] = frame_imag[w][i];
        frame_sum[id][i] = 0;
      end
      transform(points, real_part, imag_part);
      for (int b = 0; b < points; b++) begin
        channel = b / epoch_rebin[e];
        if (64 * epoch_slot[e] + channel <= 255) begin
          frame_sum[id][channel] += bin_power(real_part[readout_bin(b, points)], imag_part[readout_bin(b, points)], epoch_shift[e]);
        end
      end
      frame_done[id] = sample_cycle;
      frame_matched[id] = 0;
      epoch_frames[e].push_back(id);
    endfunction

    function void frame_accept(int w, int real_value, int imag_value, longint sample_cycle);
      int e;
      int index;
      int position;
      e = model_epoch[w];
      if (capture_ddc) begin
        ddc_words.push_back({real_value[15:0], imag_value[15:0]});
      end
      index = model_outputs[w];
      model_outputs[w]++;
      if (index < epoch_offset[e]) begin
        return;
      end
      position = (index - epoch_offset[e]) % epoch_points[e];
      frame_real[w][position] = real_value;
      frame_imag[w][position] = imag_value;
      if (position == epoch_points[e] - 1) begin
        frame_finish(w, sample_cycle);
      end
    endfunction

    function void model_sample(int w, int x, longint sample_cycle);
      int e;
      int u;
      longint mixed_real;
      longint mixed_imag;
      e = model_epoch[w];
      u = model_phase[w] >> 14;
      mixed_real = longint'(x) * nco_cosine(u);
      mixed_imag = -(longint'(x) * nco_sine(u));
      model_phase[w] = (model_phase[w] + epoch_ftw[e]) & 'hFFFFFF;

      integrator_real[w][2] = wrap41(integrator_real[w][2] + integrator_real[w][1]);
      integrator_real[w][1] = wrap41(integrator_real[w][1] + integrator_real[w][0]);
      integrator_real[w][0] = wrap41(integrator_real[w][0] + mixed_real);
      integrator_imag[w][2] = wrap41(integrator_imag[w][2] + integrator_imag[w][1]);
      integrator_imag[w][1] = wrap41(integrator_imag[w][1] + integrator_imag[w][0]);
      integrator_imag[w][0] = wrap41(integrator_imag[w][0] + mixed_imag);

      model_count[w]++;
      if (model_count[w] == epoch_decimation[e]) begin
        model_count[w] = 0;
        frame_accept(w,
                     comb_step(w, 0, integrator_real[w][2], epoch_decimation[e]),
                     comb_step(w, 3, integrator_imag[w][2], epoch_decimation[e]),
                     sample_cycle);
      end
    endfunction

    function void advance_models();
      for (int w = 0; w < WINDOWS; w++) begin
        if (model_running[w] && cycle - 1 >= model_first_cycle[w]) begin
          model_sample(w, adc_history[int'((cycle - 1) & 15)], cycle - 1);
        end
      end
    endfunction

    // EPOCHS
    function int epoch_open(int w, int ftw, int config_value, int offset, int integ, longint start);
      int e;
      int size_code;
      if (epoch_count >= MAX_EPOCHS) begin
        fatal("epoch table full");
      end
      e = epoch_count;
      epoch_count++;
      size_code = (config_value >> 4) & 3;
      epoch_window[e] = w;
      epoch_ftw[e] = ftw & 'hFFFFFF;
      epoch_decimation[e] = 16 << (config_value & 3);
      epoch_points[e] = 64 << ((size_code > 2) ? 2 : size_code);
      epoch_rebin[e] = 1 << ((config_value >> 8) & 3);
      epoch_shift[e] = (config_value >> 16) & 31;
      epoch_bank[e] = (config_value >> 24) & 1;
      epoch_slot[e] = (config_value >> 28) & 3;
      epoch_offset[e] = offset & 'hFF;
      epoch_integ[e] = ((integ & 'hFFFF) == 0) ? 1 : (integ & 'hFFFF);
      epoch_channels[e] = epoch_points[e] / epoch_rebin[e];
      if (epoch_channels[e] > 256 - 64 * epoch_slot[e]) begin
        epoch_channels[e] = 256 - 64 * epoch_slot[e];
      end
      epoch_start[e] = start;
      epoch_end[e] = -1;
      epoch_drops_allowed[e] = drops_allowed[w];
      epoch_next[e] = 0;
      epoch_matched[e] = 0;
      epoch_missing[e] = 0;
      epoch_spectra[e] = 0;
      epoch_first_dropped[e] = 0;
      epoch_frames[e].delete();
      window_epochs[w].push_back(e);
      phase_epochs.push_back(e);
      model_start(w, e, start);
      return e;
    endfunction

    function longint minimum_frame_cycles(int points);
      return 2 * points + 2 * points * log2_of(points);
    endfunction

    // SPECTRUM MATCHING
    function bit compare_packet(int e, int chosen [$], bit report);
      longint total;
      int differ;
      int first_channel;
      longint first_expected;
      longint first_got;
      differ = 0;
      first_channel = -1;
      first_expected = 0;
      first_got = 0;
      last_saturated = 0;
      for (int c = 0; c < epoch_channels[e]; c++) begin
        total = 0;
        foreach (chosen[i]) begin
          total += frame_sum[epoch_frames[e][chosen[i]]][c];
        end
        if (total >= SUM_LIMIT) begin
          total = SUM_LIMIT;
          last_saturated++;
        end
        if (total != longint'(packet_words[c])) begin
          if (!report) begin
            return 0;
          end
          if (differ == 0) begin
            first_channel = c;
            first_expected = total;
            first_got = packet_words[c];
          end
          differ++;
        end
      end
      if (differ > 0) begin
        fail($sformatf("window %0d spectrum %0d (frames %0d to %0d, bank %0d): %0d of %0d channels differ, first channel %0d expected %0d got %0d",
                       epoch_window[e], epoch_spectra[e], chosen[0], chosen[chosen.size() - 1], epoch_bank[e],
                       differ, epoch_channels[e], 64 * epoch_slot[e] + first_channel, first_expected, first_got));
      end
      return differ == 0;
    endfunction

    function void accept_match(int e, int chosen [$], int span);
      int next;
      int last;
      int position;
      string missing;
      next = epoch_next[e];
      last = chosen[chosen.size() - 1];
      missing = "";
      position = 0;
      for (int f = next; f < next + span; f++) begin
        if (position < chosen.size() && chosen[position] == f) begin
          frame_matched[epoch_frames[e][f]] = 1;
          position++;
        end else begin
          missing = {missing, $sformatf(" %0d", f)};
          if (f == next && epoch_integ[e] > 1) begin
            epoch_first_dropped[e]++;
          end
        end
      end
      if (span > chosen.size()) begin
        $display("window %0d spectrum %0d: frames%s missing", epoch_window[e], epoch_spectra[e], missing);
        if (!epoch_drops_allowed[e]) begin
          fail($sformatf("window %0d lost frames%s", epoch_window[e], missing));
        end
      end
      if (epoch_end[e] >= 0 && frame_done[epoch_frames[e][last]] + minimum_frame_cycles(epoch_points[e]) > epoch_end[e] + 4) begin
        fail($sformatf("window %0d sent a spectrum from frame %0d, which was in flight when the window stopped",
                       epoch_window[e], last));
      end
      saturated_channels += last_saturated;
      epoch_next[e] = next + span;
      epoch_matched[e] += chosen.size();
      epoch_missing[e] += span - chosen.size();
      epoch_spectra[e]++;
    endfunction

    // Tries the frames after the last match, allowing dropped frames in between.
    function bit match_epoch(int e, bit report);
      int length;
      int next;
      int available;
      int limit_skip;
      int span;
      int excluded [8];
      int chosen [$];
      int position;
      int slot;
      bit more;
      if (packet_words.size() != epoch_channels[e]) begin
        if (report) begin
          fail($sformatf("window %0d sent %0d words, expected %0d channels", epoch_window[e], packet_words.size(), epoch_channels[e]));
        end
        return 0;
      end
      length = epoch_integ[e];
      next = epoch_next[e];
      available = epoch_frames[e].size();
      limit_skip = (length == 1) ? available : ((length == 2) ? 6 : 3);
      for (int skip = 0; skip <= limit_skip; skip++) begin
        span = length + skip;
        if (next + span > available) begin
          break;
        end
        if (length == 1) begin
          chosen.delete();
          chosen.push_back(next + skip);
          if (compare_packet(e, chosen, 0)) begin
            accept_match(e, chosen, span);
            return 1;
          end
          continue;
        end
        for (int i = 0; i < skip; i++) begin
          excluded[i] = i;
        end
        more = 1;
        while (more) begin
          chosen.delete();
          slot = 0;
          for (position = 0; position < span; position++) begin
            if (slot < skip && excluded[slot] == position) begin
              slot++;
            end else begin
              chosen.push_back(next + position);
            end
          end
          if (compare_packet(e, chosen, 0)) begin
            accept_match(e, chosen, span);
            return 1;
          end
          more = 0;
          for (int i = skip - 1; i >= 0; i--) begin
            if (excluded[i] < span - 1 - skip + i) begin
              excluded[i]++;
              for (int j = i + 1; j < skip; j++) begin
                excluded[j] = excluded[j - 1] + 1;
              end
              more = 1;
              break;
            end
          end
        end
      end
      if (report) begin
        if (next + length > available) begin
          fail($sformatf("window %0d sent spectrum %0d but the model has only %0d frames after frame %0d",
                         epoch_window[e], epoch_spectra[e], available - next, next));
        end else begin
          chosen.delete();
          for (int f = next; f < next + length; f++) begin
            chosen.push_back(f);
          end
          void'(compare_packet(e, chosen, 1));
        end
      end
      return 0;
    endfunction

    function void packet_done();
      int w;
      int count;
      w = packet_window;
      packets_received[w]++;
      count = window_epochs[w].size();
      if (count == 0) begin
        fail($sformatf("window %0d sent a spectrum without being enabled", w));
        return;
      end
      for (int i = 0; i < count; i++) begin
        if (i > 0 && epoch_end[window_epochs[w][i - 1]] < 0) begin
          break;
        end
        if (match_epoch(window_epochs[w][i], 0)) begin
          for (int k = 0; k < i; k++) begin
            void'(window_epochs[w].pop_front());
          end
          return;
        end
      end
      void'(match_epoch(window_epochs[w][0], 1));
    endfunction

    // STREAM MONITOR
    function bit ready_level();
      if (stall_window >= 0 && packet_words.size() >= stall_words && packet_window == stall_window
          && packets_received[stall_window] >= stall_packets) begin
        stall_hold = 1;
        stall_window = -1;
        stall_began = cycle;
      end
      ready_state = xorshift(ready_state);
      return !stall_hold && (ready_low_percent == 0 || int'(ready_state % 100) >= ready_low_percent);
    endfunction

    function void stream_monitor();
      if (!rst_n) begin
        core_reset_ticks++;
      end else begin
        core_reset_ticks = 0;
      end
      if (!armed) begin
        stream_previous_valid = 0;
        return;
      end
      if (!rst_n) begin
        if (core_reset_ticks >= 2 && m_axis_tvalid !== 1'b0) begin
          fail("m_axis_tvalid high during core reset");
        end
        if (packet_words.size() > 0) begin
          $display("window %0d packet cut by core reset after %0d words", packet_window, packet_words.size());
          packet_words.delete();
        end
        stream_previous_valid = 0;
        return;
      end
      if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tdest})) begin
        fail("unknown value on the AXI4-Stream outputs");
      end
      if (stream_previous_valid && !stream_previous_ready) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid fell before the transfer");
        end else if (m_axis_tdata != stream_previous_data || m_axis_tlast != stream_previous_last
                     || m_axis_tdest != stream_previous_dest) begin
          fail("AXI4-Stream word changed before the transfer");
        end
      end
      if (m_axis_tvalid) begin
        stream_activity = cycle;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if ($isunknown(m_axis_tdata)) begin
          fail("unknown m_axis_tdata in a transfer");
        end
        if (m_axis_tdest >= WINDOWS) begin
          fail($sformatf("tdest %0d is not a window", m_axis_tdest));
        end
        if (packet_words.size() > 0 && m_axis_tdest != packet_window) begin
          fail($sformatf("window %0d interleaved into the packet of window %0d", m_axis_tdest, packet_window));
        end
        if (packet_words.size() == 0) begin
          packet_window = m_axis_tdest;
        end
        packet_words.push_back(m_axis_tdata);
        if (packet_words.size() > 256) begin
          fail("packet longer than 256 words");
          packet_words.delete();
        end else if (m_axis_tlast) begin
          packet_done();
          packet_words.delete();
        end
      end
      stream_previous_valid = m_axis_tvalid;
      stream_previous_ready = m_axis_tready;
      stream_previous_data = m_axis_tdata;
      stream_previous_last = m_axis_tlast;
      stream_previous_dest = m_axis_tdest;
    endfunction

    // AXI4-LITE MONITOR
    function void lite_monitor();
      if (!armed) begin
        return;
      end
      if (!rst_n || !cfg_rst_n) begin
        reset_cfg_ticks++;
        if (reset_cfg_ticks >= 2 && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0
                                     || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)) begin
          fail("AXI4-Lite ready or valid high during reset");
        end
        lite_previous_bvalid = 0;
        lite_previous_rvalid = 0;
        return;
      end
      reset_cfg_ticks = 0;
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
        fail("unknown value on the AXI4-Lite handshake outputs");
      end
      if (s_axil_bvalid && s_axil_bresp != 2'b00) begin
        fail("write response not OKAY");
      end
      if (s_axil_rvalid && s_axil_rresp != 2'b00) begin
        fail("read response not OKAY");
      end
      if (s_axil_bvalid && !write_in_flight) begin
        fail("bvalid without an outstanding write");
      end
      if (s_axil_rvalid && !read_in_flight) begin
        fail("rvalid without an outstanding read");
      end
      // The ready levels are still those of the last edge, because the master changes them after this check.
      if (lite_previous_bvalid && !s_axil_bready && !s_axil_bvalid) begin
        fail("bvalid fell before bready");
      end
      if (lite_previous_rvalid && !s_axil_rready && (!s_axil_rvalid || s_axil_rdata != lite_previous_rdata)) begin
        fail("read data changed before rready");
      end
      lite_previous_bvalid = s_axil_bvalid;
      lite_previous_rvalid = s_axil_rvalid;
      lite_previous_rdata = s_axil_rdata;
    endfunction

    // Checked at the tick before each cfg_clk edge, where the outputs are those that the edge samples.
    // Only the first failure of an access is reported, so that a run shows several accesses.
    function void bus_monitor();
      if (!bus_watch || cfg_clk || bus_failed) begin
        return;
      end
      bus_failed = 1;
      if ((!rst_n || !cfg_rst_n) && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
        fail($sformatf("bus resets, %s: ready or valid high at a cfg_clk edge in reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                       bus_label, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end else if (s_axil_bvalid !== 1'b0 && !(bus_address_taken && bus_data_taken && !bus_response_taken)) begin
        fail($sformatf("bus resets, %s: bvalid without a write whose address and data were taken", bus_label));
      end else if (s_axil_rvalid !== 1'b0 && !(bus_read_taken && !bus_data_returned)) begin
        fail($sformatf("bus resets, %s: rvalid without a read whose address was taken", bus_label));
      end else begin
        bus_failed = 0;
      end
    endfunction

    // WAITING
    task wait_cycles(int count);
      repeat (count) @(tick);
    endtask

    task wait_cfg_tick();
      @(tick);
      while (!cfg_clk) begin
        @(tick);
      end
    endtask

    task wait_until(longint target);
      while (cycle < target) begin
        @(tick);
      end
    endtask

    task wait_packets(int w, int count, int limit);
      wait_more_packets(w, count - (packets_received[w] - phase_packets[w]), limit);
    endtask

    task wait_more_packets(int w, int count, int limit);
      int goal;
      longint deadline;
      goal = packets_received[w] + count;
      deadline = cycle + limit;
      while (packets_received[w] < goal) begin
        @(tick);
        if (cycle > deadline) begin
          fatal($sformatf("window %0d sent %0d of %0d spectra within %0d cycles", w, count - (goal - packets_received[w]), count, limit));
        end
      end
    endtask

    // AXI4-LITE MASTER
    task axil_write(input int address, input int data, input int strobe, output longint done_cycle,
                    input int address_delay = 0, input int data_delay = 0);
      bit address_taken;
      bit data_taken;
      bit address_next;
      bit data_next;
      int waited;
      address_taken = 0;
      data_taken = 0;
      waited = 0;
      done_cycle = 0;
      wait_cfg_tick();
      write_in_flight = 1;
      request_awaddr = address[11:0];
      request_wdata = data;
      request_wstrb = strobe[3:0];
      request_awvalid = (address_delay == 0);
      request_wvalid = (data_delay == 0);
      -> drive;
      forever begin
        address_next = request_awvalid && s_axil_awready;
        data_next = request_wvalid && s_axil_wready;
        wait_cfg_tick();
        waited++;
        if (address_next) begin
          request_awvalid = 0;
          address_taken = 1;
        end
        if (data_next) begin
          request_wvalid = 0;
          data_taken = 1;
        end
        if (!address_taken && !request_awvalid && waited >= address_delay) begin
          if (!data_taken) begin
            fail("write data waited for the write address");
          end
          request_awvalid = 1;
        end
        if (!data_taken && !request_wvalid && waited >= data_delay) begin
          if (!address_taken) begin
            fail("write address waited for the write data");
          end
          request_wvalid = 1;
        end
        -> drive;
        if (s_axil_bvalid) begin
          if (!(address_taken && data_taken)) begin
            fail("bvalid before the write address and data were taken");
          end
          done_cycle = cycle;
          shadow_write(address, data, strobe);
          if (bready_hold > 0) begin
            request_bready = 0;
            -> drive;
            repeat (bready_hold) wait_cfg_tick();
            request_bready = 1;
            -> drive;
            bready_hold = 0;
          end
          write_in_flight = 0;
          break;
        end
        if (waited > 64 + address_delay + data_delay) begin
          fatal($sformatf("write to %03h not answered", address));
        end
      end
    endtask

    task axil_read(input int address, output int value);
      bit address_taken;
      bit address_next;
      int waited;
      address_taken = 0;
      waited = 0;
      value = 0;
      wait_cfg_tick();
      read_in_flight = 1;
      request_araddr = address[11:0];
      request_arvalid = 1;
      -> drive;
      forever begin
        address_next = request_arvalid && s_axil_arready;
        if (address_next) begin
          read_accept_cycle = cycle;
        end
        wait_cfg_tick();
        waited++;
        if (address_next) begin
          request_arvalid = 0;
          -> drive;
          address_taken = 1;
        end
        if (s_axil_rvalid) begin
          if (!address_taken) begin
            fail("rvalid before the read address was taken");
          end
          value = s_axil_rdata;
          if (rready_hold > 0) begin
            request_rready = 0;
            -> drive;
            repeat (rready_hold) wait_cfg_tick();
            request_rready = 1;
            -> drive;
            rready_hold = 0;
          end
          read_in_flight = 0;
          break;
        end
        if (waited > 64) begin
          fatal($sformatf("read of %03h not answered", address));
        end
      end
    endtask

    // The second write is presented as soon as the first is taken, before its response.
    // A delay holds back only the first address or data beat, so the other channel runs ahead
    // and keeps its valid high into the second write.
    task axil_write_pair(int first_address, int first_data, int second_address, int second_data,
                         int address_delay = 0, int data_delay = 0);
      int addresses;
      int data_words;
      int responses;
      int waited;
      bit address_next;
      bit data_next;
      addresses = 0;
      data_words = 0;
      responses = 0;
      waited = 0;
      wait_cfg_tick();
      write_in_flight = 1;
      request_awaddr = first_address[11:0];
      request_wdata = first_data;
      request_wstrb = 'hF;
      request_awvalid = (address_delay == 0);
      request_wvalid = (data_delay == 0);
      -> drive;
      while (responses < 2) begin
        address_next = request_awvalid && s_axil_awready;
        data_next = request_wvalid && s_axil_wready;
        wait_cfg_tick();
        waited++;
        if (address_next) begin
          addresses++;
          request_awaddr = second_address[11:0];
          request_awvalid = (addresses < 2);
        end
        if (data_next) begin
          data_words++;
          request_wdata = second_data;
          request_wvalid = (data_words < 2);
        end
        if (addresses == 0 && !request_awvalid && waited >= address_delay) begin
          request_awvalid = 1;
        end
        if (data_words == 0 && !request_wvalid && waited >= data_delay) begin
          request_wvalid = 1;
        end
        -> drive;
        if (s_axil_bvalid) begin
          responses++;
          if (responses > addresses || responses > data_words) begin
            fail("write response before its address and data were taken");
          end
          if (responses == 1) begin
            shadow_write(first_address, first_data, 'hF);
          end else begin
            shadow_write(second_address, second_data, 'hF);
          end
        end
        if (waited > 128 + address_delay + data_delay) begin
          fatal($sformatf("back-to-back writes to %03h and %03h not answered", first_address, second_address));
        end
      end
      write_in_flight = 0;
    endtask

    // The second read is presented as soon as the first is taken, before its data.
    task axil_read_pair(int first_address, int second_address, output int first_value, output int second_value);
      int addresses;
      int responses;
      int waited;
      bit address_next;
      addresses = 0;
      responses = 0;
      waited = 0;
      first_value = 0;
      second_value = 0;
      wait_cfg_tick();
      read_in_flight = 1;
      request_araddr = first_address[11:0];
      request_arvalid = 1;
      -> drive;
      while (responses < 2) begin
        address_next = request_arvalid && s_axil_arready;
        wait_cfg_tick();
        waited++;
        if (address_next) begin
          addresses++;
          request_araddr = second_address[11:0];
          request_arvalid = (addresses < 2);
          -> drive;
        end
        if (s_axil_rvalid) begin
          responses++;
          if (responses > addresses) begin
            fail("read data before its address was taken");
          end
          if (responses == 1) begin
            first_value = s_axil_rdata;
          end else begin
            second_value = s_axil_rdata;
          end
        end
        if (waited > 128) begin
          fatal("back-to-back reads not answered");
        end
      end
      read_in_flight = 0;
    endtask

    task write_register(int address, int data);
      longint done_cycle;
      axil_write(address, data, 'hF, done_cycle);
    endtask

    task read_register(int address, output int value);
      axil_read(address, value);
    endtask

    task expect_register(int address, int expected, string what);
      int value;
      axil_read(address, value);
      if (value != expected) begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
      end
    endtask

    // WINDOW CONTROL
    task configure_window(int w, int ftw, int config_value, int offset, int integ);
      write_register(window_address(w, FREQ), ftw);
      write_register(window_address(w, CONFIG), config_value);
      write_register(window_address(w, OFFSET), offset);
      write_register(window_address(w, INTEG), integ);
    endtask

    task enable_window(int w);
      longint done_cycle;
      axil_write(window_address(w, CTRL), 1, 'hF, done_cycle);
      void'(epoch_open(w, shadow_freq[w], shadow_config[w], shadow_offset[w], shadow_integ[w], done_cycle));
    endtask

    task disable_window(int w);
      longint done_cycle;
      axil_write(window_address(w, CTRL), 0, 'hF, done_cycle);
      model_stop(w, done_cycle);
    endtask

    // Tuning words come from a generator of their own, so that a call that also
    // draws from choose() gets the same values whatever order the simulator
    // evaluates its arguments in.
    function int tune(int low, int high);
      tuning_state = xorshift(tuning_state);
      return low + int'(tuning_state % (high - low + 1));
    endfunction

    function int random_ftw();
      if (tune(0, 1) == 1) begin
        return (tone_step_a + tune(-'h8000, 'h8000)) & 'hFFFFFF;
      end
      return tune(0, 'hFFFFFF);
    endfunction

    // RESETS
    task reset_all();
      request_rst_n = 0;
      request_cfg_rst_n = 0;
      -> drive;
      wait_cycles(4);
      armed = 1;
      wait_cycles(6);
      request_rst_n = 1;
      request_cfg_rst_n = 1;
      -> drive;
      wait_cycles(8);
    endtask

    function void core_reset_begin();
      for (int w = 0; w < WINDOWS; w++) begin
        model_stop(w, cycle);
        window_epochs[w].delete();
      end
      phase_epochs.delete();
    endfunction

    function void configuration_reset_begin();
      shadow_clear();
      for (int w = 0; w < WINDOWS; w++) begin
        model_stop(w, cycle + 3);
      end
    endfunction

    // PHASE ACCOUNTING
    task phase_begin(bit read_bases);
      phase_epochs.delete();
      for (int w = 0; w < WINDOWS; w++) begin
        phase_packets[w] = packets_received[w];
        if (read_bases) begin
          axil_read(window_address(w, FRAMES), base_frames[w]);
          axil_read(window_address(w, DROPS), base_drops[w]);
          axil_read(window_address(w, SPECTRA), base_spectra[w]);
        end else begin
          base_frames[w] = 0;
          base_drops[w] = 0;
          base_spectra[w] = 0;
        end
      end
    endtask

    task drain();
      longint deadline;
      stall_hold = 0;
      stall_window = -1;
      deadline = cycle + 200000;
      while (cycle - stream_activity < 3000 || packet_words.size() > 0) begin
        @(tick);
        if (cycle > deadline) begin
          fatal("stream never went quiet");
        end
      end
    endtask

    // Stops every window, lets closed spectra leave and holds the status counters to the matched frames.
    task phase_end(string label);
      int frames;
      int drops;
      int spectra;
      int expected_spectra;
      int matched;
      int missing;
      int tail;
      int partial;
      int total;
      int early;
      int frames_after;
      int e;
      bit strict;
      for (int w = 0; w < WINDOWS; w++) begin
        if (shadow_ctrl[w] & 1) begin
          disable_window(w);
        end
      end
      drain();
      for (int w = 0; w < WINDOWS; w++) begin
        expected_spectra = 0;
        matched = 0;
        missing = 0;
        tail = 0;
        partial = 0;
        total = 0;
        early = 0;
        strict = 1;
        foreach (phase_epochs[i]) begin
          e = phase_epochs[i];
          if (epoch_window[e] != w) begin
            continue;
          end
          expected_spectra += epoch_spectra[e];
          matched += epoch_matched[e];
          missing += epoch_missing[e];
          frames_after = epoch_frames[e].size() - epoch_next[e];
          tail += frames_after;
          partial += (frames_after < epoch_integ[e] - 1) ? frames_after : epoch_integ[e] - 1;
          total += epoch_frames[e].size();
          for (int f = 0; f < epoch_frames[e].size(); f++) begin
            if (frame_done[epoch_frames[e][f]] + longint'(257 - epoch_points[e]) * epoch_decimation[e] + 10000 < epoch_end[e]) begin
              early++;
            end
          end
          if (epoch_drops_allowed[e]) begin
            strict = 0;
          end
        end
        axil_read(window_address(w, FRAMES), frames);
        axil_read(window_address(w, DROPS), drops);
        axil_read(window_address(w, SPECTRA), spectra);
        frames -= base_frames[w];
        drops -= base_drops[w];
        spectra -= base_spectra[w];
        $display("%s: window %0d spectra %0d frames %0d drops %0d, model frames %0d, matched %0d, missing %0d",
                 label, w, spectra, frames, drops, total, matched, missing);
        if (spectra != expected_spectra) begin
          fail($sformatf("%s: window %0d SPECTRA counts %0d, %0d spectra arrived", label, w, spectra, expected_spectra));
        end
        if (frames < matched || frames > matched + partial) begin
          fail($sformatf("%s: window %0d FRAMES counts %0d, expected %0d to %0d", label, w, frames, matched, matched + partial));
        end
        if (drops < missing || drops > missing + tail) begin
          fail($sformatf("%s: window %0d DROPS counts %0d, missing frames %0d, unresolved %0d", label, w, drops, missing, tail));
        end
        if (frames + drops < early || frames + drops > total) begin
          fail($sformatf("%s: window %0d accounts for %0d frames, model completed %0d (%0d long before the end)",
                         label, w, frames + drops, total, early));
        end
        if (strict && drops != 0) begin
          fail($sformatf("%s: window %0d dropped %0d frames", label, w, drops));
        end
      end
      phase_epochs.delete();
    endtask

    task poll_frames(int w, int goal, int limit, output longint seen_cycle);
      int value;
      longint deadline;
      deadline = cycle + limit;
      value = 0;
      while (1) begin
        axil_read(window_address(w, FRAMES), value);
        if (value - base_frames[w] >= goal) begin
          break;
        end
        if (cycle > deadline) begin
          fatal($sformatf("window %0d completed %0d of %0d frames within %0d cycles", w, value - base_frames[w], goal, limit));
        end
      end
      seen_cycle = cycle;
    endtask

    task poll_resolved(int w, int goal, int limit);
      int frames;
      int drops;
      longint deadline;
      deadline = cycle + limit;
      while (1) begin
        axil_read(window_address(w, FRAMES), frames);
        axil_read(window_address(w, DROPS), drops);
        if (frames - base_frames[w] + drops - base_drops[w] >= goal) begin
          break;
        end
        if (cycle > deadline) begin
          fatal($sformatf("window %0d completed or dropped %0d of %0d frames within %0d cycles",
                          w, frames - base_frames[w] + drops - base_drops[w], goal, limit));
        end
      end
    endtask

    function int transform_cycles(int value);
      return value & 'hFFFF;
    endfunction

    // TEST: MODEL
    task check_words(string name, int unsigned got [$], int first, int count);
      int differ;
      differ = 0;
      for (int i = 0; i < count; i++) begin
        if (first + i >= file_values.size() || i >= got.size()) begin
          fail($sformatf("%s: %0d values expected, %0d in the file, %0d computed", name, count, file_values.size() - first, got.size()));
          return;
        end
        if (longint'(got[i]) != file_values[first + i]) begin
          if (differ == 0) begin
            fail($sformatf("%s: value %0d is %08h, the reference model gives %08h", name, i, got[i], file_values[first + i]));
          end
          differ++;
        end
      end
      if (differ > 0) begin
        $display("%s: %0d of %0d values differ", name, differ, count);
      end
    endtask

    function int load_hex(string name);
      int handle;
      string line;
      longint value;
      file_values.delete();
      handle = $fopen(name, "r");
      if (handle == 0) begin
        fatal($sformatf("cannot open %s", name));
        return 0;
      end
      while ($fgets(line, handle)) begin
        if (line.len() < 1 || line.substr(0, 0) == "/" || line.substr(0, 0) == "\n") begin
          continue;
        end
        if ($sscanf(line, "%h", value) == 1) begin
          file_values.push_back(value);
        end
      end
      $fclose(handle);
      return file_values.size();
    endfunction

    task test_model();
      int samples [8192];
      int case_ftw [4];
      int case_decimation [4];
      int unsigned computed [$];
      int unsigned first_case [$];
      int real_part [256];
      int imag_part [256];
      int points;
      int e;
      logic [7:0] byte_value;
      logic [31:0] word;

      // STIMULUS
      if (load_hex("tests/cases/adc_stimulus.hex") != 8192) begin
        fatal("adc_stimulus.hex does not hold 8192 samples");
      end
      for (int n = 0; n < 8192; n++) begin
        byte_value = file_values[n][7:0];
        samples[n] = int'($signed(byte_value));
      end

      // DDC CASES
      case_ftw = '{'h123456, 'hF0F0F1, 'h000001, 'h7FFFFF};
      case_decimation = '{DECIMATE_16, DECIMATE_32, DECIMATE_64, DECIMATE_128};
      for (int k = 0; k < 4; k++) begin
        e = epoch_open(0, case_ftw[k], config_word(case_decimation[k], POINTS_256, REBIN_1, 0, 0, 0), 0, 1, 0);
        ddc_words.delete();
        capture_ddc = 1;
        for (int n = 0; n < 8192; n++) begin
          model_sample(0, samples[n], n);
        end
        capture_ddc = 0;
        model_stop(0, 8192);
        if (k == 0) begin
          first_case = ddc_words;
        end
        void'(load_hex($sformatf("tests/cases/ddc_case%0d.hex", k)));
        if (ddc_words.size() != 8192 / (16 << case_decimation[k]) || file_values.size() != ddc_words.size()) begin
          fail($sformatf("ddc case %0d: %0d words computed, %0d in the file", k, ddc_words.size(), file_values.size()));
        end
        check_words($sformatf("ddc case %0d", k), ddc_words, 0, ddc_words.size());
      end

      // FFT CASES
      for (int size = 0; size < 3; size++) begin
        points = 64 << size;
        void'(load_hex($sformatf("tests/cases/fft_n%0d.hex", points)));
        for (int i = 0; i < points; i++) begin
          word = file_values[i][31:0];
          real_part[i] = int'($signed(word[31:16]));
          imag_part[i] = int'($signed(word[15:0]));
          if (word != first_case[5 + i]) begin
            fail($sformatf("fft_n%0d input %0d differs from DDC case 0 output %0d", points, i, 5 + i));
          end
        end
        transform(points, real_part, imag_part);
        computed.delete();
        for (int k = 0; k < points; k++) begin
          computed.push_back({real_part[k][15:0], imag_part[k][15:0]});
        end
        check_words($sformatf("fft of %0d points", points), computed, points, points);
      end

      // POWER
      void'(load_hex("tests/cases/power_case.hex"));
      computed.delete();
      for (int b = 0; b < 256; b++) begin
        computed.push_back(int'(bin_power(real_part[readout_bin(b, 256)], imag_part[readout_bin(b, 256)], 3)));
      end
      check_words("power", computed, 0, 256);

      // SPECTRA
      drops_allowed[0] = 0;
      e = epoch_open(0, 'h123456, config_word(DECIMATE_16, POINTS_64, REBIN_8, 2, 0, 1), 3, 2, 0);
      for (int n = 0; n < 8192; n++) begin
        model_sample(0, samples[n], n);
      end
      model_stop(0, longint'(1) <<< 40);
      void'(load_hex("tests/cases/spectra_case.hex"));
      if (file_values.size() != 24 || epoch_frames[e].size() != 7) begin
        fail($sformatf("spectra case: %0d sums in the file, %0d frames computed", file_values.size(), epoch_frames[e].size()));
      end
      for (int k = 0; k < file_values.size() / 8; k++) begin
        packet_words.delete();
        for (int c = 0; c < 8; c++) begin
          packet_words.push_back(file_values[8 * k + c][31:0]);
        end
        if (!match_epoch(e, 1)) begin
          fail($sformatf("spectra case: integration %0d does not match", k));
        end
      end
      if (epoch_next[e] != 6 || epoch_missing[e] != 0) begin
        fail("spectra case: integrations did not take frames 0 to 5 in order");
      end
      packet_words.delete();
      window_epochs[0].delete();
      phase_epochs.delete();
      $display("model: DDC, FFT, power and spectra match the reference vectors");

      // IDENTIFICATION
      reset_all();
      expect_register(ADDRESS_ID, EXPECTED_ID, "ID");
      expect_register(ADDRESS_PARAMS, EXPECTED_PARAMS, "PARAMS");
      for (int w = 0; w < WINDOWS; w++) begin
        for (int r = CTRL; r <= SPECTRA; r += 4) begin
          expect_register(window_address(w, r), 0, "reset value");
        end
      end
    endtask

    // TEST: WORKLOAD AND DEADLINES
    task measure_transform();
      int engine0;
      int engine1;
      int e;
      longint seen_cycle;
      longint last_sample;
      longint outside;

      phase_begin(1);
      drops_allowed[0] = 0;
      configure_window(0, random_ftw(), config_word(DECIMATE_16, POINTS_256, REBIN_1, 2, 0, 0), 0, 1);
      enable_window(0);
      e = model_epoch[0];
      while (epoch_frames[e].size() < 1) begin
        wait_cycles(1);
      end
      last_sample = frame_done[epoch_frames[e][0]];
      poll_frames(0, 1, 8000, seen_cycle);
      read_register(ADDRESS_ENGINE0_CYCLES, engine0);
      read_register(ADDRESS_ENGINE1_CYCLES, engine1);
      outside = seen_cycle - last_sample;
      $display("transform: ENGINE0_CYCLES %0d, ENGINE1_CYCLES %0d, last sample to FRAMES seen %0d cycles",
               transform_cycles(engine0), transform_cycles(engine1), outside);
      if (transform_cycles(engine0) == 0 || transform_cycles(engine0) > outside || outside > transform_cycles(engine0) + 100) begin
        fail($sformatf("ENGINE0_CYCLES %0d disagrees with %0d cycles seen from outside", transform_cycles(engine0), outside));
      end
      $display("FIGURE transform_cycles %0d", transform_cycles(engine0));
      wait_packets(0, 1, 2000);
      phase_end("single window");
    endtask

    task sustained_mix(int interval, bit print_figure);
      int decimation [WINDOWS];
      int rebin [WINDOWS];
      int bank [WINDOWS];
      int slot [WINDOWS];
      int order [WINDOWS];
      int frames_start [WINDOWS];
      int frames_end [WINDOWS];
      longint read_start [WINDOWS];
      longint read_end [WINDOWS];
      longint begin_cycle;
      int swap;
      int other;
      int total;

      decimation = '{DECIMATE_16, DECIMATE_32, DECIMATE_128};
      rebin = '{REBIN_2, REBIN_1, REBIN_4};
      bank = '{0, 0, 1};
      slot = '{0, 1, 0};
      order = '{0, 1, 2};
      for (int i = WINDOWS - 1; i > 0; i--) begin
        other = choose(0, i);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end

      phase_begin(1);
      for (int w = 0; w < WINDOWS; w++) begin
        drops_allowed[w] = 0;
        configure_window(w, random_ftw(), config_word(decimation[w], POINTS_128, rebin[w], choose(0, 3), bank[w], slot[w]),
                         choose(0, 31), 1);
      end
      for (int i = 0; i < WINDOWS; i++) begin
        wait_cycles(choose(0, 2047));
        enable_window(order[i]);
        $display("mix: window %0d enabled at cycle %0d", order[i], cycle);
      end

      // WARM-UP
      for (int w = 0; w < WINDOWS; w++) begin
        wait_packets(w, 1, 40000);
      end

      // MEASUREMENT
      begin_cycle = cycle;
      for (int w = 0; w < WINDOWS; w++) begin
        read_register(window_address(w, FRAMES), frames_start[w]);
        read_start[w] = read_accept_cycle;
      end
      wait_until(begin_cycle + interval);
      for (int w = 0; w < WINDOWS; w++) begin
        read_register(window_address(w, FRAMES), frames_end[w]);
        read_end[w] = read_accept_cycle;
      end
      total = 0;
      for (int w = 0; w < WINDOWS; w++) begin
        if (read_end[w] - read_start[w] != interval) begin
          fail($sformatf("FRAMES of window %0d read %0d cycles apart, not %0d", w, read_end[w] - read_start[w], interval));
        end
        total += frames_end[w] - frames_start[w];
        $display("mix: window %0d completed %0d frames in %0d cycles", w, frames_end[w] - frames_start[w], interval);
      end
      if (total == 0) begin
        fatal("no frames completed in the measurement interval");
      end
      if (print_figure) begin
        $display("FIGURE cycles_per_sample %0.2f", real'(interval) / (128.0 * real'(total)));
      end else begin
        $display("mix: %0.2f cycles per sample", real'(interval) / (128.0 * real'(total)));
      end
      phase_end("mix");
    endtask

    task test_workload();
      measure_transform();
      sustained_mix(98304, 1);
    endtask

    // Window 0 at decimation 16 and window 1 at decimation 128, both at 256 points and on
    // banks of their own, enabled at drawn phases.
    task test_pair256();
      int decimation [2];
      int order [2];
      int frames_start [2];
      int frames_end [2];
      int drops_start [2];
      int drops_end [2];
      longint begin_cycle;
      int total;

      decimation = '{DECIMATE_16, DECIMATE_128};
      order = '{0, 1};
      if (choose(0, 1) == 1) begin
        order = '{1, 0};
      end
      phase_begin(1);
      for (int w = 0; w < WINDOWS; w++) begin
        drops_allowed[w] = 1;
      end
      for (int w = 0; w < 2; w++) begin
        configure_window(w, random_ftw(), config_word(decimation[w], POINTS_256, REBIN_1, choose(0, 3), w, 0),
                         choose(0, 31), 1);
      end
      for (int i = 0; i < 2; i++) begin
        wait_cycles(choose(0, 2047));
        enable_window(order[i]);
        $display("pair: window %0d enabled at cycle %0d", order[i], cycle);
      end

      // WARM-UP
      for (int w = 0; w < 2; w++) begin
        poll_resolved(w, 1, 80000);
      end

      // MEASUREMENT
      begin_cycle = cycle;
      for (int w = 0; w < 2; w++) begin
        read_register(window_address(w, FRAMES), frames_start[w]);
        read_register(window_address(w, DROPS), drops_start[w]);
      end
      wait_until(begin_cycle + 98304);
      for (int w = 0; w < 2; w++) begin
        read_register(window_address(w, FRAMES), frames_end[w]);
        read_register(window_address(w, DROPS), drops_end[w]);
      end
      total = 0;
      for (int w = 0; w < 2; w++) begin
        total += frames_end[w] - frames_start[w];
        $display("pair: window %0d completed %0d frames and lost %0d in 98304 cycles",
                 w, frames_end[w] - frames_start[w], drops_end[w] - drops_start[w]);
      end
      if (total == 0) begin
        fatal("no frames completed in the measurement interval");
      end
      $display("FIGURE cycles_per_sample_256 %0.2f", 98304.0 / (256.0 * real'(total)));
      phase_end("pair 16/128");
    endtask

    // The other two windows take both engines with 64-point frames that complete together. The
    // target's 256-point frames complete 500 cycles later and may wait only 8 cycles, so each one
    // is dropped until the other windows stop.
    task forced_drops(int target);
      int blocker [2];
      int e;
      int expected;
      int drops_before;
      int drops_after;
      longint blockers_start;

      blocker = '{(target + 1) % WINDOWS, (target + 2) % WINDOWS};
      phase_begin(1);
      drops_allowed = '{0, 0, 0};
      drops_allowed[target] = 1;
      configure_window(blocker[0], random_ftw(), config_word(DECIMATE_32, POINTS_64, REBIN_1, 0, 0, 0), 0, 1);
      configure_window(blocker[1], random_ftw(), config_word(DECIMATE_32, POINTS_64, REBIN_1, 0, 0, 1), 0, 1);
      configure_window(target, random_ftw(), config_word(DECIMATE_16, POINTS_256, REBIN_1, 1, 1, 0), 0, 1);
      read_register(window_address(target, DROPS), drops_before);
      enable_window(blocker[0]);
      blockers_start = epoch_start[model_epoch[blocker[0]]];
      enable_window(blocker[1]);
      wait_until(blockers_start + 490);
      enable_window(target);
      e = model_epoch[target];

      // STARVE THE TARGET
      while (epoch_frames[e].size() < 2) begin
        wait_cycles(1);
      end
      wait_cycles(200);
      disable_window(blocker[0]);
      disable_window(blocker[1]);
      expected = epoch_frames[e].size();

      // RECOVERY
      wait_more_packets(target, 2, 20000);
      read_register(window_address(target, DROPS), drops_after);
      $display("forced drops: window %0d dropped %0d frames, %0d missing from its spectra, %0d completed beside the other windows",
               target, drops_after - drops_before, epoch_missing[e], expected);
      if (epoch_missing[e] != expected || drops_after - drops_before != expected) begin
        fail($sformatf("window %0d: DROPS counts %0d and the spectra miss %0d frames, but %0d frames found both engines busy",
                       target, drops_after - drops_before, epoch_missing[e], expected));
      end
      phase_end($sformatf("forced drops of window %0d", target));
    endtask

    task test_deadline();
      repeat (3) sustained_mix(32768, 0);
      for (int w = 0; w < WINDOWS; w++) begin
        forced_drops(w);
      end
    endtask

    // TEST: REBIN 8 ON ONE BANK
    // A dump of the first window's spectrum takes every other bank cycle from the second readout,
    // which has at most skew updates left by then.
    task check_overlap(int alone, longint skew, bit dump);
      int engine0;
      int engine1;
      longint expected;
      read_register(ADDRESS_ENGINE0_CYCLES, engine0);
      read_register(ADDRESS_ENGINE1_CYCLES, engine1);
      expected = alone + 256 - skew;
      $display("rebin 8: ENGINE0_CYCLES %0d, ENGINE1_CYCLES %0d, alone %0d, skew %0d, one update per cycle gives %0d, dump %0d",
               transform_cycles(engine0), transform_cycles(engine1), alone, skew, expected, dump);
      if (transform_cycles(engine0) < expected - 2 || transform_cycles(engine0) > expected + 2
          || transform_cycles(engine1) < expected - 2 || transform_cycles(engine1) > expected + (dump ? skew : 0) + 2) begin
        fail($sformatf("overlapped readouts took %0d and %0d cycles, one bank operation per cycle gives %0d",
                       transform_cycles(engine0), transform_cycles(engine1), expected));
      end
    endtask

    task test_rebin8();
      int alone;
      longint start_first;
      longint start_second;
      longint skew;
      longint seen_cycle;

      phase_begin(1);
      drops_allowed = '{0, 0, 0};
      configure_window(1, random_ftw(), config_word(DECIMATE_32, POINTS_256, REBIN_8, 0, 1, 0), 0, 2);
      configure_window(2, random_ftw(), config_word(DECIMATE_32, POINTS_256, REBIN_8, 1, 1, 2), 0, 2);
      enable_window(1);
      start_first = epoch_start[model_epoch[1]];
      poll_frames(1, 1, 16000, seen_cycle);
      read_register(ADDRESS_ENGINE0_CYCLES, alone);
      alone = transform_cycles(alone);

      // Enable the second window so that its frames complete a few cycles after those of the first.
      wait_until(start_first + 2 * 8192 + 14);
      enable_window(2);
      start_second = epoch_start[model_epoch[2]];
      skew = start_second - (start_first + 2 * 8192);
      if (skew < 1 || skew > 64) begin
        fatal($sformatf("second window starts %0d cycles off the first window's frame", skew));
      end
      poll_frames(2, 1, 16000, seen_cycle);
      check_overlap(alone, skew, 0);
      poll_frames(2, 2, 16000, seen_cycle);
      check_overlap(alone, skew, 1);
      wait_packets(2, 1, 4000);
      phase_end("rebin 8");
      bank_figures();
    endtask

    // The windows stop between frames, so every bin read out must have reached the bank.
    task bank_figures();
      int frames;
      int total;
      longint lost;
      real rate;

      if (probed_engines == 0 && probed_banks == 0) begin
        $display("rebin 8: no bank probes are bound in this build, so the bank traffic is not counted");
        return;
      end
      if (probed_engines != 2 || probed_banks != 2) begin
        fatal($sformatf("bank traffic probes found %0d engines and %0d banks", probed_engines, probed_banks));
      end
      total = 0;
      for (int w = 1; w <= 2; w++) begin
        read_register(window_address(w, FRAMES), frames);
        total += frames - base_frames[w];
      end
      lost = bins_sent - updates_written;

      // The rate is rounded down so that a shortfall never prints as 1.00.
      rate = both_waiting == 0 ? 0.0 : real'(both_waiting_taken) / real'(both_waiting);
      $display("rebin 8: %0d frames read out, %0d bins sent, %0d updates taken, %0d written", total, bins_sent, updates_taken,
               updates_written);
      $display("rebin 8: both engines waited at a bank in %0d cycles, %0d of them took an update, %0d went to dump reads",
               both_waiting + both_waiting_dumps, both_waiting_taken, both_waiting_dumps);
      $display("FIGURE rebin8_updates_per_cycle %0.2f", $floor(100.0 * rate) / 100.0);
      $display("FIGURE rebin8_updates_lost %0d", lost);
      if (both_waiting == 0) begin
        fail("the engines never waited at one bank together");
      end else if (both_waiting_taken < both_waiting) begin
        fail($sformatf("the bank took %0d updates in %0d cycles in which both engines waited", both_waiting_taken, both_waiting));
      end
      if (lost != 0) begin
        fail($sformatf("%0d bins sent, %0d updates written", bins_sent, updates_written));
      end
      if (bins_sent != 256 * total) begin
        fail($sformatf("%0d bins sent for %0d frames of 256 points", bins_sent, total));
      end
    endtask

    // TEST: DECIMATION 16 AT 256 POINTS
    // Frames of one window at decimation 16 alternate between the engines without meeting
    // at a bank, so both ENGINE_CYCLES registers measure the same uncontended frame.
    task read_engine_cycles(string label, output int engine0, output int engine1);
      read_register(ADDRESS_ENGINE0_CYCLES, engine0);
      read_register(ADDRESS_ENGINE1_CYCLES, engine1);
      engine0 = transform_cycles(engine0);
      engine1 = transform_cycles(engine1);
      $display("%s: ENGINE0_CYCLES %0d, ENGINE1_CYCLES %0d", label, engine0, engine1);
      if (engine0 == 0 || engine1 == 0 || engine0 > engine1 + 2 || engine1 > engine0 + 2) begin
        fail($sformatf("%s: the engines report %0d and %0d cycles for frames of one size", label, engine0, engine1));
      end
    endtask

    task test_decim16_256();
      int full0;
      int full1;
      int cut0;
      int cut1;
      int expected;

      phase_begin(1);
      drops_allowed[2] = 0;
      configure_window(2, random_ftw(), config_word(DECIMATE_16, POINTS_256, REBIN_1, 2, 1, 0), choose(0, 7), 1);
      enable_window(2);
      wait_packets(2, 7, 40000);
      read_engine_cycles("whole frames", full0, full1);
      phase_end("decimation 16, 256 points");

      // The bins above channel 255 make no bank update, so the last update comes 192 bins early.
      phase_begin(1);
      drops_allowed[1] = 0;
      configure_window(1, random_ftw(), config_word(DECIMATE_16, POINTS_256, REBIN_1, 0, 0, 3), choose(0, 7), 1);
      enable_window(1);
      wait_packets(1, 4, 40000);
      read_engine_cycles("cut frames", cut0, cut1);
      expected = full0 - 192;
      if (cut0 < expected - 2 || cut0 > expected + 2 || cut1 < expected - 2 || cut1 > expected + 2) begin
        fail($sformatf("frames cut at channel 255 take %0d and %0d cycles, expected %0d", cut0, cut1, expected));
      end
      phase_end("decimation 16, 256 points in slot 3");

      phase_begin(1);
      drops_allowed[0] = 0;
      configure_window(0, random_ftw(), config_word(DECIMATE_32, POINTS_256_ALIAS, REBIN_2, 1, 0, 2), choose(0, 7), 1);
      enable_window(0);
      wait_packets(0, 2, 30000);
      phase_end("decimation 32, 256 points");

      phase_begin(1);
      drops_allowed[1] = 0;
      configure_window(1, random_ftw(), config_word(DECIMATE_64, POINTS_256, REBIN_8, 0, 0, 1), choose(0, 7), 1);
      enable_window(1);
      wait_packets(1, 2, 40000);
      phase_end("decimation 64, 256 points");

      // Only decimation 128 takes the integrator and comb bits up to bit 40 into the output.
      phase_begin(1);
      drops_allowed[0] = 0;
      configure_window(0, random_ftw(), config_word(DECIMATE_128, POINTS_256, REBIN_4, 2, 1, 1), choose(0, 7), 1);
      enable_window(0);
      wait_packets(0, 2, 90000);
      phase_end("decimation 128, 256 points");
    endtask

    // TEST: 256-POINT MIXES
    // Offsets and enable gaps are set, not drawn. Which window loses frames
    // depends on them: with window 1 enabled 256 cycles after window 0, the
    // scheduling model has window 1 lose its frames, and keeps it so for gaps
    // up to about 550 cycles.
    task test_mix256();
      phase_begin(1);
      drops_allowed = '{1, 1, 1};
      configure_window(0, random_ftw(), config_word(DECIMATE_16, POINTS_256, REBIN_2, 1, 0, 0), 0, 1);
      configure_window(1, random_ftw(), config_word(DECIMATE_32, POINTS_256, REBIN_4, 1, 0, 2), 0, 1);
      configure_window(2, random_ftw(), config_word(DECIMATE_128, POINTS_256, REBIN_8, 0, 1, 0), 0, 1);
      for (int w = 0; w < 3; w++) begin
        enable_window(w);
        wait_cycles(256);
      end
      wait_cycles(40000);

      // Window 1 sends one more spectrum without competition, so that its lost frames show up as missing.
      disable_window(0);
      disable_window(2);
      wait_more_packets(1, 1, 20000);
      if (epoch_missing[model_epoch[1]] < 1) begin
        fail("the 256-point mix 16/32/128 lost no frame of window 1");
      end
      phase_end("mix 16/32/128");

      phase_begin(1);
      drops_allowed = '{0, 0, 0};
      configure_window(0, random_ftw(), config_word(DECIMATE_32, POINTS_256, REBIN_1, 2, 0, 0), 0, 1);
      configure_window(1, random_ftw(), config_word(DECIMATE_32, POINTS_256, REBIN_1, 2, 1, 0), 128, 1);
      enable_window(0);
      enable_window(1);
      wait_packets(0, 3, 30000);
      wait_packets(1, 3, 10000);
      phase_end("two windows at offsets 0 and 128");

      phase_begin(1);
      configure_window(0, random_ftw(), config_word(DECIMATE_64, POINTS_256, REBIN_4, 1, 0, 0), 0, 1);
      configure_window(1, random_ftw(), config_word(DECIMATE_64, POINTS_256, REBIN_4, 1, 0, 1), 85, 1);
      configure_window(2, random_ftw(), config_word(DECIMATE_64, POINTS_256, REBIN_4, 1, 1, 0), 170, 1);
      enable_window(0);
      enable_window(1);
      enable_window(2);
      wait_packets(0, 2, 40000);
      wait_packets(1, 2, 10000);
      wait_packets(2, 2, 10000);
      phase_end("three windows at offsets 0, 85 and 170");
    endtask

    // TEST: FIRST FRAME OF AN INTEGRATION
    task test_first_frame();
      int engine0;
      int slow_epoch;
      int busy_cycles;
      longint start_slow;
      longint seen_cycle;
      longint target;

      phase_begin(1);
      drops_allowed = '{0, 0, 0};
      configure_window(0, random_ftw(), config_word(DECIMATE_16, POINTS_64, REBIN_8, 0, 0, 0), choose(0, 15), 1);
      configure_window(1, random_ftw(), config_word(DECIMATE_16, POINTS_64, REBIN_8, 1, 1, 3), choose(0, 15), 2);
      enable_window(0);
      enable_window(1);
      wait_packets(0, 6, 12000);
      wait_packets(1, 3, 12000);
      phase_end("rebin 8, one and two frames");

      // A fast 256-point window keeps both engines busy when the slow window's third frame completes.
      phase_begin(1);
      drops_allowed = '{0, 1, 1};
      configure_window(1, random_ftw(), config_word(DECIMATE_32, POINTS_256, REBIN_8, 0, 1, 1), 0, 2);
      configure_window(2, random_ftw(), config_word(DECIMATE_16, POINTS_256, REBIN_2, 2, 0, 0), 0, 1);
      enable_window(1);
      slow_epoch = model_epoch[1];
      start_slow = epoch_start[slow_epoch];
      poll_frames(1, 1, 16000, seen_cycle);
      read_register(ADDRESS_ENGINE0_CYCLES, engine0);
      busy_cycles = transform_cycles(engine0);
      if (busy_cycles < 4096 + 64) begin
        fatal($sformatf("a 256-point frame takes %0d cycles, too few to keep both engines busy", busy_cycles));
      end
      target = start_slow + 16384 - (busy_cycles - 4096) / 2;
      wait_until(target - 8);
      enable_window(2);
      $display("first frame: fast window starts %0d cycles after the slow one (target %0d)",
               epoch_start[model_epoch[2]] - start_slow, target - start_slow);
      wait_until(start_slow + 3 * 8192 + 200);
      disable_window(2);
      wait_packets(1, 2, 30000);
      if (epoch_first_dropped[slow_epoch] < 1) begin
        fail("no integration lost its first frame, so the case was not exercised");
      end
      phase_end("first frame dropped");
    endtask

    // TEST: ONE COPY PER BUFFER
    task test_buffer_share();
      longint start_slow;
      longint frame_time;
      int e;
      int waited;

      phase_begin(1);
      drops_allowed = '{1, 1, 1};
      configure_window(1, random_ftw(), config_word(DECIMATE_32, POINTS_256, REBIN_4, 1, 0, 0), 0, 1);
      configure_window(2, random_ftw(), config_word(DECIMATE_32, POINTS_256, REBIN_4, 1, 0, 2), 0, 1);
      configure_window(0, random_ftw(), config_word(DECIMATE_16, POINTS_64, REBIN_1, 0, 1, 1), 0, 1);
      enable_window(1);
      enable_window(2);
      start_slow = epoch_start[model_epoch[1]];

      // The fast window's frames start to pile up just after both engines take the slow windows' frames.
      wait_until(start_slow + 8192 - 1024 + 40 - 8);
      enable_window(0);
      e = model_epoch[0];
      wait_packets(1, 3, 40000);
      wait_cycles(4000);
      waited = 0;
      for (int f = 0; f < epoch_frames[e].size(); f++) begin
        frame_time = frame_done[epoch_frames[e][f]];
        if (frame_time > start_slow + 8192 + 16 && frame_time < start_slow + 8192 + 4400 && frame_matched[epoch_frames[e][f]]) begin
          waited++;
        end
      end
      $display("buffer share: %0d frames of window 0 waited out the busy engines and were transformed", waited);
      if (waited < 2) begin
        fail("two frames of one window never waited for the engines together");
      end
      phase_end("buffer share");
    endtask

    // TEST: BACKPRESSURE
    // The stream stops right after packet number sent of the window, before the first word of the
    // next spectrum. The frame after that spectrum asks for its readout on the same channels while
    // only the first few words have left the bank, and has to wait for the stream; a readout that
    // went ahead would change the stopped spectrum. A 128-point frame at decimation 16 holds an
    // engine a little longer than a frame period, so the frames alternate between the engines and
    // stopping after the first or the second packet holds a readout on each engine.
    task held_readout(int w, int sent, int bank, int slot);
      int e;
      int held;
      phase_begin(1);
      drops_allowed = '{0, 0, 0};
      configure_window(w, random_ftw(), config_word(DECIMATE_16, POINTS_128, REBIN_1, 1, bank, slot), choose(0, 7), 1);
      enable_window(w);
      e = model_epoch[w];
      stall_words = 0;
      stall_packets = packets_received[w] + sent + 1;
      stall_window = w;
      while (!stall_hold) begin
        wait_cycles(1);
      end

      // Its readout request comes about 2000 cycles after the frame, and abandonment 2048 cycles later.
      held = sent + 2;
      while (epoch_frames[e].size() <= held) begin
        wait_cycles(1);
      end
      wait_until(frame_done[epoch_frames[e][held]] + 3000);
      stall_hold = 0;
      $display("held readout: window %0d stream stopped for %0d cycles after packet %0d", w, cycle - stall_began, sent);
      wait_packets(w, held + 2, 8000);
      phase_end($sformatf("window %0d held behind stopped spectrum %0d", w, sent + 1));
    endtask

    task test_backpressure();
      int stalled;
      int e;
      longint began;

      phase_begin(1);
      drops_allowed = '{0, 1, 0};
      configure_window(1, random_ftw(), config_word(DECIMATE_32, POINTS_128, REBIN_1, 1, 0, 0), 0, 1);
      configure_window(0, random_ftw(), config_word(DECIMATE_32, POINTS_64, REBIN_1, 0, 0, 2), 0, 16);
      configure_window(2, random_ftw(), config_word(DECIMATE_64, POINTS_128, REBIN_2, 1, 1, 0), 0, 4);
      enable_window(1);
      enable_window(0);
      enable_window(2);
      e = model_epoch[1];

      // STALL MID-SPECTRUM
      stall_words = 60;
      stall_packets = packets_received[1] + 1;
      stall_window = 1;
      while (!stall_hold) begin
        wait_cycles(1);
      end
      began = stall_began;
      stalled = packets_received[1];
      wait_until(began + 20000);
      stall_hold = 0;
      wait_more_packets(1, 1, 1000);
      $display("backpressure: tready low for %0d cycles in spectrum %0d of window 1", cycle - began, stalled);
      wait_packets(0, 1, 20000);
      wait_packets(2, 1, 20000);
      wait_more_packets(1, 1, 10000);
      if (epoch_missing[e] < 1) begin
        fail("window 1 lost no frame while its spectrum was stalled");
      end
      phase_end("long stall");

      // DISABLE WHILE STALLED
      phase_begin(1);
      drops_allowed = '{1, 0, 0};
      configure_window(0, random_ftw(), config_word(DECIMATE_16, POINTS_64, REBIN_1, 0, 0, 0), 0, 1);
      enable_window(1);
      stall_words = 40;
      stall_packets = packets_received[1];
      stall_window = 1;
      while (!stall_hold) begin
        wait_cycles(1);
      end
      stalled = packets_received[1];
      disable_window(1);
      enable_window(0);
      e = model_epoch[0];
      wait_cycles(6000);
      stall_hold = 0;
      wait_more_packets(0, 3, 10000);
      if (packets_received[1] != stalled + 1) begin
        fail("the stalled spectrum of the disabled window did not complete");
      end
      if (epoch_missing[e] < 1) begin
        fail("window 0 was not held back by the stalled spectrum on its channels");
      end
      phase_end("disable while stalled");

      // READOUT HELD BY A STOPPED SPECTRUM
      for (int w = 0; w < WINDOWS; w++) begin
        for (int sent = 0; sent < 2; sent++) begin
          held_readout(w, sent, w & 1, (w + 1) & 1);
        end
      end
    endtask

    // TEST: RECONFIGURE
    task reconfigure_in_engine(int w, int delay, int ftw, int config_value, int integ, string what);
      int e;
      int index;
      int drops_before;
      int drops_after;
      longint completed;
      for (int attempt = 0; attempt < 3; attempt++) begin
        e = model_epoch[w];
        index = epoch_frames[e].size();
        read_register(window_address(w, DROPS), drops_before);
        while (epoch_frames[e].size() <= index) begin
          wait_cycles(1);
        end
        completed = frame_done[epoch_frames[e][index]];
        wait_until(completed + 100);
        read_register(window_address(w, DROPS), drops_after);
        if (drops_after != drops_before) begin
          continue;
        end
        wait_until(completed + delay - 8);
        disable_window(w);
        $display("reconfigure: window %0d disabled %0d cycles after frame %0d completed (%s)", w, cycle - completed, index, what);
        write_register(window_address(w, FREQ), ftw);
        write_register(window_address(w, CONFIG), config_value);
        write_register(window_address(w, INTEG), integ);
        enable_window(w);
        return;
      end
      fatal($sformatf("window %0d dropped every frame, nothing to reconfigure", w));
    endtask

    task test_reconfigure();
      int engine0;
      int engine1;
      int longest;
      longint seen_cycle;

      phase_begin(1);
      drops_allowed = '{1, 0, 0};
      configure_window(0, random_ftw(), config_word(DECIMATE_32, POINTS_256, REBIN_8, 0, 0, 0), 0, 1);
      configure_window(1, random_ftw(), config_word(DECIMATE_32, POINTS_64, REBIN_1, 1, 0, 1), choose(0, 15), 1);
      configure_window(2, random_ftw(), config_word(DECIMATE_64, POINTS_128, REBIN_1, 1, 0, 2), choose(0, 15), 1);
      enable_window(0);
      enable_window(1);
      enable_window(2);
      poll_frames(0, 1, 30000, seen_cycle);
      read_register(ADDRESS_ENGINE0_CYCLES, engine0);
      read_register(ADDRESS_ENGINE1_CYCLES, engine1);
      longest = (transform_cycles(engine0) > transform_cycles(engine1)) ? transform_cycles(engine0) : transform_cycles(engine1);

      reconfigure_in_engine(0, longest - 140, random_ftw(), config_word(DECIMATE_32, POINTS_256, REBIN_4, 1, 0, 0), 2, "readout");
      reconfigure_in_engine(0, 1500, random_ftw(), config_word(DECIMATE_16, POINTS_64, REBIN_1, 0, 0, 0), 2, "transform");
      wait_more_packets(0, 2, 10000);
      wait_more_packets(2, 1, 10000);
      phase_end("reconfigure");
    endtask

    // TEST: RESETS
    task wait_mid_packet(int limit);
      longint deadline;
      deadline = cycle + limit;
      while (packet_words.size() < 8) begin
        wait_cycles(1);
        if (cycle > deadline) begin
          fatal("no spectrum on the stream to reset into");
        end
      end
    endtask

    task wait_phase(int level);
      while (cfg_clk != level[0]) begin
        wait_cycles(1);
      end
    endtask

    task core_reset_in_traffic(int phase);
      int value;
      longint release_cycle;
      longint deadline;
      bit read_done;

      wait_mid_packet(6000);
      wait_phase(phase);
      #(period_ns * 0.3);
      request_rst_n = 0;
      -> drive;
      core_reset_begin();
      wait_cycles(3);
      read_done = 0;
      if (phase == 0) begin
        fork
          begin
            axil_read(window_address(1, CONFIG), value);
            read_done = 1;
          end
        join_none
      end
      wait_cycles(4);
      wait_phase(1 - phase);
      request_rst_n = 1;
      -> drive;
      release_cycle = cycle;
      phase_begin(0);
      for (int w = 0; w < WINDOWS; w++) begin
        if (shadow_ctrl[w] & 1) begin
          void'(epoch_open(w, shadow_freq[w], shadow_config[w], shadow_offset[w], shadow_integ[w], release_cycle + 2));
        end
      end
      for (int i = 0; i < 4; i++) begin
        wait_cycles(1);
        if (m_axis_tvalid) begin
          fail("m_axis_tvalid high right after the core reset");
        end
      end
      if (phase == 0) begin
        deadline = cycle + 200;
        while (!read_done) begin
          wait_cycles(1);
          if (cycle > deadline) begin
            fatal("read held over the core reset never completed");
          end
        end
        if (value != shadow_config[1]) begin
          fail($sformatf("CONFIG of window 1 reads %08h after the core reset, expected %08h", value, shadow_config[1]));
        end
      end else begin
        write_register(window_address(2, INTEG), 'h1234);
        expect_register(window_address(2, INTEG), 'h1234, "write right after the core reset");
      end
      for (int w = 0; w < WINDOWS; w++) begin
        expect_register(window_address(w, FRAMES), 0, "FRAMES after core reset");
        expect_register(window_address(w, DROPS), 0, "DROPS after core reset");
        expect_register(window_address(w, SPECTRA), 0, "SPECTRA after core reset");
      end
      $display("resets: core reset %0d released at cycle %0d", phase, release_cycle);
      wait_more_packets(0, 2, 8000);
      wait_more_packets(1, 1, 8000);
    endtask

    task configuration_reset_in_traffic(int phase, bit stalled);
      int frames_before;
      int frames_after;
      longint deadline;
      bit write_done;
      longint done_cycle;

      if (stalled) begin
        stall_words = 5;
        stall_packets = 0;
        stall_window = 0;
        while (!stall_hold) begin
          wait_cycles(1);
        end
      end else begin
        wait_mid_packet(6000);
      end
      read_register(window_address(0, FRAMES), frames_before);
      wait_phase(phase);
      #(period_ns * 0.3);
      request_cfg_rst_n = 0;
      -> drive;
      configuration_reset_begin();
      wait_cycles(3);
      write_done = 0;
      fork
        begin
          axil_write(window_address(2, FREQ), 'h00ABCDEF, 'hF, done_cycle);
          write_done = 1;
        end
      join_none
      wait_cycles(5);
      wait_phase(1 - phase);
      request_cfg_rst_n = 1;
      -> drive;
      deadline = cycle + 200;
      while (!write_done) begin
        wait_cycles(1);
        if (cycle > deadline) begin
          fatal("write held over the configuration reset never completed");
        end
      end
      wait_cycles(20);
      stall_hold = 0;
      if (stalled) begin
        wait_more_packets(0, 1, 1000);
        $display("resets: the spectrum stalled across configuration reset %0d left whole", phase);
      end
      for (int w = 0; w < WINDOWS; w++) begin
        for (int r = CTRL; r <= INTEG; r += 4) begin
          expect_register(window_address(w, r), (w == 2 && r == FREQ) ? 'h00ABCDEF : 0, "setting after configuration reset");
        end
      end
      read_register(window_address(0, FRAMES), frames_after);
      if (frames_after < frames_before) begin
        fail($sformatf("FRAMES of window 0 fell from %0d to %0d in a configuration reset", frames_before, frames_after));
      end
      $display("resets: configuration reset %0d done at cycle %0d", phase, cycle);
    endtask

    task start_reset_traffic();
      configure_window(0, random_ftw(), config_word(DECIMATE_16, POINTS_64, REBIN_1, 0, 0, 0), choose(0, 7), 1);
      configure_window(1, random_ftw(), config_word(DECIMATE_16, POINTS_128, REBIN_2, 1, 0, 1), choose(0, 7), 2);
      enable_window(0);
      enable_window(1);
    endtask

    // A core reset starts both windows at one edge. With equal frame settings their frames
    // complete in the same cycle, so the lower window wins the tie and takes engine 0. The higher
    // window's frames are cut at channel 255, which ends their readout 64 bins earlier and shows
    // in the ENGINE_CYCLES registers which engine took which frame.
    task tie_after_core_reset(int lower, int higher);
      int engine0;
      int engine1;
      longint release_cycle;
      longint seen_cycle;

      drops_allowed = '{0, 0, 0};
      configure_window(lower, random_ftw(), config_word(DECIMATE_16, POINTS_128, REBIN_1, 0, 0, 0), 0, 1);
      configure_window(higher, random_ftw(), config_word(DECIMATE_16, POINTS_128, REBIN_1, 0, 1, 3), 0, 1);
      enable_window(lower);
      enable_window(higher);
      request_rst_n = 0;
      -> drive;
      core_reset_begin();
      wait_cycles(6);
      request_rst_n = 1;
      -> drive;
      release_cycle = cycle;
      phase_begin(0);
      void'(epoch_open(lower, shadow_freq[lower], shadow_config[lower], shadow_offset[lower], shadow_integ[lower], release_cycle + 2));
      void'(epoch_open(higher, shadow_freq[higher], shadow_config[higher], shadow_offset[higher], shadow_integ[higher], release_cycle + 2));

      poll_frames(lower, 1, 6000, seen_cycle);
      poll_frames(higher, 1, 1000, seen_cycle);
      read_register(ADDRESS_ENGINE0_CYCLES, engine0);
      read_register(ADDRESS_ENGINE1_CYCLES, engine1);
      engine0 = transform_cycles(engine0);
      engine1 = transform_cycles(engine1);
      $display("resets: windows %0d and %0d started together, ENGINE0_CYCLES %0d, ENGINE1_CYCLES %0d",
               lower, higher, engine0, engine1);
      if (engine1 == 0 || engine0 < engine1 + 62 || engine0 > engine1 + 66) begin
        fail($sformatf("windows %0d and %0d completed frames together, but ENGINE0_CYCLES %0d and ENGINE1_CYCLES %0d do not put the lower window on engine 0",
                       lower, higher, engine0, engine1));
      end
      wait_packets(lower, 1, 4000);
      wait_packets(higher, 1, 4000);
      phase_end($sformatf("windows %0d and %0d started by one core reset", lower, higher));
    endtask

    task test_resets();
      phase_begin(1);
      drops_allowed = '{0, 0, 0};
      configure_window(2, random_ftw(), config_word(DECIMATE_32, POINTS_64, REBIN_4, 3, 1, 2), 9, 5);
      start_reset_traffic();
      wait_more_packets(0, 3, 8000);
      wait_more_packets(1, 1, 8000);

      // CORE RESET ALONE
      core_reset_in_traffic(0);
      core_reset_in_traffic(1);

      // CONFIGURATION RESET ALONE
      configuration_reset_in_traffic(0, 1);
      wait_cycles(6000);
      phase_end("after configuration reset 0");
      phase_begin(1);
      start_reset_traffic();
      wait_more_packets(0, 2, 8000);
      configuration_reset_in_traffic(1, 0);
      wait_cycles(6000);
      phase_end("after configuration reset 1");

      // BOTH RESETS
      configure_window(0, random_ftw(), config_word(DECIMATE_16, POINTS_64, REBIN_1, 0, 0, 0), 0, 1);
      enable_window(0);
      wait_mid_packet(6000);
      #(period_ns * 0.3);
      request_rst_n = 0;
      request_cfg_rst_n = 0;
      -> drive;
      core_reset_begin();
      configuration_reset_begin();
      wait_cycles(6);
      request_rst_n = 1;
      request_cfg_rst_n = 1;
      -> drive;
      phase_begin(0);
      wait_cycles(8);
      for (int r = CTRL; r <= SPECTRA; r += 4) begin
        expect_register(window_address(0, r), 0, "window 0 after both resets");
      end
      wait_cycles(5000);
      if (cycle - stream_activity < 5000) begin
        fail("stream active after both resets");
      end

      // WINDOWS STARTED BY ONE CORE RESET
      for (int lower = 0; lower < WINDOWS - 1; lower++) begin
        tie_after_core_reset(lower, lower + 1);
      end
    endtask

    // TEST: BUS ACROSS RESETS
    function void bus_forget();
      bus_address_taken = 0;
      bus_data_taken = 0;
      bus_response_taken = 0;
      bus_read_taken = 0;
      bus_data_returned = 0;
      bus_taken_now = 0;
      bus_failed = 0;
    endfunction

    // The bench's own master returns at the tick after the edge that shows its response, a cfg_clk
    // cycle before the response is taken, so the watch starts at the next edge.
    task bus_begin(string label);
      wait_cfg_tick();
      bus_label = label;
      bus_forget();
      bus_watch = 1;
    endtask

    task bus_end();
      bus_watch = 0;
      request_awvalid = 0;
      request_wvalid = 0;
      request_arvalid = 0;
      request_bready = 1;
      request_rready = 1;
      -> drive;
      write_in_flight = 0;
      read_in_flight = 0;
    endtask

    // The fabric's step at each tick, after its own requests of that tick. Before a cfg_clk edge it
    // notes what the edge takes, and after the edge it drops the valids that were taken.
    task bus_step();
      if (cfg_clk) begin
        if (bus_taken_now[0]) begin
          request_awvalid = 0;
        end
        if (bus_taken_now[1]) begin
          request_wvalid = 0;
        end
        if (bus_taken_now[2]) begin
          request_arvalid = 0;
        end
        bus_taken_now = 0;
        -> drive;
        return;
      end
      bus_taken_now = {request_arvalid && s_axil_arready, request_wvalid && s_axil_wready,
                       request_awvalid && s_axil_awready};
      bus_address_taken |= bus_taken_now[0];
      bus_data_taken |= bus_taken_now[1];
      bus_read_taken |= bus_taken_now[2];
      if (s_axil_bvalid && request_bready && bus_address_taken && bus_data_taken && !bus_response_taken) begin
        bus_response_taken = 1;
        write_in_flight = 0;
      end
      if (s_axil_rvalid && request_rready && bus_read_taken && !bus_data_returned) begin
        bus_data_returned = 1;
        bus_read_value = s_axil_rdata;
        read_in_flight = 0;
      end
    endtask

    // The fabric is not reset. One clk cycle after the assertion, in the same cfg_clk cycle, it
    // offers a write of FREQ of window 0 and a read of FREQ of window 1, and releases the reset
    // width clk cycles after the assertion. Both accesses must wait until the bus opens.
    task bus_reset_round(bit core, bit configuration, int width);
      string label;
      string write_state;
      string read_state;
      int marker;
      int written;
      int expected;
      longint start;

      marker = tune(1, 'hFFFFFF);
      written = marker ^ 'h5A5A5A;
      write_register(window_address(1, FREQ), marker);
      expected = configuration ? 0 : marker;
      if (core && configuration) begin
        label = "both resets";
      end else if (core) begin
        label = "core reset";
      end else begin
        label = "configuration reset";
      end
      label = $sformatf("%s of %0d cycles", label, width);

      bus_begin(label);
      start = cycle;
      request_rst_n = !core;
      request_cfg_rst_n = !configuration;
      -> drive;
      if (core) begin
        core_reset_begin();
      end
      if (configuration) begin
        configuration_reset_begin();
      end
      bus_step();
      for (int step = 1; !(bus_response_taken && bus_data_returned); step++) begin
        wait_cycles(1);
        if (step == 1) begin
          request_awaddr = window_address(0, FREQ);
          request_wdata = written;
          request_wstrb = 'hF;
          request_awvalid = 1;
          request_wvalid = 1;
          request_araddr = window_address(1, FREQ);
          request_arvalid = 1;
          write_in_flight = 1;
          read_in_flight = 1;
        end
        if (step == width) begin
          request_rst_n = 1;
          request_cfg_rst_n = 1;
        end
        -> drive;
        if (step > 64) begin
          write_state = bus_response_taken ? "answered" : "not answered";
          read_state = bus_data_returned ? "answered" : "not answered";
          fail($sformatf("bus resets, %s: write %s and read %s 64 cycles after the assertion", label, write_state,
                         read_state));
          break;
        end
        bus_step();
      end
      bus_end();
      request_rst_n = 1;
      request_cfg_rst_n = 1;
      -> drive;

      if (bus_response_taken) begin
        shadow_write(window_address(0, FREQ), written, 'hF);
      end
      if (bus_data_returned && bus_read_value != expected) begin
        fail($sformatf("bus resets, %s: FREQ of window 1 reads %06h, expected %06h", label, bus_read_value, expected));
      end
      wait_cycles(4);
      expect_register(window_address(0, FREQ), written & 'hFFFFFF, $sformatf("bus resets, %s: FREQ of window 0", label));
      $display("bus resets: %s, write and read answered %0d cycles after the assertion", label, cycle - start);
    endtask

    // The fabric holds bready, or rready, low until the response shows at edge C0, then takes a
    // core reset pulse with the design. The pulse spans the clk edge at which cfg_clk falls and
    // no cfg_clk edge, and the response must fall with it.
    task response_over_pulse(bit read);
      string label;
      int written;
      longint deadline;

      if (read) begin
        label = "read data over a core reset pulse";
      end else begin
        label = "write response over a core reset pulse";
      end
      written = tune(1, 'hFFFFFF);
      bus_begin(label);
      request_bready = 0;
      request_rready = 0;
      if (read) begin
        request_araddr = ADDRESS_ID;
        request_arvalid = 1;
        read_in_flight = 1;
      end else begin
        request_awaddr = window_address(2, FREQ);
        request_wdata = written;
        request_wstrb = 'hF;
        request_awvalid = 1;
        request_wvalid = 1;
        write_in_flight = 1;
      end
      -> drive;
      bus_step();
      deadline = cycle + 64;
      while (!cfg_clk || !(read ? s_axil_rvalid : s_axil_bvalid)) begin
        wait_cycles(1);
        bus_step();
        if (cycle > deadline) begin
          fatal($sformatf("bus resets, %s: no response before the pulse", label));
        end
      end
      if (!read) begin
        shadow_write(window_address(2, FREQ), written, 'hF);
      end

      // PULSE
      // The fabric is reset with the core and returns with both ready inputs high, so a response
      // left over from before the pulse would be taken.
      request_rst_n = 0;
      request_awvalid = 0;
      request_wvalid = 0;
      request_arvalid = 0;
      request_bready = 1;
      request_rready = 1;
      -> drive;
      core_reset_begin();
      bus_forget();
      write_in_flight = 0;
      read_in_flight = 0;
      lite_previous_bvalid = 0;
      lite_previous_rvalid = 0;
      wait_cycles(1);
      request_rst_n = 1;
      -> drive;
      repeat (12) begin
        wait_cycles(1);
        bus_step();
      end
      bus_end();

      if (read) begin
        expect_register(ADDRESS_ID, EXPECTED_ID, $sformatf("bus resets, %s: ID", label));
      end else begin
        expect_register(window_address(2, FREQ), written & 'hFFFFFF, $sformatf("bus resets, %s: FREQ of window 2", label));
      end
      $display("bus resets: %s, no response after the pulse", label);
    endtask

    task test_bus_resets();
      response_over_pulse(0);
      response_over_pulse(1);
      for (int width = 1; width <= 8; width++) begin
        bus_reset_round(1, 0, width);
        bus_reset_round(0, 1, width);
        bus_reset_round(1, 1, width);
      end
    endtask

    // TEST: CORNERS
    task test_registers();
      int value;
      int first;
      int second;
      int expected;
      int old_value;
      int new_value;
      longint done_cycle;
      longint write_seen;
      longint read_seen;
      int unmapped [10];

      // READ-BACK AND MASKS
      for (int w = 0; w < WINDOWS; w++) begin
        for (int r = FREQ; r <= SPECTRA; r += 4) begin
          value = choose(0, 'h7FFFFFFF);
          value ^= choose(0, 1) << 31;
          write_register(window_address(w, r), value);
          expected = (r <= INTEG) ? shadow_value(w, r) : 0;
          expect_register(window_address(w, r), expected, "read-back");
        end
      end
      write_register(ADDRESS_ID, 0);
      expect_register(ADDRESS_ID, EXPECTED_ID, "ID after a write");
      unmapped = '{'h008, 'h00C, 'h018, 'h0FC, 'h160, 'h17C, 'h180, 'h1A0, 'h800, 'hFFC};
      foreach (unmapped[i]) begin
        write_register(unmapped[i], 'hFFFFFFFF);
        expect_register(unmapped[i], 0, "unmapped address");
      end

      // BYTE LANES AND ADDRESS BITS
      write_register(window_address(2, FREQ), 'h00112233);
      axil_write(window_address(2, FREQ), 'hAABBCCDD, 'b0101, done_cycle);
      expect_register(window_address(2, FREQ), 'h00BB22DD, "byte lanes");
      expect_register(window_address(2, FREQ) + 3, 'h00BB22DD, "address bits 1:0");
      axil_write(window_address(2, OFFSET) + 2, 'h5A, 'hF, done_cycle);
      expect_register(window_address(2, OFFSET), 'h5A, "write with address bits 1:0 set");

      // SEPARATE ADDRESS AND DATA
      axil_write(window_address(1, INTEG), 'h0000BEEF, 'hF, done_cycle, 0, 3);
      expect_register(window_address(1, INTEG), 'hBEEF, "data after address");
      axil_write(window_address(1, INTEG), 'h0000CAFE, 'hF, done_cycle, 4, 0);
      expect_register(window_address(1, INTEG), 'hCAFE, "address after data");

      // RESPONSE STALLS
      bready_hold = 3;
      write_register(window_address(0, OFFSET), 'h77);
      rready_hold = 4;
      expect_register(window_address(0, OFFSET), 'h77, "read with rready held low");

      // BACK-TO-BACK ACCESSES
      for (int w = 0; w < WINDOWS; w++) begin
        axil_write_pair(window_address(w, OFFSET), 'h11 * (w + 1), window_address((w + 1) % WINDOWS, OFFSET), 'h22 * (w + 1));
        axil_read_pair(window_address(w, OFFSET), window_address((w + 1) % WINDOWS, OFFSET), old_value, new_value);
        if (old_value != shadow_offset[w] || new_value != shadow_offset[(w + 1) % WINDOWS]) begin
          fail($sformatf("back-to-back accesses of OFFSET %0d and %0d read %02h and %02h, expected %02h and %02h",
                         w, (w + 1) % WINDOWS, old_value, new_value, shadow_offset[w], shadow_offset[(w + 1) % WINDOWS]));
        end
      end

      // ONE CHANNEL AHEAD INTO THE SECOND WRITE
      for (int delay = 1; delay <= 3; delay++) begin
        first = choose(0, 'hFFFFFF);
        second = choose(0, 'hFFFFFF);
        axil_write_pair(window_address(0, FREQ), first, window_address(1, FREQ), second, delay, 0);
        first = choose(0, 'hFFFFFF);
        second = choose(0, 'hFFFFFF);
        axil_write_pair(window_address(2, FREQ), first, window_address(0, FREQ), second, 0, delay);
        first = choose(0, 'hFFFF);
        second = choose(0, 'hFFFF);
        axil_write_pair(window_address(1, INTEG), first, window_address(1, INTEG), second, delay, 0);
        first = choose(0, 'hFFFF);
        second = choose(0, 'hFFFF);
        axil_write_pair(window_address(2, INTEG), first, window_address(2, INTEG), second, 0, delay);
        for (int w = 0; w < WINDOWS; w++) begin
          expect_register(window_address(w, FREQ), shadow_freq[w], $sformatf("writes with one channel %0d beats ahead", delay));
          expect_register(window_address(w, INTEG), shadow_integ[w], $sformatf("writes with one channel %0d beats ahead", delay));
        end
      end

      // READ AND WRITE AT ONE EDGE
      for (int lag = 0; lag < 4; lag++) begin
        old_value = shadow_freq[2];
        new_value = (old_value + 'h10101) & 'hFFFFFF;
        write_seen = 0;
        read_seen = 0;
        fork
          begin
            axil_write(window_address(2, FREQ), new_value, 'hF, write_seen);
          end
          begin
            wait_cycles(2 * lag);
            axil_read(window_address(2, FREQ), value);
            read_seen = cycle;
          end
        join
        expected = (read_seen <= write_seen) ? old_value : new_value;
        if (value != expected) begin
          fail($sformatf("read at cycle %0d of a register written at cycle %0d returned %06h, expected %06h",
                         read_seen, write_seen, value, expected));
        end
      end
      for (int w = 0; w < WINDOWS; w++) begin
        write_register(window_address(w, CTRL), 0);
      end
    endtask

    task test_corners();
      int e;
      longint deadline;

      test_registers();

      // SATURATION, CLAMPED CHANNELS AND EXTREME SETTINGS
      stimulus_mode = STIMULUS_DC;
      ready_low_percent = 30;
      phase_begin(1);
      drops_allowed = '{0, 0, 0};
      saturated_channels = 0;
      configure_window(0, 0, config_word(DECIMATE_16, POINTS_64, REBIN_1, 0, 0, 0), 0, 20);
      configure_window(1, random_ftw(), config_word(DECIMATE_32, POINTS_128, REBIN_1, 4, 0, 3), 255, 0);
      configure_window(2, 'hFFFFFF, config_word(DECIMATE_128, POINTS_64, REBIN_2, 31, 1, 0), choose(0, 31), 0);
      enable_window(0);
      enable_window(1);
      enable_window(2);
      e = model_epoch[0];

      // A setting written while the window runs waits for the next enable.
      wait_more_packets(1, 1, 20000);
      write_register(window_address(1, CONFIG), config_word(DECIMATE_16, POINTS_64, REBIN_8, 0, 0, 3));
      write_register(window_address(1, OFFSET), 0);
      wait_more_packets(1, 1, 10000);
      disable_window(1);
      enable_window(1);
      wait_more_packets(1, 3, 10000);

      deadline = cycle + 30000;
      while (epoch_spectra[e] < 1 && cycle < deadline) begin
        wait_cycles(1);
      end
      if (epoch_spectra[e] < 1 || saturated_channels < 1) begin
        fail("the integration of a full-scale DC input did not saturate");
      end
      phase_end("corners");
      stimulus_mode = STIMULUS_TONES;
      ready_low_percent = 0;
    endtask

    // TEST SELECTION
    // +test may name several tests, separated by commas, which run one after the other.
    task run_test();
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          run_one(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
      finish_run();
    endtask

    task run_one(string name);
      current_test = name;
      case (name)
        "model": begin
          watchdog(20000);
          test_model();
        end
        "workload": begin
          watchdog(400000);
          reset_all();
          test_workload();
        end
        "pair256": begin
          watchdog(400000);
          reset_all();
          test_pair256();
        end
        "deadline": begin
          watchdog(400000);
          reset_all();
          test_deadline();
        end
        "rebin8": begin
          watchdog(100000);
          reset_all();
          test_rebin8();
        end
        "decim16_256": begin
          watchdog(300000);
          reset_all();
          test_decim16_256();
        end
        "mix256": begin
          watchdog(200000);
          reset_all();
          test_mix256();
        end
        "first_frame": begin
          watchdog(150000);
          reset_all();
          test_first_frame();
        end
        "buffer_share": begin
          watchdog(100000);
          reset_all();
          test_buffer_share();
        end
        "backpressure": begin
          watchdog(200000);
          reset_all();
          test_backpressure();
        end
        "reconfigure": begin
          watchdog(150000);
          reset_all();
          test_reconfigure();
        end
        "resets": begin
          watchdog(200000);
          reset_all();
          test_resets();
        end
        "corners": begin
          watchdog(200000);
          reset_all();
          test_corners();
        end
        "bus_resets": begin
          watchdog(10000);
          reset_all();
          test_bus_resets();
        end
        default: fatal($sformatf("unknown test %s", name));
      endcase
    endtask

    // WATCHDOG
    // One process watches the whole run, and each test sets its limit from its own start.
    task watchdog(longint limit_cycles);
      bit started;
      started = watchdog_limit != 0;
      watchdog_limit = cycle + limit_cycles;
      watchdog_cycles = limit_cycles;
      if (started) begin
        return;
      end
      fork
        begin
          while (cycle < watchdog_limit) begin
            @(tick);
          end
          fatal($sformatf("watchdog: test %s still running after %0d cycles", current_test, watchdog_cycles));
        end
      join_none
    endtask

  endclass

  procedures bench;

  // INPUT DRIVER
  always @(drive) begin
    rst_n = request_rst_n;
    cfg_rst_n = request_cfg_rst_n;
    s_axil_awaddr = request_awaddr;
    s_axil_awvalid = request_awvalid;
    s_axil_wdata = request_wdata;
    s_axil_wstrb = request_wstrb;
    s_axil_wvalid = request_wvalid;
    s_axil_bready = request_bready;
    s_axil_araddr = request_araddr;
    s_axil_arvalid = request_arvalid;
    s_axil_rready = request_rready;
  end

  // CYCLE LOOP
  // Inputs change and outputs are sampled at the falling edge of clk, half a period away from every active edge.
  always @(negedge clk) begin
    cycle = cycle + 1;
    bench.advance_models();
    adc_history[int'(cycle & 15)] = bench.next_sample();
    adc_data = adc_history[int'(cycle & 15)][7:0];
    m_axis_tready = bench.ready_level();
    bench.stream_monitor();
    if (cfg_clk) begin
      bench.lite_monitor();
    end
    bench.bus_monitor();
    -> tick;
  end

  // MAIN
  initial begin
    string text;
    bench = new;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "model";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    if ($value$plusargs("bank_fault=%s", text)) begin
      fault_drop_update = text == "drop";
      fault_throttle_bank = text == "throttle";
    end
    build_tables();
    choice_state = bench.xorshift(choice_state ^ (seed * 'h01000193));
    noise_state = bench.xorshift(noise_state ^ (seed * 'h9E3779B1));
    ready_state = bench.xorshift(ready_state ^ (seed * 'h85EBCA6B));
    tuning_state = bench.xorshift(tuning_state ^ (seed * 'hC2B2AE35));
    tone_step_a = (tone_step_a + seed * 'h3517) & 'hFFFFFF;
    for (int w = 0; w < WINDOWS; w++) begin
      packets_received[w] = 0;
      model_running[w] = 0;
      drops_allowed[w] = 0;
    end
    bench.shadow_clear();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = 1;
        cfg_clk = !cfg_clk;
        #(period_ns / 2.0);
        clk = 0;
      end
    join_none

    bench.run_test();
  end

endmodule
