# Global placement

source $::env(ESLATE_ROOT)/flow/common.tcl

load_stage
set_dont_use [setting PLACE_DONT_USE]

# A first pass without the pins places the cells, and the pins then follow
# them along their own edges.
global_placement -skip_io -density [setting PLACE_DENSITY] -overflow 0.3
apply_pin_plan

# Repairing slew, load and fanout once here leaves little for the timing-driven
# passes, whose own repair of every net was slower than the whole placement.
estimate_parasitics -placement
repair_design

# At this size the timing-driven passes stall in the resizer's rebuffering
# (over 30 minutes without progress in dbNetITermItr::size), so the setting
# can turn them off and leave timing to the repair stage.
if {[setting PLACE_TIMING_DRIVEN]} {
  global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY]
} else {
  global_placement -routability_driven -density [setting PLACE_DENSITY]
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# The buffers that repair added need their supplies.
global_connect

save_stage
