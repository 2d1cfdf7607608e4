# Detailed routing and timing on extracted parasitics

# The detailed router runs in a session of its own, without the global
# router's data, because at full size it needs most of the machine's memory.

source $::env(ESLATE_ROOT)/flow/common.tcl
source $::env(ESLATE_ROOT)/flow/eco_common.tcl

set started [clock seconds]
set ::clock_tree_built 1
load_stage
set_backend_rc
set_propagated_clock [all_clocks]
set report [report_file 6_droute.rpt]
file delete $report

# layers
set top_layer [setting MAX_ROUTING_LAYER]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-$top_layer \
  -clock $::env(ROUTE_CLOCK_BOTTOM_LAYER)-$top_layer

# detailed route
# The make rule stops this step when the violation count stalls.
set drc_report [report_file 6_route_drc.rpt]
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file [report_file 6_route_antennas.rpt]]
write_lines $report [list "droute: $violations violations, $antennas antenna violations" \
  [format "droute: %d s" [expr {[clock seconds] - $started}]]]

# The database is written ahead of extraction, which drops the router's patches.
save_stage

# timing on extracted parasitics
# The timer takes the extracted parasitics only from a SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $::env(ESLATE_SCRATCH)
write_spef $::env(ESLATE_SCRATCH)/6_route.spef
read_spef $::env(ESLATE_SCRATCH)/6_route.spef
write_lines $report [report_stage droute {slow fast}]
write_lines $report [report_clock_arrivals droute]
tee -file $report -append {report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock_expanded}
tee -file $report -append {report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded}
save_layout_image [report_file 6_route.png]
write_lines $report [list [format "droute and extraction: %d s" [expr {[clock seconds] - $started}]]]
