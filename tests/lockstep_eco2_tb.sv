// Lockstep replay testbench: a recorded trace on ECO 2's wrapper, then a register readback.
module lockstep_eco2_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam longint CLK_PERIOD = 7500;       // ps
    localparam int     WINDOWS = 3;
    localparam int     READ_LIMIT = 1000;       // cfg_clk cycles per handshake

    // REGISTER MAP
    localparam int WINDOW_BASE = 'h100;
    localparam int WINDOW_STRIDE = 'h20;
    localparam int EXPECTED_ID = 'h4253_5043;
    localparam int EXPECTED_PARAMS = 'h2223;          // ECO 2
    localparam int RELEASE_PARAMS = 'h1223;           // the low-power build

    // PORTS
    // The inputs are left unknown, as the trace's first line sets them all at time 0.
    logic        clk = 1'b0;
    logic        cfg_clk = 1'b0;
    logic        rst_n;
    logic        cfg_rst_n;
    logic [7:0]  adc_data;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tready;
    logic        m_axis_tlast;
    logic [2:0]  m_axis_tdest;
    logic [11:0] s_axil_awaddr;
    logic        s_axil_awvalid;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready;
    logic [11:0] s_axil_araddr;
    logic        s_axil_arvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready;
    logic        scan_en;
    logic        scan_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    blumenau_spec dut (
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

    // RUN STATE
    string  run_name;
    int     errors = 0;
    longint steps = 0;                // trace lines applied
    int     registers_read = 0;

    function automatic void fail(string text);
        errors++;
        $error("LOCKSTEP REPLAY FAIL %s: %s", run_name, text);
    endfunction

    // CLOCKS
    // cfg_clk rises with every other clk rise, in the same time step, as in the bench.
    initial begin
        forever begin
            #(CLK_PERIOD / 2);
            clk = 1'b1;
            cfg_clk = !cfg_clk;
            #(CLK_PERIOD / 2);
            clk = 1'b0;
        end
    end

    // REGISTER READS
    // Requests change at the clk fall that follows a cfg_clk rise. A handshake
    // is taken at a cfg_clk rise from the levels held before the edge.
    task automatic cfg_falling_edge();
        do begin
            @(negedge clk);
        end while (!cfg_clk);
    endtask

    // PARAMS and DROPPED are held to their own values instead of the release's.
    task automatic read_register(int address, string name);
        logic [31:0] eco2_data;
        logic [31:0] release_data;
        logic [1:0]  eco2_resp;
        logic [1:0]  release_resp;
        bit          own;
        int          waited;

        cfg_falling_edge();
        s_axil_araddr = 12'(address);
        s_axil_arvalid = 1'b1;
        waited = 0;
        do begin
            @(posedge cfg_clk);
            waited++;
        end while (s_axil_arready !== 1'b1 && waited < READ_LIMIT);
        @(negedge clk);
        s_axil_arvalid = 1'b0;
        if (waited >= READ_LIMIT) begin
            fail($sformatf("no arready for register 0x%03h in %0d cfg_clk cycles", address, READ_LIMIT));
            return;
        end
        waited = 0;
        do begin
            @(posedge cfg_clk);
            waited++;
        end while (s_axil_rvalid !== 1'b1 && waited < READ_LIMIT);
        if (waited >= READ_LIMIT) begin
            fail($sformatf("no rvalid for register 0x%03h in %0d cfg_clk cycles", address, READ_LIMIT));
            return;
        end
        eco2_data = s_axil_rdata;
        eco2_resp = s_axil_rresp;
        release_data = dut.release_rdata;
        release_resp = dut.release_rresp;
        registers_read++;
        own = address == 'h004 || address == 'h00C;
        $display("LOCKSTEP READ 0x%03h %s: ECO 2 0x%08h, low-power 0x%08h%s", address, name, eco2_data,
                 release_data, own ? "  (own values)" : eco2_data === release_data && eco2_resp === release_resp ? "" : "  DIFFERENT");
        if (eco2_resp !== release_resp || (!own && eco2_data !== release_data)) begin
            errors++;
            $error("LOCKSTEP MISMATCH on register 0x%03h %s at clk cycle %0d: ECO 2 RTL 32'h%0h (resp %b), low-power RTL 32'h%0h (resp %b)",
                   address, name, dut.clk_cycles, eco2_data, eco2_resp, release_data, release_resp);
        end
        if (address == 'h000 && eco2_data !== EXPECTED_ID) begin
            fail($sformatf("ID reads 0x%08h, expected 0x%08h", eco2_data, EXPECTED_ID));
        end
        if (address == 'h004 && (eco2_data !== EXPECTED_PARAMS || release_data !== RELEASE_PARAMS)) begin
            fail($sformatf("PARAMS reads 0x%08h and 0x%08h, expected 0x%08h in ECO 2 and 0x%08h in the low-power build",
                           eco2_data, release_data, EXPECTED_PARAMS, RELEASE_PARAMS));
        end
        if (address == 'h00C && (eco2_data[31:WINDOWS] !== '0 || release_data !== '0)) begin
            fail($sformatf("DROPPED reads 0x%08h in ECO 2 and 0x%08h in the low-power build, where it is unmapped",
                           eco2_data, release_data));
        end
    endtask

    task automatic read_all_registers();
        string window_names [8] = '{"CTRL", "FREQ", "CONFIG", "OFFSET", "INTEG", "FRAMES", "DROPS", "SPECTRA"};
        read_register('h000, "ID");
        read_register('h004, "PARAMS");
        read_register('h008, "SATURATED");
        read_register('h00C, "DROPPED");
        read_register('h010, "ENGINE0_CYCLES");
        read_register('h014, "ENGINE1_CYCLES");
        for (int w = 0; w < WINDOWS; w++) begin
            for (int r = 0; r < 8; r++) begin
                read_register(WINDOW_BASE + WINDOW_STRIDE * w + 4 * r, $sformatf("window %0d %s", w, window_names[r]));
            end
        end
    endtask

    // REPLAY
    initial begin
        string  trace_name;
        string  line;
        int     trace;
        int     fields;
        bit     ended;
        longint at;
        longint end_at;
        longint end_rises;
        longint end_period;
        longint end_first;
        logic [63:0] end_signature;
        logic [63:0] signature;
        longint rises;
        logic        traced_rst_n;
        logic        traced_cfg_rst_n;
        logic [7:0]  traced_adc_data;
        logic        traced_tready;
        logic [11:0] traced_awaddr;
        logic        traced_awvalid;
        logic [31:0] traced_wdata;
        logic [3:0]  traced_wstrb;
        logic        traced_wvalid;
        logic        traced_bready;
        logic [11:0] traced_araddr;
        logic        traced_arvalid;
        logic        traced_rready;
        logic        traced_scan_en;
        logic        traced_scan_mode;
        logic [7:0]  traced_scan_in;

        // The wrapper's +lockstep_trace must not be given here, as it would
        // write over the trace being read.
        if (!$value$plusargs("lockstep_replay=%s", trace_name)) begin
            $fatal(1, "LOCKSTEP REPLAY needs +lockstep_replay=FILE");
        end
        if (!$value$plusargs("lockstep_run=%s", run_name)) begin
            run_name = trace_name;
        end
        trace = $fopen(trace_name, "r");
        if (trace == 0) begin
            $fatal(1, "LOCKSTEP REPLAY cannot read the trace %s", trace_name);
        end
        $display("LOCKSTEP REPLAY %s from %s", run_name, trace_name);

        // TRACE INPUTS
        ended = 0;
        while (!ended && $fgets(line, trace) != 0) begin
            if (line.len() == 0 || line[0] == "#" || line == "\n") begin
                continue;
            end
            if (line.len() >= 4 && line.substr(0, 3) == "end ") begin
                fields = $sscanf(line, "end %d rises %d period %d first %d signature %h", end_at, end_rises, end_period,
                                 end_first, end_signature);
                if (fields != 5) begin
                    $fatal(1, "LOCKSTEP REPLAY %s: bad end line: %s", trace_name, line);
                end
                ended = 1;
                continue;
            end
            fields = $sscanf(line, "%d %b %b %h %b %h %b %h %h %b %b %h %b %b %b %b %h", at,
                             traced_rst_n, traced_cfg_rst_n, traced_adc_data, traced_tready,
                             traced_awaddr, traced_awvalid, traced_wdata, traced_wstrb, traced_wvalid, traced_bready,
                             traced_araddr, traced_arvalid, traced_rready,
                             traced_scan_en, traced_scan_mode, traced_scan_in);
            if (fields != 17) begin
                $fatal(1, "LOCKSTEP REPLAY %s: bad line after %0d steps: %s", trace_name, steps, line);
            end
            if (at < $time) begin
                $fatal(1, "LOCKSTEP REPLAY %s: time %0d ps goes back from %0d ps", trace_name, at, $time);
            end
            #(at - $time);
            rst_n = traced_rst_n;
            cfg_rst_n = traced_cfg_rst_n;
            adc_data = traced_adc_data;
            m_axis_tready = traced_tready;
            s_axil_awaddr = traced_awaddr;
            s_axil_awvalid = traced_awvalid;
            s_axil_wdata = traced_wdata;
            s_axil_wstrb = traced_wstrb;
            s_axil_wvalid = traced_wvalid;
            s_axil_bready = traced_bready;
            s_axil_araddr = traced_araddr;
            s_axil_arvalid = traced_arvalid;
            s_axil_rready = traced_rready;
            scan_en = traced_scan_en;
            scan_mode = traced_scan_mode;
            scan_in = traced_scan_in;
            steps++;
        end
        $fclose(trace);
        if (!ended) begin
            $fatal(1, "LOCKSTEP REPLAY %s: the trace has no end line, so the recorded run did not finish", trace_name);
        end

        // RECORDED RUN
        if (end_at < $time) begin
            $fatal(1, "LOCKSTEP REPLAY %s: end at %0d ps before the last change at %0d ps", trace_name, end_at, $time);
        end
        // Step 1 ps past the recorded end, so that a clk rise at the end time
        // has run whatever the process order, and leave it out as the wrapper did.
        #(end_at - $time + 1);
        rises = dut.clk_cycles - (dut.last_rise_at == end_at ? 1 : 0);
        signature = dut.last_rise_at == end_at ? dut.signature_before : dut.signature;
        $display("LOCKSTEP REPLAY %s: %0d trace steps applied up to %0d ps, %0d clk rises before it (recorded %0d), %s",
                 run_name, steps, end_at, rises, end_rises,
                 $sformatf("period %0d ps (recorded %0d), first rise at %0d ps (recorded %0d)",
                           dut.clk_period, end_period, dut.first_rise_at, end_first));
        $display("LOCKSTEP REPLAY %s: output signature %h (recorded %h)", run_name, signature, end_signature);
        if (rises != end_rises || dut.clk_period != end_period || dut.first_rise_at != end_first) begin
            fail("the replay's clock differs from the recorded run's");
        end
        if (signature !== end_signature) begin
            fail("ECO 2's outputs differ from the recorded run's");
        end

        // READBACK
        if (rst_n !== 1'b1 || cfg_rst_n !== 1'b1) begin
            fail($sformatf("resets at the trace's end: rst_n %b, cfg_rst_n %b", rst_n, cfg_rst_n));
        end
        if (s_axil_awvalid !== 1'b0 || s_axil_wvalid !== 1'b0 || s_axil_arvalid !== 1'b0) begin
            fail($sformatf("a transfer is open at the trace's end: awvalid %b, wvalid %b, arvalid %b",
                           s_axil_awvalid, s_axil_wvalid, s_axil_arvalid));
        end
        cfg_falling_edge();
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
        repeat (4) cfg_falling_edge();
        read_all_registers();
        repeat (4) cfg_falling_edge();

        // RESULT
        if (errors == 0 && dut.mismatches == 0) begin
            $display("LOCKSTEP PASS %s: %0d clk cycles and %0d cfg_clk cycles compared, %0d registers read back and compared",
                     run_name, dut.clk_cycles, dut.cfg_cycles, registers_read);
        end else begin
            $display("LOCKSTEP FAIL %s: %0d errors, %0d ports found different", run_name, errors, dut.mismatches);
        end
        $finish;
    end

endmodule
