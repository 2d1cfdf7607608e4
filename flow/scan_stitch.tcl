# Scan chains, stitched by location

source $::env(ESLATE_ROOT)/flow/common.tcl

load_stage

set block [ord::get_db_block]

# flops by clock
# Chains never mix clocks, so each clock's flops are split among its own
# chains. Clock gates pass clk to the registers behind them, which are on clk.
proc scan_flops {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set flops_by_clock [dict create clk [scan_flops clk] pclk [scan_flops pclk]]
set all_flops [concat {*}[dict values $flops_by_clock]]
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
if {[llength [lsort -unique $all_flops]] != $scan_total} {
  error "scan stitch: [llength $all_flops] flops on clk or pclk, $scan_total scan flops"
}

# connectivity
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# The register or port that drives a pin through buffers and inverters.
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[string match *dbBTerm* $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[input_iterm $inst] getNet]
  }
  return NULL
}

# The pins that a net reaches through buffers and inverters.
proc loads_of {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set out [$inst findITerm Y]
      if {[is_buffer $inst] && $out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      } else {
        lappend found $iterm
      }
    }
    if {[llength [$current getBTerms]]} {
      lappend found [lindex [$current getBTerms] 0]
    }
  }
  return $found
}

# synchronizers
# A first stage samples a port or a flop of the other clock. It goes into the
# chain right before the second stage that it feeds, so its output reaches only
# that flop and no chain ends on it.
set clock_of {}
dict for {clock flops} $flops_by_clock {
  foreach inst $flops {
    dict set clock_of [$inst getName] $clock
  }
}

set asynchronous_ports {rst_n presetn}
set second_stage {}
dict for {clock flops} $flops_by_clock {
  foreach inst $flops {
    set source [source_of [$inst findITerm D]]
    if {$source eq "NULL"} continue
    if {[string match *dbBTerm* $source]} {
      if {[$source getName] ni $asynchronous_ports} continue
    } elseif {![dict exists $clock_of [$source getName]] || [dict get $clock_of [$source getName]] eq $clock} {
      continue
    }
    # The clk reset's first stage feeds one copy of its second stage for
    # each group of units, and goes right before the first of them.
    set next ""
    foreach load [loads_of [[$inst findITerm QN] getNet]] {
      if {[string match *dbBTerm* $load] || [[$load getMTerm] getName] ne "D"} {
        set next ""
        break
      }
      set copy [$load getInst]
      if {![dict exists $clock_of [$copy getName]] || [dict get $clock_of [$copy getName]] ne $clock} {
        set next ""
        break
      }
      if {$next eq ""} {
        set next $copy
      }
    }
    if {$next eq ""} continue
    dict set second_stage [$inst getName] $next
  }
}
puts "scan stitch: [dict size $second_stage] synchronizer first stages"

# order
# The scan pins are in the gap of the SRAM row, so each chain takes a strip of
# the core, goes north along its west half and comes back south along its east
# half. Within a half the flops are taken in bands of one row pitch, in
# alternating directions.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc serpentine {flops north} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set band [expr {int(floor($y / 5.4))}]
    lappend keyed [list [expr {$north ? $band : -$band}] [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc split_by_x {flops parts} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [centre $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set pieces {}
  set count [llength $sorted]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend pieces [lrange $sorted $first $last]
  }
  return $pieces
}

proc chain_order {flops} {
  lassign [split_by_x $flops 2] west east
  return [concat [serpentine $west 1] [serpentine $east 0]]
}

proc with_first_stages {order} {
  set placed {}
  foreach inst $order {
    if {[dict exists $::second_stage [$inst getName]]} continue
    foreach {first second} $::second_stage {
      if {$second eq $inst} {
        lappend placed [$::block findInst $first]
      }
    }
    lappend placed $inst
  }
  return $placed
}

proc first_stage_free {flops} {
  set kept {}
  foreach inst $flops {
    if {![dict exists $::second_stage [$inst getName]]} {
      lappend kept $inst
    }
  }
  return $kept
}

set chains {}
foreach strip [split_by_x [first_stage_free [dict get $flops_by_clock clk]] [setting SCAN_CHAINS_CLK]] {
  lappend chains [list clk [with_first_stages [chain_order $strip]]]
}
foreach strip [split_by_x [first_stage_free [dict get $flops_by_clock pclk]] [setting SCAN_CHAINS_PCLK]] {
  lappend chains [list pclk [with_first_stages [chain_order $strip]]]
}

# stitch
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return [$bterm getNet]
}

# The RTL ties scan_out low through a port buffer; the tie gives way to the
# chain's last flop.
proc drive_scan_out {name net} {
  set port [port_net $name]
  set driver [driver_of $port]
  if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
    error "scan stitch: $name has no driver"
  }
  set inst [$driver getInst]
  if {[regexp {^TIELO} [[$inst getMaster] getName]]} {
    [$::block findBTerm $name] disconnect
    [$::block findBTerm $name] connect $net
    if {![llength [$port getITerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $port
    }
    return
  }
  if {![is_buffer $inst]} {
    error "scan stitch: $name is driven by [$inst getName], not a tie"
  }
  set input [input_iterm $inst]
  set tie_net [$input getNet]
  set tie [driver_of $tie_net]
  if {$tie eq "NULL" || [string match *dbBTerm* $tie] || ![regexp {^TIELO} [[[$tie getInst] getMaster] getName]]} {
    error "scan stitch: $name is not tied low"
  }
  $input disconnect
  $input connect $net
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
}

# scan enable
# Every SE joins scan_en through a two-level buffer tree in chain order, so each
# buffer serves flops that lie together. The timer holds scan_en constant in
# both modes, and repair leaves constant nets alone, so the tree is built here.
set leaf_size [setting SCAN_ENABLE_FANOUT]
set buffer_master [[ord::get_db] findMaster [setting SCAN_ENABLE_BUFFER]]
set buffer_count 0

proc add_enable_buffer {input loads} {
  set name scan_enable_buffer_$::buffer_count
  incr ::buffer_count
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [centre [$load getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $::block $::buffer_master $name]
  $buffer setLocation [to_dbu [expr {$sum_x / [llength $loads]}]] [to_dbu [expr {$sum_y / [llength $loads]}]]
  $buffer setPlacementStatus PLACED
  # A net may not share its name with an instance in the written netlist.
  set net [odb::dbNet_create $::block ${name}_out]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $net
  }
  return [$buffer findITerm A]
}

set scan_enable [find_net scan_en]
set leaves {}
foreach chain $chains {
  set pins {}
  foreach inst [lindex $chain 1] {
    set se [$inst findITerm SE]
    if {[$se getNet] ne "NULL"} {
      error "scan stitch: [$inst getName] already has SE"
    }
    lappend pins $se
  }
  for {set first 0} {$first < [llength $pins]} {incr first $leaf_size} {
    lappend leaves [add_enable_buffer $scan_enable [lrange $pins $first [expr {$first + $leaf_size - 1}]]]
  }
}
for {set first 0} {$first < [llength $leaves]} {incr first $leaf_size} {
  add_enable_buffer $scan_enable [lrange $leaves $first [expr {$first + $leaf_size - 1}]]
}
global_connect
puts "scan stitch: $buffer_count scan enable buffers"

set report [open [report_file scan_chains.txt] w]
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set previous [port_net scan_in\[$index\]]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "scan stitch: [$inst getName] is already stitched"
    }
    $si connect $previous
    set previous [output_net $inst]
  }
  drive_scan_out scan_out\[$index\] $previous

  lassign [centre [lindex $flops 0]] x0 y0
  lassign [centre [lindex $flops end]] x1 y1
  set line [format "chain %d: %s, %d flops, from %s (%.1f %.1f) to %s (%.1f %.1f)" $index $clock \
    [llength $flops] [[lindex $flops 0] getName] $x0 $y0 [[lindex $flops end] getName] $x1 $y1]
  puts "scan stitch: $line"
  puts $report $line
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  incr index
}
close $report

save_stage
