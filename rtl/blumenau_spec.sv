// Blumenau-SPEC spectrometer core, top level.
module blumenau_spec #(
    parameter int NUM_WINDOWS = 3
) (
    // CLOCKS AND RESETS
    input  logic        clk,
    input  logic        cfg_clk,
    input  logic        rst_n,
    input  logic        cfg_rst_n,

    // SAMPLES
    input  logic [7:0]  adc_data,

    // SPECTRA, AXI4-STREAM MASTER
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,
    output logic [2:0]  m_axis_tdest,

    // REGISTERS, AXI4-LITE SLAVE
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    // SCAN
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out            // driven once the chains are stitched in the layout
);

    // RESETS
    logic core_rst_n;
    logic cfg_rst_sync_n;
    logic core_rst_cfg_n;

    reset_sync u_core_reset (
        .clk            (clk),
        .reset_n        (rst_n),
        .scan_mode      (scan_mode),
        .synced_reset_n (core_rst_n)
    );

    reset_sync u_cfg_reset (
        .clk            (cfg_clk),
        .reset_n        (cfg_rst_n),
        .scan_mode      (scan_mode),
        .synced_reset_n (cfg_rst_sync_n)
    );

    // The configuration side sees the core reset through its own
    // synchronizer, so the bus closes as soon as rst_n asserts.
    reset_sync u_core_reset_cfg (
        .clk            (cfg_clk),
        .reset_n        (rst_n),
        .scan_mode      (scan_mode),
        .synced_reset_n (core_rst_cfg_n)
    );

    // CONFIGURATION REGISTERS
    logic [NUM_WINDOWS-1:0]    window_enable;
    logic [NUM_WINDOWS*24-1:0] window_ftw;
    logic [NUM_WINDOWS*32-1:0] window_config;
    logic [NUM_WINDOWS*8-1:0]  window_offset;
    logic [NUM_WINDOWS*16-1:0] window_integ;
    logic [NUM_WINDOWS*32-1:0] status_frames;
    logic [NUM_WINDOWS*32-1:0] status_drops;
    logic [NUM_WINDOWS*32-1:0] status_spectra;
    logic [1:0][15:0]          engine_cycles;

    config_regs #(
        .NUM_WINDOWS (NUM_WINDOWS)
    ) u_config (
        .cfg_clk        (cfg_clk),
        .cfg_rst_n      (cfg_rst_sync_n),
        .core_rst_n     (core_rst_cfg_n),
        .scan_en        (scan_en),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .window_enable  (window_enable),
        .window_ftw     (window_ftw),
        .window_config  (window_config),
        .window_offset  (window_offset),
        .window_integ   (window_integ),
        .status_frames  (status_frames),
        .status_drops   (status_drops),
        .status_spectra (status_spectra),
        .engine0_cycles (engine_cycles[0]),
        .engine1_cycles (engine_cycles[1])
    );

    // ADC INPUT REGISTER
    // Only enabled windows use the samples, so the register holds while every window is off.
    // Its enable comes from cfg_clk, which synthesis does not gate, so the gate is placed here.
    logic [7:0] adc_sample;
    logic       adc_enable;
    logic       adc_clk;

    assign adc_enable = |window_enable;

    clock_gate u_adc_clock_gate (
        .clk         (clk),
        .enable      (adc_enable),
        .test_enable (scan_en),
        .gated_clk   (adc_clk)
    );

    always_ff @(posedge adc_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            adc_sample <= '0;
        end else if (adc_enable) begin
            adc_sample <= adc_data;
        end
    end

    // WINDOWS
    logic [NUM_WINDOWS-1:0]    window_active;
    logic [NUM_WINDOWS*4-1:0]  window_generation;
    logic [NUM_WINDOWS*2-1:0]  window_size;
    logic [NUM_WINDOWS*2-1:0]  window_rebin;
    logic [NUM_WINDOWS*5-1:0]  window_shift;
    logic [NUM_WINDOWS-1:0]    window_bank;
    logic [NUM_WINDOWS*2-1:0]  window_slot;
    logic [NUM_WINDOWS*16-1:0] window_integ_latched;
    logic [NUM_WINDOWS-1:0]    frame_settled;
    logic [NUM_WINDOWS*15-1:0] frame_countdown;
    logic [NUM_WINDOWS*8-1:0]  frame_address;
    logic [NUM_WINDOWS-1:0]    frame_dropped;
    logic [NUM_WINDOWS-1:0]    frame_taken;
    logic [NUM_WINDOWS-1:0]    buffer_read_request;
    logic [NUM_WINDOWS*8-1:0]  buffer_read_address;
    logic [NUM_WINDOWS-1:0]    buffer_busy;
    logic [NUM_WINDOWS*32-1:0] buffer_read_data;

    for (genvar window = 0; window < NUM_WINDOWS; window++) begin : u_window
        logic        start;
        logic        sample_valid;
        logic [31:0] sample;
        logic        buffer_enable;
        logic        buffer_write;
        logic [7:0]  buffer_address;
        logic [31:0] buffer_write_data;

        ddc u_ddc (
            .clk           (clk),
            .rst_n         (core_rst_n),
            .scan_en       (scan_en),
            .window_enable (window_enable[window]),
            .start         (start),
            .set_ftw       (window_ftw[window*24 +: 24]),
            .set_decim     (window_config[window*32 +: 2]),
            .adc_sample    (adc_sample),
            .sample_valid  (sample_valid),
            .sample        (sample)
        );

        frame_writer u_writer (
            .clk               (clk),
            .rst_n             (core_rst_n),
            .scan_en           (scan_en),
            .window_enable     (window_enable[window]),
            .set_config        (window_config[window*32 +: 32]),
            .set_offset        (window_offset[window*8 +: 8]),
            .set_integ         (window_integ[window*16 +: 16]),
            .start             (start),
            .active            (window_active[window]),
            .generation        (window_generation[window*4 +: 4]),
            .size              (window_size[window*2 +: 2]),
            .rebin             (window_rebin[window*2 +: 2]),
            .shift             (window_shift[window*5 +: 5]),
            .bank              (window_bank[window]),
            .slot              (window_slot[window*2 +: 2]),
            .integ             (window_integ_latched[window*16 +: 16]),
            .sample_valid      (sample_valid),
            .sample            (sample),
            .buffer_enable     (buffer_enable),
            .buffer_write      (buffer_write),
            .buffer_address    (buffer_address),
            .buffer_write_data (buffer_write_data),
            .read_request      (buffer_read_request[window]),
            .read_address      (buffer_read_address[window*8 +: 8]),
            .buffer_busy       (buffer_busy[window]),
            .frame_settled     (frame_settled[window]),
            .frame_countdown   (frame_countdown[window*15 +: 15]),
            .frame_address     (frame_address[window*8 +: 8]),
            .frame_dropped     (frame_dropped[window]),
            .frame_taken       (frame_taken[window])
        );

        spram_256x32 u_buffer (
            .clk        (clk),
            .enable     (buffer_enable),
            .write      (buffer_write),
            .address    (buffer_address),
            .write_data (buffer_write_data),
            .read_data  (buffer_read_data[window*32 +: 32])
        );
    end

    // FRAME SCHEDULER
    logic [1:0]  grant_valid;
    logic [5:0]  grant_window;
    logic [15:0] grant_address;
    logic [3:0]  grant_size;
    logic [3:0]  grant_rebin;
    logic [9:0]  grant_shift;
    logic [1:0]  grant_bank;
    logic [3:0]  grant_slot;
    logic [1:0]  cancel;
    logic [1:0]  readout_admit;
    logic [1:0]  readout_first;
    logic [1:0]  readout_abandon;
    logic [1:0]  engine_free;
    logic [1:0]  readout_request;
    logic [1:0]  readout_done;
    logic        dump_idle;
    logic        dump_reads_done;
    logic        spectrum_sent;
    logic [2:0]  spectrum_window;
    logic        dump_start;
    logic [2:0]  dump_window;
    logic        dump_bank;
    logic [7:0]  dump_first_channel;
    logic [8:0]  dump_count;

    frame_scheduler #(
        .NUM_WINDOWS (NUM_WINDOWS)
    ) u_scheduler (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .window_active      (window_active),
        .window_generation  (window_generation),
        .window_size        (window_size),
        .window_rebin       (window_rebin),
        .window_shift       (window_shift),
        .window_bank        (window_bank),
        .window_slot        (window_slot),
        .window_integ       (window_integ_latched),
        .window_reading     (buffer_read_request),
        .frame_settled      (frame_settled),
        .frame_countdown    (frame_countdown),
        .frame_address      (frame_address),
        .frame_dropped      (frame_dropped),
        .frame_taken        (frame_taken),
        .engine_free        (engine_free),
        .readout_request    (readout_request),
        .readout_done       (readout_done),
        .grant_valid        (grant_valid),
        .grant_window       (grant_window),
        .grant_address      (grant_address),
        .grant_size         (grant_size),
        .grant_rebin        (grant_rebin),
        .grant_shift        (grant_shift),
        .grant_bank         (grant_bank),
        .grant_slot         (grant_slot),
        .cancel             (cancel),
        .readout_admit      (readout_admit),
        .readout_first      (readout_first),
        .readout_abandon    (readout_abandon),
        .dump_idle          (dump_idle),
        .dump_reads_done    (dump_reads_done),
        .spectrum_sent      (spectrum_sent),
        .spectrum_window    (spectrum_window),
        .dump_start         (dump_start),
        .dump_window        (dump_window),
        .dump_bank          (dump_bank),
        .dump_first_channel (dump_first_channel),
        .dump_count         (dump_count),
        .status_frames      (status_frames),
        .status_drops       (status_drops),
        .status_spectra     (status_spectra)
    );

    // CROSSBAR
    logic [1:0]  copy_valid;
    logic [15:0] copy_address;
    logic [63:0] copy_data;
    logic [1:0]  copy_last;

    crossbar #(
        .NUM_WINDOWS (NUM_WINDOWS)
    ) u_crossbar (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .grant_valid      (grant_valid),
        .grant_window     (grant_window),
        .grant_address    (grant_address),
        .grant_size       (grant_size),
        .cancel           (cancel),
        .read_request     (buffer_read_request),
        .read_address     (buffer_read_address),
        .buffer_busy      (buffer_busy),
        .buffer_read_data (buffer_read_data),
        .copy_valid       (copy_valid),
        .copy_address     (copy_address),
        .copy_data        (copy_data),
        .copy_last        (copy_last)
    );

    // ENGINES
    logic [1:0][1:0]  update_valid_to_bank;
    logic [1:0][7:0]  update_channel;
    logic [1:0][31:0] update_value;
    logic [1:0]       update_first;
    logic [1:0][1:0]  update_take_from_bank;

    for (genvar engine = 0; engine < 2; engine++) begin : u_engine
        logic        sram_enable;
        logic        sram_write;
        logic [7:0]  sram_address;
        logic [31:0] sram_write_data;
        logic [31:0] sram_read_data;
        logic        bin_valid;
        logic [31:0] bin_data;
        logic [1:0]  frame_size;
        logic [1:0]  frame_rebin;
        logic [4:0]  frame_shift;
        logic        frame_bank;
        logic [1:0]  frame_slot;
        logic        frame_first;
        logic        bin_credit;
        logic        update_taken;
        logic        frame_done;
        logic [1:0]  update_valid;
        logic [1:0]  update_take;

        fft_engine u_fft (
            .clk             (clk),
            .rst_n           (core_rst_n),
            .scan_en         (scan_en),
            .grant_valid     (grant_valid[engine]),
            .grant_size      (grant_size[engine*2 +: 2]),
            .grant_rebin     (grant_rebin[engine*2 +: 2]),
            .grant_shift     (grant_shift[engine*5 +: 5]),
            .grant_bank      (grant_bank[engine]),
            .grant_slot      (grant_slot[engine*2 +: 2]),
            .cancel          (cancel[engine]),
            .readout_admit   (readout_admit[engine]),
            .readout_first   (readout_first[engine]),
            .readout_abandon (readout_abandon[engine]),
            .engine_free     (engine_free[engine]),
            .readout_request (readout_request[engine]),
            .readout_done    (readout_done[engine]),
            .engine_cycles   (engine_cycles[engine]),
            .copy_valid      (copy_valid[engine]),
            .copy_address    (copy_address[engine*8 +: 8]),
            .copy_data       (copy_data[engine*32 +: 32]),
            .copy_last       (copy_last[engine]),
            .sram_enable     (sram_enable),
            .sram_write      (sram_write),
            .sram_address    (sram_address),
            .sram_write_data (sram_write_data),
            .sram_read_data  (sram_read_data),
            .bin_valid       (bin_valid),
            .bin_data        (bin_data),
            .frame_size      (frame_size),
            .frame_rebin     (frame_rebin),
            .frame_shift     (frame_shift),
            .frame_bank      (frame_bank),
            .frame_slot      (frame_slot),
            .frame_first     (frame_first),
            .bin_credit      (bin_credit),
            .update_taken    (update_taken),
            .frame_done      (frame_done)
        );

        spram_256x32 u_data (
            .clk        (clk),
            .enable     (sram_enable),
            .write      (sram_write),
            .address    (sram_address),
            .write_data (sram_write_data),
            .read_data  (sram_read_data)
        );

        power_unit u_power (
            .clk            (clk),
            .rst_n          (core_rst_n),
            .cancel         (cancel[engine]),
            .bin_valid      (bin_valid),
            .bin_data       (bin_data),
            .frame_size     (frame_size),
            .frame_rebin    (frame_rebin),
            .frame_shift    (frame_shift),
            .frame_bank     (frame_bank),
            .frame_slot     (frame_slot),
            .frame_first    (frame_first),
            .bin_credit     (bin_credit),
            .update_taken   (update_taken),
            .frame_done     (frame_done),
            .update_valid   (update_valid),
            .update_channel (update_channel[engine]),
            .update_value   (update_value[engine]),
            .update_first   (update_first[engine]),
            .update_take    (update_take)
        );

        // updates fan out to both banks by bank bit
        for (genvar bank = 0; bank < 2; bank++) begin : g_route
            assign update_valid_to_bank[bank][engine] = update_valid[bank];
            assign update_take[bank] = update_take_from_bank[bank][engine];
        end
    end

    // ACCUMULATOR BANKS
    logic [1:0]       dump_read_valid;
    logic [7:0]       dump_read_channel;
    logic [1:0]       dump_read_take;
    logic [1:0]       dump_data_valid;
    logic [1:0][31:0] dump_data;

    for (genvar bank = 0; bank < 2; bank++) begin : u_bank
        logic        sums_read_enable;
        logic [7:0]  sums_read_address;
        logic [31:0] sums_read_data;
        logic        sums_write_enable;
        logic [7:0]  sums_write_address;
        logic [31:0] sums_write_data;

        accumulator_bank u_accumulator (
            .clk                (clk),
            .rst_n              (core_rst_n),
            .update_valid       (update_valid_to_bank[bank]),
            .update_channel     (update_channel),
            .update_value       (update_value),
            .update_first       (update_first),
            .update_take        (update_take_from_bank[bank]),
            .dump_read_valid    (dump_read_valid[bank]),
            .dump_read_channel  (dump_read_channel),
            .dump_read_take     (dump_read_take[bank]),
            .dump_data_valid    (dump_data_valid[bank]),
            .dump_data          (dump_data[bank]),
            .sums_read_enable   (sums_read_enable),
            .sums_read_address  (sums_read_address),
            .sums_read_data     (sums_read_data),
            .sums_write_enable  (sums_write_enable),
            .sums_write_address (sums_write_address),
            .sums_write_data    (sums_write_data)
        );

        tpram_256x32 u_sums (
            .clk           (clk),
            .read_enable   (sums_read_enable),
            .read_address  (sums_read_address),
            .read_data     (sums_read_data),
            .write_enable  (sums_write_enable),
            .write_address (sums_write_address),
            .write_data    (sums_write_data)
        );
    end

    // STREAM OUTPUT
    stream_output u_stream (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .dump_start         (dump_start),
        .dump_window        (dump_window),
        .dump_bank          (dump_bank),
        .dump_first_channel (dump_first_channel),
        .dump_count         (dump_count),
        .dump_idle          (dump_idle),
        .dump_reads_done    (dump_reads_done),
        .spectrum_sent      (spectrum_sent),
        .spectrum_window    (spectrum_window),
        .dump_read_valid    (dump_read_valid),
        .dump_read_channel  (dump_read_channel),
        .dump_read_take     (dump_read_take),
        .dump_data_valid    (dump_data_valid),
        .dump_data          (dump_data),
        .m_axis_tdata       (m_axis_tdata),
        .m_axis_tvalid      (m_axis_tvalid),
        .m_axis_tready      (m_axis_tready),
        .m_axis_tlast       (m_axis_tlast),
        .m_axis_tdest       (m_axis_tdest)
    );

    // SCAN
    // The chains are stitched after placement; until then the outputs are tied low.
    assign scan_out = '0;

endmodule
