# Clock tree, SRAM clock hook-up, tree balance and port register balance

source $::env(ESLATE_ROOT)/flow/common.tcl
source $::env(ESLATE_ROOT)/flow/eco_common.tcl

set started [clock seconds]
load_stage
set_backend_rc
set_dont_use $::env(ESLATE_DONT_USE)
set report [report_file 5_1_cts_tree.rpt]
file delete $report
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers, which costs hold buffers at every SRAM input. Their
# clock pins come off the net here and are hung on the register tree below.
set sram_clocks {}
foreach inst [macros] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq "" || ![get_property $pin is_register_clock]} continue
    lappend sram_clocks $iterm $net
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

# clock gates
if {$::env(CTS_GATE_GAP) > 0} {
  write_lines $report [list [split_clock_gates $::env(CTS_GATE_GAP)]]
  global_connect
  detailed_placement

  # A copy shares its gate's enable net, which then runs more than 50 um to
  # the copy. Unbuffered, that wire took a converter's skid flop from 127 to
  # 305 ps (cts-main22), so the enable nets are repaired before the tree.
  estimate_parasitics -placement
  repair_design
  global_connect
  detailed_placement
}

# tree
# The kit's slew limit of 320 ps would let the builder leave long trunk wires,
# so it is characterized to a tighter slew, which keeps clock pins near the
# sign-off limit at the typical corner.
configure_cts_characterization -max_slew $::env(CTS_MAX_SLEW)
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# clock ports
# The board drives each clock port through a weak buffer, and the tree's root
# can stand far from the pin, which left the root wire slow. A buffer goes
# right at each clock pin, ahead of the whole tree. It is a BUFx12 rather than
# the root's BUFx24, whose input read 61.6 ps behind the port's BUFx2 driver at
# the slow corner.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} continue
    set box [$bterm getBBox]
    set x [expr {min(max([to_um [expr {([$box xMin] + [$box xMax]) / 2}]], $core_x0), $core_x1)}]
    set y [expr {min(max([to_um [expr {([$box yMin] + [$box yMax]) / 2}]], $core_y0), $core_y1)}]
    insert_buffer -buffer_cell $::env(CTS_BUFFERS) -net [[$bterm getNet] getName] \
      -location [list $x $y] -buffer_name ${name}_port_buffer -net_name ${name}_port
  }
}

# SRAMs on the register tree
# Each SRAM gets a buffer of its own, driven from the net that drives the
# register leaf buffer nearest to its clock pin, so that it sits at the
# registers' depth. A leaf buffer drives registers and no other buffer. The
# SRAM's buffer goes midway, which splits the long wire between the tree net
# and the SRAM's clock pin.
proc leaf_buffers {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set child [$output getNet]
      if {$child eq "NULL"} continue
      set registers 0
      set buffers 0
      foreach load [$child getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          incr buffers
        } elseif {![$master isBlock]} {
          incr registers
        }
      }
      if {$registers && !$buffers} {
        lappend found $inst $net
      }
      lappend nets $child
    }
  }
  return $found
}

set leaves {}
foreach {iterm net} $sram_clocks {
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [leaf_buffers $net]
  }
}

set index 0
foreach {iterm net} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach {leaf parent} [dict get $leaves [$net getName]] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $leaf $parent]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect $net
    puts "cts: [$iterm getName] has no register leaf and stays on [$net getName]"
    continue
  }
  lassign $best leaf parent
  set name sram_clock_buffer_$index
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set leaf_net [odb::dbNet_create $block sram_clock_$index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  lassign [$leaf getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s beside %s, %.1f um away" [$iterm getName] [$parent getName] \
    [$leaf getName] [to_um $best_distance]]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# constraints after the tree
# The SDC is read again so that its port budgets count from the built tree.
# Once the timing graph exists, OpenSTA crashes (signal 11) on a set_load that
# names the VDD or VSS port, so set_load is given only the signal ports here.
rename ::set_load ::cts_set_load
proc ::set_load {args} {
  set kept {}
  foreach word $args {
    if {[llength $word] && [sta::is_object [lindex $word 0]] \
        && [sta::object_type [lindex $word 0]] eq "Port"} {
      set word [lmap port $word {
        expr {[get_property $port direction] in {power ground} ? [continue] : $port}
      }]
    }
    lappend kept $word
  }
  uplevel 1 [list ::cts_set_load {*}$kept]
}
set ::clock_tree_built 1
read_sdc $::env(ESLATE_SDC)
rename ::set_load {}
rename ::cts_set_load ::set_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_lines $report [report_clock_arrivals "cts tree"]

# clock net slew
lassign [repair_clock_slew $::env(CTS_SLEW_LIMIT) $::env(CTS_BUFFERS) $::env(CTS_SLEW_ROUNDS) -placement] added resized
write_lines $report [list "cts: $added clock slew buffers, $resized clock gates resized"]
global_connect
detailed_placement
estimate_parasitics -placement

# tree balance
# A round count of zero keeps the builder's own balance.
if {$::env(CTS_BALANCE_ROUNDS) > 0} {
  write_lines $report [balance_clock_tree clk $::env(CTS_BALANCE_BUFFER) $::env(CTS_BUFFERS) $::env(CTS_BALANCE_PERCENTILE) \
    $::env(CTS_BALANCE_STEP) $::env(CTS_BALANCE_TOLERANCE) $::env(CTS_BALANCE_ROUNDS) -placement]
  global_connect
  detailed_placement
  estimate_parasitics -placement
  write_lines $report [pad_sram_clocks $::clock_balance_target $::env(CTS_BALANCE_BUFFER) \
    $::env(CTS_BALANCE_STEP) $::env(CTS_BALANCE_TOLERANCE) $::env(CTS_BALANCE_ROUNDS) -placement]
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# port registers
balance_port_registers $::env(PORT_SKEW_LIMIT) $::env(PORT_SKEW_ROUNDS) -placement

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
write_lines $report [report_stage "cts before repair" {slow fast}]
write_lines $report [report_clock_arrivals "cts before repair"]
save_stage
write_lines $report [list [format "cts tree: %d s" [expr {[clock seconds] - $started}]]]
