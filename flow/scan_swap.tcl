# Scan flops in place of the plain ones

source $::env(ESLATE_ROOT)/flow/common.tcl

load_stage

# Synthesis maps every flop to DFFHQN, since DFFHQx4 has no scan twin. SDFH
# has the same D to QN function with a scan mux in front, so each flop is
# replaced by the SDFH of its drive and Vt, keeping its name and nets. The RTL
# has no asynchronous reset, and no ASAP7 scan flop has one. SE and SI stay
# open until the chains are stitched after placement, because a scan enable
# with 30,000 loads stalled the timing-driven placer.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name] && ![regexp {^(DFFHQN|SDFH)x\d_ASAP7_75t_\w+$} $name]} {
    error "scan swap: no scan flop for [$inst getName] ($name)"
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

global_connect
puts "scan swap: $swapped flops"

save_stage
