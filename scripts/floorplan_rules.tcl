# Floorplan rules shared by the floorplan check and the layout check

set utilization_tolerance 5.0
set pin_sides {
  {^in_} west
  {^out_} east
  {^(bind|pinhole)_} north
  {^(apb_|clk$|pclk$|rst_n$|presetn$|scan_)} south
}

# The die edge nearest to a pin shape
proc pin_side {x0 y0 x1 y1 die} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set distances [list west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] \
    south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]]
  set side west
  foreach {edge distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $edge
    }
  }
  return $side
}

# West and east pins are on M4, north and south pins on M5. The result is
# empty for a pin in its place.
proc pin_problem {name layer x0 y0 x1 y1 die} {
  set side [pin_side $x0 $y0 $x1 $y1 $die]
  set expected ""
  foreach {pattern edge} $::pin_sides {
    if {[regexp $pattern $name]} {
      set expected $edge
    }
  }
  set expected_layer [expr {$expected in {west east} ? "M4" : "M5"}]
  if {$expected ne $side || $layer ne $expected_layer} {
    return "$name is on the $side edge on $layer, expected the $expected edge on $expected_layer"
  }
  return ""
}
