include = ["signoff/callao_nbic.limits.toml", "signoff/callao_nbic.common.toml"]
design = "design.json"

[vars]
variant = "trackers1"
final = "trackers1_eco"
# The power check's mode and workload; the NARROW figure comes from
# -D power_mode=narrow -D power_run=+test=workload_narrow
power_mode = "wide"
power_run = "test=workload"

# The final database and GDS come from the ECO stages on the routed database
[files]
synth = "build/orfs/results/ihp-sg13g2/callao_nbic/$variant/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/callao_nbic/$final/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/callao_nbic/$final/6_final.gds"

# The committed hand-off views (make update-views) against the ones that make views builds from the final database
[[rebuilt]]
committed = "views/callao_nbic.lef"
built = "build/views/callao_nbic.lef"

[[rebuilt]]
committed = "views/callao_nbic_*.lib"
built = "build/views/callao_nbic_*.lib"
