# deliberate test bug: the frame check must fail on a DEF with window 2's
# SRAM one site (0.48 um) east and adc_data[0] one track (0.42 um) north.
s/^\(    - u_window\\\[2\\\]\.u_buffer\.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( \)20100 /\120580 /
/^    - adc_data\[0\] + NET/,/;/s/\(PLACED\|FIXED\) ( 360 550620 )/\1 ( 360 551040 )/
