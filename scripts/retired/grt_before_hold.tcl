# ----------------------------------------------------------------------------
# grt_before_hold.tcl : port-window chains before hold repair at global route
# ----------------------------------------------------------------------------
# Outside the build and CI. The flow no longer runs this step: with it, run
# 24's detailed route did not converge (runs/24_grt_port_window.rst).
#
# Where it runs: at commit d6397c0 this file is
# flow/sukkur_pre/grt_before_hold.tcl, and `make route` sources it in the
# repair at global route (flow/lib/route.tcl) after setup repair and before
# hold repair; run 24 was built so, from run 23's global route. In the
# current tree route.tcl still sources flow/sukkur_pre/grt_before_hold.tcl
# when that file exists, so a copy placed there runs it again; add it and
# port_window.tcl to GRT_REPAIR_INPUTS in the Makefile, so that the stage
# reruns. port_window.tcl then runs its chains (port_rounds 3, 8 ps inside
# the window).
#
# The port registers are brought into the window of the mean clock arrival
# here, so that the hold buffers that the later captures call for are
# placed, legalised and routed with the rest of the repair, before the
# detailed route.
set dbu             [[ord::get_db_block] getDbUnitsPerMicron]
set port_report     $report_dir/grt_port_window.rpt
set port_window_log $report_dir/grt_port_window.txt
file delete $port_report
source $block_dir/port_window.tcl
