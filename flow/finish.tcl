# Fill, final database, GDS and the layout picture

source $::env(ESLATE_ROOT)/flow/common.tcl
source $::env(ESLATE_ROOT)/flow/eco_common.tcl

set started [clock seconds]
read_db $::env(ESLATE_INPUT)
set report [report_file 6_finish.rpt]
file delete $report

# fill
# Every row is filled and the taps stay, as the kit's deck wants. Decap cells
# are left out because their M1 shapes would meet wires that are already routed.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# supplies
# global_connect skips cells marked dont_touch, which had left the spare gates
# without supplies, so the mark is lifted around it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "finish: $unconnected supply pins are on no net"
}
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
write_lines $report [list "finish: $fillers fill cells"]
save_stage

# GDS
set gds [write_gds $::env(ESLATE_OUTPUT)]
write_lines $report [list "finish: [file tail $gds], [file size $gds] bytes"]

save_layout_image [report_file 6_final.png]

write_lines $report [list [format "finish: %d s" [expr {[clock seconds] - $started}]]]
