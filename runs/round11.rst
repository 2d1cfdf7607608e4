Eleventh round: global and detailed routing of the tenth round's tree
=====================================================================

Global route with repair (run route-round11)
--------------------------------------------

Run route-round11 took cts-round10's saved tree (commit b031f30's RTL and
synthesis, place-round10's placement) through the global-route stage of
commit 5f51b20 on eight threads: pin access, global route, slew and
capacitance repair, setup repair on every fifth failing endpoint, hold repair
capped at 2% of the instances, and an incremental route after each repair.
The route stage has no scan input step of its own since route-tns10, so the
scan inputs kept the buffers that the tree stage gave them.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Pin access
     - 24 min
     - 3.4 GB peak
   * - Global route
     - 5 min
     - overflow 0, 31.3% of the derated resources, 2,086,288 um
   * - Timing before repair
     - 
     - setup -176.1 ps (TNS -12.2 ns), hold -29.0 ps (SS) and -50.4 ps (FF)
   * - Slew and capacitance repair
     - about 10 min
     - 134 slew misses, 262 buffers, 9 cells resized; setup then -61.9 ps
       on 629 endpoints
   * - Setup repair (125 of 629 endpoints)
     - about 20 min
     - -61.9 to -26.5 ps, 112 buffers, 1,071 cells resized (877 of them
       by threshold voltage)
   * - Hold repair
     - about 60 min
     - 1,975 endpoints, 1,573 buffers, stopped with RSZ-0064
   * - Incremental route, detailed placement, reports
     - 5 min
     - overflow 0, 31.3%, 2,089,044 um, 216,236 cells
   * - Whole stage
     - 7,687 s
     - 

The stage's own lines::

    groute: overflow 0
    groute before repair slow: setup WNS -176.1 ps TNS -12195.3 ps, hold WNS -29.0 ps TNS -270.3 ps
    groute before repair fast: setup WNS 166.5 ps TNS 0.0 ps, hold WNS -50.4 ps TNS -16032.5 ps
    groute after repair: overflow 0
    groute slow: setup WNS -26.1 ps TNS -129.4 ps, hold WNS -7.4 ps TNS -7.4 ps
    groute fast: setup WNS 166.5 ps TNS 0.0 ps, hold WNS -40.1 ps TNS -701.8 ps

Setup repair took the global route's worst endpoints from -176.1 ps to
-26.1 ps, and only a few endpoints still fail (TNS -129 ps). The setup figure
of the tree stage on placement parasitics was -6.8 ps, so global-route wires
cost about 20 ps on the worst path after repair.

Hold repair spent its last 40 minutes on one endpoint. From about iteration
1,100 its TNS stood at -751.8 ps while it went on adding buffers, and the
worst endpoint stayed at -40.0 ps, the scan input of
``u_back.u_delta.held_sd[228]``::

        1110 |       0 |     744 |            0 |    +0.3% | -40.008 | -751.847 | u_back.u_delta.held_sd[228]$_DFF_P_/SI
        1670 |       0 |    1288 |            0 |    +0.5% | -40.008 | -751.767 | u_back.u_delta.held_sd[228]$_DFF_P_/SI
       final |       0 |    1573 |            0 |    +0.5% | -40.008 | -751.380 | u_back.u_delta.held_sd[228]$_DFF_P_/SI

On the tree's database with placement parasitics (a timing session of its
own, run holdprobe11), that scan input meets hold at the fast corner by
18.6 ps. Its flop hangs on the delta unit's ``held_clk`` gate, under a leaf
buffer with 20 flops and a 96.9 ps stage at SS, and its scan input comes
straight from ``stage0_ack[29]``, whose clock does not pass the gate. Global-
route wires on the gated leaf make the capture clock later, so the shortfall
grows to 40 ps, more than the 16 ps of one scan hold buffer could cover in
the rounds that the tree stage ran. The timer's hold repair then found no
move that helps it and kept buffering other paths. A hold pass cap or a
scan input step in this stage with the resizer's own buffer insertion
(rather than cells made in the database, which broke the incremental route
in route-tns10) would end this sooner.

.. image:: round11-congestion.png

The congestion map from the global route (before repair) shows no overflow.
The densest areas are the channel mouths above the SRAM row, where the
logic's wires turn down to the macro pins, and the southwest corner over the
context table. M2 and M3 are the fullest layers at 49% and 51%.

Throughput and parse-fail latency (runs thru11 and thru11-place)
----------------------------------------------------------------

A probe of the workload run (a scratch copy of the testbench, not committed)
named the cause of each of the 95 cycles in the steady window with
``in_ready`` low. All 95 are the ingress holding the last beat of a segment
with an odd beat count, because the staging writer's one-word queue was full.
Staging stores 32-byte words, so each odd segment pads its last word and
costs half a write slot, and in the window the words to write (2,233.5)
equal the write slots exactly. 15.66 bytes a cycle is the bandwidth limit of
that layout.

A trial RTL (run thru11) packed the staging buffer beat by beat, so that a
segment starts in either macro and no write is lost to padding:

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 5f51b20
     - Packed staging (trial)
   * - bytes_per_cycle, max_latency_cycles
     - 15.66, 14
     - 15.727, 13
   * - Stall cycles in the window
     - 95 (staging write queue)
     - 76 (finalize queue full behind the re-serializer's staging reads)
   * - Mutants
     - 30 of 30, 17 of 20
     - 29 of 30, 16 of 20 (two new survivors at the single-beat word list)
   * - Synthesized cells without buffers and ties
     - 147,874
     - 149,088 (bar 150,000)
   * - Placed setup WNS, TNS (thru11-place)
     - -3.2 ps, -11 ps (place-round10)
     - -2.2 ps, -11.2 ps

With packed staging the re-serializer becomes the limit. It reads one staged
word every other cycle, each odd segment still ends in a one-beat word, and
its three-word buffer lost 48 read slots while full. At the full ingress rate
the macro accesses (writes and reads) exceed the cycles by about half a
cycle for each odd segment. So 16 bytes a cycle needs either a re-serializer
that takes segments starting in the middle of a word, or staging reads in
more than every other cycle. The trial reaches neither goal, costs 1,214
cells of the 2,126 left under the size bar and loses a mutant, so it is not
merged.

The 27 segments of the ftp run that end shortly after a field that does not
parse wait 15 to 22 cycles. The worst one spends its 22 cycles like this:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Last beat in to descriptor push
     - 5
   * - Descriptor push to the record in its converter
     - 3
   * - Parse to the failing summary
     - 6
   * - Summary to finalize issue
     - 2
   * - Finalize
     - 5
   * - First beat valid at egress
     - 1

The delta unit would have to issue 3 cycles after the descriptor push, before
the record reaches its converter, to meet 14. That needs a fail verdict formed
in the scanner from its lanes and carried in the record, which is a change
of the architecture and was not started.

Testbench run time and the delta overflow proof
-----------------------------------------------

The twelve runs were cut from 231,476 to 194,599 cycles with every check,
case and figure kept (doc/verification.rst, Run time). The sign-off bench
check gives 28.9 s on a free core, against the 40 s that the checks allow,
and 36.4 s beside the routing jobs, where the old cases took 43.7 s. The
workload, latency and parse-fail figures and the mutant result (30 of 30,
17 of 20) and coverage (99.7% of lines, 99.1% of branches) are unchanged.

``make prove-delta`` checks the flow delta's overflow rule with a bounded
property check of the delta unit and the register block. It fails in 34 s on
a copy of the RTL with the overflow compare moved by one value. On the RTL
it passes step 19, and the next step had not ended after six minutes, so the
target fails as undecided and the rule stays without a complete check. Two
differences between the RTL and the reference model were found by reading
the RTL for the proof and are not run by any case: a segment before the
boundary that overflows is passed unedited and counted by the RTL, and a SYN
without ACK that carries fields is left unedited by the RTL, where the model
rewrites both.

Detailed routing, fill and GDS (run route-round11d)
---------------------------------------------------

Detailed routing ran from route-round11's database on fourteen threads with
``ROUTE_END_ITERATION`` at 0, so the router stopped after its first
iteration. Two iterations took three hours on route-integ3d, and this
session had to leave time for the sign-off run, so the layout is dirtier than
that one and its purpose is the timing, power and check figures of this RTL
on routed wires.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Pin access, track assignment, data preparation
     - 15 min
     - 6.4 GB
   * - Detailed routing, iteration 0
     - 82 min
     - 59,579 violations (37,172 markers in the report), peak 47.7 GB and
       17 GB of swap, 1,706,109 um, 2,310,103 vias, 0 antenna violations
   * - Extraction and timing report (same session)
     - 7 min
     - see below
   * - Fill and GDS
     - 2.5 min
     - 1,160,587 fill cells, GDS of 367 MB

The violations after iteration 0, by layer::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    575      0    509      0     63      0     21      0
    EOL                  0      0   2813      0    500      0    316      0     38      0      4      0      2
    Metal Spacing      494      0   1190      0   3004      0    886      0    302      0     25      0     11
    Recheck             83      0  11090      0   7178      0   1996      0    336      0     46      0      7
    Short                0      1   3912    147    973     33    825     72    321      9    120      2      1
    eolKeepOut           0      0  18213      0   1679      0   1587      0    159      0     27      0      6

As on route-integ3, M2 end-of-line keep-outs at the cells' pins are the
largest group after the first iteration, and the second iteration took them
down by a factor of six there.

Timing on extracted parasitics, from the router's session::

    droute slow: setup WNS -22.5 ps TNS -607.8 ps, hold WNS 3.9 ps TNS 0.0 ps
    droute fast: setup WNS 163.4 ps TNS 0.0 ps, hold WNS -49.1 ps TNS -1357.2 ps
    droute slow clk: 30796 registers, latency 504.1 to 607.7 ps, mean 542.1 ps, port registers within 41.3 ps of the mean
    droute fast clk: 30796 registers, latency 297.3 to 385.1 ps, mean 322.8 ps, port registers within 55.7 ps of the mean

.. image:: round11-route.png

Against the first full pass (route-integ3d, -842.7 ps setup and -248.9 ps
hold at SS), the repaired tree and the route stage's repair take the routed
design to -22.5 ps of setup at SS, within the specification's 5% of the
period, and to hold met at SS. The three worst setup paths are a scanner
path from ``look_init`` into ``u_lanes.c_trig_even_pick[10]`` (-22.5 ps), the
input ``bind_rsp_addr[10]`` into the binding unit's response register
(-22.1 ps), and the register address into ``u_regs.reg_rdata`` (-21.4 ps).
The worst hold paths at FF are scan inputs: ``scan_in[1]`` into the spare
flop ``spare_2_flop`` (-49.1 ps), whose leaf buffer under the register tree
takes 106 ps, and the delta unit's ``held_sd`` scan inputs (-34.7 ps and
-33.6 ps), the endpoints that the route stage's hold repair could not mend.
The timing ECO stage did not run (``ECO_TIMING`` of 0).

Sign-off of the routed layout (run signoff-round11d)
----------------------------------------------------

The sign-off run on route-round11d's final database, GDS and netlists ran as
five groups side by side, each ``signoff run signoff/eslate_alg.toml --only
GROUPS`` with an output folder of its own (decks; timing; logic and layout;
function; power and drop), with the configuration and limits of commit
5f51b20 and the power sources written from this layout. It took about an hour
where the whole run took over two on route-integ3d. The split leaves the goals
check without the bench's figures, and the lock check had no lock folder
beside the snapshot, so neither is judged here; the bench, coverage and
mutants ran in CI on the same RTL's successor (f5ea45e) instead.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure, equiv, placement, grid, macros
     - PASS
   * - gatesim
     - PASS, 24 of 24 (synthesized and final netlists, three random starts
       and all ones)
   * - crossings
     - PASS, 7 of 7
   * - power
     - PASS, 123.0 mW over the workload (SRAMs 62.6 mW, clock 21.3 mW,
       sequential 23.9 mW, leakage 1.8 mW)
   * - ir
     - PASS for the drop itself, 2.05% (14.3 mV); the item fails only because
       the pending row of route-integ3d's 3.02% no longer has a miss under it,
       and the row is removed
   * - drc
     - open: markers in 15 rules on 173 of 861 windows, most of them M4 bends
       and spacing near (240, 150) um
   * - lvs
     - open: 2,950 shorts
   * - rtl
     - FAIL: 11,596 of 30,378 registers, 64 SRAM inputs and out_bytes[3:0]
       differ from the RTL, as on every layout since rtl-nomem8
   * - record
     - FAIL: runs/signoff.csv has no row yet, which only a whole run with
       ``--record`` writes
   * - slack
     - open: setup -22.5 ps (func, SS), hold -27.3 ps (TT) and -47.7 ps (FF)
   * - parasitics, corners
     - PASS
   * - routing, electrical, clocks, sdc, constrained, exceptions
     - had not reported when this record was written; sign-off's own STA
       reports show 869 pins over the slew limit at SS in shift, worst
       9.29 ns at ``u_back.u_delta.u_pinhole_gate.u_icg/SE`` on the
       scan-enable buffer tree, and one driver over the capacitance limit
       (24.5 fF against 23.04)
   * - antenna, frozen, levels, faults, rebuilt
     - not applicable (no antenna rules in the kit, nothing frozen or listed)

Timing at each corner from sign-off's own extraction (worst slack, ps)::

    func  SS  setup -22.5  hold  +3.9
    func  TT  setup +105.6 hold -27.3
    shift SS  setup +6451.8 hold +3.9
    shift TT  setup +6577.5 hold -27.2
    func  FF  setup +158.6 hold -47.7
    shift FF  setup +6645.1 hold -47.7

Setup misses on 75 of 63,295 endpoints at SS (0.61 ns in all), and hold on
17 endpoints at TT and 176 at FF (0.98 ns in all), the worst of them
``scan_in[1]`` into ``spare_2_flop``. The parasitics and corners checks pass.

The project's post-layout scripts on the same database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Clock-path slew, func and shift at SS, TT and FF
     - FAIL: 355, 221 and 190 of 40,904 clock pins over 60 ps (both modes
       alike), worst 255.0 ps at SS at ``clkbuf_leaf_15_u_back.u_delta.held_clk/A``
   * - SLVT share
     - PASS: 21,957 of 216,236 standard cells (10.15%)
   * - Spare cells
     - PASS: 5,263 cells in 74 groups, 2.20% of the standard-cell area,
       farthest core point 23.4 um from a complete group
   * - Final layout
     - FAIL: utilization 55.9% against 55%; 589 ports on their edges and the
       keep-out clear pass
   * - Scan flush
     - PASS: all eight chains (seven of 4,399 to 4,401 flops on clk, one of
       71 on pclk)

The tree under the delta unit's ``held_clk`` gate has the worst clock slew
and the scan inputs with the worst hold, so it is the first thing to mend in
the tree stage: a gated subtree with eleven leaves on one BUFx12 after
``clkbuf_0``, whose leaves reach 255 ps of input slew once routed. Not run:
B1's layout patch and its sign-off, which need another detailed-routing
session of the whole machine, and the timing ECO.
