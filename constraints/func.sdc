# eslate_alg functional mode (ps, fF)

# clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Clock pins are held to the kit's 60 ps slew at every corner, so the tree is
# built to it at the slow corner and has margin at the typical one.
set_max_transition 60 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so their delays get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Scan is idle in functional mode, so its enable is held low.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass of the synchronizers is off in functional mode.
set_case_analysis 0 [get_ports scan_mode]

# board
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

proc clocked_ports {pattern} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  return [list $inputs $outputs]
}

proc budget {pattern timing delay} {
  lassign [clocked_ports $pattern] inputs outputs
  if {[llength $inputs]} {
    set_input_delay {*}$timing -max $delay $inputs
    set_input_delay {*}$timing -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$timing -max $delay $outputs
    set_output_delay {*}$timing -min 0 $outputs
  }
}

budget in_* $outside 355
budget out_* $outside 445
budget bind_* $outside 489
budget pinhole_* $outside 400
budget apb_* $apb_outside 2000

# Chains 0 to 6 shift on clk and chain 7 on pclk. The scan ports carry no traffic
# in this mode, so they get half of their clock's period.
budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} $outside 444
budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} $outside 444
budget {scan_in[7] scan_out[7]} $apb_outside 2500

# resets
# rst_n and presetn are asynchronous, so each gets a zero delay on the clock
# of its synchronizer only to give its path a start.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# The pins enter only the first stage of their two-flop synchronizers, so the
# wire is bounded by one clk period.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB bridge crossings
proc bridge_registers {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match u_bridge.* [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no $clock register found in u_bridge"
  }
  return $found
}

set bridge_pclk [bridge_registers pclk]
set bridge_clk [bridge_registers clk]

# The request is synchronized into clk, and the held address, write data and
# write flag are read in clk only after it, so each is bounded by one clk period.
set_max_delay 889 -ignore_clock_latency -from $bridge_pclk -to $bridge_clk
# The clocks are asynchronous, so these paths have no hold relation.
set_false_path -hold -from $bridge_pclk -to $bridge_clk

# The acknowledge is synchronized into pclk, and the held read data and error
# are taken in pclk only after it, so each is bounded by one clk period.
set_max_delay 889 -ignore_clock_latency -from $bridge_clk -to $bridge_pclk
# The clocks are asynchronous, so these paths have no hold relation.
set_false_path -hold -from $bridge_clk -to $bridge_pclk
