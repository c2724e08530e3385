# What release 1.2 and its saturation count ECO share: decks, power, modes, macros, scan and the design's allowances

# The kit's main DRC rules, as a release runs them on a block of over 10,000 cells; the extra rules took
# most of the deck's run time on this die and are left out of every run (the run prints so)
[decks]
extra_rules = false

# Power from the sustained workload of the mode
[power]
mode = "$power_mode"
workload = "$power_run"

# Modes, one constraints file each
[[mode]]
name = "wide"
sdc = ["constraints/wide.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/narrow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into eight chains after placement; the RTL ties scan_out low"

# Coverage
[[coverage.exclude]]
module = "nbic_regs"
text = ["default: state <= IDLE;"]
reason = "the transfer sequence uses six of its eight state codes, and no input leads to the other two"

[[coverage.exclude]]
module = "nbic_cdc"
text = ["if (bundle_select == SELECT_FREQ + 4'(k)) begin"]
reason = "with TRACKERS = 1 the only write that reaches the default arm is one to FREQ_0, because read-only and absent registers are refused before the crossing"

# Structure
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the block answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[15]", "s_axis_tdata[14]", "s_axis_tdata[13]", "s_axis_tdata[12]",
         "s_axis_tdata[31]", "s_axis_tdata[30]", "s_axis_tdata[29]", "s_axis_tdata[28]"]
reason = "the specification's Input section: bits [15:12] and [31:28] only repeat the signs of the 12-bit I and Q and are not read"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_level", "u_cdc.request_cancel", "u_cdc.round_echo", "u_cdc.acknowledge", "u_cdc.reset_round", "u_cdc.locked_core",
        "u_cdc.saturation_toggle", "u_cdc.restart_ack", "u_clock_mux.restart_pending", "u_clock_mux.rate_request",
        "u_clock_mux.wide_divider[2]", "u_clock_mux.narrow_divider[2]", "u_core_reset_sync.stages[1]"]
reason = "single bits into a two-stage synchroniser of the other clock: the configuration request and cancel levels and the core's acknowledge, each changed once per handshake phase and held until the other side's answer has come back through its own synchroniser, and only the power-up reset clears them; the core's reset round and clk_cfg's echo of it, each changed only once the other side has answered the last change; the lock levels; the saturation toggle, which changes at most once in eight clk_core cycles; the restart handshake; the rate request into each converter domain; the clock-present toggles (bit 2 of each divider, a change every four cycles of its clock); and the released core reset, a status level with which clk_cfg refuses new accesses and cancels the one in flight, and whose shortest pulses it may miss, because every core reset also opens a reset round, which the core holds until clk_cfg has echoed it, and the core takes no request while a round is open"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.bundle_write", "u_cdc.bundle_select", "u_cdc.bundle_data"]
reason = "the transfer bundle is written only in the cycle in which the request level rises, and is then held until the acknowledge comes back and the request has fallen; only the power-up reset clears it and the request level, so a clk_cfg reset alone leaves both standing while the core may be taking them, and the standing request is cancelled and falls only after the core's acknowledge; clk_core takes the bundle only in the cycle in which it takes the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.read_data", "u_cdc.applied"]
reason = "the core writes its answer in the cycle in which it raises the acknowledge and holds it until it takes the next request, which cannot come before clk_cfg has seen this acknowledge; only the power-up reset clears it, so a core reset alone leaves it whole; clk_cfg takes it only in the cycle in which it first sees the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
reason = "each reset asserts asynchronously and is released through a two-stage reset synchroniser in every domain that it reaches"

[[crossing]]
scheme = "reset"
from = ["u_clock_mux.clear", "u_clock_mux.core_hold"]
reason = "clk_cfg's clear of a stopped source's enable and its hold of the core reset act as asynchronous resets of the enable and core reset synchronisers, released after two edges of their own clock"
