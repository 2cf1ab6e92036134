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

# SETTINGS RESET, CFG_CLK
# A spare flop takes the configuration reset after its scan multiplexer on a
# cfg_clk edge. The settings' gate enables and synchronous clears and both
# clears' toggles and masks move onto it. The spare flops on cfg_clk stand
# near the bus registers, about 1,200 um from the settings registers, so a
# chain of four cells carries the reset there within the reach of a
# connection.
cell cfgflop resets_settings_rst_n     {D _00865_}
cell inv     resets_settings_far_0     {A resets_settings_rst_n}
cell inv     resets_settings_far_1     {A resets_settings_far_0}
cell buf     resets_settings_far_2     {A resets_settings_far_1}
cell buf     resets_settings_far_3     {A resets_settings_far_2}

cell buf     resets_settings_enable    {A resets_settings_far_3}
pin _32881_ B resets_settings_enable
pin _32887_ B resets_settings_enable
pin _32890_ B resets_settings_enable
pin _33168_ B resets_settings_enable
pin _49829_ B1 resets_settings_enable

cell inv     resets_settings_clear_0   {A resets_settings_far_3}
pin _35205_ B1 resets_settings_clear_0
pin _35263_ B1 resets_settings_clear_0
pin _35326_ B1 resets_settings_clear_0
pin _35399_ B1 resets_settings_clear_0

cell inv     resets_settings_clear_1   {A resets_settings_far_3}
pin _51034_ B1 resets_settings_clear_1
pin _51080_ B resets_settings_clear_1
pin _51219_ B1 resets_settings_clear_1
pin _51265_ B resets_settings_clear_1
pin _53356_ B1 resets_settings_clear_1

cell inv     resets_settings_clear_2   {A resets_settings_far_3}
pin _50758_ B1 resets_settings_clear_2
pin _51006_ A2 resets_settings_clear_2
pin _51193_ B1 resets_settings_clear_2
pin _51200_ B1 resets_settings_clear_2
pin _53360_ A1 resets_settings_clear_2
pin _53364_ A1 resets_settings_clear_2

# DROP FLAG CLEAR
# ECO 2's toggle and mask clears (eco2_toggle_next, eco2_mask_next_0 to 2)
# stand on these spares of its layout.
pin spare_05_and2_0 B resets_settings_rst_n
pin spare_07_and2_0 B resets_settings_rst_n
pin spare_06_and2_1 B resets_settings_rst_n
pin spare_14_and2_0 B resets_settings_far_1

# SETTINGS WRITE
# The settings and both clears decode a write from the held address and
# data, the response (net2800), the core reset and the spare flop, in place
# of write_now (_00873_, its complement _00872_), which keeps the bus's
# reset.
cell nand2   resets_write_held_n       {A u_config.write_address_held B u_config.write_data_held}
cell nand2   resets_write_open_n       {A _00870_ B resets_settings_rst_n}
cell or2     resets_write_stop         {A resets_write_held_n B net2800}
cell or2     resets_settings_write_n   {A resets_write_stop B resets_write_open_n}
pin spare_06_nor2_1 B resets_settings_write_n

cell inv     resets_settings_write     {A resets_settings_write_n}
pin _32877_ A resets_settings_write
pin _32883_ A resets_settings_write
pin _33167_ A resets_settings_write
