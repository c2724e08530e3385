# Clock mux analysis: both gate enables free, so that the glitch-free mux's own clock-gating checks are timed
source /opt/signoff/sdc.tcl

create_clock -name clk_wide -period 7.143 [get_ports clk_wide]
create_clock -name clk_narrow -period 8.929 [get_ports clk_narrow]
create_clock -name clk_cfg -period 14.286 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.2143 [get_clocks clk_wide]
set_clock_uncertainty -setup 0.2679 [get_clocks clk_narrow]
set_clock_uncertainty -setup 0.4286 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Functional test settings: the scan muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# Functional test settings: scan flops take their data inputs.
set_case_analysis 0 [get_ports scan_en]
# The tester holds clk_scan low outside shift.
set_case_analysis 0 [get_ports clk_scan]

# Each source seen at the scan mux output as its own core clock; they are combinational so that their latency never runs through the enable flops.
create_generated_clock -name clk_core_wide -combinational -source [get_ports clk_wide] -master_clock clk_wide \
    [get_pins u_clock_mux.u_core_scan_mux/X]
# The second source at the same pin.
create_generated_clock -name clk_core_narrow -combinational -source [get_ports clk_narrow] -master_clock clk_narrow \
    -add [get_pins u_clock_mux.u_core_scan_mux/X]
# Only one source passes the mux at a time.
set_clock_groups -physically_exclusive -group clk_core_wide -group clk_core_narrow

# The mux cells and enable flops stand before any tree is built, so their real clock arrivals are used.
set_propagated_clock [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_wide clk_narrow clk_cfg clk_scan}]
