# BUS RESET, CFG_CLK
# The handshake registers take the configuration reset after its scan
# multiplexer (_00865_) and the core reset on cfg_clk (_00869_, its
# complement) on their asynchronous reset, so the bus closes as either reset
# asserts. No AND gate is left near the bus registers, so an inverter and a
# NOR gate stand in.
cell inv     resets_cfg_reset          {A _00865_}
cell nor2    resets_write_reset_n      {A resets_cfg_reset B _00869_}
cell nor2    resets_read_reset_n       {A resets_cfg_reset B _00869_}

pin u_config.write_address_held$_DFFE_PP0P_ RESET_B resets_write_reset_n
pin u_config.write_data_held$_DFFE_PP0P_ RESET_B resets_write_reset_n
pin u_config.s_axil_bvalid$_DFFE_PP0P_ RESET_B resets_write_reset_n
pin u_config.s_axil_awready$_DFF_PP0_ RESET_B resets_write_reset_n
pin u_config.s_axil_wready$_DFF_PP0_ RESET_B resets_write_reset_n
pin u_config.read_address_held$_DFFE_PP0P_ RESET_B resets_read_reset_n
pin u_config.s_axil_arready$_DFFE_PP0P_ RESET_B resets_read_reset_n
pin u_config.s_axil_rvalid$_DFFE_PP0P_ RESET_B resets_read_reset_n

# CLEAR RESET, CFG_CLK
# A spare flop takes the configuration reset after its scan multiplexer on a
# cfg_clk edge, and the saturation clear's reset term (_33168_, ahead of the
# mask, the toggle and the clock gate's enable) moves onto it. The spare
# flops on cfg_clk stand near the bus registers, about 900 um from _33168_,
# so a chain of three cells carries the reset there.
cell cfgflop resets_clear_rst_n        {D _00865_}
cell inv     resets_clear_far_0        {A resets_clear_rst_n}
cell inv     resets_clear_far_1        {A resets_clear_far_0}
cell buf     resets_clear_far_2        {A resets_clear_far_1}
pin _33168_ B resets_clear_far_2

# CLEAR WRITE
# The clear decodes a write from the held address and data, the response
# (net2800), the core reset and the spare flop, in place of write_now
# (_00873_, its complement _00872_), which keeps the bus's reset.
cell nand2   resets_write_held_n       {A u_config.write_address_held B u_config.write_data_held}
cell nand2   resets_write_open_n       {A _00870_ B resets_clear_rst_n}
cell or2     resets_write_stop         {A resets_write_held_n B net2800}
cell or2     resets_clear_write_n      {A resets_write_stop B resets_write_open_n}

cell inv     resets_clear_write        {A resets_clear_write_n}
pin _33167_ A resets_clear_write
