# callao_nbic constraints for every mode; the mode file sets sdc_mode first
source /opt/signoff/sdc.tcl

if {![info exists sdc_mode] || $sdc_mode ni {wide narrow shift flow}} {
    error "callao_nbic.sdc: set sdc_mode to wide, narrow, shift or flow before sourcing"
}

# Source clocks; the converter clocks run the mux's own flops in every mode
create_clock -name clk_wide -period 7.143 [get_ports clk_wide]
create_clock -name clk_narrow -period 8.929 [get_ports clk_narrow]
if {$sdc_mode eq "shift"} {
    create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
    # In shift the cfg scan mux passes clk_scan, so clk_cfg reaches nothing; it is held rather than left as an unclocked input.
    set_case_analysis 0 [get_ports clk_cfg]
} else {
    create_clock -name clk_cfg -period 14.286 [get_ports clk_cfg]
    # The tester holds clk_scan low outside shift.
    set_case_analysis 0 [get_ports clk_scan]
}

# Test control
if {$sdc_mode eq "shift"} {
    # Shift: the scan muxes select clk_scan for both trees.
    set_case_analysis 1 [get_ports scan_mode]
    # Shift: every scan flop takes its scan input and every clock gate passes the clock.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional modes: the scan muxes pass the functional clocks.
    set_case_analysis 0 [get_ports scan_mode]
}
if {$sdc_mode in {wide narrow}} {
    # Functional modes: scan flops take their data inputs. The flow leaves scan_en free so that shift paths get hold repair.
    set_case_analysis 0 [get_ports scan_en]
}

# Glitch-free mux, held on the active source in the functional modes
if {$sdc_mode in {wide flow}} {
    # Wide: the mux passes clk_wide; both gates' clock-gating checks are timed by the mux analysis.
    set_case_analysis 1 [get_pins u_clock_mux.u_wide_gate/B]
    # Wide: the narrow gate is closed.
    set_case_analysis 0 [get_pins u_clock_mux.u_narrow_gate/B]
    set core_source clk_wide
} elseif {$sdc_mode eq "narrow"} {
    # Narrow: the mux passes clk_narrow; both gates' clock-gating checks are timed by the mux analysis.
    set_case_analysis 1 [get_pins u_clock_mux.u_narrow_gate/B]
    # Narrow: the wide gate is closed.
    set_case_analysis 0 [get_pins u_clock_mux.u_wide_gate/B]
    set core_source clk_narrow
} else {
    set core_source clk_scan
}

# clk_core, from the scan mux output to the datapath and every SRAM
# The core clock is named at the scan mux so that every mode times one clk_core; it is combinational, so its latency never runs through the enable flops.
create_generated_clock -name clk_core -combinational -source [get_ports $core_source] -master_clock $core_source [get_pins u_clock_mux.u_core_scan_mux/X]

# Uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 0.2143 [get_clocks clk_wide]
set_clock_uncertainty -setup 0.2679 [get_clocks clk_narrow]
if {$sdc_mode eq "shift"} {
    set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
} else {
    set_clock_uncertainty -setup 0.4286 [get_clocks clk_cfg]
}
set_clock_uncertainty -setup [dict get {clk_wide 0.2143 clk_narrow 0.2679 clk_scan 1.2} $core_source] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Electrical limits
set_max_fanout 8 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_wide clk_narrow clk_cfg clk_scan}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {m_axis_tdata[*] m_axis_tvalid}]

# Port budgets count from the registers' mean clock arrival
set core_outside [at_mean_arrival clk_core]
if {$sdc_mode eq "shift"} {
    set cfg_outside [at_mean_arrival clk_scan]
} else {
    set cfg_outside [at_mean_arrival clk_cfg]
}

# West edge, stream input from the down-converter: 40% of the period
set stream_input [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core_outside -max [dict get {wide 2.9 flow 2.9 narrow 3.6 shift 20.0} $sdc_mode] $stream_input
set_input_delay {*}$core_outside -min 0.0 $stream_input

# East edge, stream output to the channelizer: 50% of the period
set stream_output [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$core_outside -max [dict get {wide 3.6 flow 3.6 narrow 4.5 shift 20.0} $sdc_mode] $stream_output
set_output_delay {*}$core_outside -min 0.0 $stream_output

# North edge, AXI4-Lite and interrupt on clk_cfg
set axil_input [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready
    s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_output [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*]
    s_axil_rresp[*] s_axil_rvalid irq}]
set axil_budget [expr {$sdc_mode eq "shift" ? 20.0 : 6.4}]
set_input_delay {*}$cfg_outside -max $axil_budget $axil_input
set_input_delay {*}$cfg_outside -min 0.0 $axil_input
set_output_delay {*}$cfg_outside -max $axil_budget $axil_output
set_output_delay {*}$cfg_outside -min 0.0 $axil_output

# Resets
set resets [get_ports {rst_core_n rst_cfg_n}]
if {$sdc_mode eq "shift"} {
    # In shift the reset synchronizers are bypassed, so the tester times both resets like any other input.
    set_input_delay {*}$core_outside -max 20.0 [get_ports rst_core_n]
    set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]
    set_input_delay {*}$cfg_outside -max 20.0 [get_ports rst_cfg_n]
    set_input_delay {*}$cfg_outside -min 0.0 [get_ports rst_cfg_n]
} else {
    set_input_delay {*}$core_outside 0.0 [get_ports rst_core_n]
    set_input_delay {*}$cfg_outside 0.0 [get_ports rst_cfg_n]
}

# The resets assert asynchronously and reach the converter clocks' flops directly in every mode. They get one wide period
# after their own budget, which in shift is 20 ns into the tester's cycle.
set_max_delay [expr {$sdc_mode eq "shift" ? 27.143 : 7.143}] -ignore_clock_latency -from $resets -to [get_clocks {clk_wide clk_narrow}]
# Reset release into the converter clock domains goes through their own synchronizers, so there is no hold relation.
set_false_path -hold -from $resets -to [get_clocks {clk_wide clk_narrow}]
if {$sdc_mode ne "shift"} {
    # Functional modes: the resets reach the core and configuration flops only through synchronizers; assertion is bounded.
    set_max_delay 7.143 -ignore_clock_latency -from $resets -to [get_clocks {clk_core clk_cfg}]
    # Functional modes: release is synchronized in each domain, so there is no hold relation.
    set_false_path -hold -from $resets -to [get_clocks {clk_core clk_cfg}]
}

# South edge, scan ports against the tester's clock
if {$sdc_mode eq "shift"} {
    set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set_input_delay {*}$core_outside -max 20.0 $core_chains
    set_input_delay {*}$core_outside -min 0.0 $core_chains
    set_input_delay {*}$cfg_outside -max 20.0 [get_ports {scan_in[7]}]
    set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[7]}]
    set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set_output_delay {*}$core_outside -max 20.0 $core_outputs
    set_output_delay {*}$core_outside -min 0.0 $core_outputs
    set_output_delay {*}$cfg_outside -max 20.0 [get_ports {scan_out[7]}]
    set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]
} else {
    # Outside shift the tester holds the scan inputs low; the scan outputs are gated low by scan_mode.
    set_case_analysis 0 [get_ports {scan_in[*]}]
}
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$core_outside -max 0.0 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
    # scan_en changes at the tester's 40 ns period, so it is given five core cycles.
    set_multicycle_path 5 -setup -from [get_ports scan_en]
    # Hold stays on the launch edge.
    set_multicycle_path 4 -hold -from [get_ports scan_en]
}

# Clock-domain crossings, each through a two-stage synchronizer (or a handshake over one), bounded by the
# faster clock's period so that a word of a handshake never arrives a cycle late
proc bound_crossing {from to bound} {
    # Crossing between asynchronous clocks: the synchronizer takes the setup risk, the bound keeps the path short.
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # Crossing between asynchronous clocks: no hold relation between them.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Mux handshake between the converter clocks
bound_crossing clk_wide clk_narrow 7.143
bound_crossing clk_narrow clk_wide 7.143

if {$sdc_mode eq "shift"} {
    # Shift: the clock-present detectors and the rate sequence run on clk_scan through the cfg scan mux.
    bound_crossing clk_wide clk_scan 7.143
    bound_crossing clk_narrow clk_scan 8.929
    bound_crossing clk_scan clk_wide 7.143
    bound_crossing clk_scan clk_narrow 8.929
} else {
    set core_period [dict get {clk_wide 7.143 clk_narrow 8.929} $core_source]
    # Clock-present detectors, enable status and rate request between the converter clocks and clk_cfg
    bound_crossing clk_wide clk_cfg 7.143
    bound_crossing clk_narrow clk_cfg 8.929
    bound_crossing clk_cfg clk_wide 7.143
    bound_crossing clk_cfg clk_narrow 8.929
    # Configuration handshake and core reset hold between clk_cfg and clk_core
    bound_crossing clk_cfg clk_core $core_period
    bound_crossing clk_core clk_cfg $core_period
}
