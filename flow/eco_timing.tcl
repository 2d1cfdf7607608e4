# Timing ECO on the routed database: repair on extracted parasitics, then an incremental route

source $::env(ESLATE_ROOT)/flow/common.tcl
source $::env(ESLATE_ROOT)/flow/eco_common.tcl

set started [clock seconds]
set ::clock_tree_built 1
load_stage
set_backend_rc
set_propagated_clock [all_clocks]
set_dont_use $::env(ESLATE_DONT_USE)
set report [report_file 6_eco.rpt]
file delete $report
set block [ord::get_db_block]

# extracted parasitics
# The kit has one set of extraction rules, so both corners read the same SPEF.
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  file mkdir $::env(ESLATE_SCRATCH)
  set spef $::env(ESLATE_SCRATCH)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

read_extracted 6_eco_before
write_lines $report [report_stage "eco before" {slow fast}]

# The global router records what the repair and legalization change from here.
set top_layer [setting MAX_ROUTING_LAYER]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-$top_layer \
  -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$top_layer
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
# Hold goes first, since its buffers sit on short paths, and setup then mends
# what they cost. Both are capped by passes, as at global route.
# The buffer cap ends hold repair with RSZ-0060, which is an error, so that
# one is caught and the misses left go on to the next stage.
if {[catch {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) -max_passes $::env(ECO_REPAIR_PASSES) -verbose
} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "hold repair stopped at its buffer cap"
}
repair_timing -setup -setup_margin 0 -repair_tns $::env(ROUTE_REPAIR_TNS) \
  -max_passes $::env(ECO_REPAIR_PASSES) -verbose

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again
# Every net on a new, resized or moved cell loses its wires, and the global
# router then gives it new guides.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set removed 0
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
write_lines $report [list "eco: $changed cells new, resized or moved, [dict size $touched] nets, $removed wires removed"]

# incremental route
global_route -end_incremental -congestion_report_file [report_file 6_eco_congestion.rpt]
set drc_report [report_file 6_eco_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
write_lines $report [list "eco droute: $violations violations"]
save_stage

# timing after the ECO
read_extracted 6_eco_after
write_lines $report [report_stage "eco after" {slow fast}]
write_lines $report [report_clock_arrivals "eco after"]
write_lines $report [list [format "eco: %d s" [expr {[clock seconds] - $started}]]]
