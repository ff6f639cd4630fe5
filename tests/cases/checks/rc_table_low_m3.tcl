# ----------------------------------------------------------------------------
# rc_table_low_m3.tcl : RC table case with M3 capacitance far too low
# ----------------------------------------------------------------------------
# Units are kohm/um and fF/um, kohm for a cut.

# Layers
#   layer  resistance   capacitance  source
set rc_layers {
    M1     7.04175e-02  1.00000e-10  setRC
    M2     4.62311e-02  1.84542e-01  setRC
    M3     3.63251e-02  5.00000e-02  setRC
    M4     2.03083e-02  1.89434e-01  setRC
    M5     1.93005e-02  1.71593e-01  setRC
    M6     1.18619e-02  1.76146e-01  setRC
    M7     1.25311e-02  1.47030e-01  setRC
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
    signal  3.23151e-02  1.73323e-01  setRC
    clock   1.93005e-02  1.71593e-01  M5
}
