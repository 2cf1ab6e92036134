// Bit-exact arithmetic of the Blumenau-SPEC spectra for the testbench.
package spectrometer_model_pkg;

  localparam real PI = 3.141592653589793;
  localparam longint SUM_LIMIT = 64'h0000_0000_FFFF_FFFF;

  // TABLES
  int sine_quarter [256];
  int twiddle_real [128];
  int twiddle_imag [128];

  function automatic void build_tables();
    for (int a = 0; a < 256; a++) begin
      sine_quarter[a] = int'($floor(2047.0 * $sin(2.0 * PI * (real'(a) + 0.5) / 1024.0) + 0.5));
    end
    for (int k = 0; k < 128; k++) begin
      twiddle_real[k] = int'($floor(32767.0 * $cos(2.0 * PI * real'(k) / 256.0) + 0.5));
      twiddle_imag[k] = int'($floor(-32767.0 * $sin(2.0 * PI * real'(k) / 256.0) + 0.5));
    end
  endfunction

  // INTEGER ARITHMETIC
  function automatic longint wrap41(longint value);
    return (value <<< 23) >>> 23;
  endfunction

  function automatic int wrap16(longint value);
    logic signed [15:0] low;
    low = value[15:0];
    return int'(low);
  endfunction

  function automatic int log2_of(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits++;
    end
    return bits;
  endfunction

  function automatic int bit_reverse(int value, int bits);
    int result;
    result = 0;
    for (int b = 0; b < bits; b++) begin
      result = (result << 1) | ((value >> b) & 1);
    end
    return result;
  endfunction

  // NCO
  function automatic int nco_sine(int u);
    int quadrant;
    int address;
    quadrant = (u >> 8) & 3;
    address = u & 255;
    if (quadrant & 1) begin
      address = 255 - address;
    end
    if (quadrant & 2) begin
      return -sine_quarter[address];
    end
    return sine_quarter[address];
  endfunction

  function automatic int nco_cosine(int u);
    return nco_sine((u + 256) & 1023);
  endfunction

  // CIC
  function automatic int cic_output_shift(int decimation);
    return 4 + 3 * log2_of(decimation);
  endfunction

  function automatic int cic_round(longint value, int shift);
    return wrap16((value + (longint'(1) <<< (shift - 1))) >>> shift);
  endfunction

  // FFT
  function automatic int halve(longint value);
    return wrap16((value + 32768) >>> 16);
  endfunction

  // Takes the frame in natural order and leaves bin k at index k.
  function automatic void transform(input int points, inout int real_part [256], inout int imag_part [256]);
    int placed_real [256];
    int placed_imag [256];
    int bits;
    int half;
    int top;
    int bottom;
    int k;
    longint product_real;
    longint product_imag;
    longint shifted_real;
    longint shifted_imag;

    bits = log2_of(points);
    for (int i = 0; i < points; i++) begin
      placed_real[bit_reverse(i, bits)] = real_part[i];
      placed_imag[bit_reverse(i, bits)] = imag_part[i];
    end

    for (int stage = 0; stage < bits; stage++) begin
      half = 1 << stage;
      for (int group = 0; group < points; group += 2 * half) begin
        for (int j = 0; j < half; j++) begin
          top = group + j;
          bottom = top + half;
          k = j * 128 / half;
          product_real = longint'(placed_real[bottom]) * twiddle_real[k] - longint'(placed_imag[bottom]) * twiddle_imag[k];
          product_imag = longint'(placed_real[bottom]) * twiddle_imag[k] + longint'(placed_imag[bottom]) * twiddle_real[k];
          shifted_real = longint'(placed_real[top]) <<< 15;
          shifted_imag = longint'(placed_imag[top]) <<< 15;
          placed_real[top] = halve(shifted_real + product_real);
          placed_imag[top] = halve(shifted_imag + product_imag);
          placed_real[bottom] = halve(shifted_real - product_real);
          placed_imag[bottom] = halve(shifted_imag - product_imag);
        end
      end
    end

    for (int i = 0; i < points; i++) begin
      real_part[i] = placed_real[i];
      imag_part[i] = placed_imag[i];
    end
  endfunction

  // POWER
  function automatic longint bin_power(int real_value, int imag_value, int shift);
    longint sum;
    sum = longint'(real_value) * real_value + longint'(imag_value) * imag_value;
    return (sum >> shift) & SUM_LIMIT;
  endfunction

  function automatic int readout_bin(int position, int points);
    return (position + points / 2) % points;
  endfunction

endpackage
