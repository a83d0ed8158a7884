Runs
====

Every run that decided something, newest last. Timing is setup at the slow corner and hold at the fast corner in
the functional mode, with ideal clocks until a clock tree exists. Area is the cell area of the synthesised netlist.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - synth, 4 taps
     - f571a79 (parent)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 105,141 cells, 1.46 mm2
     - First full synthesis and the equalizer length
   * - synth, 3 taps, Booth
     - f571a79
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 91,461 cells, 1.32 mm2
     - First full synthesis and the equalizer length
   * - place 1, plain
     - 587c369 (parent)
     - placement
     - -7.958
     - -2363.0
     - -0.296
     - not run
     - not run
     - 1.32 mm2
     - Placement timing of revision A
   * - place 2, timing driven, setup repair
     - 587c369
     - placement
     - -3.391
     - -125.0
     - -0.297
     - not run
     - not run
     - 1.32 mm2
     - Placement timing of revision A
   * - place 2 again, host fixes
     - 15a7a7a
     - placement
     - -4.043
     - -134.4
     - -0.298
     - not run
     - not run
     - 1.32 mm2
     - Placement timing of revision A
   * - place 3, pipelined units
     - 2474220
     - placement
     - -0.258
     - -0.807
     - -0.297
     - not run
     - not run
     - 49.1% (netlist)
     - Placement timing of revision A
   * - place 4, CI dry run from a clean clone
     - 55121ad
     - placement
     - -0.874
     - -2.968
     - -0.298
     - not run
     - not run
     - 49.1% (netlist)
     - Placement timing of revision A
   * - place 5, scan enable buffered, new timing loop
     - 233926c (netlist), 989504c (flow)
     - placement
     - -0.553
     - -0.787
     - -0.298
     - not run
     - not run
     - 49.1% (netlist)
     - Clock tree of revision A
   * - tree 1
     - 233926c (netlist), 989504c (flow)
     - clock tree, setup and hold repair
     - -1.128
     - -13.806
     - +0.017
     - not run
     - not run
     - 51% (layout)
     - Clock tree of revision A
   * - global route 1
     - 233926c (netlist), 989504c (flow)
     - global routing, stopped unconverged
     - -2.017 (congested route, 5 iterations)
     - -123.7
     - -0.658
     - 3,922 (5 iterations, congestion allowed)
     - not run
     - 51% (layout)
     - Clock tree of revision A
   * - place 6, channels with hard density caps
     - 5937e02 (flow in test)
     - detailed placement failed (DPL-0036, 1,595 cells)
     - 
     - 
     - 
     - not run
     - not run
     - 49.0% (netlist)
     - Floorplan and timing rework of revision A
   * - place 7, reworked floorplan, soft caps
     - 5937e02
     - placement
     - -1.663
     - -57.109
     - -0.302
     - not run
     - not run
     - 49.0% (netlist)
     - Floorplan and timing rework of revision A
   * - tree 2
     - 5937e02
     - clock tree, setup and hold repair
     - -0.273
     - -1.525
     - +0.050
     - not run
     - not run
     - 
     - Floorplan and timing rework of revision A
   * - global route 2, 10 extra iterations
     - 5937e02
     - global routing, congestion allowed
     - -1.969 (congested route)
     - -109.304
     - -1.022
     - 525
     - not run
     - 
     - Floorplan and timing rework of revision A
   * - global route 3, 50 extra iterations
     - 5937e02
     - global routing, stopped after dropping clock rules
     - 
     - 
     - 
     - not converged
     - not run
     - 
     - Floorplan and timing rework of revision A
   * - place 8, table1 facing south
     - fdafd07
     - placement
     - -0.778
     - -12.929
     - -0.293
     - not run
     - not run
     - 49.0% (netlist)
     - Floorplan and timing rework of revision A
   * - tree 3
     - fdafd07
     - clock tree, setup and hold repair
     - -0.141
     - -0.188
     - +0.036
     - not run
     - not run
     - 51% (layout)
     - Floorplan and timing rework of revision A
   * - global route 4
     - fdafd07
     - global routing converged; antenna legalisation failed on fill (DPL-0036)
     - 
     - 
     - 
     - 0
     - not run
     - 
     - Floorplan and timing rework of revision A
   * - global route 5, fill after diodes
     - 171934b
     - global routing, antennas, fill
     - -1.353 (global-route estimate)
     - -119.462
     - -1.013
     - 0
     - not run
     - 51% (layout)
     - Floorplan and timing rework of revision A
   * - revision B, place 1
     - 171934b
     - placement
     - -3.253
     - -162.972
     - -0.289
     - not run
     - not run
     - 55.0% (netlist)
     - Floorplan and timing rework of revision A
   * - revision B, tree 1
     - 171934b
     - clock tree, setup and hold repair
     - -5.541
     - -63.948
     - +0.022
     - not run
     - not run
     - 
     - Floorplan and timing rework of revision A
   * - route 1
     - 171934b
     - detailed route clean; antenna round failed on fill (DPL-0036)
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 
     - Detailed routing and first sign-off run of revision A
   * - route 2, final
     - 1de4781
     - detailed routing, antennas, final database and GDS
     - sign-off run
     - 
     - 
     - 0
     - 0 (router), 0 antenna nets
     - 
     - Detailed routing and first sign-off run of revision A
   * - synth 3, arrays mapped first
     - 9dbe239
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 102,462 cells, 1.503 mm2
     - Sign-off rebuild of both revisions
   * - place 9, second repair after legalisation
     - 9dbe239
     - placement
     - +0.003
     - 0.000
     - -0.301
     - 
     - 
     - 49.0% (netlist)
     - Sign-off rebuild of both revisions
   * - tree 4
     - 9dbe239
     - clock tree, setup and hold repair
     - -0.082
     - -0.101
     - +0.050
     - 
     - 
     - 
     - Sign-off rebuild of both revisions
   * - global route 6, 41 extra iterations
     - 9dbe239
     - global routing and its repair; stopped
     - -15.118 before repair, -6.360 after
     - -416.516 before repair
     - -0.440
     - 0
     - not run
     - 
     - Sign-off rebuild of both revisions
   * - revision B, place 2
     - 9dbe239
     - placement
     - -5.542
     - -71.660
     - -0.286
     - 
     - 
     - 55.0% (netlist)
     - Sign-off rebuild of both revisions
   * - revision B, tree 2
     - 9dbe239
     - clock tree; stopped at global route
     - -5.528
     - -97.439
     - +0.049
     - 
     - 
     - 
     - Sign-off rebuild of both revisions
   * - place 10, full corridors
     - 9d4d6c5
     - placement
     - +0.087
     - 0.000
     - -0.296
     - 
     - 
     - 49.0% (netlist)
     - Sign-off rebuild of both revisions
   * - tree 5
     - 9d4d6c5
     - clock tree, setup and hold repair
     - +0.100
     - 0.000
     - +0.050
     - 
     - 
     - 
     - Sign-off rebuild of both revisions
   * - global route 7, 13 extra iterations
     - 9d4d6c5
     - global routing, repair, antennas, fill
     - -0.319 (-4.392 before repair)
     - -2.000
     - -0.298
     - 0
     - not run
     - 
     - Sign-off rebuild of both revisions
   * - route 3
     - 9d4d6c5
     - detailed routing (extracted timing)
     - -0.675
     - -4.255
     - -0.287
     - 
     - 0 (router), 0 antenna nets
     - 
     - Sign-off rebuild of both revisions
   * - repair 1, final
     - 9d4d6c5
     - repair on the extracted routed layout, final database and GDS
     - -0.087
     - -0.101
     - -0.006
     - 
     - 0 (router), 0 antenna nets
     - 
     - Sign-off rebuild of both revisions
   * - sign-off 3
     - 9d4d6c5
     - whole signoff run on the final revision A
     - +0.127
     - 0.000
     - +0.018 (slow), +0.029 (fast)
     - 
     - 0 (sign-off drc, 3 of 3 items); LVS passes
     - 
     - Sign-off rebuild of both revisions
   * - revision B, place 3
     - 9d4d6c5
     - placement
     - +0.006
     - 0.000
     - -0.285
     - 
     - 
     - 55.0% (netlist)
     - Sign-off rebuild of both revisions
   * - revision B, tree 3
     - 9d4d6c5
     - clock tree, setup and hold repair
     - -0.200
     - -0.450
     - +0.006
     - 
     - 
     - 
     - Sign-off rebuild of both revisions
   * - revision B, global route 1
     - 9d4d6c5
     - global routing; stopped after 136 extra iterations with overflow left
     - 
     - 
     - 
     - 1,937 left by a 5-iteration probe
     - not run
     - 
     - Sign-off rebuild of both revisions
   * - revision B, probes p0, p0rd, p1rd
     - 1356a58 (parent)
     - global placement, legalisation, 10-iteration global route (no scan, repair or tree)
     - 
     - 
     - 
     - 0 (6, 6 and 9 extra iterations)
     - 
     - HPWL 4.10, 4.00, 4.33 m
     - Closure rebuild of both revisions
   * - place 4, port buffers
     - 1356a58
     - placement
     - +0.087
     - 0.000
     - -0.296
     - 
     - 
     - 
     - Closure rebuild of both revisions
   * - tree 6
     - 1356a58
     - clock tree, setup and hold repair
     - +0.100
     - 0.000
     - +0.050
     - 
     - 
     - 
     - Closure rebuild of both revisions
   * - global route 8, 13 extra iterations
     - 1356a58
     - global routing, repair, antennas, fill
     - -0.320
     - -2.057
     - -0.229
     - 0
     - 
     - 8.53 m wire
     - Closure rebuild of both revisions
   * - route 4
     - 1356a58
     - detailed routing (extracted timing)
     - -0.493
     - -2.513
     - -0.298
     - 
     - 0 (router)
     - 
     - Closure rebuild of both revisions
   * - repair 2, three corners
     - 1356a58
     - repair on the extracted routed layout
     - +0.097
     - 0.000
     - -0.013
     - 
     - 0 (router), 0 antenna nets
     - 
     - Closure rebuild of both revisions
   * - eco 1, final
     - 1356a58
     - SRAM clock taps, clock drivers, repair, final database and GDS
     - -0.377
     - -3.142
     - +0.049
     - 
     - 0 (router), 0 antenna nets
     - 
     - Closure rebuild of both revisions
   * - sign-off 4
     - 1356a58
     - whole signoff run on the final revision A
     - -0.185 (7 endpoints)
     - -0.655
     - +0.142 (slow), +0.062 (fast)
     - 
     - 0 (sign-off drc, 3 of 3 items); LVS passes
     - 
     - Closure rebuild of both revisions
   * - revision B, place 4
     - 1356a58
     - placement (no padding, density 0.62, routability mode)
     - +0.010
     - 0.000
     - -0.293
     - 
     - 
     - 6.50 m HPWL
     - Closure rebuild of both revisions
   * - revision B, tree 4
     - 1356a58
     - clock tree, setup and hold repair
     - -0.007
     - -0.007
     - +0.038
     - 
     - 
     - 
     - Closure rebuild of both revisions
   * - revision B, global route 2, 39 extra iterations
     - 1356a58
     - global routing, repair, antennas, fill
     - -1.951
     - -889.051
     - -1.512
     - 0
     - 
     - 11.03 m wire
     - Closure rebuild of both revisions
   * - revision B, route 1
     - 1356a58
     - detailed routing (extracted timing)
     - -1.802
     - -339.725
     - -1.395
     - 
     - 0 (router)
     - 
     - Closure rebuild of both revisions
   * - revision B, repair 1, final
     - 1356a58
     - repair on the extracted routed layout (three corners), final database from it
     - -1.299
     - -63.063
     - -0.297
     - 
     - 0 (router), 0 antenna nets
     - 57% layout
     - Closure rebuild of both revisions
   * - revision B, sign-off 1
     - 1356a58
     - whole signoff run on the final revision B
     - -1.126 (86 endpoints)
     - 
     - -0.264 (slow), -0.252 (fast)
     - 
     - run not ended at this commit
     - 
     - Closure rebuild of both revisions
   * - revision A, ECO 2
     - a648ffe
     - ECO stage with drive-strength edits (1,382 edits), repair on the edited layout
     - +0.275
     - 0.000
     - +0.012
     - 
     - 0 (router), 0 antenna nets
     - 
     - Drive-strength ECO on both revisions
   * - revision A, sign-off 5
     - a648ffe
     - whole signoff run on the final revision A, stopped after 13 minutes (netlist unreadable: a buffer and its net of one name)
     - 
     - 
     - 
     - 
     - 
     - 
     - Drive-strength ECO on both revisions
   * - revision B, ECO 1
     - a648ffe
     - ECO stage run by hand on the repair database of commit 1356a58 (2,899 edits); incremental global route not ended
     - 
     - 
     - 
     - 
     - 
     - 
     - Drive-strength ECO on both revisions
   * - revision B, sign-off 2
     - a648ffe
     - whole signoff run on the same final revision B as sign-off 1 (repair stage of commit 1356a58)
     - -1.126 (86 endpoints)
     - 
     - -0.264 (slow), -0.252 (fast)
     - 
     - see record
     - 
     - Drive-strength ECO on both revisions
   * - revision A, sign-off 6
     - 93012bd
     - whole signoff run on the final revision A of the drive-strength ECO
     - +0.296
     - 
     - +0.029 (slow), +0.041 (fast)
     - 
     - deck extra0 not ended in 180 minutes; other decks pass
     - 51.3% layout
     - Drive-strength ECO on both revisions
   * - revision B, place 5 (scan data joined before placement)
     - e69e5d7
     - placement (no padding, density 0.62, routability mode)
     - +0.077
     - 0.000
     - -0.290
     - 
     - 
     - 4.95 m HPWL, 0.57 m scan data wire
     - Revision B with its chains placed
   * - revision B, probe p0 on place 5
     - e69e5d7 (copy, routability mode off)
     - placement
     - +0.036
     - 0.000
     - -0.293
     - 
     - 
     - 4.94 m HPWL, 0.59 m scan data wire
     - Revision B with its chains placed
   * - revision B, tree 5
     - e69e5d7
     - clock tree, setup and hold repair
     - +0.057
     - 0.000
     - +0.050
     - 
     - 
     - 
     - Revision B with its chains placed
   * - revision B, global route 3, 15 extra iterations
     - e69e5d7
     - global routing, repair, antennas, fill
     - -1.103
     - -6.007
     - -0.531
     - 0
     - 
     - 8.20 m wire
     - Revision B with its chains placed
   * - revision B, global route 3, rebuffer chains removed (attempts 1 and 2)
     - uncommitted
     - attempt 1 stopped in remove_buffers (signal 11); attempt 2 repaired with buffering
     - -1.272
     - -2.826
     - -0.422
     - 0
     - 
     - 
     - Revision B with its chains placed
   * - revision B, global route 3, chained rebuffers removed (attempt 3)
     - de3bb39
     - global routing, repair, rebuffer chains out, repair without buffering, antennas, fill
     - -0.437
     - -3.309
     - -0.678
     - 0
     - 
     - 
     - Revision B with its chains placed
   * - revision A, sign-off 7
     - 93012bd (stage keys unchanged since)
     - whole signoff run on the final revision A of the drive-strength ECO: SIGNOFF PASS
     - +0.296
     - 
     - +0.029 (slow), +0.041 (fast)
     - 
     - 0 (862 rules, 243 minutes)
     - 51.3% layout
     - Revision B with its chains placed
   * - revision B, route 2
     - de3bb39
     - detailed routing, antennas (extracted timing)
     - -0.536
     - -1.007
     - -0.468
     - 
     - 0 (router)
     - 6.23 m wire
     - Revision B with its chains placed
   * - revision A, grouped SRAM re-taps, experiment 1
     - de3bb39 (copy, eco_measure changed)
     - ECO edits on the repaired database, extraction, clock report (slow, func)
     - 
     - 
     - 
     - 
     - 
     - SRAM leads -0.818 to 0.834 ns
     - Revision B with its chains placed
   * - revision A, grouped SRAM re-taps, experiment 2
     - de3bb39 (copy, eco_measure changed)
     - ECO edits on the repaired database, extraction, clock report (slow, func)
     - 
     - 
     - 
     - 
     - 
     - SRAM leads 0.356 to 0.874 ns, 11 of 12 in the window
     - Revision B with its chains placed
   * - revision B, repair 2
     - d84df22
     - repair on the extracted routed layout (84 buffers, 526 hold buffers), reroute, antennas
     - -0.483
     - -0.836
     - -0.091
     - 
     - 0 (router)
     - 
     - Revision B: repair, ECO and setup ECO
   * - revision B, ECO 2
     - d84df22
     - ECO edits (10 SRAM hangs moved, 888 drivers upsized, 543 loads split), repair (1,032 hold buffers), reroute
     - -0.317
     - -0.549
     - -0.319
     - 
     - 0 (router)
     - 
     - Revision B: repair, ECO and setup ECO
   * - revision B, sign-off 3 (ECO database)
     - d84df22
     - whole signoff run on the final database of the ECO stage (not the hand-off database)
     - -0.037
     - 
     - -0.301 (fast)
     - 
     - not known: deck extra0 was still running when the session ended and the run stopped with it
     - 
     - Revision B: repair, ECO and setup ECO
   * - revision B, setup ECO 1
     - e3ea999
     - setup ECO (nine tree buffers one size up, table memory 0's hang retapped), repair (11 hold buffers), reroute, antennas
     - +0.270
     - 0
     - +0.044
     - 
     - 0 (router)
     - 
     - Revision B: repair, ECO and setup ECO
   * - revision B, sign-off ECO 1
     - a3452d0
     - sign-off ECO (9 data drivers to buf_4, 7 tree buffers to buf_16, one register clock buffer), reroute of 29 nets, antennas, fill; no repair
     - +0.263
     - 0
     - +0.013
     - 
     - 0 (router)
     - 
     - Revision B: sign-off ECO and whole sign-off run
   * - revision B, sign-off 4
     - a3452d0
     - whole signoff run on the final database of the sign-off ECO stage (--record)
     - +0.287
     - 
     - +0.047
     - 
     - 0 (862 rules), SIGNOFF PASS
     - 
     - Revision B: sign-off ECO and whole sign-off run
   * - revision B, table memory 0 delay cell, experiment
     - a3452d0 (scratch edits)
     - dlygate4sd3_1 ahead of table memory 0's hang buffer on a copy of the sign-off ECO database, reroute, extraction, timing one corner a session
     - +0.264
     - 
     - +0.037
     - 
     - 0 (router)
     - table memory 0 lead 1.339 -> 0.689 ns (slow)
     - Revision B: sign-off ECO and whole sign-off run
   * - revision A, capture memories 2 and 3 delay cells, experiment
     - a3452d0 (scratch edits)
     - buf_1 ahead of each hang buffer on a copy of revision A's ECO database, reroute, extraction, timing one corner a session
     - +0.275
     - 
     - +0.012
     - 
     - 0 (router)
     - leads 0.942/0.934 -> 0.801/0.737 ns (slow)
     - Revision B: sign-off ECO and whole sign-off run
   * - revision A, sign-off ECO stage (SRAM clock hangs)
     - 6e1b7a8
     - eco_fix and final from the ECO stage's database: buf_1 ahead of capture memories 2 and 3's hang buffers
     - +0.275
     - 0.000
     - +0.012
     - 
     - 0 (router)
     - leads 0.942/0.934 -> 0.792/0.734 ns (slow), clock report PASS
     - SRAM clock leads: sign-off ECO on both revisions
   * - revision B, sign-off ECO stage (SRAM clock hang)
     - 6e1b7a8
     - eco_fix and final from the setup ECO stage's database: the edits of a3452d0 and a dlygate4sd3_1 ahead of table memory 0's hang buffer
     - +0.263
     - 0.000
     - +0.034
     - 
     - 0 (router)
     - table memory 0 lead 1.339 -> 0.688 ns (slow), clock report PASS
     - SRAM clock leads: sign-off ECO on both revisions
   * - revision A, sign-off 8
     - 6e1b7a8
     - whole signoff run (-j 4) beside revision B's fifth; ended by the machine's out-of-memory killer after about one hour, no verdict
     - 
     - 
     - 
     - 
     - not reached
     - 
     - SRAM clock leads: sign-off ECO on both revisions
   * - revision B, sign-off 5
     - 6e1b7a8
     - whole signoff run on the final database of the sign-off ECO stage (--record)
     - +0.288
     - 
     - +0.044
     - 
     - 0 (862 rules), SIGNOFF PASS
     - 
     - SRAM clock leads: sign-off ECO on both revisions
   * - revision A, sign-off 9
     - 6e1b7a8
     - whole signoff run (-j 4) on the final database of the sign-off ECO stage (--record)
     - +0.296
     - 
     - +0.023
     - 
     - 0 (862 rules), SIGNOFF PASS
     - 
     - SRAM clock leads: sign-off ECO on both revisions
   * - revision A and B, timing with the kit's Liberty
     - 607d2eb
     - signoff --only timing on copies of the configurations with the kit's Liberty under [[corner]], on the signed-off final databases
     - A +0.275, B +0.263
     - 
     - A -0.006 (slow), B +0.034
     - 
     - 
     - A: slack FAIL on 2 endpoints; B: 8 of 8 pass
     - Hand-off views and the kit's Liberty
   * - revision A, placement stage with time stamps
     - 607d2eb
     - scratch copy of flow/place.tcl, four threads: 3,044 s, of which global placement 2,405 s
     - 
     - 
     - 
     - 
     - 
     - first timing-driven round 1,925 s
     - Hand-off views and the kit's Liberty
   * - revision A, sign-off ECO stage (hold cells, antenna diodes)
     - c3ce36e
     - eco_fix and final from the ECO stage's database: the SRAM clock hangs, seven dlygate4sd1_1 and five antennanp
     - +0.269
     - 0.000
     - +0.022
     - 
     - 0 (router)
     - detailed placement moved cells by at most 15.4 um; 0 antenna nets
     - Hand-off views and the kit's Liberty
   * - revision A and B, layer-by-layer antenna deck
     - 607d2eb
     - the kit's antenna deck changed as 'signoff help closing' gives, on the signed-off final GDS files (66 and 55 minutes)
     - 
     - 
     - 
     - 
     - A: 5 nets into SRAM pins over 200 (worst 237.7); B: 2 nets at 201
     - 
     - Hand-off views and the kit's Liberty
   * - revision B, sign-off 6
     - 164bfb1
     - whole signoff run with the kit's Liberty on the final database of the flow of 6e1b7a8 (--record)
     - +0.263
     - 
     - +0.034
     - 
     - 0 (862 rules), SIGNOFF PASS
     - 
     - Hand-off views and the kit's Liberty
   * - revision A, sign-off 10
     - c3ce36e
     - whole signoff run (-j 4) with the kit's Liberty beside revision B's sixth; ended by the out-of-memory killer after about 65 minutes, 20 checks passed, no verdict
     - +0.269
     - 
     - +0.034 (slow +0.022)
     - 
     - not reached
     - 
     - Hand-off views and the kit's Liberty
   * - revision A, layer-by-layer antenna deck after the diodes
     - c3ce36e
     - the same deck on revision A's new final GDS (71 minutes)
     - 
     - 
     - 
     - 
     - 1 net at 202.7 (a new delay cell's input); the five SRAM nets clean
     - 
     - Hand-off views and the kit's Liberty
   * - CI dry run from a clean clone
     - fe55e72
     - .ci/run with an empty HOME, eight cores beside revision A's whole run: 7 of 7 steps, 3,310 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - revision A, sign-off 11
     - c3ce36e
     - whole signoff run (-j 4) with the kit's Liberty; RTL match FAIL (1,364 registers), every other check that had ended passed; the RTL match alone on the same database passed 7 of 7
     - +0.269
     - 
     - +0.034 (slow +0.022)
     - 
     - 0 (862 rules); SIGNOFF FAIL on the RTL match alone
     - 
     - Hand-off views and the kit's Liberty
   * - revision A, sign-off 12
     - c3ce36e
     - whole signoff run (-j 4) with the kit's Liberty, nothing beside its RTL match but a three-core scratch placement; RTL match OPEN under the pending row (1,364 registers, the same unpaired registers as sign-off 11), 28 checks passed, 12,933 s
     - +0.269
     - 
     - +0.034 (slow +0.022)
     - 
     - 0 (862 rules); SIGNOFF OPEN on the RTL match alone
     - 
     - Revision A's twelfth run and the views' corner check
   * - revision A, RTL match alone 12
     - c3ce36e
     - signoff run --only rtl on the same database: 7 of 7 items, 1,427 s
     - 
     - 
     - 
     - 
     - 
     - 
     - Revision A's twelfth run and the views' corner check
   * - placement, one timing-driven round at overflow 0.2 (scratch)
     - a419899
     - revision A's placement stage with -timing_driven_net_reweight_overflow {20}, three threads: 2,528 s, global placement 2,005 s
     - +0.005
     - 0.000
     - -0.285 (before the tree)
     - 
     - 
     - 
     - Revision A's twelfth run and the views' corner check
   * - CI dry run from a clean clone
     - a419899
     - .ci/run with an empty HOME, eight cores: 8 of 8 steps (the view corner test added), 3,148 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - synth, demodulation and estimation mends
     - 42661b4
     - synthesis: 106,423 cells, 1.564 mm2; size check 100,110 of 102,000; outlines set again at 49% and 55%
     - 
     - 
     - 
     - 
     - 
     - 106,423 cells, 1.564 mm2
     - Demodulation and estimation mends
   * - function checks, demodulation and estimation mends
     - 42661b4
     - signoff run --only lock,design,bench,coverage,mutants: bench 16 of 16, coverage 15 of 15, mutants 26 of 30 and 18 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - Demodulation and estimation mends
   * - revision A place, new outline 4,440.5 x 1,640 um
     - 42661b4
     - placement, 1,901 s
     - +0.005
     - 0.000
     - -0.287 (before the tree)
     - not run
     - not run
     - 49.0% (netlist)
     - Demodulation and estimation mends
   * - CI dry run from a clean clone
     - d8215c5
     - .ci/run with an empty HOME, eight cores, beside revision A's flow: 9 of 9 steps (the unit tests added), 2,482 s
     - 
     - 
     - 
     - 
     - 
     - 
     - Demodulation and estimation mends
   * - revision A tree and global route, before the tree-stage fix
     - 42661b4
     - tree 1,149 s, global route 825 s; 37 rebuffer cells in series on the timing integral's path
     - -0.769
     - -13.323
     - -0.251
     - none
     - not run
     - 
     - Demodulation and estimation mends
   * - revision B place, new outline 3,959.6 x 1,640 um
     - 42661b4
     - placement, 1,872 s, beside revision A's flow; floorplan check passes (netlist 54.8% against 55.0%)
     - +0.002
     - 0.000
     - -0.291 (before the tree)
     - not run
     - not run
     - 55.0% (netlist)
     - Demodulation and estimation mends
   * - revision A tree and global route, tree-stage fix
     - 674e91a
     - tree 933 s (114 single-load rebuffer cells taken out), global route 569 s
     - -0.460
     - -5.863
     - -0.187
     - none after 14 extra iterations
     - not run
     - 
     - Demodulation and estimation mends
   * - revision B tree and global route
     - 674e91a
     - tree 768 s (-0.024 ns), global route 3,053 s with the chain session; stopped before detailed routing
     - -2.540
     - -44.169
     - -1.412
     - none after 45 extra iterations
     - not run
     - 
     - Demodulation and estimation mends
   * - revision A route and routed repair
     - 674e91a
     - route 2,557 s, 0 antenna violations; repair stage 2,399 s (-0.247 ns before it)
     - -0.707
     - -4.719
     - -0.205
     - none
     - not run
     - 
     - Demodulation and estimation mends
   * - revision A ECO and final stage
     - 674e91a
     - ECO stage 3,881 s (931 drivers resized, 485 buffered, 9 SRAM taps moved), final 223 s; flow 10,563 s from the tree
     - +0.167
     - 0.000
     - -0.030 (band memory 0 A_DIN[55], fast)
     - none
     - not run
     - 
     - Demodulation and estimation mends
   * - revision A sign-off ECO stage, fourth run
     - 84495aa
     - eco_fix 1,623 s, final 265 s, clock report pass, views and scan flush pass
     - +0.162
     - 0.000
     - +0.033
     - none
     - 
     - 
     - Revision A's sign-off ECO and revision B's placement
   * - revision A whole sign-off run tpscan_a_r14
     - 84495aa
     - SIGNOFF FAIL: 27 checks pass, clocks fail (200.57 ps typical clock slew against 150), RTL match open
     - +0.162
     - 0.000
     - +0.033
     - none
     - 0
     - 
     - Revision A's sign-off ECO and revision B's placement
   * - revision B placement, routability mode off
     - 675b0be
     - placement 1,652 s, tree 860 s, global route 1,514 s, route 3,409 s; routed repair killed at 16 GB
     - -0.484 (global route)
     - -6.209
     - -0.777
     - none after 16 extra iterations
     - not run
     - 
     - Revision A's sign-off ECO and revision B's placement
   * - function checks, surviving mutants
     - a3a967b
     - signoff run --only lock,design,bench,mutants: bench 16 of 16, mutants 27 of 30 and 18 of 20, 869 s
     - 
     - 
     - 
     - 
     - 
     - 
     - Surviving mutants of the function checks
   * - function checks, finder windows
     - 98bc315
     - signoff run --only lock,design,bench: bench 16 of 16; finder 4,435 cells in a synthesis of the unit alone
     - 
     - 
     - 
     - 
     - 
     - +131 cells (finder alone)
     - Finder plateau, width and centre windows
   * - function checks, 8PSK refinement from four x^8 blocks
     - a1f488a
     - signoff run --only lock,design,bench: design 14 of 14, bench 16 of 16, 38 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 8PSK refined centre from four x^8 blocks
   * - timing loop narrow integral
     - 136ab5b
     - signoff run --only lock,design,bench: bench 16 of 16; model 43 of 1,920 rate-error halves off (94 before)
     - 
     - 
     - 
     - 
     - 
     - 
     - Timing loop with a narrow integral after pull-in
   * - carrier frequency aid, bench
     - 101b546
     - function checks
     - 
     - 
     - 
     - 
     - 
     - tps_carrier 1,408 cells (+312)
     - Carrier loop frequency aid
   * - function checks, score case in refine8
     - ed7f8d5
     - signoff run --only lock,design,bench,coverage,mutants: bench 16 of 16, coverage 15 of 15, mutants 27 of 30
       and 18 of 20 (26 and 18 before), survivor 4 caught
     - 
     - 
     - 
     - 
     - 
     - 
     - Bench case for the side windows of the carrier score
   * - revision A sign-off ECO with the clock driver move (RTL of 42661b4)
     - 68d2fef
     - eco_fix 2,782 s, final 213 s, clock report pass; signoff --only timing,antenna: clocks 128.07 ps, slack, electrical, antenna pass
     - +0.161
     - 0.000
     - +0.033
     - none
     - 
     - 
     - Clock driver moves and the RTL freeze of the estimation mends
   * - function checks of the frozen RTL
     - 152bcc7
     - signoff run --only lock,design,bench,coverage,mutants (func_s17c): bench 16 of 16, coverage 99.5% and 98.3%, mutants 27 of 30 and 18 of 20
     - 
     - 
     - 
     - 
     - 
     - 107,167 cells, 1.571 mm2; size check 100,753
     - Clock driver moves and the RTL freeze of the estimation mends
   * - revision A on the frozen RTL, placement to detailed route
     - 152bcc7
     - place 1,584 s (+0.057), tree 649 s (+0.053), global route 610 s, route 2,220 s with 0 violations
     - -0.311 (global route)
     - -2.017
     - -0.374
     - none
     - 0 (router)
     - 107,167 cells, 1.571 mm2
     - Clock driver moves and the RTL freeze of the estimation mends
   * - revision B on the frozen RTL, placement to global route
     - 152bcc7
     - place 1,712 s (+0.083), tree 745 s (+0.108), global route 1,092 s
     - -0.384 (global route)
     - -2.708
     - -0.854
     - none
     - not run
     - 107,167 cells, 1.571 mm2
     - Clock driver moves and the RTL freeze of the estimation mends
   * - revision A on the frozen RTL, routed repair
     - 152bcc7
     - repair 2,752 s; ECO stage started
     - -0.641
     - -29.295
     - -0.237
     - none
     - 
     - 
     - Clock driver moves and the RTL freeze of the estimation mends
   * - revision A on the frozen RTL, ECO and sign-off ECO stages
     - a31e025
     - ECO 2,970 s (+0.236 / +0.030); sign-off ECO four runs, the fourth 1,304 s; clock report PASS
     - +0.255
     - 0
     - +0.029
     - none
     - 0 (router)
     - 107,167 cells, 1.571 mm2
     - Routed stages and sign-off ECOs on the frozen RTL
   * - revision B on the frozen RTL, detailed route to sign-off ECO
     - a31e025 and the sign-off ECO edits of the next commit
     - route 2,712 s (6.40 m, 0 violations), repair 2,254 s (-1.993), ECO 3,420 s (-0.148), setup ECO 2,712 s (-0.152), sign-off ECO 1,685 s; clock report PASS; timing-only sign-off fails electrical and port skew
     - +0.002
     - 0
     - +0.047
     - none
     - 0 (router)
     - 107,167 cells, 1.571 mm2
     - Routed stages and sign-off ECOs on the frozen RTL
   * - RTL match alone on revision A of the RTL of commit 1aa0e2d, 191 registers listed (``a_rtl_probe``)
     - 75b9883 with a scratch ``[[retimed]]`` list
     - sign-off RTL match, PASS 7 of 7 items (819 s)
     - 
     - 
     - 
     - 
     - 
     - 107,167 cells, 1.571 mm2
     - Integration of the RTL mends and the RTL freeze
   * - function checks of the merged RTL mends (``func_s19b``)
     - 7e17d36
     - lock, design, bench 16 of 16, coverage 99.2% / 98.2%, mutants 27 of 30 and 18 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - Integration of the RTL mends and the RTL freeze
   * - synth of the frozen RTL of the mends
     - 7e17d36
     - synthesis; size check 101,255 of 102,000; XCHECK PASS; outlines 4,458.7 and 3,975.8 um
     - 
     - 
     - 
     - 
     - 
     - 107,755 cells, 1.576 mm2
     - Integration of the RTL mends and the RTL freeze
   * - revision A on the frozen RTL of the mends, placement to global route
     - bad93c3
     - place 1,947 s (+0.016, hold -0.290), HPWL 5.57 m; tree 625 s (+0.064, +0.050); global route 688 s, 8.99 m
     - -0.078 (global route)
     - -0.336
     - -0.443
     - none
     - 
     - 107,755 cells, 1.576 mm2
     - Integration of the RTL mends and the RTL freeze
   * - timing loop pull-in study, model only
     - c81d442
     - make -C tests/demod: 34 pass, 6 listed; model 54 of 1,920 rate-error halves off (66 at 0.1 to 0.3%), 123 of
       480 at the finder's worst errors; no variant taken
     - 
     - 
     - 
     - 
     - 
     - no RTL change
     - Timing loop pull-in at the finder's worst rate errors
   * - demodulator unit test and carrier table at Es/N0 15.5 dB
     - c42ee30 (parent)
     - demodulator unit test 34 pass, 5 listed misses; ``carrier_table.py --esn0 15.5 --seeds 150``
     - 
     - 
     - 
     - 
     - 
     - unchanged
     - Carrier loop misses at Es/N0 14 and 15.5 dB
   * - finder scatter bound (model)
     - 9736426
     - tests/model/finder_bound.py on seeds 100 to 400; finder unit test 11 of 12, 1 listed miss
     - 
     - 
     - 
     - 
     - 
     - 
     - Finder scatter and its bound at 16 frames
   * - revision A on the frozen RTL of the mends, to its sign-off ECO stage
     - c1d2ae7
     - place 1,288 s, tree 581 s, global route 651 s, route 2,760 s (6.86 m), repair 1,948 s, ECO 2,980 s,
       sign-off ECO 1,530 s; CLOCK REPORT PASS; signoff --only timing,antenna 9 of 9 (a_s21_timing3)
     - +0.039
     - 0.000
     - +0.011
     - none
     - 0 (routing)
     - 107,755 cells in synthesis
     - Layout and sign-off of the frozen RTL of the mends
   * - revision B on the frozen RTL of the mends, to its setup ECO stage
     - c1d2ae7
     - place 1,661 s, tree 680 s, global route 1,346 s, route 2,784 s (6.46 m), repair 2,563 s, ECO 5,057 s,
       setup ECO 3,252 s; CLOCK REPORT FAIL (3 leads); signoff --only timing,antenna 7 of 9 (clocks, electrical)
     - +0.014
     - 0.000
     - +0.050
     - none
     - 0 (routing)
     - same netlist
     - Layout and sign-off of the frozen RTL of the mends
   * - revision B, sign-off ECO stage, first run
     - 3ce1023
     - eco_fix 1,948 s; CLOCK REPORT FAIL (2 leads, 0.970 and 0.966 ns); signoff --only timing,antenna 8 of 9
       (clocks: port skew 0.541 ns, clock slew 261 ps at one register)
     - +0.013
     - 0.000
     - +0.011
     - none
     - 0 (routing)
     - same netlist
     - Layout and sign-off of the frozen RTL of the mends
   * - revision A, whole sign-off run tpscan_a_r17
     - c1d2ae7
     - 28 checks passed (DRC, LVS, equivalence, routing, slack, clocks, gate simulation, mutants, power 71.50 mW,
       IR drop); SIGNOFF FAIL on the pending row tpscan_a:rtl alone, which nothing failed under
     - +0.039
     - 0.000
     - +0.011
     - none
     - 0 (DRC)
     - synth_cells 1.0774e+05 (sign-off figure)
     - Layout and sign-off of the frozen RTL of the mends
   * - revision A, SRAM antenna diodes within 30 um, routed stage
     - de8f53a
     - route 5,208 s; 4,079 SRAM diodes, farthest 27.0 um; make antenna-route: diodes PASS, stricter antenna deck
       on the GDS PASS (no item); with the SRAM diodes taken out FAIL (62 gates at ratios 202 to 1,070)
     - -0.078 (grt)
     - -0.338 (grt)
     - -0.511 (grt)
     - none
     - 0 (routing)
     - same netlist
     - Antenna diodes at the SRAMs
   * - revision B, SRAM antenna diodes within 30 um
     - de8f53a
     - global-route stage stopped: six pins of table memory 1 31.9 to 33.1 um from a diode after three rounds
     - 
     - 
     - 
     - 
     - 
     - same netlist
     - Antenna diodes at the SRAMs
   * - revision A, SRAM antenna diodes within 40 um, routed stage
     - 02e7330
     - route 4,617 s; 4,023 SRAM diodes, farthest 27.7 um; make antenna-route: diodes PASS, stricter antenna deck
       on the GDS PASS (no item)
     - -0.078 (grt)
     - -0.358 (grt)
     - -0.513 (grt)
     - none
     - 0 (routing)
     - same netlist
     - Antenna diodes at the SRAMs
   * - revision B, SRAM antenna diodes within 40 um, routed stage
     - 02e7330
     - route 6,009 s; 4,045 SRAM diodes, farthest 38.3 um; make antenna-route: diodes PASS, stricter antenna deck
       on the GDS FAIL (one gate pair at 200.4, a standard-cell register input)
     - -0.918 (grt)
     - -3.526 (grt)
     - -1.015 (grt)
     - none
     - 0 (routing)
     - same netlist
     - Antenna diodes at the SRAMs
   * - revision A, routed repair and ECO stages with the SRAM diodes
     - 381506e
     - repair 5,356 s (64 SRAM diodes), ECO 6,930 s (1,470 edits, 52 SRAM diodes); final of the ECO stage: CLOCK
       REPORT FAIL (capture memories 0.071 to 0.968 ns), whole run a_s24_eco_whole: electrical (four SRAM input slews,
       one SRAM output load) and clocks (one 160.93 ps clock pin) fail, slack passes; stricter antenna deck FAIL (one
       gate pair at 200.0, _171027_/A2)
     - +0.127
     - 0.000
     - +0.022
     - none
     - 0 (routing)
     - same netlist
     - Final layouts with the SRAM antenna diodes
   * - revision A, sign-off ECO stage with the SRAM diodes, first run
     - 09d8617
     - eco_fix 4,773 s, final 280 s; CLOCK REPORT PASS (0.571 to 0.898 ns); macro diodes PASS (farthest 35.9 um);
       stricter antenna deck on the GDS PASS (no item);
       whole run tpscan_a_r18: electrical and clocks pass, slack fails on hold at band memory 0's A_DIN[49] and
       A_DIN[51] (-0.154 ns slow) and one scan input (-0.014 ns slow)
     - +0.127
     - 0.000
     - -0.154 (sign-off, slow)
     - none
     - 0 (routing)
     - same netlist
     - Final layouts with the SRAM antenna diodes
   * - revision B, routed repair with the SRAM diodes; ECO stage stopped
     - 381506e
     - repair 6,161 s (112 SRAM diodes); ECO stage's edits -0.683 / -0.876 ns, its repair left three table memory 1
       pins 41.8 to 49.6 um from a diode and was stopped by the 20 GB memory limit in detailed routing
     - -0.304
     - -0.906
     - -0.051
     - none
     - 
     - same netlist
     - Final layouts with the SRAM antenna diodes
