// Bank traffic probe at the readout of one FFT engine.
module engine_traffic (
  input logic clk,
  input logic cancel,
  input logic bin_valid
);

  initial blumenau_spec_tb.probed_engines++;

  always @(negedge clk) begin
    if (bin_valid && !cancel) begin
      blumenau_spec_tb.bins_sent++;
    end
  end

endmodule

// Bank traffic probe at the update port and the sum write of one accumulator bank.
module bank_traffic (
  input logic clk,
  input logic [1:0] update_valid,
  input logic [1:0] update_take,
  input logic dump_read_take,
  input logic sums_write_enable
);

  bit dropped = 0;

  initial blumenau_spec_tb.probed_banks++;

  // FAULTS
  // +bank_fault=drop loses the first update written and +bank_fault=throttle every other one
  // taken while both engines wait. Either must fail the rebin 8 run.
  always @(negedge clk) begin
    if (update_take != 2'b00) begin
      blumenau_spec_tb.updates_taken++;
    end
    if (sums_write_enable) begin
      if (blumenau_spec_tb.fault_drop_update && !dropped) begin
        dropped = 1;
      end else begin
        blumenau_spec_tb.updates_written++;
      end
    end
    if (update_valid == 2'b11) begin
      if (dump_read_take) begin
        blumenau_spec_tb.both_waiting_dumps++;
      end else begin
        blumenau_spec_tb.both_waiting++;
        if (update_take != 2'b00 && !(blumenau_spec_tb.fault_throttle_bank && blumenau_spec_tb.both_waiting[0])) begin
          blumenau_spec_tb.both_waiting_taken++;
        end
      end
    end
  end

endmodule

// The sign-off command refuses a bench that reaches inside the design, so this file stays out of
// the bench's file list and only the simulator run of the Makefile binds it.
bind fft_engine engine_traffic engine_traffic (.clk, .cancel, .bin_valid);
bind accumulator_bank bank_traffic bank_traffic (.clk, .update_valid, .update_take, .dump_read_take, .sums_write_enable);
