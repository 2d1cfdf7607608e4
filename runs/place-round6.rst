Placement of the sixth RTL round (runs place-size1, place-round6)
=================================================================

The sixth round reworked the units that held the worst kinds of place-round5:

* the scanner's lanes form the later line pieces' events from stage B
  registers, since the carried line state now adds events only in a line's
  first piece, and the capture engines rotate the beat from registers, with
  kept copies of the engine selects;
* the re-serializer loads its egress registers through a clock gate, takes its
  merge masks from the pick stage and picks the text source one-hot, and the
  delta unit registers its snapshot lookups as one-hot picks and replicates
  the finalize head;
* the converter's parser reports an early fail as a registered one-hot vector,
  and the flow unit keeps copies of its waiting write and selects the flow
  table's read one-hot.

The bench passed on the merged RTL with all three figures unchanged except the
parse-fail latency, which now includes the new out-of-range cases (22 cycles).

Synthesis and the stages up to the stitched chains ran with ``make place`` on
four threads, and repair and detailed placement ran again from the stitched
database with the committed scripts, as run place-round6. Its figures against
place-round5:

.. list-table::
   :header-rows: 1

   * - Figure
     - place-round5 (d639f58)
     - place-round6 (121dc23)
   * - Synthesized cells, without buffers and ties
     - 148,139, 136,007
     - 152,907, 139,120
   * - Setup WNS, TNS after repair and detailed placement
     - -277.5 ps, -233 ns
     - -184.0 ps, -124.5 ns
   * - Endpoints under -20 ps
     - 2,034
     - 1,436
   * - Standard cells placed (um2)
     - 157,279 (23,522)
     - 162,519 (24,085)
   * - Global-route overflow estimate
     - 621
     - 656
   * - SLVT share, utilization
     - 11.7%, 51.0%
     - 11.6%, 51.0%
   * - Die
     - 392.256 x 198.720 um
     - 393.552 x 200.880 um

Endpoints under -20 ps by unit::

    == u_back.u_delta: 11 kinds, 48 endpoints        (147 in place-round5)
    == u_back.u_reser: 28 kinds, 111 endpoints       (273)
    == u_convert.g_conv[*]: 2 kinds, 18 endpoints    (63)
    == u_front.u_dispatch: 4 kinds, 43 endpoints     (49)
    == u_front.u_flow: 5 kinds, 38 endpoints         (92)
    == u_front.u_ingress: 1 kinds, 1 endpoints       (0)
    == u_front.u_scan: 142 kinds, 1177 endpoints     (1,408)

The worst kinds left::

    -184.0  21 lvls  18 ends  u_front.u_scan.u_lanes.b_ls_last[*] -> u_front.u_scan.desc_sp_line[*]
    -176.5  17 lvls  13 ends  u_front.u_flow.head_addr[*] -> u_front.u_flow.head_data[*]
    -175.7  16 lvls 152 ends  u_front.u_scan.c_src_n[*] -> u_front.u_scan.u_capture1.g_byte[*].value[*]
    -170.2  12 lvls   5 ends  u_front.u_scan.u_carry.look_live -> u_front.u_scan.u_carry.age_slot[*]
    -167.6  20 lvls 136 ends  u_front.u_scan.u_lanes.c_end_lane[*] -> u_front.u_scan.h_q[*]
    -131.3  12 lvls   2 ends  u_rst_sync.g_copy[*].u_stage2/stage -> u_back.u_delta.running[*]
    -127.0  16 lvls  27 ends  u_back.u_reser.record_pick[*] -> u_back.u_reser.held[*]
    -111.0  21 lvls   8 ends  u_front.u_scan.desc_sp_base[*] -> u_front.u_dispatch.psum_all_q[*]
     -98.5  18 lvls  16 ends  u_front.u_dispatch.fr_rec[*] -> u_convert.g_conv[*].u_conv.u_parse.fail_hit[*]

The scanner still holds four endpoints in five. Its lanes' line-end lanes
(``c_end_lane``) and last line start (``b_ls_last``) now feed the held record,
the record begin and the spliced line sum at 20 and 21 levels, and the capture
engines' source select (``c_src_n``) drives 152 byte registers. The converter's
path into ``meta_pick`` is gone, and its new one-hot fail (``fail_hit``) is
now fed from the dispatch's record at 18 levels. The carry unit's age slots and
a reset synchronizer copy into the delta unit's running sum are new in the list.

A sizing pass over every violating endpoint (``repair_timing -sequence
sizeup,swap,vt_swap -repair_tns 100``) after the stage's own repair was tried
first, as run place-size1 on place-round5's stitched database and in the first
try of place-round6. In place-size1 it printed no progress line in 26 minutes
over 2,212 endpoints, where the whole repair stage takes 7, so both were
stopped and the pass is not in the flow. The stage's repair stays capped at the
worst endpoint and 50 passes.

A second batch of changes to the same units (the scanner's stage E with three
candidates and its field sums selected after the adders, the re-serializer's
one-hot stage-2 pick with prefix trees, the flow unit's address matches a cycle
ahead) passed the bench with all figures unchanged, and was placed with
``make place`` on six threads as run place-round7:

.. list-table::
   :header-rows: 1

   * - Figure
     - place-round6
     - place-round7
   * - Setup WNS, TNS
     - -184.0 ps, -124.5 ns
     - -203.9 ps, -123.3 ns
   * - Endpoints under -20 ps
     - 1,436
     - 1,317
   * - Scanner, re-serializer, flow unit, converters
     - 1,177, 111, 38, 18
     - 960, 182, 84, 52

The scanner gained, but the re-serializer's text take (``record_pick`` to
``held``, -188.4 ps) and the flow unit's ``seg_kept`` from the lanes' end
count (-159.8 ps) lost more than placement noise would explain, and the worst
path moved to the scanner's ``init_from_look`` into the lanes' end lanes at 24
levels. The batch is therefore not merged.

Not run: the clock tree and routing of this placement.
