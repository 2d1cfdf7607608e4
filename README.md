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
logic out of the channels that the SRAM pins face. The routed layout of the
first full pass is in runs/route-integ3d.rst.

## Status

Not signed off. Each figure below names the run and commit it comes from. The
RTL of this landing is the ninth timing round with the tenth round's two gate
enables (commits b4c31cf, 4e2aa8f) and the rule for a malformed Content-Length
value (55da26e, ded0433). `.ci/run` of commit 2e14390, which has this RTL,
flow settings for placement and cases, passed from a clean clone in 36 minutes
(6 passed, 0 failed), beside a global route and a clock-tree run. Later commits
change only the global-route script and its settings (outside CI), the
physical design notes, the README and the run records. The placement and tree
of this landing's gate enables (runs place-round10 and cts-round10) are of
commit b031f30, which the scanner's Content-Length change (55da26e) follows
and which was not placed again.

The main finding of this landing is that the placement stage's timing repair
worked only the single worst endpoint (`REPAIR_TNS_PCT` of 0). With every
failing endpoint repaired, the ninth round's RTL places at -7.4 ps instead of
-157.0 ps (runs place-tns10 and place-tns10b), and the tenth round's at
-3.2 ps with no endpoint under -20 ps (place-round10), inside the aim of 44 ps.
The tree stage then left only inputs that reach clock-gate enables (cts-tns10,
-77.6 ps), which the tenth round moves to D pins, and on its RTL the tree
stage ends at -6.8 ps on one endpoint with hold met at both corners, scan
inputs having hold buffers of their own (cts-round10).

RTL freeze stands at commit 121dc23, and every RTL change since names the
report that asked for it: the placed unit paths for the eighth and ninth
rounds, the tree-stage paths for the tenth round's gate enables, the
crossings check for the reset synchronizer, and the SIP rules for the
Content-Length changes. The tenth round's changes for placed kinds were not
merged, since no placed kind fails once every endpoint is repaired. The placed
standard-cell area is now 25,804 um2 (176,914 cells, run place-round10); with
the SRAMs' 14,747 um2 the floorplan's 50% core is 400.9 x 198.7 um and the die
405.2 x 203.0 um (82,275 um2). The die grows with the RTL until the goal on
`die_area_um2` joins the limits.

Closed:
- the specification, interface specification, design-review table and the
  two Murphi models (`make model`, 21 runs as expected);
- the full RTL at P = 2 (runs/synthesis.rst): 147,874 synthesized cells
  without buffers and ties, under the bar of 150,000 (sign-off size check on
  place-round10's synthesis);
- the reference model and the twelve-run testbench; every run passes. The
  Content-Length rule is complete: one to five digits before the CR, and any
  other value (empty, a non-digit byte, six digits or more, or a value of
  4,096 or more) puts the message outside one segment. The model, seven new
  sip cases and the scanner follow it, and the cases fail on the old RTL
  (runs/round10.rst);
- placement timing: setup WNS -3.2 ps and TNS -11.0 ps after repair and
  detailed placement (place-round10), against the aim of -44 ps;
- constraints for `func` and `shift`, and the flow through synthesis,
  floorplan, power grid, scan, global placement, spares, chains, repair and
  detailed placement;
- the clock-tree stage with its balance, port register balance, scan input
  hold buffers and repair: on the ninth round's RTL setup -77.6 ps with
  0.25 ns of TNS, all of it in inputs into clock-gate enables that this
  landing's RTL removes, hold +10.5 ps (SS) and +5.7 ps (FF), port registers
  26.2 ps from the mean (cts-tns10). On this landing's gate enables
  (b031f30, cts-round10) setup is -6.8 ps on one endpoint, a deep path into
  a re-serializer gate enable, hold +10.4 ps (SS) and +7.0 ps (FF), port
  registers 15.7 ps from the mean;
- global routing of cts-tns10's tree: overflow 0 at 32.1% of the derated
  resources (2,134,933 um), setup -80.6 ps and hold -13.6 ps (SS) and
  -34.8 ps (FF) before repair, and setup -79.2 ps after setup repair
  (route-tns10). Three tries stopped in the scan hold step that this landing
  had added to the stage, which is taken out again, so no repaired database
  was written (runs/round10.rst);
- the first full pass to the GDS and the whole sign-off run on it (run
  route-integ3d, commit 4c4f4cd's RTL, runs/route-integ3d.rst);
- the crossings check: the configuration's [[crossing]] entries cover all 67
  crossings, and on the eighth round's tree every item passes (run crossings2);
- the VSS drop, which the denser M8 and M9 straps take from 3.02% to 1.95% on
  the first pass's layout (sign-off ir check PASS, run ir-grid1);
- the project's own post-layout scripts, each seen to fail on its bad case in
  CI, and coverage in CI.

Open (each with its figure in signoff/pending or below):
- detailed routing of this landing's RTL has not run. It needs the whole
  machine for about three hours for two iterations (route-integ3d: 8,804
  violations left), so `ROUTE_END_ITERATION` stops after iteration 1 and the
  timing ECO is off. Global routing with repair has to run again on this
  landing's tree before it;
- the first full pass's sign-off misses (DRC, LVS shorts, electrical, slack,
  clock-pin slew) stand in signoff/pending with their figures; its layout is of
  an older RTL on an unrepaired tree;
- the rtl check fails on the full design (11,006 of 30,422 registers differ on
  the eighth round's synthesis, run rtl-nomem8). Group checks pass for the
  back and converter groups and fail for the front group and the scanner alone,
  where flat synthesis merges flops equal across the scanner and lanes boundary
  (rtl-groups9); no synthesis change fixes the front group yet;
- the scan input hold buffers: 25,359 on cts-tns10's tree, about 3,000 um2 and
  4 points of utilization, because the chains are stitched by location and
  hop between gated and ungated clock branches; a chain order that follows
  the clock gates would need fewer;
- B1's layout patch and its sign-off have not run; the B1 RTL patch still
  applies to this RTL (`patch --dry-run` on 2e14390);
- latency: a segment that ends shortly after a field that does not parse
  leaves up to 22 cycles after its last beat (bound 14,
  `bench_parse_fail_latency_cycles`); throughput 15.66 bytes a cycle against 16;
- verification gaps that doc/verification.rst lists: no run reaches the flow
  delta's 20-bit limit, so the overflow rule and `DELTA_OVERFLOWS` are
  exercised by no case, and the mutant survivors in control logic (the body
  length flag's blank-line load, which no known input now reaches, and two
  argued ones);
- the twelve runs take 42 to 43 s against 40 s;
- CI took 36 minutes on this landing against the aim of 20, because synthesis
  (13 to 14 minutes) and global placement (about 9 minutes) run one after the
  other on the flow step.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock | clk 889 ps at SS, 5% OCV, 25 ps setup uncertainty; placed within 5% of the period | setup WNS -3.2 ps, TNS -11.0 ps after repair and detailed placement (placement parasitics), no endpoint under -20 ps | place-round10 (b031f30) |
| Clock tree | clock-pin slew 60 ps at the typical corner; port registers within 5% of the period of the mean | with the balance step, scan input hold buffers and repair: latency 524.4 to 596.4 ps at SS, port registers within 15.7 ps; setup -6.8 ps on one endpoint, hold +10.4 ps (SS) and +7.0 ps (FF) after 30,421 hold buffers | cts-round10 (b031f30) |
| Clock-pin slew | 60 ps | 478 of 38,739 clock pins over at the typical corner, worst 431.2 ps (444.2 ps at SS), on a tree that was not repaired | route-integ3d (4c4f4cd) |
| Global route | no overflow | overflow 0, 32.1% of the derated resources; before repair setup -80.6 ps (TNS -8.5 ns), hold -13.6 ps (SS) and -34.8 ps (FF) | route-tns10 (cts-tns10's tree, 950e208's flow) |
| Routing | M1 to M7, DRC clean | 8,804 router violations after two detailed-routing iterations (3 hours 2 minutes, 47.6 GB); the deck on 160 of 800 windows: 257 markers in 8 rules | route-integ3d (4c4f4cd) |
| Throughput | at least 16 bytes a cycle | 15.66 | sign-off bench check (ded0433) |
| Latency | at most 14 cycles | 14 on the workload run; 22 after a field that does not parse (ftp run, `bench_parse_fail_latency_cycles`) | sign-off bench check (ded0433) |
| Size | about 50,000 cells planned, at most 150,000 synthesized (buffers and ties aside) | 147,874 cells without buffers and ties, at P = 2 | sign-off size check (b031f30's synthesis, run place-round10) |
| Bench | every run passes | 12 of 12, in 42 s | sign-off bench check (ded0433) |
| Mutants | 85% of 30 and 70% of 20 in control logic | 100% (30 of 30) and 85% (17 of 20) | mut-int10 (ded0433), `.ci/run` (2e14390) |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.1% of branches | `.ci/run` (2e14390) |
| Utilization | 50% | 51.2% after detailed placement; 56% after the tree with its hold buffers; 52.8% on the first pass's routed layout | place-round10; cts-tns10; route-integ3d (4c4f4cd) |
| SLVT share | at most 25% of instances | 11.2% after detailed placement; 12.1% on the first pass's routed layout | place-round10; route-integ3d (4c4f4cd) |
| Spare cells | at least 2% of standard-cell area, 30 um reach | 2.34%, 73 groups, 24.5 um | route-integ3d (4c4f4cd) |
| Static IR drop | at most 3% a rail, from a 40 um bump grid | 3.02% on VSS (FAIL) with the M8/M9 straps at 21.6 um; 1.95% VSS and 1.72% VDD (PASS) with them at 10.8 um on the same layout | route-integ3d, ir-grid1 (4c4f4cd) |
| LVS | clean | 336 shorts (metal traced to the cells' pins; the kit has no LVS deck) | route-integ3d (4c4f4cd) |
| Scan | eight chains, flush through each | all eight chains flush | route-integ3d (4c4f4cd) |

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
