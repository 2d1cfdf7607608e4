# eslate-alg

eslate-alg is the application-level gateway (ALG) rewrite engine of a firewall
chip: one block, instantiated once per port group. It takes TCP segments of FTP
and SIP control flows as a 128-bit stream, finds the address and port text that
NAT must translate (FTP PORT, EPRT, 227 and 229 replies, SIP Via and Contact,
SDP `c=` and `m=`), fetches each external binding from the NAT mapping table over
a tagged request/response link, writes the new text in, and fixes the checksum,
Content-Length and the sequence and acknowledgment numbers of later segments.
Fields that announce a data or media flow give a pinhole-create message. The
block is closed flat in ASAP7 with eleven SRAM macros, clk at 889 ps and APB on
pclk at 5 ns, and revision B1 is a metal-only respin of it.

![placed layout](runs/layout.png)

The tenth round's RTL after detailed placement (run place-round10, commit
b031f30): the eleven SRAMs in one row along the south edge (blue), the
keep-out at the southeast corner (red), the M8/M9 straps, the spare groups
(orange) and flops in green. Die 405.2 x 203.0 um. Soft blockages keep the
logic out of the channels that the SRAM pins face. The same placement after
the tree and routing (run route-round11d) is in runs/round11.rst.

## Status

Not signed off. Each figure below names the run and commit it comes from. The
RTL of this landing is that of the last one: the ninth timing round with the
tenth round's two gate enables (commits b4c31cf, 4e2aa8f) and the rule for a
malformed Content-Length value (55da26e, ded0433). This landing shortens the
testbench's runs and adds a bounded proof of the flow delta's overflow rule.
`.ci/run` of commit f5ea45e, which has this RTL, the new cases and the flow
settings, passed from a clean clone in 33 minutes (6 passed, 0 failed),
beside the sign-off runs of the routed layout. Later commits change only the
run records, the README, signoff/pending and the power sources file that the final layout
writes.

The routed layout of this landing is of commit b031f30's RTL (the tenth
round's gate enables without the scanner's Content-Length change), with the
flow of commit 5f51b20: cts-round10's tree, global routing with repair
(route-round11) and one iteration of detailed routing, fill and the GDS
(route-round11d). On extracted parasitics its setup WNS is -22.5 ps at the
slow corner, inside the specification's 5% of the period, and hold is met at
the slow corner (+3.9 ps) and missed by 49.1 ps at the fast one, on scan
inputs under a gated clock leaf whose slew is also the worst of the tree.
The router stopped after iteration 0 with 59,579 violations, so DRC and LVS
fail. The sign-off run on this layout ran as five groups side by side
(runs/round11.rst); its routing, electrical, clocks, sdc, constrained and
exceptions checks had not reported when this landing was written, and their
figures in signoff/pending come from sign-off's own timing reports.

RTL freeze stands at commit 121dc23, and every RTL change since names the
report that asked for it: the placed unit paths for the eighth and ninth
rounds, the tree-stage paths for the tenth round's gate enables, the
crossings check for the reset synchronizer, and the SIP rules for the
Content-Length changes. A trial of beat-packed staging for the throughput
goal (15.727 bytes a cycle) was not merged, because it reaches neither goal
and costs a mutant and 1,214 cells. The placed standard-cell area is 25,804
um2 (176,914 cells, run place-round10), and 29,506 um2 on the routed layout
with the tree and its hold buffers (route-round11d); with the SRAMs' 14,747
um2 the floorplan's 50% core is 400.9 x 198.7 um and the die 405.2 x 203.0
um (82,275 um2). The die grows with the RTL until the goal on `die_area_um2`
joins the limits.

Closed:
- the specification, interface specification, design-review table and the
  two Murphi models (`make model`, 21 runs as expected);
- the full RTL at P = 2 (runs/synthesis.rst): 147,874 synthesized cells
  without buffers and ties, under the bar of 150,000 (sign-off size check on
  place-round10's synthesis);
- the reference model and the twelve-run testbench; every run passes, and
  the runs take 28.9 s together on a free core against 40 s (194,599 cycles,
  doc/verification.rst, Run time). The Content-Length rule is complete: one
  to five digits before the CR, and any other value puts the message outside
  one segment (runs/round10.rst);
- placement timing: setup WNS -3.2 ps and TNS -11.0 ps after repair and
  detailed placement (place-round10), against the aim of -44 ps;
- constraints for `func` and `shift`, and the flow through synthesis,
  floorplan, power grid, scan, global placement, spares, chains, repair,
  detailed placement, the clock tree with its balance, port register balance,
  scan input hold buffers and repair, global routing with repair, detailed
  routing, fill, the GDS and the hand-off views, each stage run on this
  commit b031f30's netlist (runs/round10.rst, runs/round11.rst);
- global routing of the tenth round's tree (b031f30): overflow 0 at 31.3% of the derated
  resources, setup -26.1 ps and hold -7.4 ps (SS) after repair
  (route-round11);
- routed setup timing within the specification's 5% of the period: -22.5 ps
  at SS on extracted parasitics, hold +3.9 ps at SS (route-round11d);
- on route-round11d's layout the sign-off checks structure, equiv, gatesim
  (24 of 24 on the synthesized and final netlists), crossings (every
  crossing listed, 7 of 7), placement, grid, macros, power (123.0 mW) and ir
  (2.05% drop) pass, and the project's SLVT share (10.15%), spare-cell
  (2.20%, 23.4 um) and scan flush (all eight chains) scripts pass;
- the project's own post-layout scripts, each seen to fail on its bad case in
  CI, and coverage in CI (99.7% of lines, 99.1% of branches).

Open (each with its figure in signoff/pending or below):
- detailed routing stopped after its first iteration on this pass, to leave
  time for the sign-off run (route-round11d: 59,579 router violations), so
  the deck finds markers in 15 rules on 173 of 861 windows (M4 bends and
  spacing near (240, 150) um among them) and LVS finds 2,950 shorts. Two
  iterations take about three hours of the whole machine;
- hold at the fast corner: -49.1 ps on extracted parasitics, on scan inputs
  (the spare flop `spare_2_flop` under a slow register-tree leaf and the delta
  unit's `held_sd` flops under its `held_clk` gate). The route stage's hold
  repair spent 40 minutes and 1,573 buffers without mending them, and the
  timing ECO is off;
- clock-pin slew: 355 of 40,904 clock pins over 60 ps at SS and 221 at the
  typical corner, worst 255.0 ps at a leaf buffer under the delta unit's
  `held_clk` gate (route-round11d, project clock-slew script);
- utilization 55.9% on the routed layout against the layout script's 55%
  (project layout script), with about 3,000 um2 of scan input hold buffers
  (25,033 on cts-round10's tree) because the chains are stitched by location
  and hop between gated and ungated clock branches;
- the rtl check fails on the full design (11,596 of 30,378 registers differ
  on route-round11d's netlist, 64 SRAM inputs and out_bytes[3:0]), and the
  synthesized netlist fails in the same way. Most of it comes from the names
  of array flops, which the check takes by element and synthesis by flat
  index. With the array flops of the synthesized netlist renamed by element,
  145 of 31,364 registers differ and the outputs and SRAM inputs pass. The
  rename is not in the flow yet, and the rest, in the scanner's first pick
  and the dispatch's record buffer, is not found (runs/rtl-check12.rst);
- B1's layout patch and its sign-off have not run; B1's RTL patch and its
  synthesis ran on this RTL (route11's build), the layout patch needs another
  detailed-routing session of the whole machine;
- throughput: 15.66 bytes a cycle against 16. Every stall of the workload
  window is the staging writer, and beat-packed staging (a trial, not
  merged) reaches 15.727 with the re-serializer's staging reads as the next
  limit (runs/round11.rst);
- latency after a field that does not parse: up to 22 cycles against 14
  (`bench_parse_fail_latency_cycles`); meeting it needs a fail verdict
  formed in the scanner (runs/round11.rst);
- verification gaps that doc/verification.rst lists: no run reaches the flow
  delta's 20-bit limit, and the bounded proof of the overflow rule
  (`make prove-delta`) is undecided past step 19, so the rule has no complete
  check; the RTL and the model differ on an overflowing segment before the
  boundary and on a SYN without ACK that carries fields, which no case sends;
  three mutant survivors in control logic;
- CI took 33 minutes on this landing against the aim of 20, because synthesis
  and global placement run one after the other on the flow step.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock | clk 889 ps at SS, 5% OCV, 25 ps setup uncertainty; placed within 5% of the period | setup WNS -3.2 ps, TNS -11.0 ps after repair and detailed placement (placement parasitics), no endpoint under -20 ps | place-round10 (b031f30) |
| Clock tree | clock-pin slew 60 ps at the typical corner; port registers within 5% of the period of the mean | with the balance step, scan input hold buffers and repair: latency 524.4 to 596.4 ps at SS, port registers within 15.7 ps; setup -6.8 ps on one endpoint, hold +10.4 ps (SS) and +7.0 ps (FF) after 30,421 hold buffers | cts-round10 (b031f30) |
| Clock-pin slew | 60 ps | 221 of 40,904 clock pins over at the typical corner (355 at SS), worst 249.1 ps (255.0 ps at SS), under the delta unit's `held_clk` gate | route-round11d (b031f30) |
| Global route | no overflow | overflow 0, 31.3% of the derated resources; after repair setup -26.1 ps (TNS -0.13 ns), hold -7.4 ps (SS) and -40.1 ps (FF) | route-round11 (cts-round10's tree, b031f30; 5f51b20's flow) |
| Routing | M1 to M7, DRC clean | 59,579 router violations after one detailed-routing iteration (82 minutes on 14 threads, 47.7 GB); the deck on 173 of 861 windows: markers in 15 rules. Two iterations gave 8,804 on an older layout (route-integ3d) | route-round11d (b031f30) |
| Throughput | at least 16 bytes a cycle | 15.66 | sign-off bench check (ded0433) |
| Latency | at most 14 cycles | 14 on the workload run; 22 after a field that does not parse (ftp run, `bench_parse_fail_latency_cycles`) | sign-off bench check (ded0433) |
| Size | about 50,000 cells planned, at most 150,000 synthesized (buffers and ties aside) | 147,874 cells without buffers and ties, at P = 2 | sign-off size check (b031f30's synthesis, run place-round10) |
| Bench | every run passes, 40 s together | 12 of 12, in 28.9 s (194,599 cycles) | sign-off bench check (1f40431's cases) |
| Mutants | 85% of 30 and 70% of 20 in control logic | 100% (30 of 30) and 85% (17 of 20) | `.ci/run` (f5ea45e) |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.1% of branches | `.ci/run` (f5ea45e) |
| Utilization | 50%, at most 55% in the layout script | 51.2% after detailed placement; 55.9% on the routed layout with the tree's hold buffers (FAIL) | place-round10; route-round11d (b031f30) |
| SLVT share | at most 25% of instances | 11.2% after detailed placement; 10.15% on the routed layout | place-round10; route-round11d (b031f30) |
| Spare cells | at least 2% of standard-cell area, 30 um reach | 2.20%, 74 groups, 23.4 um | route-round11d (b031f30) |
| Static IR drop | at most 3% a rail, from a 40 um bump grid | 2.05% (14.3 mV, PASS) with the M8/M9 straps at 10.8 um | route-round11d (b031f30) |
| Power | from the workload's activity on the final netlist | 123.0 mW at the signed-off period (SRAMs 62.6 mW, clock 21.3 mW, leakage 1.8 mW) | route-round11d (b031f30) |
| LVS | clean | 2,950 shorts (metal traced to the cells' pins; the kit has no LVS deck) | route-round11d (b031f30) |
| Scan | eight chains, flush through each | all eight chains flush (seven of 4,399 to 4,401 flops on clk, one of 71 on pclk) | route-round11d (b031f30) |

## Using the repository

Tools the project needs, all on the machine: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3, and rumur (Debian
package) for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: function sign-off (lock, design, bench, coverage, mutants) beside the flow through global placement with the floorplan and constraint checks and the project scripts' bad cases, then the early sign-off on the placed database |
| `make ci-flow` | synthesis through the stitched chains (`ci-place`), then the constraint and floorplan checks (`ci-checks`) |
| `make place` | the flow through repair and detailed placement, with the layout picture |
| `make cts`, `make groute`, `make route`, `make eco`, `make finish`, `make views` | clock trees with their balance, global routing, detailed routing (each in a session of its own), the timing ECO on the routed database, fill and GDS, and the hand-off views (GDS, LEF, Liberty a corner, netlist, SPEF, SDC) |
| `make signoff` | every result from a clean checkout, the project's post-layout scripts and the whole sign-off run |
| `make b1`, `make signoff-b1` | revision B1: patched RTL, its synthesis, the metal-only patch on A0's final database, and its sign-off |
| `make check-backend`, `make check-signoff` | the project's post-layout scripts on the final layout (`-bad` targets run their bad cases) |
| `make unit-paths` | the failing setup paths of a placed database, or of a synthesized netlist without wires, grouped by unit |
| `make model` | the Murphi models of the flow-entry rules and the read-modify-write pipeline (outside CI) |
| `make prove-delta` | the bounded proof of the flow delta's overflow rule (outside CI; undecided within its time limit) |

`build/` holds every result. It may be a link to a cache folder, and every
stage is redone when the content of its inputs changes.

## Documents

- doc/specification.rst: the specification, with the pipeline, memories,
  clocking and reset
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/physical.rst: floorplan, pins, power grid and bump grid, scan, spares,
  clock tree, routing and the project's sign-off scripts
- doc/verification.rst: the testbench runs, coverage, mutants and how the
  figures are measured
- doc/models.rst: the formal models and their counterexamples
- doc/design_review.rst: the review findings and what covers each
- doc/eco_b1.rst: revision B1, its RTL patch and the layout patch
- runs/: the record of the runs that decided something (runs/README.rst has
  the table, runs/size.rst the cells by unit)
