module blumenau_spec (cfg_clk,
    clk,
    m_axis_tready,
    m_axis_tvalid,
    s_axil_awvalid,
    adc_data);
 input cfg_clk;
 input clk;
 input m_axis_tready;
 output m_axis_tvalid;
 input s_axil_awvalid;
 input [1:0] adc_data;

 sg13g2_buf_1 output1 (.A(m_axis_tready),
    .X(m_axis_tvalid));
endmodule
