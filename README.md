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

The RTL of this landing after detailed placement (run place-round9b): the
eleven SRAMs in one row along the south edge (blue), the keep-out at the
southeast corner (red), the M8/M9 straps, the spare groups (orange) and flops
in green. Die 405.2 x 203.0 um. Soft blockages keep the logic out of the
channels that the SRAM pins face. The routed layout of the first full pass is
in runs/route-integ3d.rst.

## Status

Not signed off. Each figure below names the run and commit it comes from. The
RTL of this landing is the ninth timing round (scanner merged as fc0daed, the
other units as a289931) with the scanner's Content-Length fix (a047a2b), and
the bench cases of a047a2b. `.ci/run` of commit e323a1c, which has this RTL,
synthesis and cases, passed from a clean clone in 38 minutes (6 passed, 0
failed) beside no other run. Later commits change only the README.
place-round9b's RTL (eae4ca4) differs from this landing's only by two
declarations moved in the re-serializer (e323a1c), which the four-state reset
check's elaboration needed.

RTL freeze stands at commit 121dc23, and every RTL change since names the
report that asked for it: the placed unit paths for the eighth and ninth
rounds, the crossings check for the reset synchronizer, and the probes of the
SIP rules for the Content-Length fix. The placed standard-cell area is now
25,734 um2 (176,243 cells, run place-round9b), against 24,085 um2 at the
freeze; with the SRAMs' 14,747 um2 the floorplan's 50% core is 400.9 x
198.7 um and the die 405.2 x 203.0 um (82,275 um2). The die grows with the
RTL until the goal on `die_area_um2` joins the limits.

Closed:
- the specification, interface specification, design-review table and the
  two Murphi models (`make model`, 21 runs as expected);
- the full RTL at P = 2 (runs/synthesis.rst): 147,850 synthesized cells
  without buffers and ties, under the bar of 150,000 (sign-off size check on
  the landing's synthesis, run place-round9b);
- the reference model and the twelve-run testbench; every run passes. The
  Content-Length rule (one to five digits, anything longer or of 4,096 or more
  puts the body past the segment) is now in the specification, the model and
  the sip run, and the scanner follows it, which fixes both faults that probes
  had found (runs/round9.rst);
- constraints for `func` and `shift`, and the flow through synthesis,
  floorplan, power grid, scan, global placement, spares, chains, repair and
  detailed placement;
- the clock-tree stage with its balance and repair, and global routing with
  no overflow, now on the eighth round's RTL (runs cts-round8 and route-round8,
  runs/round9.rst): after the tree setup -134.4 ps with only 0.5 ns of TNS
  left, and -109.9 ps before repair at global route;
- the first full pass to the GDS and the whole sign-off run on it (run
  route-integ3d, commit 4c4f4cd's RTL, runs/route-integ3d.rst);
- the crossings check: the configuration's [[crossing]] entries cover all 67
  crossings, and on the eighth round's tree every item passes (run crossings2);
- the VSS drop, which the denser M8 and M9 straps take from 3.02% to 1.95% on
  the first pass's layout (sign-off ir check PASS, run ir-grid1);
- the project's own post-layout scripts, each seen to fail on its bad case in
  CI, and coverage in CI.

Open (each with its figure in signoff/pending or below):
- timing: the landing places at setup WNS -157.0 ps and TNS -46.5 ns after
  repair and detailed placement (goal: within 44 ps), with 739 endpoints under
  -20 ps (run place-round9b). The scanner's stage C to D holds the worst kinds
  (``b_fp_field -> c_end_lane``, 17 levels) and 639 of the endpoints. Placements
  of different netlists spread by 90 to 200 ps before repair, and the
  scanner's failing endpoints went from 221 to 612 with its RTL unchanged, so
  place-round8c's -119.0 ps was a good draw and single placements cannot judge
  small RTL changes (runs/round9.rst);
- after the tree, the worst paths are inputs into clock-gate enables
  (``out_ready`` into the re-serializer's egress gate, -134.4 ps, and
  ``in_valid`` into the ingress entry gates), because the gates are clocked
  260 to 380 ps ahead of the registers' mean that the input budgets count
  from (run cts-round8); these inputs must reach a register first;
- the rtl check fails on the full design (11,006 of 30,422 registers differ on
  the eighth round's synthesis, run rtl-nomem8). Group checks pass for the
  back and converter groups and fail for the front group and the scanner alone,
  where flat synthesis merges flops equal across the scanner and lanes boundary
  (rtl-groups9); no synthesis change fixes the front group yet;
- detailed routing of this landing's RTL has not run. It needs the whole
  machine for about three hours for two iterations (route-integ3d: 8,804
  violations left), so `ROUTE_END_ITERATION` stops after iteration 1 and the
  timing ECO is off; hold after the tree stands at -63.0 ps (SS) on scan
  inputs, and the port registers at 47.0 ps from the mean (rule 44.45);
- the first full pass's sign-off misses (DRC, LVS shorts, electrical, slack,
  clock-pin slew) stand in signoff/pending with their figures; its layout is of
  an older RTL on an unrepaired tree;
- B1's layout patch and its sign-off have not run; the B1 RTL patch still
  applies to this RTL (`patch --dry-run` on a289931);
- latency: a segment that ends shortly after a field that does not parse
  leaves up to 22 cycles after its last beat (bound 14,
  `bench_parse_fail_latency_cycles`); throughput 15.66 bytes a cycle against 16;
- verification gaps that doc/verification.rst lists, among them the survivors
  in control logic and a Content-Length text with non-digits, which the
  specification does not yet settle;
- the twelve runs take 43 to 49 s on a loaded machine against 40 s, since the
  sip run grew with the Content-Length cases;
- CI took 38 minutes on this landing against the aim of 20, because synthesis
  (14 minutes) and global placement (11 minutes) run one after the other on
  the flow step.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock | clk 889 ps at SS, 5% OCV, 25 ps setup uncertainty | setup WNS -157.0 ps, TNS -46.5 ns after repair and detailed placement (placement parasitics), 739 endpoints under -20 ps | place-round9b (landing's RTL and synthesis) |
| Clock tree | clock-pin slew 60 ps at the typical corner; port registers within 5% of the period of the mean | with the balance step and repair: latency 572.0 to 658.7 ps at SS, port registers within 47.0 ps; setup -134.4 ps (TNS -0.5 ns), hold -63.0 ps (SS) and -57.1 ps (FF) after 21,773 hold buffers | cts-round8 (01faed2) |
| Clock-pin slew | 60 ps | 478 of 38,739 clock pins over at the typical corner, worst 431.2 ps (444.2 ps at SS), on a tree that was not repaired | route-integ3d (4c4f4cd) |
| Global route | no overflow | overflow 0, 31.9% of the derated resources; setup -109.9 ps before repair and -96.0 ps after five repair passes; hold repair stopped by hand | route-round8 (01faed2) |
| Routing | M1 to M7, DRC clean | 8,804 router violations after two detailed-routing iterations (3 hours 2 minutes, 47.6 GB); the deck on 160 of 800 windows: 257 markers in 8 rules | route-integ3d (4c4f4cd) |
| Throughput | at least 16 bytes a cycle | 15.66 | sign-off bench check (a289931) |
| Latency | at most 14 cycles | 14 on the workload run; 22 after a field that does not parse (ftp run, `bench_parse_fail_latency_cycles`) | sign-off bench check (a289931) |
| Size | about 50,000 cells planned, at most 150,000 synthesized (buffers and ties aside) | 147,850 cells without buffers and ties, at P = 2 | sign-off size check (landing's synthesis, run place-round9b) |
| Bench | every run passes | 12 of 12 | sign-off bench check (a289931) |
| Mutants | 85% of 30 and 70% of 20 in control logic | 100% (30 of 30) and 85% (17 of 20) | `.ci/run` (e323a1c) |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | `.ci/run` (e323a1c) |
| Utilization | 50% | 51.1% after detailed placement; 52.8% on the routed layout | place-round9b; route-integ3d (4c4f4cd) |
| SLVT share | at most 25% of instances | 12.0% after detailed placement; 12.1% on the routed layout | place-round9b; route-integ3d (4c4f4cd) |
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
