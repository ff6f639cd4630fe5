# ----------------------------------------------------------------------------
# eco_extract.tcl : OpenRCX extraction of the routed database for the ECO
# ----------------------------------------------------------------------------
# Run by eco.tcl in a session of its own. Reads 5_route.odb, extracts the
# routed nets with the platform's rules and writes eco.spef. The ECO
# session reads that SPEF, since after extract_parasitics a session's routed
# wires read as 2.3 million violations to the detailed router, in that
# session and in any database written from it (run 19's ECO trials, runs
# 19b to 19f in runs/19_mouth_keepout.rst).
source flow/lib/common.tcl
read_db $flow_dir/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco.spef
if {![file exists $flow_dir/eco.spef]} {
    error "eco_extract: $flow_dir/eco.spef not written"
}
