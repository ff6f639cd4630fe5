# ----------------------------------------------------------------------------
# macros.tcl : SRAM macro masters of Sukkur-PRE
# ----------------------------------------------------------------------------
# Read by the technology set-up, which finds their views in the kit.
set macros {fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeram7_128x64}
