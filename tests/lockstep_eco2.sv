// Lockstep wrapper: ECO 2's RTL beside the low-power RTL, under the block's name.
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
    output logic [7:0]  scan_out
);

    // The trace is written in ps, whatever timescale the files before this one set.
    timeunit 1ps;
    timeprecision 1ps;

    // ECO 2 RTL
    eco2_blumenau_spec #(
        .NUM_WINDOWS (NUM_WINDOWS)
    ) u_eco2 (
        .clk            (clk),
        .cfg_clk        (cfg_clk),
        .rst_n          (rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .adc_data       (adc_data),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tdest   (m_axis_tdest),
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
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // RELEASE 1.5 RTL
    logic [31:0] release_tdata;
    logic        release_tvalid;
    logic        release_tlast;
    logic [2:0]  release_tdest;
    logic        release_awready;
    logic        release_wready;
    logic [1:0]  release_bresp;
    logic        release_bvalid;
    logic        release_arready;
    logic [31:0] release_rdata;
    logic [1:0]  release_rresp;
    logic        release_rvalid;
    logic [7:0]  release_scan_out;

    frozen_blumenau_spec #(
        .NUM_WINDOWS (NUM_WINDOWS)
    ) u_release (
        .clk            (clk),
        .cfg_clk        (cfg_clk),
        .rst_n          (rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .adc_data       (adc_data),
        .m_axis_tdata   (release_tdata),
        .m_axis_tvalid  (release_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (release_tlast),
        .m_axis_tdest   (release_tdest),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (release_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (release_wready),
        .s_axil_bresp   (release_bresp),
        .s_axil_bvalid  (release_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (release_arready),
        .s_axil_rdata   (release_rdata),
        .s_axil_rresp   (release_rresp),
        .s_axil_rvalid  (release_rvalid),
        .s_axil_rready  (s_axil_rready),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (release_scan_out)
    );

    // RUN STATE
    longint clk_cycles = 0;           // clk rises
    longint clk_falls = 0;
    longint cfg_cycles = 0;           // cfg_clk rises
    longint compares = 0;
    longint mismatches = 0;           // ports found different
    longint first_rise_at = -1;       // ps
    longint last_rise_at = -1;        // ps
    longint clk_period = 0;           // ps, from the first two clk rises
    logic [63:0] signature = 64'hCBF2_9CE4_8422_2325;          // FNV-1a offset basis
    logic [63:0] signature_before = 64'hCBF2_9CE4_8422_2325;   // before the last clk rise

    // READ DATA LEFT OUT
    // s_axil_rdata holds the data of the last read until the next one loads,
    // one cfg_clk edge after its address is taken. The data of reads of
    // PARAMS and DROPPED differ by design, so they are left out of the
    // comparison from the clk fall after they load until the next read loads.
    // The handshakes of every access, those reads and writes to those
    // addresses included, are still compared.
    logic [11:0] taken_address = '0;
    bit          address_taken = 0;
    bit          data_loaded = 0;
    bit          rdata_left_out = 0;
    longint      reads_left_out = 0;

    function automatic bit left_out(logic [11:0] address);
        return address[11:2] == 10'h001 || address[11:2] == 10'h003;
    endfunction

    // COMPARISON
    function automatic void compare_port(string name, int width, logic [31:0] eco2_value,
                                         logic [31:0] release_value, string edge_name);
        if (eco2_value !== release_value) begin
            mismatches++;
            $error("LOCKSTEP MISMATCH on %s at clk cycle %0d%s (%0d ps, %s): ECO 2 RTL %0d'h%0h, low-power RTL %0d'h%0h",
                   name, clk_cycles, edge_name == "cfg_clk rise" ? $sformatf(", cfg_clk cycle %0d", cfg_cycles) : "",
                   $time, edge_name, width, eco2_value, width, release_value);
        end
    endfunction

    function automatic void compare_outputs(string edge_name);
        compares++;
        compare_port("m_axis_tdata", 32, m_axis_tdata, release_tdata, edge_name);
        compare_port("m_axis_tvalid", 1, m_axis_tvalid, release_tvalid, edge_name);
        compare_port("m_axis_tlast", 1, m_axis_tlast, release_tlast, edge_name);
        compare_port("m_axis_tdest", 3, m_axis_tdest, release_tdest, edge_name);
        compare_port("s_axil_awready", 1, s_axil_awready, release_awready, edge_name);
        compare_port("s_axil_wready", 1, s_axil_wready, release_wready, edge_name);
        compare_port("s_axil_bresp", 2, s_axil_bresp, release_bresp, edge_name);
        compare_port("s_axil_bvalid", 1, s_axil_bvalid, release_bvalid, edge_name);
        compare_port("s_axil_arready", 1, s_axil_arready, release_arready, edge_name);
        if (!rdata_left_out) begin
            compare_port("s_axil_rdata", 32, s_axil_rdata, release_rdata, edge_name);
        end
        compare_port("s_axil_rresp", 2, s_axil_rresp, release_rresp, edge_name);
        compare_port("s_axil_rvalid", 1, s_axil_rvalid, release_rvalid, edge_name);
        compare_port("scan_out", 8, scan_out, release_scan_out, edge_name);
        if (mismatches != 0) begin
            $display("LOCKSTEP STOP after %0d compares: %0d ports differ", compares, mismatches);
            $finish;
        end
    endfunction

    // SIGNATURE
    // An FNV-1a fold of the outputs, 32 bits at a time. Unknown bits fold in
    // as 0 and are counted separately, so an X still changes the signature.
    function automatic logic [63:0] folded(logic [63:0] value, logic [85:0] outputs);
        bit [95:0] known;
        int        unknown;
        known = 96'(outputs);
        unknown = 0;
        for (int b = 0; b < 86; b++) begin
            unknown += $isunknown(outputs[b]);
        end
        for (int part = 0; part < 3; part++) begin
            value = (value ^ 64'(known[32 * part +: 32])) * 64'h0000_0100_0000_01B3;
        end
        return (value ^ 64'(unknown)) * 64'h0000_0100_0000_01B3;
    endfunction

    // EDGES
    // Each compare runs before the edge's own nonblocking updates, so a rising
    // edge sees the values of the cycle it ends. The clk fall is compared too,
    // because a reset asserted later in the cycle can cut an output short.
    // The signature starts at the second clk rise, since a replay starts its
    // inputs from unknown and the outputs may differ before the first edge.
    always @(posedge clk) begin
        clk_cycles++;
        if (first_rise_at < 0) begin
            first_rise_at = $time;
        end else if (clk_period == 0) begin
            clk_period = $time - last_rise_at;
        end
        last_rise_at = $time;
        compare_outputs("clk rise");
        if (clk_cycles >= 2) begin
            signature_before = signature;
            signature = folded(signature, {m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tdest,
                                           s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
                                           s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid, scan_out});
        end
    end

    always @(negedge clk) begin
        clk_falls++;
        if (data_loaded) begin
            data_loaded = 0;
            rdata_left_out = left_out(taken_address);
            reads_left_out += rdata_left_out;
        end
        compare_outputs("clk fall");
    end

    // The read data loads at the cfg_clk rise after the one that takes the
    // address, unless a reset closes the bus between them.
    always @(posedge cfg_clk) begin
        cfg_cycles++;
        compare_outputs("cfg_clk rise");
        if (address_taken) begin
            address_taken = 0;
            data_loaded = rst_n === 1'b1 && cfg_rst_n === 1'b1;
        end
        if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
            address_taken = 1;
            taken_address = s_axil_araddr;
        end
    end

    // TRACE
    int     trace_file = 0;
    string  trace_name;
    longint traced_at = -1;

    // One line per time step in which an input changes, written with $fstrobe
    // so that it holds the values the step ends with. The clocks are left out
    // because the replay makes its own.
    function automatic void trace_step();
        if (trace_file != 0 && $time != traced_at) begin
            traced_at = $time;
            $fstrobe(trace_file, "%0d %b %b %h %b %h %b %h %h %b %b %h %b %b %b %b %h", $time,
                     rst_n, cfg_rst_n, adc_data, m_axis_tready,
                     s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready,
                     s_axil_araddr, s_axil_arvalid, s_axil_rready,
                     scan_en, scan_mode, scan_in);
        end
    endfunction

    initial begin
        if ($value$plusargs("lockstep_trace=%s", trace_name)) begin
            trace_file = $fopen(trace_name, "w");
            if (trace_file == 0) begin
                $fatal(1, "LOCKSTEP cannot write the trace %s", trace_name);
            end
            $fdisplay(trace_file, "# lockstep trace of the inputs of blumenau_spec, written by tests/lockstep_eco2.sv");
            $fdisplay(trace_file, "# time_ps rst_n cfg_rst_n adc_data m_axis_tready s_axil_awaddr s_axil_awvalid %s",
                      "s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_bready s_axil_araddr s_axil_arvalid s_axil_rready scan_en scan_mode scan_in");
            trace_step();
        end
    end

    always @(rst_n or cfg_rst_n or adc_data or m_axis_tready or s_axil_awaddr or s_axil_awvalid
             or s_axil_wdata or s_axil_wstrb or s_axil_wvalid or s_axil_bready or s_axil_araddr
             or s_axil_arvalid or s_axil_rready or scan_en or scan_mode or scan_in) begin
        trace_step();
    end

    // END OF RUN
    // A clk rise at the end time itself is left out of the end line, since
    // whether it ran before $finish depends on the order of processes.
    final begin
        longint      rises_before_end;
        logic [63:0] signature_before_end;
        rises_before_end = last_rise_at == $time ? clk_cycles - 1 : clk_cycles;
        signature_before_end = last_rise_at == $time ? signature_before : signature;
        $display("LOCKSTEP wrapper: %0d clk cycles (%0d rising and %0d falling edges) and %0d cfg_clk cycles compared, %s",
                 clk_cycles, clk_cycles, clk_falls, cfg_cycles,
                 $sformatf("read data of %0d reads of 0x004 and 0x00C left out, %0d ports found different",
                           reads_left_out, mismatches));
        if (trace_file != 0) begin
            $fdisplay(trace_file, "end %0d rises %0d period %0d first %0d signature %h", $time, rises_before_end,
                      clk_period, first_rise_at, signature_before_end);
            $fclose(trace_file);
        end
    end

endmodule
