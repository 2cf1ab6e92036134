// Upper segment probe of one window's CIC integrators and combs in the low-power build.
module upper_segments (
  input logic clk,
  input logic rst_n,
  input logic window_enable,
  input logic start,
  input logic [1:0] decim,
  input logic [5:0][40:0] integrators,   // I1 to I3 of I, then of Q
  input logic [40:0] comb_value,
  input logic [5:0][40:0] comb_delays,
  input logic [2:0][2:0] pending          // upper bits of the pending Q value, by segment
);

  localparam int SEGMENTS = 3;
  localparam int SEGMENT_BITS = 3;

  // Segment s holds bits 32 + 3s to 34 + 3s of every integrator, comb value, comb delay and
  // pending Q value. It is used at decimations of 32 << s and up, and must hold at the others
  // on every edge but the start, which clears it.
  function automatic logic [SEGMENT_BITS*14-1:0] segment_bits(int segment);
    logic [SEGMENT_BITS*14-1:0] bits;
    int base;
    base = 32 + SEGMENT_BITS * segment;
    for (int k = 0; k < 6; k++) begin
      bits[SEGMENT_BITS*k +: SEGMENT_BITS] = integrators[k][base +: SEGMENT_BITS];
      bits[SEGMENT_BITS*(6 + k) +: SEGMENT_BITS] = comb_delays[k][base +: SEGMENT_BITS];
    end
    bits[SEGMENT_BITS*12 +: SEGMENT_BITS] = comb_value[base +: SEGMENT_BITS];
    bits[SEGMENT_BITS*13 +: SEGMENT_BITS] = pending[segment];
    return bits;
  endfunction

  logic [SEGMENTS-1:0][SEGMENT_BITS*14-1:0] previous;
  logic [1:0] previous_decim;
  bit previous_valid = 0;
  bit started;
  int decimation;
  longint held [SEGMENTS] = '{default: 0};

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      previous_valid = 0;
    end else begin
      if (previous_valid && !started) begin
        decimation = 16 << previous_decim;
        for (int segment = 0; segment < SEGMENTS; segment++) begin
          if (decimation < (32 << segment)) begin
            if (window_enable === 1'b1) begin
              held[segment]++;
            end
            if (segment_bits(segment) !== previous[segment]) begin
              $error("PROBE FAIL %m: segment %0d changed at decimation %0d, %h to %h", segment, decimation,
                     previous[segment], segment_bits(segment));
            end
          end
        end
      end
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        previous[segment] = segment_bits(segment);
      end
      previous_decim = decim;
      previous_valid = 1;
      started = start === 1'b1;
    end
  end

  final begin
    $display("PROBE upper segments %m: held over %0d, %0d and %0d cycles of the running window", held[0], held[1],
             held[2]);
  end

endmodule

// Only the low-power build keeps these segments, so only its simulator runs bind this file.
bind ddc upper_segments upper_segments (.clk, .rst_n, .window_enable, .start, .decim,
  .integrators({integral_q, integral_i}), .comb_value(comb_value_all), .comb_delays(comb_delay_all),
  .pending({g_upper[2].upper_comb_pending, g_upper[1].upper_comb_pending, g_upper[0].upper_comb_pending}));
