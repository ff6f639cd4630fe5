# ----------------------------------------------------------------------------
# grt_before_hold.tcl : the block's step before hold repair at global route
# ----------------------------------------------------------------------------
# Sourced by the repair at global route (flow/lib/route.tcl) after setup
# repair and before hold repair. The port registers are brought into the
# window of the mean clock arrival here (port_window.tcl), so that the hold
# buffers that the later captures call for are placed, legalised and
# routed with the rest of the repair, before the detailed route. On run
# 23, whose chains came in the ECO on the routed block, the ECO's route of
# those buffers behind the rf_ data pins of slice 0 did not converge
# (10,143 violations after its twelfth pass).
set dbu             [[ord::get_db_block] getDbUnitsPerMicron]
set port_report     $report_dir/grt_port_window.rpt
set port_window_log $report_dir/grt_port_window.txt
file delete $port_report
source $block_dir/port_window.tcl
