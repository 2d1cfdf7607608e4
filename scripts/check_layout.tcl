# Utilization, pin edges and the keep-out of a finished layout

source $::env(ESLATE_ROOT)/flow/common.tcl
source $::env(ESLATE_ROOT)/flow/eco_common.tcl
source $::env(ESLATE_ROOT)/scripts/floorplan_rules.tcl

read_layout $::env(ESLATE_INPUT)
set block [ord::get_db_block]
set layout [file tail $::env(ESLATE_INPUT)]
set failures 0

proc judge {verdict rule message} {
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  puts "$verdict $rule: $message"
}

proc box_um {box} {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

if {[llength [$block getInsts]] == 0} {
  judge FAIL layout "no instances in $layout"
}

# utilization
# Standard cells without fill, taps and decap, plus the SRAMs, over the core
# less the keep-out square.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set keepout_size [setting KEEPOUT_SIZE]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_size * $keepout_size}]
set cell_area [standard_cell_area]
set sram_area 0.0
foreach inst [macros] {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set limit [expr {[setting TARGET_UTILIZATION] + $utilization_tolerance}]
if {$core_area <= 0} {
  judge FAIL utilization "no core area in $layout"
} else {
  set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
  judge [expr {$utilization <= $limit ? "PASS" : "FAIL"}] utilization \
    [format "%.1f%% (cells %.1f um2, SRAMs %.1f um2, core less keep-out %.1f um2), limit %.0f%%" \
      $utilization $cell_area $sram_area $core_area $limit]
}

# pins
set die [box_um [$block getDieArea]]
set counted 0
set wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set problem [pin_problem [$bterm getName] [[$box getTechLayer] getName] {*}[box_um $box] $die]
      if {$problem ne ""} {
        incr wrong
        if {$wrong <= 5} {
          judge FAIL pins $problem
        }
      }
    }
  }
  if {!$shapes} {
    incr wrong
    if {$wrong <= 5} {
      judge FAIL pins "[$bterm getName] has no pin shape"
    }
  }
  incr counted
}
if {!$counted} {
  judge FAIL pins "no signal ports in $layout"
} elseif {$wrong > 5} {
  judge FAIL pins "[expr {$wrong - 5}] more pins off their edges"
} elseif {!$wrong} {
  judge PASS pins "$counted ports on their edges"
}

# keep-out
# The square is carried out to the die edge, and its own blockages and
# obstructions are the only shapes allowed in it. A shape that only touches
# its edge does not count.
set keepout [keepout_box]
set intruders {}

proc inside_keepout {box} {
  lassign $::keepout keep_x0 keep_y0 keep_x1 keep_y1
  lassign [box_um $box] x0 y0 x1 y1
  set slack 1e-6
  return [expr {$x1 > $keep_x0 + $slack && $x0 < $keep_x1 - $slack &&
                $y1 > $keep_y0 + $slack && $y0 < $keep_y1 - $slack}]
}

proc intruder {kind name box} {
  lappend ::intruders [format "%s %s at %.3f %.3f %.3f %.3f" $kind $name {*}[box_um $box]]
}

foreach inst [$block getInsts] {
  if {[inside_keepout [$inst getBBox]]} {
    intruder cell "[$inst getName] ([[$inst getMaster] getName])" [$inst getBBox]
  }
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[inside_keepout $shape]} {
          intruder [expr {[$shape isVia] ? "via" : "wire"}] [$net getName] $shape
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[inside_keepout $box]} {
        intruder [expr {[$box isVia] ? "special via" : "special wire"}] [$net getName] $box
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[inside_keepout $box]} {
        intruder pin [$bterm getName] $box
      }
    }
  }
}

foreach fill [$block getFills] {
  set box [$fill getRect]
  if {[inside_keepout $box]} {
    intruder fill [[$fill getTechLayer] getName] $box
  }
}

set keepout_text [format "%.3f %.3f %.3f %.3f" {*}$keepout]
if {![llength $intruders]} {
  judge PASS keepout "no cell, wire, via, pin or fill in $keepout_text"
} else {
  foreach line [lrange $intruders 0 9] {
    judge FAIL keepout $line
  }
  if {[llength $intruders] > 10} {
    judge FAIL keepout "[expr {[llength $intruders] - 10}] more shapes in $keepout_text"
  }
}

if {$failures} {
  puts "check_layout: $failures failures in $layout"
  exit 1
}
puts "check_layout: PASS on $layout"
