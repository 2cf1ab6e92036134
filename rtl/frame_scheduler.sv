// Frame scheduler: earliest-deadline grants, readout admission, integrations and spectra.
module frame_scheduler #(
    parameter int NUM_WINDOWS = 4
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,

    // windows
    input  logic [NUM_WINDOWS-1:0]    window_active,
    input  logic [4*NUM_WINDOWS-1:0]  window_generation,
    input  logic [2*NUM_WINDOWS-1:0]  window_size,
    input  logic [2*NUM_WINDOWS-1:0]  window_rebin,
    input  logic [5*NUM_WINDOWS-1:0]  window_shift,
    input  logic [NUM_WINDOWS-1:0]    window_bank,
    input  logic [2*NUM_WINDOWS-1:0]  window_slot,
    input  logic [16*NUM_WINDOWS-1:0] window_integ,
    input  logic [NUM_WINDOWS-1:0]    window_reading,       // a copy reads the window buffer
    input  logic [NUM_WINDOWS-1:0]    frame_settled,
    input  logic [15*NUM_WINDOWS-1:0] frame_countdown,
    input  logic [8*NUM_WINDOWS-1:0]  frame_address,
    input  logic [NUM_WINDOWS-1:0]    frame_dropped,
    output logic [NUM_WINDOWS-1:0]    frame_taken,

    // engines
    input  logic [1:0]                engine_free,
    input  logic [1:0]                readout_request,
    input  logic [1:0]                readout_done,
    output logic [1:0]                grant_valid,
    output logic [5:0]                grant_window,
    output logic [15:0]               grant_address,        // window buffer address of word 0
    output logic [3:0]                grant_size,
    output logic [3:0]                grant_rebin,
    output logic [9:0]                grant_shift,
    output logic [1:0]                grant_bank,
    output logic [3:0]                grant_slot,
    output logic [1:0]                cancel,
    output logic [1:0]                readout_admit,
    output logic [1:0]                readout_first,
    output logic [1:0]                readout_abandon,

    // spectrum output
    input  logic                      dump_idle,
    input  logic                      dump_reads_done,
    input  logic                      spectrum_sent,
    input  logic [2:0]                spectrum_window,
    output logic                      dump_start,
    output logic [2:0]                dump_window,
    output logic                      dump_bank,
    output logic [7:0]                dump_first_channel,
    output logic [8:0]                dump_count,

    // status
    output logic [32*NUM_WINDOWS-1:0] status_frames,
    output logic [32*NUM_WINDOWS-1:0] status_drops,
    output logic [32*NUM_WINDOWS-1:0] status_spectra
);

    // WINDOW FIELDS
    logic [3:0]  generation [NUM_WINDOWS];
    logic [1:0]  size [NUM_WINDOWS];
    logic [1:0]  rebin [NUM_WINDOWS];
    logic [4:0]  shift [NUM_WINDOWS];
    logic [1:0]  slot [NUM_WINDOWS];
    logic [15:0] integ [NUM_WINDOWS];
    logic [14:0] countdown [NUM_WINDOWS];
    logic [7:0]  address [NUM_WINDOWS];

    for (genvar w = 0; w < NUM_WINDOWS; w++) begin : g_fields
        assign generation[w] = window_generation[4*w +: 4];
        assign size[w] = window_size[2*w +: 2];
        assign rebin[w] = window_rebin[2*w +: 2];
        assign shift[w] = window_shift[5*w +: 5];
        assign slot[w] = window_slot[2*w +: 2];
        assign integ[w] = window_integ[16*w +: 16];
        assign countdown[w] = frame_countdown[15*w +: 15];
        assign address[w] = frame_address[8*w +: 8];
    end

    // DEADLINE ORDER
    logic [NUM_WINDOWS-1:0] ahead [NUM_WINDOWS];    // ahead[i][j]: window i goes before window j
    logic [NUM_WINDOWS-1:0] spare;                  // countdown not yet at 0 in the grant cycle

    // The countdowns are compared a cycle ahead of the grant. All of them
    // count down together, so the order holds for every settled window.
    for (genvar i = 0; i < NUM_WINDOWS; i++) begin : g_row
        assign ahead[i][i] = 1'b1;

        for (genvar j = i + 1; j < NUM_WINDOWS; j++) begin : g_pair
            logic earlier;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    earlier <= 1'b0;
                end else begin
                    earlier <= (countdown[i] <= countdown[j]);
                end
            end

            assign ahead[i][j] = earlier;
            assign ahead[j][i] = ~earlier;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                spare[i] <= 1'b0;
            end else begin
                spare[i] <= (countdown[i] > 15'd1);
            end
        end
    end

    // ENGINE STATE
    logic [1:0]  held;                      // the engine holds a frame
    logic [1:0]  admitted;
    logic        elder;                     // engine holding the older frame
    logic [2:0]  held_window [2];
    logic [3:0]  held_generation [2];
    logic [1:0]  held_bank;
    logic [7:0]  held_first [2];            // first channel
    logic [8:0]  held_end [2];              // channel after the last
    logic [10:0] wait_count [2];            // cycles waiting for admission

    // GRANT
    logic [NUM_WINDOWS-1:0] candidate;
    logic [NUM_WINDOWS-1:0] winner;
    logic [1:0]             engine_ready;
    logic                   grant_now;
    logic                   grant_engine;

    always_comb begin
        for (int w = 0; w < NUM_WINDOWS; w++) begin
            candidate[w] = frame_settled[w] & window_active[w] & spare[w] & ~window_reading[w] & ~frame_taken[w];
        end
        for (int w = 0; w < NUM_WINDOWS; w++) begin
            winner[w] = candidate[w] & (&(ahead[w] | ~candidate));
        end
    end

    assign engine_ready = engine_free & ~held & ~cancel & ~grant_valid;
    assign grant_now = (|winner) & (|engine_ready);
    assign grant_engine = ~engine_ready[0];

    // CHOSEN FRAME
    logic [2:0] chosen_window;
    logic [3:0] chosen_generation;
    logic [1:0] chosen_size;
    logic [1:0] chosen_rebin;
    logic [4:0] chosen_shift;
    logic       chosen_bank;
    logic [1:0] chosen_slot;
    logic [7:0] chosen_address;
    logic [8:0] chosen_words;
    logic [8:0] chosen_channels;
    logic [9:0] chosen_reach;
    logic [8:0] chosen_end;

    always_comb begin
        chosen_window = '0;
        chosen_generation = '0;
        chosen_size = '0;
        chosen_rebin = '0;
        chosen_shift = '0;
        chosen_bank = 1'b0;
        chosen_slot = '0;
        chosen_address = '0;
        for (int w = 0; w < NUM_WINDOWS; w++) begin
            if (winner[w]) begin
                chosen_window = 3'(w);
                chosen_generation = generation[w];
                chosen_size = size[w];
                chosen_rebin = rebin[w];
                chosen_shift = shift[w];
                chosen_bank = window_bank[w];
                chosen_slot = slot[w];
                chosen_address = address[w];
            end
        end
    end

    // Channels run past 255 only for a misconfigured window, and are cut there.
    always_comb begin
        case (chosen_size)
            2'd0: chosen_words = 9'd64;
            2'd1: chosen_words = 9'd128;
            default: chosen_words = 9'd256;
        endcase
        chosen_channels = chosen_words >> chosen_rebin;
        chosen_reach = {2'd0, chosen_slot, 6'd0} + 10'(chosen_channels);
        if (chosen_reach > 10'd256) begin
            chosen_end = 9'd256;
        end else begin
            chosen_end = chosen_reach[8:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_taken <= '0;
            grant_valid <= '0;
            grant_window <= '0;
            grant_address <= '0;
            grant_size <= '0;
            grant_rebin <= '0;
            grant_shift <= '0;
            grant_bank <= '0;
            grant_slot <= '0;
            elder <= 1'b0;
        end else begin
            frame_taken <= grant_now ? winner : '0;
            grant_valid[0] <= grant_now & ~grant_engine;
            grant_valid[1] <= grant_now & grant_engine;
            if (grant_now) begin
                // Constant slices per engine keep every write a plain select.
                for (int engine = 0; engine < 2; engine++) begin
                    if (grant_engine == 1'(engine)) begin
                        grant_window[3*engine +: 3] <= chosen_window;
                        grant_address[8*engine +: 8] <= chosen_address;
                        grant_size[2*engine +: 2] <= chosen_size;
                        grant_rebin[2*engine +: 2] <= chosen_rebin;
                        grant_shift[5*engine +: 5] <= chosen_shift;
                        grant_bank[engine] <= chosen_bank;
                        grant_slot[2*engine +: 2] <= chosen_slot;
                    end
                end
                elder <= held[~grant_engine] ? ~grant_engine : grant_engine;
            end
        end
    end

    // QUEUE OF CLOSED SPECTRA
    logic [NUM_WINDOWS-1:0] queued;         // closed, not yet read out of the bank
    logic [NUM_WINDOWS-1:0] queue_bank;
    logic [7:0]             queue_first [NUM_WINDOWS];
    logic [8:0]             queue_end [NUM_WINDOWS];
    logic                   dumping;

    // READOUT ADMISSION
    logic [NUM_WINDOWS-1:0] holding [2];    // window of the held frame, one-hot
    logic [NUM_WINDOWS-1:0] first_frame;
    logic [1:0]             stale;
    logic [1:0]             younger;
    logic [1:0]             blocked;
    logic [1:0]             requesting;
    logic [1:0]             admit_now;
    logic [1:0]             abandon_now;
    logic [1:0]             done_now;       // readout completed for a current frame
    logic [1:0]             first_now;

    always_comb begin
        logic overlap;

        for (int e = 0; e < 2; e++) begin
            stale[e] = 1'b0;
            blocked[e] = 1'b0;
            first_now[e] = 1'b0;
            for (int w = 0; w < NUM_WINDOWS; w++) begin
                holding[e][w] = (held_window[e] == 3'(w));
                if (holding[e][w] & (~window_active[w] | (generation[w] != held_generation[e]))) begin
                    stale[e] = 1'b1;
                end
                if (holding[e][w] & first_frame[w]) begin
                    first_now[e] = 1'b1;
                end

                // A window's own queued spectrum blocks it even after a change of slot or bank.
                overlap = (queue_bank[w] == held_bank[e]) & (9'(queue_first[w]) < held_end[e]) & (9'(held_first[e]) < queue_end[w]);
                if (queued[w] & (holding[e][w] | overlap)) begin
                    blocked[e] = 1'b1;
                end
            end
        end
        // A readout completing in this cycle may close a spectrum that is queued only at
        // the coming edge, so the other engine waits a cycle.
        for (int e = 0; e < 2; e++) begin
            if (readout_done[1 - e]) begin
                blocked[e] = 1'b1;
            end
        end
        for (int e = 0; e < 2; e++) begin
            younger[e] = held[1 - e] & (held_window[1 - e] == held_window[e]) & (elder == 1'(1 - e));
            requesting[e] = held[e] & ~admitted[e] & ~cancel[e] & readout_request[e] & ~stale[e];
            admit_now[e] = requesting[e] & ~younger[e] & ~blocked[e];
            abandon_now[e] = requesting[e] & ~admit_now[e] & (wait_count[e] == 11'd2047);
            done_now[e] = readout_done[e] & held[e] & admitted[e] & ~cancel[e] & ~stale[e];
        end
    end

    // ENGINES
    for (genvar e = 0; e < 2; e++) begin : g_engine
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                held[e] <= 1'b0;
                admitted[e] <= 1'b0;
                cancel[e] <= 1'b0;
                held_window[e] <= '0;
                held_generation[e] <= '0;
                held_bank[e] <= 1'b0;
                held_first[e] <= '0;
                held_end[e] <= '0;
                wait_count[e] <= '0;
                readout_admit[e] <= 1'b0;
                readout_first[e] <= 1'b0;
                readout_abandon[e] <= 1'b0;
            end else begin
                readout_admit[e] <= admit_now[e];
                readout_abandon[e] <= abandon_now[e];
                if (admit_now[e]) begin
                    readout_first[e] <= first_now[e];
                end

                if (requesting[e] & ~admit_now[e]) begin
                    wait_count[e] <= wait_count[e] + 11'd1;
                end else if (wait_count[e] != '0) begin
                    wait_count[e] <= '0;
                end

                // cancel held until the engine is free
                if (cancel[e]) begin
                    if (engine_free[e]) begin
                        cancel[e] <= 1'b0;
                        held[e] <= 1'b0;
                        admitted[e] <= 1'b0;
                    end
                end else if (held[e]) begin
                    if (readout_done[e] | abandon_now[e]) begin
                        held[e] <= 1'b0;
                        admitted[e] <= 1'b0;
                    end else if (stale[e]) begin
                        cancel[e] <= 1'b1;
                    end else if (admit_now[e]) begin
                        admitted[e] <= 1'b1;
                    end
                end else if (grant_now & (grant_engine == 1'(e))) begin
                    held[e] <= 1'b1;
                    held_window[e] <= chosen_window;
                    held_generation[e] <= chosen_generation;
                    held_bank[e] <= chosen_bank;
                    held_first[e] <= {chosen_slot, 6'd0};
                    held_end[e] <= chosen_end;
                end
            end
        end
    end

    // INTEGRATIONS
    logic [15:0]            integ_count [NUM_WINDOWS];
    logic [NUM_WINDOWS-1:0] done_window;
    logic [NUM_WINDOWS-1:0] closer;         // engine of the closing readout
    logic [NUM_WINDOWS-1:0] integration_full;
    logic [NUM_WINDOWS-1:0] closing;

    always_comb begin
        for (int w = 0; w < NUM_WINDOWS; w++) begin
            done_window[w] = (done_now[0] & holding[0][w]) | (done_now[1] & holding[1][w]);
            closer[w] = done_now[1] & holding[1][w];
            integration_full[w] = (integ_count[w] + 16'd1 == integ[w]) | (integ[w] == '0);
            closing[w] = done_window[w] & integration_full[w];
        end
    end

    for (genvar w = 0; w < NUM_WINDOWS; w++) begin : g_integration
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                integ_count[w] <= '0;
                first_frame[w] <= 1'b1;
            end else if (~window_active[w]) begin
                integ_count[w] <= '0;
                first_frame[w] <= 1'b1;
            end else if (done_window[w]) begin
                if (integration_full[w]) begin
                    integ_count[w] <= '0;
                    first_frame[w] <= 1'b1;
                end else begin
                    integ_count[w] <= integ_count[w] + 16'd1;
                    first_frame[w] <= 1'b0;
                end
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                queued[w] <= 1'b0;
                queue_bank[w] <= 1'b0;
                queue_first[w] <= '0;
                queue_end[w] <= '0;
            end else if (closing[w]) begin
                queued[w] <= 1'b1;
                queue_bank[w] <= held_bank[closer[w]];
                queue_first[w] <= held_first[closer[w]];
                queue_end[w] <= held_end[closer[w]];
            end else if (dumping & dump_reads_done & (dump_window == 3'(w))) begin
                queued[w] <= 1'b0;
            end
        end
    end

    // DUMPS
    logic       dump_now;
    logic [2:0] next_window;
    logic       next_bank;
    logic [7:0] next_first;
    logic [8:0] next_end;

    // lowest window number first
    always_comb begin
        next_window = '0;
        next_bank = 1'b0;
        next_first = '0;
        next_end = '0;
        for (int w = NUM_WINDOWS - 1; w >= 0; w--) begin
            if (queued[w]) begin
                next_window = 3'(w);
                next_bank = queue_bank[w];
                next_first = queue_first[w];
                next_end = queue_end[w];
            end
        end
    end

    assign dump_now = ~dumping & dump_idle & (|queued);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dumping <= 1'b0;
            dump_start <= 1'b0;
            dump_window <= '0;
            dump_bank <= 1'b0;
            dump_first_channel <= '0;
            dump_count <= '0;
        end else begin
            dump_start <= dump_now;
            if (dump_now) begin
                dumping <= 1'b1;
                dump_window <= next_window;
                dump_bank <= next_bank;
                dump_first_channel <= next_first;
                dump_count <= next_end - 9'(next_first);
            end else if (dump_reads_done) begin
                dumping <= 1'b0;
            end
        end
    end

    // STATUS COUNTERS
    // Reset synchronously because they are read in the configuration domain. The
    // increments are registered first to keep the 32-bit adders off the paths from
    // the other units. Each counter's gate opens in reset too, or the clear would
    // never be clocked in.
    for (genvar w = 0; w < NUM_WINDOWS; w++) begin : g_status
        logic [1:0] abandoned;
        logic       frame_event;
        logic [1:0] drop_events;
        logic       spectrum_event;
        logic       frames_clk;
        logic       drops_clk;
        logic       spectra_clk;

        assign abandoned = 2'(abandon_now[0] & holding[0][w]) + 2'(abandon_now[1] & holding[1][w]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                frame_event <= 1'b0;
                drop_events <= '0;
                spectrum_event <= 1'b0;
            end else begin
                frame_event <= done_window[w];
                drop_events <= 2'(frame_dropped[w]) + abandoned;
                spectrum_event <= spectrum_sent & (spectrum_window == 3'(w));
            end
        end

        clock_gate u_frames_gate (
            .clk         (clk),
            .enable      (~rst_n | frame_event),
            .test_enable (scan_en),
            .gated_clk   (frames_clk)
        );

        clock_gate u_drops_gate (
            .clk         (clk),
            .enable      (~rst_n | (drop_events != '0)),
            .test_enable (scan_en),
            .gated_clk   (drops_clk)
        );

        clock_gate u_spectra_gate (
            .clk         (clk),
            .enable      (~rst_n | spectrum_event),
            .test_enable (scan_en),
            .gated_clk   (spectra_clk)
        );

        always_ff @(posedge frames_clk) begin
            if (!rst_n) begin
                status_frames[32*w +: 32] <= '0;
            end else if (frame_event) begin
                status_frames[32*w +: 32] <= status_frames[32*w +: 32] + 32'd1;
            end
        end

        always_ff @(posedge drops_clk) begin
            if (!rst_n) begin
                status_drops[32*w +: 32] <= '0;
            end else if (drop_events != '0) begin
                status_drops[32*w +: 32] <= status_drops[32*w +: 32] + 32'(drop_events);
            end
        end

        always_ff @(posedge spectra_clk) begin
            if (!rst_n) begin
                status_spectra[32*w +: 32] <= '0;
            end else if (spectrum_event) begin
                status_spectra[32*w +: 32] <= status_spectra[32*w +: 32] + 32'd1;
            end
        end
    end

endmodule
