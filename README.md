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

The RTL of this landing after detailed placement (run place-main23): the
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

The RTL of this landing is that of commit 00b1834 (merged at 592e757). It
mends three faults of a8da6ac, each with a bench case that fails there
(runs tb-a0 and tb-b1, runs/round22.rst):

- The re-serializer's prepass takes the next segment in the cycle of the
  last edit of the one before, so a segment with E edits holds it for E + 1
  cycles (E + 2 for back-to-back segments with texts). The sip run's fourth
  line-rate window, 700 back-to-back three-beat messages that rewrite their
  Content-Length, holds ingress for no cycle.
- A Content-Length value no longer holds its descriptor back. The scanner
  converts it in one stage and the value is written wherever the descriptor
  is when it arrives, so a segment with a rewritten Content-Length leaves 14
  cycles after its last beat. The ftp run's 64 SIP segments sent alone, with
  the CR of `Content-Length: 0` at each lane, check it.
- The dispatch's holding register keeps its descriptor while the queue is
  full, which gives the dispatch a seventh place. The ftp run's window of 700
  three-beat segments with a PORT field in every other one holds ingress for
  no cycle.

Function sign-off of the landing (runs bench-int3 and b1bench-int3 on the RTL
and cases of this landing): design passes, and eleven of the twelve bench runs
pass on A0 and on B1; seqmap fails on the open retransmission fault under its
pending row, so coverage and mutants stay open. The workload run gives 16.000
bytes a cycle and a latency of 13 cycles; a field that does not parse still
delays its segment by 22 cycles against 14. `.ci/run` passed in 1,236 s (6
passed, 0 failed) from a clean clone of commit 3578626 with an empty HOME (run
ci23), beside two layout runs, and its bench level took 73 s; later commits
change only documents, run records and the layout picture. Size: 149,136
synthesized cells without buffers and ties against 150,000 (size-main23, the
layout's own synthesis of this RTL).

Layout. The RTL of this landing was laid out from synthesis at eight threads
(runs/round22.rst) with the flow as it stood before the timing-driven
placement, and was not routed in detail. It placed at -186.4 ps (TNS -62.4 ns,
place-main23), outside 5% of the period, where a8da6ac's netlist had placed at
-23.6 ps (place-main22) on the same flow: without the timing-driven passes the
scanner's record registers landed 52 um from the logic that feeds them. Its
tree stages ended at -130.8 ps of setup (TNS -25.7 ns) with hold met, +16.8 ps
(SS) and +6.6 ps (FF), on a tree of 509.3 to 590.4 ps at the slow corner with
the port registers within 22.0 ps of the mean (cts-main23). The global route
ended without overflow after 16 extra iterations, with 2,356,586 um of wire,
at -318.9 ps before its repair and -158.2 ps (TNS -43.9 ns) after it, with
hold at -25.4 ps (SS) and -56.0 ps (FF), the worst on a scan input that the
capped hold repair left (route-main23). The flow now places timing-driven: on
the same netlist that placement ended at -40.2 ps (TNS -0.46 ns, place-td23),
inside 5% of the period, and its tree stages read -165.6 ps before repair
against -296.6 ps. Their setup repair was stopped at -111.5 ps after 3,100
moves so that the session could land (cts-td23), and hold repair did not run.
No detailed route of this RTL has started, so the layout checks below still
come from route-round11d, the last layout whose detailed routing ended (commit
b031f30's RTL, one iteration of an old tree, runs/round11.rst).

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
  synthesized cells without buffers and ties (149,136 on this landing's RTL,
  size-main23);
- throughput on the bench: 16.000 bytes a cycle on the workload run, the
  carry cost that the specification states in all three carry windows, no
  held cycle in the sip run's four line-rate windows, among them header-only
  messages that end in a Content-Length field and three-beat messages that
  rewrite only their Content-Length, and none in the ftp run's window of
  three-beat segments with a PORT field in every other one (run bench-int3);
- latency of 14 cycles at most for segments with a rewritten Content-Length,
  wherever its CR falls (ftp run, bench-int3);
- the reference model and the twelve-run testbench, with a case for each
  function fault found except the two SIP weaknesses under Open;
- the delta overflow proof: `make prove-delta` passes all thirteen tasks in
  about 7 minutes on the delta unit of this landing (commit b2dda51, whose
  delta unit is that of 00b1834) and fails on a copy with the compare moved
  by one (doc/verification.rst, Delta overflow proof);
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
- retransmissions after an edit (seqmap run, 21 errors on A0 and B1,
  bench-int3 and b1bench-int3). A resend before the older of two edits in
  flight leaves at the newer edit's delta, a stale acknowledgment is
  mistranslated the same way, and a resend whose first copy went out
  unedited, or whose slot aged out, is scanned and edited again. The rules of
  the specification (Flow entry, Retransmissions) give the right output with
  next_seq, an older boundary and its change for every flow and direction,
  at least 37 bits each. No arrangement of the eleven macros has been found
  that holds them: only rows 128 to 255 of the two carry state macros are
  unused, 16 bits a flow and direction, and every other row and bit carries
  the function. Flops for 2,048 flows and directions would pass the size bar
  many times over, and storage shared between flows gives a wrong output
  whenever another flow takes it first. No RTL of the rules exists. The
  reference model and the seqmap run expect the right output; the carried
  line whose edited copy is lost has no rule yet, and its seqmap cases expect
  this revision's output;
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
- `.ci/run` takes 1,236 s (ci23, beside two layout runs; 1,162 s in ci22
  beside one) against the aim of 20 minutes;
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
  threads (route-phys13d). Detailed routing needs a session that starts
  from a global-route database, which this landing's layout did not leave
  with timing near closure;
- setup on the landing RTL's layout: -130.8 ps after the tree stages (cts-
  main23) and -158.2 ps after the global route's repair, with hold -56.0 ps at
  FF (route-main23), outside 5% of the period, on the placement without the
  timing-driven passes. The timing-driven placement (place-td23, -40.2 ps)
  read -165.6 ps after its tree and its repair was stopped at -111.5 ps (cts-
  td23). Of the endpoints below -50 ps after a tree, 13 of 232 were clock gate
  enables on a8da6ac's layout, whose gates are clocked about 220 ps ahead of
  the registers that launch their enables (cts-split22);
- the scan-enable tree's slew on a routed layout (869 pins over the limit in
  shift on route-round11d), which the `scan_en` tree is built to remove;
- the rtl check has run on no layout since the array rename;
- B1's layout patch, its post-layout checks and its sign-off, which need
  A0's final database. B1's function check passes every run but `seqmap`,
  which fails as on A0 under its own pending row (b1bench-int3,
  runs/round22.rst);
- `make signoff` has not run as one command, and the record check needs
  such a run (`--record`);
- the bench runs take 73 s in ci23 (57 s in ci22) against their aim of 40 s;
- weaknesses (doc/verification.rst lists the earlier ones): the proof covers
  at most three segments and no back pressure; no case sends a SYN without
  ACK whose fields change its length; the carry's bad-field flag held at 0
  changes no output, since stage E carries the same test in the same cycle
  (eslate-alg verification, Not covered); the model does not scan a segment
  cut short; a segment with a rewritten Content-Length leaves at exactly 14
  cycles, with no cycle to spare; no bench run reaches the digit check that
  clears a late Content-Length value on arrival; in a scratch window of
  three-beat segments that each take and trim a tail, each take costs about
  one cycle more than the four that the specification states (2,608 held
  cycles against 2,272, window f2-t); the edit queue's room check ignores a
  pop in the same cycle, which can delay a push by one cycle; in the ftp
  run's three-beat window the PORT lines fall only on the eight even flows.

## Targets and results

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Clock | clk 889 ps at SS, 5% OCV, 25 ps setup uncertainty; placed within 5% of the period | setup WNS -40.2 ps, TNS -0.46 ns after timing-driven placement, repair and detailed placement (placement parasitics, PASS); -186.4 ps without the timing-driven passes (FAIL); -158.2 ps after the global route's repair on that placement (FAIL) | place-td23, place-main23, route-main23 (592e757) |
| Clock tree | clock-pin slew 60 ps at the typical corner; port registers within 5% of the period of the mean | slew step, gate split with its enables repaired, balance and SRAM pads: latency 509.3 to 590.4 ps at SS, port registers within 22.0 ps of the mean; setup -296.6 ps and hold -97.4 ps (SS) before repair, setup -130.8 ps (TNS -25.7 ns) and hold +16.8 ps (SS) and +6.6 ps (FF) after it, on the placement without the timing-driven passes; on the timing-driven placement -165.6 ps before repair and -111.5 ps where its repair was stopped | cts-main23, cts-td23 (592e757) |
| Clock-pin slew | 60 ps | 221 of 40,904 clock pins over at the typical corner (355 at SS), worst 249.1 ps (255.0 ps at SS), under the delta unit's `held_clk` gate, on the old tree | route-round11d (b031f30) |
| Global route | no overflow | overflow 0 after 16 extra iterations, 2,356,586 um of wire; setup -318.9 ps and hold -70.9 ps (FF) before repair, setup -158.2 ps (TNS -43.9 ns) and hold -25.4 ps (SS) and -56.0 ps (FF) after it (FAIL) | route-main23 (592e757) |
| Routing | M1 to M7, DRC clean | 59,579 router violations after one detailed-routing iteration of the old tree; the deck on 173 of 861 windows: markers in 15 rules. Two iterations gave 8,804 on an older layout (route-integ3d) | route-round11d (b031f30) |
| Throughput | at least 16 bytes a cycle | 16.000 on the workload run; the carry run's windows hold `in_ready` low for 134 cycles against the 875 that the stated cost allows, 329 against 600 with every segment ending inside a 227 reply, and 0 against 64 with trims alone; the sip run's four windows (short bodies, bodies that end in a `c=` line, 700 header-only messages that end in `Content-Length: 0`, and 700 three-beat messages that rewrite their Content-Length) and the ftp run's window of 700 three-beat segments with a PORT field in every other one hold it for none | bench-int3 (592e757) |
| Throughput, short segments with fields | at least 16 bytes a cycle | three-beat PORT segments with a two-beat segment without a field behind each: 13.3 bytes a cycle (`in_ready` low in 348 cycles for 1,749 beats), with two behind each 12.9, with five 13.0 (FAIL) | scratch windows f4-f, f4-ff, f4-f5 (de7f5d1, whose dispatch is that of 00b1834 but for the field select of 48b42e0) |
| Latency | at most 14 cycles | 13 on the workload run; 14 for the ftp run's 64 SIP segments with a rewritten Content-Length; 22 after a field that does not parse (ftp run, `bench_parse_fail_latency_cycles`, FAIL) | bench-int3 (592e757) |
| Size | about 50,000 cells planned, at most 150,000 synthesized (buffers and ties aside) | 149,136 cells without buffers and ties, at P = 2 | sign-off size check (size-main23, RTL of 00b1834) |
| Bench | every run passes, 40 s together | 11 of 12 pass on A0 and on B1; seqmap fails on the open fault (signoff/pending); 73 s together beside two layout runs | ci23 (3578626) |
| Mutants | 85% of 30 and 70% of 20 in control logic | not measured on this RTL, since the check needs every run to pass; 100% (30 of 30) and 90% (18 of 20) on 579ce75; a scratch build with the lost reset of the context row queue's count fails reset_clk (mut-q20) | ci23 (3578626); `.ci/run` of 579ce75 |
| Coverage | 90% of lines and branches | not measured on this RTL, for the same reason; 99.7% of lines and 99.1% of branches on 579ce75 | ci23 (3578626); `.ci/run` of 579ce75 |
| Utilization | 50%, at most 55% in the layout script | 50.9% after timing-driven placement; 54% after the tree stages; 55.9% on the routed layout of the old tree (FAIL) | place-td23, cts-main23 (592e757); route-round11d (b031f30) |
| SLVT share | at most 25% of instances | 6.3% after timing-driven placement; 11.9% without it; 10.15% on the routed layout of the old tree | place-td23, place-main23 (592e757); route-round11d (b031f30) |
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
