# Revision B1: metal-only patch of the routed A0 database
#
# The two boundary selects and the sticky carry-overflow bit are rewired onto
# spare cells that A0 already holds. No cell is added, moved or resized, so
# only wires and vias change. The spare flop that takes the sticky bit keeps
# its name, since the equivalence check matches renamed registers.

source $::env(ESLATE_ROOT)/flow/common.tcl
source $::env(ESLATE_ROOT)/flow/eco_common.tcl

set started [clock seconds]
read_libraries
read_db $::env(ESLATE_INPUT)
set block [ord::get_db_block]
set report [report_file b1_eco.rpt]
file delete $report
set changed_nets {}
set used_spares {}

proc fail {message} {
  error "eco_b1: $message"
}

proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

# Names are matched without the escapes that the database keeps before brackets.
proc insts_matching {pattern {master_pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $pattern $name] && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc only {list what} {
  if {[llength $list] != 1} {
    fail "[llength $list] matches for $what, one expected"
  }
  return [lindex $list 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    # A spare's input comes off its group's tie net, which is held.
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    lappend ::changed_nets $old
    lappend ::lost_pins([$old getName]) $inst
  }
  $iterm connect $net
  lappend ::changed_nets $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    fail "net $name exists already"
  }
  return $net
}

# spares
# A spare is taken from the nearest group that still has one of its kind. Its
# hold is lifted, since it now carries logic.
proc take_spare {kind x y} {
  set best ""
  set best_distance 0
  foreach inst [insts_matching spare_*_${kind}_* [string toupper $kind]*] {
    if {[lsearch -exact $::used_spares [$inst getName]] >= 0} continue
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free spare $kind"
  }
  lappend ::used_spares [$best getName]
  $best setDoNotTouch 0
  write_lines $::report [list [format "b1: %s %s, %.1f um from the site" $kind [$best getName] \
    [to_um $best_distance]]]
  return $best
}

proc site_of {inst} {
  return [$inst getLocation]
}

# boundary selects
# A0 maps each select to an INV on x, an AND2 of value_top and x, and an
# AO211 with after = low_ge & ~x | change_zero | value_top & x. B1 wants
# after = change_zero | (x ^ low_ge): a spare XOR2 gives t = x ^ low_ge on the
# AO211's A1, A2 and C, which leaves t | change_zero.
foreach test {u_seq_test u_ack_test} {
  set prefix u_back.u_delta.$test/u_select
  set inverter [only [insts_matching $prefix/* INVx*] "$prefix inverter"]
  set gate [only [insts_matching $prefix/* AO211x*] "$prefix AO211"]
  set x_net [pin_net $inverter A]
  set low_ge_net [pin_net $gate A1]
  lassign [site_of $gate] site_x site_y
  set xor [take_spare xor2 $site_x $site_y]
  set t_net [new_net b1_${test}_after_t]
  move_pin $xor A $x_net
  move_pin $xor B $low_ge_net
  move_pin $xor Y $t_net
  foreach pin {A1 A2 C} {
    move_pin $gate $pin $t_net
  }
  write_lines $report [list "b1: $prefix takes [$x_net getName] ^ [$low_ge_net getName] on [$gate getName] A1, A2, C"]
}

# sticky carry-overflow bit
# overflow_seen <= reset ? 0 : carry_overflow | overflow_seen & ~clear, where
# clear = reg_req & ~reg_ack & reg_write & status_select. The flops store the
# true value and give it inverted on QN; carry_overflow is the front's event
# flop.
#   g1    = NOR2(~reg_req, ~reg_write)
#   g2    = NAND2(g1, ~reg_ack)
#   s_n   = INV(status_select)
#   clear = NOR2(g2, s_n)
#   keep  = NOR2(clear, reset)
#   set   = NOR2(~carry_overflow, reset)
#   d     = AO22(q, keep, set, set)       into the spare flop's D
#   q     = INV(QN)                        onto the status mux's overflow_seen
set status_and [only [lmap inst [insts_matching u_regs.u_status_mux/* AND2x*] {
  set tie_driver [[[pin_net $inst B] getFirstOutput] getInst]
  expr {[string match TIELO* [[$tie_driver getMaster] getName]] ? $inst : [continue]}
}] "status mux AND2 on the tied overflow_seen"]
set select_net [pin_net $status_and A]
set request_net [pin_net [only [insts_matching u_bridge.reg_req\$* SDFH*] "reg_req flop"] QN]
set write_net [pin_net [only [insts_matching u_bridge.reg_write\$* SDFH*] "reg_write flop"] QN]
set ack_net [pin_net [only [insts_matching u_regs.reg_ack\$* SDFH*] "reg_ack flop"] QN]
set overflow_net [pin_net [only [insts_matching {u_front.carry_overflow_q$*} SDFH*] "carry_overflow flop"] QN]
set stage [only [insts_matching {u_rst_sync.g_split.g_copy\[1\].u_stage3/*} {[!S]*}] "register block reset gate"]
set reset_net ""
foreach iterm [$stage getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set reset_net [$iterm getNet]
  }
}
if {$reset_net eq ""} {
  fail "no reset net out of [$stage getName]"
}

lassign [site_of $status_and] site_x site_y
# The spare flop keeps its QN net, which goes on along its scan chain.
set flop [inst_named spare_regs_flop_0]
lappend used_spares [$flop getName]
set g1 [take_spare nor2 $site_x $site_y]
set g2 [take_spare nand2 $site_x $site_y]
set select_inverter [take_spare inv $site_x $site_y]
set clear_gate [take_spare nor2 $site_x $site_y]
set keep_gate [take_spare nor2 $site_x $site_y]
set set_gate [take_spare nor2 $site_x $site_y]
set data_gate [take_spare ao22 $site_x $site_y]
set q_inverter [take_spare inv $site_x $site_y]

foreach name {g1 g2 s_n clear keep set d q} {
  set net($name) [new_net b1_overflow_$name]
}
set net(qn) [pin_net $flop QN]
move_pin $g1 A $request_net
move_pin $g1 B $write_net
move_pin $g1 Y $net(g1)
move_pin $g2 A $net(g1)
move_pin $g2 B $ack_net
move_pin $g2 Y $net(g2)
move_pin $select_inverter A $select_net
move_pin $select_inverter Y $net(s_n)
move_pin $clear_gate A $net(g2)
move_pin $clear_gate B $net(s_n)
move_pin $clear_gate Y $net(clear)
move_pin $keep_gate A $net(clear)
move_pin $keep_gate B $reset_net
move_pin $keep_gate Y $net(keep)
move_pin $set_gate A $overflow_net
move_pin $set_gate B $reset_net
move_pin $set_gate Y $net(set)
move_pin $data_gate A1 $net(q)
move_pin $data_gate A2 $net(keep)
move_pin $data_gate B1 $net(set)
move_pin $data_gate B2 $net(set)
move_pin $data_gate Y $net(d)
move_pin $flop D $net(d)
move_pin $q_inverter A $net(qn)
move_pin $q_inverter Y $net(q)
move_pin $status_and B $net(q)

# The tie cells whose nets lost their last load stay, with their nets.
foreach inst [insts_matching u_regs.u_status_mux/*] {
  foreach iterm [$inst getITerms] {
    set output [$iterm getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [$iterm isOutputSignal]} {
      write_lines $report [list "b1: [$output getName] from [$inst getName] has no load left"]
    }
  }
}

# routing
# Only the nets whose pins changed lose their wires; the router then connects
# them in the space that the rest of the wiring leaves.
set changed_nets [lsort -unique $changed_nets]
write_lines $report [list "b1: [llength $used_spares] spare cells, [llength $changed_nets] nets rerouted"]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
global_route -start_incremental
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc [report_file b1_route_drc.rpt] \
  -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
global_connect

# patched area
# Each rerouted net gives the box of its terminals, with the pins that it lost,
# for the XOR against A0.
set area [open [file rootname $::env(ESLATE_OUTPUT)].area w]
puts $area "# box of each net that the B1 patch rerouted, in um"
foreach net $changed_nets {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  if {[info exists lost_pins([$net getName])]} {
    foreach inst $lost_pins([$net getName]) {
      lappend boxes [$inst getBBox]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      lappend boxes [$pin getBBox]
    }
  }
  set x0 [lmap box $boxes {$box xMin}]
  set y0 [lmap box $boxes {$box yMin}]
  set x1 [lmap box $boxes {$box xMax}]
  set y1 [lmap box $boxes {$box yMax}]
  puts $area [format "%.3f %.3f %.3f %.3f" [to_um [tcl::mathfunc::min {*}$x0]] [to_um [tcl::mathfunc::min {*}$y0]] \
    [to_um [tcl::mathfunc::max {*}$x1]] [to_um [tcl::mathfunc::max {*}$y1]]]
}
close $area

set instances 0
foreach inst [$block getInsts] {
  incr instances
}
write_lines $report [list "b1: $instances instances, as in A0"]
save_stage
set gds [write_gds $::env(ESLATE_OUTPUT)]
write_lines $report [list "b1: [file tail $gds], [file size $gds] bytes"]
save_layout_image [report_file b1_final.png]
write_lines $report [list [format "b1: %d s" [expr {[clock seconds] - $started}]]]
