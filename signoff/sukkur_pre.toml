# ----------------------------------------------------------------------------
# sukkur_pre.toml : Sukkur-PRE sign-off configuration
# ----------------------------------------------------------------------------
include = "signoff/sukkur_pre.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"
