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

The RTL of commit 39784bb after detailed placement (run place-main19): the
eleven SRAMs in one row along the south edge (blue), the keep-out at the
southeast corner (red), the M8/M9 straps, the spare groups (orange) and flops
in green. Die 405.6 x 203.0 um. Soft blockages keep the logic out of the
channels that the SRAM pins face.

## Status

Not signed off. Each figure below names the run and commit it comes from.
Setup and hold on paths that start or end at an SRAM, and the SRAM and total
power, are estimates. The kit has one view of its SRAMs, at the typical corner
(0.7 V, 25 C), and the flow and the sign-off read it at both the slow and the
fast corner, with a 10% derate on the macros' delays in place of the 5% OCV.

The RTL of this landing is commit a8da6ac. Since 39784bb:

- A Content-Length field that ends in a SIP segment's last beat no longer
  holds stage D of the scanner. Every segment closes with its last beat, the
  value converts in the two stages behind it, and the dispatch writes it into
  the descriptor where that waits, one to three cycles later, holding the
  descriptor back from the delta unit until then. The sip run has a third
  line-rate window, 700 header-only 200 OK and BYE messages that end in
  `Content-Length: 0` on 16 flows, in which ingress may not be held. It fails
  on 39784bb with ingress held 1,977 cycles in 10,042 beats (tb-cl-a0, and
  the same on B1) and passes here (bench21, b1bench21, runs/round21.rst).
- The reference model keeps the retransmission values (next_seq, the older
  boundary and its change) for every flow and direction, and no other flow
  can take them, so the seqmap cases with an edit of another flow of the same
  index bits in between now expect the right output (flow 64's S1 resent at
  1001, flow 65's as its rewritten first copy). seqmap fails with 21 errors
  on this RTL. The specification (Flow entry, Retransmissions) shows that
  these values do not fit the memories of the requirements: they need at
  least 37 bits more a flow and direction, and 16 are spare. The shared
  record rows that were planned there are no mend, since another flow can
  take a row before the resend.

Function sign-off of the landing (run bench21 on the RTL and cases of this
landing): design passes, and eleven of the twelve bench runs pass; seqmap
fails on the open fault under its pending row, so coverage and mutants stay
open. The workload run gives 16.000 bytes a cycle and a latency of 13
cycles; a field that does not parse still delays its segment by 22 cycles
against 14. `.ci/run` passed in 1,796 s (6 passed, 0 failed) from a clean
clone of commit 6aa4387 with an empty HOME (run ci21), beside a layout run,
and its bench runs took 61 s; later commits change only documents, run
records and pending rows. B1's function check with these cases passes every
run but seqmap (b1bench21). Size: 148,326 synthesized cells without buffers
and ties against 150,000 (size-cl, commit a8da6ac's RTL).

Layout. The landing RTL was laid out again from synthesis at eight threads
(runs/round19.rst). It placed at -37.7 ps (TNS -0.29 ns, place-main19),
inside 5% of the period, against -66.1 ps for 5088e1c. Its tree stages
built a tree of 498.9 to 594.0 ps at the slow corner with the port
registers within 17.1 ps of the mean, and the repair ended at -116.5 ps of
setup (TNS -4.72 ns) with hold met, +11.5 ps (SS) and +8.5 ps (FF)
(cts-main19), the worst paths at the re-serializer's steering gate
enables. The global route ended without overflow, 2,045,462 um of wire, at
-89.4 ps before its repair and -83.0 ps (TNS -13.15 ns) after it, with hold
met at +5.5 ps (SS) and +2.5 ps (FF) (route-main19). The run took 52
minutes to placement, 130 minutes for the tree stages and 49 for the
global route. Detailed routing of this RTL has not started, so the layout
checks below still come from route-round11d, the last layout whose
detailed routing ended (commit b031f30's RTL, one iteration of an old tree,
runs/round11.rst).

`make signoff` builds and judges both revisions: A0, then B1's RTL patch,
synthesis, layout patch, its own sign-off and the project's post-layout
scripts on B1 (runs/b1-bench13.rst). B1's layout steps need A0's final
database and have not run.

RTL freeze stands at commit 121dc23, and every RTL change since names the
report that asked for it: the placed unit paths, the tree-stage paths, the
crossings check, the SIP rules, the throughput goal, the gap cases and proof
for the delta unit, the bench cases for the function faults, and the size
check. The die follows the synthesized area (405.6 x 203.0 um at a 50% core,
place-integ12b) until the goal on `die_area_um2` joins the limits.

Closed:
- the specification, interface specification, design-review table and the
  two Murphi models (`make model`, 24 runs, each ending as expected);
- the full RTL at P = 2 (runs/synthesis.rst), under the size bar of 150,000
  synthesized cells without buffers and ties (148,326 on a8da6ac, size-cl);
- throughput on the bench: 16.000 bytes a cycle on the workload run, the
  carry cost that the specification states in all three carry windows, and
  no held cycle in the sip run's three line-rate windows, among them
  header-only messages that end in a Content-Length field (run bench21,
  a8da6ac);
- the reference model and the twelve-run testbench, with a case for each
  function fault found except the two SIP weaknesses under Open;
- the delta overflow proof: `make prove-delta` passes all thirteen tasks in
  about 870 s on the delta unit of this landing (commit 3f40552, whose delta
  unit and register block are those of 5088e1c) and fails on a copy with the
  compare moved by one (doc/verification.rst, Delta overflow proof);
- constraints for `func` and `shift`, and the flow through synthesis,
  floorplan, power grid, scan, global placement, spares, chains, repair,
  detailed placement, the clock tree with its slew step, gate split, balance
  and SRAM pads, port register balance, the chain order, the test control
  trees, scan input hold buffers and repair, global routing with repair,
  detailed routing, fill, the GDS and the hand-off views (runs/round10.rst
  to runs/round17.rst);
- on route-round11d's layout the sign-off checks structure, equiv, gatesim,
  crossings, placement, grid, macros, power (123.0 mW) and ir (2.05% drop)
  pass, and so do the project's SLVT share, spare-cell and scan flush
  scripts;
- the rtl check on the synthesized netlist of commit 3db978f (rtl-phys15);
- the project's own post-layout scripts, each seen to fail on its bad case in
  CI.

Open (each with its figure in signoff/pending or below):
- retransmissions after an edit (seqmap run, 21 errors, bench21): the
  right output needs next_seq, an older boundary and its change for every
  flow and direction, at least 37 bits more each, and the memories of the
  requirements have 16 bits a flow and direction spare (specification, Flow
  entry, Retransmissions). The mend needs a larger memory list, at least two
  more 256x128 macros, which the requirements do not give. The reference
  model and the seqmap run expect the right output, also when another flow
  of the same index bits edits in between. The carried line whose edited
  copy is lost (Known weaknesses) has no rule yet, and its seqmap cases
  expect this revision's output;
- throughput of short back-to-back segments with fields: a segment with a
  field is finalized 20 cycles after the dispatch queues its descriptor, and
  the dispatch holds 7 descriptors behind it, so two-beat segments behind
  field segments still hold ingress. Three-beat PORT segments with one
  two-beat segment without a field behind each reach 13.3 bytes a cycle, with
  two behind each 12.9 (scratch windows f4-f and f4-ff on de7f5d1;
  specification, Latency and throughput). Three-beat segments with a PORT
  field in each or in every other one keep the rate. A queue of 8 entries in
  place of 5 keeps the rate in both windows in simulation but synthesizes to
  151,319 cells, over the bar (size-dq10, a scratch copy of 48b42e0), and
  still holds ingress with twenty two-beat segments behind each field
  segment. The RTL of 48b42e0 synthesizes to 149,136 cells without buffers
  and ties (size-f4);
- a SIP segment whose message ends before lines without a start line hands
  on state 2 where the model hands on 0, so a third segment's first line can
  be taken as a start line (scratch case `f3more`; no bench case);
- `.ci/run` takes 1,796 s (ci21, beside a layout run; 1,528 s alone in ci20)
  against the aim of 20 minutes;
- coverage and mutants are not measured on this RTL, because both need
  every bench run to pass (signoff/pending);
- latency after a field that does not parse: 22 cycles against 14
  (`bench_parse_fail_latency_cycles`). The parse verdict of runs/fail12.rst
  met 14 on its earlier cases but placed at -152.4 ps;
- no detailed route of the current tree has ended, so DRC, LVS, the routed
  timing, the clock-pin slew and the routed utilization are those of
  route-round11d (59,579 router violations after one iteration, 2,950 LVS
  shorts, hold -49.1 ps at FF, 355 clock pins over 60 ps at SS, 55.9%
  utilization), and their pending rows still name route-round11d's items.
  Two detailed-routing iterations took 174 minutes and 47.7 GB at eight
  threads (route-phys13d). The landing RTL took 231 minutes to the end of
  the global route (round19), so a routed run needs a session that starts
  from the global-route database;
- setup after the tree stages, -116.5 ps (cts-main19), and after the
  global route's repair, -83.0 ps (route-main19), outside 5% of the period.
  The tree stages' worst paths end at the re-serializer's steering gate
  enables, and the hottest patch of the global route is still over the
  re-serializer, without overflow (runs/round19.rst);
- the scan-enable tree's slew on a routed layout (869 pins over the limit in
  shift on route-round11d), which the `scan_en` tree is built to remove;
- the rtl check has run on no layout since the array rename;
- B1's layout patch, its post-layout checks and its sign-off, which need
  A0's final database. B1's function check passes every run but `seqmap`,
  which fails as on A0 under its own pending row (fn-b1c19,
  runs/round19.rst);
- `make signoff` has not run as one command, and the record check needs
  such a run (`--record`);
- the bench runs take 61 s in ci21 (56 s in bench21) against their aim of
  40 s;
- weaknesses (doc/verification.rst lists the earlier ones): the proof covers
  at most three segments and no back pressure; no case sends a SYN without
  ACK whose fields change its length; the carry's bad-field flag held at 0
  changes no output, since stage E carries the same test in the same cycle
  (eslate-alg verification, Not covered); the model does not scan a segment
  cut short.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock | clk 889 ps at SS, 5% OCV, 25 ps setup uncertainty; placed within 5% of the period | setup WNS -37.7 ps, TNS -0.29 ns after repair and detailed placement at eight threads (placement parasitics, PASS); -83.0 ps after the global route's repair (FAIL) | place-main19, route-main19 (39784bb) |
| Clock tree | clock-pin slew 60 ps at the typical corner; port registers within 5% of the period of the mean | slew step, gate split, balance and SRAM pads: latency 498.9 to 594.0 ps at SS, port registers within 17.1 ps of the mean; setup -269.5 ps and hold -96.6 ps (SS) before repair, setup -116.5 ps (TNS -4.72 ns) and hold +11.5 ps (SS) and +8.5 ps (FF) after it | cts-main19 (39784bb) |
| Clock-pin slew | 60 ps | 221 of 40,904 clock pins over at the typical corner (355 at SS), worst 249.1 ps (255.0 ps at SS), under the delta unit's `held_clk` gate, on the old tree | route-round11d (b031f30) |
| Global route | no overflow | overflow 0, 2,045,462 um of wire; setup -89.4 ps and hold -11.3 ps (FF) before repair, setup -83.0 ps and hold +5.5 ps (SS) and +2.5 ps (FF) after it | route-main19 (39784bb) |
| Routing | M1 to M7, DRC clean | 59,579 router violations after one detailed-routing iteration of the old tree; the deck on 173 of 861 windows: markers in 15 rules. Two iterations gave 8,804 on an older layout (route-integ3d) | route-round11d (b031f30) |
| Throughput | at least 16 bytes a cycle | 16.000 on the workload run; the carry run's windows hold `in_ready` low for 159 cycles against the 875 that the stated cost allows, 335 against 600 with every segment ending inside a 227 reply, and 0 against 64 with trims alone; the sip run's three windows (short bodies, bodies that end in a `c=` line, and 700 header-only messages that end in `Content-Length: 0`) hold it for none | bench21 (a8da6ac) |
| Throughput, short segments with fields | at least 16 bytes a cycle | back-to-back three-beat segments with a PORT field in each or in every other one, and four-beat PORT segments between two-beat ones: no held cycle; three-beat PORT segments with a two-beat segment without a field behind each: 13.3 bytes a cycle (`in_ready` low in 348 cycles for 1,749 beats), with two behind each 12.9 (FAIL) | bench-f4c and b1bench-f4c (ftp run's window, RTL of 48b42e0); scratch windows f4-e, f4-m, f4-f, f4-ff (de7f5d1) |
| Latency | at most 14 cycles | 13 on the workload run; 22 after a field that does not parse (ftp run, `bench_parse_fail_latency_cycles`, FAIL) | bench21 (a8da6ac) |
| Size | about 50,000 cells planned, at most 150,000 synthesized (buffers and ties aside) | 149,136 cells without buffers and ties, at P = 2 | sign-off size check (size-f4, RTL of 48b42e0) |
| Bench | every run passes, 40 s together | 11 of 12 pass; seqmap fails on the open fault (signoff/pending); 61 s together | ci21 (a8da6ac) |
| Mutants | 85% of 30 and 70% of 20 in control logic | not measured on this RTL, since the check needs every run to pass; 100% (30 of 30) and 90% (18 of 20) on 579ce75; a scratch build with the lost reset of the context row queue's count fails reset_clk (mut-q20) | ci21 (a8da6ac); `.ci/run` of 579ce75 |
| Coverage | 90% of lines and branches | not measured on this RTL, for the same reason; 99.7% of lines and 99.1% of branches on 579ce75 | ci21 (a8da6ac); `.ci/run` of 579ce75 |
| Utilization | 50%, at most 55% in the layout script | 51.3% after detailed placement; 54% after the tree stages; 55.9% on the routed layout of the old tree (FAIL) | place-main19, cts-main19 (39784bb); route-round11d (b031f30) |
| SLVT share | at most 25% of instances | 11.6% after global routing of the new tree; 10.15% on the routed layout | route-round12; route-round11d (b031f30) |
| Spare cells | at least 2% of standard-cell area, 30 um reach | 2.30%, 73 groups, 24.6 um after global routing; 2.20%, 74 groups, 23.4 um on the routed layout | route-round12; route-round11d (b031f30) |
| Static IR drop | at most 3% a rail, from a 40 um bump grid | 2.05% (14.3 mV, PASS) with the M8/M9 straps at 10.8 um | route-round11d (b031f30) |
| Power | from the workload's activity on the final netlist | 123.0 mW at the signed-off period, an estimate (SRAMs 62.6 mW on their typical-corner view, clock 21.3 mW, leakage 1.8 mW) | route-round11d (b031f30) |
| LVS | clean | 2,950 shorts (metal traced to the cells' pins; the kit has no LVS deck) | route-round11d (b031f30) |
| Scan | eight chains, flush through each | all eight chains flush after the chain order by leaf (seven of 4,399 to 4,401 flops on clk, one of 71 on pclk) | route-round12 |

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
| `make cts` (two stages), `make groute`, `make route`, `make eco`, `make finish`, `make views` | clock trees with their balance, global routing, detailed routing (each in a session of its own), the timing ECO on the routed database, fill and GDS, and the hand-off views (GDS, LEF, Liberty a corner, netlist, SPEF, SDC) |
| `make signoff` | every result of both revisions from a clean checkout: A0's layout, post-layout scripts and whole sign-off run, then B1's |
| `make b1`, `make check-b1`, `make signoff-b1` | revision B1: patched RTL and testbench, its synthesis and the metal-only patch on A0's final database; the post-layout scripts and the XOR against A0 on it; its sign-off |
| `make check-backend`, `make check-signoff` | the project's post-layout scripts on the final layout (`-bad` targets run their bad cases) |
| `make unit-paths` | the failing setup paths of a placed database, or of a synthesized netlist without wires, grouped by unit |
| `make model` | the Murphi models of the flow-entry rules and the read-modify-write pipeline (outside CI) |
| `make prove-delta` | the proof of the flow delta's overflow rule, for runs of up to three segments (outside CI, about 15 minutes) |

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
