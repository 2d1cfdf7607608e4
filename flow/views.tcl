# Hand-off views of the final layout, one corner a session

source $::env(ESLATE_ROOT)/flow/common.tcl
source $::env(ESLATE_ROOT)/flow/eco_common.tcl

set corner $::env(ESLATE_CORNER)
set views $::env(ESLATE_VIEWS)
set design [file rootname [file tail $::env(ESLATE_LEF)]]
file mkdir $views

read_corner_libraries $corner
read_db $::env(ESLATE_INPUT)

# parasitics
# The kit has one set of extraction rules, so the three files differ only in
# the corner that wrote them.
set spef $views/${design}_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# constraints without the board's drivers
# write_timing_model would count an input's driving cell into every arc from
# it, so set_driving_cell is ignored while the SDC is read.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(ESLATE_SDC)
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# timing model
# The model holds the tree's latency from the clock pins, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: [file tail $views/${design}_$corner.lib] and [file tail $spef]"

# corner-free views, written once
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $::env(ESLATE_LEF)

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[is_physical_only $master]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v

  foreach sdc $::env(ESLATE_HANDOFF_SDC) {
    file copy -force $sdc $views
  }
  puts "views: [file tail $::env(ESLATE_LEF)], $design.v and the SDC"
}
