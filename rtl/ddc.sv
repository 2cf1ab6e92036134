// Digital downconverter of one window: NCO, mixer, CIC decimator and rounding.
module ddc (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        window_enable,  // enable level, runs the clock
    input  logic        start,          // the window becomes active at this edge
    input  logic [23:0] set_ftw,
    input  logic [1:0]  set_decim,
    input  logic [7:0]  adc_sample,     // ADC input register
    output logic        sample_valid,
    output logic [31:0] sample          // {I, Q}
);

    // CLOCK GATE
    logic window_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (window_enable),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    // SETTINGS
    logic        settings_clk;
    logic [23:0] ftw;
    logic [1:0]  decim;

    clock_gate u_settings_gate (
        .clk         (window_clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            ftw <= '0;
            decim <= '0;
        end else if (start) begin
            ftw <= set_ftw;
            decim <= set_decim;
        end
    end

    // NCO
    logic [23:0] phase;

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (start) begin
            phase <= '0;
        end else begin
            phase <= phase + ftw;
        end
    end

    // QUARTER-WAVE TABLE
    // Entry b holds T[b] and T[255 - b]. One lookup then serves both the cosine and the sine.
    function automatic logic [23:0] sine_pair(input logic [6:0] address);
        case (address)
            7'd0: sine_pair = {12'd6, 12'd2047};
            7'd1: sine_pair = {12'd19, 12'd2047};
            7'd2: sine_pair = {12'd31, 12'd2047};
            7'd3: sine_pair = {12'd44, 12'd2047};
            7'd4: sine_pair = {12'd57, 12'd2046};
            7'd5: sine_pair = {12'd69, 12'd2046};
            7'd6: sine_pair = {12'd82, 12'd2045};
            7'd7: sine_pair = {12'd94, 12'd2045};
            7'd8: sine_pair = {12'd107, 12'd2044};
            7'd9: sine_pair = {12'd119, 12'd2044};
            7'd10: sine_pair = {12'd132, 12'd2043};
            7'd11: sine_pair = {12'd144, 12'd2042};
            7'd12: sine_pair = {12'd157, 12'd2041};
            7'd13: sine_pair = {12'd169, 12'd2040};
            7'd14: sine_pair = {12'd182, 12'd2039};
            7'd15: sine_pair = {12'd194, 12'd2038};
            7'd16: sine_pair = {12'd207, 12'd2037};
            7'd17: sine_pair = {12'd219, 12'd2035};
            7'd18: sine_pair = {12'd232, 12'd2034};
            7'd19: sine_pair = {12'd244, 12'd2032};
            7'd20: sine_pair = {12'd257, 12'd2031};
            7'd21: sine_pair = {12'd269, 12'd2029};
            7'd22: sine_pair = {12'd282, 12'd2028};
            7'd23: sine_pair = {12'd294, 12'd2026};
            7'd24: sine_pair = {12'd307, 12'd2024};
            7'd25: sine_pair = {12'd319, 12'd2022};
            7'd26: sine_pair = {12'd331, 12'd2020};
            7'd27: sine_pair = {12'd344, 12'd2018};
            7'd28: sine_pair = {12'd356, 12'd2016};
            7'd29: sine_pair = {12'd369, 12'd2014};
            7'd30: sine_pair = {12'd381, 12'd2011};
            7'd31: sine_pair = {12'd393, 12'd2009};
            7'd32: sine_pair = {12'd406, 12'd2006};
            7'd33: sine_pair = {12'd418, 12'd2004};
            7'd34: sine_pair = {12'd430, 12'd2001};
            7'd35: sine_pair = {12'd442, 12'd1999};
            7'd36: sine_pair = {12'd455, 12'd1996};
            7'd37: sine_pair = {12'd467, 12'd1993};
            7'd38: sine_pair = {12'd479, 12'd1990};
            7'd39: sine_pair = {12'd491, 12'd1987};
            7'd40: sine_pair = {12'd503, 12'd1984};
            7'd41: sine_pair = {12'd516, 12'd1981};
            7'd42: sine_pair = {12'd528, 12'd1978};
            7'd43: sine_pair = {12'd540, 12'd1975};
            7'd44: sine_pair = {12'd552, 12'd1971};
            7'd45: sine_pair = {12'd564, 12'd1968};
            7'd46: sine_pair = {12'd576, 12'd1964};
            7'd47: sine_pair = {12'd588, 12'd1961};
            7'd48: sine_pair = {12'd600, 12'd1957};
            7'd49: sine_pair = {12'd612, 12'd1953};
            7'd50: sine_pair = {12'd624, 12'd1950};
            7'd51: sine_pair = {12'd636, 12'd1946};
            7'd52: sine_pair = {12'd648, 12'd1942};
            7'd53: sine_pair = {12'd660, 12'd1938};
            7'd54: sine_pair = {12'd672, 12'd1934};
            7'd55: sine_pair = {12'd684, 12'd1929};
            7'd56: sine_pair = {12'd696, 12'd1925};
            7'd57: sine_pair = {12'd707, 12'd1921};
            7'd58: sine_pair = {12'd719, 12'd1917};
            7'd59: sine_pair = {12'd731, 12'd1912};
            7'd60: sine_pair = {12'd743, 12'd1908};
            7'd61: sine_pair = {12'd754, 12'd1903};
            7'd62: sine_pair = {12'd766, 12'd1898};
            7'd63: sine_pair = {12'd778, 12'd1894};
            7'd64: sine_pair = {12'd789, 12'd1889};
            7'd65: sine_pair = {12'd801, 12'd1884};
            7'd66: sine_pair = {12'd812, 12'd1879};
            7'd67: sine_pair = {12'd824, 12'd1874};
            7'd68: sine_pair = {12'd835, 12'd1869};
            7'd69: sine_pair = {12'd847, 12'd1864};
            7'd70: sine_pair = {12'd858, 12'd1858};
            7'd71: sine_pair = {12'd870, 12'd1853};
            7'd72: sine_pair = {12'd881, 12'd1848};
            7'd73: sine_pair = {12'd892, 12'd1842};
            7'd74: sine_pair = {12'd903, 12'd1837};
            7'd75: sine_pair = {12'd915, 12'd1831};
            7'd76: sine_pair = {12'd926, 12'd1826};
            7'd77: sine_pair = {12'd937, 12'd1820};
            7'd78: sine_pair = {12'd948, 12'd1814};
            7'd79: sine_pair = {12'd959, 12'd1808};
            7'd80: sine_pair = {12'd970, 12'd1802};
            7'd81: sine_pair = {12'd982, 12'd1796};
            7'd82: sine_pair = {12'd993, 12'd1790};
            7'd83: sine_pair = {12'd1003, 12'd1784};
            7'd84: sine_pair = {12'd1014, 12'd1778};
            7'd85: sine_pair = {12'd1025, 12'd1772};
            7'd86: sine_pair = {12'd1036, 12'd1765};
            7'd87: sine_pair = {12'd1047, 12'd1759};
            7'd88: sine_pair = {12'd1058, 12'd1753};
            7'd89: sine_pair = {12'd1068, 12'd1746};
            7'd90: sine_pair = {12'd1079, 12'd1739};
            7'd91: sine_pair = {12'd1090, 12'd1733};
            7'd92: sine_pair = {12'd1100, 12'd1726};
            7'd93: sine_pair = {12'd1111, 12'd1719};
            7'd94: sine_pair = {12'd1122, 12'd1712};
            7'd95: sine_pair = {12'd1132, 12'd1705};
            7'd96: sine_pair = {12'd1142, 12'd1699};
            7'd97: sine_pair = {12'd1153, 12'd1691};
            7'd98: sine_pair = {12'd1163, 12'd1684};
            7'd99: sine_pair = {12'd1174, 12'd1677};
            7'd100: sine_pair = {12'd1184, 12'd1670};
            7'd101: sine_pair = {12'd1194, 12'd1663};
            7'd102: sine_pair = {12'd1204, 12'd1655};
            7'd103: sine_pair = {12'd1214, 12'd1648};
            7'd104: sine_pair = {12'd1224, 12'd1640};
            7'd105: sine_pair = {12'd1234, 12'd1633};
            7'd106: sine_pair = {12'd1244, 12'd1625};
            7'd107: sine_pair = {12'd1254, 12'd1618};
            7'd108: sine_pair = {12'd1264, 12'd1610};
            7'd109: sine_pair = {12'd1274, 12'd1602};
            7'd110: sine_pair = {12'd1284, 12'd1594};
            7'd111: sine_pair = {12'd1294, 12'd1586};
            7'd112: sine_pair = {12'd1303, 12'd1578};
            7'd113: sine_pair = {12'd1313, 12'd1570};
            7'd114: sine_pair = {12'd1323, 12'd1562};
            7'd115: sine_pair = {12'd1332, 12'd1554};
            7'd116: sine_pair = {12'd1342, 12'd1546};
            7'd117: sine_pair = {12'd1351, 12'd1538};
            7'd118: sine_pair = {12'd1361, 12'd1529};
            7'd119: sine_pair = {12'd1370, 12'd1521};
            7'd120: sine_pair = {12'd1379, 12'd1513};
            7'd121: sine_pair = {12'd1389, 12'd1504};
            7'd122: sine_pair = {12'd1398, 12'd1495};
            7'd123: sine_pair = {12'd1407, 12'd1487};
            7'd124: sine_pair = {12'd1416, 12'd1478};
            7'd125: sine_pair = {12'd1425, 12'd1469};
            7'd126: sine_pair = {12'd1434, 12'd1461};
            7'd127: sine_pair = {12'd1443, 12'd1452};
        endcase
    endfunction

    // TABLE LOOKUP
    logic [1:0]         quadrant;
    logic [7:0]         position;
    logic [6:0]         fold;
    logic [23:0]        pair;
    logic [11:0]        direct;             // T[a]
    logic [11:0]        mirror;             // T[255 - a]
    logic [11:0]        cosine_magnitude;
    logic [11:0]        sine_magnitude;
    logic signed [11:0] cosine;
    logic signed [11:0] minus_sine;
    logic signed [7:0]  adc_delayed;

    assign quadrant = phase[23:22];
    assign position = phase[21:14];
    assign fold = position[7] ? ~position[6:0] : position[6:0];
    assign pair = sine_pair(fold);
    assign direct = position[7] ? pair[11:0] : pair[23:12];
    assign mirror = position[7] ? pair[23:12] : pair[11:0];
    assign cosine_magnitude = quadrant[0] ? direct : mirror;
    assign sine_magnitude = quadrant[0] ? mirror : direct;

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine <= '0;
            minus_sine <= '0;
            adc_delayed <= '0;
        end else begin
            if (quadrant[1] ^ quadrant[0]) begin
                cosine <= -cosine_magnitude;
            end else begin
                cosine <= cosine_magnitude;
            end
            if (quadrant[1]) begin
                minus_sine <= sine_magnitude;
            end else begin
                minus_sine <= -sine_magnitude;
            end
            if (start) begin
                adc_delayed <= '0;
            end else begin
                adc_delayed <= adc_sample;
            end
        end
    end

    // MIXER
    logic signed [19:0] product_i;
    logic signed [19:0] product_q;

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_i <= '0;
            product_q <= '0;
        end else if (start) begin
            product_i <= '0;
            product_q <= '0;
        end else begin
            product_i <= adc_delayed * cosine;
            product_q <= adc_delayed * minus_sine;
        end
    end

    // INTEGRATORS
    logic [2:0][40:0] integrator_i;
    logic [2:0][40:0] integrator_q;
    logic [40:0]      input_i;
    logic [40:0]      input_q;

    assign input_i = 41'(product_i);
    assign input_q = 41'(product_q);

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator_i <= '0;
            integrator_q <= '0;
        end else if (start) begin
            integrator_i <= '0;
            integrator_q <= '0;
        end else begin
            integrator_i[0] <= integrator_i[0] + input_i;
            integrator_i[1] <= integrator_i[1] + integrator_i[0];
            integrator_i[2] <= integrator_i[2] + integrator_i[1];
            integrator_q[0] <= integrator_q[0] + input_q;
            integrator_q[1] <= integrator_q[1] + integrator_q[0];
            integrator_q[2] <= integrator_q[2] + integrator_q[1];
        end
    end

    // DECIMATION
    logic [7:0] decim_count;
    logic       capture;

    assign capture = (decim_count == '0);

    // The first load is R + 2 so that the first capture takes the third
    // integrator's value of input sample R - 1.
    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            decim_count <= '0;
        end else if (start) begin
            decim_count <= (8'd16 << set_decim) + 8'd2;
        end else if (capture) begin
            decim_count <= (8'd16 << decim) - 8'd1;
        end else begin
            decim_count <= decim_count - 8'd1;
        end
    end

    // COMBS
    logic [2:0]       comb_step;       // 1 to 3 for I, 4 to 6 for Q, 7 output
    logic [40:0]      comb_value;      // input of the current comb stage
    logic [40:0]      comb_pending;    // Q value waiting for the I stages
    logic [5:0][40:0] comb_delay;      // current stage's delay at 0
    logic [40:0]      comb_result;
    logic             comb_clk;
    logic             pending_clk;

    assign comb_result = comb_value - comb_delay[0];

    clock_gate u_comb_gate (
        .clk         (window_clk),
        .enable      (start | capture | (comb_step != 3'd0)),
        .test_enable (scan_en),
        .gated_clk   (comb_clk)
    );

    clock_gate u_pending_gate (
        .clk         (window_clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            comb_pending <= '0;
        end else if (!start && capture) begin
            comb_pending <= integrator_q[2];
        end
    end

    always_ff @(posedge comb_clk or negedge rst_n) begin
        if (!rst_n) begin
            comb_step <= '0;
            comb_value <= '0;
            comb_delay <= '0;
        end else if (start) begin
            comb_step <= '0;
            comb_delay <= '0;
        end else if (capture) begin
            comb_step <= 3'd1;
            comb_value <= integrator_i[2];
        end else if (comb_step != 3'd0) begin
            comb_step <= comb_step + 3'd1;
            if (comb_step != 3'd7) begin
                comb_delay <= {comb_value, comb_delay[5:1]};
                if (comb_step == 3'd3) begin
                    comb_value <= comb_pending;
                end else begin
                    comb_value <= comb_result;
                end
            end
        end
    end

    // ROUNDING
    logic [16:0] rounding_bits;    // comb output from bit s - 1 up
    logic [16:0] rounding_i;
    logic [16:0] rounding_q;
    logic [15:0] rounded_i;
    logic [15:0] rounded_q;

    always_comb begin
        case (decim)
            2'd0: rounding_bits = comb_result[15 +: 17];
            2'd1: rounding_bits = comb_result[18 +: 17];
            2'd2: rounding_bits = comb_result[21 +: 17];
            default: rounding_bits = comb_result[24 +: 17];
        endcase
    end

    assign rounded_i = 16'((rounding_i + 17'd1) >> 1);
    assign rounded_q = 16'((rounding_q + 17'd1) >> 1);

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            rounding_i <= '0;
            rounding_q <= '0;
        end else begin
            if (comb_step == 3'd3) begin
                rounding_i <= rounding_bits;
            end
            if (comb_step == 3'd6) begin
                rounding_q <= rounding_bits;
            end
        end
    end

    // OUTPUT
    logic output_clk;

    clock_gate u_output_gate (
        .clk         (window_clk),
        .enable      ((comb_step == 3'd7) | sample_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample <= '0;
        end else if (start) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= (comb_step == 3'd7);
            if (comb_step == 3'd7) begin
                sample <= {rounded_i, rounded_q};
            end
        end
    end

endmodule
