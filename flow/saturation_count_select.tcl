# One-hot code of nbic_cdc's bundle_select in a database, as the clk_cfg decode loads it for each register address
source flow/libraries.tcl
source flow/saturation_count_lib.tcl
read_corners slow
read_db $::env(NBIC_DB)

set table [sc::decode_table [ord::get_db_block]]
sc::write_table $table $::env(NBIC_OUT)
utl::info FLW 902 "[dict size $table] bundle_select registers decoded into $::env(NBIC_OUT)"
