# Netlist and chain trace for the scan flush simulation

source $::env(ESLATE_ROOT)/flow/common.tcl

set input $::env(ESLATE_INPUT)
set netlist $::env(ESLATE_NETLIST)
set chain_file $::env(ESLATE_CHAINS)

# A hand-written netlist is linked against the slow Liberty views.
if {[file extension $input] eq ".v"} {
  suppress_message ODB 227
  suppress_message ODB 394
  read_lefs
  foreach lib [cell_libs SS] {
    read_liberty $lib
  }
  foreach master $sram_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  read_verilog $input
  link_design $::env(ESLATE_TOP)
} else {
  read_db $input
}
set block [ord::get_db_block]

# netlist
# Taps, fill and decap have no function and are left out.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[is_physical_only [[ord::get_db] findMaster $master]]} {
    lappend physical $master
  }
}

# The stitch gives each scan-enable buffer and its output net the same name,
# which Verilog does not allow in one scope. Such nets are renamed in this
# session only, because the database is never written back.
set instance_names {}
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $instance_names $name]} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL" || [dict exists $instance_names $new_name]} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "scan chains: $renamed nets renamed apart from instances"

if {[file extension $input] ne ".v"} {
  write_verilog -remove_cells $physical $netlist
}

# trace
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc inverts {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# The scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each with the number of inverters on the way.
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item current inversions
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
        continue
      }
      set out [$inst findITerm Y]
      if {[is_buffer $inst] && $out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend nets [list [$out getNet] [expr {$inversions + [inverts $inst]}]]
      }
    }
  }
  return $found
}

# Each chain line gives its length, the inversions from scan_in to scan_out
# (every SDFH inverts, since it has only QN) and where the trace ended.
set out [open $chain_file w]
for {set chain 0} {[set port [$block findBTerm scan_in\[$chain\]]] ne "NULL"} {incr chain} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    puts $out [list chain $chain 0 0 "scan_in\[$chain\] unconnected"]
    continue
  }
  set length 0
  set inversions 0
  set end ""
  set visited {}
  while {$end eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      set end "open after $length flops"
      break
    }
    if {[llength $loads] > 1} {
      set end "branches after $length flops"
      break
    }
    lassign [lindex $loads 0] kind target count
    incr inversions $count
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $visited [$target getName]]} {
      set end "loops at [$target getName]"
      break
    }
    dict set visited [$target getName] 1
    incr length
    set output [$target findITerm QN]
    if {$output eq "NULL"} {
      set output [$target findITerm Q]
    } else {
      incr inversions
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set end "open at [$target getName]"
      break
    }
    set net [$output getNet]
  }
  puts $out [list chain $chain $length $inversions $end]
  puts "scan chains: chain $chain, $length flops, $inversions inversions, ends at $end"
}
close $out
