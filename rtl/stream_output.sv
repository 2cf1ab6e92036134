// Stream output: reads a closed spectrum from its bank and sends it on AXI4-Stream.
module stream_output (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // SCHEDULER
    input  logic             dump_start,
    input  logic [2:0]       dump_window,
    input  logic             dump_bank,
    input  logic [7:0]       dump_first_channel,
    input  logic [8:0]       dump_count,          // 1 to 256
    output logic             dump_idle,
    output logic             dump_reads_done,
    output logic             spectrum_sent,
    output logic [2:0]       spectrum_window,

    // BANKS
    output logic [1:0]       dump_read_valid,     // one bit per bank
    output logic [7:0]       dump_read_channel,
    input  logic [1:0]       dump_read_take,
    input  logic [1:0]       dump_data_valid,
    input  logic [1:0][31:0] dump_data,

    // AXI4-STREAM
    output logic [31:0]      m_axis_tdata,
    output logic             m_axis_tvalid,
    input  logic             m_axis_tready,
    output logic             m_axis_tlast,
    output logic [2:0]       m_axis_tdest
);

    // The FIFO covers the round trip from a read request to its word leaving the FIFO, so reads
    // run at one per cycle while the stream takes them.
    localparam int FIFO_DEPTH = 6;

    // Cycles from the arbiter taking a read to the bank's data output.
    localparam int BANK_LATENCY = 4;

    // BANK READS
    logic       reading;
    logic       read_bank;
    logic [2:0] read_window;
    logic [8:0] reads_left;           // including the one on offer
    logic [2:0] reserved;             // reads taken whose words have not left the FIFO
    logic       take;
    logic       fifo_pop;
    logic       reading_next;
    logic [8:0] reads_left_next;
    logic [2:0] reserved_next;
    logic       read_clk;

    assign take = dump_read_take != 2'b00;
    assign reserved_next = reserved + 3'(take) - 3'(fifo_pop);

    always_comb begin
        if (dump_start) begin
            reading_next = 1'b1;
            reads_left_next = dump_count;
        end else begin
            reading_next = reading && !(take && reads_left == 9'd1);
            reads_left_next = reads_left - 9'(take);
        end
    end

    // The read count and channel move only on a new dump or a taken read.
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (dump_start | take),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank <= 1'b0;
            read_window <= 3'd0;
            reads_left <= 9'd0;
            dump_read_channel <= 8'd0;
        end else begin
            reads_left <= reads_left_next;
            if (dump_start) begin
                read_bank <= dump_bank;
                read_window <= dump_window;
                dump_read_channel <= dump_first_channel;
            end else if (take) begin
                dump_read_channel <= dump_read_channel + 8'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            reserved <= 3'd0;
            dump_read_valid <= 2'b00;
            dump_idle <= 1'b1;
            dump_reads_done <= 1'b0;
        end else begin
            reading <= reading_next;
            reserved <= reserved_next;
            dump_idle <= !reading_next;
            dump_reads_done <= take && reads_left == 9'd1;

            if (reading_next && reads_left_next != 9'd0 && reserved_next < 3'(FIFO_DEPTH)) begin
                dump_read_valid <= dump_start ? {dump_bank, !dump_bank} : {read_bank, !read_bank};
            end else begin
                dump_read_valid <= 2'b00;
            end
        end
    end

    // WORD TAGS
    // Window and last flag follow each read through the bank's fixed pipeline.
    logic [BANK_LATENCY-1:0] tag_last;
    logic [2:0]              tag_window [BANK_LATENCY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_last <= '0;
            for (int i = 0; i < BANK_LATENCY; i++) begin
                tag_window[i] <= 3'd0;
            end
        end else begin
            tag_last <= {tag_last[BANK_LATENCY-2:0], take && reads_left == 9'd1};
            tag_window[0] <= read_window;
            for (int i = 1; i < BANK_LATENCY; i++) begin
                tag_window[i] <= tag_window[i - 1];
            end
        end
    end

    // FIFO
    // Entry 0 is the head.
    logic        arrival;
    logic [35:0] arrival_word;        // {last, window, data}
    logic [35:0] fifo [FIFO_DEPTH];
    logic [2:0]  fifo_count;
    logic [2:0]  write_index;
    logic        skid_valid;

    assign arrival = dump_data_valid != 2'b00;
    assign arrival_word = {tag_last[BANK_LATENCY-1], tag_window[BANK_LATENCY-1],
                           dump_data_valid[1] ? dump_data[1] : dump_data[0]};
    assign fifo_pop = fifo_count != 3'd0 && !skid_valid;
    assign write_index = fifo_count - 3'(fifo_pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_count <= 3'd0;
            for (int i = 0; i < FIFO_DEPTH; i++) begin
                fifo[i] <= 36'd0;
            end
        end else begin
            for (int i = 0; i < FIFO_DEPTH - 1; i++) begin
                if (fifo_pop) begin
                    fifo[i] <= fifo[i + 1];
                end
            end
            for (int i = 0; i < FIFO_DEPTH; i++) begin
                if (arrival && write_index == 3'(i)) begin
                    fifo[i] <= arrival_word;
                end
            end
            fifo_count <= fifo_count + 3'(arrival) - 3'(fifo_pop);
        end
    end

    // REGISTER SLICE
    // The FIFO feeds the slice only while the skid register is empty, so m_axis_tready reaches
    // nothing but the slice registers.
    logic [35:0] skid_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tdata <= 32'd0;
            m_axis_tlast <= 1'b0;
            m_axis_tdest <= 3'd0;
            skid_valid <= 1'b0;
            skid_word <= 36'd0;
        end else if (!m_axis_tvalid || m_axis_tready) begin
            if (skid_valid) begin
                m_axis_tvalid <= 1'b1;
                {m_axis_tlast, m_axis_tdest, m_axis_tdata} <= skid_word;
                skid_valid <= 1'b0;
            end else begin
                m_axis_tvalid <= fifo_pop;
                {m_axis_tlast, m_axis_tdest, m_axis_tdata} <= fifo[0];
            end
        end else if (fifo_pop) begin
            skid_valid <= 1'b1;
            skid_word <= fifo[0];
        end
    end

    // SENT SPECTRA
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spectrum_sent <= 1'b0;
            spectrum_window <= 3'd0;
        end else begin
            spectrum_sent <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
            spectrum_window <= m_axis_tdest;
        end
    end

endmodule
