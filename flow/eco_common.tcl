# Back-end procedures shared by the stages after placement, the views, the checks and the ECO

# one corner
# Views and checks read one corner a session, as sign-off does, because a
# session with several corners mixes their clock latencies.
set corner_process {slow SS typical TT fast FF}

proc read_corner_libraries {corner} {
  suppress_message STA 1111
  suppress_message STA 1212
  suppress_message STA 1140
  suppress_message ODB 227
  suppress_message ODB 394
  define_corners $corner
  foreach lib [cell_libs [dict get $::corner_process $corner]] {
    read_liberty -corner $corner $lib
  }
  foreach master $::sram_masters {
    read_liberty -corner $corner $::platform/lib/NLDM/$master.lib
  }
}

# layout from a database or a DEF
proc read_layout {file} {
  if {[file extension $file] eq ".def"} {
    read_lefs
    read_def $file
  } else {
    read_db $file
  }
}

# wire parasitics
# The platform gives M8 and M9 no resistance, which stops drop analysis
# (PSM-0021), so they get the extraction rules' resistance and M7's capacitance.
proc set_backend_rc {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_wire_rc -clock -layer M5
}

# timing summary
proc scene_slack {corner side} {
  set scene [sta::find_scene $corner]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

# The worst slack of paths that start and end on one clock, which leaves the
# crossings out.
proc clock_slack {clock corner side} {
  set paths [find_timing_paths -from [get_clocks $clock] -to [get_clocks $clock] \
    -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc report_stage {stage corners} {
  set lines {}
  foreach corner $corners {
    lassign [scene_slack $corner max] setup_wns setup_tns
    lassign [scene_slack $corner min] hold_wns hold_tns
    lappend lines [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $stage $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    foreach clock [all_clocks] {
      set name [get_full_name $clock]
      lappend lines [format "%s %s %s to %s: setup WNS %s ps, hold WNS %s ps" $stage $corner $name $name \
        [clock_slack $name $corner max] [clock_slack $name $corner min]]
    }
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

# clock arrival
# Latencies come from the sign-off SDC helper, midway between early and late at
# each register's active edge, with the SRAMs and clock gates left out. Port
# registers are those that a port reaches or that reach a port.
proc port_register_pins {} {
  set names {}
  set paths [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    lappend names [get_full_name [[get_property $path endpoint] instance]]
  }
  set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1000]
  foreach path $paths {
    lappend names [get_full_name [[get_property $path startpoint] instance]]
  }
  return [lsort -unique $names]
}

# port register balance
# Sign-off holds the registers on port paths within 5% of the period of their
# clock's mean arrival at every corner. The tree builder leaves the ingress
# registers near the west edge on short branches, up to 60 ps early at the slow
# corner, so each leaf net that drives early port registers gets a buffer ahead
# of them, a round at a time, until none is early by more than the limit. The
# caller legalizes the new buffers.
proc balance_port_registers {limit rounds parasitics} {
  set port_registers [port_register_pins]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set groups {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      set times {}
      dict for {pin corners} $pins {
        lappend times [dict get $corners slow]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict for {pin corners} $pins {
        if {[get_full_name [$pin instance]] ni $port_registers} continue
        if {1e12 * ([dict get $corners slow] - $mean) >= -$limit} continue
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
      }
    }
    if {![dict size $groups]} break
    dict for {net loads} $groups {
      set cell [expr {[llength $loads] > 4 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -buffer_name port_clock_buffer_$added -net_name port_clock_$added
      # The name given is only a stem, so the new net is found from a load.
      [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $loads 0]]]] setSigType CLOCK
      incr added
    }
    puts "balance: round $round, [dict size $groups] leaf nets with early port registers"
    estimate_parasitics $parasitics
  }
  puts "balance: $added buffers ahead of early port registers"
  return $added
}

proc report_clock_arrivals {stage} {
  set lines {}
  set port_registers [port_register_pins]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    set port_times {}
    dict for {pin corners} $pins {
      set port [expr {[get_full_name [$pin instance]] in $port_registers}]
      dict for {corner time} $corners {
        dict lappend times $corner $time
        if {$port} {
          dict lappend port_times $corner $time
        }
      }
    }
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set offset 0
      if {[dict exists $port_times $corner]} {
        foreach time [dict get $port_times $corner] {
          set offset [expr {max($offset, abs($time - $mean))}]
        }
      }
      lappend lines [format "%s %s %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, port registers within %.1f ps of the mean" \
        $stage $corner $clock [llength $values] [expr {1e12 * [tcl::mathfunc::min {*}$values]}] \
        [expr {1e12 * [tcl::mathfunc::max {*}$values]}] [expr {1e12 * $mean}] [expr {1e12 * $offset}]]
    }
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

# layout picture
# The GUI draws it offscreen, with the supply nets hidden so that the cells and
# signal wires show.
proc save_layout_image {file {shown {}}} {
  set ::env(QT_QPA_PLATFORM) offscreen
  set script [list \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Misc/Instances/names" visible false} \
    {gui::set_display_controls "Heat Maps/Routing Congestion" visible false}]
  foreach control $shown {
    lappend script [list gui::set_display_controls $control visible true]
  }
  lappend script [list save_image -resolution $::env(IMAGE_RESOLUTION) $file]
  gui::show [join $script "\n"] false
  if {![file exists $file]} {
    error "no layout picture in $file"
  }
}

proc write_lines {file lines} {
  set channel [open $file a]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

# GDS of the current database, beside the given database file
# The technology file names the LEFs by absolute path, because KLayout counts
# relative ones from the DEF's folder and drops the vias, with only a warning,
# when they miss. The SRAMs have no layout in the kit, so they stay empty cells
# that sign-off reads as black boxes.
proc write_gds {database} {
  set def [file rootname $database].def
  set gds [file rootname $database].gds
  write_def $def

  set channel [open $::platform/KLayout/asap7.lyt]
  set technology [read $channel]
  close $channel
  set lefs {}
  foreach lef $::env(LEF_FILES) {
    append lefs "<lef-files>[file normalize $lef]</lef-files>"
  }
  regsub {<lef-files>.*</lef-files>} $technology $lefs technology
  set lyt $::env(ESLATE_SCRATCH)/klayout.lyt
  file mkdir $::env(ESLATE_SCRATCH)
  set channel [open $lyt w]
  puts -nonewline $channel $technology
  close $channel

  set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
  exec klayout -zz \
    -rd design_name=[[ord::get_db_block] getName] \
    -rd in_def=$def \
    -rd in_files=$::env(GDS_FILES) \
    -rd seal_file= \
    -rd layer_map= \
    -rd out_file=$gds \
    -rd tech_file=$lyt \
    -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
  return $gds
}

# clock tree balance
# The tree builder balances the gated branches against the ungated register
# tree from its own delay estimate, with chains of delay buffers, and misses
# by up to 100 ps. Here the pure delay buffers (those that drive one pin) come
# out, and each branch is padded from the timer's slow-corner arrivals: every
# buffer or clock gate gets, at its input, the number of pad buffers that
# brings its earliest register to the target, less what its parents got.
# Registers later than the target are left as they are.
proc clock_tree_nodes {net parent} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      set child [$output getNet]
      if {$child eq "NULL"} continue
      dict set ::clock_parent $iterm $parent
      dict lappend ::clock_children $parent $iterm
      clock_tree_nodes $child $iterm
    } elseif {[dict exists $::clock_arrival_slow $iterm]} {
      dict lappend ::clock_children $parent $iterm
    }
  }
}

proc clock_tree_deficit {node target} {
  if {[dict exists $::clock_arrival_slow $node]} {
    return [expr {$target - [dict get $::clock_arrival_slow $node]}]
  }
  set deficit ""
  foreach child [expr {[dict exists $::clock_children $node] ? [dict get $::clock_children $node] : {}}] {
    set value [clock_tree_deficit $child $target]
    if {$value ne "" && ($deficit eq "" || $value < $deficit)} {
      set deficit $value
    }
  }
  dict set ::clock_deficit $node $deficit
  return $deficit
}

proc clock_pad {iterm master index} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master clock_pad_buffer_$index]
  set pad_net [odb::dbNet_create $block clock_pad_$index]
  $pad_net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $pad_net
  $iterm connect $pad_net
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc clock_pad_group {iterms master index {stem clock_pad}} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block $master ${stem}_buffer_$index]
  set pad_net [odb::dbNet_create $block ${stem}_$index]
  $pad_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $pad_net
  set x 0
  set y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $pad_net
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
}

proc remove_delay_buffers {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} continue
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    $load disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $load connect $input
    incr removed
  }
  return $removed
}

proc balance_clock_tree {clock_name master_name group_master_name percentile step tolerance rounds parasitics} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set group_master [[ord::get_db] findMaster $group_master_name]
  set removed [remove_delay_buffers]
  estimate_parasitics $parasitics
  set lines [list "balance $clock_name: $removed delay buffers that drive one pin removed"]
  set root [[$block findBTerm $clock_name] getNet]
  set added 0
  set target ""
  for {set round 1} {$round <= $rounds} {incr round} {
    set ::clock_arrival_slow {}
    set times {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      if {$clock ne $clock_name} continue
      dict for {pin corners} $pins {
        set time [expr {1e12 * [dict get $corners slow]}]
        dict set ::clock_arrival_slow [sta::sta_to_db_pin $pin] $time
        lappend times $time
      }
    }
    set times [lsort -real $times]
    if {$target eq ""} {
      set target [lindex $times [expr {int([llength $times] * $percentile / 100.0)}]]
      lappend lines [format "balance %s: target %.1f ps, the %d%% point of %d registers" \
        $clock_name $target $percentile [llength $times]]
    }
    lappend lines [format "balance %s: round %d, latency %.1f to %.1f ps" $clock_name $round \
      [lindex $times 0] [lindex $times end]]
    set ::clock_parent {}
    set ::clock_children {}
    set ::clock_deficit {}
    clock_tree_nodes $root root
    clock_tree_deficit root $target
    set pads 0
    dict for {node parent} $::clock_parent {
      set own [dict get $::clock_deficit $node]
      if {$own eq ""} continue
      set above [expr {$parent eq "root" ? 0 : [dict get $::clock_deficit $parent]}]
      set above [expr {max($above, 0)}]
      set count [expr {int(floor(($own - $above + $step - $tolerance) / $step))}]
      for {set pad 0} {$pad < $count} {incr pad} {
        clock_pad $node $master $added
        incr added
      }
      if {$count > 0} {
        incr pads
      }
    }

    # Registers that hang on a trunk net beside later branches can only be
    # padded as a group, by a buffer of their own.
    dict for {node children} $::clock_children {
      if {$node ne "root" && [dict get $::clock_deficit $node] eq ""} continue
      set own [expr {$node eq "root" ? 0 : max([dict get $::clock_deficit $node], 0)}]
      set early {}
      foreach child $children {
        if {![dict exists $::clock_arrival_slow $child]} continue
        set need [expr {$target - [dict get $::clock_arrival_slow $child] - $own}]
        if {$need >= $step - $tolerance} {
          lappend early $child
        }
      }
      if {[llength $early]} {
        clock_pad_group $early [expr {[llength $early] > 4 ? $group_master : $master}] $added
        incr added
        incr pads
      }
    }
    lappend lines "balance $clock_name: round $round, $pads branches padded, $added pad buffers in all"
    if {!$pads} break
    estimate_parasitics $parasitics
  }
  set ::clock_balance_target $target
  foreach line $lines {
    puts $line
  }
  return $lines
}

# clock gate split
# Synthesis gives each enable one gate, and the placer puts it near its enable
# logic. Some gates drive registers in two groups far apart: on cts16 the flow
# unit's forward gate drove 114 registers at the flow table and 31 at the
# scanner, 80 um apart, and the tree under it reached the far group through a
# chain of slew buffers, 130 ps after the mean. Such a gate is split at each gap
# wider than the limit along the wider side of its registers, and each group
# gets a copy of the gate at its centroid.
proc split_at_gaps {iterms gap} {
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set widest 0
  set cut 0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set step [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
    if {$step > $widest} {
      set widest $step
      set cut $index
    }
  }
  set iterms [lmap point $sorted {lindex $point 0}]
  if {$widest <= [to_dbu $gap]} {
    return [list $iterms]
  }
  return [concat [split_at_gaps [lrange $iterms 0 $cut-1] $gap] [split_at_gaps [lrange $iterms $cut end] $gap]]
}

proc move_to_centroid {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

proc split_clock_gates {gap} {
  set block [ord::get_db_block]
  set gates [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  set split 0
  set copies 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set loads [lmap iterm [$gclk getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set groups [split_at_gaps $loads $gap]
    if {[llength $groups] < 2} continue
    move_to_centroid $gate [lindex $groups 0]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gclk getName]_split_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      move_to_centroid $copy $group
      incr copies
    }
    incr split
  }
  return "cts: $split clock gates split at gaps over $gap um, $copies copies added"
}

# SRAM clock balance
# The SRAMs hang on the register tree through a buffer of their own, beside
# the nearest register leaf, and the tree balance pads registers only. On
# cts-phys15 four of the eleven SRAMs were clocked 140 to 200 ps ahead of the
# balanced registers, which takes that much from every path into them. Each
# SRAM gets pads up to the registers' target, a round at a time from the
# timer's slow-corner arrivals. A pad goes at the input of the SRAM's own clock
# buffer, where its wire is short; one at the clock pin itself added up to
# 150 ps, since the pin's cap and wire load it.
proc sram_clock_arrival {inst} {
  set pin [get_pins [$inst getName]/clk]
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    set arrival [expr {1e12 * [dict get $corners slow]}]
  }
  if {$arrival eq ""} {
    error "sram clock: no arrival at [$inst getName]/clk"
  }
  return $arrival
}

proc pad_sram_clocks {target master_name step tolerance rounds parasitics} {
  set master [[ord::get_db] findMaster $master_name]
  set lines {}
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::worst_slack_cmd max
    set padded 0
    foreach inst [macros] {
      set arrival [sram_clock_arrival $inst]
      set count [expr {int(floor(($target - $arrival + $step - $tolerance) / $step))}]
      lappend lines [format "sram clock: round %d, %s at %.1f ps, %d pads" $round [$inst getName] $arrival \
        [expr {max($count, 0)}]]
      set driver ""
      foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "sram clock: [$inst getName] is not driven by a buffer of its own"
      }
      for {set pad 0} {$pad < $count} {incr pad} {
        clock_pad_group [list [$driver findITerm A]] $master $added sram_clock_pad
        incr added
        incr padded
      }
    }
    if {!$padded} break
    estimate_parasitics $parasitics
  }
  lappend lines "sram clock: $added pads in all, target [format %.1f $target] ps"
  foreach line $lines {
    puts $line
  }
  return $lines
}

# scan input hold
# Chains are stitched by location, so neighbours in a chain often sit under
# different clock gates, and the timer's hold repair left about 2,500 SI pins
# short by up to 60 ps after the tree. Those pins only shift, so each gets a
# string of buffers of its own right at the pin, sized from its slack, a round
# at a time. The caller legalizes the new buffers.
proc repair_scan_input_hold {margin master_name rounds parasitics} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set added 0
  # Names go on from those of an earlier stage.
  set index 0
  while {[$block findInst scan_hold_buffer_$index] ne "NULL"} {
    incr index
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set short {}
    foreach corner {slow fast} {
      set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $margin]
      foreach path $paths {
        set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "SI"} continue
        set need [expr {$margin - [get_property $path slack]}]
        if {![dict exists $short $iterm] || [dict get $short $iterm] < $need} {
          dict set short $iterm $need
        }
      }
    }
    if {![dict size $short]} break
    dict for {iterm need} $short {
      lassign [[$iterm getInst] getLocation] x y
      set count [expr {max(1, int($need / 16.0))}]
      for {set step 0} {$step < $count} {incr step} {
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $master scan_hold_buffer_$index]
        set hold_net [odb::dbNet_create $block scan_hold_$index]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $hold_net
        $iterm connect $hold_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
        incr index
      }
    }
    puts "scan hold: round $round, [dict size $short] SI pins short of $margin ps, $added buffers in all"
    estimate_parasitics $parasitics
  }
  return $added
}

# clock net slew
# The builder leaves some clock nets slow: the kit's ICGx1 gates driving the
# root buffer of their own subtree, leaf nets behind gates that span up to
# 120 um, and trunk nets whose driver stands far from its loads. On
# route-round11d a leaf input under the delta unit's held_clk gate read
# 255 ps. Each clock net with a load over the limit at the slow corner is
# mended by the first of these that fits, a round at a time: a gate whose own
# output is near the limit takes the next ICG size; a net whose driver is
# farther from its loads than they spread gets one buffer between them; any
# other net has its loads split in two across the longer side of their box,
# each half behind a buffer of its own. The caller legalizes the new buffers.
set ::icg_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

proc load_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $centre_x $centre_y $spread]
}

proc clock_slew_buffer {driver loads master index} {
  clock_pad_group $loads $master $index clock_slew
  lassign [load_box $loads] centre_x centre_y spread
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set distance [expr {abs($driver_x - $centre_x) + abs($driver_y - $centre_y)}]
  if {$distance > $spread} {
    set share [expr {0.5 * (1.0 - double($spread) / $distance)}]
    [[ord::get_db_block] findInst clock_slew_buffer_$index] setLocation \
      [expr {round($centre_x + $share * ($driver_x - $centre_x))}] \
      [expr {round($centre_y + $share * ($driver_y - $centre_y))}]
  }
}

proc repair_clock_slew {limit master_name rounds parasitics} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  set added 0
  set resized 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set mended 0
    set unnamed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set sta_net [get_nets -quiet [$net getName]]
      if {$sta_net eq ""} {
        incr unnamed
        continue
      }
      set worst 0
      set driver_slew 0
      set driver NULL
      set loads {}
      foreach pin [get_pins -quiet -of_objects $sta_net] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
          set driver [sta::sta_to_db_pin $pin]
          set driver_slew [get_property $pin slew_max]
        } elseif {$direction eq "input"} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
          lappend loads [sta::sta_to_db_pin $pin]
        }
      }
      if {$worst <= $limit || $driver eq "NULL" || ![llength $loads]} continue
      set inst [$driver getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(ICGx\d)_(.*)$} $name -> size library]} {
        set next [lindex $::icg_sizes [expr {[lsearch $::icg_sizes $size] + 1}]]
        if {$driver_slew > $limit - 10 && $next ne ""} {
          $inst swapMaster [$db findMaster ${next}_$library]
          incr resized
          incr mended
          continue
        }
      }
      lassign [load_box $loads] centre_x centre_y spread
      lassign [$inst getLocation] driver_x driver_y
      if {[llength $loads] == 1 || abs($driver_x - $centre_x) + abs($driver_y - $centre_y) > $spread} {
        set groups [list $loads]
      } else {
        set groups [split_loads $loads [expr {([llength $loads] + 1) / 2}]]
      }
      foreach group $groups {
        clock_slew_buffer $driver $group $master $added
        incr added
      }
      incr mended
    }
    if {$unnamed} {
      error "clock slew: $unnamed clock nets not found by name in the timer"
    }
    if {!$mended} break
    puts "clock slew: round $round, $mended clock nets over $limit ps, $added buffers and $resized gates resized in all"
    estimate_parasitics $parasitics
  }
  return [list $added $resized]
}

# constant nets
# The timer holds scan_en and scan_mode constant in both modes, so repair
# never buffers them, and the scan-enable net from its port buffer reached
# every clock gate and second-level enable buffer across the die (a slew of
# 9.29 ns at a clock gate's SE on route-round11d). The loads of such a net are
# split in halves across the longer side of their box until each part has at
# most the fanout, and each part gets a buffer at its centre, level by level
# until the net itself drives at most the fanout.
proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach iterm $loads x $xs y $ys {
    lappend keyed [list [expr {$axis ? $y : $x}] $iterm]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_loads [lrange $sorted $half end] $fanout]]
}

proc buffer_constant_net {net master_name fanout stem} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set added 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $fanout} break
    foreach group [split_loads $loads $fanout] {
      clock_pad_group $group $master $added $stem
      [[[$block findInst ${stem}_buffer_$added] findITerm Y] getNet] setSigType SIGNAL
      incr added
    }
  }
  return $added
}
