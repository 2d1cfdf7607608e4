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

The RTL of this landing after detailed placement (run place-round6, commit
121dc23, P = 2): the eleven SRAMs in one row along the south edge (blue), the
keep-out at the southeast corner (red), the M8/M9 straps, the spare groups
(orange) and flops in green. Die 393.6 x 200.9 um. Soft blockages keep the
logic out of the channels that the SRAM pins face. The routed layout of the
first full pass is in runs/route-integ3d.rst.

## Status

Not signed off. Each figure below names the run and commit it comes from. The
RTL of this landing is that of commit 121dc23 (the sixth timing round of the
scanner, re-serializer, delta unit, flow unit and converter). Its bench cases
are those of commit 150514d: cases for out-of-range fields, held done records
and FIN or RST at a held tail, and a seqmap case for a gap that the mutant
check found. `.ci/run` of commit 6bd3db2, which has that RTL and those cases,
passed from a clean clone in 26 minutes (6 passed, 0 failed),
as did that of 0b49013 in 25. The later commits change only the README, the
documents, the run records and signoff/pending.

RTL freeze is declared at commit 121dc23. From here an RTL change needs a
reason from a report (such as the placed unit paths), a review or a failing
test. The placed standard-cell area of this RTL is 24,085 um2 (162,519 cells
with spares and repair, run place-round6). With the SRAMs' 14,747 um2, 50%
utilization at about 2:1 gives a core of 397.44 x 196.56 um (77,721 um2 less
the 20 x 20 um keep-out) and a die of 401.76 x 200.88 um, 80,706 um2, which
can join the limits as the goal on `die_area_um2`.

Closed:
- the specification, interface specification, design-review table and the
  two Murphi models (`make model`, 21 runs as expected);
- the full RTL at P = 2 (set by the cell count, runs/synthesis.rst): 152,907
  synthesized cells, 139,120 without buffers and ties, under the bar of
  150,000 (sign-off size check on commit 121dc23);
- the reference model and the twelve-run testbench; every run passes. On
  commit 6bd3db2 coverage is 99.7% of lines and 99.3% of branches, and the
  mutant check catches 30 of 30 (100%) over all modules and 18 of 20 (90%)
  in control logic, all over their bars (clean-clone `.ci/run`);
- constraints for `func` and `shift`, with a 60 ps clock-path slew limit, and
  the flow through synthesis, floorplan, power grid, scan, global placement
  with soft blockages over the SRAM channels, spares, chains, repair and
  detailed placement;
- the clock-tree stage with its balance from the timer's arrivals (run
  cts-bal2, runs/cts-balance.rst);
- the first full pass to the GDS (run route-integ3d, runs/route-integ3d.rst):
  route-integ3's global route (commit 4c4f4cd's RTL, a tree without balance or
  repair) through two detailed-routing iterations, fill, the GDS, the views
  (LEF, netlist, Liberty and SPEF at three corners, both SDCs), the project's
  post-layout scripts and the whole sign-off run. The layout is dirty, and the
  results are below;
- the project's own post-layout scripts, each seen to fail on its bad case in
  CI: clock-path slew, SLVT share, spare cells, scan flush through every
  chain, the four-state reset check and the final-layout check (utilization,
  pin sides, keep-out on every layer). On route-integ3d's layout all pass but
  the clock-path slew;
- coverage in CI, and RTL freeze as above.

Open (each with its figure in signoff/pending or below):
- timing: this RTL places at setup WNS -184.0 ps and TNS -124.5 ns after
  repair and detailed placement (goal: within 44 ps), with 1,436 endpoints
  under -20 ps (run place-round6, runs/place-round6.rst; -277.5 ps and 2,034
  on place-round5). The scanner holds four in five of them: its lanes'
  line-end lanes into the held record and the spliced line sum (20 to 21
  levels) and the capture engines' source select into 152 byte registers. The
  flow unit's head row merge, the carry unit's age slots and a reset
  synchronizer copy into the delta unit's running sum are next. A sizing pass
  over every endpoint made no progress in 26 minutes and is not in the flow
  (run place-size1). A second batch of the round's changes passed the bench
  and placed at -203.9 ps and -123.3 ns with 1,317 endpoints under -20 ps
  (run place-round7): fewer in the scanner (960 against 1,177) but more in the
  re-serializer and the flow unit, so it is not in this landing;
- the clock tree of this RTL has not been built. On 4c4f4cd's placement, the
  balance and the stage's repair gave setup -266.8 ps and hold -93.1 ps (SS)
  and -59.0 ps (FF) after 21,417 hold buffers (run cts-bal2r);
- the first full pass (route-integ3d) is dirty: 8,804 routing violations
  after two iterations (59,601 after the first), setup -842.7 ps and hold
  -248.9 ps on extracted parasitics (no repair after placement, a tree
  without balance), 614 clock pins over the 60 ps slew limit at the slow
  corner, and the sign-off run's misses listed in signoff/pending. Each
  detailed-routing iteration takes over an hour and the whole machine's
  memory, so `ROUTE_END_ITERATION` stops after iteration 1 and the timing ECO
  is off (`ECO_TIMING`). The whole sign-off run passed size, design, bench,
  coverage, equiv, gatesim, mutants, placement, power, parasitics, corners and
  the grid, and failed structure (since fixed in the configuration), DRC, LVS
  (336 shorts), rtl (13,716 registers whose next states differ, cause not yet
  found), electrical, slack and crossings (the configuration lists none of the
  67 crossings yet); routing, IR drop, clocks, the SDC checks, macros and the
  goals had not reported when this landing was written
  (runs/route-integ3d.rst);
- B1's layout patch and its sign-off have not run, since the patch's route
  needs another session of the whole machine. The B1 RTL patch still applies
  to this RTL (`patch --dry-run` on 121dc23);
- latency: a segment that ends shortly after a field that does not parse
  leaves up to 22 cycles after its last beat (bound 14). The ftp run now
  measures the fields with a number out of range or the wrong count of numbers
  too (`bench_parse_fail_latency_cycles`, signoff/pending). The wait lies in
  the parser, which meets such a number late, the front and the finalize;
- throughput: 15.66 bytes a cycle on the workload run against 16
  (signoff/pending);
- verification gaps that doc/verification.rst lists, among them two
  survivors in control logic argued equivalent, the scanner's registered tail
  sum held equal to its record only by an assertion, and the known weaknesses
  that the
  specification keeps (one boundary a direction, SIP messages across
  segments, carried lines resent alone);
- CI takes 25 to 30 minutes against the aim of 20, because synthesis and global
  placement run one after the other on the flow step.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock | clk 889 ps at SS, 5% OCV, 25 ps setup uncertainty | setup WNS -184.0 ps, TNS -124.5 ns after repair and detailed placement (placement parasitics), 1,436 endpoints under -20 ps, global-route overflow estimate 656 | place-round6 (121dc23) |
| Clock tree | clock-pin slew 60 ps at the typical corner; port registers within 5% of the period of the mean | with the balance step and repair: latency 498.9 to 599.3 ps at SS, port registers within 42.7 ps; setup -266.8 ps, hold -93.1 ps (SS) and -59.0 ps (FF) after 21,417 hold buffers | cts-bal2r (4c4f4cd) |
| Clock-pin slew | 60 ps | 478 of 38,739 clock pins over at the typical corner, worst 431.2 ps (444.2 ps at SS), on a tree that was not repaired | route-integ3d (4c4f4cd) |
| Routing | M1 to M7, DRC clean | 8,804 router violations after two detailed-routing iterations (3 hours 2 minutes, 47.6 GB); the deck on 160 of 800 windows: 257 markers in 8 rules | route-integ3d (4c4f4cd) |
| Throughput | at least 16 bytes a cycle | 15.66 | `.ci/run` (6bd3db2) |
| Latency | at most 14 cycles | 14 on the workload run; 22 after a field that does not parse (ftp run, `bench_parse_fail_latency_cycles`) | `.ci/run` (6bd3db2) |
| Size | about 50,000 cells planned, at most 150,000 synthesized (buffers and ties aside) | 152,907 cells, 139,120 without buffers and ties, at P = 2 | sign-off size check (121dc23) |
| Bench | every run passes | 12 of 12 | `.ci/run` (6bd3db2) |
| Mutants | 85% of 30 and 70% of 20 in control logic | 100% (30 of 30) and 90% (18 of 20) | `.ci/run` (6bd3db2) |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.3% of branches | `.ci/run` (6bd3db2) |
| Utilization | 50% | 51.0% after detailed placement; 52.8% on the routed layout | place-round6 (121dc23); route-integ3d (4c4f4cd) |
| SLVT share | at most 25% of instances | 11.6% after detailed placement; 12.1% on the routed layout | place-round6 (121dc23); route-integ3d (4c4f4cd) |
| Spare cells | at least 2% of standard-cell area, 30 um reach | 2.34%, 73 groups, 24.5 um | route-integ3d (4c4f4cd) |
| Static IR drop | at most 3% a rail, from a 40 um bump grid | the sign-off run had not reported it when this landing was written | route-integ3d (4c4f4cd) |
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
