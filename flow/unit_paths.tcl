# Failing setup paths grouped by unit, for the RTL owners
#
# Reads a placed database (ESLATE_INPUT) with the func constraints, estimates
# placement parasitics and lists, for each unit (the first two levels of the
# register names), the distinct register-to-register path kinds under the
# slack bound ESLATE_SLACK_BOUND (ps, default -20): a kind is a pair of start
# and end register names with their bit indices taken out. Each kind gives its
# worst slack, its logic levels, the number of endpoints and the cells of its
# worst path. It is a report, not a check.

source $::env(ESLATE_ROOT)/flow/common.tcl

# A synthesized netlist (ESLATE_INPUT ending in .v) is timed without wires, as
# a first look at logic depth and fanout before placement.
if {[string match *.v $::env(ESLATE_INPUT)]} {
  read_libraries
  read_lefs
  read_verilog $::env(ESLATE_INPUT)
  link_design eslate_alg
  read_sdc $::root/constraints/func.sdc
  set parasitics "no wires"
} else {
  load_stage
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
set bound [expr {[info exists ::env(ESLATE_SLACK_BOUND)] ? $::env(ESLATE_SLACK_BOUND) : -20}]
set limit [expr {[info exists ::env(ESLATE_PATH_LIMIT)] ? $::env(ESLATE_PATH_LIMIT) : 60000}]

proc kind_name {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\$_[A-Z0-9_]+_/[A-Z]+$} $name {} name
  regsub {/[A-Z]+[0-9]*$} $name {} name
  return $name
}

proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] >= 3} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

set kinds [dict create]
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $limit \
  -endpoint_path_count 1 -slack_max $bound -sort_by_slack]
puts "unit_paths: [llength $paths] endpoints under $bound ps"
foreach path_end $paths {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set key [list [kind_name $start] [kind_name $end]]
  set slack [get_property $path_end slack]
  if {[dict exists $kinds $key]} {
    dict with kinds $key {incr count}
    continue
  }
  set cells {}
  set levels 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr levels
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      lappend cells [regsub {_ASAP7_75t_.*} $cell {}]
    }
  }
  dict set kinds $key [dict create slack $slack levels [expr {$levels - 1}] count 1 cells $cells]
}

set units [dict create]
dict for {key info} $kinds {
  dict lappend units [unit_of [lindex $key 1]] [list $key $info]
}
set report [open [report_file unit_paths.txt] w]
puts $report "Failing setup path kinds by unit, bound $bound ps, slow corner, $parasitics"
puts $report "[llength $paths] endpoints, [dict size $kinds] kinds"
foreach unit [lsort [dict keys $units]] {
  set list [dict get $units $unit]
  set total 0
  foreach item $list {incr total [dict get [lindex $item 1] count]}
  puts $report "\n== $unit: [llength $list] kinds, $total endpoints"
  foreach item [lsort -real -index {1 1} $list] {
    lassign $item key info
    puts $report [format "%8.1f %3d lvls %6d ends  %s -> %s" [dict get $info slack] \
      [dict get $info levels] [dict get $info count] {*}$key]
    puts $report "         [join [dict get $info cells] { }]"
  }
}
close $report
puts "unit_paths: [report_file unit_paths.txt]"
