// AXI4-Lite slave and window settings on the configuration clock.
module config_regs #(
    parameter int NUM_WINDOWS = 4
) (
    input  logic                        cfg_clk,
    input  logic                        cfg_rst_n,          // synchronized configuration reset
    input  logic                        core_rst_n,         // core reset, synchronized to cfg_clk
    input  logic                        scan_en,

    // AXI4-LITE SLAVE
    input  logic [11:0]                 s_axil_awaddr,
    input  logic                        s_axil_awvalid,
    output logic                        s_axil_awready,
    input  logic [31:0]                 s_axil_wdata,
    input  logic [3:0]                  s_axil_wstrb,
    input  logic                        s_axil_wvalid,
    output logic                        s_axil_wready,
    output logic [1:0]                  s_axil_bresp,
    output logic                        s_axil_bvalid,
    input  logic                        s_axil_bready,
    input  logic [11:0]                 s_axil_araddr,
    input  logic                        s_axil_arvalid,
    output logic                        s_axil_arready,
    output logic [31:0]                 s_axil_rdata,
    output logic [1:0]                  s_axil_rresp,
    output logic                        s_axil_rvalid,
    input  logic                        s_axil_rready,

    // WINDOW SETTINGS, LEVELS INTO THE CORE
    output logic [NUM_WINDOWS-1:0]      window_enable,
    output logic [NUM_WINDOWS*24-1:0]   window_ftw,
    output logic [NUM_WINDOWS*32-1:0]   window_config,
    output logic [NUM_WINDOWS*8-1:0]    window_offset,
    output logic [NUM_WINDOWS*16-1:0]   window_integ,

    // STATUS FROM THE CORE
    input  logic [NUM_WINDOWS*32-1:0]   status_frames,
    input  logic [NUM_WINDOWS*32-1:0]   status_drops,
    input  logic [NUM_WINDOWS*32-1:0]   status_spectra,
    input  logic [15:0]                 engine0_cycles,
    input  logic [15:0]                 engine1_cycles
);

    localparam logic [31:0] ID_VALUE = 32'h4253_5043;
    localparam logic [31:0] PARAMS_VALUE = {20'd0, 4'd2, 4'd2, 4'(NUM_WINDOWS)};

    // CONFIG register fields that exist
    localparam logic [31:0] CONFIG_MASK = 32'h311F_0333;

    logic bus_ready;

    // Either reset closes the bus, so no access reaches logic that is in
    // reset. The handshake registers take it as their asynchronous reset, so
    // the bus closes as the reset asserts, not at the next cfg_clk edge.
    assign bus_ready = cfg_rst_n & core_rst_n;

    // WRITE CHANNEL
    logic        write_address_held;
    logic [11:0] write_address;
    logic        write_address_clk;
    logic        write_data_held;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        write_data_clk;
    logic        write_now;
    logic        awready_next;
    logic        wready_next;

    assign write_now = write_address_held & write_data_held & ~s_axil_bvalid & bus_ready;

    clock_gate u_write_address_gate (
        .clk         (cfg_clk),
        .enable      (s_axil_awvalid & s_axil_awready),
        .test_enable (scan_en),
        .gated_clk   (write_address_clk)
    );

    always_ff @(posedge write_address_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            write_address <= '0;
        end else if (core_rst_n && s_axil_awvalid && s_axil_awready) begin
            write_address <= s_axil_awaddr;
        end
    end

    clock_gate u_write_data_gate (
        .clk         (cfg_clk),
        .enable      (s_axil_wvalid & s_axil_wready),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    always_ff @(posedge write_data_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            write_data <= '0;
            write_strobe <= '0;
        end else if (core_rst_n && s_axil_wvalid && s_axil_wready) begin
            write_data <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
        end
    end

    always_ff @(posedge cfg_clk or negedge bus_ready) begin
        if (!bus_ready) begin
            write_address_held <= 1'b0;
            write_data_held <= 1'b0;
            s_axil_bvalid <= 1'b0;
        end else if (!core_rst_n) begin
            write_address_held <= 1'b0;
            write_data_held <= 1'b0;
            s_axil_bvalid <= 1'b0;
        end else begin
            if (s_axil_awvalid && s_axil_awready) begin
                write_address_held <= 1'b1;
            end else if (write_now) begin
                write_address_held <= 1'b0;
            end

            if (s_axil_wvalid && s_axil_wready) begin
                write_data_held <= 1'b1;
            end else if (write_now) begin
                write_data_held <= 1'b0;
            end

            if (write_now) begin
                s_axil_bvalid <= 1'b1;
            end else if (s_axil_bready) begin
                s_axil_bvalid <= 1'b0;
            end
        end
    end

    // Ready is registered, so it is computed from the next state of the holding registers.
    assign awready_next = bus_ready & ~(write_address_held & ~write_now) & ~(s_axil_awvalid & s_axil_awready);
    assign wready_next = bus_ready & ~(write_data_held & ~write_now) & ~(s_axil_wvalid & s_axil_wready);

    always_ff @(posedge cfg_clk or negedge bus_ready) begin
        if (!bus_ready) begin
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
        end else begin
            s_axil_awready <= awready_next;
            s_axil_wready <= wready_next;
        end
    end

    assign s_axil_bresp = 2'b00;

    // WRITE DECODE
    logic       write_window_space;
    logic [2:0] write_window;
    logic [2:0] write_register;

    assign write_window_space = write_address[11:8] == 4'h1;
    assign write_window = write_address[7:5];
    assign write_register = write_address[4:2];

    // SETTINGS
    // These registers cross into the core, so their reset is synchronous:
    // an asynchronous assertion could change them between core edges. Their
    // gate opens in reset too, or the clear would never be clocked in.
    logic [31:0] strobe_mask;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            strobe_mask[lane*8 +: 8] = {8{write_strobe[lane]}};
        end
    end

    for (genvar window = 0; window < NUM_WINDOWS; window++) begin : g_window
        logic        selected;
        logic [31:0] freq_merged;
        logic [31:0] config_merged;
        logic [31:0] offset_merged;
        logic [31:0] integ_merged;
        logic [31:0] ctrl_merged;
        logic        settings_clk;

        assign selected = write_now & write_window_space & (write_window == 3'(window));
        assign ctrl_merged = ({31'd0, window_enable[window]} & ~strobe_mask) | (write_data & strobe_mask);
        assign freq_merged = ({8'd0, window_ftw[window*24 +: 24]} & ~strobe_mask) | (write_data & strobe_mask);
        assign config_merged = (window_config[window*32 +: 32] & ~strobe_mask) | (write_data & strobe_mask);
        assign offset_merged = ({24'd0, window_offset[window*8 +: 8]} & ~strobe_mask) | (write_data & strobe_mask);
        assign integ_merged = ({16'd0, window_integ[window*16 +: 16]} & ~strobe_mask) | (write_data & strobe_mask);

        clock_gate u_settings_gate (
            .clk         (cfg_clk),
            .enable      (~cfg_rst_n | selected),
            .test_enable (scan_en),
            .gated_clk   (settings_clk)
        );

        always_ff @(posedge settings_clk) begin
            if (!cfg_rst_n) begin
                window_enable[window] <= 1'b0;
                window_ftw[window*24 +: 24] <= '0;
                window_config[window*32 +: 32] <= '0;
                window_offset[window*8 +: 8] <= '0;
                window_integ[window*16 +: 16] <= '0;
            end else if (selected) begin
                case (write_register)
                    3'd0: window_enable[window] <= ctrl_merged[0];
                    3'd1: window_ftw[window*24 +: 24] <= freq_merged[23:0];
                    3'd2: window_config[window*32 +: 32] <= config_merged & CONFIG_MASK;
                    3'd3: window_offset[window*8 +: 8] <= offset_merged[7:0];
                    3'd4: window_integ[window*16 +: 16] <= integ_merged[15:0];
                    default: ;
                endcase
            end
        end
    end

    // READ CHANNEL
    logic        read_address_held;
    logic [11:0] read_address;
    logic [31:0] read_value;
    logic        read_address_clk;
    logic        read_data_clk;

    clock_gate u_read_address_gate (
        .clk         (cfg_clk),
        .enable      (s_axil_arvalid & s_axil_arready),
        .test_enable (scan_en),
        .gated_clk   (read_address_clk)
    );

    clock_gate u_read_data_gate (
        .clk         (cfg_clk),
        .enable      (read_address_held),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_address_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            read_address <= '0;
        end else if (core_rst_n && s_axil_arvalid && s_axil_arready) begin
            read_address <= s_axil_araddr;
        end
    end

    always_ff @(posedge read_data_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            s_axil_rdata <= '0;
        end else if (core_rst_n && !(s_axil_arvalid && s_axil_arready) && read_address_held) begin
            s_axil_rdata <= read_value;
        end
    end

    always_ff @(posedge cfg_clk or negedge bus_ready) begin
        if (!bus_ready) begin
            read_address_held <= 1'b0;
            s_axil_arready <= 1'b0;
            s_axil_rvalid <= 1'b0;
        end else if (!core_rst_n) begin
            read_address_held <= 1'b0;
            s_axil_arready <= 1'b0;
            s_axil_rvalid <= 1'b0;
        end else begin
            if (s_axil_arvalid && s_axil_arready) begin
                read_address_held <= 1'b1;
                s_axil_arready <= 1'b0;
            end else if (read_address_held) begin
                read_address_held <= 1'b0;
                s_axil_rvalid <= 1'b1;
            end else if (s_axil_rvalid) begin
                if (s_axil_rready) begin
                    s_axil_rvalid <= 1'b0;
                    s_axil_arready <= 1'b1;
                end
            end else begin
                s_axil_arready <= 1'b1;
            end
        end
    end

    assign s_axil_rresp = 2'b00;

    // READ DECODE
    logic [2:0] read_window;
    logic [2:0] read_register;
    logic [31:0] window_value;

    assign read_window = read_address[7:5];
    assign read_register = read_address[4:2];

    always_comb begin
        window_value = '0;
        for (int window = 0; window < NUM_WINDOWS; window++) begin
            if (read_window == 3'(window)) begin
                case (read_register)
                    3'd0: window_value = {31'd0, window_enable[window]};
                    3'd1: window_value = {8'd0, window_ftw[window*24 +: 24]};
                    3'd2: window_value = window_config[window*32 +: 32];
                    3'd3: window_value = {24'd0, window_offset[window*8 +: 8]};
                    3'd4: window_value = {16'd0, window_integ[window*16 +: 16]};
                    3'd5: window_value = status_frames[window*32 +: 32];
                    3'd6: window_value = status_drops[window*32 +: 32];
                    default: window_value = status_spectra[window*32 +: 32];
                endcase
            end
        end
    end

    always_comb begin
        read_value = '0;
        if (read_address[11:8] == 4'h1) begin
            read_value = window_value;
        end else if (read_address[11:8] == 4'h0) begin
            case (read_address[7:2])
                6'h00: read_value = ID_VALUE;
                6'h01: read_value = PARAMS_VALUE;
                6'h04: read_value = {16'd0, engine0_cycles};
                6'h05: read_value = {16'd0, engine1_cycles};
                default: read_value = '0;
            endcase
        end
    end

endmodule
