# One stream pin into the notch
/^  PIN m_axis_tdata\[0\]$/,/^  END m_axis_tdata\[0\]$/s/RECT .*;/RECT 1500 1000 1500.2 1001 ;/

# One sample pin off its Metal3 track, still on the west edge
/^  PIN adc_data\[0\]$/,/^  END adc_data\[0\]$/s/RECT .*;/RECT 0 100.05 0.72 100.25 ;/

# The write data bus one bit narrower
/^  type ("s_axil_wdata") {$/,/^  }$/{
    s/bit_width : 32;/bit_width : 31;/
    s/bit_from : 31;/bit_from : 30;/
}
