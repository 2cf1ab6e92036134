// Four-state check that no control output is unknown after either reset.
`timescale 1ns/1ps

module reset_check_tb;

    localparam real CLK_PERIOD = 7.5;

    // DUT PORTS
    logic        clk;
    logic        cfg_clk;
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

    blumenau_spec dut (.*);

    // CLOCKS
    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        cfg_clk = 1'b0;
        forever #(CLK_PERIOD) cfg_clk = ~cfg_clk;
    end

    // CONTROL OUTPUTS
    logic [10:0] control;
    int          failures;

    assign control = {m_axis_tvalid, m_axis_tlast, m_axis_tdest,
                      s_axil_awready, s_axil_wready, s_axil_bvalid,
                      s_axil_arready, s_axil_rvalid, s_axil_bresp[1]};

    task automatic expect_known(input string when);
        if ($isunknown(control)) begin
            failures++;
            $error("control outputs unknown %s: %b", when, control);
        end
    endtask

    task automatic run_cycles(input int cycles, input string when);
        repeat (cycles) begin
            @(posedge clk);
            #1;
            expect_known(when);
        end
    endtask

    // Inputs are known throughout; the flops start unknown. With +skip_reset
    // the resets stay high from the start, which the check must catch.
    logic reset_level;

    initial begin
        failures = 0;
        reset_level = $test$plusargs("skip_reset") ? 1'b1 : 1'b0;
        rst_n = reset_level;
        cfg_rst_n = reset_level;
        adc_data = 8'h5a;
        m_axis_tready = 1'b1;
        s_axil_awaddr = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b1;
        s_axil_araddr = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;

        // BOTH RESETS FROM POWER-UP
        repeat (2) @(posedge clk);
        #1;
        expect_known("in reset from power-up");
        run_cycles(4, "in reset from power-up");
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        run_cycles(40, "after both resets");

        // CORE RESET ALONE
        #2.1;
        rst_n = 1'b0;
        run_cycles(6, "in core reset");
        rst_n = 1'b1;
        run_cycles(40, "after core reset");

        // CONFIGURATION RESET ALONE
        #4.3;
        cfg_rst_n = 1'b0;
        run_cycles(6, "in configuration reset");
        cfg_rst_n = 1'b1;
        run_cycles(40, "after configuration reset");

        if (failures == 0) begin
            $display("RESET CHECK PASS");
        end else begin
            $display("RESET CHECK FAIL: %0d unknown samples", failures);
        end
        $finish;
    end

endmodule
