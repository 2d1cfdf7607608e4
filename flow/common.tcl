# Setup shared by the stage scripts

set root $::env(ESLATE_ROOT)
set platform $::env(FLOW_HOME)/platforms/asap7

# settings
proc read_settings {file} {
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

set settings [read_settings $::env(ESLATE_SETTINGS)]

proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "setting $name is missing from $::env(ESLATE_SETTINGS)"
  }
  return [dict get $::settings $name]
}

# libraries
# The first Vt gives the flops, taps and ties.
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}

proc cell_libs {process} {
  set libs {}
  foreach vt $::vt_names {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $::platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
    }
  }
  return $libs
}

set sram_masters {fakeram_256x128 fakeram_256x64}

proc read_libraries {} {
  # The kit's fast views differ from the slow ones in a few arcs, and each SRAM
  # view is read once for each corner.
  suppress_message STA 1111
  suppress_message STA 1212
  suppress_message STA 1140
  suppress_message ODB 227
  suppress_message ODB 394
  define_corners slow fast
  foreach corner {slow fast} process {SS FF} {
    foreach lib [cell_libs $process] {
      read_liberty -corner $corner $lib
    }
    foreach master $::sram_masters {
      read_liberty -corner $corner $::platform/lib/NLDM/$master.lib
    }
  }
}

proc read_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_tags {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::sram_masters {
    read_lef $::platform/lef/$master.lef
  }
}

# stage databases
proc load_stage {{sdc func}} {
  read_libraries
  read_db $::env(ESLATE_INPUT)
  read_sdc $::root/constraints/$sdc.sdc
  source $::platform/setRC.tcl
}

proc save_stage {} {
  write_db $::env(ESLATE_OUTPUT)
}

proc report_file {name} {
  file mkdir $::env(ESLATE_REPORTS)
  return $::env(ESLATE_REPORTS)/$name
}

# geometry in microns
proc dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc to_dbu {microns} {
  return [expr {round($microns * [dbu])}]
}

proc to_um {value} {
  return [expr {double($value) / [dbu]}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]
}

# The keep-out is the square at the southeast corner of the core, carried out to
# the die edge so that nothing runs round it in the margin.
proc keepout_box {} {
  set size [setting KEEPOUT_SIZE]
  lassign [core_box] x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  return [list [expr {$x1 - $size}] [to_um [$die yMin]] [to_um [$die xMax]] [expr {$y0 + $size}]]
}

# cells
proc is_physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc standard_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} continue
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name not found"
  }
  return $net
}

# pin plan
# Ingress enters on the west and egress leaves on the east, both above the
# SRAM row. The binding link is north over the converters and the pinhole
# port north over the delta unit. APB, clocks, resets and scan come in through
# the gap in the SRAM row.
proc macro_named {part} {
  foreach inst [macros] {
    if {[string match "*$part.u_macro" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $part"
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return $names
}

proc apply_pin_plan {} {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set halo [setting MACRO_HALO]
  set die [[ord::get_db_block] getDieArea]
  set die_width [to_um [$die xMax]]

  set row_top 0
  foreach inst [macros] {
    set row_top [expr {max($row_top, [to_um [[$inst getBBox] yMax]])}]
  }
  set side_low [expr {$row_top + 2 * $halo}]
  set side_high [expr {$core_y1 - $halo}]
  set gap_low [expr {[to_um [[[macro_named carry_tail1] getBBox] xMax]] + $halo}]
  set gap_high [expr {[to_um [[[macro_named u_staging.u_low] getBBox] xMin]] - $halo}]

  set_io_pin_constraint -pin_names [ports_matching {^in_}] \
    -region [format "left:%.3f-%.3f" $side_low $side_high]
  set_io_pin_constraint -pin_names [ports_matching {^out_}] \
    -region [format "right:%.3f-%.3f" $side_low $side_high]
  set_io_pin_constraint -pin_names [ports_matching {^bind_}] \
    -region [format "top:%.3f-%.3f" [expr {0.15 * $die_width}] [expr {0.65 * $die_width}]]
  set_io_pin_constraint -pin_names [ports_matching {^pinhole_}] \
    -region [format "top:%.3f-%.3f" [expr {0.70 * $die_width}] [expr {0.95 * $die_width}]]
  set_io_pin_constraint -pin_names [ports_matching {^(apb_|clk$|pclk$|rst_n$|presetn$|scan_)}] \
    -region [format "bottom:%.3f-%.3f" $gap_low $gap_high]

  place_pins -hor_layers [setting PIN_LAYER_EAST_WEST] -ver_layers [setting PIN_LAYER_NORTH_SOUTH] \
    -min_distance [setting PIN_MIN_TRACKS] -min_distance_in_tracks
}
