# Flow settings, read by the Makefile, the stage scripts and the floorplan check

# synthesis
export SYNTH_CORNER = WC
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export ESLATE_SYNTH_ARGS = -noabc

# floorplan
export TARGET_UTILIZATION = 50
export DIE_ASPECT = 2.0
export CORE_MARGIN = 2.16
export SRAM_AREA = 14747
export KEEPOUT_SIZE = 20
export MACRO_HALO = 1.08
export MIN_CHANNEL_WIDTH = 8
export SOUTH_PIN_PITCH = 0.192

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYER_EAST_WEST = M4
export PIN_LAYER_NORTH_SOUTH = M5
export PIN_MIN_TRACKS = 4

# power grid
export PDN_M7_PITCH = 10.8
# Signals end on M7, so M8 and M9 carry only the grid. At a pitch of 21.6 um the
# VSS drop at the SRAM in the southwest corner was 3.02% (run ir-grid1).
export PDN_TOP_PITCH = 10.8

# taps
export TAP_DISTANCE = 25

# scan
export SCAN_CHAINS_CLK = 7
export SCAN_CHAINS_PCLK = 1
export SCAN_ENABLE_FANOUT = 32
export SCAN_ENABLE_BUFFER = BUFx4f_ASAP7_75t_L

# placement
export PLACE_DENSITY = 0.55
# Timing-driven: on 592e757's netlist its two passes took 57 minutes, and the
# repair stage then ended at -40.2 ps against -186.4 ps without them (runs
# place-td23 and place-main23). CI places with 0 (make ci-place).
export PLACE_TIMING_DRIVEN = 1
export PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# spare cells
export SPARE_REACH = 30
export SPARE_AREA_PCT = 2.5
export SPARE_REGS_FLOPS = 4

# timing repair
export SETUP_SLACK_MARGIN = 0
# Repair works every failing endpoint. With 0 it worked only the worst one and
# left -157.0 ps and 739 endpoints under -20 ps on the ninth round's RTL, where
# 100 reached -7.4 ps in ten minutes more (runs place-round9b, place-tns10).
export REPAIR_TNS_PCT = 100
export REPAIR_MAX_PASSES = 50

# reports
export CONGESTION_ITERATIONS = 3

# drop analysis
# The chip's bump grid, VDD and VSS alternating, and the width of a bump's pad.
export BUMP_PITCH = 40
export BUMP_PAD = 16
