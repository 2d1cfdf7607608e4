# State registers without a reset keep the RTL's codes
#
# Sourced by ORFS after the RTL is read. Yosys recodes every state machine
# that it finds, one-hot by default. A state register without a reset (the
# scanner's e_pick1) then powers up in codes that the RTL has no match for,
# and the rtl check could not pair it on the full design. We find such
# registers on a copy of the design and mark them so that fsm leaves them as
# written. State machines with a reset are still recoded.
design -save read

yosys proc
opt_expr
opt_clean
opt -nodffe -nosdff
fsm_detect
fsm_extract

set unreset {}
foreach path [split [string trim [tee -q -s result.string select -list t:\$fsm]] "\n"] {
  if {$path eq ""} continue
  set index [string first "/" $path]
  set module [string range $path 0 [expr {$index - 1}]]
  set cell [string range $path [expr {$index + 1}] end]
  set states [rtlil::get_param -uint $module $cell STATE_NUM]
  set reset [rtlil::get_param -uint $module $cell STATE_RST]
  if {$reset >= $states} {
    lappend unreset $module [rtlil::get_param -string $module $cell NAME]
  }
}

design -load read

foreach {module wire} $unreset {
  puts "fsm_codes: [string trimleft $wire \\] of $module has no reset and keeps its codes"
  rtlil::set_attr -string $module $wire fsm_encoding none
}
