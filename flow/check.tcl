# Flow checks: constraints, macros and supplies

source $::env(ESLATE_ROOT)/flow/common.tcl

read_libraries
read_db $::env(ESLATE_INPUT)
source $platform/setRC.tcl

set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# constraints
# Every query in the SDC must match something, and every exception must
# match a path. The queries are watched while the SDC is read. OpenSTA reads
# the calling frames as lists, so the wrappers build their calls with linsert.
set watched {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set exceptions {set_max_delay set_false_path set_multicycle_path}

proc watch_queries {} {
  foreach command $::watched {
    rename ::$command ::watched_$command
    proc ::$command {args} [string map [list @ $command] {
      set call [linsert $args 0 ::watched_@]
      set result [uplevel 1 $call]
      if {![llength $result] && "-quiet" ni $args} {
        lappend ::unmatched "@ $args"
      }
      return $result
    }]
  }
  foreach command $::exceptions {
    rename ::$command ::watched_$command
    proc ::$command {args} [string map [list @ $command] {
      lappend ::exception_calls [list @ $args]
      set call [linsert $args 0 ::watched_@]
      return [uplevel 1 $call]
    }]
  }
}

proc unwatch_queries {} {
  foreach command [concat $::watched $::exceptions] {
    rename ::$command {}
    rename ::watched_$command ::$command
  }
}

# The from, to and through lists of an exception, as find_timing_paths takes them.
proc path_arguments {arguments} {
  set kept {}
  set skip 0
  foreach word $arguments {
    if {$skip} {
      lappend kept $word
      set skip 0
    } elseif {$word in {-from -to -through}} {
      lappend kept $word
      set skip 1
    }
  }
  return $kept
}

proc unconstrained_endpoints {} {
  set file [report_file check_setup.txt]
  check_setup -verbose > $file
  set endpoints {}
  set channel [open $file]
  set listing 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoints?} $line]} {
      set listing 1
    } elseif {[regexp {^Warning:} $line]} {
      set listing 0
      lappend endpoints "check_setup: $line"
    } elseif {$listing && [regexp {^\s+(\S+)} $line -> pin]} {
      lappend endpoints $pin
    } elseif {[string trim $line] ne ""} {
      lappend endpoints "check_setup: $line"
    }
  }
  close $channel
  return $endpoints
}

# OpenSTA can crash when a second SDC is read after timing, so each mode is
# checked in a session of its own, and the layout with the functional one.
foreach mode [list $::env(ESLATE_MODE)] {
  set ::unmatched {}
  set ::exception_calls {}
  watch_queries
  if {[catch {read_sdc $root/constraints/$mode.sdc} message]} {
    unwatch_queries
    fail "$mode: the SDC stops: $message"
    continue
  }
  unwatch_queries

  foreach query $::unmatched {
    fail "$mode: matches nothing: $query"
  }

  set matched 0
  foreach call $::exception_calls {
    lassign $call command arguments
    set paths [find_timing_paths -path_delay max {*}[path_arguments $arguments] -group_path_count 1]
    if {![llength $paths]} {
      fail "$mode: $command matches no path: $arguments"
    } else {
      incr matched
    }
  }

  # Every path between the clocks must be bounded by a set_max_delay.
  set crossings 0
  set unbounded 0
  foreach {from to} {clk pclk pclk clk} {
    foreach path_end [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                        -group_path_count 100000 -endpoint_path_count 1] {
      incr crossings
      if {![$path_end is_path_delay] && [incr unbounded] <= 10} {
        fail "$mode: $from to $to unbounded: [get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]"
      }
    }
  }
  if {$unbounded > 10} {
    fail "$mode: [expr {$unbounded - 10}] more crossing endpoints unbounded"
  }

  # OpenSTA passes no clock through an ICG whose SE is held at 1, so in shift
  # the registers behind a clock gate look unclocked. Endpoints that are only
  # unconstrained while scan_en is held are counted apart, and sign-off times them.
  set endpoints [unconstrained_endpoints]
  set gated 0
  if {$mode eq "shift" && [llength $endpoints]} {
    set held [lsort -unique $endpoints]
    unset_case_analysis [get_ports scan_en]
    set free [lsort -unique [unconstrained_endpoints]]
    set_case_analysis 1 [get_ports scan_en]
    set endpoints {}
    foreach item $held {
      if {[lsearch -sorted -exact $free $item] >= 0 || [string match check_setup:* $item]} {
        lappend endpoints $item
      } else {
        incr gated
      }
    }
  }
  foreach item $endpoints {
    fail "$mode: unconstrained: $item"
  }
  puts [format "check: %s: %d queries unmatched, %d of %d exceptions match paths, %d crossing endpoints, %d unconstrained endpoints%s" \
    $mode [llength $::unmatched] $matched [llength $::exception_calls] $crossings [llength $endpoints] \
    [expr {$gated ? ", $gated behind clock gates held open" : ""}]]
}

if {$::env(ESLATE_MODE) ne "func"} {
  if {[llength $failures]} {
    puts "check: [llength $failures] failures"
    exit 1
  }
  puts "check: PASS"
  exit 0
}

# macros
# Each SRAM is placed and fixed, inside the core, on the manufacturing grid,
# with its M4 pins on tracks, and overlaps no other macro.
set grid [to_dbu 0.001]
set m4 [[ord::get_db_tech] findLayer M4]
set track_grid [$block findTrackGrid $m4]
set track_ys [$track_grid getGridY]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set placed_macros [macros]
if {[llength $placed_macros] != 11} {
  fail "macros: [llength $placed_macros] SRAMs, the design has 11"
}
foreach inst $placed_macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[to_um [$box xMin]] < $core_x0 - 1e-6 || [to_um [$box yMin]] < $core_y0 - 1e-6 ||
      [to_um [$box xMax]] > $core_x1 + 1e-6 || [to_um [$box yMax]] > $core_y1 + 1e-6} {
    fail "macros: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macros: $name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[lsearch -exact -integer $track_ys $centre] < 0} {
      fail "macros: [$iterm getName] is off the M4 tracks"
      break
    }
  }
}
for {set i 0} {$i < [llength $placed_macros]} {incr i} {
  set a [[lindex $placed_macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $placed_macros]} {incr j} {
    set b [[lindex $placed_macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros: [[lindex $placed_macros $i] getName] overlaps [[lindex $placed_macros $j] getName]"
    }
  }
}

# Standard cells are checked for legality once they are legalized.
if {$::env(ESLATE_LEGAL) eq "1"} {
  if {[catch {check_placement -verbose -report_file_name [report_file check_placement.rpt]} message]} {
    fail "placement: $message"
  }
}

# supplies
# Every supply pin is on its net, and each net passes the grid check.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr floating
      if {$floating <= 10} {
        fail "supplies: [$iterm getName] is not on $expected"
      }
    }
  }
}
if {$floating > 10} {
  fail "supplies: [expr {$floating - 10}] more supply pins are off their nets"
}

set grid_options [expr {$::env(ESLATE_LEGAL) eq "1" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options -error_file [report_file check_grid_$net.rpt]} message]} {
    fail "supplies: $net: $message"
  } elseif {$message ne "" && !$message} {
    fail "supplies: $net fails check_power_grid"
  }
}

if {[llength $failures]} {
  puts "check: [llength $failures] failures"
  exit 1
}
puts "check: PASS"
