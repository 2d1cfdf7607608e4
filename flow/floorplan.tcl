# Outline, rows, tracks, keep-out and tie cells

source $::env(ESLATE_ROOT)/flow/common.tcl

read_libraries
read_lefs
read_verilog $::env(ESLATE_INPUT)
link_design eslate_alg
read_sdc $root/constraints/func.sdc

# core size
# The core holds the cells and the SRAMs at the target utilization, plus the
# keep-out, which is not counted as placeable.
set cell_area [standard_cell_area]
set sram_area 0
foreach inst [macros] {
  set master [$inst getMaster]
  set sram_area [expr {$sram_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
if {abs($sram_area - [setting SRAM_AREA]) > 1} {
  error "SRAM area is $sram_area um2, the plan has [setting SRAM_AREA]"
}

# The placed cells are larger than the synthesized ones by the scan flops and
# the spares, both known here, so the core is sized for them too. Growth in
# timing repair is not known until placement.
set scan_growth 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_growth [expr {$scan_growth + [to_um [expr {[$scan getWidth] - [$master getWidth]}]] * [to_um [$master getHeight]]}]
  incr flops
}
set spare_area [expr {($cell_area + $scan_growth) * [setting SPARE_AREA_PCT] / 100.0}]
set placed_area [expr {$cell_area + $scan_growth + $spare_area}]

set keepout [setting KEEPOUT_SIZE]
set utilization [expr {[setting TARGET_UTILIZATION] / 100.0}]
set core_area [expr {($placed_area + $sram_area) / $utilization + $keepout * $keepout}]

# Heights snap to 2.16 um, the least multiple of the row (0.27) and the M4
# track pitch (0.048), so that rows and the SRAM pins stay on their grids.
# Widths snap to 0.432 um, the least multiple of the site (0.054) and the M5 pitch.
set margin [setting CORE_MARGIN]
set aspect [setting DIE_ASPECT]
set core_height [expr {2.16 * round(sqrt($core_area / $aspect) / 2.16)}]
set core_width [expr {0.432 * ceil($core_area / $core_height / 0.432)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "floorplan: synthesized cells %.1f um2, scan growth %.1f um2 (%d flops), spares %.1f um2" \
  $cell_area $scan_growth $flops $spare_area]
puts [format "floorplan: placed cells %.1f um2, SRAM %.1f um2, utilization %.0f%%" \
  $placed_area $sram_area [expr {100 * $utilization}]]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2, keep-out %d um2), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {$keepout * $keepout}] \
  $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

# keep-out
lassign [keepout_box] kx0 ky0 kx1 ky1
set block [ord::get_db_block]

# Rows that reach the keep-out end at its west edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[to_um [$box yMin]] >= $ky1 || [to_um [$box xMax]] <= $kx0} continue
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {([to_dbu $kx0] - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

odb::dbBlockage_create $block [to_dbu $kx0] [to_dbu $ky0] [to_dbu $kx1] [to_dbu $ky1]

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer [to_dbu $kx0] [to_dbu $ky0] [to_dbu $kx1] [to_dbu $ky1]
}

puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f" $kx0 $ky0 $kx1 $ky1]

# tie cells
# Each tie load gets a tie cell of its own, which placement puts beside it.
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

save_stage
