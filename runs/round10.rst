Placement repair of every endpoint, scan input hold, and the tenth round
========================================================================

Placement repair (run place-tns10)
----------------------------------

The placement stage's setup repair ran with ``REPAIR_TNS_PCT`` at 0, which
tells ``repair_timing`` to work only the worst endpoint. On place-round9b it
reported ``Repairing 1 out of 1622 (0.00%) violating endpoints``, resized
1,003 cells on that one path, stopped at -156.4 ps, and left every other
failing endpoint as placed. The tree stage, which repairs every endpoint, had
already shown on cts-round8 that almost all of them can be mended by sizing
and buffering.

Run place-tns10 repeated place-round9b's repair and detailed placement from
the same stitched database (commit eae4ca4's RTL and synthesis), four threads,
with ``REPAIR_TNS_PCT`` at 100 and the pass cap unchanged at 50::

    [INFO RSZ-0099] Repairing 1622 out of 1622 (100.00%) violating endpoints...
        final |  14 |  632 |  39 |  0 |  33 | +0.0% |  0.077 | -32000.0 |  0.0 |  0 | u_front.u_scan.rb_begin\[24\]$_DFF_P_/D
    setup WNS -7.4 ps, TNS -66.3 ps (slow corner, placement parasitics)

.. list-table::
   :header-rows: 1

   * - Figure
     - place-round9b (worst endpoint only)
     - place-tns10 (every endpoint)
   * - Setup WNS, TNS after repair
     - -156.4 ps, -44.5 ns
     - +0.1 ps, 0
   * - Setup WNS, TNS after detailed placement
     - -157.0 ps, -46.5 ns
     - -7.4 ps, -66.3 ps
   * - Endpoints under -20 ps
     - 739
     - 0
   * - Placed cells, area
     - 176,243, 25,733.9 um2
     - 176,264, 25,740.1 um2
   * - SLVT share, utilization
     - 12.0%, 51.1%
     - 11.6%, 51.1%
   * - Repair stage
     - 422 s
     - about 16 minutes

The worst paths after detailed placement are ten capture bytes of the
scanner's second capture unit behind ``rec_valid`` (-7.4 to -5.1 ps, ten
levels), so the RTL's placed timing now sits within the specification's 5% of
the period. Repair added no area to speak of. The stage now runs with
``REPAIR_TNS_PCT`` at 100 (commit df6e1aa). CI stops at the stitched
database, so its time does not change.

The committed flow then ran ``make place`` on four threads from a clean build
of commit 950e208 (run place-tns10b), whose RTL differs from eae4ca4 only by
two declarations moved in the re-serializer, so synthesis gave another netlist
and another placement. It came out the same way, so the result is not a good
draw of one placement::

    worst slack max -387.4        (before repair)
    [INFO RSZ-0099] Repairing 1662 out of 1662 (100.00%) violating endpoints...
    worst slack max 0.2           (after repair)
    setup WNS -7.5 ps, TNS -27.4 ps (slow corner, placement parasitics)

Its worst paths are a converter's parse stage (``u_parse.code`` to
``stage_hit``, -7.5 ps, 15 levels) and single paths in the scanner and the
dispatcher, all within 8 ps. It has 176,636 cells (25,778.6 um2), 11.4% SLVT
and 51.1% utilization, and the stages took 846 s for synthesis, 552 s for
global placement, 985 s for repair and 297 s for detailed placement.

Scan input hold (probe hold-si1)
--------------------------------

Hold repair after the tree left most of its misses on scan inputs. A scratch
session read cts-round8's database with both corners and placement parasitics
and grouped the failing hold endpoints by pin::

    fast: 3107 hold endpoints failing
      SI            2567  worst -57.1
      wd_in          310  worst -49.5   (SRAM write data)
      D               92  worst -22.7
      out_data        84  worst -7.1    (and 49 more on the pinhole, flow and proto outputs)
    slow: 1185 hold endpoints failing
      SI            1177  worst -63.0
      D                8  worst -29.1

The worst SI path hops from ``u_back.u_reser.partial[7]``, under the
re-serializer's partial-word gate (clock at 325 ps at FF), to
``u_front.u_scan.u_stage_write.wr_ptr[8]`` on an ungated leaf (418 ps). The
chains are stitched by location, so such hops between gated and ungated
branches are common, and the timer's hold repair had put a single buffer on
that net. The new procedure ``repair_scan_input_hold`` gives each short SI pin
its own string of BUFx2 (RVT) at the pin, one per 16 ps of shortfall against
the 10 ps margin, and repeats on new timing::

    scan hold: round 1, 5103 SI pins short of 10 ps, 5887 buffers in all
    scan hold: round 2, 2263 SI pins short of 10 ps, 8150 buffers in all
    scan hold: round 3, 957 SI pins short of 10 ps, 9107 buffers in all
    scan hold: round 4, 20 SI pins short of 10 ps, 9127 buffers in all
    after slow: setup WNS -145.8 ps TNS -557.6 ps, hold WNS -29.3 ps TNS -172.8 ps
    after fast: setup WNS 63.5 ps TNS 0.0 ps, hold WNS -49.5 ps TNS -7269.8 ps

Every SI miss is gone, setup is unchanged, and the step took 9 minutes with
its legalization. The misses left are the SRAM write-data inputs, some D pins
and the output ports' hold budgets. The 9,127 buffers add about 1% to the
standard-cell area. The probe's setup figure (-145.8 ps) is read with the SDC
of the stage's input and differs from the stage's own -134.4 ps. The tree and
global-route stages now run the procedure ahead of the timer's hold repair
(commit 950e208).

Tree of place-tns10 (run cts-tns10)
-----------------------------------

place-tns10's database went through the tree stage of commit 950e208 (with the
scan input hold step) on four threads in a scratch copy of the repository. It
took 71 minutes (4,250 s), against 111 minutes for cts-round8, because setup
repair found 1,369 failing endpoints, most of them within a few ps::

    balance clk: round 5, 7 branches padded, 512 pad buffers in all
    cts before repair slow: setup WNS -218.8 ps TNS -31020.1 ps, hold WNS -77.6 ps TNS -78751.2 ps
    cts: 25359 scan input hold buffers
    [INFO RSZ-0032] Inserted 5596 hold buffers.
    cts slow: setup WNS -77.6 ps TNS -248.3 ps, hold WNS 10.5 ps TNS 0.0 ps
    cts fast: setup WNS 128.4 ps TNS 0.0 ps, hold WNS 5.7 ps TNS 0.0 ps
    cts slow clk: 30787 registers, latency 542.3 to 612.6 ps, mean 572.3 ps, port registers within 26.2 ps of the mean

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-round8 (01faed2)
     - cts-tns10 (eae4ca4)
   * - Setup WNS, TNS at SS before repair
     - -263.9 ps, -91.8 ns
     - -218.8 ps, -31.0 ns
   * - Setup WNS, TNS at SS after repair
     - -134.4 ps, -0.5 ns
     - -77.6 ps, -0.25 ns (17 endpoints)
   * - Hold WNS at SS, FF after repair
     - -63.0 ps, -57.1 ps
     - +10.5 ps, +5.7 ps
   * - Hold buffers
     - 21,773
     - 25,359 at scan inputs and 5,596 from the timer
   * - Register latency at SS, port registers from the mean
     - 572.0 to 658.7 ps, 47.0 ps
     - 542.3 to 612.6 ps, 26.2 ps
   * - Design area, utilization
     - 
     - 44,289 um2 with the SRAMs, 56%

Hold is met at both corners after the tree for the first time, and the port
registers stay well inside the rule of 44.45 ps. The hold buffers cost about
3,000 um2, 4 points of utilization. The scan step ran ahead of the timer's
repair here and found 16,139 SI pins short of the 10 ps margin before any
other hold buffer went in, so it did most of the hold work; a chain order that
keeps hops under one clock gate, or a smaller margin on SI pins, would need
fewer. The three worst of the 17 setup misses left are the input-to-gate
paths that cts-round8 showed, and together they hold 207 of the 248 ps of
TNS::

    -77.6  in_valid  -> u_front.u_ingress.u_entry1_gate.u_icg
    -71.7  out_ready -> u_back.u_reser.u_egress_gate.u_icg
    -58.1  in_valid  -> u_front.u_ingress.u_entry0_gate.u_icg

Tenth round: gate enables and the Content-Length rule
-----------------------------------------------------

The tenth round was started on place-round9b's report, before place-tns10
showed that the placed kinds need no RTL. Its changes for placed kinds (kept
copies of high-fanout control registers in the scanner, the re-serializer,
the delta unit, the converters and the flow unit) were checked by the bench
and mutants in their branches, but they are not merged, because with every
endpoint repaired none of their kinds fails any more, and the RTL is frozen.
Three changes have a failing report behind them and are merged:

* the ingress writes and reads its two skid entries in turn, and both entry
  gates load from registered enables, so ``in_valid`` reaches only D pins
  (cts-tns10: ``in_valid`` into the entry gates at -77.6 and -58.1 ps);
* the re-serializer holds its egress registers through the D select in place
  of a clock gate, so ``out_ready`` reaches only D pins (cts-tns10: -71.7 ps
  into the gate's enable);
* the scanner takes an empty Content-Length value as the field, so its digit
  test fails, which the rule for a malformed value in the specification now
  asks (section SIP messages), with seven new sip cases that fail on the old
  RTL with 18 errors.

The branch with the ingress change and others of the front units was placed
(place-front10, four threads, placement repair of the worst endpoint only) and
its tree built by the committed tree stage (run ctsfront10). After repair the
worst setup path is ``out_ready`` into the egress gate (-64.9 ps, which the
re-serializer change removes), then two scanner paths from ``look_init``
(-41.5 and -40.0 ps), and neither ``in_valid`` path is among them. Hold is met
at both corners (+10.9 ps SS, +7.9 ps FF) after 24,817 scan input hold buffers
and 6,238 more from the timer.

The bench passes on the merged RTL with its figures unchanged (15.66 bytes a
cycle, latency 14, parse-fail latency 22, runs 42 s), the four-state reset
check passes, and the mutants give 30 of 30 and 17 of 20 with the same
survivors (run mut-int10). The ingress and egress changes were benched alone
first, 12 of 12 each.

Placement of the tenth round (run place-round10)
------------------------------------------------

Commit b031f30 (the ingress and egress changes, before the scanner's
Content-Length change) ran ``make place`` on four threads from a clean build.
Synthesis gave 147,874 cells without buffers and ties (sign-off size check,
bar 150,000)::

    worst slack max -673.7        (before repair)
    worst slack max 0.0           (after repair)
    setup WNS -3.2 ps, TNS -11.0 ps (slow corner, placement parasitics)

The worst path is the scanner's stage D pick (``c_end_hot`` to ``e_cand``, 19
levels), and no endpoint is under -20 ps. The design has 176,914 cells
(25,804.3 um2), 11.2% SLVT and 51.2% utilization. Synthesis took 785 s, global
placement 505 s, repair 579 s and detailed placement 333 s. The landing's RTL
adds the scanner's Content-Length change (commit 55da26e) to this one, and was
not placed.

Global route of cts-tns10 (run route-tns10)
-------------------------------------------

The global-route stage ran on eight threads from cts-tns10's database. The
first try stopped when the scan hold step met the tree stage's buffer names
(``invalid command name "NULL"`` from ``dbInst_create``), fixed in f686403.
The second stopped in the timer's hold repair right after that step::

    scan hold: round 1, 1134 SI pins short of 5 ps, 1181 buffers in all
    scan hold: round 2, 304 SI pins short of 5 ps, 1485 buffers in all
    scan hold: round 3, 114 SI pins short of 5 ps, 1599 buffers in all
    [ERROR EST-0104] inconsistent parasitics state

because the step makes its buffers in odb, so their nets had no guides. A
third try ran the step inside an incremental global route of its own (commit
66ad85d), and the same error came from ``global_route -end_incremental``, so
the estimator does not accept nets that are made outside the resizer. The
step is taken out of the route stage again, and hold at global route is left
to the timer's repair, as before this landing. Making the buffers with
``insert_buffer`` would keep the estimator informed, but it has not been
tried. All three tries agree up to the step::

    groute: overflow 0      (32.10% of 9,408,137 resources, 2,134,933 um)
    groute before repair slow: setup WNS -80.6 ps TNS -8506.4 ps, hold WNS -13.6 ps TNS -82.6 ps
    groute before repair fast: setup WNS 142.9 ps TNS 0.0 ps, hold WNS -34.8 ps TNS -10862.7 ps
    [INFO RSZ-0038] Inserted 343 buffers in 178 nets.     (slew repair)
    final | ... | -79.216 | ... | 8 | u_front.u_ingress.u_entry1_gate.u_icg/ENA   (setup repair)

Global-route parasitics cost the worst endpoint 3 ps against the tree's
estimate (-80.6 against -77.6 ps), and setup repair ended at -79.2 ps with
eight endpoints left, all inputs into gate enables. No repaired global-route
database was written, and the stage was not run again in this landing.

Tree of the tenth round (run cts-round10)
-----------------------------------------

place-round10's database (commit b031f30) went through ``make cts`` of the
same commit on four threads, right after its placement, in 68 minutes
(4,078 s)::

    cts before repair slow: setup WNS -308.5 ps TNS -51496.4 ps, hold WNS -76.4 ps TNS -68266.9 ps
    cts: 25033 scan input hold buffers
    [INFO RSZ-0032] Inserted 5388 hold buffers.
    cts slow: setup WNS -6.8 ps TNS -6.8 ps, hold WNS 10.4 ps TNS 0.0 ps
    cts fast: setup WNS 163.1 ps TNS 0.0 ps, hold WNS 7.0 ps TNS 0.0 ps
    cts slow clk: 30796 registers, latency 524.4 to 596.4 ps, mean 549.3 ps, port registers within 15.7 ps of the mean

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-tns10 (eae4ca4)
     - cts-round10 (b031f30)
   * - Setup WNS, TNS at SS after repair
     - -77.6 ps, -0.25 ns
     - -6.8 ps, -6.8 ps (one endpoint)
   * - Hold WNS at SS, FF after repair
     - +10.5 ps, +5.7 ps
     - +10.4 ps, +7.0 ps
   * - Hold buffers
     - 25,359 at scan inputs, 5,596 from the timer
     - 25,033 at scan inputs, 5,388 from the timer
   * - Port registers from the mean at SS
     - 26.2 ps
     - 15.7 ps

With ``in_valid`` and ``out_ready`` on D pins, the only endpoint left is the
enable of the re-serializer's steering-length gate
(``u_reser.edit_mem[540]`` to ``u_steer_length_gate``, -6.8 ps), another
deep path into a gate enable. The next worst are a scanner path from
``look_init`` (+0.2 ps) and ``rb_tail`` (+7.8 ps). Global routing of this tree
was not run in this landing.
