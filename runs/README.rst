Runs
====

Each row is a run that decided something. WNS and TNS are setup at the slow
corner (SS, 0.63 V, 100 C) with placement parasitics unless a column says
otherwise; hold is at the fast corner. A dash is a figure that the stage does
not give. Areas are standard cells without fill, taps and decap.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - synth-p4
     - b4a5641
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 188,988
     - 23,779
   * - place-p4
     - b4a5641
     - detailed placement
     - -545.0
     - -2,596
     - not repaired
     - 
     - 
     - 199,184
     - 27,708
   * - synth-p2
     - 3ec8418
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 157,055
     - 19,285

   * - place-p2
     - working tree (3ec8418 and later unit edits)
     - detailed placement
     - -435.6
     - -1,369
     - not repaired
     - 422
     - 
     - 171,878
     - 
   * - route-trial
     - early RTL, placed at 06:22
     - detailed route and views
     - -204.2
     - -20.2
     - -118.9 (fast)
     - 0
     - 0
     - 54,915
     - 
   * - cts-full
     - b4a5641 (place-p4)
     - clock tree
     - -385.6
     - 
     - -84.1 (fast)
     - 
     - 
     - 199,184 + 15,992 hold buffers
     - 
   * - place-full1
     - cfaf971
     - detailed placement
     - -343.0
     - -968
     - not repaired
     - 105
     - 
     - 173,421
     - 23,847
   * - x600
     - cfaf971 (ABC at 600 ps)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 163,649
     - 
   * - cts-full1
     - place-full1, scripts of b5c9f40
     - clock tree (three tries)
     - -321.6 (try 3)
     - -1,028
     - see runs/full-1.rst
     - 
     - 
     - 173,421 + repair
     - 
   * - place-integ
     - e355f71
     - detailed placement
     - -351.8
     - -532
     - not repaired
     - 3,230
     - 
     - 183,024
     - 25,388
   * - place-d50
     - ea9094e (density 0.50)
     - detailed placement
     - -418.8
     - -704
     - not repaired
     - 462
     - 
     - 183,343
     - 25,503
   * - route-full1
     - full-1's tree, route.tcl of 1af8c32
     - global route and repair (stopped at RSZ-0060)
     - -307.0
     - -789
     - -66.5 (both corners)
     - 0
     - 
     - 173,421 + repair
     - 
   * - place-integ2
     - d822b8f
     - detailed placement
     - -541.4
     - -600
     - not repaired
     - 16,490
     - 
     - 150,956
     - 22,461
   * - place-d50b
     - d822b8f (density 0.50)
     - detailed placement
     - -517.3
     - -638
     - not repaired
     - 25,292
     - 
     - 151,022
     - 22,477
   * - cts-integ2
     - place-integ2
     - clock tree, setup and hold repair
     - -382.2
     - -577
     - -74.4 (fast), -82.1 (slow)
     - 
     - 
     - 150,956 + 17,296 repair
     - 
   * - place-chan
     - d822b8f, flow of 30d4c77 (channel blockages)
     - detailed placement
     - -505.4
     - -626
     - not repaired
     - 490
     - 
     - 151,350
     - 22,573
   * - route-chan
     - place-chan, scripts of 30d4c77, no repair after placement
     - detailed route, stopped in iteration 0 at 40 GB
     - -722.5 (global route)
     - -1,145
     - -243.6 (slow), -206.5 (fast)
     - 0
     - 
     - 151,350 + tree + 1,416
     - 
   * - place-integ3
     - 4c4f4cd
     - detailed placement
     - -270.3
     - -243
     - not repaired
     - 905
     - 
     - 157,763
     - 23,550
   * - cts-integ3
     - place-integ3, no repair
     - clock tree
     - -464.0
     - 
     - -138.8 (slow), -107.4 (fast)
     - 
     - 
     - 157,763 + tree
     - 
   * - place-conv5
     - 94e31e9
     - detailed placement
     - -308.1
     - -312
     - not repaired
     - 
     - 
     - 156,733
     - 23,443
   * - place-round5
     - d639f58
     - detailed placement
     - -277.5
     - -233
     - not repaired
     - 621
     - 
     - 157,279
     - 23,522
   * - cts-bal2r
     - place-integ3, tree stage of 6b17303 with repair
     - clock tree, setup and hold repair
     - -266.8
     - -287
     - -93.1 (slow), -59.0 (fast)
     - 
     - 
     - 157,763 + tree + 21,417 hold buffers
     - 
   * - clone1r
     - clone1's placement, tree stage of 6b17303 with repair, stopped
     - clock tree, setup repair
     - -292.9 (after 570 moves)
     - 
     - not reached
     - 
     - 
     - 
     - 
   * - route-integ3
     - cts-integ3, scripts of d14c421, no repair after placement
     - detailed route, stopped after iteration 0
     - -784.4 (global route)
     - -745
     - -276.4 (slow), -236.7 (fast)
     - 0
     - 59,601 after iteration 0
     - 162,287
     - 
   * - route-integ3d
     - route-integ3's global route, scripts of d14c421, cap and sign-off settings of 0b49013
     - detailed route (iterations 0 and 1), fill, GDS, views, whole sign-off
     - -842.7 (extracted)
     - -734
     - -248.9 (slow), -212.9 (fast)
     - 0
     - 8,804 after iteration 1
     - 162,287 + 1,168,636 fill
     - 
   * - place-size1
     - place-round5's chains, a sizing pass over every endpoint after repair
     - repair, stopped in the sizing pass after 26 minutes
     - -272.5 (before the pass)
     - -227
     - not repaired
     - 
     - 
     - 
     - 
   * - place-round6
     - 121dc23
     - detailed placement
     - -184.0
     - -124.5
     - not repaired
     - 656
     - 
     - 162,519
     - 24,085
   * - place-round7
     - 121dc23 with a second batch of the round's RTL changes (not merged)
     - detailed placement
     - -203.9
     - -123.3
     - not repaired
     - 
     - 
     - 
     - 
   * - cts-round6
     - place-round6's database (121dc23), scripts of 06edf81
     - clock tree with balance and repair
     - -169.1
     - -124.7
     - -95.8 (slow), -64.3 (fast)
     - 
     - 
     - 162,519 + tree + 19,067 hold buffers
     - 
   * - route-round6
     - cts-round6's database, scripts of 06edf81
     - global route, stopped by hand in setup repair
     - -313.8 before repair, -195.9 when stopped
     - -269 before repair
     - -154.7 (slow), -145.5 (fast) before repair
     - 0
     - 
     - 
     - 
   * - place-round8a
     - 825ba53 (scanner, delta unit and re-serializer of the eighth round)
     - detailed placement
     - -151.1
     - -41.9
     - not repaired
     - 
     - 
     - 175,251
     - 25,522
   * - place-round8b
     - 01695a7 (the whole eighth round)
     - detailed placement
     - -168.9
     - -39.5
     - not repaired
     - 
     - 
     - 177,649
     - 25,913
   * - place-round8c
     - 01695a7 with unpacked arrays built as flops (the landing's RTL and synthesis)
     - detailed placement
     - -119.0
     - -24.1
     - not repaired
     - 
     - 
     - 176,650
     - 25,784
   * - cts-round8
     - place-round8c's database (01faed2), scripts of 01faed2
     - clock tree with balance and repair
     - -134.4 (-263.9 before repair)
     - -0.5
     - -63.0 (slow), -57.1 (fast)
     - 
     - 
     - + tree, 535 pads, 21,773 hold buffers
     - 
   * - route-round8
     - cts-round8's database, setup repair capped at five passes
     - global route
     - -109.9 before repair
     - -13.3 before repair
     - -81.7 (slow), -72.9 (fast) before repair
     - 0
     - 
     - 
     - 
   * - place-back9
     - b3c5d1d (delta unit and re-serializer of the ninth round)
     - detailed placement
     - -187.1
     - -51.5
     - not repaired
     - 
     - 
     - 176,418
     - 25,774
   * - place-conv9
     - 2dd2a76 (converter group and dispatcher of the ninth round)
     - detailed placement
     - -227.7
     - -92.1
     - not repaired
     - 
     - 
     - 178,467
     - 26,038
   * - place-round9a
     - fc0daed (scanner round and the Content-Length fix)
     - detailed placement
     - -169.1
     - -43.4
     - not repaired
     - 
     - 
     - 176,676
     - 25,783
   * - place-round9b
     - eae4ca4, merged as a289931 (the whole ninth round)
     - detailed placement
     - -157.0
     - -46.5
     - not repaired
     - 
     - 
     - 176,243
     - 25,734
   * - place-tns10
     - place-round9b's stitched database, repair of every failing endpoint
     - detailed placement
     - -7.4
     - -0.07
     - not repaired
     - 
     - 
     - 176,264
     - 25,740
   * - place-tns10b
     - 950e208 (the landing's RTL and flow)
     - detailed placement
     - -7.5
     - -0.03
     - not repaired
     - 
     - 
     - 176,636
     - 25,779
   * - place-round10
     - b031f30 (the tenth round's gate enables)
     - detailed placement
     - -3.2
     - -0.01
     - not repaired
     - 
     - 
     - 176,914
     - 25,804
   * - cts-tns10
     - place-tns10's database, tree stage of 950e208
     - clock tree with balance and repair
     - -77.6 (-218.8 before repair)
     - -0.25
     - +10.5 (slow), +5.7 (fast)
     - 
     - 
     - + tree, 512 pads, 30,955 hold buffers
     - 
   * - cts-round10
     - place-round10's database (b031f30), tree stage of b031f30
     - clock tree with balance and repair
     - -6.8 (-308.5 before repair)
     - -0.007
     - +10.4 (slow), +7.0 (fast)
     - 
     - 
     - + tree, 30,421 hold buffers
     - 
   * - route-tns10
     - cts-tns10's database, route stage of 66ad85d, eight threads
     - global route
     - -80.6 before repair, -79.2 after setup repair
     - -8.5 before repair
     - -13.6 (slow), -34.8 (fast) before repair
     - 0
     - 
     - 
     - 
   * - route-round11
     - cts-round10's database (b031f30), route stage of 5f51b20, eight threads
     - global route with repair
     - -26.1 (-176.1 before repair)
     - -0.13
     - -7.4 (slow), -40.1 (fast)
     - 0
     - 
     - 216,236 (+ 262 slew, 112 setup and 1,573 hold buffers)
     - 
   * - route-round11d
     - route-round11's database, droute stage of 5f51b20, fourteen threads, iteration 0 only
     - detailed route, fill, GDS (extracted parasitics)
     - -22.5
     - -0.61
     - +3.9 (slow), -49.1 (fast)
     - 
     - 59,579 (router)
     - 
     - 
   * - thru11-place
     - trial RTL with beat-packed staging (not merged), placement stage of 5f51b20
     - detailed placement
     - -2.2
     - -0.011
     - 
     - 
     - 
     - 
     - 
   * - synth-thru12
     - 49a2f5a, two threads
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 148,610
     - 22,051
   * - fail12-base
     - 0cfccbd, make synth on two threads
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 148,228 without buffers and ties
     - 22,012
   * - fail12
     - acaee9a (parse verdict in the scanner), make synth on two threads
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 147,502 without buffers and ties
     - 21,833
   * - rtl-rename13
     - a220745, make synth on two threads, array names by element
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 148,733 without buffers and ties
     - 22,072
   * - rtl-codes13
     - 76d8596, make synth on two threads, first pick in RTL codes
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 147,646 without buffers and ties
     - 21,956
   * - ctsfront10
     - the front branch's placement (ingress change), tree stage of 950e208
     - clock tree with balance and repair
     - -64.9
     - -0.49
     - +10.9 (slow), +7.9 (fast)
     - 
     - 
     - + tree, 31,055 hold buffers
     - 
   * - hold-si1
     - cts-round8's database, scan input hold buffers of 950e208 in a scratch session
     - clock tree, hold probe
     - -145.8
     - -0.6
     - -29.3 (slow), -49.5 (fast)
     - 
     - 
     - + 9,127 scan hold buffers
     - 
   * - cts-bal1
     - cts-integ3's tree, balance of 9e2ee29 in three rounds without trunk pads
     - clock tree
     - -463.3
     - -460
     - -85.6 (slow), -63.9 (fast)
     - 
     - 
     - 157,763 + tree + 319 pads
     - 
   * - cts-bal2
     - cts-integ3's tree, balance of 9e2ee29
     - clock tree
     - -463.3
     - -449
     - -85.6 (slow), -58.6 (fast)
     - 
     - 
     - 157,763 + tree + 496 pads
     - 
   * - clone1
     - place-integ3's chains, gates split at 32 (6b17303), tree with balance, no repair after it
     - clock tree
     - -387.4
     - -470
     - -91.2 (slow), -58.0 (fast)
     - 
     - 
     - 724 gate copies, tree + 292 pads
     - 
   * - place-round12
     - 0cfccbd
     - detailed placement
     - -4.4
     - -0.05
     - not repaired
     - 
     - 
     - 177,038
     - 25,844
   * - order12
     - place-round12's chains, second tree stage of ec47b1e with repairs off, no tree
     - chain order probe
     - 
     - 
     - 
     - 
     - 
     - chain wire 62.5 to 114 mm
     - 
   * - cts-round12a
     - place-round12's database, tree stage of ec47b1e (slew step by halves, four rounds)
     - clock tree, stopped in the balance
     - 
     - 
     - 
     - 
     - 
     - + 1,256 slew buffers
     - 
   * - slew12
     - place-round12's tree before the slew step, slew step of 9846c3f in a scratch session
     - clock-net slew probe
     - 
     - 
     - 
     - 
     - 
     - 93 slow nets to 1, 140 buffers, 25 larger gates
     - 
   * - cts-round12b
     - place-round12's database, tree stage of 9846c3f (four rounds)
     - clock tree with balance, repair stopped
     - -283.9
     - -60.6
     - -126.7 (slow), -84.8 (fast) before repair
     - 
     - 
     - + 174 slew buffers
     - 
   * - cts-round12
     - place-round12's database, tree stages of 7de84f1 (one round)
     - clock tree with balance, chain order and repair
     - -19.0
     - -0.12
     - +21.5 (slow), +9.8 (fast)
     - 
     - 
     - + 3,309 scan hold and 1,019 timer hold buffers
     - 28,099
   * - route-round12
     - cts-round12's database, global-route stage of 7de84f1
     - global route with repair
     - -7.0
     - -0.01
     - +16.2 (slow), +4.6 (fast)
     - 0
     - 
     - 192,071
     - 27,834
   * - place-integ12
     - 0cfccbd with the staging change, the delta unit's rules and the parse verdict
     - detailed placement
     - -152.4
     - -47.9
     - not repaired
     - 
     - 
     - 175,646
     - 25,567
   * - place-integ12b
     - 579ce75 (the staging change and the delta unit's rules)
     - detailed placement
     - -37.6
     - -0.09
     - not repaired
     - 
     - 
     - 177,715
     - 25,946
   * - place-phys13
     - 579ce75 (flow of b937859, eight threads)
     - detailed placement
     - -42.6
     - -0.11
     - 
     - 
     - 
     - 177,746
     - 25,955
   * - cts-phys13
     - place-phys13's database
     - tree stages with repair
     - -40.5
     - -0.21
     - +16.9 (slow), +8.6 (fast)
     - 
     - 
     - 
     - 
   * - route-phys13
     - cts-phys13's database
     - global route with repair
     - -23.3
     - -0.12
     - +17.0 (slow), +1.5 (fast)
     - 0
     - 
     - 
     - 
   * - route-phys13d
     - route-phys13's database, 64 iterations allowed, eight threads
     - detailed route, stopped in iteration 2
     - 
     - 
     - 
     - 
     - 8,605 (router, after iteration 1)
     - 
     - 
   * - probe14
     - route-phys13's database, fourteen threads
     - detailed route, stopped in iteration 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - synth-sip15-base
     - 3db978f, make synth on three threads
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 149,625 without buffers and ties
     - 22,186
   * - synth-sip15
     - b9128ac, make synth on three threads
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 149,545 without buffers and ties
     - 22,193
   * - synth-base15
     - 3db978f, make synth on three threads
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 149,625 without buffers and ties
     - 22,186
   * - synth-carry15a
     - 41551ab, make synth on three threads
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 149,634 without buffers and ties
     - 22,201
   * - synth-carry15b
     - d4e817a, make synth on three threads
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 150,710 without buffers and ties
     - 22,344
   * - synth-fit15a
     - 492acf5, make synth on three threads
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 151,481 without buffers and ties
     - 22,427
   * - synth-fit15b
     - 7c2bf7e, make synth on three threads
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 144,857 without buffers and ties
     - 21,599
   * - synth-fit15c
     - 8fa32ee, make synth on three threads
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 144,097 without buffers and ties
     - 21,507
   * - rtl-phys15
     - 3db978f (make synth, eight threads)
     - rtl check on the synthesized netlist
     - 
     - 
     - 
     - 
     - 
     - 149,625 without buffers and ties
     - 
   * - place-phys15
     - 3db978f (flow of e702486, eight threads)
     - detailed placement
     - -2.9
     - -0.01
     - 
     - 
     - 
     - 179,085
     - 26,120
   * - cts-phys15
     - place-phys15's database
     - tree stages with repair
     - -123.7
     - -4.64
     - +10.1 (slow), +7.0 (fast)
     - 
     - 
     - 
     - 
   * - fn-main15b
     - d688a7f
     - function sign-off (lock to mutants)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-phys15
     - cts-phys15's database, twelve threads
     - global route (31 extra iterations), stopped in its repair
     - -645.2 (before repair)
     - -473.2
     - -368.2 (slow), -254.2 (fast), before repair
     - 0
     - 
     - 
     - 
   * - place-main15
     - c48bc0c (flow of e702486, eight threads)
     - detailed placement
     - -72.9
     - -1.49
     - 
     - 
     - 
     - 172,675
     - 25,330
   * - synth-claim17
     - 511eb14
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 145,216
     - 
   * - cts16
     - place-main15's database, SRAM pads and balance step 30
     - clock tree with balance, stopped in repair
     - -209.6 (before repair)
     - 
     - -175.7 (slow), -129.2 (fast) before repair
     - 
     - 
     - 
     - 
   * - gate16
     - place-main15's database, SRAM pads and clock gates split at 50 um
     - tree stages with repair
     - -85.3
     - -2.38
     - +16.8 (slow), +6.9 (fast)
     - 
     - 
     - 
     - 
   * - route-gate16
     - gate16's database, twelve threads
     - global route (37 extra iterations), stopped in its repair
     - -624.5 (before repair)
     - -180.7
     - -189.8 (slow), -201.3 (fast), before repair
     - 0
     - 
     - 
     - 
   * - gr0
     - gate16's database, one global-route pass
     - global route, no extra iteration
     - -87.5
     - 
     - 
     - 44,515
     - 
     - 
     - 
   * - adjC50
     - gate16's database, M4 at 0.1 and M6 at 0.0, three threads
     - global route (15 extra iterations)
     - -285.9 (before repair)
     - -32.8
     - -108.7, before repair
     - 0
     - 
     - 
     - 
   * - place-main17
     - e7eabd2 (flow of d3604bf's placement stages, six threads)
     - detailed placement
     - -4.0
     - -0.02
     - 
     - 
     - 
     - 176,712
     - 25,777
   * - cts-main17
     - place-main17's database, six threads
     - tree stages, stopped in repair
     - -338.3 (before repair)
     - -53.2
     - -102.6 (slow), -68.6 (fast) before repair
     - 
     - 
     - 
     - 
   * - place-main17b
     - 2dfbb0d (the SIP mend merged, five threads)
     - detailed placement
     - -14.5
     - -0.12
     - 
     - 
     - 
     - 177,916
     - 26,009
   * - place-main18
     - 5088e1c (eight threads)
     - detailed placement
     - -66.1
     - -2.03
     - 
     - 
     - 
     - 177,157
     - 25,973
   * - cts-split18
     - e7eabd2's placement, every clock gate split to at most 20 registers (scratch)
     - tree stage, before repair
     - -767.7
     - -319.7
     - -60.3 before repair
     - 
     - 
     - 
     - 
   * - cts-main18
     - place-main18's database
     - tree stages with repair
     - -55.6
     - -3.65
     - +14.2 (slow), +8.9 (fast)
     - 
     - 
     - 
     - 28,274 with the tree
   * - route-main18
     - cts-main18's database, fourteen threads
     - global route, stopped in repair
     - -97.3 before repair, -82.0 when stopped
     - -15.4 before repair
     - -18.0 before repair
     - 0
     - 
     - 
     - 
   * - place-main19
     - 39784bb (eight threads)
     - detailed placement
     - -37.7
     - -0.29
     - 
     - 
     - 
     - 176,281
     - 25,843
   * - cts-main19
     - place-main19's database
     - tree stages
     - -116.5
     - -4.72
     - +8.5
     - 
     - 
     - 
     - 
   * - route-main19
     - cts-main19's database, fourteen threads
     - global route with repair
     - -83.0
     - -13.15
     - +2.5
     - 0
     - 
     - 
     - 
   * - place-main22
     - 0b8c6c8 (RTL of a8da6ac, eight threads)
     - detailed placement
     - -23.6
     - -0.08
     - 
     - 
     - 
     - 177,661
     - 25,988
   * - cts-main22
     - place-main22's database
     - tree stages
     - -59.6
     - -1.84
     - +6.5
     - 
     - 
     - 
     - 
   * - cts-split22
     - place-main22's database, split gates' enables repaired
     - tree, before repair
     - -223.9
     - -45.73
     - -75.2
     - 
     - 
     - 
     - 
   * - route-main22
     - cts-main22's database, fourteen threads
     - global route with repair
     - -73.8
     - -6.93
     - +4.3
     - 0
     - 
     - 
     - 
   * - place-int23a
     - 0baad4a (eight threads)
     - detailed placement
     - -97.3
     - -3.85
     - 
     - 
     - 
     - 178,948
     - 26,134
   * - place-main23
     - 592e757 (eight threads, placement not timing-driven)
     - detailed placement
     - -186.4
     - -62.44
     - 
     - 
     - 
     - 179,314
     - 26,223
   * - cts-main23
     - place-main23's database
     - tree stages
     - -130.8
     - -25.67
     - +6.6
     - 
     - 
     - 
     - 
   * - route-main23
     - cts-main23's database, fourteen threads
     - global route with repair
     - -158.2
     - -43.91
     - -56.0
     - 0
     - 
     - 
     - 
   * - place-td23
     - 592e757 with PLACE_TIMING_DRIVEN set, the flow of fd7f7d8 (eight threads)
     - detailed placement
     - -40.2
     - -0.46
     - 
     - 
     - 
     - 177,198
     - 25,772
   * - cts-td23
     - place-td23's database
     - tree, setup repair stopped
     - -111.5 (repair's count)
     - 
     - -61.7 before repair
     - 
     - 
     - 
     - 

Records: synth-p4 and synth-p2 (synthesis.rst), place-p4 (place-p4.rst), place-p2 (place-p2.rst), route-trial and cts-full (backend.rst), place-full1, x600 and cts-full1 (full-1.rst), place-integ (place-integ.rst), place-d50 (place-d50.rst), route-full1 (route-full1.rst), place-integ2, place-d50b and cts-integ2 (place-integ2.rst), place-chan (place-chan.rst), route-chan and the tree variants (route-chan.rst), place-integ3 and cts-integ3 (place-integ3.rst), cts-bal1, cts-bal2, clone1, cts-bal2r and clone1r (cts-balance.rst), route-integ3 (route-integ3.rst), route-integ3d (route-integ3d.rst), place-conv5 and place-round5 (place-round5.rst), place-size1, place-round6 and place-round7 (place-round6.rst), crossings1, ir-grid0 and ir-grid1 (checks-integ3d.rst), cts-round6 and route-round6 (route-round6.rst), place-round8a and place-round8b (place-round8.rst), rtl-place6, rtl-units8, rtl-nomem8 and place-round8c (rtl-check8.rst), cts-round8, route-round8, crossings2, place-back9, place-conv9, place-round9a and place-round9b (round9.rst), place-tns10, place-tns10b, hold-si1, cts-tns10, ctsfront10, place-round10, route-tns10 and cts-round10 (round10.rst), route-round11, route-round11d, thru11, thru11-place and holdprobe11 (round11.rst), thru12 and synth-thru12 (thru12.rst), fail12-base and fail12 (fail12.rst), rtl-synth12, rtl-units12, rtl-keep12, rtl-map12, rtl-mapfull12 and rtl-rename12 (rtl-check12.rst), rtl-base13, rtl-rename13, rtl-codes13 and rtl-retimed13 (rtl-check13.rst), place-round12, order12, cts-round12a, slew12, cts-round12b, cts-round12, route-round12, place-integ12 and place-integ12b (round12.rst), the size runs (size.rst), b1-bench13, b1-bench13-a0 and b1-bench13-mutant (b1-bench13.rst), place-phys13, cts-phys13, route-phys13, route-phys13d and fn-integ13 (round13.rst), fn-main15, fn-sip15, synth-sip15-base and synth-sip15 (sip15.rst), probe14 (round14.rst), fn-base15, fn-try15, fn-carry15b, synth-base15, synth-carry15a and synth-carry15b (carry15.rst), fn-fit15, fn-fit15b, fn-fit15c, synth-fit15a, synth-fit15b and synth-fit15c (fit15.rst), rtl-phys15, place-phys15, cts-phys15, route-phys15, fn-main15b and place-main15 (round15.rst), fn-ctx-base, fn-ctx-before, fn-ctx4, fn-ctx5 and fn-ctx6 (ctx16.rst), fn-base17, fn-ahead17, fn-bypass17, fn-merge17, fn-goals17, fn-claim17, synth-bypass17 and synth-claim17 (carry17.rst), cts16, gate16, route-gate16, gr0, gpl-ref, gpl-rc85, gpl-grt, pad1, pad2, cugr-cts, adjA, adjB, adjA50, adjC50, place-main17, cts-main17 and place-main17b (round17.rst), size-base17 and size-spare17 (size17.rst), size-land17 and ci17 (README.md), fn-time17a, fn-time17b, size-time17b and place-time17 (time17.rst), fn-sip17a to fn-sip17m, size-e4a, size-sip17, size-sip17k, unit-paths-sip17h and unit-paths-sip17k (sip17.rst), fn-h17-base, fn-h17-sip and fn-h17-carry (bench17.rst), fn-base2, fn-bench2, fn-bench3a and fn-bench3b (bench17b.rst), fn-trim17a to fn-trim17c, fn-lost2 and size-main17 (carry17.rst), fn-tb18base, fn-tb18a and fn-tb18b (tb18.rst), fn-b1c18, fn-b1c18-d2e416f, fn-b1c18-serialack, fn-b1c18-pending and fn-b1c18b (b1-bench18.rst), place-main18, icg17, split18, cts-split18, cts-main18 and route-main18 (round18.rst), ci18 (README.md), tb38_bench, tb38_f2f3_bench, bench19, fn-b1c19, probe19-cl0, size19, place-main19, cts-main19 and route-main19 (round19.rst), ci19 (README.md), tb-a0, tb-b1, bench-f2, bench-f3, bench-f4b, bench-int1, bench-int2, bench-int3, size-int1, size-main23, place-main22, cts-main22, cts-split22, route-main22, place-int23a, place-main23, cts-main23, route-main23, place-td23, cts-td23, ci22 and ci23 (round22.rst). The
place-p4 netlist is ORFS's synthesis of the RTL at 07:07, between the first
commit of the units and the next; its stages were run one by one outside
make while the RTL changed.
