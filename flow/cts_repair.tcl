# Scan chain order by clock leaf and timing repair after the tree

source $::env(ESLATE_ROOT)/flow/common.tcl
source $::env(ESLATE_ROOT)/flow/eco_common.tcl

set started [clock seconds]
set ::clock_tree_built 1
load_stage
set_backend_rc
set_propagated_clock [all_clocks]
set_dont_use $::env(ESLATE_DONT_USE)
estimate_parasitics -placement
set report [report_file 5_cts.rpt]
file delete $report
set block [ord::get_db_block]

# chain order
# The chains were stitched by location before the tree, so neighbours in a
# chain often hang on different leaves, and on cts-tns10 16,139 SI pins were
# short of the hold margin before any other repair. Within each half of a
# chain (north on the west side, south on the east side) the flops of one leaf
# now follow each other, and the leaves come in the order of their flops' mean
# place in the old chain. A flop whose Q feeds its successor's D (a
# synchronizer's first stage) keeps that successor.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_source {net} {
  while {$net ne "NULL"} {
    set from [net_driver $net]
    if {$from eq "NULL"} {
      return [lindex [$net getBTerms] 0]
    }
    set inst [$from getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $from
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# chains from their scan outputs back
set before {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set source [net_source [[$inst findITerm SI] getNet]]
  if {$source eq "" || $source eq "NULL"} {
    error "scan order: [$inst getName] has no scan input source"
  }
  dict set before [$inst getName] $source
}
set chains {}
for {set index 0} {[$block findBTerm scan_out\[$index\]] ne "NULL"} {incr index} {
  set source [net_source [[$block findBTerm scan_out\[$index\]] getNet]]
  set order {}
  while {![string match *dbBTerm* $source]} {
    set inst [$source getInst]
    if {![is_scan_flop $inst]} {
      error "scan order: chain $index reaches [$inst getName]"
    }
    set order [linsert $order 0 $inst]
    set source [dict get $before [$inst getName]]
  }
  if {[$source getName] ne "scan_in\[$index\]"} {
    error "scan order: chain $index starts at [$source getName]"
  }
  lappend chains $order
}

proc chain_length {order} {
  set length 0
  set previous ""
  foreach inst $order {
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  return [to_um $length]
}

set new_chains {}
foreach order $chains {
  set units {}
  set count [llength $order]
  for {set position 0} {$position < $count} {incr position} {
    set inst [lindex $order $position]
    set unit [list $inst]
    set next [lindex $order [expr {$position + 1}]]
    if {$next ne "" && [net_source [[$next findITerm D] getNet]] eq [$inst findITerm QN]} {
      lappend unit $next
      incr position
    }
    set key [list [[[$inst findITerm CLK] getNet] getName] [expr {2 * $position >= $count}]]
    dict lappend units $key [list $position $unit]
  }
  set groups {}
  dict for {key members} $units {
    set sum 0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 0]}]
    }
    lappend groups [list [expr {double($sum) / [llength $members]}] $members]
  }
  set new_order {}
  foreach group [lsort -real -index 0 $groups] {
    foreach member [lindex $group 1] {
      lappend new_order {*}[lindex $member 1]
    }
  }
  lappend new_chains $new_order
}

# stitch again
# Each SI leaves its old net, and a buffer that then drives nothing is removed
# with its net.
proc drop_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL"} return
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set old_length 0
set new_length 0
set moved 0
set index 0
set chain_report [open [report_file scan_order.txt] w]
foreach order $chains new_order $new_chains {
  set old_length [expr {$old_length + [chain_length $order]}]
  set new_length [expr {$new_length + [chain_length $new_order]}]
  if {[lsort $order] ne [lsort $new_order]} {
    error "scan order: chain $index lost flops"
  }

  # The scan output's path moves from the old last flop to the new one.
  set tail_sink [$block findBTerm scan_out\[$index\]]
  while {1} {
    set driver [net_driver [$tail_sink getNet]]
    if {$driver eq "NULL"} {
      error "scan order: scan_out\[$index\] has no driver"
    }
    if {[is_scan_flop [$driver getInst]]} break
    set tail_sink [[$driver getInst] findITerm A]
  }
  set old_nets {}
  set previous [[$block findBTerm scan_in\[$index\]] getNet]
  foreach inst $new_order old_inst $order {
    if {$inst ne $old_inst} {
      incr moved
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  if {[$tail_sink getNet] ne $previous} {
    lappend old_nets [$tail_sink getNet]
    $tail_sink disconnect
    $tail_sink connect $previous
  }
  foreach net [lsort -unique $old_nets] {
    drop_unloaded $net
  }
  puts $chain_report "chain $index: [llength $new_order] flops"
  foreach inst $new_order {
    puts $chain_report "  [$inst getName]"
  }
  incr index
}
close $chain_report
write_lines $report [list [format "scan order: %d flops moved in %d chains, chain wire %.0f um to %.0f um (Manhattan)" \
  $moved $index $old_length $new_length]]

# test control nets
# Past its port buffer, each net gets a tree of its own (buffer_constant_net).
foreach port {scan_en scan_mode} {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} break
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set added [buffer_constant_net $net [setting SCAN_ENABLE_BUFFER] $::env(SCAN_CONTROL_FANOUT) ${port}_tree]
  write_lines $report [list "cts: $added buffers on $port past [$net getName]"]
}
global_connect
detailed_placement
estimate_parasitics -placement
write_lines $report [report_stage "cts after scan order" {fast}]
write_lines $report [report_clock_arrivals "cts after scan order"]

# timing repair
# Setup and hold are repaired at both corners at once. The fakeram inputs need
# 50 ps of hold at every corner, so most hold buffers go in front of them.
# Setup repair is capped, because on paths that no sizing can mend it would
# run for hours at this size.
# A pass count of zero skips setup repair and a buffer share of zero skips
# hold repair, for a first pass that only has to reach the GDS.
if {$::env(CTS_REPAIR_PASSES) > 0} {
  repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 \
    -max_passes $::env(CTS_REPAIR_PASSES) -verbose
} else {
  write_lines $report [list "cts: setup repair skipped (CTS_REPAIR_PASSES 0)"]
}
write_lines $report [report_clock_arrivals "cts after setup repair"]
set added [repair_scan_input_hold $::env(CTS_HOLD_MARGIN) $::env(SCAN_HOLD_BUFFER) $::env(SCAN_HOLD_ROUNDS) \
  -placement]
write_lines $report [list "cts: $added scan input hold buffers"]

# The buffer cap ends hold repair with RSZ-0060, which is an error, so that
# one is caught and the misses left go on to the next stage.
if {$::env(CTS_HOLD_BUFFER_PERCENT) > 0} {
  if {[catch {
    repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) \
      -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT) -verbose
  } message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "hold repair stopped at its buffer cap"
  }
} else {
  write_lines $report [list "cts: hold repair skipped (CTS_HOLD_BUFFER_PERCENT 0)"]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
write_lines $report [report_stage cts {slow fast}]
write_lines $report [report_clock_arrivals cts]
foreach corner {slow fast} {
  tee -file $report -append [list report_clock_skew -setup -scenes $corner]
  tee -file $report -append [list report_clock_skew -hold -scenes $corner]
}
tee -file $report -append {report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock_expanded}
tee -file $report -append {report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded}
tee -file $report -append {report_design_area}
save_stage
save_layout_image [report_file 5_cts.png]
write_lines $report [list [format "cts: %d s" [expr {[clock seconds] - $started}]]]
