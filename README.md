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

The RTL of this landing after detailed placement (run place-round5, commit
d639f58, P = 2): the eleven SRAMs in one row along the south edge (blue), the
keep-out at the southeast corner (red), the M8/M9 straps, the spare groups
(orange) and flops in green. Die 392.3 x 198.7 um. Soft blockages keep the
logic out of the channels that the SRAM pins face.

## Status

Not signed off. Each figure below names the run and commit it comes from. The
RTL of this landing is that of commit d639f58 (the scanner's gate enables and
the converter's early reject on top of 4c4f4cd), and its bench cases those of
dd08de6. `.ci/run` of commit dd08de6 passed from a clean clone in 30 minutes
(6 passed, 0 failed); the later commits change only the README, the documents
and the run records.

Closed:
- the specification, interface specification, design-review table and the
  two Murphi models (`make model`, 21 runs as expected);
- the full RTL at P = 2 (set by the cell count, runs/synthesis.rst), under
  the size bar of 150,000 synthesized cells without buffers and ties;
- the reference model and the twelve-run testbench; every run passes. On
  commit dd08de6 coverage is 99.5% of lines and 99.1% of branches, and the
  mutant check catches 30 of 30 (100%) over all modules and 18 of 20 (90%) in
  control logic, both over their bars (clean-clone `.ci/run`);
- constraints for `func` and `shift`, with a 60 ps clock-path slew limit, and
  the flow through synthesis, floorplan, power grid, scan, global placement
  with soft blockages over the SRAM channels, spares, chains, repair and
  detailed placement;
- the clock-tree stage now balances the tree again from the timer's arrivals
  after the builder: on cts-integ3's tree the slow-corner spread fell from
  175 to 72 ps, the port registers came within 28.2 ps of the mean (rule
  44.5 ps), and hold fell from -138.3 to -85.6 ps (SS) and from -108.6 to
  -58.6 ps (FF) before repair (run cts-bal2, runs/cts-balance.rst);
- the routing, timing-ECO, finishing and view stages in `make`, with global
  and detailed routing in sessions of their own, and settings that skip the
  repairs after placement for a first pass to the GDS (the timing ECO stage
  has not run);
- the project's own post-layout scripts, each seen to fail on its bad case in
  CI: clock-path slew, SLVT share, spare cells, scan flush through every
  chain, the four-state reset check and the final-layout check (utilization,
  pin sides, keep-out on every layer);
- `make signoff` and `make b1` / `make signoff-b1` are written; neither has run
  end to end, since the design has not been routed in detail. The B1 patch
  still applies to this RTL (`patch --dry-run` on d639f58).

Open (each with its figure in signoff/pending or below):
- timing: this RTL places at setup WNS -277.5 ps and TNS -233 ns after
  repair and detailed placement (goal: within 44 ps), with 2,034 endpoints
  under -20 ps (run place-round5, runs/place-round5.rst). The deepest kinds
  left are the scanner lanes' end and trigger flags behind the carried line
  state, the converter's new error path into `meta_pick`, the re-serializer's
  merge pass into the egress data and the flow unit's waiting write. The clock
  tree adds a cost that ideal-clock reports at placement do not show: a clock
  gate's clock pin comes 135 to 185 ps ahead of its registers, and the worst
  paths after the tree ended on gate enables (-463.3 ps on cts-integ3's tree
  without repair, runs cts-bal2). With the balance step and the stage's
  repair, setup came to -266.8 ps on 4c4f4cd's placement (placed -270.3 ps),
  and hold repair left -93.1 ps (SS) and -59.0 ps (FF) after 21,417 buffers
  (run cts-bal2r). The scanner's
  gate enables now come from registers (netlist slack +27 to +561 ps on the
  capture gates); the carry unit's kept gate (14 levels from `a_ctx`) and the
  other units' gates have not been reworked. Splitting large gates by location
  (`GATE_CLONE_FANOUT`) gained 76 ps before repair but nothing after it, and
  stays off;
- routing: the first full pass on the reworked RTL (run route-integ3,
  runs/route-integ3.rst) routed globally without overflow and finished the
  detailed router's first iteration in 85 minutes with 59,601 violations,
  mostly on M2 and M3, at 47.8 GB (the machine has 47; a swap file outside the
  repository carried it). It was stopped in the second iteration for lack of
  time. GDS, the views, power, IR drop, the whole sign-off and B1's layout
  patch have therefore not run;
- latency: a segment that ends shortly after a field that does not parse
  leaves 18 cycles after its last beat (bound 14). The ftp run measures it
  (`bench_parse_fail_latency_cycles`, signoff/pending); the converter's early
  reject took it from 23, and the rest lies in the front and the finalize.
  Fields that fail on a number out of range reach 22 cycles in a scratch run
  and are not in the bench. The early reject also added a 12-level path from
  the parser's `stepping` into the converter's `meta_pick` (-283 ps placed);
- throughput: 15.66 bytes a cycle on the workload run against 16
  (signoff/pending);
- RTL freeze is not declared, because the timing figures above still call for
  RTL changes;
- verification gaps that doc/verification.rst lists: two surviving mutants
  argued equivalent, a scanner path (`done_hold`, a carried done record whose
  line does not end at the first payload beat) that no run reaches, the
  scanner's registered tail sum held equal to its record only by an assertion,
  and the known weaknesses that the specification keeps (one boundary a
  direction, SIP messages across segments, carried lines resent alone);
- CI takes 26 to 30 minutes against the aim of 20, because synthesis and global
  placement run one after the other on the flow step.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock | clk 889 ps at SS, 5% OCV, 25 ps setup uncertainty | setup WNS -277.5 ps, TNS -233 ns after repair and detailed placement (placement parasitics), 2,034 endpoints under -20 ps, global-route overflow estimate 621 | place-round5 (d639f58) |
| Clock tree | clock-pin slew 60 ps at the typical corner; port registers within 5% of the period of the mean | with the balance step and repair: latency 498.9 to 599.3 ps at SS, port registers within 42.7 ps; setup -266.8 ps, hold -93.1 ps (SS) and -59.0 ps (FF) after 21,417 hold buffers; clock-pin slew not measured | cts-bal2r (4c4f4cd) |
| Routing | M1 to M7, DRC clean | global route without overflow; 59,601 violations after the detailed router's first iteration (85 minutes, 47.8 GB), then stopped | route-integ3 (4c4f4cd) |
| Throughput | at least 16 bytes a cycle | 15.66 | bench workload (dd08de6) |
| Latency | at most 14 cycles | 14 on the workload run; 18 after a field that does not parse (ftp run, `bench_parse_fail_latency_cycles`); up to 22 for a number out of range (scratch run) | bench (dd08de6) |
| Size | about 50,000 cells planned, at most 150,000 synthesized (buffers and ties aside) | 148,139 cells, 136,007 without buffers and ties, at P = 2 | place-round5 (d639f58) |
| Bench | every run passes | 12 of 12 | `.ci/run` (dd08de6) |
| Mutants | 85% of 30 and 70% of 20 in control logic | 100% (30 of 30) and 90% (18 of 20) | `.ci/run` (dd08de6) |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | `.ci/run` (dd08de6) |
| Utilization | 50% | 51.0% after detailed placement | place-round5 (d639f58) |
| SLVT share | at most 25% of instances | 11.7% after detailed placement | place-round5 (d639f58) |
| Spare cells | at least 2% of standard-cell area, 30 um reach | 2.65%, 73 groups | place-integ (e355f71) |
| Static IR drop | at most 3% a rail, from a 40 um bump grid | not run | |
| DRC, LVS, antennas | clean | not run | |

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
