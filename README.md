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

The pipelined RTL after detailed placement (run place-integ, commit e355f71,
P = 2): the eleven SRAMs in one row along the south edge (blue), the keep-out
at the southeast corner (red), the M8/M9 straps, the spare groups (orange) and
flops in green. Die 403.9 x 203.0 um.

## Status

Not signed off. Each figure below names the run and commit it comes from. The
README describes the landing that carries it, whose code is that of commit
32b820c (RTL unchanged since 56d213a). `.ci/run` of 32b820c passed from a
clean clone in 37 minutes (5 passed, 0 failed).

Closed:
- the specification, interface specification, design-review table and the
  two Murphi models (`make model`, 21 runs as expected);
- the full RTL at P = 2 (set by the cell count, runs/synthesis.rst), pipelined
  for timing in every group in this round, with the clk reset's second stage
  copied for each group of units;
- the reference model and the twelve-run testbench, with checks for the
  lowest free tag, APB ready and back-to-back two-beat segments of different
  flows; every run passes, coverage is 98.6% of lines and 97.8% of branches,
  and the mutant check's control draw meets its bar;
- constraints for `func` and `shift`, with a 60 ps clock-path slew limit, and
  the flow through synthesis, floorplan, power grid, scan, global placement,
  spares, chains, repair and detailed placement;
- the clock-tree, routing, finishing and view stages in `make`, and the clock
  tree built on the full design (run full-1);
- the project's own post-layout scripts, each seen to fail on its bad case in
  CI: clock-path slew, SLVT share, spare cells, scan flush through every
  chain, the four-state reset check and the final-layout check (utilization,
  pin sides, keep-out on every layer);
- `make signoff` (layout, views, the bump grid's feed points, the project's
  scripts and the whole sign-off run) and `make b1` / `make signoff-b1` (the
  patched RTL, its synthesis and the metal-only patch on spares) are written;
  neither has run end to end, since the design has not been routed, and of B1
  only the synthesis and the patch's netlist part have run.

Open (each with its figure in signoff/pending or below):
- timing: the pipelined RTL places at setup WNS -351.8 ps and TNS -532 ns
  after repair and detailed placement (goal: within 44 ps). Failing endpoints
  fell from 7,437 to 4,633 and TNS halved, but the worst paths (the scanner's
  carry-macro address, the flow unit's context queue, the delta unit's
  descriptor pick and the re-serializer's byte select, 14 to 29 levels) still
  need RTL work (runs/place-integ.rst). The fix of the scanner's signed index,
  made after that run, has not been placed
- size: 160,540 synthesized cells without buffers and ties against the
  sign-off bar of 150,000, three times the plan's 50,000 (signoff/pending;
  runs/size.rst splits them by unit and lists reductions)
- routing: the full design has not been routed. Detailed routing of the
  55,000-instance route-trial database took 22 GB and 94 minutes on eight
  threads, so the 173,000 instances of this design would need more memory than
  the machine has. GDS, the views, power, IR drop and the whole sign-off
  therefore have not run on the current design, and revision B1's patch has
  run only on a placed database (its netlist part);
- the clock tree of run full-1: setup -324.1 ps and hold -67.2 ps at the fast
  corner after repair, port registers up to 59.5 ps from the mean latency at
  the slow corner against the sign-off rule (5% of the period, 44.5 ps); its
  global route ended without overflow, at -299.0 ps after setup repair on
  global-route parasitics, and no repaired route database was saved;
- throughput: 15.66 bytes a cycle on the workload run against 16
  (signoff/pending);
- mutants: 25 of 30 caught over all modules against a bar of 85%, and 14 of
  20 in control logic, which meets its 70% (signoff/pending); the survivors
  need better tests;
- RTL freeze is not declared, because the size and timing figures above still
  call for RTL changes;
- known functional weaknesses kept by the specification (one boundary a
  direction, SIP messages across segments, carried lines resent alone), listed
  in the specification under Known weaknesses, and the verification gaps that
  doc/verification.rst lists (among them a surviving mutant that holds the
  register block's reset copy active, and the context-write case that the flow unit's
  new write buffer adds, which no run reaches).

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock | clk 889 ps at SS, 5% OCV, 25 ps setup uncertainty | setup WNS -351.8 ps, TNS -532 ns after repair and detailed placement (placement parasitics), 4,633 failing endpoints, global-route overflow estimate 3,230 | place-integ (e355f71) |
| Clock tree | clock-pin slew 60 ps at the typical corner; port registers near the mean | latency 359 to 484 ps at SS, port registers within 59.5 ps; setup -324.1 ps, hold -67.2 ps (FF) after repair | full-1 (cfaf971 placed, scripts of b5c9f40) |
| Throughput | at least 16 bytes a cycle | 15.66 | bench workload (56d213a) |
| Latency | at most 14 cycles | 14 | bench workload (56d213a) |
| Size | about 50,000 cells planned, at most 150,000 synthesized (buffers and ties aside) | 174,222 cells, 160,540 without buffers and ties, at P = 2 | signoff --only size (e355f71) |
| Bench | every run passes | 12 of 12 | signoff --only bench (56d213a) |
| Mutants | 85% of 30 and 70% of 20 in control logic | 83.3% (25 of 30) and 70% (14 of 20) | signoff --only mutants (6b2fcb8) |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.8% of branches | signoff --only coverage (5f5359b) |
| Utilization | 50% | 50.8% after detailed placement | place-integ (e355f71) |
| SLVT share | at most 25% of instances | 11.3% after detailed placement | place-integ (e355f71) |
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
| `make ci-flow` | synthesis through the stitched chains, with the constraint and floorplan checks |
| `make place` | the flow through repair and detailed placement, with the layout picture |
| `make cts`, `make route`, `make finish`, `make views` | clock trees, routing, fill and GDS, and the hand-off views (GDS, LEF, Liberty a corner, netlist, SPEF, SDC) |
| `make signoff` | every result from a clean checkout, the project's post-layout scripts and the whole sign-off run |
| `make b1`, `make signoff-b1` | revision B1: patched RTL, its synthesis, the metal-only patch on A0's final database, and its sign-off |
| `make check-backend`, `make check-signoff` | the project's post-layout scripts on the final layout (`-bad` targets run their bad cases) |
| `make unit-paths` | the failing setup paths of a placed database grouped by unit |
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
