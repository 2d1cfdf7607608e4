# Pin plan

source $::env(ESLATE_ROOT)/flow/common.tcl

load_stage
apply_pin_plan

save_stage
