// Power unit: bin power, shift and channel number for one engine's readout.
module power_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cancel,

    // ENGINE
    input  logic        bin_valid,
    input  logic [31:0] bin_data,         // {I, Q}, bins in readout order
    input  logic [1:0]  frame_size,
    input  logic [1:0]  frame_rebin,
    input  logic [4:0]  frame_shift,
    input  logic        frame_bank,
    input  logic [1:0]  frame_slot,
    input  logic        frame_first,
    output logic        bin_credit,       // one queue entry freed
    output logic        update_taken,     // a bank took an update
    output logic        frame_done,       // the last bin left the queue

    // BANKS
    output logic [1:0]  update_valid,     // one bit per bank
    output logic [7:0]  update_channel,
    output logic [31:0] update_value,
    output logic        update_first,
    input  logic [1:0]  update_take       // from the bank arbiters, in the same cycle
);

    localparam int QUEUE_DEPTH = 7;

    // INPUT REGISTERS
    logic               input_valid;
    logic signed [15:0] input_real;
    logic signed [15:0] input_imag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_real <= 16'sd0;
            input_imag <= 16'sd0;
        end else begin
            input_valid <= bin_valid && !cancel;
            if (bin_valid) begin
                input_real <= $signed(bin_data[31:16]);
                input_imag <= $signed(bin_data[15:0]);
            end
        end
    end

    // PARTIAL SQUARES
    // With x = 256 * h + l (h signed, l unsigned), x^2 = h^2 * 2^16 + h * l * 2^9 + l^2.
    logic signed [7:0]  real_high;
    logic [7:0]         real_low;
    logic signed [7:0]  imag_high;
    logic [7:0]         imag_low;
    logic               partial_valid;
    logic [14:0]        real_high_square;
    logic signed [15:0] real_cross;
    logic [15:0]        real_low_square;
    logic [14:0]        imag_high_square;
    logic signed [15:0] imag_cross;
    logic [15:0]        imag_low_square;

    assign real_high = input_real[15:8];
    assign real_low = input_real[7:0];
    assign imag_high = input_imag[15:8];
    assign imag_low = input_imag[7:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            real_high_square <= 15'd0;
            real_cross <= 16'sd0;
            real_low_square <= 16'd0;
            imag_high_square <= 15'd0;
            imag_cross <= 16'sd0;
            imag_low_square <= 16'd0;
        end else begin
            partial_valid <= input_valid && !cancel;
            if (input_valid) begin
                real_high_square <= 15'(real_high) * 15'(real_high);
                real_cross <= 16'(real_high) * 16'($signed({1'b0, real_low}));
                real_low_square <= 16'(real_low) * 16'(real_low);
                imag_high_square <= 15'(imag_high) * 15'(imag_high);
                imag_cross <= 16'(imag_high) * 16'($signed({1'b0, imag_low}));
                imag_low_square <= 16'(imag_low) * 16'(imag_low);
            end
        end
    end

    // POWER
    // The sum is at most 2^31, so modulo 2^32 arithmetic gives it exactly.
    logic [31:0] power_sum;

    assign power_sum = (32'(real_high_square) << 16)
                       + (32'(real_cross) << 9)
                       + 32'(real_low_square)
                       + (32'(imag_high_square) << 16)
                       + (32'(imag_cross) << 9)
                       + 32'(imag_low_square);

    // QUEUE
    // Entry 0 is the head. The engine never has more bins in flight than the queue holds.
    // The queue holds the sums before the shift, which is applied at the head to keep it off
    // the adder's stage.
    logic [31:0] queue [QUEUE_DEPTH];
    logic [2:0]  queue_count;
    logic [2:0]  write_index;
    logic        head_valid;
    logic        head_discard;          // channel above 255
    logic        pop;

    assign head_valid = queue_count != 3'd0;
    assign pop = head_valid && (head_discard || update_take != 2'b00);
    assign write_index = queue_count - 3'(pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 3'd0;
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                queue[i] <= 32'd0;
            end
        end else begin
            for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
                if (pop) begin
                    queue[i] <= queue[i + 1];
                end
            end
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                if (partial_valid && write_index == 3'(i)) begin
                    queue[i] <= power_sum;
                end
            end

            if (cancel) begin
                queue_count <= 3'd0;
            end else begin
                queue_count <= queue_count + 3'(partial_valid) - 3'(pop);
            end
        end
    end

    // HEAD CHANNEL
    // The tags of the head are computed for both outcomes of this cycle's pop, so that the take
    // from the bank arbiter only selects between them. They are refreshed only while the queue
    // holds a bin or takes one, because nothing reads them while it is empty.
    logic [7:0] head_position;
    logic [7:0] advanced_position;
    logic [7:0] last_position;
    logic [7:0] rebin_mask;
    logic [8:0] held_channel;
    logic [8:0] advanced_channel;
    logic       held_first;
    logic       advanced_first;
    logic [7:0] head_channel;
    logic       head_first;
    logic       head_last;

    always_comb begin
        case (frame_size)
            2'd0: last_position = 8'd63;
            2'd1: last_position = 8'd127;
            default: last_position = 8'd255;
        endcase
    end

    assign rebin_mask = ~(8'hFF << frame_rebin);
    assign advanced_position = head_last ? 8'd0 : head_position + 8'd1;
    assign held_channel = {1'b0, frame_slot, 6'd0} + 9'(head_position >> frame_rebin);
    assign advanced_channel = {1'b0, frame_slot, 6'd0} + 9'(advanced_position >> frame_rebin);
    assign held_first = frame_first && (head_position & rebin_mask) == 8'd0;
    assign advanced_first = frame_first && (advanced_position & rebin_mask) == 8'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_position <= 8'd0;
            head_channel <= 8'd0;
            head_discard <= 1'b0;
            head_first <= 1'b0;
            head_last <= 1'b0;
        end else if (cancel) begin
            head_position <= 8'd0;
            head_channel <= 8'd0;
            head_discard <= 1'b0;
            head_first <= 1'b0;
            head_last <= 1'b0;
        end else if (pop) begin
            head_position <= advanced_position;
            head_channel <= advanced_channel[7:0];
            head_discard <= advanced_channel[8];
            head_first <= advanced_first;
            head_last <= advanced_position == last_position;
        end else if (head_valid || partial_valid) begin
            head_channel <= held_channel[7:0];
            head_discard <= held_channel[8];
            head_first <= held_first;
            head_last <= head_position == last_position;
        end
    end

    // BANK REQUEST
    assign update_valid = {frame_bank, !frame_bank} & {2{head_valid && !head_discard && !cancel}};
    assign update_channel = head_channel;
    assign update_value = queue[0] >> frame_shift;
    assign update_first = head_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_credit <= 1'b0;
            update_taken <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            bin_credit <= pop;
            update_taken <= update_take != 2'b00;
            frame_done <= pop && head_last && !cancel;
        end
    end

endmodule
