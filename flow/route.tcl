# Global routing, repair on its parasitics and antennas

source $::env(ESLATE_ROOT)/flow/common.tcl
source $::env(ESLATE_ROOT)/flow/eco_common.tcl

set started [clock seconds]
set ::clock_tree_built 1
load_stage
set_backend_rc
set_propagated_clock [all_clocks]
set_dont_use $::env(ESLATE_DONT_USE)
set report [report_file 6_groute.rpt]
file delete $report

# layers
# M8 and M9 carry the supply straps only.
set top_layer [setting MAX_ROUTING_LAYER]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-$top_layer \
  -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$top_layer
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
proc overflow {output} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $output -> total]} {
    error "no congestion total in the global router's report"
  }
  return $total
}

pin_access
tee -variable output [list global_route -congestion_iterations 50 \
  -congestion_report_file [report_file 6_congestion.rpt] -verbose]
write_lines $report [list "groute: overflow [overflow $output]"]
save_layout_image [report_file 6_congestion.png] {{Heat Maps/Routing Congestion}}
estimate_parasitics -global_routing
write_lines $report [report_stage "groute before repair" {slow fast}]

# repair on global-route parasitics
# ROUTE_REPAIR_DESIGN at 0 skips the slew and capacitance repair, which took
# about 45 minutes at full size, for a first pass that only has to reach the
# GDS; its misses then stand in the reports and in sign-off.
if {$::env(ROUTE_REPAIR_DESIGN)} {
  repair_design -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file [report_file 6_congestion_repair_design.rpt]
} else {
  write_lines $report [list "groute: slew and capacitance repair skipped (ROUTE_REPAIR_DESIGN 0)"]
  # insert_buffer below stops with a floating-point exception in the
  # legalizer unless a detailed placement has run in this session.
  detailed_placement
}

# A pass count of zero skips setup repair and a buffer share of zero skips
# hold repair, for a first pass that only has to reach the GDS; the
# misses then stand in the reports and go to the timing ECO stage.
estimate_parasitics -global_routing
balance_port_registers $::env(PORT_SKEW_LIMIT) $::env(PORT_SKEW_ROUNDS) -global_routing
if {$::env(ROUTE_REPAIR_PASSES) > 0} {
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) \
    -repair_tns $::env(ROUTE_REPAIR_TNS) -max_passes $::env(ROUTE_REPAIR_PASSES) \
    -max_iterations $::env(ROUTE_SETUP_ITERATIONS) -verbose
} else {
  write_lines $report [list "groute: setup repair skipped (ROUTE_REPAIR_PASSES 0)"]
}
# The buffer cap ends hold repair with RSZ-0060, which is an error, so that
# one is caught and the misses left go on to the next stage.
if {$::env(ROUTE_HOLD_BUFFER_PERCENT) > 0} {
  if {[catch {
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) \
      -max_buffer_percent $::env(ROUTE_HOLD_BUFFER_PERCENT) \
      -max_passes [expr {max(1, $::env(ROUTE_REPAIR_PASSES))}] \
      -max_iterations $::env(ROUTE_HOLD_ITERATIONS) -verbose
  } message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "hold repair stopped at its buffer cap"
  }
} else {
  write_lines $report [list "groute: hold repair skipped (ROUTE_HOLD_BUFFER_PERCENT 0)"]
}
global_route -start_incremental
detailed_placement
tee -variable output [list global_route -end_incremental \
  -congestion_report_file [report_file 6_congestion_repair_timing.rpt] -verbose]
check_placement -verbose
estimate_parasitics -global_routing
write_lines $report [list "groute after repair: overflow [overflow $output]"]
write_lines $report [report_stage groute {slow fast}]

# antennas
# The kit has neither antenna rules nor a diode cell, so the repair runs only
# where a diode master exists. check_antennas runs after detailed routing in
# every case.
set diodes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [$master getName]
    }
  }
}
if {[llength $diodes]} {
  repair_antennas [lindex $diodes 0] -iterations 5 -ratio_margin 10
  check_placement -verbose
} else {
  write_lines $report [list "groute: no diode cell in the libraries, antenna repair skipped"]
}

save_stage
write_lines $report [list [format "groute: %d s" [expr {[clock seconds] - $started}]]]
