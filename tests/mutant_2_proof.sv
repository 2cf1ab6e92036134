// Power unit of the proof of mutant 2: the design's unit, and where the mutant is, the mutant beside it.
module power_unit #(
  parameter bit MUTANT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cancel,
  input  logic        bin_valid,
  input  logic [31:0] bin_data,
  input  logic [1:0]  frame_size,
  input  logic [1:0]  frame_rebin,
  input  logic [4:0]  frame_shift,
  input  logic        frame_bank,
  input  logic [1:0]  frame_slot,
  input  logic        frame_first,
  output logic        bin_credit,
  output logic        update_taken,
  output logic        frame_done,
  output logic [1:0]  update_valid,
  output logic [7:0]  update_channel,
  output logic [31:0] update_value,
  output logic        update_first,
  input  logic [1:0]  update_take
);

  // The design's unit drives the block, so the mutant sees what the block does with the
  // design's outputs. Equal outputs on every step then make both blocks run alike.
  power_unit_design u_design (
    .clk, .rst_n, .cancel, .bin_valid, .bin_data, .frame_size, .frame_rebin, .frame_shift, .frame_bank,
    .frame_slot, .frame_first, .bin_credit, .update_taken, .frame_done, .update_valid, .update_channel,
    .update_value, .update_first, .update_take
  );

  if (MUTANT) begin : g_mutant
    logic [45:0] design_outputs;
    logic [45:0] mutant_outputs;

    power_unit_mutant #(.MUTANT(1'b1)) u_mutant (
      .clk, .rst_n, .cancel, .bin_valid, .bin_data, .frame_size, .frame_rebin, .frame_shift, .frame_bank,
      .frame_slot, .frame_first,
      .bin_credit     (mutant_outputs[0]),
      .update_taken   (mutant_outputs[1]),
      .frame_done     (mutant_outputs[2]),
      .update_valid   (mutant_outputs[4:3]),
      .update_channel (mutant_outputs[12:5]),
      .update_value   (mutant_outputs[44:13]),
      .update_first   (mutant_outputs[45]),
      .update_take
    );

    assign design_outputs = {update_first, update_value, update_channel, update_valid, frame_done, update_taken,
                             bin_credit};

    always_comb begin
      assert (mutant_outputs == design_outputs);
    end

    // LEMMAS
    // These hold in the design and make the claim above inductive, so the prover needs no deep
    // search. Each is proved with it: the mutant's registers equal the design's, the head's tags
    // are fresh while the queue holds a bin, the unit and the engine's readout pipeline are empty
    // outside the readout, and the bins issued, in flight, queued and taken add up.
    localparam logic [2:0] FREE = 3'd0;       // the engine's state codes
    localparam logic [2:0] COPY = 3'd1;
    localparam logic [2:0] TRANSFORM = 3'd2;
    localparam logic [2:0] REQUEST = 3'd3;
    localparam logic [2:0] READOUT = 3'd4;
    localparam logic [2:0] DRAIN = 3'd5;

    logic [2:0] state;
    logic [7:0] position;
    logic [7:0] last_position;
    logic [2:0] credits;
    logic [3:0] in_flight;
    logic [7:0] issued;
    logic       reading;

    assign state = blumenau_spec.u_engine[0].u_fft.state;
    assign position = blumenau_spec.u_engine[0].u_fft.readout_position;
    assign last_position = blumenau_spec.u_engine[0].u_fft.last_position;
    assign credits = blumenau_spec.u_engine[0].u_fft.readout_credits;
    assign reading = state == READOUT || state == DRAIN;
    assign in_flight = 4'(blumenau_spec.u_engine[0].u_fft.readout_read) + 4'(blumenau_spec.u_engine[0].u_fft.readout_output)
                       + 4'(blumenau_spec.u_engine[0].u_fft.bin_valid) + 4'(u_design.input_valid)
                       + 4'(u_design.partial_valid);
    assign issued = position - u_design.head_position;

    always_comb begin
      assert (u_mutant.input_valid == u_design.input_valid && u_mutant.input_real == u_design.input_real
              && u_mutant.input_imag == u_design.input_imag && u_mutant.partial_valid == u_design.partial_valid);
      assert (u_mutant.real_high_square == u_design.real_high_square && u_mutant.real_cross == u_design.real_cross
              && u_mutant.real_low_square == u_design.real_low_square
              && u_mutant.imag_high_square == u_design.imag_high_square && u_mutant.imag_cross == u_design.imag_cross
              && u_mutant.imag_low_square == u_design.imag_low_square);
      for (int i = 0; i < 7; i++) begin
        assert (u_mutant.queue[i] == u_design.queue[i]);
      end
      assert (u_mutant.queue_count == u_design.queue_count && u_mutant.head_position == u_design.head_position
              && u_mutant.head_channel == u_design.head_channel && u_mutant.head_discard == u_design.head_discard
              && u_mutant.head_first == u_design.head_first && u_mutant.head_last == u_design.head_last);

      if (u_design.queue_count != 3'd0) begin
        assert (u_design.head_channel == u_design.held_channel[7:0] && u_design.head_discard == u_design.held_channel[8]
                && u_design.head_last == (u_design.head_position == u_design.last_position));
      end

      if (!reading) begin
        assert (in_flight == 4'd0 && u_design.queue_count == 3'd0 && u_design.head_position == 8'd0);
      end
      if (state == COPY || state == TRANSFORM || state == REQUEST) begin
        assert (credits == 3'd7 && !u_design.bin_credit && position == 8'd0);
      end
      if (reading && !u_design.frame_done) begin
        assert (4'(credits) + in_flight + 4'(u_design.queue_count) + 4'(u_design.bin_credit) == 4'd7);
        assert (issued == 8'(in_flight) + 8'(u_design.queue_count));
      end

      if (state == READOUT) begin
        assert (position <= last_position && u_design.head_position <= position);
      end
      if (state == DRAIN) begin
        assert (position == last_position + 8'd1);
      end
      if (u_design.queue_count != 3'd0) begin
        assert (u_design.head_position <= u_design.last_position);
      end
      if (u_design.frame_done) begin
        assert (state == DRAIN);
      end

      assert (state <= DRAIN);
      assert (blumenau_spec.u_engine[0].u_fft.readout_request == (state == REQUEST));
      assert (blumenau_spec.u_engine[0].u_fft.engine_free == (state == FREE));
      if (blumenau_spec.u_engine[0].u_fft.readout_done) begin
        assert (state == FREE);
      end
      if (blumenau_spec.u_scheduler.readout_admit[0]) begin
        assert (blumenau_spec.u_scheduler.admitted[0] || blumenau_spec.u_scheduler.cancel[0]);
      end
      if (blumenau_spec.u_scheduler.readout_abandon[0]) begin
        assert (state == REQUEST || state == FREE);
      end
    end
  end

endmodule

// Cycle function of the kit's integrated clock gate: a latch open while CLK is low.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// The SRAMs are cut out: their read data may take any value on any step.
(* blackbox *)
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);
endmodule

(* blackbox *)
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);
endmodule
