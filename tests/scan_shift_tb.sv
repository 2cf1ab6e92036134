// Shifts pseudo-random streams through every scan chain of the netlist.
`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD = 50.0;
    localparam int  CHAINS = 8;
    localparam int  MARGIN = 32;         // shift cycles beyond twice the longest chain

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
    // One process toggles both, with no delay between them, so that their
    // edges reach the netlist in the same time step.
    initial begin
        clk = 1'b0;
        cfg_clk = 1'b0;
        forever begin
            #(PERIOD / 2.0);
            clk = ~clk;
            cfg_clk = ~cfg_clk;
        end
    end

    // CHAIN TABLE
    // Three words a chain: length, clock (0 clk, 1 cfg_clk) and inversion.
    logic [31:0] chain_table [3 * CHAINS];
    int          length [CHAINS];
    bit          inverted [CHAINS];
    string       clock_name [CHAINS];
    int          longest;

    task automatic read_table();
        string path;
        if (!$value$plusargs("chain_table=%s", path)) begin
            $fatal(1, "no chain table: give +chain_table=FILE");
        end
        foreach (chain_table[i]) chain_table[i] = 'x;
        $readmemh(path, chain_table);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(chain_table[3 * chain]) || chain_table[3 * chain] == 0) begin
                $fatal(1, "chain table %s has no length for chain %0d", path, chain);
            end
            length[chain] = chain_table[3 * chain];
            clock_name[chain] = chain_table[3 * chain + 1] == 0 ? "clk" : "cfg_clk";
            inverted[chain] = chain_table[3 * chain + 2][0];
            if (length[chain] > longest) longest = length[chain];
        end
    endtask

    // STIMULUS
    // A Galois shift register a chain, each from its own seed.
    logic [31:0] lfsr [CHAINS];

    function automatic bit next_bit(int chain);
        bit out = lfsr[chain][0];
        lfsr[chain] = (lfsr[chain] >> 1) ^ (out ? 32'hA300_0001 : 32'h0);
        return out;
    endfunction

    // SHIFT AND COMPARE
    // A bit driven after falling edge k is taken by the chain's first flop at
    // rising edge k + 1, so it reaches scan_out after rising edge k + length
    // and is sampled at the falling edge that follows.
    bit sent [CHAINS][];
    int compared [CHAINS];
    int wrong [CHAINS];
    int first_wrong [CHAINS];
    int cycles;
    int failed_chains;

    initial begin
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        scan_mode = 1'b1;
        scan_en = 1'b1;
        adc_data = '0;
        m_axis_tready = 1'b0;
        s_axil_awaddr = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_araddr = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        scan_in = '0;

        read_table();
        cycles = 2 * longest + MARGIN;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
            sent[chain] = new[cycles + 1];
            compared[chain] = 0;
            wrong[chain] = 0;
            first_wrong[chain] = -1;
        end

        for (int cycle = 0; cycle <= cycles; cycle++) begin
            if (cycle > 0) @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
                        if (wrong[chain] == 0) first_wrong[chain] = cycle;
                        wrong[chain]++;
                    end
                end
                sent[chain][cycle] = next_bit(chain);
                scan_in[chain] = sent[chain][cycle];
            end
        end

        // REPORT
        failed_chains = 0;
        $display("%0d shift cycles of %0.1f ns, longest chain %0d flops", cycles, PERIOD, longest);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (wrong[chain] == 0 && compared[chain] > longest) begin
                $display("chain %0d on %s: %0d flops, %0d bits compared, PASS",
                         chain, clock_name[chain], length[chain], compared[chain]);
            end else begin
                failed_chains++;
                $display("chain %0d on %s: %0d flops, %0d bits compared, %0d wrong from cycle %0d, FAIL",
                         chain, clock_name[chain], length[chain], compared[chain], wrong[chain], first_wrong[chain]);
            end
        end
        if (failed_chains == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL");
            $error("%0d of %0d chains do not shift", failed_chains, CHAINS);
        end
        $finish;
    end

endmodule
