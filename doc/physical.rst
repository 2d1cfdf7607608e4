eslate-alg physical design
==========================

The block is closed flat in ASAP7 as one rectangle about twice as wide as it is
tall. Its eleven SRAMs stand upright in one row along the south edge, and the
logic fills the band above them and the channels between them. Synthesis is
ORFS's (``make synth``), and every later stage is one of our own Tcl scripts in
``flow/``, run in OpenROAD on the previous stage's database. The outline
figures below come from run place-p2 (P = 2).

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
   * - Synthesis
     - ``flow/config.mk`` (ORFS)
     - ``1_2_yosys.v``
   * - Array flops named by element
     - ``flow/array_sizes.tcl``, ``flow/array_names.py``
     - ``1_synth.v``
   * - Outline, rows, tracks, keep-out, tie cells
     - ``flow/floorplan.tcl``
     - ``2_1_floorplan.odb``
   * - SRAM row
     - ``flow/macros.tcl``
     - ``2_2_macros.odb``
   * - Pins
     - ``flow/pins.tcl``
     - ``2_3_pins.odb``
   * - Taps and end caps
     - ``flow/taps.tcl``
     - ``2_4_taps.odb``
   * - Power grid
     - ``flow/pdn.tcl``
     - ``3_pdn.odb``
   * - Scan flops
     - ``flow/scan_swap.tcl``
     - ``4_1_scan_swap.odb``
   * - Global placement
     - ``flow/global_place.tcl``
     - ``4_2_global_place.odb``
   * - Spare cells
     - ``flow/spares.tcl``
     - ``4_3_spares.odb``
   * - Scan chains
     - ``flow/scan_stitch.tcl``
     - ``4_4_scan_stitch.odb``
   * - Timing repair
     - ``flow/repair.tcl``
     - ``4_5_repair.odb``
   * - Detailed placement and reports
     - ``flow/detail_place.tcl``
     - ``4_place.odb``

Synthesis keeps unpacked arrays as plain flops (``--no-implicit-memories``),
so that kept copies stay apart, and yosys then names each flop by its flat
index in one vector with element 0 at the top. The rtl check reads the same
array as a memory and names it by element, so ``increment[0]`` of a 12-element
array of 5 bits is its ``increment[11][0]``. The rename step reads the RTL with
implicit memories to get each array's size and gives every flop and net of
the array its element name. Only names change (run rtl-rename13). Before
synthesis, ``flow/fsm_codes.tcl`` marks state registers without a reset so
that yosys keeps their codes (run rtl-codes13).

The databases are in ``build/eslate_alg/``. Each stage runs again when the
content of its script, ``flow/common.tcl``, ``flow/settings.mk``, the functional
SDC or an earlier stage's inputs changes. Dates are never used, because a fresh
checkout gives every file a new one. Every tool runs on four threads. The clock
tree, routing and finishing start from ``4_place.odb``.

Outline
-------

The core is sized in ``flow/floorplan.tcl`` from the synthesized netlist. It
holds the placed standard cells and the SRAMs at 50% utilization, where
utilization is standard cells (without fill, taps and decap) plus SRAMs over
the core less the keep-out. The placed cells are the synthesized ones plus what
is already known to come: each DFFHQN becomes an SDFH (26,208 flops, 0.073 um2
each) and the spares add 2.5% on top. The synthesized area is taken after
each tie load has its own tie cell.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Synthesized standard cells
     - 20,501.0
   * - Scan flops over plain ones
     - 1,910.6
   * - Spare cells
     - 560.3
   * - Placed standard cells, as sized
     - 22,971.8
   * - SRAMs
     - 14,747.0

With the 20 x 20 um keep-out, which is not placeable, the core area is::

    (22,971.8 + 14,747.0) / 0.50 + 400 = 75,838 um2

The height is the square root of half the area (194.7 um), rounded to 2.16 um,
which is the least common multiple of the row height (0.27 um) and the M4 track
pitch (0.048 um), so that the rows and the SRAM pins stay on their grids. The
width then follows, rounded up to 0.432 um (site and M5 pitch). Timing repair
adds cells that are not known at this point, so the placed utilization comes
out somewhat above 50% (see the results below).

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Core
     - 390.528 x 194.400 um (75,919 um2)
   * - Core margin
     - 2.16 um on every side
   * - Die
     - 394.848 x 198.720 um (1.99:1)
   * - Keep-out
     - x 372.688 to 394.848, y 0 to 22.160 um

The keep-out is the 20 x 20 um square at the southeast corner of the core,
carried out to the die edge so that nothing runs round it in the margin. It
has a hard placement blockage, an obstruction on every routing and cut layer,
and no rows. The power grid stays out of it because ``pdngen`` honours the
obstructions.

Note that the synthesized area is about 2.9 times the plan's estimate of
7,000 um2, even at P = 2, so the outline is larger than the plan's 300 x 150 um.

SRAM row
--------

The macros stand upright (84 um tall, 16.72 um wide, 42 um for the context
table) at the core's south edge, in data-flow order from west to east. An R0
macro has its M4 pins on its west edge and an MY macro on its east edge. Each
pin edge faces a channel, macros that share buses face each other across one
channel, and each staging macro has a channel of its own. The gap between the
carry buffer and staging carries the south pins.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - x (um)
     - Space to the east
   * - ``ctx_ram``
     - MY
     - 2.160
     - channel, 13.29 um
   * - ``carry_state0``
     - MY
     - 32.184
     - channel, 28.34 um, shared with ``carry_state1``
   * - ``carry_state1``
     - R0
     - 77.274
     - back to back
   * - ``carry_tail0``
     - MY
     - 94.014
     - channel, 28.34 um, shared with ``carry_tail1``
   * - ``carry_tail1``
     - R0
     - 139.104
     - pin gap, 21.94 um
   * - ``u_staging.u_low``
     - MY
     - 177.768
     - channel, 18.17 um
   * - ``u_staging.u_high``
     - MY
     - 212.706
     - channel, 18.17 um
   * - ``flow_bank0``
     - MY
     - 247.644
     - channel, 28.34 um, shared with ``flow_bank1``
   * - ``flow_bank1``
     - R0
     - 292.734
     - back to back
   * - ``flow_bank2``
     - MY
     - 309.474
     - channel, 28.34 um, shared with ``flow_bank3``
   * - ``flow_bank3``
     - R0
     - 354.564
     - 1.40 um to the keep-out

The macros are found by their master and by the name parts above, never by a
full path. The widths are derived in ``flow/macros.tcl``. The row ends one halo
(1.08 um) west of the keep-out, which leaves 369.45 um from the core's west
edge. Of that, the macros take 183.92 um and the pin gap takes the 103 south
pins at 0.192 um (four M5 tracks) plus a halo on each side, 21.94 um. Every
channel gets a floor of 8 um, 0.59 um goes to rounding onto the site grid, and
the remaining 107.00 um is shared out in proportion to the macro pins that face
the channel (139 for the context table, 267 for one 256x128 macro, 534 for a
facing pair). A facing pair thus gets 8 + 107.00 x 534 / 2,809 = 28.34 um. Each macro is placed on the site grid in x
and on the core edge in y, which is a multiple of 2.16 um, so its pins lie on
the M4 tracks in either orientation. Rows stop 1.08 um from every macro.

The kit gives each macro one timing and power view (``fakeram_256x128.lib``,
``fakeram_256x64.lib``), at the typical corner (0.7 V, 25 C). The flow
(``flow/common.tcl``) and the sign-off read these views at both the slow and
the fast corner, and the SDCs derate the macros' delays by 10% in place of the 5% OCV.
Setup and hold on paths that start or end at a macro, and the SRAM and total
power, are therefore estimates.

Pins
----

Pins are placed by query on the edge that their interface names. West and east
pins are on M4 and north and south pins on M5, at least four tracks apart. After
a first global placement the pins are placed again along their own edges to
follow the cells.

Global placement then runs timing-driven and routability-driven at a target
density of 0.55, after one ``repair_design`` on the first placement. Its two
timing-driven passes rebuffer the nets and took 57 minutes on the netlist of
commit 592e757, but they hand the repair stage a placement at -188.4 ps (TNS
-50.1 ns) in place of -840.3 ps (TNS -468.6 ns), and the repair then ends at
-40.2 ps against -186.4 ps (runs place-td23 and place-main23). CI places
without them (``make ci-place``), since its checks do not judge timing, and
the setting is one of every placement stage's inputs. The repair stage
sizes, swaps Vt, buffers and clones on every failing endpoint at the slow
corner, for up to 50 passes. Repairing only the worst endpoint, as the flow
did before, stopped on one path and left the rest as placed (-157.0 ps and 739
endpoints under -20 ps on run place-round9b, against -7.4 ps and none on
place-tns10).

Each SRAM channel that macro pins face gets a soft placement blockage from the
core's south edge to the top of the taller of its two macros, seven in all.
Without them the placer filled the channels with the logic that talks to the
flow banks, the staging macros and the carry tails, and the global-route
estimate overflowed on M4, the pin layer (16,490 in run place-integ2, 490 with
the blockages in run place-chan). The pin gap is left open for the logic of
the south ports. Repair buffers and the spare groups may still stand in the
channels, since a soft blockage holds only global placement. The placer can
also leave a few cells on the keep-out's hard blockage (eight on the RTL of
4c4f4cd), which legalization would move out only at detailed placement, so
global placement moves them just north of it, and the floorplan check on the
stitched database sees the keep-out empty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Edge
     - Range (um)
   * - ``in_*``
     - 148
     - west
     - y 88.32 to 195.48, above the SRAM row
   * - ``out_*``
     - 148
     - east
     - y 88.32 to 195.48, above the SRAM row
   * - ``bind_*``
     - 126
     - north
     - x 59.23 to 256.65, over the converters
   * - ``pinhole_*``
     - 64
     - north
     - x 276.39 to 375.11, over the delta unit
   * - ``apb_*``, clocks, resets, ``scan_*``
     - 103
     - south
     - x 156.90 to 176.69, in the pin gap

Power grid
----------

``VDD`` and ``VSS`` are connected to every cell by ``global_connect``. The M8 and
M9 straps are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, also across the SRAMs' M4 supply bars
     - 0.12
     - 5.4
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
   * - M7
     - vertical straps, joining M6 to M8
     - 0.544
     - 10.8
   * - M8
     - horizontal straps
     - 1.6
     - 10.8
   * - M9
     - vertical straps
     - 1.6
     - 10.8

The default V6 array breaks the kit's via spacing, so the M6 to M7 connection
has a cut pitch of 0.34 x 0.08 um, and the M8 to M9 connection one of
0.114 um. The M7 to M8 vias keep the default array, which has not been checked
by DRC yet. The SRAM grid adds the M4 to M5 vias over each macro. One M5 strap
that falls on the context table's pin edge gets no via to its bars
(``PDN-0110``), and the straps on either side of it do.

The kit gives M8 and M9 no resistance, so a drop analysis in OpenROAD needs
``set_layer_rc`` on them first.

The block is fed from the chip's bump grid, which has a pitch of 40 um in both
directions with VDD and VSS bumps alternating, so each rail has a bump every
56.6 um on the diagonal. Each bump is a 16 um pad that lands on the nearest M9
strap of its net. The static drop is analysed with three feed points per bump
along that strap, 8 um apart, at the workload's power with 2.5 mW added for
each SRAM, and the limit is 3% of the supply on each rail.
``flow/power_sources.tcl`` writes the feed points from the final layout into
``signoff/power_sources.toml``, which the sign-off configuration includes. On
the die of 396.1 x 198.7 um the grid gives 25 VDD and 24 VSS bumps.

Signals end on M7, so M8 and M9 carry only the grid, and their straps are
twice as dense as M7's. With the straps at 21.6 um, the first full pass read
2.29% on VDD and 3.02% on VSS, worst at the context table's SRAM in the
southwest corner, where the nearest VSS bump is about 39 um away and the
current crosses that distance on M8. At 10.8 um the same layout read 1.72% and
1.95% (run ir-grid1).

Scan
----

Synthesis maps every flop to DFFHQNx1, with DFFHQx4 barred because it has no
scan twin. ``flow/scan_swap.tcl`` replaces each DFFHQN with the SDFH of the same
drive and Vt, which has the same D to QN function, and keeps its name and
nets. The RTL has no asynchronous reset, and no ASAP7 scan flop has one. The
clock gates already take ``scan_en`` as their test enable. SE and SI stay open
until the chains are stitched, because a scan enable with a load on every flop stalled
the timing-driven placer.

After global placement, ``flow/scan_stitch.tcl`` sorts the flops by the clock
that reaches them and stitches eight chains by location, seven on ``clk`` and
one on ``pclk``, so that no chain mixes clocks. The clk flops are split into
seven strips of equal count from west to east. Each chain starts at its
``scan_in`` pin in the pin gap, runs north along the west half of its strip and
comes back south along the east half, taking the flops in bands of 5.4 um in
alternating directions. The first stage of each synchronizer goes into its
chain right before the second stage that it feeds (for the clk reset, the first
of the second stage's copies), so no chain ends on it. The RTL ties ``scan_out`` low through a port
buffer, and the stitch moves that buffer's input from the tie to the chain's
last flop. Every SE then joins ``scan_en`` through a two-level tree of BUFx4f
cells, each driving 32 loads in chain order, so that each buffer serves flops
that lie together. The timer holds ``scan_en`` constant in both modes and
repair leaves constant nets alone, which is why the tree is built here. SDFH has only QN, so the chains invert at every flop. The chain
order is written to ``reports/scan_chains.txt``, and the order after the tree
(see below) to ``reports/scan_order.txt``.

Spare cells
-----------

Spare groups are added after global placement, so that they sit among the
placed cells, and before the chains are stitched, so that their flops join
them. A group holds equal numbers of NAND2, NOR2, INV, XOR2, XNOR2, AO22 and
AOI22 (the two AO cells serve as muxes, because the kit has no mux cell), one
SDFH on ``clk`` and a TIELO that holds every input low. The gates, ties and tie
nets are ``dont_touch``, and the flops are not, so that the clock tree can
reach them.

The groups stand at the centres of a grid of tiles whose half-diagonal is
26 um, which leaves 4 um of the 30 um reach for legalization and spread. A
centre that falls on an SRAM or the keep-out moves to the nearest placeable
point, and then any point of a 2 um raster that is still more than 26 um from a
centre gets a group of its own. The number of each gate in a group is the least
that brings all groups to 2.5% of the standard-cell area at that point, which
leaves room for the growth in repair before the 2% target. The register block
gets four more clk spare flops at its centre, for the B1 status bit, and the
APB bridge gets one pclk spare flop.

Results
-------

The latest placements are runs place-round12 (runs/round12.rst), of commit
0cfccbd's RTL: setup WNS -4.4 ps and TNS -46.3 ps after repair and detailed
placement, against the specification's aim of 44 ps, with 177,038 standard
cells (25,844 um2), 11.6% SLVT and 51.2% utilization, and place-integ12b, of
commit 579ce75's RTL on a die of 405.6 x 203.0 um: setup WNS -37.6 ps and TNS
-94.6 ps, with 177,715 standard cells (25,946 um2), 11.2% SLVT and 51.3%
utilization.
Earlier placements of older RTL, with repair of the worst endpoint only, are
recorded in the runs table.
The first full placement of the P = 2 netlist, run place-p2 (163,143 cells),
gave these results at the slow corner, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup WNS, TNS
     - -435.6 ps, -1,369 ns
   * - Standard cells
     - 171,878, of them 26,286 flops and 4,752 spares (23,676 um2)
   * - SLVT share
     - 12.3% of the standard cells
   * - Utilization
     - 50.9%
   * - Global-route overflow, before the clock tree
     - 422 (23.5% of the resources used)
   * - Run time, four threads
     - synthesis 725 s, floorplan to scan flops 220 s, global placement 534 s,
       spares and chains 104 s, repair 423 s, detailed placement and reports 282 s

That first placement missed the setup aim by about 400 ps on paths of 15 to
26 levels in the scanner's record select, the delta unit's pipeline, the
re-serializer's staging pointers and the converter to re-serializer text
hand-off, which later RTL rounds staged. The reports are in ``build/eslate_alg/reports/``:
``place_timing.txt``, ``place_paths.txt``, ``place_area.txt``,
``place_congestion.rpt``, ``scan_chains.txt`` and ``place.png``.

Clock tree, routing and finishing
---------------------------------

These stages are in ``flow/backend.mk`` and start from ``4_place.odb``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
   * - Clock trees, SRAM clock pins, clock-net slew, balance
     - ``flow/cts.tcl``
     - ``5_1_cts_tree.odb``
   * - Chain order by clock leaf, test control trees, repair at both corners
     - ``flow/cts_repair.tcl``
     - ``5_cts.odb``
   * - Global route, repair on its parasitics
     - ``flow/route.tcl``
     - ``6_1_groute.odb``
   * - Detailed route, extraction, timing report
     - ``flow/droute.tcl``
     - ``6_2_droute.odb``
   * - Timing ECO on extracted parasitics, incremental route
     - ``flow/eco_timing.tcl``
     - ``6_3_eco.odb``
   * - Fill, supplies, GDS
     - ``flow/finish.tcl``
     - ``6_final.odb``, ``6_final.gds``
   * - Hand-off views, one corner a session
     - ``flow/views.tcl``
     - ``views/``
   * - B1 metal-only patch
     - ``flow/eco_b1.tcl``
     - ``build/eslate_alg_b1/6_final.odb``

Before the tree, a clock gate whose registers lie in groups more than 50 um
apart gets a copy for each further group, placed at that group's centre. A
copy shares its gate's enable net, which then runs unbuffered to it, so
``repair_design`` runs right after the split. On run cts-split22 it put 57
buffers in 24 such nets, and the worst slack before the tree repair went from
-335.0 ps to -223.9 ps.

The trees are built of BUFx12 in LVT, characterized to 60 ps of slew at the
slow corner, with clock wires estimated on M5. The SRAM clock pins come off the
net before the tree, since the builder would give them a macro tree of their
own clocked well ahead of the registers, and each is then driven by a buffer of
its own from the net that drives the register leaf nearest to it. A buffer goes
right at each clock pin. The SDC is then read again with ``clock_tree_built``
set, so that the port budgets count from the built tree.

The builder leaves some clock nets slow: the kit's ICGx1 gates driving the
root buffer of their own subtree, leaf nets behind gates that spread over up
to 120 um, and trunk nets whose driver stands far from its loads. On
route-round11d one leaf input under the delta unit's ``held_clk`` gate read
255 ps on routed wires. Before the balance, every clock net with a load over
50 ps at the slow corner on placement estimates is mended by the first of
these that fits, in one round. A gate whose own output is within
10 ps of the limit takes the next ICG size. A net whose driver is farther from
its loads than they spread gets one BUFx12 between them. Any other net has its
loads split in two across the longer side of their box, each half behind a
BUFx12 of its own. The 10 ps below the limit are left for the routed wires. On
the tree of run place-round12 (probe slew12) the first round mended 88 of the
93 clock nets over 50 ps with 130 buffers and 25 larger gates. Further rounds
mend the rest, but on cts-round12a four rounds strung up to five new buffers
in a row on the re-serializer's ``merge_clk`` branches, whose registers spread
over 185 um, and made them 100 ps late against the balance target, so one
round is kept. The buffer at each
clock pin is a BUFx12, since the root's BUFx24 read 61.6 ps at its input
behind the port's BUFx2 driver.

The builder balances the gated branches against the ungated register tree from
its own delay estimate, and on this design it missed by up to 100 ps (runs
cts-integ3 and cts-bal2, runs/cts-balance.rst). We therefore balance the tree
again from the timer's slow-corner arrivals. The builder's delay buffers that
drive a single pin come out, and each clock buffer or clock gate gets BUFx4
pads at its input for the deficit of its earliest register against the 97%
point of all arrivals, less what its parents already got. Registers on a trunk
net beside later branches get a BUFx12 of their own. The step is re-timed after
each round, for up to five rounds. It took the slow-corner spread from 175 to
72 ps and halved the hold misses on cts-integ3's tree. Setup and hold are then
repaired at the slow and fast corners together. Setup repair is capped at 50
passes, as at placement, since on paths that no sizing can mend it would run
for hours at this size.

The chains are stitched by location before the tree, so a chain often hops
from a register under a clock gate to an ungated one, and on cts-tns10 16,139
SI pins were short of the hold margin before any other repair. Once the tree
is built, the second tree stage orders each chain again. Within each half of a
chain (north on the west side, south on the east side) the flops of one clock
leaf follow each other in their old order, and the leaves come in the order of
their flops' mean place in the old chain, so the chain keeps its course and its
ends. A synchronizer's first stage keeps its place right before its second
stage. Each chain keeps its flops, its scan pins and its SE nets. On
cts-round12 the chain wire grew from 64.2 to 126.2 mm (Manhattan), the
fast-corner hold TNS before any hold buffer fell from -141.7 to -40.7 ns,
2,203 SI pins were left short of the margin, and the tree stages needed
4,328 hold buffers in all where cts-round10 needed 30,421. All eight chains
flush in simulation after global routing (route-round12).

The timer holds ``scan_en`` and ``scan_mode`` constant in both modes, so no
repair buffers them. ``scan_en`` drives every clock gate's test enable and the
second level of the enable tree, 239 clock gates and 31 buffers across the die
from its port, and route-round11d read 9.29 ns of slew at one clock gate. After
the chain order, the net past each port gets a tree of BUFx4f with at most
eight loads a buffer, its loads split in halves across the longer side of their
box.

Hold repair comes after setup repair. The timer's hold repair left about 2,500
SI pins up to 60 ps short on cts-round8's tree. Each SI pin that is short of the hold margin therefore first
gets a string of BUFx2 of its own at the pin, one for each 16 ps of shortfall,
re-timed after each round (``repair_scan_input_hold``). On cts-round8's tree
that took 9,127 buffers in four rounds and cleared every SI miss without any
change in setup (probe hold-si1). At global route the step is not used: its
buffers are made in odb, outside the resizer, and the incremental global route
then stops on the parasitics (EST-0104, run route-tns10), so hold there is
left to the timer's repair.

Registers on port paths must lie within 5% of the period (44.5 ps) of their
clock's mean arrival at every corner. On run full-1 the ingress registers near
the west edge sat on short branches, 292 of them more than 30 ps ahead of the
mean at the slow corner and 146 more than 44.5 ps. Before repair, and again at
global route, each leaf net that drives port registers more than 30 ps early
gets a buffer ahead of them, for up to four rounds. The 14.5 ps left to the rule
covers the drift that repair and routing bring. Only early registers can be
mended this way. On the tree of the reduced RTL (run cts-integ2) the port
registers were up to 68.3 ps late, and the step added nothing.

Signals are routed on M2 to M7 and clocks on M4 to M7, with the global router's
capacity reduced by 0.5 on M2 and 0.4, 0.3, 0.2, 0.15 and 0.15 on M3 to M7.
Repair runs again on global-route parasitics, capped at 20 passes and at the
worst 20% of the violating endpoints for setup, and at buffers for 2% of the
instances and 1,200 iterations for hold, since on route-round11 the hold
repair stopped improving near iteration 1,100 and then spent 40 minutes on one
scan input. The hold misses left then go to the ECO stage. The kit has neither antenna rules
nor a diode cell, so antenna repair is skipped and ``check_antennas`` runs after
detailed routing. The detailed router runs to its own limit of 64 iterations
and stops early once no violation is left. The make rule stops it, and fails
the stage, once its violation count has not reached a new low for ten
iterations after the twentieth. The same watch runs over the incremental routes
of the timing ECO and of B1's layout patch. The database is written before
extraction, which drops the router's patches.

The timing ECO extracts the routed design and repairs hold and then setup on
those parasitics, capped at ten passes each and at buffers for 1% of the
instances. New and resized cells are legalized with every other cell locked,
every net on a new, resized or moved cell loses its wires, and the global and
detailed routers then route those nets alone. The finishing
stage places fill, lifts ``dont_touch`` around ``global_connect`` so that the
spare gates get their supplies, fails on any supply pin left on no net, and
streams the GDS with KLayout. The SRAMs have no layout in the kit and stay empty
cells in the GDS.

Each detailed-routing iteration of the full design takes up to an hour and
most of the machine's memory, so a clean-checkout route can take several
hours. ``ECO_TIMING`` of 0 passes the routed database to the finishing stage
unchanged, which saves the ECO's own incremental route while the flow is being
worked on.

For a first pass that only has to reach the GDS, ``CTS_REPAIR_PASSES`` and
``ROUTE_REPAIR_PASSES`` of 0 skip setup repair after the tree and at global
route, and ``CTS_HOLD_BUFFER_PERCENT`` and ``ROUTE_HOLD_BUFFER_PERCENT`` of 0
skip hold repair, and ``ROUTE_REPAIR_DESIGN`` of 0 skips the slew and
capacitance repair at global route, which took 45 minutes at full size. The
committed settings keep every repair. Global and detailed routing run in
sessions of their own, since the detailed router needs most of the machine's
memory at full size.

Run full-1 (runs/full-1.rst) built the clock tree of the full design, and run
route-full1 (runs/route-full1.rst) took it through global routing and repair.
Run route-chan (runs/route-chan.rst) took the channel-blocked placement
through global routing without overflow and into detailed routing, which was
stopped in its first iteration when it held 40 GB of the machine's 47. Run
route-integ3 (runs/route-integ3.rst) took the reworked RTL through the
detailed router's first iteration in 85 minutes, with 59,601 violations left
and 47.8 GB at its peak, and was stopped in the second. Run route-integ3d (runs/route-integ3d.rst)
then took route-integ3's saved global route through two detailed-routing
iterations in 3 hours 2 minutes, with 8,804 violations left, and on through
fill, the GDS, the views and the whole sign-off run. Detailed routing has run
to a clean end only on the smaller route-trial database (runs/backend.rst).
Run route-round12 (runs/round12.rst) took the tree with the slew step and the
chain order through global routing and repair in 51 minutes, with no overflow
and setup and hold within 7 ps at both corners.

Checks
------

``make ci-flow`` builds through the stitched chains and runs two checks on
that database. ``flow/check.tcl`` reads both SDCs, each in its own session, and
fails on a query that matches nothing, an exception that matches no path, a
path between ``clk`` and ``pclk`` that no ``set_max_delay`` bounds, or an
endpoint that ``check_setup`` calls unconstrained. In shift mode, OpenSTA passes
no clock through an ICG whose SE is held at 1, so endpoints that are
unconstrained only while ``scan_en`` is held are counted apart. The same check
holds every SRAM to being fixed, in the core, on the manufacturing grid, with
its pins on the M4 tracks and without overlap, runs ``check_placement`` once
the cells are legal, and fails on any supply pin that is off its net or a net
that fails ``check_power_grid``.

``scripts/check_floorplan.tcl`` reads the database into a list of facts
(``reports/floorplan.facts``) and holds them and ``flow/settings.mk`` to the
targets: utilization of 50% within 5 points, a die of 1.8:1 to 2.2:1, nothing in
the keep-out on any layer, each pin on its edge and layer, each macro R0 or MY
with its pin edge facing a channel of at least 5 um and in data-flow order,
eight chains (seven clk and one pclk) each ending at its ``scan_out`` and not
on a synchronizer's first stage, every flop in one chain, signals only on M1 to
M7, and spare groups within 30 um of every core point at 2% of the cell area or
more. The chain trace follows buffers and inverters from each QN to the next
SI, because repair can put them on a chain's nets. ``make check-floorplan-bad``
runs the check on ``tests/cases/floorplan_bad.facts`` with
``tests/cases/settings_bad.mk`` and passes only if every rule rejects them.

Sign-off scripts
----------------

The signoff command judges timing, DRC, LVS, power and the rest of the
layout. Three scripts of our own cover what it does not measure, and a fourth
compares B1's layout with A0's. Each has a target in ``flow/signoff.mk`` and a
bad case in ``tests/cases/`` that its ``-bad`` target must see rejected.
``make check-signoff`` runs the first three checks on A0, ``make check-b1``
runs them with the XOR and the SLVT and spare checks on B1, and
``make check-signoff-bad`` runs the four bad cases.

Scan flush
~~~~~~~~~~

``make check-scan-flush`` shifts a pattern through every chain of the netlist
in simulation. ``scripts/scan_chains.tcl`` reads ``SCAN_FLUSH_DB`` (by default
``6_final.odb``), writes its netlist with ``write_verilog`` without taps, fill
and decap, and traces each chain from its ``scan_in`` pin through SI pins,
buffers and inverters to ``scan_out``. The trace gives each chain's length and
its inversions, one for every SDFH (which has only QN) and one for every
inverter. The lengths must equal those in the stitch report
(``SCAN_STITCH_REPORT``, by default ``reports/scan_chains.txt``). The stitch
gives each scan-enable buffer and its output net the same name, which Verilog
does not allow in one scope, so the script renames those nets before it
writes the netlist. The database itself is not written.

The cell models are built in ``build/scan_flush/models/`` by Yosys, whose
``read_liberty`` gives each cell of the kit's Liberty files its function.
Yosys leaves out the clock gates, so ``scripts/icg_models.v`` models ICGx1 by
hand from its statetable (an enable latch open while CLK is low, with ENA or
SE). The SRAMs use the kit's models with the changes described under the
reset check, and with their corruption on unknown inputs turned off, because
the SRAM inputs carry the chains' bits in shift.

The testbench holds ``scan_en``, ``scan_mode``, ``rst_n`` and ``presetn`` high
and every other input low, and runs ``clk`` and ``pclk`` at the 10 ns shift
period. Each chain gets its own 32-bit LFSR sequence at ``scan_in``. From the
shift after the chain's length on, every bit at ``scan_out`` must equal the
bit shifted in that many cycles before, inverted where the chain has an odd
number of inversions. A chain that is shorter or longer than traced, joined to
another chain, loaded through D or not clocked gives wrong bits. Each chain is
checked for the longest chain's length plus 64 bits, and one PASS or FAIL line
is printed for each.

The simulation runs in Verilator. Icarus had not finished the flush of the
route-trial netlist (about 55,000 instances) after three minutes, and the
current netlist is three times larger. Verilator is two-state, so a flop that
is never clocked holds its start value instead of X, which still breaks the
pattern.

.. list-table::
   :header-rows: 1

   * - Database
     - Chains
     - Result
     - Run time, two threads
   * - ``4_4_scan_stitch.odb`` of the current RTL (172,676 standard cells
       without taps)
     - seven clk chains of 3,744 to 3,746 flops and a pclk chain of 71, equal
       to the stitch report
     - PASS, 3,810 bits in order on every chain
     - 219 s, of which about 185 s build the Verilator model (3.1 GB)
   * - ``6_final.odb`` of run route-trial
     - 986 to 988 flops on clk and 86 on pclk, no stitch report kept
     - PASS, 1,052 bits on every chain
     - 89 s

As a probe, the SE of the 1,000th flop of chain 3 was tied low in a copy of
the stitched netlist. Chain 3 then failed with 1,906 of 3,810 bits wrong, and
the other chains passed.

The bad case ``tests/cases/scan_flush_bad.v`` has eight chains of three
flops. Chain 2 has a flop whose SE is tied low, and chain 5 is clocked
through a gate that stays closed in shift. The trace finds both chains whole,
so only the simulation can fail them. Chain 4 passes an inverter and must
pass. ``tests/cases/scan_flush_bad.expect`` lists the lines that
``make check-scan-flush-bad`` requires.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``make check-reset-x`` simulates the RTL of design.json's file list in Icarus
and fails when a reset leaves a control output unknown. Icarus does not take
some of the RTL's SystemVerilog (unpacked array parameters and unpacked
function ports), so ``scripts/check_reset_x.py`` first elaborates the RTL with
Yosys (``read_slang --no-proc``) and writes it back as one flat Verilog module.
The processes are kept, so every if and case statement keeps its four-state
meaning, and an X condition takes the else branch as it does in the RTL under
Icarus. The ICG model is the one above. The kit's SRAM models OR the write
data into the old word, which leaves an unknown word unknown after every
write, and carry specify paths that Icarus rejects, so the check copies them
into ``build/reset_x/models/`` with a plain write and without the specify
block. Their read data is X in every cycle without a read, as in the kit's
model.

The testbench runs ``clk`` at 889 ps and ``pclk`` at 5 ns, holds every other
input low, and applies four resets in turn. Each reset is held for the
specification's minimum in cycles of its own clock (5 for ``rst_n``, 4 for
``presetn``).

.. list-table::
   :header-rows: 1

   * - Case
     - Resets
   * - 1
     - ``rst_n`` and ``presetn`` together from power-up
   * - 2
     - ``rst_n`` alone, with ``pclk`` logic running
   * - 3
     - ``presetn`` alone, with ``clk`` logic running
   * - 4
     - ``rst_n`` and ``presetn`` together

After each release, every control output is sampled at every falling edge of
each clock for 1,500 ns, which covers the 256-cycle clear and the
1,024-cycle binding drain after ``rst_n``.
Control outputs are the output ports whose last name part is valid, ready,
req, request, err, error or slverr, with or without a leading p (as in
``apb_pready``). For eslate_alg they are ``in_ready``, ``out_valid``,
``bind_req_valid``, ``pinhole_valid``, ``apb_pready`` and ``apb_pslverr``. One
X or Z fails the case. On the RTL of commit cfaf971 all four cases pass, in
107 s.

As a probe, the reset of ``apb_pslverr`` in ``alg_apb_bridge`` was removed in
a copy of the RTL under ``build/``. All four cases then failed on
``apb_pslverr``.

The check leaves some things out. The inputs stay idle, so no reset falls in
mid-traffic, data outputs are not judged, and a glitch between two falling
edges is not seen. The testbench does reset the engine in mid-traffic, but in
Verilator, which is two-state, so no four-state run covers that case.

The bad case ``tests/cases/reset_x_bad.sv``, with its file list in
``tests/cases/reset_x_bad.json``, has an ``out_valid`` without reset that
only takes its own value while the input is idle. Both of its cases fail.

Layout check
~~~~~~~~~~~~

``make check-layout`` reads ``CHECK_LAYOUT`` (by default ``6_final.odb``, the
database that the other back-end checks read) or a DEF, and holds it to three
rules.

.. list-table::
   :header-rows: 1

   * - Rule
     - Fails when
   * - Utilization
     - Standard cells without fill, taps and decap, plus SRAMs, over the core
       less the 20 x 20 um keep-out, are above ``TARGET_UTILIZATION`` plus
       5 points (55%)
   * - Pins
     - A signal port has no pin, or a pin off its edge or layer
   * - Keep-out
     - A cell, routing wire or via, special wire or via, pin or fill shape
       overlaps the keep-out square, carried out to the die edge

The specification gives 50% utilization with no tolerance, so the check uses
the floorplan check's 5 points. The floorplan check already holds the placed
design within 5 points of 50% both ways, and the back end then adds clock and
hold buffers, so this check keeps only the upper bar. The pin rules are in
``scripts/floorplan_rules.tcl``, which the floorplan check sources as well.
The keep-out's placement blockage and routing obstructions are the only
shapes allowed in it, and a shape that only touches its edge does not count.
On a database without routing, the wire, via and fill parts find nothing to
judge.

.. list-table::
   :header-rows: 1

   * - Database
     - Utilization
     - Pins
     - Keep-out
   * - ``4_4_scan_stitch.odb`` of the current RTL
     - 50.7%
     - 589 ports on their edges
     - clear
   * - ``6_final.odb`` of run route-trial (routed, with filler cells)
     - 52.6%
     - 589 ports on their edges
     - clear

There is no routed database of the current RTL yet, so the wire and via
parts have run only on the route-trial database, where 1,227 cells, 183 wire
and via shapes and 154 special shapes lie within 2 um of the keep-out and none
in it. That database has no fill shapes, so the fill part has run only on the
bad case. The
bad case ``tests/cases/layout_bad.def`` holds two SRAMs that fill 65.6% of a
small core, a cell, an M2 wire and an M3 fill shape in the keep-out, and
``in_valid`` on the east edge. ``make check-layout-bad`` requires a failure
line for each.

XOR against A0
~~~~~~~~~~~~~~

``scripts/check_xor.py`` XORs B1's GDS against A0's, layer by layer, in
KLayout. B1's layout patch writes ``6_final.area`` beside its database, with
the box of each net that it rerouted: the net's terminals in B1 and the pins
that it lost from A0. A difference passes only within 2 um
(``XOR_MARGIN``) of one of these boxes, since the router may take a detour or
move a nearby wire while it connects the patched nets. The cells and their
places below M1 are held to A0's by the sign-off's frozen check. The bad case
``tests/cases/xor_start.def`` and ``xor_patched_bad.def`` move one wire inside
its area box and one outside it, and ``make check-xor-bad`` needs the first
to pass and the second to fail. The check has not run on a routed patch yet,
so the margin is untried.
