// Accumulator bank: arbiter and read-modify-write loop around one two-port SRAM.
module accumulator_bank (
    input  logic             clk,
    input  logic             rst_n,

    // ENGINE UPDATES
    input  logic [1:0]       update_valid,
    input  logic [1:0][7:0]  update_channel,
    input  logic [1:0][31:0] update_value,
    input  logic [1:0]       update_first,      // write instead of add
    output logic [1:0]       update_take,

    // DUMP READS
    input  logic             dump_read_valid,
    input  logic [7:0]       dump_read_channel,
    output logic             dump_read_take,
    output logic             dump_data_valid,
    output logic [31:0]      dump_data,

    // SUMS SRAM
    output logic             sums_read_enable,
    output logic [7:0]       sums_read_address,
    input  logic [31:0]      sums_read_data,
    output logic             sums_write_enable,
    output logic [7:0]       sums_write_address,
    output logic [31:0]      sums_write_data
);

    // ARBITER
    // Round robin between the engines. A dump read that lost once wins the next cycle.
    logic engine_turn;                // engine 1 goes first on a tie
    logic dump_turn;
    logic engine_request;
    logic take_engine;                // engine 1 when set, engine 0 otherwise

    assign engine_request = update_valid != 2'b00;
    assign dump_read_take = dump_read_valid && (!engine_request || dump_turn);
    assign take_engine = update_valid[1] && (!update_valid[0] || engine_turn);
    assign update_take[0] = !dump_read_take && update_valid[0] && !take_engine;
    assign update_take[1] = !dump_read_take && take_engine;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_turn <= 1'b0;
            dump_turn <= 1'b0;
        end else begin
            if (update_take != 2'b00) begin
                engine_turn <= update_take[0];
            end
            if (dump_read_take) begin
                dump_turn <= 1'b0;
            end else if (dump_read_valid) begin
                dump_turn <= 1'b1;
            end
        end
    end

    // ADDRESS STAGE
    logic        address_valid;
    logic        address_write;
    logic [7:0]  address_channel;
    logic [31:0] address_value;
    logic        address_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
            address_write <= 1'b0;
            address_channel <= 8'd0;
            address_value <= 32'd0;
            address_first <= 1'b0;
        end else begin
            address_valid <= dump_read_take || update_take != 2'b00;
            address_write <= !dump_read_take;
            if (dump_read_take) begin
                address_channel <= dump_read_channel;
                address_value <= 32'd0;
                address_first <= 1'b0;
            end else if (update_take != 2'b00) begin
                address_channel <= update_channel[take_engine];
                address_value <= update_value[take_engine];
                address_first <= update_first[take_engine];
            end
        end
    end

    assign sums_read_enable = address_valid;
    assign sums_read_address = address_channel;

    // READ STAGE
    logic        read_valid;
    logic        read_write;
    logic [7:0]  read_channel;
    logic [31:0] read_value;
    logic        read_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_write <= 1'b0;
            read_channel <= 8'd0;
            read_value <= 32'd0;
            read_first <= 1'b0;
        end else begin
            read_valid <= address_valid;
            read_write <= address_valid && address_write;
            if (address_valid) begin
                read_channel <= address_channel;
                read_value <= address_value;
                read_first <= address_first;
            end
        end
    end

    // DATA STAGE
    // The macro read missed the writes of the three updates ahead, and the third writes at the
    // read's own edge. The two older ones are picked here, the newest is matched for the loop.
    // Channels and sums of the stages hold over empty slots, so every match includes the write
    // bit of the stage it compares with, and a stale channel never forwards.
    logic        data_valid;
    logic        data_write;
    logic [7:0]  data_channel;
    logic [31:0] data_value;
    logic        data_first;
    logic [31:0] data_sum;            // at the macro pins
    logic        newest_match;
    logic        forward_match;
    logic [31:0] forward_sum;
    logic        sum_match;
    logic        previous_match;

    logic        sum_write;
    logic [7:0]  sum_channel;
    logic [31:0] sum;
    logic        previous_write;
    logic [7:0]  previous_channel;
    logic [31:0] previous_sum;

    assign sum_match = sum_write && sum_channel == read_channel;
    assign previous_match = previous_write && previous_channel == read_channel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
            data_write <= 1'b0;
            data_channel <= 8'd0;
            data_value <= 32'd0;
            data_first <= 1'b0;
            data_sum <= 32'd0;
            newest_match <= 1'b0;
            forward_match <= 1'b0;
            forward_sum <= 32'd0;
        end else begin
            data_valid <= read_valid;
            data_write <= read_write;
            newest_match <= data_write && data_channel == read_channel;
            forward_match <= sum_match || previous_match;
            if (read_valid) begin
                data_channel <= read_channel;
                data_value <= read_value;
                data_first <= read_first;
                data_sum <= sums_read_data;
                forward_sum <= sum_match ? sum : previous_sum;
            end
        end
    end

    // SUM STAGE
    logic [31:0] base;
    logic [32:0] total;

    always_comb begin
        if (data_first) begin
            base = 32'd0;
        end else if (newest_match) begin
            base = sum;
        end else if (forward_match) begin
            base = forward_sum;
        end else begin
            base = data_sum;
        end
    end

    assign total = {1'b0, base} + {1'b0, data_value};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_write <= 1'b0;
            sum_channel <= 8'd0;
            sum <= 32'd0;
            dump_data_valid <= 1'b0;
        end else begin
            sum_write <= data_write;
            dump_data_valid <= data_valid && !data_write;
            if (data_valid) begin
                sum_channel <= data_channel;
                sum <= total[32] ? 32'hFFFF_FFFF : total[31:0];
            end
        end
    end

    assign sums_write_enable = sum_write;
    assign sums_write_address = sum_channel;
    assign sums_write_data = sum;
    assign dump_data = sum;

    // WRITTEN STAGE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_write <= 1'b0;
            previous_channel <= 8'd0;
            previous_sum <= 32'd0;
        end else begin
            previous_write <= sum_write;
            if (sum_write) begin
                previous_channel <= sum_channel;
                previous_sum <= sum;
            end
        end
    end

endmodule
