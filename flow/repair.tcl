# Timing repair after placement

source $::env(ESLATE_ROOT)/flow/common.tcl

load_stage
set_dont_use [setting PLACE_DONT_USE]

# clock gate cloning
# Synthesis gives each enable one gate, and the largest gates drive several
# hundred registers across the die. The tree under such a gate puts its clock
# pin up to 180 ps ahead of its registers, which the enable path loses. Each
# gate with more registers than GATE_CLONE_FANOUT is split here by location,
# with a copy of the gate for each group. A limit of 0 leaves the gates alone.
proc split_by_location {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap point [lsort -integer -index [expr {$wide ? 1 : 2}] $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

proc move_to_centroid {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

if {[setting GATE_CLONE_FANOUT] > 0} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clones 0
  set split 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set loads {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= [setting GATE_CLONE_FANOUT]} continue
    set groups [split_by_location $loads [setting GATE_CLONE_FANOUT]]
    move_to_centroid $gate [lindex $groups 0]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gclk getName]_clone_$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      move_to_centroid $clone $group
      incr clones
    }
    incr split
  }
  puts "repair: $split clock gates split, $clones copies added"
}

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
