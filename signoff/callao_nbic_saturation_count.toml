# Saturation count ECO (release 1.3) on release 1.2's final database
include = ["signoff/callao_nbic.limits.toml", "signoff/callao_nbic.common.toml"]
name = "callao_nbic-saturation_count"
design = "build/saturation_count/design.json"

[vars]
variant = "trackers1"
final = "trackers1_saturation_count"
power_mode = "wide"
power_run = "test=workload"

# The patched copy's synthesis, and the ECO's database and GDS
[files]
synth = "build/saturation_count/build/orfs/results/ihp-sg13g2/callao_nbic/$variant/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/callao_nbic/$final/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/callao_nbic/$final/6_final.gds"

# Release 1.2's final database as make rebuilds it
[frozen]
start = "build/orfs/results/ihp-sg13g2/callao_nbic/trackers1_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The ECO's committed views (make update-views-saturation-count) against those that make views-saturation-count builds
[[rebuilt]]
committed = "views/saturation_count/callao_nbic.lef"
built = "build/views_saturation_count/callao_nbic.lef"

[[rebuilt]]
committed = "views/saturation_count/callao_nbic_*.lib"
built = "build/views_saturation_count/callao_nbic_*.lib"
