# Global placement

source $::env(ESLATE_ROOT)/flow/common.tcl

load_stage
set_dont_use [setting PLACE_DONT_USE]

# channel blockages
# The placer packs the logic that talks to the SRAMs into the channels that
# their pins face, and global routing then overflows there on M4, the pin
# layer. Soft blockages keep standard cells out of those channels during
# global placement and leave them to the pin wires, while repair buffers may
# still go there.
set row {}
foreach inst [macros] {
  set box [$inst getBBox]
  lappend row [list [to_um [$box xMin]] [to_um [$box xMax]] [to_um [$box yMax]] [$inst getOrient]]
}
set row [lsort -real -index 0 $row]
lassign [core_box] core_x0 core_y0
set channel_blockages 0
foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
  lassign $left -> left_x1 left_y1 left_orient
  lassign $right right_x0 -> right_y1 right_orient
  set faced [expr {$left_orient eq "MY" || $right_orient eq "R0"}]
  if {$right_x0 - $left_x1 < 1.0 || !$faced} {
    continue
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] [to_dbu $left_x1] [to_dbu $core_y0] \
    [to_dbu $right_x0] [to_dbu [expr {max($left_y1, $right_y1)}]]]
  $blockage setSoft
  incr channel_blockages
}
puts "global place: $channel_blockages soft blockages over the SRAM channels"

# A first pass without the pins places the cells, and the pins then follow
# them along their own edges.
global_placement -skip_io -density [setting PLACE_DENSITY] -overflow 0.3
apply_pin_plan

# Repairing slew, load and fanout once here leaves little for the timing-driven
# passes, whose own repair of every net was slower than the whole placement.
estimate_parasitics -placement
repair_design

# The timing-driven passes rebuffer every net once a pass, about 25 minutes
# each at this size. CI turns them off from make's command line, since its
# checks judge the floorplan, pins, taps and chains and not the timing.
if {$::env(PLACE_TIMING_DRIVEN)} {
  global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY]
} else {
  global_placement -routability_driven -density [setting PLACE_DENSITY]
}

# keep-out
# The placer can leave a few cells on the keep-out's hard blockage, which
# legalization would move out only at the last placement stage. They go just
# north of it here, so that no stage in between sees a cell there.
lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  if {[to_um [$box xMax]] > $keepout_x0 && [to_um [$box yMin]] < $keepout_y1} {
    $inst setLocation [$box xMin] [to_dbu $keepout_y1]
    incr moved
  }
}
puts "global place: $moved cells moved out of the keep-out"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# The buffers that repair added need their supplies.
global_connect

save_stage
