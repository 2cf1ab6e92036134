# DROP FLAG CLEAR, CFG_CLK
# The write decode of 0x00C takes write_now (_00873_, its complement
# _00872_) and the nets of the 0x008 decode for write address bits 4 to 9
# (_00880_, _01162_). The mask and the toggle reset synchronously on the
# configuration reset after its scan multiplexer (_00865_).
cell nor2    eco2_write_high_zero      {A u_config.write_address[10] B u_config.write_address[11]}
cell nand2   eco2_write_low_ones_n     {A u_config.write_address[2] B u_config.write_address[3]}
cell nand2   eco2_write_middle_zero_n  {A _00880_ B _01162_}
cell nor2    eco2_write_low_match      {A eco2_write_low_ones_n B eco2_write_middle_zero_n}
cell nand2   eco2_write_match_n        {A eco2_write_low_match B eco2_write_high_zero}
cell nor2    eco2_dropped_selected     {A eco2_write_match_n B _00872_}

cell xor2    eco2_toggle_flip          {A eco2_dropped_clear_toggle B eco2_dropped_selected}
cell and2    eco2_toggle_next          {A eco2_toggle_flip B _00865_}
cell cfgflop eco2_dropped_clear_toggle {D eco2_toggle_next}

cell and2    eco2_mask_data_0          {A u_config.write_data[0] B u_config.write_strobe[0]}
cell mux2    eco2_mask_hold_0          {A0 eco2_dropped_clear_mask_0 A1 eco2_mask_data_0 S eco2_dropped_selected}
cell and2    eco2_mask_next_0          {A eco2_mask_hold_0 B _00865_}
cell cfgflop eco2_dropped_clear_mask_0 {D eco2_mask_next_0}
cell and2    eco2_mask_data_1          {A u_config.write_data[1] B u_config.write_strobe[0]}
cell mux2    eco2_mask_hold_1          {A0 eco2_dropped_clear_mask_1 A1 eco2_mask_data_1 S eco2_dropped_selected}
cell and2    eco2_mask_next_1          {A eco2_mask_hold_1 B _00865_}
cell cfgflop eco2_dropped_clear_mask_1 {D eco2_mask_next_1}
cell and2    eco2_mask_data_2          {A u_config.write_data[2] B u_config.write_strobe[0]}
cell mux2    eco2_mask_hold_2          {A0 eco2_dropped_clear_mask_2 A1 eco2_mask_data_2 S eco2_dropped_selected}
cell and2    eco2_mask_next_2          {A eco2_mask_hold_2 B _00865_}
cell cfgflop eco2_dropped_clear_mask_2 {D eco2_mask_next_2}

# DROP FLAGS, CLK
# The copy of the toggle has no reset. Each flag takes the window's drop
# event register and resets synchronously on the core reset after its scan
# multiplexer (_00808_).
cell flop    eco2_dropped_clear_seen   {D eco2_dropped_clear_toggle}
cell xor2    eco2_clear_now            {A eco2_dropped_clear_toggle B eco2_dropped_clear_seen}

cell nand2   eco2_clear_hit_n_0        {A eco2_clear_now B eco2_dropped_clear_mask_0}
cell and2    eco2_kept_0               {A eco2_dropped_0 B eco2_clear_hit_n_0}
cell or2     eco2_drop_seen_0          {A u_scheduler.g_status[0].drop_events[0] B u_scheduler.g_status[0].drop_events[1]}
cell or2     eco2_flag_set_0           {A eco2_drop_seen_0 B eco2_kept_0}
cell and2    eco2_flag_next_0          {A eco2_flag_set_0 B _00808_}
cell flop    eco2_dropped_0            {D eco2_flag_next_0}
cell nand2   eco2_clear_hit_n_1        {A eco2_clear_now B eco2_dropped_clear_mask_1}
cell and2    eco2_kept_1               {A eco2_dropped_1 B eco2_clear_hit_n_1}
cell or2     eco2_drop_seen_1          {A u_scheduler.g_status[1].drop_events[0] B u_scheduler.g_status[1].drop_events[1]}
cell or2     eco2_flag_set_1           {A eco2_drop_seen_1 B eco2_kept_1}
cell and2    eco2_flag_next_1          {A eco2_flag_set_1 B _00808_}
cell flop    eco2_dropped_1            {D eco2_flag_next_1}
cell nand2   eco2_clear_hit_n_2        {A eco2_clear_now B eco2_dropped_clear_mask_2}
cell and2    eco2_kept_2               {A eco2_dropped_2 B eco2_clear_hit_n_2}
cell or2     eco2_drop_seen_2          {A u_scheduler.g_status[2].drop_events[0] B u_scheduler.g_status[2].drop_events[1]}
cell or2     eco2_flag_set_2           {A eco2_drop_seen_2 B eco2_kept_2}
cell and2    eco2_flag_next_2          {A eco2_flag_set_2 B _00808_}
cell flop    eco2_dropped_2            {D eco2_flag_next_2}

# READ DATA, CFG_CLK
# The read decode takes read address bits 5 to 7 (_18104_, their OR) and 8
# to 11 (_18121_, all zero). The read data registers load where _18098_ is
# low, and each new term joins a register's D net through an OR, or for
# PARAMS bit 12 an AND. _18098_ drives five loads already, so a buffer
# takes the five new ones.
cell buf     eco2_load_n               {A _18098_}
cell nor2    eco2_read_middle_zero     {A _18104_ B u_config.read_address[4]}
cell and2    eco2_read_upper_zero      {A eco2_read_middle_zero B _18121_}
cell and2    eco2_read_low_ones        {A u_config.read_address[2] B u_config.read_address[3]}
cell and2    eco2_read_dropped         {A eco2_read_upper_zero B eco2_read_low_ones}
cell inv     eco2_read_bit3_n          {A u_config.read_address[3]}
cell and2    eco2_read_low_one         {A u_config.read_address[2] B eco2_read_bit3_n}
cell nand2   eco2_read_params_n        {A eco2_read_upper_zero B eco2_read_low_one}

cell nand2   eco2_flag_read_n_0        {A eco2_dropped_0 B eco2_read_dropped}
cell nor2    eco2_flag_load_0          {A eco2_load_n B eco2_flag_read_n_0}
cell or2     eco2_rdata_next_0         {A _18170_ B eco2_flag_load_0}
cell nand2   eco2_flag_read_n_1        {A eco2_dropped_1 B eco2_read_dropped}
cell nor2    eco2_flag_load_1          {A eco2_load_n B eco2_flag_read_n_1}
cell or2     eco2_rdata_next_1         {A _18197_ B eco2_flag_load_1}
cell nand2   eco2_flag_read_n_2        {A eco2_dropped_2 B eco2_read_dropped}
cell nor2    eco2_flag_load_2          {A eco2_load_n B eco2_flag_read_n_2}
cell or2     eco2_rdata_next_2         {A _18270_ B eco2_flag_load_2}
cell or2     eco2_params_keep_12       {A eco2_load_n B eco2_read_params_n}
cell and2    eco2_rdata_next_12        {A _18495_ B eco2_params_keep_12}
cell nor2    eco2_params_load_13       {A eco2_load_n B eco2_read_params_n}
cell or2     eco2_rdata_next_13        {A _18513_ B eco2_params_load_13}

pin u_config.s_axil_rdata[0]$_DFFE_PP0P_ D eco2_rdata_next_0
pin u_config.s_axil_rdata[1]$_DFFE_PP0P_ D eco2_rdata_next_1
pin u_config.s_axil_rdata[2]$_DFFE_PP0P_ D eco2_rdata_next_2
pin u_config.s_axil_rdata[12]$_DFFE_PP0P_ D eco2_rdata_next_12
pin u_config.s_axil_rdata[13]$_DFFE_PP0P_ D eco2_rdata_next_13
