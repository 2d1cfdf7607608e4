# Clock-path slew against the SDC's limit, at one corner and mode

source $::env(ESLATE_ROOT)/flow/common.tcl
source $::env(ESLATE_ROOT)/flow/eco_common.tcl

set corner $::env(ESLATE_CORNER)
set mode [file rootname [file tail $::env(ESLATE_SDC)]]
set label "clock slew $mode $corner"

read_corner_libraries $corner
read_layout $::env(ESLATE_INPUT)

# parasitics
# The final layout is read with its extracted SPEF. Only the test cases, which
# have no wires, take placement estimates.
if {$::env(ESLATE_PARASITICS) eq "placement"} {
  set_backend_rc
  estimate_parasitics -placement
} else {
  read_spef $::env(ESLATE_PARASITICS)
}

# limits
# set_max_transition is wrapped while the SDC is read, to note each limit that
# it puts on a clock's clock paths.
set limits {}
rename ::set_max_transition ::check_set_max_transition
proc ::set_max_transition {args} {
  set data_only [expr {"-data_path" in $args && "-clock_path" ni $args}]
  set words [lsearch -all -inline -not -regexp $args {^-}]
  set value [lindex $words 0]
  foreach object [concat {*}[lrange $words 1 end]] {
    if {$data_only} continue
    if {[sta::is_object $object]} {
      if {[sta::object_type $object] ne "Clock"} continue
      set clocks [list $object]
    } else {
      set clocks [get_clocks -quiet $object]
    }
    foreach clock $clocks {
      set name [get_full_name $clock]
      if {![dict exists $::limits $name] || $value < [dict get $::limits $name]} {
        dict set ::limits $name $value
      }
    }
  }
  uplevel 1 [list ::check_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(ESLATE_SDC)
rename ::set_max_transition {}
rename ::check_set_max_transition ::set_max_transition
set_propagated_clock [all_clocks]

if {![dict size $limits]} {
  puts "FAIL $label: [file tail $::env(ESLATE_SDC)] sets no clock-path slew limit"
  exit 1
}

# slew at every pin of the tree
# A pin is on the tree when a clock propagates through it: buffers,
# inverters, gates, muxes and the clock pins of registers and SRAMs.
set checked 0
set over {}
set worst ""
set worst_slew 0
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set limit ""
  foreach clock $clocks {
    set name [get_full_name $clock]
    if {[dict exists $limits $name] && ($limit eq "" || [dict get $limits $name] < $limit)} {
      set limit [dict get $limits $name]
    }
  }
  if {$limit eq ""} continue
  set slew [get_property $pin slew_max]
  incr checked
  if {$worst eq "" || $slew > $worst_slew} {
    set worst [get_full_name $pin]
    set worst_slew $slew
  }
  if {$slew > $limit} {
    lappend over [format "  %s %.1f ps, limit %s ps" [get_full_name $pin] $slew $limit]
  }
}

if {$checked == 0} {
  puts "FAIL $label: no pin of a limited clock was found"
  exit 1
}
foreach line $over {
  puts $line
}
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
puts [format "%s %s: %d clock pins, %d over, worst %.1f ps at %s, limits %s" \
  $verdict $label $checked [llength $over] $worst_slew $worst $limits]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
