# ----------------------------------------------------------------------------
# flow.mk : make rules of the flow library, from set-up to views
# ----------------------------------------------------------------------------
# The block's Makefile sets FLOW_BLOCK (its folder under flow/) and
# SYNTH_PERIOD (ps) and then includes this file.
ifndef FLOW_BLOCK
$(error flow.mk: FLOW_BLOCK must name the block's flow folder)
endif
ifndef SYNTH_PERIOD
$(error flow.mk: SYNTH_PERIOD must give the synthesis clock period in ps)
endif

# The stage scripts read the block's folder from the environment.
export FLOW_BLOCK

STAMP := flow/lib/content_stamp.sh

# backend.mk comes first, so that its cts target stays the default goal.
include flow/lib/backend.mk flow/lib/synth.mk flow/lib/place.mk
