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

The reduced RTL after detailed placement (run place-integ2, commit d822b8f,
P = 2): the eleven SRAMs in one row along the south edge (blue), the keep-out
at the southeast corner (red), the M8/M9 straps, the spare groups (orange) and
flops in green. Die 386.2 x 196.6 um. The logic crowds the channels between
the SRAMs, where the global-route overflow estimate lies.

## Status

Not signed off. Each figure below names the run and commit it comes from. The
README describes the landing that carries it, whose RTL is that of commit
d822b8f. `.ci/run` of commit 69200bc passed from a clean clone in 37 minutes
(5 passed, 0 failed); the later commits change only the README, the run
records and the documents. CI misses its aim of 20 minutes, because
synthesis (833 s) and global placement (571 s on ten threads) come one after
the other on the flow step.

Closed:
- the specification, interface specification, design-review table and the
  two Murphi models (`make model`, 21 runs as expected);
- the full RTL at P = 2 (set by the cell count, runs/synthesis.rst), now
  142,294 synthesized cells and 131,171 without buffers and ties, under the
  size bar of 150,000 (runs/place-integ2.rst);
- the reference model and the twelve-run testbench; every run passes,
  coverage is 99.2% of lines and 98.4% of branches, and the mutant check
  catches 28 of 30 (93.3%) over all modules and 16 of 20 (80%) in control
  logic, both over their bars;
- constraints for `func` and `shift`, with a 60 ps clock-path slew limit, and
  the flow through synthesis, floorplan, power grid, scan, global placement,
  spares, chains, repair and detailed placement;
- the clock-tree, routing, timing-ECO, finishing and view stages in `make`,
  with the port registers balanced against the mean clock arrival after the
  tree and at global route (the timing ECO stage is written and has not run);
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
- timing: the reduced RTL places at setup WNS -541.4 ps and TNS -600 ns after
  repair and detailed placement (goal: within 44 ps), with 3,148 endpoints
  under -20 ps (4,926 before). The worst paths are new or longer: the
  dispatch's direct load of a descriptor behind the scanner's record count
  (28 levels), the scanner's carry context into the end-of-field flags, and
  the re-serializer's merge (runs/place-integ2.rst). Each unit was timed on
  its own netlist before merging, which missed about 500 ps of wire and fanout;
- congestion: at density 0.55 on the smaller die the global-route overflow
  estimate is 16,490, almost all in the SRAM channels between x = 120 and
  280 um; a target density of 0.50 made it 25,292, so the cause is the
  logic packed into the channels, which the next placement must keep out
  (runs/place-integ2.rst);
- routing: the full design has not been routed in this landing. A routing
  pass from run full-1's tree (runs/route-full1.rst) used about 6 GB through
  global routing and repair, and stopped when hold repair reached its buffer
  cap, which OpenROAD reports as an error (now caught). Detailed routing of the
  55,000-instance route-trial database took 94 minutes on eight threads, so
  about 150,000 instances need four to five hours, more than one session
  leaves. GDS, the views, power, IR drop and the whole sign-off therefore have
  not run on the current design, and revision B1's patch has run only on a
  placed database (its netlist part);
- the clock tree of the reduced RTL (run cts-integ2): latency 466.5 to
  598.5 ps at SS, about 100 ps more than before with 270 clock gates, port
  registers up to 68.3 ps from the mean on the late side, which the balance
  step does not mend (rule 44.5 ps), setup -382.2 ps after repair, and hold
  -119.8 ps before a hold repair that had not ended at this landing;
- throughput: 15.66 bytes a cycle on the workload run against 16
  (signoff/pending);
- RTL freeze is not declared, because the timing figures above still call for
  RTL changes;
- known functional weaknesses kept by the specification (one boundary a
  direction, SIP messages across segments, carried lines resent alone), listed
  in the specification under Known weaknesses, and the verification gaps that
  doc/verification.rst lists: six surviving mutants (two new, in the flow
  unit's queue head and the scanner's lanes, that need better tests, and four
  argued equivalent), and a carry-unit weakness with
  back-to-back SYNs on flows that hold slots in both directions, found by a
  probe outside the bench and not fixed.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock | clk 889 ps at SS, 5% OCV, 25 ps setup uncertainty | setup WNS -541.4 ps, TNS -600 ns after repair and detailed placement (placement parasitics), 3,148 endpoints under -20 ps, global-route overflow estimate 16,490 | place-integ2 (d822b8f) |
| Clock tree | clock-pin slew 60 ps at the typical corner; port registers within 5% of the period of the mean | latency 466.5 to 598.5 ps at SS, port registers within 68.3 ps; setup -382.2 ps after repair, hold -119.8 ps (SS) and -100.0 ps (FF) before hold repair | cts-integ2 (d822b8f) |
| Throughput | at least 16 bytes a cycle | 15.66 | bench workload (d822b8f) |
| Latency | at most 14 cycles | 14 | bench workload (d822b8f) |
| Size | about 50,000 cells planned, at most 150,000 synthesized (buffers and ties aside) | 142,294 cells, 131,171 without buffers and ties, at P = 2 | signoff --only size (d822b8f) |
| Bench | every run passes | 12 of 12 | signoff --only bench (d822b8f) |
| Mutants | 85% of 30 and 70% of 20 in control logic | 93.3% (28 of 30) and 80% (16 of 20) | signoff --only mutants (d822b8f) |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.4% of branches | signoff --only coverage (d822b8f) |
| Utilization | 50% | 51.0% after detailed placement | place-integ2 (d822b8f) |
| SLVT share | at most 25% of instances | 12.2% after detailed placement | place-integ2 (d822b8f) |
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
| `make cts`, `make route`, `make eco`, `make finish`, `make views` | clock trees, routing, the timing ECO on the routed database, fill and GDS, and the hand-off views (GDS, LEF, Liberty a corner, netlist, SPEF, SDC) |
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
