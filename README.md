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

The trial netlist after global placement (run place-p4, commit b4a5641, P = 4):
the eleven SRAMs in one row along the south edge, the keep-out at the
southeast corner, the M8/M9 straps, flops in green. Die 400.5 x 200.9 um.

## Status

Not signed off. The figures below come from the commits that each row names;
the latest landing is the one that carries this README.

Closed:
- the specification, interface specification, design-review table and the
  two Murphi models (`make model`, 21 runs as expected);
- the full RTL at P = 2 (set by the cell count, see runs/synthesis.rst), the
  reference model and the twelve-run testbench, all of whose runs pass on the
  RTL;
- constraints for `func` and `shift`, and the flow through synthesis,
  floorplan, power grid, scan swap, global placement, spares and scan
  stitching;
- the B1 RTL patch (eco/b1.patch), its sign-off configuration and the patch
  sizing on the trial netlist (doc/eco_b1.rst).

Open (each with its figure in signoff/pending or below):
- timing: the placed netlist at P = 2 misses 889 ps by 436 ps after repair
  (goal: within 44 ps); the worst paths run 15 to 25 levels in the scanner's
  record select into the dispatch, the delta unit's first and third stages,
  the re-serializer's read pointer into the staging writer and its output,
  and a converter's text pointer into the re-serializer, each of which needs
  a register stage in the RTL (runs/place-p2.rst, runs/place-p4.rst);
- size: 157,055 synthesized cells at P = 2, three times the plan's 50,000;
- throughput: 15.66 bytes a cycle on the workload run against 16;
- mutants: 23 of 30 caught against a bar of 85% (control logic 15 of 20,
  which meets its 70%); the seven survivors need better tests;
- clock tree, routing, GDS, hand-off views, the whole sign-off, power and IR
  drop, and revision B1's layout script: not run on the landed design. The
  back-end scripts routed an early placed database to zero DRC and ran the
  clock tree of the full P = 4 netlist (runs/backend.rst);
- coverage is not in CI yet (from RTL freeze on);
- known functional weaknesses kept by the specification (one boundary a
  direction, SIP messages across segments, carried lines resent alone), listed
  in the specification under Known weaknesses.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock | clk 889 ps at SS, 5% OCV, 25 ps setup uncertainty | setup WNS -435.6 ps, TNS -1,369 ns after repair and detailed placement (placement parasitics), global-route overflow 422 | place-p2 (working tree after 3ec8418) |
| Throughput | at least 16 bytes a cycle | 15.66 | bench workload (4f65120) |
| Latency | at most 14 cycles | 14 | bench workload (4f65120) |
| Size | about 50,000 cells planned, at most 150,000 synthesized (buffers and ties aside) | 157,055 cells, 144,647 without buffers and ties, at P = 2 | synth-p2 (3ec8418) |
| Bench | every run passes | 12 of 12 | signoff --only bench (4f65120) |
| Mutants | 85% of 30 and 70% of 20 in control logic | 76.7% (23 of 30) and 75% (15 of 20) | signoff --only mutants (ac0d339) |
| Utilization | 50% | 50.9% after detailed placement | place-p2 |
| SLVT share | at most 25% of instances | 12.3% after detailed placement | place-p2 |
| Spare cells | at least 2% of standard-cell area, 30 um reach | 2.48%, every point within 25.4 um | place-p2 |
| Static IR drop | at most 3% a rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Using the repository

Tools the project needs, all on the machine: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3, and rumur (Debian
package) for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: function sign-off (lock, design, bench), the flow through global placement, the early sign-off on the placed database and the floorplan check |
| `make ci-flow` | synthesis, floorplan, power grid, scan, global placement and the floorplan check |
| `make place` | the flow through detailed placement and timing repair |
| `make model` | the Murphi models of the flow-entry rules and the read-modify-write pipeline (outside CI) |
| `make signoff` | not written yet: the stages after placement (flow/cts.tcl, route.tcl, finish.tcl, views.tcl) exist but have not run on this design |

`build/` holds every result. It may be a link to a cache folder, and every
stage is redone when the content of its inputs changes.

## Documents

- doc/specification.rst: the specification, with the pipeline, memories,
  clocking and reset
- doc/interface.rst: ports, registers and the outcome where requests meet
- doc/physical.rst: floorplan, pins, power grid, scan and spares
- doc/verification.rst: the testbench runs and how the figures are measured
- doc/models.rst: the formal models and their counterexamples
- doc/design_review.rst: the review findings and what covers each
- doc/eco_b1.rst: revision B1, its RTL patch and the patch sizing
- runs/: the record of the runs that decided something
