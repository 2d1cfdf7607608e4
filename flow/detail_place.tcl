# Detailed placement and the placement reports

source $::env(ESLATE_ROOT)/flow/common.tcl

load_stage

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage

# picture
# The boxes of the die, cells, SRAMs, keep-out, signal pins and top straps,
# which flow/picture.py draws.
set block [ord::get_db_block]
set boxes [open [file rootname $::env(ESLATE_OUTPUT)].boxes w]

proc box_line {channel kind box} {
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind \
    [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

box_line $boxes die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[string match SDFH* [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  box_line $boxes $kind [$inst getBBox]
}
lassign [keepout_box] x0 y0 x1 y1
puts $boxes "keepout $x0 $y0 $x1 $y1"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      box_line $boxes pin $box
    }
  }
}
foreach name {VDD VSS} {
  foreach swire [[find_net $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        box_line $boxes strap $box
      }
    }
  }
}
close $boxes

# timing at the slow corner
estimate_parasitics -placement
set report [open [report_file place_timing.txt] w]
set wns [sta::worst_slack -corner slow -max]
set tns [sta::total_negative_slack -corner slow -max]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps (slow corner, placement parasitics)" $wns $tns]
puts $report ""
puts $report [format "%-8s %-6s %-60s %s" slack levels startpoint endpoint]

# Levels count the cell arcs between the launching and the capturing register.
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20 \
                    -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $path_end points]
  set levels 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr levels
    }
  }
  puts $report [format "%-8.1f %-6d %-60s %s" [get_property $path_end slack] [expr {$levels - 1}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout} -digits 1 > [report_file place_paths.txt]

# area
set block [ord::get_db_block]
set cell_area [standard_cell_area]
set sram_area 0
foreach inst [macros] {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
lassign [core_box] x0 y0 x1 y1
set keepout [setting KEEPOUT_SIZE]
set core_area [expr {($x1 - $x0) * ($y1 - $y0) - $keepout * $keepout}]

set counts [dict create all 0 flops 0 slvt 0 spares 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} continue
  dict incr counts all
  if {[string match SDFH* [$master getName]]} {
    dict incr counts flops
  }
  if {[string match *_SL [$master getName]]} {
    dict incr counts slvt
  }
  if {[string match spare_* [$inst getName]]} {
    dict incr counts spares
  }
}

set report [open [report_file place_area.txt] w]
puts $report [format "standard cells %d (%d flops, %d spares), %.1f um2" \
  [dict get $counts all] [dict get $counts flops] [dict get $counts spares] $cell_area]
puts $report [format "SLVT %d, %.1f%% of the standard cells" [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts all]}]]
puts $report [format "SRAM %.1f um2" $sram_area]
puts $report [format "core less keep-out %.1f um2" $core_area]
puts $report [format "utilization %.1f%%" [expr {100 * ($cell_area + $sram_area) / $core_area}]]
close $report

# congestion
# A global route on this session's copy estimates the congestion; the routed
# state is not saved. The clock nets are still unbuffered here (clk has some
# 15,000 pins), which adds to the demand, and the extra iterations that try to
# clear the overflow are capped, since 50 of them take longer than the stage.
set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] 0.25
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
  -clock M4-[setting MAX_ROUTING_LAYER]
global_route -allow_congestion -congestion_iterations [setting CONGESTION_ITERATIONS] \
  -congestion_report_file [report_file place_congestion.rpt] -verbose

foreach name {place_timing.txt place_area.txt} {
  puts [exec cat [report_file $name]]
}
