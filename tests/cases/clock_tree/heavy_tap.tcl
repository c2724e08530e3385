# A bad tree for the clock tree report: one regional tap net carries 1 pF more, so its registers arrive late
set_load 1.0 [get_nets clk_core_tap_3]
