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

The RTL of this landing after detailed placement (run place-main15,
commit c48bc0c): the eleven SRAMs in one row along the south edge (blue),
the keep-out at the southeast corner (red), the M8/M9 straps, the spare
groups (orange) and flops in green. Die 405.6 x 203.0 um. Soft blockages
keep the logic out of the channels that the SRAM pins face. The tree and
global route of the RTL before the mends are in runs/round15.rst.

## Status

Not signed off. Each figure below names the run and commit it comes from.
Setup and hold on paths that start or end at an SRAM, and the SRAM and total
power, are estimates. The kit has one view of its SRAMs, at the typical corner
(0.7 V, 25 C), and the flow and the sign-off read it at both the slow and the
fast corner, with a 10% derate on the macros' delays in place of the 5% OCV.

The RTL of this landing (commit 4242a86) mends six of the eight function
faults that the bench cases show, and the re-serializer's lost read slots of
a seventh, the throughput fault, each case failing before its mend. Since
the previous landing, a second SIP message is no longer taken as the first
one's short body, and lines of later messages take only their own kinds
(b9128ac, runs/sip15.rst), and a segment that took a tail and ends inside
the same line is trimmed again, its new tail the old one and its whole
payload (41551ab, d4e817a, runs/carry15.rst). Field text now travels from the
scanner's capture engines to the parsers as 4-bit codes (7c2bf7e,
runs/fit15.rst), which brings both mends under the size limit at 144,097
cells (synth-fit15c). The earlier mends stand: a sequence mismatch scans from
a line start, a tail behind a payload-less segment takes its own record and
tail sum, crowded beats are taken in passes, a one-beat segment leaves once,
and the re-serializer's steering does not wait for a staging word it does not
need. Eleven of the twelve bench runs pass (fn-fit15c). The seqmap run fails
on retransmissions after an edit, whose planned flow entry with two
boundaries a direction is written into the specification but not built. The
workload run gives 16.000 bytes a cycle and a latency of 13 cycles
(fn-claim17, 511eb14).
`.ci/run` of 9d66f48 passed from a clean clone in 1,844 s on a machine
shared with the layout run (6 passed, 0 failed), with the coverage and
mutant items open because seqmap fails. Later commits change only the
README, the run records and the reasons of pending rows.

The layout of this landing is of commit 3db978f's RTL, the previous
landing's RTL with six constant registers written as constants, which was
started before the SIP, carry and field-code changes were made. It does not
have them, so its figures are those of the RTL before this landing's mends
(runs/round15.rst). On it the rtl check passes all seven items on the
synthesized netlist (rtl-phys15), where 135 registers differed before. The
flow at eight threads placed at -2.9 ps (TNS -13.3 ps, place-phys15). The
tree stages ended at -123.7 ps (TNS -4.64 ns) with hold +10.1 ps (SS) and
+7.0 ps (FF), after 3,613 scan input hold buffers and 5,781 more from the
timer's hold repair (cts-phys15). Global routing of that tree ended without
overflow after 31 extra iterations, with 2,739,371 um of wire at 42.2% of the derated
resources, 28% more wire than route-phys13. On its parasitics setup read
-645.2 ps and hold -368.2 ps at SS before repair, against -49.9 ps of setup
on route-phys13, so the detours reach the clock nets. The repair was still
running when this landing stopped it, and no detailed route of this tree ran.
This landing's own RTL, placed with the same flow, misses the placement bar
at -72.9 ps (TNS -1.49 ns) on new scanner paths of the carry mend and the
field codes (place-main15, runs/round15.rst).

Detailed routing runs to the router's own limit of 64 iterations under the
stall watch, with a time-out of six hours at twelve threads, and the timing
ECO is on (flow settings, routing). No detailed route of the new tree has
ended yet, so the layout checks below still come from route-round11d (commit
b031f30's RTL, one detailed-routing iteration of the old tree,
runs/round11.rst).

`make signoff` now builds and judges both revisions: A0, then B1's RTL patch,
synthesis, layout patch, its own sign-off and the project's post-layout
scripts on B1 (runs/b1-bench13.rst). B1's bench exercises both of its
changes (a boundary across 2^31 and 2^32, and the sticky carry-overflow bit
with the set winning, held by an assertion), and its new runs fail on A0's
RTL where the revisions differ. B1's layout steps need A0's final database
and have not run.

RTL freeze stands at commit 121dc23, and every RTL change since names the
report that asked for it: the placed unit paths for the eighth and ninth
rounds, the tree-stage paths for the tenth round's gate enables, the crossings
check for the reset synchronizer, the SIP rules for the Content-Length
changes, the throughput goal for the staging change and the gap cases and
proof for the delta unit, the bench cases for the SIP and carry mends, and
the size check for the field codes. The placed standard-cell area of this
landing's RTL is 25,329.7 um2 (172,675 cells, run place-main15). With the SRAMs' 14,747 um2 the
floorplan's 50% core is 401.3 x 198.7 um and the die 405.6 x 203.0 um
(82,363 um2, place-integ12b). The die follows the synthesized area
until the goal on `die_area_um2` joins the limits.

Closed:
- the specification, interface specification, design-review table and the
  two Murphi models (`make model`, 24 runs, each ending as expected, the
  planned flow entry with two boundaries among them);
- the full RTL at P = 2 (runs/synthesis.rst), under the size bar of 150,000
  synthesized cells without buffers and ties (144,097 on this landing's
  synthesis, runs synth-fit15c at three threads and place-main15 at eight);
- the reference model and the twelve-run testbench, with a case for each
  function fault found. Eleven of the twelve runs pass on this landing's
  RTL (run fn-fit15c), and seqmap fails on the open fault below. Seqmap reaches
  the flow delta's 20-bit limit on both sides of a boundary
  (doc/verification.rst, Gap cases);
- the delta overflow proof: `make prove-delta` passes all thirteen tasks in
  860 s on this landing's delta unit and register block (commit 2d10b3a),
  and fails on a copy of the RTL with the compare moved by one
  (doc/verification.rst, Delta overflow proof);
- placement timing of commit 3db978f's RTL, the previous landing's with its
  constant bits written as constants: setup WNS -2.9 ps and TNS -13.3 ps
  after repair and detailed placement at eight threads (place-phys15);
- constraints for `func` and `shift`, and the flow through synthesis,
  floorplan, power grid, scan, global placement, spares, chains, repair,
  detailed placement, the clock tree with its slew step and balance, port
  register balance, the chain order, the test control trees, scan input hold
  buffers and repair, global routing with repair, detailed routing, fill,
  the GDS and the hand-off views (runs/round10.rst, runs/round11.rst,
  runs/round12.rst);
- hold after the tree and after global routing at both corners on the new
  tree: +21.5 ps (SS) and +9.8 ps (FF) after the tree stages (cts-round12),
  +16.2 ps and +4.6 ps after global routing (route-round12), and setup
  -7.0 ps there, with overflow 0 at 32.1% of the derated resources;
- utilization on the new tree: 53.7% after global routing against the layout
  script's 55% (route-round12), with the SLVT share at 11.6%, the spares at
  2.30% and 24.6 um, and all eight chains flushing on that database;
- on route-round11d's layout the sign-off checks structure, equiv, gatesim
  (24 of 24 on the synthesized and final netlists), crossings (7 of 7),
  placement, grid, macros, power (123.0 mW) and ir (2.05% drop) pass, and so
  do the project's SLVT share, spare-cell and scan flush scripts;
- the rtl check on the synthesized netlist of commit 3db978f: all seven
  items pass, with the array flops named by element, the first pick in its
  RTL codes and the constant bits written as constants (rtl-phys15,
  runs/round15.rst). The check has not run on a placed or routed netlist of
  it, nor on this landing's RTL;
- the project's own post-layout scripts, each seen to fail on its bad case in
  CI, and coverage in CI (99.7% of lines, 99.1% of branches).

Open (each with its figure in signoff/pending or below):
- one function fault with a failing case (signoff/pending): retransmissions
  after an edit (seqmap run, below);
- placement timing of this landing's RTL: -72.9 ps (TNS -1.49 ns) after
  repair and detailed placement, against the bar of 5% of the period
  (44.45 ps), on the scanner's paths from `ctx_wr_valid` into the staging
  write and from `eng_q0` into the stage E candidates, which the carry mend
  and the field codes brought (place-main15). Its tree and routes have not
  run;
- no detailed routing of the new tree has ended (route-phys13d stopped in
  its third iteration at 8,605 violations, and the route stage of
  3db978f's tree was still repairing after its global route when this
  landing stopped it, runs/round15.rst), so DRC, LVS, the routed timing, the clock-pin slew and the utilization on a routed
  layout are those of route-round11d: 59,579 router violations after one
  iteration, markers in 15 rules of the deck on 173 of 861 windows, 2,950
  LVS shorts, hold -49.1 ps at FF on scan inputs, 355 clock pins over 60 ps
  at SS and 221 at TT, and 55.9% utilization. The pending rows of the slack
  and electrical checks still name route-round11d's endpoints and figures;
- the scan-enable tree's slew on route-round11d (869 pins over the limit in
  shift, worst 9.29 ns at a clock gate's SE), which the new `scan_en` tree is
  built to remove but which has not been measured on a routed layout;
- latency after a field that does not parse: 22 cycles against 14
  (`bench_parse_fail_latency_cycles`). The parse verdict of runs/fail12.rst
  meets 14 on the earlier cases but places at -152.4 ps, and even on its own
  RTL the segment with two failing lines in one beat waits 19 cycles;
- the rtl check has run on no layout since the array rename and the
  constant bits (signoff/pending): route-round11d's netlist gives 11,596 of
  30,378 registers, 64 SRAM inputs and out_bytes[3:0] against the RTL;
- B1's layout patch, its post-layout checks and its sign-off have not run,
  since the layout patch needs A0's final database. B1's function sign-off
  (design and bench) passes its twelve runs, and its two new runs fail on
  A0's RTL where the revisions differ (runs/b1-bench13.rst);
- detailed routing runs to the router's 64 iterations under the stall
  watch with a six-hour time-out, and the timing ECO is on, but no route
  has run to its end and the ECO has not run on the full design, so the
  handed-off flow has not been seen to end with a routed layout (two
  iterations took 174 minutes and 47.7 GB at eight threads, route-phys13d;
  the router's memory does not grow with its threads, probe14). `make
  signoff` has not run as one command; the record check needs such a whole
  run (`--record`);
- retransmissions after an edit are still mistranslated (the specification's
  Known weaknesses): the planned flow entry with two boundaries and a
  next-sequence number a direction (specification, Flow entry) passes the
  flow-entry model's two runs of it but is not built, because it needs four
  more flow-table macros and an estimated 2,000 cells against a size margin
  of 5,903 (synth-fit15c);
- weaknesses that doc/verification.rst lists: no case sends a SYN
  without ACK whose fields change its length; the proof covers at most
  three segments and no back pressure; two mutant survivors in control
  logic (`wb_valid` and `c_go & dec_now`), argued to be equivalent without a
  proof; a SIP body field whose line the body end cuts before its CR, with
  more of the segment behind it, is not rewritten, and no run has a case
  of it; a later SIP message's body ends at the next start line, where the
  reference model ends it at its own Content-Length; a carried field's
  colon reaches the parser as its own code (no FTP kind accepts one);
- sustained carries at line rate miss the throughput target, because each
  carry costs the re-serializer egress cycles (specification, Context and
  carry). The carry run's window of sustained traffic with carries holds
  `in_ready` low for 619 cycles where the stated cost of one a trim and four
  a take allows 875 (fn-integ13);
- throughput margin: in the workload window the descriptor queue reaches 5
  of its 6 entries and the re-serializer loses 33 read slots, and no run
  holds a first beat until a stale staging word is read again
  (runs/thru12.rst);
- coverage and mutants are not measured on this RTL, because both need
  every bench run to pass and seqmap fails (signoff/pending);
- carries with longer tails cost more than the specification states: a
  scratch probe gave 5.1 to 6.9 egress cycles for a pair with a tail of 24
  to 56 bytes, and 6.4 to 9.0 for a segment trimmed again, against one a
  trim and four a take; no bench run holds such traffic
  (runs/carry15.rst).

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock | clk 889 ps at SS, 5% OCV, 25 ps setup uncertainty; placed within 5% of the period | setup WNS -72.9 ps, TNS -1.49 ns after repair and detailed placement (placement parasitics, FAIL); -2.9 ps (TNS -13.3 ps) on 3db978f's RTL before the mends (place-phys15) | place-main15 (c48bc0c) |
| Clock tree | clock-pin slew 60 ps at the typical corner; port registers within 5% of the period of the mean | slew step, balance, chain order, scan input hold buffers and repair: latency 511.1 to 640.6 ps at SS, port registers within 41.6 ps of the mean; setup -123.7 ps (TNS -4.64 ns), hold +10.1 ps (SS) and +7.0 ps (FF) after 3,613 scan input and 5,781 other hold buffers. On the RTL of 0cfccbd: setup -19.0 ps, port registers within 17.2 ps (cts-round12) | cts-phys15 (3db978f) |
| Clock-pin slew | 60 ps | 221 of 40,904 clock pins over at the typical corner (355 at SS), worst 249.1 ps (255.0 ps at SS), under the delta unit's `held_clk` gate, on the old tree | route-round11d (b031f30) |
| Global route | no overflow | overflow 0 after 31 extra iterations, 42.2% of the derated resources, 2,739,371 um of wire; before repair setup -645.2 ps and hold -368.2 ps at SS (FAIL), and the repair was still running when stopped. On the RTL of 0cfccbd: overflow 0 at 32.1%, setup -7.0 ps after repair (route-round12) | route-phys15 (3db978f); route-round12 |
| Routing | M1 to M7, DRC clean | 59,579 router violations after one detailed-routing iteration of the old tree; the deck on 173 of 861 windows: markers in 15 rules. Two iterations gave 8,804 on an older layout (route-integ3d) | route-round11d (b031f30) |
| Throughput | at least 16 bytes a cycle | 16.000 on the workload run; the carry run's two windows of sustained carries hold `in_ready` low for 159 cycles against the 875 that the stated cost allows and for 335 against 600 (every segment ending inside a 227 reply) | fn-claim17 (511eb14) |
| Latency | at most 14 cycles | 13 on the workload run; 22 after a field that does not parse (ftp run, `bench_parse_fail_latency_cycles`) | fn-fit15c (8fa32ee) |
| Size | about 50,000 cells planned, at most 150,000 synthesized (buffers and ties aside) | 144,097 cells without buffers and ties, at P = 2, with the carry and SIP mends and field text as codes | sign-off size check (synth-fit15c, 8fa32ee) |
| Bench | every run passes, 40 s together | 11 of 12 pass; seqmap fails on the open fault (signoff/pending); 49 s together | fn-fit15c (8fa32ee) |
| Mutants | 85% of 30 and 70% of 20 in control logic | not measured on this RTL, since the check needs every run to pass; 100% (30 of 30) and 90% (18 of 20) on 579ce75 | `.ci/run` (3d8a371; 579ce75) |
| Coverage | 90% of lines and branches | not measured on this RTL, for the same reason; 99.7% of lines and 99.1% of branches on 579ce75 | `.ci/run` (3d8a371; 579ce75) |
| Utilization | 50%, at most 55% in the layout script | 51.3% after detailed placement; 53.7% after global routing of the new tree; 55.9% on the routed layout of the old tree (FAIL) | place-main15 (c48bc0c); route-round12; route-round11d (b031f30) |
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
