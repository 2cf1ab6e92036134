// FFT engine: copy target, in-place radix-2 transform and readout of one frame.
module fft_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // SCHEDULER
    input  logic        grant_valid,
    input  logic [1:0]  grant_size,
    input  logic [1:0]  grant_rebin,
    input  logic [4:0]  grant_shift,
    input  logic        grant_bank,
    input  logic [1:0]  grant_slot,
    input  logic        cancel,
    input  logic        readout_admit,
    input  logic        readout_first,
    input  logic        readout_abandon,
    output logic        engine_free,
    output logic        readout_request,
    output logic        readout_done,
    output logic [15:0] engine_cycles,

    // CROSSBAR
    input  logic        copy_valid,
    input  logic [7:0]  copy_address,     // already bit-reversed
    input  logic [31:0] copy_data,
    input  logic        copy_last,

    // DATA SRAM
    output logic        sram_enable,
    output logic        sram_write,
    output logic [7:0]  sram_address,
    output logic [31:0] sram_write_data,
    input  logic [31:0] sram_read_data,

    // POWER UNIT
    output logic        bin_valid,
    output logic [31:0] bin_data,
    output logic [1:0]  frame_size,
    output logic [1:0]  frame_rebin,
    output logic [4:0]  frame_shift,
    output logic        frame_bank,
    output logic [1:0]  frame_slot,
    output logic        frame_first,
    input  logic        bin_credit,       // one entry of the power unit queue freed
    input  logic        update_taken,     // a bank took an update of this frame
    input  logic        frame_done        // the last bin left the power unit queue
);

    // Must equal the depth of the power unit queue, which covers the round trip from a read to its credit.
    localparam logic [2:0] READOUT_CREDITS = 3'd7;

    // Cycles from the engine seeing update_taken to the bank writing that update.
    localparam logic [15:0] BANK_WRITE_DELAY = 16'd3;

    typedef enum logic [2:0] {
        FREE,
        COPY,
        TRANSFORM,
        REQUEST,
        READOUT,
        DRAIN
    } state_t;

    state_t state;

    // CLOCK GATE
    logic gated_clk;
    logic clock_enable;

    // The extra cycle after readout_done clears the pulse before the clock stops.
    assign clock_enable = !engine_free || grant_valid || readout_done || !rst_n;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // FRAME SIZE
    logic [2:0] last_stage;
    logic [7:0] half_size;          // butterflies per stage, N / 2
    logic [7:0] last_position;      // N - 1

    always_comb begin
        case (frame_size)
            2'd0: begin
                last_stage = 3'd5;
                half_size = 8'd32;
                last_position = 8'd63;
            end
            2'd1: begin
                last_stage = 3'd6;
                half_size = 8'd64;
                last_position = 8'd127;
            end
            default: begin
                last_stage = 3'd7;
                half_size = 8'd128;
                last_position = 8'd255;
            end
        endcase
    end

    // CONTROL
    logic       stop;
    logic [2:0] stage;
    logic [7:0] butterfly;          // runs to half_size, one extra period drains the writes
    logic [1:0] phase;
    logic       stage_end;
    logic [7:0] readout_position;
    logic [2:0] readout_credits;
    logic       readout_issue;
    logic       readout_end;

    assign stop = cancel || readout_abandon;
    assign stage_end = phase == 2'd3 && butterfly == half_size;
    assign readout_end = readout_position == last_position;

    assign readout_issue = (state == READOUT || (state == REQUEST && readout_admit))
                           && (readout_credits != 3'd0 || bin_credit);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= FREE;
            engine_free <= 1'b1;
            readout_request <= 1'b0;
            readout_done <= 1'b0;
            frame_size <= 2'd0;
            frame_rebin <= 2'd0;
            frame_shift <= 5'd0;
            frame_bank <= 1'b0;
            frame_slot <= 2'd0;
            frame_first <= 1'b0;
            stage <= 3'd0;
            butterfly <= 8'd0;
            phase <= 2'd0;
        end else begin
            readout_done <= 1'b0;

            unique case (state)
                FREE: begin
                    if (grant_valid) begin
                        state <= COPY;
                        engine_free <= 1'b0;
                        frame_size <= grant_size;
                        frame_rebin <= grant_rebin;
                        frame_shift <= grant_shift;
                        frame_bank <= grant_bank;
                        frame_slot <= grant_slot;
                    end
                end

                COPY: begin
                    if (copy_valid && copy_last) begin
                        state <= TRANSFORM;
                        stage <= 3'd0;
                        butterfly <= 8'd0;
                        phase <= 2'd0;
                    end
                end

                TRANSFORM: begin
                    phase <= phase + 2'd1;
                    if (phase == 2'd3) begin
                        butterfly <= stage_end ? 8'd0 : butterfly + 8'd1;
                    end
                    if (stage_end) begin
                        stage <= stage + 3'd1;
                    end
                    if (stage_end && stage == last_stage) begin
                        state <= REQUEST;
                        readout_request <= 1'b1;
                    end
                end

                REQUEST: begin
                    if (readout_admit) begin
                        state <= READOUT;
                        readout_request <= 1'b0;
                        frame_first <= readout_first;
                    end
                end

                READOUT: begin
                    if (readout_issue && readout_end) begin
                        state <= DRAIN;
                    end
                end

                DRAIN: begin
                    if (frame_done) begin
                        state <= FREE;
                        engine_free <= 1'b1;
                        readout_done <= 1'b1;
                    end
                end
            endcase

            if (stop && state != FREE) begin
                state <= FREE;
                engine_free <= 1'b1;
                readout_request <= 1'b0;
            end
        end
    end

    // BUTTERFLY ADDRESSES
    logic [7:0] span_bit;           // half span h = 2^stage
    logic [7:0] low_mask;
    logic [7:0] butterfly_address;  // A of the current butterfly, B is A + h
    logic [6:0] twiddle_step;       // k = j * 128 / h
    logic [7:0] pending_address;    // A of the butterfly whose results are written next

    assign span_bit = 8'd1 << stage;
    assign low_mask = span_bit - 8'd1;
    assign butterfly_address = ((butterfly & ~low_mask) << 1) | (butterfly & low_mask);
    assign twiddle_step = 7'((butterfly[6:0] & low_mask[6:0]) << (3'd7 - stage));

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_address <= 8'd0;
        end else if (state == TRANSFORM && phase == 2'd3) begin
            pending_address <= butterfly_address;
        end
    end

    // TWIDDLE ROM
    // One quarter-wave cosine table c serves both components. Wr is c at k or minus c at 128 - k,
    // and -Wi is c at 64 - k or at k - 64. The two reads take turns in the cycles after each index.
    logic [6:0]  twiddle_index;
    logic [6:0]  cosine_address;
    logic [6:0]  sine_address;
    logic [6:0]  rom_address;
    logic [14:0] rom_value;
    logic        cosine_negative;
    logic signed [15:0] twiddle_cosine;     // Wr
    logic [14:0] twiddle_sine;              // -Wi, never negative

    assign cosine_negative = twiddle_index > 7'd64;
    assign cosine_address = cosine_negative ? 7'd0 - twiddle_index : twiddle_index;
    assign sine_address = cosine_negative ? twiddle_index - 7'd64 : 7'd64 - twiddle_index;
    assign rom_address = (phase == 2'd1) ? cosine_address : sine_address;

    always_comb begin
        case (rom_address)
            7'd0: rom_value = 15'd32767;
            7'd1: rom_value = 15'd32757;
            7'd2: rom_value = 15'd32728;
            7'd3: rom_value = 15'd32678;
            7'd4: rom_value = 15'd32609;
            7'd5: rom_value = 15'd32521;
            7'd6: rom_value = 15'd32412;
            7'd7: rom_value = 15'd32285;
            7'd8: rom_value = 15'd32137;
            7'd9: rom_value = 15'd31971;
            7'd10: rom_value = 15'd31785;
            7'd11: rom_value = 15'd31580;
            7'd12: rom_value = 15'd31356;
            7'd13: rom_value = 15'd31113;
            7'd14: rom_value = 15'd30852;
            7'd15: rom_value = 15'd30571;
            7'd16: rom_value = 15'd30273;
            7'd17: rom_value = 15'd29956;
            7'd18: rom_value = 15'd29621;
            7'd19: rom_value = 15'd29268;
            7'd20: rom_value = 15'd28898;
            7'd21: rom_value = 15'd28510;
            7'd22: rom_value = 15'd28105;
            7'd23: rom_value = 15'd27683;
            7'd24: rom_value = 15'd27245;
            7'd25: rom_value = 15'd26790;
            7'd26: rom_value = 15'd26319;
            7'd27: rom_value = 15'd25832;
            7'd28: rom_value = 15'd25329;
            7'd29: rom_value = 15'd24811;
            7'd30: rom_value = 15'd24279;
            7'd31: rom_value = 15'd23731;
            7'd32: rom_value = 15'd23170;
            7'd33: rom_value = 15'd22594;
            7'd34: rom_value = 15'd22005;
            7'd35: rom_value = 15'd21403;
            7'd36: rom_value = 15'd20787;
            7'd37: rom_value = 15'd20159;
            7'd38: rom_value = 15'd19519;
            7'd39: rom_value = 15'd18868;
            7'd40: rom_value = 15'd18204;
            7'd41: rom_value = 15'd17530;
            7'd42: rom_value = 15'd16846;
            7'd43: rom_value = 15'd16151;
            7'd44: rom_value = 15'd15446;
            7'd45: rom_value = 15'd14732;
            7'd46: rom_value = 15'd14010;
            7'd47: rom_value = 15'd13279;
            7'd48: rom_value = 15'd12539;
            7'd49: rom_value = 15'd11793;
            7'd50: rom_value = 15'd11039;
            7'd51: rom_value = 15'd10278;
            7'd52: rom_value = 15'd9512;
            7'd53: rom_value = 15'd8739;
            7'd54: rom_value = 15'd7962;
            7'd55: rom_value = 15'd7179;
            7'd56: rom_value = 15'd6393;
            7'd57: rom_value = 15'd5602;
            7'd58: rom_value = 15'd4808;
            7'd59: rom_value = 15'd4011;
            7'd60: rom_value = 15'd3212;
            7'd61: rom_value = 15'd2410;
            7'd62: rom_value = 15'd1608;
            7'd63: rom_value = 15'd804;
            7'd64: rom_value = 15'd0;
            default: rom_value = 15'd0;
        endcase
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            twiddle_index <= 7'd0;
            twiddle_cosine <= 16'sd0;
            twiddle_sine <= 15'd0;
        end else if (state == TRANSFORM) begin
            if (phase == 2'd0) begin
                twiddle_index <= twiddle_step;
            end
            if (phase == 2'd1) begin
                twiddle_cosine <= cosine_negative ? -$signed({1'b0, rom_value}) : $signed({1'b0, rom_value});
            end
            if (phase == 2'd2) begin
                twiddle_sine <= rom_value;
            end
        end
    end

    // READ REGISTER
    // The macro output holds between reads, so the register loads only after the transform's
    // two reads and for the readout bins.
    logic [31:0] read_data;
    logic        readout_output;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 32'd0;
        end else if ((state == TRANSFORM && (phase == 2'd2 || phase == 2'd3)) || readout_output) begin
            read_data <= sram_read_data;
        end
    end

    // TWIDDLE PRODUCT
    // B is read before A. The real pass forms Br*Wr + Bi*(-Wi) from the read register, and the
    // imaginary pass Bi*Wr + (-Br)*(-Wi) a cycle later from the hold registers, so both passes add.
    logic               imaginary_pass;
    logic signed [15:0] hold_imag;
    logic signed [16:0] hold_negative_real;
    logic signed [15:0] cosine_operand;
    logic signed [16:0] sine_operand;
    logic signed [24:0] cosine_low;
    logic signed [23:0] cosine_high;
    logic signed [25:0] sine_low;
    logic signed [24:0] sine_high;
    logic signed [31:0] twiddle_product;    // tr, then ti a cycle later

    assign cosine_operand = imaginary_pass ? hold_imag : $signed(read_data[31:16]);
    assign sine_operand = imaginary_pass ? hold_negative_real : 17'($signed(read_data[15:0]));

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            imaginary_pass <= 1'b0;
            hold_imag <= 16'sd0;
            hold_negative_real <= 17'sd0;
            cosine_low <= 25'sd0;
            cosine_high <= 24'sd0;
            sine_low <= 26'sd0;
            sine_high <= 25'sd0;
            twiddle_product <= 32'sd0;
        end else begin
            imaginary_pass <= phase == 2'd3;
            if (state == TRANSFORM && phase == 2'd3) begin
                hold_imag <= $signed(read_data[15:0]);
                hold_negative_real <= -17'($signed(read_data[31:16]));
            end
            if (state == TRANSFORM && (phase == 2'd3 || phase == 2'd0)) begin
                cosine_low <= cosine_operand * $signed({1'b0, twiddle_cosine[7:0]});
                cosine_high <= cosine_operand * $signed(twiddle_cosine[15:8]);
                sine_low <= sine_operand * $signed({1'b0, twiddle_sine[7:0]});
                sine_high <= sine_operand * $signed({1'b0, twiddle_sine[14:8]});
            end
            if (state == TRANSFORM && (phase == 2'd0 || phase == 2'd1)) begin
                twiddle_product <= (32'(cosine_high) <<< 8) + 32'(cosine_low)
                                   + (32'(sine_high) <<< 8) + 32'(sine_low);
            end
        end
    end

    // BUTTERFLY
    // The real halves are formed a cycle before the imaginary ones. A' is written from real_sum and
    // the imaginary sum, B' a cycle later from b_result.
    logic signed [15:0] a_operand;
    logic signed [32:0] a_scaled;           // (A << 15) + 2^15
    logic [15:0]        butterfly_sum;
    logic [15:0]        butterfly_difference;
    logic [15:0]        real_sum;
    logic [15:0]        real_difference;
    logic [31:0]        b_result;

    assign a_operand = (phase == 2'd2) ? $signed(read_data[15:0]) : $signed(read_data[31:16]);
    assign a_scaled = (33'(a_operand) <<< 15) + 33'sd32768;
    assign butterfly_sum = 16'((a_scaled + 33'(twiddle_product)) >>> 16);
    assign butterfly_difference = 16'((a_scaled - 33'(twiddle_product)) >>> 16);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            real_sum <= 16'd0;
            real_difference <= 16'd0;
            b_result <= 32'd0;
        end else begin
            if (state == TRANSFORM && phase == 2'd1) begin
                real_sum <= butterfly_sum;
                real_difference <= butterfly_difference;
            end
            if (state == TRANSFORM && phase == 2'd2) begin
                b_result <= {real_difference, butterfly_difference};
            end
        end
    end

    // READOUT
    logic readout_read;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_position <= 8'd0;
            readout_credits <= 3'd0;
            readout_read <= 1'b0;
            readout_output <= 1'b0;
            bin_valid <= 1'b0;
        end else begin
            readout_read <= readout_issue && !stop;
            readout_output <= readout_read && !stop;
            bin_valid <= readout_output && !stop;

            if (state == FREE) begin
                readout_position <= 8'd0;
                readout_credits <= READOUT_CREDITS;
            end else begin
                if (readout_issue) begin
                    readout_position <= readout_position + 8'd1;
                end
                readout_credits <= readout_credits - 3'(readout_issue) + 3'(bin_credit);
            end
        end
    end

    assign bin_data = read_data;

    // SRAM PORT
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
            sram_write <= 1'b0;
            sram_address <= 8'd0;
            sram_write_data <= 32'd0;
        end else begin
            sram_enable <= 1'b0;
            sram_write <= 1'b0;

            case (state)
                COPY: begin
                    sram_enable <= copy_valid;
                    sram_write <= 1'b1;
                    if (copy_valid) begin
                        sram_address <= copy_address;
                    end
                    sram_write_data <= copy_data;
                end

                TRANSFORM: begin
                    case (phase)
                        2'd0: begin
                            sram_enable <= butterfly != half_size;
                            sram_address <= butterfly_address | span_bit;
                        end
                        2'd1: begin
                            sram_enable <= butterfly != half_size;
                            sram_address <= butterfly_address;
                        end
                        2'd2: begin
                            sram_enable <= butterfly != 8'd0;
                            sram_write <= 1'b1;
                            sram_address <= pending_address;
                            sram_write_data <= {real_sum, butterfly_sum};
                        end
                        default: begin
                            sram_enable <= butterfly != 8'd0;
                            sram_write <= 1'b1;
                            sram_address <= pending_address | span_bit;
                            sram_write_data <= b_result;
                        end
                    endcase
                end

                default: begin
                    sram_enable <= readout_issue;
                    if (readout_issue) begin
                        sram_address <= readout_position ^ half_size;
                    end
                end
            endcase

            if (stop) begin
                sram_enable <= 1'b0;
            end
        end
    end

    // CYCLE COUNT
    logic [15:0] frame_cycles;
    logic [15:0] update_cycles;         // count when the last update was taken

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_cycles <= 16'd0;
            update_cycles <= 16'd0;
        end else begin
            if (state == FREE) begin
                frame_cycles <= 16'd1;
            end else begin
                frame_cycles <= frame_cycles + 16'd1;
            end
            if (update_taken) begin
                update_cycles <= frame_cycles;
            end
        end
    end

    // Read by the configuration domain, so the reset is synchronous.
    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            engine_cycles <= 16'd0;
        end else if (readout_done) begin
            engine_cycles <= update_cycles + BANK_WRITE_DELAY;
        end
    end

endmodule
