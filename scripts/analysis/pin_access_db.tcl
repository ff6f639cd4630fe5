# ----------------------------------------------------------------------------
# pin_access_db.tcl : a routed database with the pin access of this session
# ----------------------------------------------------------------------------
# Outside make and CI. Run from the repository's top folder:
#
#   FLOW_BLOCK=flow/sukkur_pre PIN_DB=build/flow/5_route.odb PIN_OUT=FILE \
#   openroad -exit -no_init scripts/analysis/pin_access_db.tcl
#
# Reads PIN_DB, runs the router's pin access with the block's routing
# layers, as the detailed router does when it reads a routed block, and
# writes the database with those access points to PIN_OUT, for
# scripts/analysis/pin_access_points.py.
foreach name {FLOW_BLOCK PIN_DB PIN_OUT} {
    if {![info exists ::env($name)]} {
        error "pin_access_db: set $name"
    }
}
set block_dir $::env(FLOW_BLOCK)
source $block_dir/settings.tcl
read_db $::env(PIN_DB)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_thread_count $threads
pin_access
write_db $::env(PIN_OUT)
