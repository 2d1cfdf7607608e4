# Floorplan and scan targets, held against a placed database or a facts file
#
#   ESLATE_INPUT=db.odb    read the facts from a database and write them out
#   ESLATE_FACTS=file      judge a facts file
#   ESLATE_SETTINGS=file   the flow's settings

# targets
set target_utilization 50.0
set aspect_range {1.8 2.2}
set keepout_size 20.0
set channel_floor 5.0
set clk_chains 7
set pclk_chains 1
set top_signal_layer M7
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set spare_reach 30.0
set spare_area_pct 2.0
set spare_gates {NAND2 NOR2 INV XOR2 XNOR2 AO22 AOI22}
set row_order {ctx_ram carry_state* carry_tail* u_staging.u_low u_staging.u_high flow_bank*}
set facing_pairs {{carry_state0 carry_state1} {carry_tail0 carry_tail1} {flow_bank0 flow_bank1} {flow_bank2 flow_bank3}}
set own_channel {u_staging.u_low u_staging.u_high}
source $::env(ESLATE_ROOT)/scripts/floorplan_rules.tcl

set failures 0

proc fail {rule message} {
  incr ::failures
  puts "FAIL $rule: $message"
}

proc pass {rule message} {
  puts "PASS $rule: $message"
}

proc read_flow_settings {file} {
  set settings {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}

# facts from a database
# Each line is a Tcl list whose first word names the fact.
proc extract_facts {file} {
  set root $::env(ESLATE_ROOT)
  uplevel #0 [list source $root/flow/common.tcl]
  read_libraries
  read_db $::env(ESLATE_INPUT)
  read_sdc $root/constraints/func.sdc

  set block [ord::get_db_block]
  set out [open $file w]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts $out [list die [to_um [$die xMin]] [to_um [$die yMin]] [to_um [$die xMax]] [to_um [$die yMax]]]
  puts $out [list core [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]
  puts $out [list cell_area [standard_cell_area]]

  # macros, with the edge that their signal pins are on
  set sram_area 0
  foreach inst [macros] {
    set box [$inst getBBox]
    set sram_area [expr {$sram_area + [to_um [$box getDX]] * [to_um [$box getDY]]}]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      if {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax])} {
        incr west
      } else {
        incr east
      }
    }
    set edge [expr {$west > $east ? "west" : "east"}]
    puts $out [list macro [$inst getName] [$inst getOrient] [to_um [$box xMin]] [to_um [$box yMin]] \
      [to_um [$box xMax]] [to_um [$box yMax]] $edge]
  }
  puts $out [list sram_area $sram_area]

  # Anything near the southeast corner, so that the judge can test it against its own keep-out.
  set reach [expr {$::keepout_size + 10}]
  set near_x [expr {[to_um [$core xMax]] - $reach}]
  set near_y [expr {[to_um [$core yMin]] + $reach}]
  proc near {box x y} {
    return [expr {[to_um [$box xMax]] > $x && [to_um [$box yMin]] < $y}]
  }
  foreach inst [$block getInsts] {
    if {[near [$inst getBBox] $near_x $near_y]} {
      set box [$inst getBBox]
      puts $out [list object cell [$inst getName] [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[near $box $near_x $near_y]} {
          puts $out [list object power [$net getName] [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      if {$box ne "NULL" && [near $box $near_x $near_y]} {
        puts $out [list object wire [$net getName] [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
      }
    }
  }

  # signal pins and the layers of signal wiring
  set layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        dict set layers $layer 1
        if {[near $box $near_x $near_y]} {
          puts $out [list object pin [$bterm getName] [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
        }
        puts $out [list pin [$bterm getName] $layer [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $paths} {
        dict set layers [[$decoder getLayer] getName] 1
      }
    }
  }
  foreach layer [dict keys $layers] {
    puts $out [list signal_layer $layer]
  }

  # flops, their clocks and their chains
  set clock_of {}
  foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set clock_of [$inst getName] $clock
      }
    }
  }
  set first_stage {}
  dict for {name clock} $clock_of {
    set inst [$block findInst $name]
    set source [source_through_buffers [[$inst findITerm D] getNet]]
    if {$source eq ""} continue
    if {$source in {rst_n presetn} ||
        ([dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock)} {
      dict set first_stage $name 1
    }
  }

  set position {}
  for {set chain 0} {$chain < 64} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL"} break
    set net [$port getNet]
    set index 0
    set end none
    while {$net ne "NULL"} {
      set next [scan_input_through_buffers $net]
      if {$next eq ""} {
        set end [port_through_buffers $net]
        break
      }
      if {[dict exists $position [$next getName]]} {
        set end loop
        break
      }
      dict set position [$next getName] [list $chain $index]
      incr index
      set net [[$next findITerm QN] getNet]
    }
    puts $out [list chain $chain $index $end]
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}]
    lassign [expr {[dict exists $position $name] ? [dict get $position $name] : {-1 -1}}] chain index
    puts $out [list flop $name $clock $chain $index [dict exists $first_stage $name]]
  }

  # spares
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set master [$inst getMaster]
    puts $out [list spare [$inst getName] [$master getName] \
      [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]]
  }
  close $out
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The register or port behind a net, through buffers and inverters.
proc source_through_buffers {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![is_buffer $driver]} {
      return [$driver getName]
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

# The flop whose SI a net reaches through buffers and inverters, which repair
# can put on a chain's nets.
proc scan_input_through_buffers {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      set out [$inst findITerm Y]
      if {[is_buffer $inst] && $out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
  return ""
}

# The output port that a net reaches through buffers, or none.
proc port_through_buffers {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return none
}

# facts
if {[info exists ::env(ESLATE_FACTS)]} {
  set facts_file $::env(ESLATE_FACTS)
} else {
  file mkdir $::env(ESLATE_REPORTS)
  set facts_file $::env(ESLATE_REPORTS)/floorplan.facts
  extract_facts $facts_file
}
puts "check_floorplan: facts from $facts_file, settings from $::env(ESLATE_SETTINGS)"

set facts {}
set channel [open $facts_file]
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
  dict lappend facts [lindex $line 0] [lrange $line 1 end]
}
close $channel

proc facts_of {kind} {
  if {[dict exists $::facts $kind]} {
    return [dict get $::facts $kind]
  }
  return {}
}

proc one_fact {kind} {
  set values [facts_of $kind]
  if {[llength $values] != 1} {
    fail facts "expected one '$kind' fact, found [llength $values]"
    return {}
  }
  return [lindex $values 0]
}

set flow_settings [read_flow_settings $::env(ESLATE_SETTINGS)]

proc flow_setting {name} {
  if {![dict exists $::flow_settings $name]} {
    fail settings "$name is missing"
    return ""
  }
  return [dict get $::flow_settings $name]
}

lassign [one_fact die] die_x0 die_y0 die_x1 die_y1
lassign [one_fact core] core_x0 core_y0 core_x1 core_y1

# settings
# The flow's own settings must aim at the same targets.
set problems {}
if {[flow_setting TARGET_UTILIZATION] != $target_utilization} {
  lappend problems "TARGET_UTILIZATION is [flow_setting TARGET_UTILIZATION], not $target_utilization"
}
if {[flow_setting KEEPOUT_SIZE] != $keepout_size} {
  lappend problems "KEEPOUT_SIZE is [flow_setting KEEPOUT_SIZE], not $keepout_size"
}
if {[flow_setting SCAN_CHAINS_CLK] != $clk_chains || [flow_setting SCAN_CHAINS_PCLK] != $pclk_chains} {
  lappend problems "chains are [flow_setting SCAN_CHAINS_CLK] on clk and [flow_setting SCAN_CHAINS_PCLK] on pclk"
}
if {[flow_setting MAX_ROUTING_LAYER] ne $top_signal_layer} {
  lappend problems "MAX_ROUTING_LAYER is [flow_setting MAX_ROUTING_LAYER], not $top_signal_layer"
}
if {[flow_setting MIN_ROUTING_LAYER] ni $signal_layers} {
  lappend problems "MIN_ROUTING_LAYER is [flow_setting MIN_ROUTING_LAYER]"
}
if {[flow_setting SPARE_REACH] > $spare_reach || [flow_setting SPARE_AREA_PCT] < $spare_area_pct} {
  lappend problems "spares aim at [flow_setting SPARE_REACH] um and [flow_setting SPARE_AREA_PCT]%"
}
foreach problem $problems {
  fail settings $problem
}
if {![llength $problems]} {
  pass settings "targets match"
}

# outline
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set aspect [expr {$die_width / $die_height}]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fail outline [format "die %.1f x %.1f um is %.2f:1" $die_width $die_height $aspect]
} else {
  pass outline [format "die %.1f x %.1f um, %.2f:1" $die_width $die_height $aspect]
}

# utilization
# Standard cells without fill, taps and decap, plus SRAMs, over the core less the keep-out.
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_size * $keepout_size}]
set utilization [expr {100 * ([one_fact cell_area] + [one_fact sram_area]) / $core_area}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail utilization [format "%.1f%%, target %.0f%% within %.0f" $utilization $target_utilization $utilization_tolerance]
} else {
  pass utilization [format "%.1f%%" $utilization]
}

# keep-out
# The square at the core's southeast corner, carried out to the die edge.
set keep_x0 [expr {$core_x1 - $keepout_size}]
set keep_y1 [expr {$core_y0 + $keepout_size}]
set intruders 0
foreach object [facts_of object] {
  lassign $object kind name x0 y0 x1 y1
  if {$x1 > $keep_x0 + 1e-6 && $y0 < $keep_y1 - 1e-6 && $x0 < $die_x1 && $y1 > $die_y0} {
    incr intruders
    if {$intruders <= 5} {
      fail keepout "$kind $name at $x0 $y0 $x1 $y1"
    }
  }
}
foreach macro [facts_of macro] {
  lassign $macro name orient x0 y0 x1 y1
  if {$x1 > $keep_x0 + 1e-6 && $y0 < $keep_y1 - 1e-6} {
    incr intruders
    fail keepout "macro $name"
  }
}
if {!$intruders} {
  pass keepout "nothing in $keep_x0 $die_y0 $die_x1 $keep_y1"
} elseif {$intruders > 5} {
  fail keepout "[expr {$intruders - 5}] more objects"
}

# pins
set wrong 0
set counted 0
foreach pin [facts_of pin] {
  lassign $pin name layer x0 y0 x1 y1
  set problem [pin_problem $name $layer $x0 $y0 $x1 $y1 [list $die_x0 $die_y0 $die_x1 $die_y1]]
  incr counted
  if {$problem ne ""} {
    incr wrong
    if {$wrong <= 5} {
      fail pins $problem
    }
  }
}
if {!$counted} {
  fail pins "no pins"
} elseif {$wrong > 5} {
  fail pins "[expr {$wrong - 5}] more pins off their edges"
} elseif {!$wrong} {
  pass pins "$counted pins on their edges"
}

# macros
# Each is R0 or MY with its pin edge facing a channel: the strip beside that
# edge is in the core and free of macros. Pairs that share buses face each
# other, and each staging macro has its channel to itself.
set macros [facts_of macro]
proc macro_matching {part} {
  foreach macro $::macros {
    if {[string match "*$part.u_macro" [lindex $macro 0]]} {
      return $macro
    }
  }
  return {}
}

proc facing {macro} {
  lassign $macro name orient x0 y0 x1 y1 edge
  set best {}
  set best_gap 1e9
  foreach other $::macros {
    lassign $other other_name o_orient ox0 oy0 ox1 oy1 o_edge
    if {$other_name eq $name || $oy1 <= $y0 || $oy0 >= $y1} continue
    set gap [expr {$edge eq "east" ? $ox0 - $x1 : $x0 - $ox1}]
    if {$gap >= 0 && $gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  return [list $best $best_gap]
}

set macro_problems 0
if {[llength $macros] != 11} {
  fail macros "[llength $macros] macros, the design has 11"
  incr macro_problems
}
foreach macro $macros {
  lassign $macro name orient x0 y0 x1 y1 edge
  if {$orient ni {R0 MY}} {
    fail macros "$name is $orient"
    incr macro_problems
    continue
  }
  set expected_edge [expr {$orient eq "R0" ? "west" : "east"}]
  if {$edge ne $expected_edge} {
    fail macros "$name has its pins on the $edge edge in $orient"
    incr macro_problems
  }
  set strip_x0 [expr {$edge eq "east" ? $x1 : $x0 - $channel_floor}]
  set strip_x1 [expr {$strip_x0 + $channel_floor}]
  if {$strip_x0 < $core_x0 - 1e-6 || $strip_x1 > $core_x1 + 1e-6} {
    fail macros "$name faces the core edge"
    incr macro_problems
    continue
  }
  lassign [facing $macro] other gap
  if {[llength $other] && $gap < $channel_floor - 1e-6} {
    fail macros [format "%s faces %s across %.2f um" $name [lindex $other 0] $gap]
    incr macro_problems
  }
}
foreach pair $facing_pairs {
  lassign $pair a b
  set first [macro_matching $a]
  set second [macro_matching $b]
  if {![llength $first] || ![llength $second]} {
    fail macros "no macro for $a or $b"
    incr macro_problems
    continue
  }
  if {[lindex [facing $first] 0 0] ne [lindex $second 0] || [lindex [facing $second] 0 0] ne [lindex $first 0]} {
    fail macros "$a and $b do not face each other"
    incr macro_problems
  }
}
foreach part $own_channel {
  set macro [macro_matching $part]
  if {![llength $macro]} {
    fail macros "no macro for $part"
    incr macro_problems
    continue
  }
  set other [lindex [facing $macro] 0]
  if {[llength $other] && [lindex [facing $other] 0 0] eq [lindex $macro 0]} {
    fail macros "$part shares its channel with [lindex $other 0]"
    incr macro_problems
  }
}
set previous -1e9
set previous_part ""
foreach part $row_order {
  set lowest 1e9
  set highest -1e9
  foreach macro $macros {
    if {[string match "*$part.u_macro" [lindex $macro 0]]} {
      set lowest [expr {min($lowest, [lindex $macro 2])}]
      set highest [expr {max($highest, [lindex $macro 2])}]
    }
  }
  if {$lowest < $previous} {
    fail macros "$part lies west of $previous_part"
    incr macro_problems
  }
  set previous $highest
  set previous_part $part
}
if {!$macro_problems} {
  pass macros "[llength $macros] macros in order, each facing a channel"
}

# chains
set chains [facts_of chain]
set flops [facts_of flop]
set chain_clocks {}
set chain_problems 0
foreach flop $flops {
  lassign $flop name clock chain index first
  if {$chain < 0} {
    incr chain_problems
    if {$chain_problems <= 5} {
      fail chains "$name is in no chain"
    }
    continue
  }
  dict lappend chain_clocks $chain $clock
}
foreach chain $chains {
  lassign $chain index length end
  if {$end ne "scan_out\[$index\]"} {
    fail chains "chain $index ends at $end"
    incr chain_problems
  }
}
set clk_count 0
set pclk_count 0
dict for {chain clocks} $chain_clocks {
  set unique [lsort -unique $clocks]
  if {[llength $unique] != 1} {
    fail chains "chain $chain mixes $unique"
    incr chain_problems
  } elseif {$unique eq "clk"} {
    incr clk_count
  } elseif {$unique eq "pclk"} {
    incr pclk_count
  }
}
if {$clk_count != $clk_chains || $pclk_count != $pclk_chains || [llength $chains] != $clk_chains + $pclk_chains} {
  fail chains "[llength $chains] chains, $clk_count on clk and $pclk_count on pclk"
  incr chain_problems
}
foreach chain $chains {
  lassign $chain index length end
  foreach flop $flops {
    lassign $flop name clock flop_chain position first
    if {$flop_chain == $index && $position == $length - 1 && $first} {
      fail chains "chain $index ends on the synchronizer stage $name"
      incr chain_problems
    }
  }
}
if {!$chain_problems} {
  pass chains "[llength $flops] flops in [llength $chains] chains, $clk_count on clk and $pclk_count on pclk"
}

# routing layers
set layer_problems 0
foreach layer [facts_of signal_layer] {
  if {[lindex $layer 0] ni $signal_layers} {
    fail layers "signals on [lindex $layer 0]"
    incr layer_problems
  }
}
if {!$layer_problems} {
  pass layers "signals on [lsort [concat {*}[facts_of signal_layer]]]"
}

# spares
# A group is the cells that share a spare_N prefix, and its place is their mean.
set groups {}
set spare_area 0
foreach spare [facts_of spare] {
  lassign $spare name master x y area
  set spare_area [expr {$spare_area + $area}]
  if {[regexp {^spare_(\d+)_} $name -> group]} {
    dict lappend groups $group [list $master $x $y]
  }
}
set centres {}
set spare_problems 0
dict for {group cells} $groups {
  set kinds {}
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    lassign $cell master x y
    lappend kinds [regsub {x\d.*$} $master {}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  foreach kind [concat $spare_gates SDFH] {
    if {$kind ni $kinds} {
      fail spares "group $group has no $kind"
      incr spare_problems
    }
  }
  lappend centres [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}
set worst 0
for {set x $core_x0} {$x <= $core_x1 + 1e-6} {set x [expr {$x + 2.0}]} {
  for {set y $core_y0} {$y <= $core_y1 + 1e-6} {set y [expr {$y + 2.0}]} {
    if {$x > $keep_x0 && $y < $keep_y1} continue
    set nearest 1e9
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
}
if {$worst > $spare_reach} {
  fail spares [format "a core point is %.1f um from the nearest group" $worst]
  incr spare_problems
}
set cell_area [one_fact cell_area]
set spare_pct [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}]
if {$spare_pct < $spare_area_pct} {
  fail spares [format "%.2f%% of the standard-cell area" $spare_pct]
  incr spare_problems
}
if {!$spare_problems} {
  pass spares [format "%d groups, every core point within %.1f um, %.2f%% of the standard-cell area" \
    [dict size $groups] $worst $spare_pct]
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
