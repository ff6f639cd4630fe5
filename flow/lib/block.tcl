# ----------------------------------------------------------------------------
# block.tcl : settings of the block that FLOW_BLOCK names
# ----------------------------------------------------------------------------
# make sets FLOW_BLOCK to the block's own folder under flow/. A session run
# by hand must set it too.
if {![info exists ::env(FLOW_BLOCK)] || ![file isdirectory $::env(FLOW_BLOCK)]} {
    error "block: FLOW_BLOCK must name the block's flow folder, such as flow/NAME"
}
set block_dir $::env(FLOW_BLOCK)
source $block_dir/settings.tcl
