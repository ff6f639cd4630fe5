# ----------------------------------------------------------------------------
# unmatched.sdc : functional constraints plus one object that does not exist
# ----------------------------------------------------------------------------
source constraints/sukkur_pre_func.sdc
set_false_path -from [get_ports rf_rd_strobe]
