// Lockstep testbench: the four-window derivative beside ECO 1's RTL at three windows.
`timescale 1ns/1ps

module lockstep_4windows_tb;

    localparam real CLK_PERIOD = 7.5;
    localparam int  WINDOWS = 3;                // windows driven and enabled
    localparam int  IDLE_WINDOW = 3;            // derivative only, never enabled

    // REGISTER MAP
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
    localparam int PARAMS = 'h004;
    localparam int SATURATED = 'h008;
    localparam int ENGINE0_CYCLES = 'h010;
    localparam int ENGINE1_CYCLES = 'h014;
    localparam int CONFIG_MASK = 'h311F_0333;

    // PLANNER ACTIONS
    localparam int ACTION_ENABLE = 0;
    localparam int ACTION_DISABLE = 1;
    localparam int ACTION_TOGGLE = 2;
    localparam int ACTION_SETTINGS = 3;
    localparam int ACTION_STRAY = 4;
    localparam int PAUSE = -2;

    // RESET KINDS
    localparam int RESET_CORE = 0;
    localparam int RESET_CONFIG = 1;
    localparam int RESET_BOTH = 2;

    // SHARED INPUTS
    logic        clk = 1'b0;
    logic        cfg_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        cfg_rst_n = 1'b1;
    logic [7:0]  adc_data = '0;
    logic        m_axis_tready = 1'b0;
    logic [11:0] s_axil_awaddr = '0;
    logic        s_axil_awvalid = 1'b0;
    logic [31:0] s_axil_wdata = '0;
    logic [3:0]  s_axil_wstrb = '0;
    logic        s_axil_wvalid = 1'b0;
    logic        s_axil_bready = 1'b1;
    logic [11:0] s_axil_araddr = '0;
    logic        s_axil_arvalid = 1'b0;
    logic        s_axil_rready = 1'b1;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = '0;

    // DERIVATIVE
    logic [31:0] derivative_tdata;
    logic        derivative_tvalid;
    logic        derivative_tlast;
    logic [2:0]  derivative_tdest;
    logic        derivative_awready;
    logic        derivative_wready;
    logic [1:0]  derivative_bresp;
    logic        derivative_bvalid;
    logic        derivative_arready;
    logic [31:0] derivative_rdata;
    logic [1:0]  derivative_rresp;
    logic        derivative_rvalid;
    logic [7:0]  derivative_scan_out;

    blumenau_spec derivative (
        .clk            (clk),
        .cfg_clk        (cfg_clk),
        .rst_n          (rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .adc_data       (adc_data),
        .m_axis_tdata   (derivative_tdata),
        .m_axis_tvalid  (derivative_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (derivative_tlast),
        .m_axis_tdest   (derivative_tdest),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (derivative_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (derivative_wready),
        .s_axil_bresp   (derivative_bresp),
        .s_axil_bvalid  (derivative_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (derivative_arready),
        .s_axil_rdata   (derivative_rdata),
        .s_axil_rresp   (derivative_rresp),
        .s_axil_rvalid  (derivative_rvalid),
        .s_axil_rready  (s_axil_rready),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (derivative_scan_out)
    );

    // RELEASE 1.2
    // The renamed copy is fixed at three windows here, whatever the default
    // of its source, so the two copies never share a window count.
    logic [31:0] reference_tdata;
    logic        reference_tvalid;
    logic        reference_tlast;
    logic [2:0]  reference_tdest;
    logic        reference_awready;
    logic        reference_wready;
    logic [1:0]  reference_bresp;
    logic        reference_bvalid;
    logic        reference_arready;
    logic [31:0] reference_rdata;
    logic [1:0]  reference_rresp;
    logic        reference_rvalid;
    logic [7:0]  reference_scan_out;

    frozen_blumenau_spec #(
        .NUM_WINDOWS (3)
    ) reference (
        .clk            (clk),
        .cfg_clk        (cfg_clk),
        .rst_n          (rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .adc_data       (adc_data),
        .m_axis_tdata   (reference_tdata),
        .m_axis_tvalid  (reference_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (reference_tlast),
        .m_axis_tdest   (reference_tdest),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (reference_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (reference_wready),
        .s_axil_bresp   (reference_bresp),
        .s_axil_bvalid  (reference_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (reference_arready),
        .s_axil_rdata   (reference_rdata),
        .s_axil_rresp   (reference_rresp),
        .s_axil_rvalid  (reference_rvalid),
        .s_axil_rready  (s_axil_rready),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (reference_scan_out)
    );

    // PROBES
    // The probes on the reference steer the stimulus and count what it
    // reached, and are never compared. The one on the derivative watches that
    // its fourth window stays off.
    logic [7:0] probe_decim_count [WINDOWS];
    logic [2:0] probe_comb_step [WINDOWS];
    logic [1:0] probe_decim [WINDOWS];
    logic       probe_slow_frame [WINDOWS];
    logic [2:0] probe_enable;
    logic [1:0] probe_engine_free;
    logic [1:0] probe_bank_updates [2];
    logic [1:0] probe_dump_reads;
    logic [1:0] probe_abandon;
    logic [2:0] probe_drop;

    for (genvar w = 0; w < WINDOWS; w++) begin : g_window_probe
        assign probe_decim_count[w] = reference.u_window[w].u_ddc.decim_count;
        assign probe_comb_step[w] = reference.u_window[w].u_ddc.comb_step;
        assign probe_decim[w] = reference.u_window[w].u_ddc.decim;
        assign probe_slow_frame[w] = reference.u_window[w].u_writer.completing
            && reference.u_window[w].u_writer.decim == 2'd3 && reference.u_window[w].u_writer.size[1];
    end

    assign probe_enable = reference.window_enable;
    assign probe_engine_free = reference.engine_free;
    assign probe_bank_updates[0] = reference.update_valid_to_bank[0];
    assign probe_bank_updates[1] = reference.update_valid_to_bank[1];
    assign probe_dump_reads = reference.dump_read_valid;
    assign probe_abandon = reference.readout_abandon;
    assign probe_drop = reference.frame_dropped;

    logic       probe_idle_enable;

    assign probe_idle_enable = derivative.window_enable[IDLE_WINDOW];

    // RUN STATE
    int          seed = 1;
    longint      cycle_limit = 100000;
    longint      clk_cycles = 0;
    longint      cfg_cycles = 0;
    bit          outputs_known = 0;
    int unsigned random_state;

    // RESETS
    longint      reset_at [$];
    int          reset_kind [$];
    longint      core_release_at = 0;
    longint      config_release_at = 0;
    longint      protect_until = 0;
    int          resets_done [3];
    int          core_resets_enabled = 0;

    // STREAM
    int          ready_mode = 0;
    int          ready_low_percent = 0;
    longint      ready_mode_until = 0;
    longint      ready_low_run = 0;
    longint      ready_low_longest = 0;
    int          ready_changes = 0;
    longint      words_sent = 0;
    int          spectra_sent = 0;

    // ADC
    int          adc_mode = 0;
    longint      adc_mode_until = 0;
    int unsigned tone_phase = 0;
    int unsigned tone_step = 0;

    // SHADOW REGISTERS
    // Settings as the block holds them, and the settings each running window
    // took at its start.
    bit          shadow_enable [WINDOWS];
    int          shadow_ftw [WINDOWS];
    int          shadow_config [WINDOWS];
    int          shadow_offset [WINDOWS];
    int          shadow_integ [WINDOWS];
    int          started_config [WINDOWS];
    longint      started_at [WINDOWS];
    int          spectra_since_start [WINDOWS];

    // WRITE QUEUE
    // A write that names a window in write_wait goes out when that window's
    // decimation counter reads write_target, to place the disable inside a
    // comb sequence. One marked PAUSE waits write_target cfg_clk cycles.
    int          write_address [$];
    int          write_data [$];
    int          write_strobe [$];
    int          write_wait [$];
    int          write_target [$];
    int          write_waited = 0;
    longint      next_plan_at = 0;
    int          slow_window = 0;

    // AXI4-LITE MASTER
    bit          write_busy = 0;
    bit          write_address_sent = 0;
    bit          write_data_sent = 0;
    bit          write_answered = 0;
    int          write_address_delay = 0;
    int          write_data_delay = 0;
    int          bready_delay = 0;
    int          current_address = 0;
    int          current_data = 0;
    int          current_strobe = 0;
    bit          read_busy = 0;
    bit          read_answered = 0;
    int          read_gap = 0;
    int          rready_delay = 0;
    int          current_read = 0;
    bit          awready_before = 0;
    bit          wready_before = 0;
    bit          bvalid_before = 0;
    bit          arready_before = 0;
    bit          rvalid_before = 0;

    // COVERAGE
    int          idle_starts = 0;
    int          enables_at_decim [4];
    int          enables_at_size [3];
    int          slow_frames = 0;
    int          disables_at_decim [4];
    int          mid_comb_at_decim [4];
    int          running_writes = 0;
    int          skipped_writes = 0;
    longint      engines_busy = 0;
    longint      shared_bank = 0;
    longint      dump_beside_updates = 0;
    int          abandons = 0;
    int          drops = 0;
    int          status_reads [11];
    int          reads_done = 0;
    int          writes_done = 0;
    bit          enable_before [WINDOWS];

    // EXCEPTIONS
    bit          params_shown = 0;
    bit          rdata_excepted = 0;
    bit          rvalid_compared = 0;
    int          params_reads = 0;
    int          idle_reads = 0;
    int          idle_writes = 0;
    int          idle_enables_cleared = 0;
    longint      excepted_cycles = 0;

    // RANDOM NUMBERS
    function automatic int unsigned random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random_word() % limit);
    endfunction

    // SETTINGS
    function automatic int window_address(int window, int register);
        return WINDOW_BASE + WINDOW_STRIDE * window + register;
    endfunction

    function automatic int config_word(int decim, int size, int rebin, int shift, int bank, int slot);
        return decim | (size << 4) | (rebin << 8) | (shift << 16) | (bank << 24) | (slot << 28);
    endfunction

    // Two enabled windows never share a slot of one bank, a case that the
    // interface leaves undefined. Channel ranges of other slots may overlap.
    function automatic bit same_slot(int first, int second);
        return first[24] == second[24] && first[29:28] == second[29:28];
    endfunction

    function automatic bit clashes(int window, int config_value);
        for (int other = 0; other < WINDOWS; other++) begin
            if (other != window && shadow_enable[other] && (same_slot(config_value, shadow_config[other])
                                                             || same_slot(config_value, started_config[other]))) begin
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic int strobe_mask(int strobe);
        int mask;
        mask = 0;
        for (int lane = 0; lane < 4; lane++) begin
            if (strobe[lane]) begin
                mask |= 'hFF << (8 * lane);
            end
        end
        return mask;
    endfunction

    function automatic int merged(int old_value, int data, int strobe);
        return (old_value & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
    endfunction

    function automatic bit idle_register(int address);
        return address[11:8] == 4'h1 && address[7:5] == IDLE_WINDOW;
    endfunction

    // Reads that answer differently by design: PARAMS, and window 3, which
    // the reference does not decode.
    function automatic bit excepted_read(int address);
        return address[11:2] == PARAMS >> 2 || idle_register(address);
    endfunction

    function automatic int target_window(int address);
        if (address[11:8] != 4'h1 || address[7:5] >= WINDOWS) begin
            return -1;
        end
        return address[7:5];
    endfunction

    function automatic bit write_allowed(int address, int data, int strobe);
        int window;
        bit enable;
        int config_value;
        window = target_window(address);
        if (window < 0) begin
            return 1;
        end
        enable = shadow_enable[window];
        config_value = shadow_config[window];
        if (address[4:2] == 0) begin
            enable = merged(shadow_enable[window], data, strobe) & 1;
        end else if (address[4:2] == 2) begin
            config_value = merged(shadow_config[window], data, strobe) & CONFIG_MASK;
        end else begin
            return 1;
        end
        if (!enable) begin
            return 1;
        end
        if (clashes(window, config_value)) begin
            return 0;
        end
        return !shadow_enable[window] || !clashes(window, started_config[window]);
    endfunction

    function automatic void shadow_write(int address, int data, int strobe);
        int window;
        bit enable;
        window = target_window(address);
        writes_done++;
        if (window < 0) begin
            return;
        end
        if (shadow_enable[window] && address[4:2] != 0 && address[4:2] <= 4) begin
            running_writes++;
        end
        case (address[4:2])
            0: begin
                enable = merged(0, data, strobe) & 1;
                if (!shadow_enable[window] && enable) begin
                    window_started(window);
                    enables_at_decim[shadow_config[window] & 3]++;
                    enables_at_size[shadow_config[window][5:4] == 3 ? 2 : shadow_config[window][5:4]]++;
                end
                shadow_enable[window] = enable;
            end
            1: shadow_ftw[window] = merged(shadow_ftw[window], data, strobe) & 'hFF_FFFF;
            2: shadow_config[window] = merged(shadow_config[window], data, strobe) & CONFIG_MASK;
            3: shadow_offset[window] = merged(shadow_offset[window], data, strobe) & 'hFF;
            4: shadow_integ[window] = merged(shadow_integ[window], data, strobe) & 'hFFFF;
            default: ;
        endcase
    endfunction

    function automatic void window_started(int window);
        started_config[window] = shadow_config[window];
        started_at[window] = clk_cycles;
        spectra_since_start[window] = 0;
    endfunction

    function automatic void shadow_clear();
        for (int w = 0; w < WINDOWS; w++) begin
            shadow_enable[w] = 0;
            shadow_ftw[w] = 0;
            shadow_config[w] = 0;
            shadow_offset[w] = 0;
            shadow_integ[w] = 0;
        end
    endfunction

    // PLANNER
    function automatic void queue_write(int address, int data, int strobe = 'hF, int wait_window = -1,
                                        int target = 0);
        write_address.push_back(address);
        write_data.push_back(data);
        write_strobe.push_back(strobe);
        write_wait.push_back(wait_window);
        write_target.push_back(target);
    endfunction

    // Decimations not yet disabled mid-comb are chosen more often, and
    // otherwise the short ones, for more spectra per run.
    function automatic int choose_decim();
        int missing [$];
        for (int decim = 0; decim < 4; decim++) begin
            if (mid_comb_at_decim[decim] == 0) begin
                missing.push_back(decim);
            end
        end
        if (missing.size() > 0 && random_below(3) != 0) begin
            return missing[random_below(missing.size())];
        end
        case (random_below(10))
            0, 1, 2, 3: return 0;
            4, 5, 6: return 1;
            7, 8: return 2;
            default: return 3;
        endcase
    endfunction

    // Sizes of 64 and 128 points are favoured, for more spectra per run.
    function automatic int choose_size();
        case (random_below(10))
            0, 1, 2, 3: return 0;
            4, 5, 6: return 1;
            default: return 2 + random_below(2);
        endcase
    endfunction

    function automatic int choose_config(int window, int decim);
        int candidate;
        for (int attempt = 0; attempt < 40; attempt++) begin
            candidate = config_word(decim, choose_size(), random_below(4),
                                    random_below(4) == 0 ? random_below(32) : random_below(12),
                                    random_below(2), random_below(4));
            if (!clashes(window, candidate)) begin
                return candidate;
            end
        end
        return -1;
    endfunction

    function automatic int choose_offset();
        case (random_below(8))
            0, 1: return 0;
            2: return random_below(256);
            default: return random_below(16);
        endcase
    endfunction

    function automatic void plan_settings(int window, int config_value, int offset, int integ);
        queue_write(window_address(window, FREQ), random_word() & 'hFF_FFFF);
        queue_write(window_address(window, CONFIG), config_value | (random_word() & ~CONFIG_MASK));
        queue_write(window_address(window, OFFSET), offset);
        queue_write(window_address(window, INTEG), integ);
    endfunction

    function automatic int choose_integ();
        return random_below(8) == 0 ? random_below(9) : random_below(3);
    endfunction

    function automatic void plan_enable(int window, int config_value, int offset);
        plan_settings(window, config_value, offset, choose_integ());
        queue_write(window_address(window, CTRL), 1);
    endfunction

    // The disable is timed against the decimation counter in two of three
    // cases. A disable sent when the counter reads 3 stops the window's clock
    // on the first comb step, and one sent after the capture on a later step.
    function automatic void plan_disable(int window);
        if (random_below(3) != 0) begin
            queue_write(window_address(window, CTRL), 0, 'hF, window, 3 - random_below(7));
        end else begin
            queue_write(window_address(window, CTRL), 0);
        end
    endfunction

    // Window 3 of the derivative gets random settings, which may take the
    // slot of a running window, and a CTRL write that would enable it.
    // write_drive clears the enable bit of every write to its CTRL, so
    // window 3 stays off in every run.
    function automatic void plan_idle_window();
        queue_write(window_address(IDLE_WINDOW, FREQ), random_word());
        queue_write(window_address(IDLE_WINDOW, CONFIG), random_word());
        queue_write(window_address(IDLE_WINDOW, OFFSET), random_word());
        queue_write(window_address(IDLE_WINDOW, INTEG), random_word());
        queue_write(window_address(IDLE_WINDOW, CTRL), random_word() | 1);
    endfunction

    // All windows idle: every one starts at OFFSET 0, with the enables
    // written back to back. In the first start of a run one window runs 256
    // points at decimation 128, and the other two share a bank at 256 points,
    // decimation 32 and REBIN 8. The second of them starts 60 to 180 cycles
    // after the first, so both engines read out into one bank together and
    // the first one's spectrum is dumped while the second still updates.
    function automatic void plan_idle_start(bit first);
        int order [WINDOWS];
        bit chosen [WINDOWS];
        int bank;
        int decim;
        int slot;
        int config_value;
        plan_idle_window();
        for (int w = 0; w < WINDOWS; w++) begin
            order[w] = w;
        end
        for (int w = WINDOWS - 1; w > 0; w--) begin
            int other;
            int held;
            other = random_below(w + 1);
            held = order[w];
            order[w] = order[other];
            order[other] = held;
        end
        if (first) begin
            bank = random_below(2);
            slot = random_below(4);
            slow_window = order[0];
            plan_settings(order[0], config_word(3, 2 + random_below(2), 2 + random_below(2), random_below(10),
                                                1 - bank, random_below(4)), 0, choose_integ());
            plan_settings(order[1], config_word(1, 2, 3, random_below(8), bank, slot), 0, 1);
            plan_settings(order[2], config_word(1, 2 + random_below(2), 3, random_below(8), bank,
                                                (slot + 1 + random_below(3)) % 4), 0, 1);
            queue_write(window_address(order[0], CTRL), 1);
            queue_write(window_address(order[1], CTRL), 1);
            queue_write(0, 0, 0, PAUSE, 30 + random_below(60));
            queue_write(window_address(order[2], CTRL), 1);
            idle_starts++;
            return;
        end
        for (int w = 0; w < WINDOWS; w++) begin
            chosen[w] = w == 0 || random_below(3) != 0;
            if (chosen[w]) begin
                decim = choose_decim();
                config_value = config_word(decim, choose_size(), random_below(4), random_below(12),
                                           random_below(2), random_below(4));
                // later windows of this start may not land on earlier ones
                for (int attempt = 0; attempt < 40 && write_queue_claims(config_value); attempt++) begin
                    config_value = config_word(decim, choose_size(), random_below(4), random_below(12),
                                               random_below(2), random_below(4));
                end
                plan_settings(order[w], config_value, 0, choose_integ());
            end
        end
        for (int w = 0; w < WINDOWS; w++) begin
            if (chosen[w]) begin
                queue_write(window_address(order[w], CTRL), 1);
            end
        end
        idle_starts++;
    endfunction

    // Whether a CONFIG write already queued takes the same slot.
    function automatic bit write_queue_claims(int config_value);
        for (int entry = 0; entry < write_address.size(); entry++) begin
            if (write_address[entry][4:0] == CONFIG && target_window(write_address[entry]) >= 0
                    && same_slot(write_data[entry], config_value)) begin
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic void plan_action();
        int action;
        int window;
        int config_value;
        int draw;
        bit any_enabled;
        any_enabled = 0;
        for (int w = 0; w < WINDOWS; w++) begin
            any_enabled |= shadow_enable[w];
        end
        if (random_below(3) == 0) begin
            queue_write(window_address(IDLE_WINDOW, 4 * random_below(8)), random_word(), random_below(16));
        end
        if (!any_enabled) begin
            plan_idle_start(0);
            return;
        end

        // The slow window is left alone until the run's second half.
        do begin
            window = random_below(WINDOWS);
        end while (clk_cycles < protect_until && window == slow_window);

        // A running window at a decimation not yet disabled mid-comb is
        // disabled on time, and in half the cases enabled again.
        if (shadow_enable[window] && mid_comb_at_decim[started_config[window] & 3] == 0) begin
            queue_write(window_address(window, CTRL), 0, 'hF, window, 3 - random_below(7));
            if (random_below(2) == 0) begin
                queue_write(0, 0, 0, PAUSE, random_below(100));
                queue_write(window_address(window, CTRL), 1);
            end
            return;
        end

        // A window is mostly left to send a spectrum before it stops.
        draw = random_below(100);
        if (!shadow_enable[window] && draw < 80) begin
            action = ACTION_ENABLE;
        end else if (draw < 45 && spectra_since_start[window] == 0 && clk_cycles - started_at[window] < 40000
                     && random_below(4) != 0) begin
            action = ACTION_SETTINGS;
        end else if (draw < 25) begin
            action = ACTION_TOGGLE;
        end else if (draw < 45) begin
            action = ACTION_DISABLE;
        end else if (draw < 85) begin
            action = ACTION_SETTINGS;
        end else begin
            action = ACTION_STRAY;
        end

        case (action)
            ACTION_ENABLE: begin
                config_value = choose_config(window, choose_decim());
                if (config_value >= 0) begin
                    plan_enable(window, config_value, choose_offset());
                end
            end
            ACTION_DISABLE: plan_disable(window);
            ACTION_TOGGLE: begin
                plan_disable(window);
                if (random_below(2) == 0) begin
                    config_value = choose_config(window, shadow_config[window] & 3);
                    if (config_value >= 0) begin
                        queue_write(window_address(window, CONFIG), config_value);
                    end
                end
                queue_write(window_address(window, CTRL), 1);
            end
            ACTION_SETTINGS: begin
                case (random_below(5))
                    0: queue_write(window_address(window, FREQ), random_word(), random_below(16));
                    1: begin
                        config_value = choose_config(window, choose_decim());
                        if (config_value >= 0) begin
                            queue_write(window_address(window, CONFIG), config_value,
                                        random_below(2) == 0 ? 'hF : random_below(16));
                        end
                    end
                    2: queue_write(window_address(window, OFFSET), random_word(), random_below(16));
                    3: queue_write(window_address(window, INTEG), random_below(6), random_below(16));
                    default: queue_write(window_address(window, CTRL), (random_word() & ~1) | shadow_enable[window]);
                endcase
            end
            default: begin
                case (random_below(6))
                    0: queue_write(window_address(window, FRAMES + 4 * random_below(3)), random_word());
                    1: queue_write(ENGINE0_CYCLES + 4 * random_below(2), random_word());
                    2: queue_write(window_address(3 + random_below(5), random_below(8) * 4), random_word());
                    3: queue_write(window_address(IDLE_WINDOW, random_below(8) * 4), random_word(), random_below(16));
                    4: queue_write(PARAMS, random_word());
                    default: queue_write(random_word() & 'hEFC, random_word());
                endcase
            end
        endcase
    endfunction

    // RESET SCHEDULE
    // No reset comes in the first half of a run, so the slow window can
    // complete a frame. The first three resets are one of each kind, and the
    // gaps leave room for all three.
    function automatic void plan_resets();
        longint at;
        longint span;
        int kinds [3];
        int count;
        kinds[0] = RESET_CORE;
        kinds[1] = RESET_CONFIG;
        kinds[2] = RESET_BOTH;
        for (int k = 2; k > 0; k--) begin
            int other;
            int held;
            other = random_below(k + 1);
            held = kinds[k];
            kinds[k] = kinds[other];
            kinds[other] = held;
        end
        span = cycle_limit - protect_until - 3000;
        at = protect_until;
        count = 0;
        while (1) begin
            at += span / 10 + random_below(int'(span / 5));
            if (at > cycle_limit - 3000) begin
                break;
            end
            reset_at.push_back(at);
            reset_kind.push_back(count < 3 ? kinds[count] : random_below(3));
            count++;
        end
    endfunction

    // AXI4-LITE MASTER
    // Either reset cuts the transfers short. A write that has not answered
    // is lost, and so is the rest of the queue, which counted on it.
    function automatic void abort_transfers();
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_arvalid = 0;
        s_axil_bready = 1;
        s_axil_rready = 1;
        write_busy = 0;
        read_busy = 0;
        write_address.delete();
        write_data.delete();
        write_strobe.delete();
        write_wait.delete();
        write_target.delete();
        write_waited = 0;
    endfunction

    // Handshakes of the cfg_clk edge just passed, from the levels that each
    // side held before it.
    function automatic void lite_edge();
        if (write_busy) begin
            if (s_axil_awvalid && awready_before) begin
                s_axil_awvalid = 0;
                write_address_sent = 1;
            end
            if (s_axil_wvalid && wready_before) begin
                s_axil_wvalid = 0;
                write_data_sent = 1;
            end
            if (write_answered && bvalid_before && s_axil_bready) begin
                write_busy = 0;
            end else if (!write_answered && derivative_bvalid) begin
                write_answered = 1;
                shadow_write(current_address, current_data, current_strobe);
            end
        end
        if (read_busy) begin
            if (s_axil_arvalid && arready_before) begin
                s_axil_arvalid = 0;
            end
            if (read_answered && rvalid_before && s_axil_rready) begin
                read_busy = 0;
                reads_done++;
                count_status_read(current_read);
            end else if (!read_answered && derivative_rvalid) begin
                read_answered = 1;
            end
        end
    endfunction

    function automatic void count_status_read(int address);
        int window;
        window = target_window(address);
        if (window >= 0 && address[4:2] >= 5) begin
            status_reads[3 * window + address[4:2] - 5]++;
        end else if (address[11:2] == ENGINE0_CYCLES >> 2) begin
            status_reads[9]++;
        end else if (address[11:2] == ENGINE1_CYCLES >> 2) begin
            status_reads[10]++;
        end
    endfunction

    // The counter is seen at every other value, so either of two neighbours
    // will do. A target below 0 counts back from R.
    function automatic bit decim_count_near(int window, int target);
        int period;
        int wanted;
        period = 16 << probe_decim[window];
        wanted = (target + period) % period;
        return probe_decim_count[window] == wanted || probe_decim_count[window] == (wanted + 1) % period;
    endfunction

    function automatic bit write_held();
        if (write_wait[0] == PAUSE) begin
            return write_waited < write_target[0];
        end
        return write_wait[0] >= 0 && write_waited < 400 && !decim_count_near(write_wait[0], write_target[0]);
    endfunction

    function automatic void write_drive();
        int wait_kind;
        if (write_busy) begin
            if (!write_address_sent && !s_axil_awvalid) begin
                if (write_address_delay == 0) begin
                    s_axil_awvalid = 1;
                end else begin
                    write_address_delay--;
                end
            end
            if (!write_data_sent && !s_axil_wvalid) begin
                if (write_data_delay == 0) begin
                    s_axil_wvalid = 1;
                end else begin
                    write_data_delay--;
                end
            end
            if (write_answered && !s_axil_bready) begin
                if (bready_delay == 0) begin
                    s_axil_bready = 1;
                end else begin
                    bready_delay--;
                end
            end
        end else if (rst_n && cfg_rst_n && write_address.size() > 0) begin
            if (write_held()) begin
                write_waited++;
            end else begin
                current_address = write_address.pop_front();
                current_data = write_data.pop_front();
                current_strobe = write_strobe.pop_front();
                wait_kind = write_wait.pop_front();
                void'(write_target.pop_front());
                write_waited = 0;
                if (wait_kind == PAUSE) begin
                    return;
                end
                // window 3 stays off: a write to its CTRL goes out with the enable bit clear
                if (idle_register(current_address)) begin
                    idle_writes++;
                    if (current_address[4:2] == 0) begin
                        idle_enables_cleared += current_data[0] & current_strobe[0];
                        current_data &= ~1;
                    end
                end
                if (!write_allowed(current_address, current_data, current_strobe)) begin
                    skipped_writes++;
                end else begin
                    write_busy = 1;
                    write_address_sent = 0;
                    write_data_sent = 0;
                    write_answered = 0;
                    write_address_delay = random_below(4) == 0 && wait_kind < 0 ? random_below(4) : 0;
                    write_data_delay = random_below(4) == 0 && wait_kind < 0 ? random_below(4) : 0;
                    bready_delay = random_below(4) == 0 ? random_below(6) : 0;
                    s_axil_bready = bready_delay == 0;
                    s_axil_awaddr = current_address[11:0] | random_below(4);
                    s_axil_wdata = current_data;
                    s_axil_wstrb = current_strobe[3:0];
                    s_axil_awvalid = write_address_delay == 0;
                    s_axil_wvalid = write_data_delay == 0;
                end
            end
        end
    endfunction

    function automatic void read_drive();
        if (read_busy) begin
            if (read_answered && !s_axil_rready) begin
                if (rready_delay == 0) begin
                    s_axil_rready = 1;
                end else begin
                    rready_delay--;
                end
            end
        end else if (read_gap > 0) begin
            read_gap--;
        end else if (rst_n && cfg_rst_n) begin
            case (random_below(20))
                0, 1, 2, 3, 4, 5, 6, 7, 8: current_read = window_address(random_below(WINDOWS),
                                                                         FRAMES + 4 * random_below(3));
                9, 10: current_read = ENGINE0_CYCLES + 4 * random_below(2);
                11, 12, 13: current_read = window_address(random_below(WINDOWS), 4 * random_below(5));
                14, 15: current_read = random_below(2) == 0 ? 0 : SATURATED;
                16, 17: current_read = random_word() & 'hFFF;
                18: current_read = window_address(IDLE_WINDOW, 4 * random_below(8));
                default: current_read = PARAMS;
            endcase
            // the first answer of a run shows both window counts
            if (!params_shown) begin
                current_read = PARAMS;
            end
            read_busy = 1;
            read_answered = 0;
            read_gap = random_below(4) == 0 ? random_below(40) : random_below(4);
            rready_delay = random_below(4) == 0 ? random_below(6) : 0;
            s_axil_rready = rready_delay == 0;
            s_axil_araddr = current_read[11:0] | random_below(4);
            s_axil_arvalid = 1;
        end
    endfunction

    // RESETS
    function automatic void reset_drive();
        int kind;
        int length;
        if (!rst_n && clk_cycles >= core_release_at) begin
            rst_n = 1;
            for (int w = 0; w < WINDOWS; w++) begin
                if (shadow_enable[w]) begin
                    window_started(w);
                end
            end
        end
        if (!cfg_rst_n && clk_cycles >= config_release_at) begin
            cfg_rst_n = 1;
        end
        if (reset_at.size() == 0 || clk_cycles < reset_at[0] || !rst_n || !cfg_rst_n) begin
            return;
        end
        void'(reset_at.pop_front());
        kind = reset_kind.pop_front();
        resets_done[kind]++;
        length = random_below(4) == 0 ? 1 + random_below(60) : 1 + random_below(8);
        if (kind == RESET_CORE && (shadow_enable[0] || shadow_enable[1] || shadow_enable[2])) begin
            core_resets_enabled++;
        end
        if (kind != RESET_CONFIG) begin
            rst_n = 0;
            core_release_at = clk_cycles + length;
        end
        if (kind != RESET_CORE) begin
            cfg_rst_n = 0;
            config_release_at = clk_cycles + (kind == RESET_BOTH ? 1 + random_below(2 * length) : length);
            shadow_clear();
        end
        abort_transfers();
    endfunction

    // STREAM READY
    // Held high, toggling at random, or held low for long stretches that
    // outlast the readout admission limit of 2048 cycles.
    function automatic void ready_drive();
        logic ready;
        if (clk_cycles >= ready_mode_until) begin
            ready_mode = random_below(clk_cycles < cycle_limit / 5 ? 9 : 10);
            case (ready_mode)
                0, 1, 2, 3: ready_mode_until = clk_cycles + 500 + random_below(8000);
                4, 5, 6, 7, 8: begin
                    ready_low_percent = 10 + random_below(60);
                    ready_mode_until = clk_cycles + 500 + random_below(8000);
                end
                default: ready_mode_until = clk_cycles + 2500 + random_below(9000);
            endcase
        end
        case (ready_mode)
            0, 1, 2, 3: ready = 1;
            4, 5, 6, 7, 8: ready = random_below(100) >= ready_low_percent;
            default: ready = 0;
        endcase
        if (ready != m_axis_tready) begin
            ready_changes++;
        end
        m_axis_tready = ready;
        ready_low_run = ready ? 0 : ready_low_run + 1;
        if (ready_low_run > ready_low_longest) begin
            ready_low_longest = ready_low_run;
        end
    endfunction

    // ADC SAMPLES
    // Full-scale noise, a tone with noise, small noise, or the two extremes.
    // A sample never repeats the one before, so an input register that held
    // for a cycle would show.
    function automatic void adc_drive();
        int value;
        if (clk_cycles >= adc_mode_until) begin
            adc_mode = random_below(4);
            adc_mode_until = clk_cycles + 2000 + random_below(10000);
            tone_step = random_word() & 'hFF_FFFF;
        end
        case (adc_mode)
            0: value = random_below(256);
            1: begin
                tone_phase += tone_step;
                value = (tone_phase[23] ? -1 : 1) * (20 + tone_phase[22:17]) + random_below(33) - 16;
            end
            2: value = random_below(5) - 2;
            default: value = random_below(2) == 0 ? -128 : 127;
        endcase
        adc_data = value[7:0] == adc_data ? value[7:0] ^ 8'h01 : value[7:0];
        scan_in = random_word();
    endfunction

    // COMPARISON
    // Every output port of both copies, as four-state values.
    function automatic void compare_port(string name, int width, logic [31:0] derivative_value,
                                         logic [31:0] reference_value, bit on_cfg_clk);
        if (derivative_value !== reference_value) begin
            $error("LOCKSTEP MISMATCH on %s at clk cycle %0d%s (%0t): derivative %0d'h%0h, ECO 1 %0d'h%0h",
                   name, clk_cycles, on_cfg_clk ? $sformatf(", cfg_clk cycle %0d", cfg_cycles) : "", $time,
                   width, derivative_value, width, reference_value);
            $finish;
        end
    endfunction

    function automatic void show_params();
        params_shown = 1;
        $display("LOCKSTEP PARAMS derivative 0x%08h reference 0x%08h", derivative_rdata, reference_rdata);
        if (derivative_rdata[3:0] !== 4'd4 || reference_rdata[3:0] !== 4'd3) begin
            $error("LOCKSTEP PARAMS window counts %0d and %0d, not 4 and 3",
                   derivative_rdata[3:0], reference_rdata[3:0]);
            $finish;
        end
    endfunction

    // RDATA EXCEPTION
    // An answer lands in rdata with the rise of rvalid and stays there until
    // the next answer or a configuration reset. Only for that span, and only
    // for the answer of an excepted read, is rdata left out. The handshakes
    // and rresp are compared throughout.
    function automatic void follow_rdata();
        if (!cfg_rst_n) begin
            rdata_excepted = 0;
        end else if (derivative_rvalid && !rvalid_compared) begin
            rdata_excepted = excepted_read(current_read);
            if (current_read[11:2] == PARAMS >> 2) begin
                params_reads++;
                if (!params_shown) begin
                    show_params();
                end
            end else if (rdata_excepted) begin
                idle_reads++;
            end
        end
        rvalid_compared = derivative_rvalid;
        excepted_cycles += rdata_excepted;
    endfunction

    function automatic void compare_outputs();
        compare_port("m_axis_tdata", 32, derivative_tdata, reference_tdata, 0);
        compare_port("m_axis_tvalid", 1, derivative_tvalid, reference_tvalid, 0);
        compare_port("m_axis_tlast", 1, derivative_tlast, reference_tlast, 0);
        compare_port("m_axis_tdest", 3, derivative_tdest, reference_tdest, 0);
        compare_port("s_axil_awready", 1, derivative_awready, reference_awready, 1);
        compare_port("s_axil_wready", 1, derivative_wready, reference_wready, 1);
        compare_port("s_axil_bresp", 2, derivative_bresp, reference_bresp, 1);
        compare_port("s_axil_bvalid", 1, derivative_bvalid, reference_bvalid, 1);
        compare_port("s_axil_arready", 1, derivative_arready, reference_arready, 1);
        compare_port("s_axil_rresp", 2, derivative_rresp, reference_rresp, 1);
        compare_port("s_axil_rvalid", 1, derivative_rvalid, reference_rvalid, 1);
        follow_rdata();
        if (!rdata_excepted) begin
            compare_port($sformatf("s_axil_rdata (answer to 0x%03h)", current_read[11:0]), 32, derivative_rdata,
                         reference_rdata, 1);
        end
        compare_port("scan_out", 8, derivative_scan_out, reference_scan_out, 0);
        if (outputs_known && $isunknown({derivative_tdata, derivative_tvalid, derivative_tlast, derivative_tdest,
                                         derivative_awready, derivative_wready, derivative_bresp, derivative_bvalid,
                                         derivative_arready, derivative_rdata, derivative_rresp, derivative_rvalid,
                                         derivative_scan_out})) begin
            $error("LOCKSTEP UNKNOWN output after reset at clk cycle %0d (%0t): tdata %h tvalid %b rdata %h",
                   clk_cycles, $time, derivative_tdata, derivative_tvalid, derivative_rdata);
            $finish;
        end
        if (outputs_known && probe_idle_enable !== 1'b0) begin
            $error("LOCKSTEP WINDOW 3 ENABLED in the derivative at clk cycle %0d (%0t)", clk_cycles, $time);
            $finish;
        end
    endfunction

    // COVERAGE
    function automatic void count_coverage();
        for (int w = 0; w < WINDOWS; w++) begin
            if (enable_before[w] && !probe_enable[w]) begin
                disables_at_decim[probe_decim[w]]++;
                if (probe_comb_step[w] != 0) begin
                    mid_comb_at_decim[probe_decim[w]]++;
                end
            end
            enable_before[w] = probe_enable[w];
            slow_frames += probe_slow_frame[w];
        end
        engines_busy += probe_engine_free == 2'b00;
        for (int bank = 0; bank < 2; bank++) begin
            shared_bank += probe_bank_updates[bank] == 2'b11;
            dump_beside_updates += probe_dump_reads[bank] && probe_bank_updates[bank] != 2'b00;
        end
        abandons += $countones(probe_abandon);
        drops += $countones(probe_drop);
    endfunction

    function automatic string gap(bit missing, string name);
        return missing ? {" ", name, ","} : "";
    endfunction

    function automatic string coverage_gaps();
        string gaps;
        gaps = {gap(idle_starts == 0, "idle start"),
                gap(slow_frames == 0, "frame at decimation 128 and 256 points"),
                gap(running_writes == 0, "settings written while running"),
                gap(engines_busy == 0, "both engines busy"),
                gap(shared_bank == 0, "both engines on one bank"),
                gap(dump_beside_updates == 0, "dump beside updates"),
                gap(ready_low_longest < 2048, "tready low for 2048 cycles"),
                gap(ready_changes < 100, "tready toggling"),
                gap(resets_done[RESET_CORE] == 0, "core reset alone"),
                gap(resets_done[RESET_CONFIG] == 0, "configuration reset alone"),
                gap(resets_done[RESET_BOTH] == 0, "both resets"),
                gap(core_resets_enabled == 0, "core reset with an enable set"),
                gap(spectra_sent == 0, "spectrum sent"),
                gap(!params_shown, "PARAMS shown"),
                gap(params_reads < 2, "PARAMS read after the first"),
                gap(idle_reads == 0, "window 3 read"),
                gap(idle_writes == 0, "window 3 written"),
                gap(idle_enables_cleared == 0, "window 3 enable cleared")};
        for (int decim = 0; decim < 4; decim++) begin
            gaps = {gaps, gap(enables_at_decim[decim] == 0, $sformatf("enable at decimation %0d", 16 << decim)),
                    gap(mid_comb_at_decim[decim] == 0, $sformatf("mid-comb disable at decimation %0d", 16 << decim))};
        end
        for (int size = 0; size < 3; size++) begin
            gaps = {gaps, gap(enables_at_size[size] == 0, $sformatf("enable at %0d points", 64 << size))};
        end
        for (int register = 0; register < 11; register++) begin
            gaps = {gaps, gap(status_reads[register] == 0, $sformatf("status register read %0d", register))};
        end
        return gaps;
    endfunction

    function automatic void finish_run();
        string gaps;
        $display("LOCKSTEP seed %0d: %0d clk cycles and %0d cfg_clk cycles compared", seed, clk_cycles, cfg_cycles);
        $display("LOCKSTEP stimulus: %0d writes (%0d skipped, %0d to running windows), %0d reads, %0d words %s",
                 writes_done, skipped_writes, running_writes, reads_done, words_sent,
                 $sformatf("and %0d spectra sent", spectra_sent));
        $display("LOCKSTEP windows: %0d idle starts, enables at decimation 16/32/64/128 %0d %0d %0d %0d, %s",
                 idle_starts, enables_at_decim[0], enables_at_decim[1], enables_at_decim[2], enables_at_decim[3],
                 $sformatf("at 64/128/256 points %0d %0d %0d, %0d frames at decimation 128 and 256 points",
                           enables_at_size[0], enables_at_size[1], enables_at_size[2], slow_frames));
        $display("LOCKSTEP disables: at decimation 16/32/64/128 %0d %0d %0d %0d, of them mid-comb %0d %0d %0d %0d",
                 disables_at_decim[0], disables_at_decim[1], disables_at_decim[2], disables_at_decim[3],
                 mid_comb_at_decim[0], mid_comb_at_decim[1], mid_comb_at_decim[2], mid_comb_at_decim[3]);
        $display("LOCKSTEP engines: %0d cycles both busy, %0d both on one bank, %0d dump beside updates, %s",
                 engines_busy, shared_bank, dump_beside_updates,
                 $sformatf("%0d drops, %0d abandoned readouts", drops, abandons));
        $display("LOCKSTEP stream: tready low for up to %0d cycles, %0d changes", ready_low_longest, ready_changes);
        $display("LOCKSTEP resets: %0d core (%0d with an enable set), %0d configuration, %0d both",
                 resets_done[RESET_CORE], core_resets_enabled, resets_done[RESET_CONFIG], resets_done[RESET_BOTH]);
        $display("LOCKSTEP exceptions: %0d PARAMS reads, %0d reads and %0d writes of window 3 %s, %s",
                 params_reads, idle_reads, idle_writes,
                 $sformatf("(%0d enables cleared)", idle_enables_cleared),
                 $sformatf("rdata left out on %0d clk cycles", excepted_cycles));
        $display("LOCKSTEP status reads: FRAMES/DROPS/SPECTRA %0d %0d %0d, %0d %0d %0d, %0d %0d %0d, %s",
                 status_reads[0], status_reads[1], status_reads[2], status_reads[3], status_reads[4],
                 status_reads[5], status_reads[6], status_reads[7], status_reads[8],
                 $sformatf("ENGINE_CYCLES %0d %0d", status_reads[9], status_reads[10]));
        gaps = coverage_gaps();
        if (gaps != "") begin
            $error("LOCKSTEP COVERAGE seed %0d missed:%s", seed, gaps);
        end else begin
            $display("LOCKSTEP PASS seed %0d", seed);
        end
        $finish;
    endfunction

    // CLOCKS
    // cfg_clk rises with every other clk rise, in the same time step.
    initial begin
        forever begin
            #(CLK_PERIOD / 2.0);
            clk = 1'b1;
            cfg_clk = !cfg_clk;
            #(CLK_PERIOD / 2.0);
            clk = 1'b0;
        end
    end

    // CYCLE LOOP
    // Outputs are compared and inputs change at the falling edge of clk,
    // half a period from every active edge. The AXI4-Lite side acts at the
    // falling edges that follow a cfg_clk rise.
    always @(negedge clk) begin
        clk_cycles++;
        compare_outputs();
        count_coverage();
        if (cfg_clk) begin
            cfg_cycles++;
            lite_edge();
        end
        if (clk_cycles >= cycle_limit) begin
            finish_run();
        end

        reset_drive();
        if (!outputs_known && rst_n && cfg_rst_n && clk_cycles > 8) begin
            outputs_known = 1;
        end
        ready_drive();
        adc_drive();
        if (derivative_tvalid && m_axis_tready && rst_n) begin
            words_sent++;
            if (derivative_tlast) begin
                spectra_sent++;
                spectra_since_start[derivative_tdest]++;
            end
        end

        if (cfg_clk) begin
            if (!write_busy && write_address.size() == 0 && rst_n && cfg_rst_n && clk_cycles >= next_plan_at) begin
                if (next_plan_at == 0) begin
                    plan_idle_start(1);
                    next_plan_at = 20000 + random_below(6000);
                end else begin
                    plan_action();
                    next_plan_at = clk_cycles + 500 + random_below(3500);
                end
            end
            write_drive();
            read_drive();
        end else begin
            awready_before = derivative_awready;
            wready_before = derivative_wready;
            bvalid_before = derivative_bvalid;
            arready_before = derivative_arready;
            rvalid_before = derivative_rvalid;
        end
    end

    // RUN
    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycle_limit));
        random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
        void'(random_word());
        protect_until = cycle_limit / 2;
        core_release_at = 4 + random_below(12);
        config_release_at = 4 + random_below(12);
        shadow_clear();
        for (int w = 0; w < WINDOWS; w++) begin
            started_config[w] = 0;
            started_at[w] = 0;
            spectra_since_start[w] = 0;
            enable_before[w] = 0;
        end
        plan_resets();

        // The resets fall 1 ns into the run, so every flop sees their edge.
        #1;
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        $display("LOCKSTEP seed %0d, %0d clk cycles, %0d resets planned", seed, cycle_limit, reset_at.size());
    end

endmodule
