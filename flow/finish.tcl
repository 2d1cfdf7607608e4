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
# The technology file names the LEFs by absolute path, because KLayout counts
# relative ones from the DEF's folder and drops the vias, with only a warning,
# when they miss.
set def [file rootname $::env(ESLATE_OUTPUT)].def
set gds [file rootname $::env(ESLATE_OUTPUT)].gds
write_def $def

set channel [open $platform/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lefs {}
foreach lef $::env(LEF_FILES) {
  append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $technology $lefs technology
set lyt $::env(ESLATE_SCRATCH)/klayout.lyt
file mkdir $::env(ESLATE_SCRATCH)
set channel [open $lyt w]
puts -nonewline $channel $technology
close $channel

# The SRAMs have no layout in the kit, so they stay empty cells that sign-off
# reads as black boxes.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=[[ord::get_db_block] getName] \
  -rd in_def=$def \
  -rd in_files=$::env(GDS_FILES) \
  -rd seal_file= \
  -rd layer_map= \
  -rd out_file=$gds \
  -rd tech_file=$lyt \
  -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
write_lines $report [list "finish: [file tail $gds], [file size $gds] bytes"]

save_layout_image [report_file 6_final.png]

write_lines $report [list [format "finish: %d s" [expr {[clock seconds] - $started}]]]
