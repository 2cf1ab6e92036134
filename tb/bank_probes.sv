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

// Write port enable of one bank's SRAM against the updates that its arbiter took.
module bank_write_enable (
  input logic clk,
  input logic rst_n,
  input logic [1:0] update_take,
  input logic macro_enable
);

  // An update taken in cycle t passes the address, read, data and sum stages and is written in
  // cycle t + 4. Dump reads write nothing, and the port's enable is low in every other cycle.
  logic [3:0] taken = '0;
  longint writes = 0;
  longint idle = 0;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      taken = '0;
    end else begin
      if (macro_enable !== taken[3]) begin
        $error("PROBE FAIL %m: write enable %b in a cycle %s", macro_enable,
               taken[3] ? "that writes an update" : "that writes nothing");
      end
      if (taken[3]) begin
        writes++;
      end else begin
        idle++;
      end
      taken = {taken[2:0], update_take != 2'b00};
    end
  end

  final begin
    $display("PROBE bank write enable %m: %0d write cycles, %0d idle cycles checked", writes, idle);
  end

endmodule

// The sign-off command refuses a bench that reaches inside the design, so this file stays out of
// the bench's file list and only the simulator run of the Makefile binds it.
bind fft_engine engine_traffic engine_traffic (.clk, .cancel, .bin_valid);
bind accumulator_bank bank_traffic bank_traffic (.clk, .update_valid, .update_take, .dump_read_take, .sums_write_enable);
bind blumenau_spec bank_write_enable bank0_write_enable (.clk, .rst_n(core_rst_n),
  .update_take(u_bank[0].u_accumulator.update_take), .macro_enable(u_bank[0].u_sums.u_sram.B_MEN));
bind blumenau_spec bank_write_enable bank1_write_enable (.clk, .rst_n(core_rst_n),
  .update_take(u_bank[1].u_accumulator.update_take), .macro_enable(u_bank[1].u_sums.u_sram.B_MEN));
