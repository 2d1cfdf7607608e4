# SLVT share of the standard cells

source $::env(ESLATE_ROOT)/flow/common.tcl
source $::env(ESLATE_ROOT)/flow/eco_common.tcl

read_layout $::env(ESLATE_INPUT)

# Macros, taps and fill are not counted.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set limit $::env(SLVT_LIMIT_PCT)
if {$cells == 0} {
  puts "FAIL slvt: no standard cells in [file tail $::env(ESLATE_INPUT)]"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt: %d of %d standard cells are SLVT (%.2f%%, limit %s%%)" \
  $verdict $slvt $cells $share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
