# Spare cell groups for metal-only changes

source $::env(ESLATE_ROOT)/flow/common.tcl

load_stage

set block [ord::get_db_block]
set db [ord::get_db]
set halo [setting MACRO_HALO]
set reach [setting SPARE_REACH]

# contents
# The kit has no mux cell, so AO22 and AOI22 serve as muxes. Each group also
# has one scan flop on clk, and a tie cell that holds every input low. The
# flops' SE and SI are left to the chain stitching.
set gate_masters {NAND2x1 NOR2x1 INVx1 XOR2x1 XNOR2x1 AO22x1 AOI22x1}
set flop_master SDFHx1
set tie_master TIELOx1

proc master {name} {
  set found [$::db findMaster ${name}_ASAP7_75t_L]
  if {$found eq "NULL"} {
    error "spares: no master $name"
  }
  return $found
}

proc area_of {name} {
  set found [master $name]
  return [expr {[to_um [$found getWidth]] * [to_um [$found getHeight]]}]
}

# placeable points
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [keepout_box] keep_x0 keep_y0 keep_x1 keep_y1
set blocked {}
foreach inst [macros] {
  set box [$inst getBBox]
  lappend blocked [list [expr {[to_um [$box xMin]] - $halo - 1}] [expr {[to_um [$box yMin]] - $halo - 1}] \
    [expr {[to_um [$box xMax]] + $halo + 1}] [expr {[to_um [$box yMax]] + $halo + 1}]]
}
lappend blocked [list [expr {$keep_x0 - 1}] $keep_y0 $keep_x1 [expr {$keep_y1 + 1}]]

proc placeable {x y} {
  if {$x < $::core_x0 + 2 || $x > $::core_x1 - 2 || $y < $::core_y0 + 1 || $y > $::core_y1 - 1} {
    return 0
  }
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# The nearest placeable point, searched on rings of 0.5 um.
proc nearest_placeable {x y} {
  if {[placeable $x $y]} {
    return [list $x $y]
  }
  for {set radius 0.5} {$radius < 100} {set radius [expr {$radius + 0.5}]} {
    set best {}
    set steps [expr {int(ceil(2 * 3.14159 * $radius / 0.5))}]
    for {set step 0} {$step < $steps} {incr step} {
      set angle [expr {2 * 3.14159 * $step / $steps}]
      set px [expr {$x + $radius * cos($angle)}]
      set py [expr {$y + $radius * sin($angle)}]
      if {[placeable $px $py]} {
        return [list $px $py]
      }
    }
  }
  error "spares: no placeable point near $x $y"
}

# grid
# A point in a tile is at most half the tile's diagonal from the tile's centre.
# The group is allowed 4 um of legalization and spread, and a centre that falls
# on an SRAM moves to the nearest placeable point, so the cover is then checked
# on a 2 um raster and any uncovered point gets a group of its own.
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set budget [expr {$reach - 4.0}]
set columns [expr {int(ceil($core_width / ($budget * sqrt(2))))}]
set rows [expr {int(ceil($core_height / ($budget * sqrt(2))))}]
set tile_x [expr {$core_width / $columns}]
set tile_y [expr {$core_height / $rows}]

set centres {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend centres [nearest_placeable \
      [expr {$core_x0 + ($column + 0.5) * $tile_x}] [expr {$core_y0 + ($row + 0.5) * $tile_y}]]
  }
}

proc worst_uncovered {} {
  set worst {}
  set worst_distance 0
  for {set x $::core_x0} {$x <= $::core_x1} {set x [expr {$x + 2.0}]} {
    for {set y $::core_y0} {$y <= $::core_y1} {set y [expr {$y + 2.0}]} {
      if {$x > $::keep_x0 && $y < $::keep_y1} continue
      set nearest 1e9
      foreach centre $::centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
      }
      if {$nearest > $::budget && $nearest > $worst_distance} {
        set worst_distance $nearest
        set worst [list $x $y]
      }
    }
  }
  return $worst
}

while {[llength [set point [worst_uncovered]]]} {
  lappend centres [nearest_placeable {*}$point]
}

# size
# Every group gets the same number of each gate, enough for the groups
# together to reach the area target.
set cell_area [standard_cell_area]
set target [expr {$cell_area * [setting SPARE_AREA_PCT] / 100.0}]
set set_area 0
foreach gate $gate_masters {
  set set_area [expr {$set_area + [area_of $gate]}]
}
set fixed_area [expr {[area_of $flop_master] + [area_of $tie_master]}]
set groups [llength $centres]
set copies [expr {max(1, int(ceil(($target / $groups - $fixed_area) / $set_area)))}]

# build
set clocks [dict create clk [find_net clk] pclk [find_net pclk]]
set spare_count 0
set spare_area 0
set held {}

proc add_cell {name master_name x y} {
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  incr ::spare_count
  set ::spare_area [expr {$::spare_area + [area_of $master_name]}]
  return $inst
}

proc tie {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc add_flop {name clock x y tie_net} {
  set flop [add_cell $name $::flop_master $x $y]
  tie $flop D $tie_net
  tie $flop CLK [dict get $::clocks $clock]
  return $flop
}

proc add_tie {name x y} {
  set inst [add_cell $name $::tie_master $x $y]
  set net [odb::dbNet_create $::block ${name}_low]
  [$inst findITerm L] connect $net
  lappend ::held $inst $net
  return $net
}

set index 0
foreach centre $centres {
  lassign $centre x y
  set prefix spare_$index
  set tie_net [add_tie ${prefix}_tie $x $y]
  for {set copy 0} {$copy < $copies} {incr copy} {
    foreach gate $gate_masters {
      set inst [add_cell ${prefix}_[string tolower [regsub {x1$} $gate {}]]_$copy $gate $x $y]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend held $inst
    }
  }
  add_flop ${prefix}_flop clk $x $y $tie_net
  incr index
}

# register block and bridge
# B1 adds a status bit in the register block, so that block gets clk spare
# flops of its own, and the bridge gets one on pclk.
proc centroid {pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} {
    error "spares: no placed cell matches $pattern"
  }
  return [nearest_placeable [to_um [expr {$sum_x / $count}]] [to_um [expr {$sum_y / $count}]]]
}

lassign [centroid u_regs.*] x y
set tie_net [add_tie spare_regs_tie $x $y]
for {set copy 0} {$copy < [setting SPARE_REGS_FLOPS]} {incr copy} {
  add_flop spare_regs_flop_$copy clk $x $y $tie_net
}

lassign [centroid u_bridge.*] x y
set tie_net [add_tie spare_bridge_tie $x $y]
add_flop spare_bridge_flop_0 pclk $x $y $tie_net

# The gates, ties and tie nets are held only once every pin is connected,
# because nothing can connect to a held net and global_connect passes over
# held cells. The flops stay free for the clock tree.
global_connect
foreach object $held {
  $object setDoNotTouch 1
}

puts [format "spares: %d groups on %d x %d tiles of %.1f x %.1f um, %d of each gate" \
  $groups $columns $rows $tile_x $tile_y $copies]
puts [format "spares: %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $spare_count $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]

save_stage
