# Timing repair after placement

source $::env(ESLATE_ROOT)/flow/common.tcl

load_stage
set_dont_use [setting PLACE_DONT_USE]

# Both corners are loaded, and setup binds at the slow one. Hold waits for the
# clock tree. Repair works from the worst endpoint down and stops after the
# share of violating endpoints and the passes that the settings give.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

repair_design
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN] -repair_tns [setting REPAIR_TNS_PCT] \
  -max_passes [setting REPAIR_MAX_PASSES] -skip_last_gasp

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# The buffers that repair added need their supplies.
global_connect

save_stage
