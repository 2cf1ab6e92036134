// Frame writer of one window: settings, frame ring in the window buffer and deadlines.
module frame_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // settings
    input  logic        window_enable,
    input  logic [31:0] set_config,
    input  logic [7:0]  set_offset,
    input  logic [15:0] set_integ,
    output logic        start,              // the window becomes active at this edge
    output logic        active,
    output logic [3:0]  generation,         // count of enables
    output logic [1:0]  size,
    output logic [1:0]  rebin,
    output logic [4:0]  shift,
    output logic        bank,
    output logic [1:0]  slot,
    output logic [15:0] integ,

    // downconverter words
    input  logic        sample_valid,
    input  logic [31:0] sample,

    // window buffer port
    output logic        buffer_enable,
    output logic        buffer_write,
    output logic [7:0]  buffer_address,
    output logic [31:0] buffer_write_data,

    // copy reads
    input  logic        read_request,
    input  logic [7:0]  read_address,
    output logic        buffer_busy,        // the port writes at the coming edge

    // waiting frames
    output logic        frame_settled,      // a frame waits and its countdown ran for a cycle
    output logic [14:0] frame_countdown,    // oldest waiting frame
    output logic [7:0]  frame_address,      // first word of the oldest waiting frame
    output logic        frame_dropped,
    input  logic        frame_taken         // the oldest frame is granted
);

    // ACTIVATION
    assign start = window_enable & ~active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            generation <= '0;
        end else begin
            active <= window_enable;
            if (start) begin
                generation <= generation + 4'd1;
            end
        end
    end

    // SETTINGS
    logic       settings_clk;
    logic [1:0] decim;
    logic       unused_config;

    assign unused_config = ^{set_config[31:30], set_config[27:25], set_config[23:21],
                             set_config[15:10], set_config[7:6], set_config[3:2]};

    clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            decim <= '0;
            size <= '0;
            rebin <= '0;
            shift <= '0;
            bank <= 1'b0;
            slot <= '0;
            integ <= '0;
        end else if (start) begin
            decim <= set_config[1:0];
            size <= set_config[5:4];
            rebin <= set_config[9:8];
            shift <= set_config[20:16];
            bank <= set_config[24];
            slot <= set_config[29:28];
            integ <= set_integ;
        end
    end

    // FRAME CONSTANTS
    logic [7:0]  frame_mask;        // N - 1
    logic [15:0] frame_words;
    logic [15:0] frame_cycles;      // N * R
    logic [15:0] reuse_cycles;      // (257 - N) * R, last word to the slot's rewrite
    logic [14:0] first_countdown;
    logic [14:0] frame_lead;        // N * R less the step of the current cycle

    always_comb begin
        case (size)
            2'd0: frame_mask = 8'd63;
            2'd1: frame_mask = 8'd127;
            default: frame_mask = 8'd255;
        endcase
    end

    assign frame_words = 16'(frame_mask) + 16'd1;
    assign frame_cycles = frame_words << (3'd4 + 3'(decim));
    assign reuse_cycles = (16'd257 - frame_words) << (3'd4 + 3'(decim));
    assign first_countdown = 15'(reuse_cycles - 16'd8);
    assign frame_lead = 15'(frame_cycles - 16'd1);

    // PLACEMENT
    logic [7:0] skip_count;         // decimated samples still to discard
    logic [7:0] write_address;
    logic       placing;
    logic       write_now;
    logic       completing;         // the last word of a frame is in the port registers
    logic       placement_clk;

    assign placing = (skip_count == '0);
    assign write_now = active & sample_valid & placing;
    assign buffer_busy = write_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            completing <= 1'b0;
        end else if (start) begin
            completing <= 1'b0;
        end else begin
            completing <= write_now & ((write_address & frame_mask) == frame_mask);
        end
    end

    clock_gate u_placement_gate (
        .clk         (clk),
        .enable      (start | (active & sample_valid)),
        .test_enable (scan_en),
        .gated_clk   (placement_clk)
    );

    always_ff @(posedge placement_clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_count <= '0;
            write_address <= '0;
        end else if (start) begin
            skip_count <= set_offset;
            write_address <= '0;
        end else begin
            if (active & sample_valid & ~placing) begin
                skip_count <= skip_count - 8'd1;
            end
            if (write_now) begin
                write_address <= write_address + 8'd1;
            end
        end
    end

    // BUFFER PORT
    // Address and data load only for an access, since the buffer ignores them while idle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_enable <= 1'b0;
            buffer_write <= 1'b0;
            buffer_address <= '0;
            buffer_write_data <= '0;
        end else begin
            buffer_enable <= write_now | read_request;
            buffer_write <= write_now;
            if (write_now) begin
                buffer_address <= write_address;
                buffer_write_data <= sample;
            end else if (read_request) begin
                buffer_address <= read_address;
            end
        end
    end

    // WAITING FRAMES
    logic [2:0] waiting_count;
    logic [2:0] waiting_next;
    logic       drop;
    logic       leave;

    assign drop = active & (waiting_count != '0) & (frame_countdown == '0) & ~frame_taken;
    assign leave = frame_taken | drop;
    assign waiting_next = waiting_count + 3'(completing) - 3'(leave);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_count <= '0;
            frame_settled <= 1'b0;
            frame_dropped <= 1'b0;
        end else if (start) begin
            waiting_count <= '0;
            frame_settled <= 1'b0;
            frame_dropped <= 1'b0;
        end else if (active) begin
            waiting_count <= waiting_next;
            frame_settled <= (waiting_next != '0) & (waiting_count != '0) & ~leave;
            frame_dropped <= drop;
        end else begin
            frame_settled <= 1'b0;
            frame_dropped <= 1'b0;
        end
    end

    // OLDEST FRAME
    logic address_clk;
    logic countdown_clk;

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (start | (active & leave)),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    clock_gate u_countdown_gate (
        .clk         (clk),
        .enable      (start | (active & (leave | completing | (waiting_count != '0)))),
        .test_enable (scan_en),
        .gated_clk   (countdown_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_address <= '0;
        end else if (start) begin
            frame_address <= '0;
        end else if (active & leave) begin
            frame_address <= frame_address + frame_words[7:0];
        end
    end

    // The next frame completed exactly N * R cycles after the one leaving.
    always_ff @(posedge countdown_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_countdown <= '0;
        end else if (start) begin
            frame_countdown <= '0;
        end else if (active) begin
            if (leave) begin
                frame_countdown <= frame_countdown + frame_lead;
            end else if (completing & (waiting_count == '0)) begin
                frame_countdown <= first_countdown;
            end else if (waiting_count != '0) begin
                frame_countdown <= frame_countdown - 15'd1;
            end
        end
    end

endmodule
