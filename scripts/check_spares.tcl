# Spare cells: area, reach of complete groups, tied inputs, clocks and scan chains

source $::env(ESLATE_ROOT)/flow/common.tcl
source $::env(ESLATE_ROOT)/flow/eco_common.tcl

read_layout $::env(ESLATE_INPUT)
set block [ord::get_db_block]
set reach [setting SPARE_REACH]
set link $::env(SPARE_GROUP_LINK)
set kinds $::env(SPARE_KINDS)

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc kind {master} {
  set name [$master getName]
  if {[regexp {^(SDF|DFF)} $name]} {
    return flop
  }
  set kind $name
  regexp {^([A-Z0-9]+?)x(p?[0-9])} $name -> kind
  return $kind
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# spare cells
set spares {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PATTERN) [$inst getName]] && ![is_physical_only [$inst getMaster]]} {
    lappend spares $inst
  }
}
if {![llength $spares]} {
  puts "FAIL spares: no instance matches $::env(SPARE_PATTERN)"
  exit 1
}

# area
set spare_area 0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set share [expr {100.0 * $spare_area / [standard_cell_area]}]
if {$share < $::env(SPARE_AREA_LIMIT_PCT)} {
  fail [format "spare area %.1f um2 is %.2f%% of the standard cells, below %s%%" \
    $spare_area $share $::env(SPARE_AREA_LIMIT_PCT)]
}

# groups
# Spare cells whose centers lie within SPARE_GROUP_LINK of each other, directly
# or through other spares, form one group.
set count [llength $spares]
set centers [lmap inst $spares {center $inst}]
set group {}
for {set i 0} {$i < $count} {incr i} {
  lappend group $i
}
proc root {index} {
  while {[lindex $::group $index] != $index} {
    set index [lindex $::group $index]
  }
  return $index
}
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $centers $i] xi yi
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $centers $j] xj yj
    if {hypot($xi - $xj, $yi - $yj) <= $link} {
      lset group [root $j] [root $i]
    }
  }
}

set members {}
for {set i 0} {$i < $count} {incr i} {
  dict lappend members [root $i] [lindex $spares $i]
}

set boxes {}
set incomplete 0
dict for {id insts} $members {
  set held {}
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst $insts {
    lappend held [kind [$inst getMaster]]
    lassign [center $inst] x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set missing {}
  foreach kind $kinds {
    if {$kind ni $held} {
      lappend missing $kind
    }
  }
  if {[llength $missing]} {
    incr incomplete
    puts [format "spares: group at %.1f %.1f lacks %s" $x0 $y0 $missing]
  } else {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
}
if {![llength $boxes]} {
  fail "no spare group holds every kind of $kinds"
}

# reach
# The core less the keep-out is sampled on a grid of half a micron, so the
# farthest point is found to within 0.36 um, which is added to its distance.
set step 0.5
lassign [core_box] cx0 cy0 cx1 cy1
lassign [keepout_box] kx0 ky0 kx1 ky1
set farthest 0
set farthest_at {}
if {[llength $boxes]} {
  for {set x $cx0} {$x <= $cx1 + 1e-6} {set x [expr {$x + $step}]} {
    for {set y $cy0} {$y <= $cy1 + 1e-6} {set y [expr {$y + $step}]} {
      if {$x > $kx0 && $y < $ky1} continue
      set nearest 1e9
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0, $y - $y1)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $nearest} {
          set nearest $distance
          if {$nearest <= $farthest} break
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_at [list $x $y]
      }
    }
  }
  set farthest [expr {$farthest + $step / sqrt(2)}]
  if {$farthest > $reach} {
    fail [format "core point %.1f %.1f is %.1f um from the nearest complete group, over %s um" \
      {*}$farthest_at $farthest $reach]
  }
}

# connections
# A net's driver is an instance pin or a port.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

proc is_tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  lassign [driver $net] type source
  return [expr {$type eq "pin" && [regexp {^TIE(HI|LO)} [[[$source getInst] getMaster] getName]]}]
}

# The port behind a net, through buffers only.
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver $net] type source
    if {$type eq "port"} {
      return [$source getName]
    }
    if {$type ne "pin"} {
      return ""
    }
    set inst [$source getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# scan chains
# Each chain is followed from its scan_in port through SI pins, buffers and
# inverters to the flop that it reaches, then on from that flop's output.
proc chain_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_flops $output]
      }
    }
  }
  return $found
}

set chained {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set flops [chain_flops [$bterm getNet]]
  while {[llength $flops] == 1 && ![dict exists $chained [[lindex $flops 0] getName]]} {
    set flop [lindex $flops 0]
    dict set chained [$flop getName] [$bterm getName]
    set output [$flop findITerm QN]
    if {$output eq "NULL"} {
      set output [$flop findITerm Q]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} break
    set flops [chain_flops [$output getNet]]
  }
}

set flop_clocks {}
foreach inst $spares {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[kind $master] eq "flop"} {
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk pclk}} {
      fail "$name is clocked from '$clock', not from a clk or pclk leaf"
    } else {
      dict lappend flop_clocks $clock $name
    }
    if {![is_tied [[$inst findITerm D] getNet]]} {
      fail "$name has its D input untied"
    }
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "$name has its scan enable off scan_en"
    }
    if {![dict exists $chained $name]} {
      fail "$name is in no scan chain"
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![is_tied [$iterm getNet]]} {
      fail "$name/[[$iterm getMTerm] getName] is not tied"
    }
  }
}
foreach clock {clk pclk} {
  if {![dict exists $flop_clocks $clock]} {
    fail "no spare flop is on $clock"
  }
}

# verdict
foreach message $failures {
  puts "  $message"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s spares: %d cells in %d groups (%d incomplete), %.2f%% of the standard-cell area, farthest core point %.1f um from a complete group, %d failures" \
  $verdict [llength $spares] [dict size $members] $incomplete $share $farthest [llength $failures]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
