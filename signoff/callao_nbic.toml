include = "signoff/callao_nbic.limits.toml"
design = "design.json"

[vars]
variant = "trackers1"

[files]
synth = "build/orfs/results/ihp-sg13g2/callao_nbic/$variant/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/callao_nbic/$variant/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/callao_nbic/$variant/6_final.gds"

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
