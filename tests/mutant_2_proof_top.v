// Top of the proof of mutant 2: the block from both resets, on free inputs.
module mutant_2_proof (
  input        rst_n,
  input        cfg_rst_n,
  input  [7:0] adc_data,
  input        m_axis_tready,
  input [11:0] s_axil_awaddr,
  input        s_axil_awvalid,
  input [31:0] s_axil_wdata,
  input  [3:0] s_axil_wstrb,
  input        s_axil_wvalid,
  input        s_axil_bready,
  input [11:0] s_axil_araddr,
  input        s_axil_arvalid,
  input        s_axil_rready,
  input  [7:0] scan_in
);

  // CLOCKS
  // Each step of the proof is half a clk period. cfg_clk rises with every other rise of clk.
  reg [1:0] phase = 2'd0;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

  wire clk = phase[0];
  wire cfg_clk = phase[1] ^ phase[0];

  initial assume (!rst_n && !cfg_rst_n);

  blumenau_spec dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .adc_data       (adc_data),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (),
    .m_axis_tdest   (),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       ()
  );

endmodule
