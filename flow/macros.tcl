# SRAM row along the south edge

source $::env(ESLATE_ROOT)/flow/common.tcl

load_stage

# row, west to east
# Each entry is a macro (name part and orientation) or a space after it: a
# channel that the pin edges face, a back-to-back joint, or the pin gap.
# R0 has its pins on the west edge and MY on the east edge.
set row {
  ctx_ram MY channel
  carry_state0 MY channel
  carry_state1 R0 back
  carry_tail0 MY channel
  carry_tail1 R0 gap
  u_staging.u_low MY channel
  u_staging.u_high MY channel
  flow_bank0 MY channel
  flow_bank1 R0 back
  flow_bank2 MY channel
  flow_bank3 R0 end
}

# find the macros
set placed {}
foreach {part orient space} $row {
  set found {}
  foreach inst [macros] {
    if {[string match "*$part.u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro row: [llength $found] macros match $part"
  }
  lappend placed [lindex $found 0]
}
if {[llength $placed] != [llength [macros]]} {
  error "macro row: [llength $placed] of [llength [macros]] macros are in the row"
}

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# widths
# The row ends one halo west of the keep-out. The pin gap takes the south pins
# at their pitch, and the rest is shared out among the channels by the number
# of macro pins that face each one, above a floor.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [keepout_box] keepout_x0
set halo [setting MACRO_HALO]
set row_end [expr {$keepout_x0 - $halo}]

set macro_width 0
foreach inst $placed {
  set macro_width [expr {$macro_width + [to_um [[$inst getMaster] getWidth]]}]
}

set south_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^(apb_|clk$|pclk$|rst_n$|presetn$|scan_)} [$bterm getName]]} {
    incr south_pins
  }
}
set gap_width [expr {max([setting MIN_CHANNEL_WIDTH], $south_pins * [setting SOUTH_PIN_PITCH] + 2 * $halo)}]

set channel_pins {}
set index 0
foreach {part orient space} $row {
  set pins [signal_pins [[lindex $placed $index] getMaster]]
  if {$orient eq "R0"} {
    lset channel_pins end [expr {[lindex $channel_pins end] + $pins}]
  }
  if {$space eq "channel"} {
    lappend channel_pins [expr {$orient eq "MY" ? $pins : 0}]
  }
  incr index
}
set total_pins [tcl::mathop::+ {*}$channel_pins]
set floor [setting MIN_CHANNEL_WIDTH]
set spare_width [expr {$row_end - $core_x0 - $macro_width - $gap_width - $floor * [llength $channel_pins] - 0.054 * [llength $placed]}]
if {$spare_width < 0} {
  error [format "macro row: %.1f um short of the core width" [expr {-$spare_width}]]
}

set channel_widths {}
foreach pins $channel_pins {
  lappend channel_widths [expr {$floor + $spare_width * $pins / double($total_pins)}]
}

# place
# Each macro goes on the site grid in x and on the core edge in y, which is on
# the M4 track grid.
set x $core_x0
set index 0
set channel 0
foreach {part orient space} $row {
  set inst [lindex $placed $index]
  set master [$inst getMaster]
  set width [to_um [$master getWidth]]
  set x [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro row: %-36s %-3s x %8.3f .. %8.3f" [$inst getName] $orient $x [expr {$x + $width}]]
  set x [expr {$x + $width}]
  switch $space {
    channel {
      set x [expr {$x + [lindex $channel_widths $channel]}]
      puts [format "macro row: channel %d, %.2f um, %d pins" $channel [lindex $channel_widths $channel] [lindex $channel_pins $channel]]
      incr channel
    }
    gap {
      puts [format "macro row: pin gap %.3f .. %.3f, %d south pins" $x [expr {$x + $gap_width}] $south_pins]
      set x [expr {$x + $gap_width}]
    }
  }
  incr index
}
if {$x > $row_end + 1e-6} {
  error [format "macro row ends at %.3f, past %.3f" $x $row_end]
}
puts [format "macro row: ends at %.3f, %.3f west of the keep-out" $x [expr {$keepout_x0 - $x}]]

save_stage
