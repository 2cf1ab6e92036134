// Copy crossbar: two channels from the window buffers to the engine SRAMs.
module crossbar #(
    parameter int NUM_WINDOWS = 4
) (
    input  logic                      clk,
    input  logic                      rst_n,

    // grants
    input  logic [1:0]                grant_valid,
    input  logic [5:0]                grant_window,
    input  logic [15:0]               grant_address,        // window buffer address of word 0
    input  logic [3:0]                grant_size,
    input  logic [1:0]                cancel,

    // window buffers
    output logic [NUM_WINDOWS-1:0]    read_request,
    output logic [8*NUM_WINDOWS-1:0]  read_address,
    input  logic [NUM_WINDOWS-1:0]    buffer_busy,          // the writer takes the port at the coming edge
    input  logic [32*NUM_WINDOWS-1:0] buffer_read_data,

    // engines
    output logic [1:0]                copy_valid,
    output logic [15:0]               copy_address,
    output logic [63:0]               copy_data,
    output logic [1:0]                copy_last
);

    // CHANNEL STATE
    logic       reading [2];
    logic [2:0] window [2];
    logic [7:0] address [2];
    logic [7:0] last_index [2];            // N - 1
    logic [7:0] read_index [2];
    logic [7:0] write_index [2];
    logic [1:0] size [2];
    logic [1:0] issue;
    logic [1:0] port_stage;                // read in the port registers
    logic [1:0] macro_stage;               // read data at the macro outputs
    logic [1:0] capture_stage;             // read data in the capture register

    // READ DATA AT THE MACROS
    // A buffer's output holds between reads, so its capture register loads only while a
    // channel has that buffer's read data at the macro outputs.
    logic [31:0] captured [NUM_WINDOWS];

    for (genvar w = 0; w < NUM_WINDOWS; w++) begin : g_capture
        logic capture;

        always_comb begin
            capture = 1'b0;
            for (int e = 0; e < 2; e++) begin
                if (macro_stage[e] && window[e] == 3'(w)) begin
                    capture = 1'b1;
                end
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                captured[w] <= '0;
            end else if (capture) begin
                captured[w] <= buffer_read_data[32*w +: 32];
            end
        end
    end

    // CHANNELS
    for (genvar e = 0; e < 2; e++) begin : g_channel
        logic        busy;
        logic [31:0] word;
        logic [7:0]  mirrored;
        logic [7:0]  reversed;

        always_comb begin
            busy = 1'b0;
            word = '0;
            for (int w = 0; w < NUM_WINDOWS; w++) begin
                if (window[e] == 3'(w)) begin
                    busy = buffer_busy[w];
                    word = captured[w];
                end
            end
        end

        assign issue[e] = reading[e] & ~busy;

        // bit reversal over log2(N) bits
        always_comb begin
            for (int b = 0; b < 8; b++) begin
                mirrored[b] = write_index[e][7 - b];
            end
            case (size[e])
                2'd0: reversed = mirrored >> 2;
                2'd1: reversed = mirrored >> 1;
                default: reversed = mirrored;
            endcase
        end

        // READS
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                reading[e] <= 1'b0;
                window[e] <= '0;
                address[e] <= '0;
                last_index[e] <= '0;
                read_index[e] <= '0;
                size[e] <= '0;
                port_stage[e] <= 1'b0;
                macro_stage[e] <= 1'b0;
                capture_stage[e] <= 1'b0;
            end else if (cancel[e]) begin
                reading[e] <= 1'b0;
                port_stage[e] <= 1'b0;
                macro_stage[e] <= 1'b0;
                capture_stage[e] <= 1'b0;
            end else begin
                if (grant_valid[e]) begin
                    reading[e] <= 1'b1;
                    window[e] <= grant_window[3*e +: 3];
                    address[e] <= grant_address[8*e +: 8];
                    size[e] <= grant_size[2*e +: 2];
                    read_index[e] <= '0;
                    case (grant_size[2*e +: 2])
                        2'd0: last_index[e] <= 8'd63;
                        2'd1: last_index[e] <= 8'd127;
                        default: last_index[e] <= 8'd255;
                    endcase
                end else if (issue[e]) begin
                    address[e] <= address[e] + 8'd1;
                    read_index[e] <= read_index[e] + 8'd1;
                    if (read_index[e] == last_index[e]) begin
                        reading[e] <= 1'b0;
                    end
                end
                port_stage[e] <= issue[e];
                macro_stage[e] <= port_stage[e];
                capture_stage[e] <= macro_stage[e];
            end
        end

        // ENGINE SIDE
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                write_index[e] <= '0;
                copy_valid[e] <= 1'b0;
                copy_address[8*e +: 8] <= '0;
                copy_data[32*e +: 32] <= '0;
                copy_last[e] <= 1'b0;
            end else if (cancel[e]) begin
                write_index[e] <= '0;
                copy_valid[e] <= 1'b0;
                copy_last[e] <= 1'b0;
            end else begin
                copy_valid[e] <= capture_stage[e];
                copy_last[e] <= capture_stage[e] & (write_index[e] == last_index[e]);
                if (grant_valid[e]) begin
                    write_index[e] <= '0;
                end else if (capture_stage[e]) begin
                    write_index[e] <= write_index[e] + 8'd1;
                end
                if (capture_stage[e]) begin
                    copy_address[8*e +: 8] <= reversed;
                    copy_data[32*e +: 32] <= word;
                end
            end
        end
    end

    // WINDOW REQUESTS
    always_comb begin
        read_request = '0;
        read_address = '0;
        for (int w = 0; w < NUM_WINDOWS; w++) begin
            for (int e = 0; e < 2; e++) begin
                if (reading[e] & (window[e] == 3'(w))) begin
                    read_request[w] = 1'b1;
                    read_address[8*w +: 8] = address[e];
                end
            end
        end
    end

endmodule
