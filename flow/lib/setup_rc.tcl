# ----------------------------------------------------------------------------
# setup_rc.tcl : per-layer RC table for placement and routing estimates
# ----------------------------------------------------------------------------
# Units are those of the ASAP7 Liberty: kohm/um and fF/um, kohm for a cut.
# The first values are typed from the platform (setRC.tcl for M1 to M7 and
# the vias, rcx_patterns.rules for M8 and M9). The correlation step rewrites
# this file from OpenRCX on the block's routed nets and names its run in the
# source column.

# Layers
#   layer  resistance   capacitance  source
set rc_layers {
    M1     7.04175e-02  1.00000e-10  setRC
    M2     4.62311e-02  2.14650e-01  rcx_run08
    M3     3.63251e-02  2.00184e-01  rcx_run08
    M4     2.03083e-02  2.37691e-01  rcx_run08
    M5     1.93005e-02  2.26049e-01  rcx_run08
    M6     1.18619e-02  2.28771e-01  rcx_run08
    M7     1.25311e-02  1.88921e-01  rcx_run08
    M8     8.44656e-03  -            rcx_rules
    M9     8.89465e-03  -            rcx_rules
}

# Cuts
#   via    resistance   source
set rc_vias {
    V1     1.72e-02     setRC
    V2     1.72e-02     setRC
    V3     1.72e-02     setRC
    V4     1.18e-02     setRC
    V5     1.18e-02     setRC
    V6     8.20e-03     setRC
    V7     8.20e-03     setRC
    V8     6.30e-03     setRC
}

# Wires before routing
#   kind    resistance   capacitance  source
set rc_wires {
    signal  3.23151e-02  2.19829e-01  rcx_run08
    clock   1.93005e-02  2.26049e-01  M5
}
