Runs
====

One row for each run that decided something. Slack is at the slow corner in mode ``func``; before the clock tree the clock is ideal, and WNS is the worst setup slack.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - sgm_face, 32 disparities
     - RTL of e298f8a, flow scripts before 2e3e7bc
     - detailed placement
     - +19.8
     - 0
     - +10.1
     - not run
     - not run
     - 41,926 cells synthesized, 40.5%
     - sizing.rst, face_place.rst
   * - sgm_face, 24 disparities
     - 2e3e7bc
     - detailed placement
     - +23.0
     - 0
     - +10.0
     - not run
     - not run
     - 34,277 cells placed, 38.1%
     - face_place.rst
   * - sgm_top, stand-in partition views
     - 90b9e77
     - detailed placement, global route (5 of 50 extra iterations)
     - -680
     - -5,670
     - not reported
     - 342,125
     - not run
     - 9,297 cells synthesized
     - top_place.rst
   * - sgm_top, placed partition views
     - f7fa4b3
     - detailed placement
     - -427
     - -4,640
     - not reported
     - not run
     - not run
     - 9,681 cells synthesized
     - top_place.rst
   * - sgm_top, ready copies, only registers fenced in the spine north
     - 860a484
     - detailed placement
     - -281
     - -2,688
     - not reported
     - not run
     - not run
     - 9,731 cells synthesized
     - top_place.rst
   * - sgm_top, lockstep decision in one-cycle steps, reset stages per group
     - fdfb445
     - detailed placement
     - +64.9
     - 0
     - not reported
     - not run
     - not run
     - 9,406 cells synthesized
     - top_place.rst
   * - sgm_face, routed, first sign-off run
     - 733e640
     - GDS, ``signoff run``
     - -2.9
     - -8.0 (4 endpoints)
     - -5.8
     - 0
     - 18 (edge pins)
     - 5,625 um2 of cells
     - face_route.rst
   * - sgm_face, routed, second sign-off run
     - 1b8e655
     - GDS, ``signoff run``
     - -8.8
     - -8.8 (1 endpoint)
     - -1.9
     - 0
     - 0
     - 5,631 um2 of cells, 39.7%
     - face_route.rst
   * - sgm_top, first clock tree
     - 19f9bca
     - clock tree; global route stopped in pin access
     - -571
     - not reported
     - -234, not repaired
     - not reached
     - not run
     - 9,406 cells synthesized
     - top_route.rst
   * - sgm_top, second clock tree, trial placement hooks
     - 1b8e655
     - clock tree; global route stopped in pin access
     - -631
     - not reported
     - -283, not repaired
     - not reached
     - not run
     - 9,406 cells synthesized
     - top_route.rst
   * - sgm_face, routed, third sign-off run
     - 8490987
     - GDS, ``signoff run --record``: SIGNOFF PASS
     - +10.6
     - 0
     - +5.7
     - 0
     - 0
     - 5,593 um2 of cells, 39.7%
     - face_route.rst
   * - sgm_face, rebuilt on a new machine
     - 72abccb
     - GDS, ``signoff run``: SIGNOFF PASS
     - +10.6
     - 0
     - +5.7
     - 0
     - 0
     - 5,593 um2 of cells
     - face_route.rst
   * - sgm_top, own trunk, track-aligned partitions
     - a55c281, global route of 95709ab
     - clock tree; global route congested; detailed route unfinished
     - -52.8 after the tree, +29.5 at global route
     - not reported
     - +5.9 after the tree, -46.5 at global route
     - 13,096
     - 3,097 after the third detailed pass
     - 9,406 cells synthesized, 3,379 hold buffers
     - top_route.rst
   * - sgm_top, cells in the channels, balance and repair on the global route
     - tree at 96a3038, global route and detailed route at 9dfc7e1, finishing with the commit that records it
     - GDS; detailed route ended at its 20-pass limit
     - -0.39 at global route after repair; flat timing +12.3 (SS), +238.2 (FF)
     - -0.39 at global route
     - +6.23 at global route after repair; flat timing -73.0 (SS), -108.1 (FF), 765 and 797 endpoints
     - 2,037
     - 42
     - 3,379 hold buffers after the tree, 732 on the global route
     - top_route.rst
   * - sgm_top, side pins clear of the via pads, clock balanced on extracted wires
     - placement to detailed route at c852bf8, route ECO and finishing at 5a7195f
     - GDS; detailed route ended at its 20-pass limit; ``signoff run`` (see top_route.rst)
     - -43.9 on the views (one endpoint); flat timing -134.6 (SS), +237.8 (FF)
     - -43.9 on the views; flat -160.4
     - views +25.4 (SS), -30.5 (FF, 201 endpoints); flat +19.5 (SS), -38.7 (FF, 614 endpoints)
     - 2,303
     - 28
     - 117 clock buffers to a higher threshold voltage after routing
     - top_route.rst
   * - sgm_top, broadcast stage in C01, hold margin on the global route, views with scan arcs
     - synthesis to the clock tree at cc1dec0, global and detailed route from fbe59be
     - detailed route, stopped at its fifteenth pass with the session
     - -116.5 after the tree; -4.5 at global route (one endpoint)
     - -704.7 after the tree; -4.5 at global route
     - +9.5 after the tree; +7.9 at global route (SS and FF), +45.0 at FF on the partition inputs
     - 1,261
     - 435 after the fifteenth pass, most in one spot of the north margin
     - 3,332 hold buffers after the tree, 1,675 on the global route
     - top_route.rst
   * - sgm_top, the broadcast's inverters in C01 (seventh pass)
     - 142fe2f
     - global route, stopped during timing repair (overflow at the spine jogs)
     - -278.0 after the tree; +40.4 at global route after design repair
     - n/a
     - +10.0 after the tree; -23.5 at global route before timing repair
     - 1,773 (52 gcells in the spine, 38 at the east edge, none in the north margin)
     - not run
     - 19,659 cells after the tree (3,502 hold buffers)
     - top_route.rst
   * - sgm_face, revision short, placement carried over from revision full
     - fdd8af1
     - placement (carried over and legalized, no detailed placement)
     - +46.4
     - 0
     - -12.1 (ideal clock)
     - 0 (global route of the placement)
     - not run
     - 34,210 cells, 41.6%
     - face_carry_over.rst
   * - sgm_top, channel repeaters on a copy of the sixth pass's clock-tree database (trial)
     - repeaters at 681ac84, trial script e0fa564
     - global route, without repair
     - +119.0 on placement (top's wire values); -12.2 at global route, -22.1 before
     - not reported
     - -0.9 on placement; -43.4 at global route, -46.4 before
     - 607, 1,261 before
     - not run
     - 1,764 repeaters; 95 pins over the slew limit at global route, 227 before
     - top_route.rst
   * - sgm_face, east-edge pins level with the neighbour's west-edge pins
     - 72abccb netlist, tree-stage scripts of 142fe2f
     - GDS and sign-off (SIGNOFF FAIL: slack, clocks)
     - -5.7 (one endpoint)
     - -5.7
     - -5.7 at FF (17 SRAM inputs)
     - 0
     - 0 detailed-route violations
     - 5,548.1 um2 of cells, 42,341 cells
     - face_route.rst
   * - sgm_top, level-pin partition, channel repeaters, stop on overflow (eighth pass)
     - synthesis to global route at 0b27996, detailed route and finishing after
     - GDS and sign-off without the function checks and the DRC deck (SIGNOFF FAIL)
     - +1.3 routed and extracted; +7.9 at global route
     - 0 at global route
     - -12.7 at FF on 2 scan inputs; +10.0 at global route
     - 0 at the end of the global route (817 in its first route)
     - 45 (38 M6 shorts, 7 V6 cut spacing)
     - 4,392.2 um2 of the top's cells, 6,506 hold buffers after the tree, 1,126 channel repeaters
     - top_route.rst
   * - sgm_face rebuilt with the port register repair and the full ECO route
     - 7283214 to the detailed route, route ECO at 25a87e7 and 0ef1a58
     - route ECO (stopped with one marker), then finishing and sign-off of that database
     - +10.0 extracted before the ECO
     - 0
     - -29.3 at FF on 10 endpoints before the ECO's 11 hold buffers
     - 0
     - 0 after the first route; 1 after the ECO's route (M2 spacing at an SRAM)
     - 7,915 hold buffers after the tree, 704 at global route
     - face_route.rst
   * - sgm_face rebuilt on a new machine with the port register repair against the mean of all clock sinks
     - bac6e6b (flow scripts of 4d4d0a3)
     - GDS and sign-off (SIGNOFF PASS)
     - +6.1
     - 0
     - +3.4 at FF
     - 0
     - 0 after the first route and after the ECO's route
     - 5,838.9 um2 of cells, 46,030 cells, 9,978 hold buffers
     - face_route.rst
   * - sgm_face, revision short, carried over from the partition rebuilt at bac6e6b
     - bac6e6b
     - GDS and sign-off (SIGNOFF FAIL: clocks, electrical)
     - +1.2
     - 0
     - +1.3 at FF
     - 0
     - 0 after the first route and after the ECO's route
     - 5,808.4 um2 of cells, 45,730 cells, 43.7%
     - face_carry_over.rst
   * - sgm_top, ninth pass, on views of the rebuilt partition's clock tree
     - a1fe649
     - detailed route (stopped in its second pass)
     - -12.9 at global route
     - -12.9 at global route
     - +9.9 at global route
     - 0
     - 6,340 after the first pass
     - 3,630 hold buffers after the tree, 674 at global route, 1,098 channel repeaters
     - top_route.rst
   * - sgm_face, revision short, route ECO with pin group buffers and threshold voltage swaps
     - 00edb62
     - GDS and sign-off (SIGNOFF PASS)
     - +1.7
     - 0
     - +2.4 at FF
     - 0
     - 0 after the ECO's route
     - 5,809.9 um2 of cells, 45,741 cells, 43.7%
     - face_carry_over.rst
   * - sgm_top, tenth pass, on the signed-off partition's final views
     - a1c3e7b (route ECO 1566c54 with its reroute stopped, finish 9e5ed96)
     - GDS and sign-off (SIGNOFF FAIL: open on routing, DRC, LVS, slack, electrical)
     - +18.1 at sign-off (+5.0 at global route)
     - 0
     - -3.2 at FF at sign-off, 3 endpoints (-8.12 in the flow's extraction after 160 cells to RVT)
     - 0
     - 6,240 after the first pass, 40 after the last (M6 shorts at partition east edges)
     - 4,239.8 um2 of cells, 5,065 hold buffers, 1,104 channel repeaters; 356 pins over the slew limit
     - top_route.rst
   * - sgm_top, eleventh pass: double width and spacing on M7 for 2,100 row-crossing nets
     - 9fbf247 (reverted in bff9b4a)
     - global route (stopped after 77 minutes in its first route)
     - not reached
     - not reached
     - not reached
     - not reached (the router dropped the rule from 900 nets)
     - not reached
     - copy of the tenth pass's clock-tree database
     - top_route.rst
   * - sgm_top, revision short, floorplan and placement on the signed-off short partition
     - b1f2598 (floorplan), 3db5fa5
     - clock tree (not routed)
     - -1,019.2 at placement, -686.7 after the tree
     - -2,627.5 at placement
     - not measured
     - not reached
     - not reached
     - partitions at y = 66.954, 282.138, 497.322 um; check_floorplan passes
     - top_route.rst
   * - sgm_top, revision short, placement with the port buffers put back
     - 193ebc5
     - detailed route, running in its fourteenth iteration at this record
     - -225.7 at placement, -287.0 after the tree, -95.0 at global route
     - -551.2 at placement, -396.5 at global route
     - +2.8 after the tree, +9.7 at global route
     - 0
     - 6,021 after the first iteration, 1,211, 601, 194, 144, 140, 128, 95, 87, 86, 36, 35 and 12 after the thirteenth
     - 138 port buffers moved back (farthest 621.7 um); 1,177 channel repeaters; channels north 121.9%, C01 123.8%, C12 92.9%
     - top_route.rst
   * - sgm_top, twelfth pass: side pins kept on M4
     - 09acff8 (global route), route ECO of 2971076 with the flavours only
     - GDS and sign-off
     - +25.2 in the route ECO (+4.1 at global route)
     - 0
     - -5.0 at FF at sign-off, 2 scan links (-10.4 in the flow's extraction after 172 cells to RVT)
     - 0
     - 6,882 after the first pass, 0 after the sixth
     - 365 pins over the slew limit at SS
     - top_route.rst
   * - sgm_top, twelfth pass, detailed route with a 96 nm M7 spacing rule on 2,032 row crossings
     - 2971076 (TOP_ROW_NDR=1)
     - detailed route, stopped at 10% of its first pass
     - not reached
     - not reached
     - not reached
     - 0 (the same global route)
     - 483 at 10% of the first pass, after 23 minutes on 4 threads (3 minutes on 7 without the rule)
     - copy of the twelfth pass's global route
     - top_route.rst
   * - sgm_top, route ECO trial on the tenth pass's routed database, endpoint hold buffers
     - 2971076
     - reroute, stopped in its first pass
     - not measured
     - not measured
     - +5.02 in the flow's extraction before the reroute (160 buffers)
     - not measured
     - 72 at 20% of the first pass, after 20 minutes on 4 threads (4,149 neighbours kept their guides)
     - copy of the tenth pass's routed database
     - top_route.rst
   * - sgm_top, twelfth pass with the launch flavours in its route ECO
     - 58a4f57
     - GDS and sign-off
     - +24.8 at sign-off
     - 0
     - met at sign-off (+6.0 and +9.3 on the two scan links in the flow's extraction)
     - 0
     - 0 (the detailed route of the twelfth pass)
     - 24,444 cells, 4,242.4 um2 of cells, 5,092 hold buffers; 365 pins over the slew limit at SS
     - top_route.rst
   * - sgm_top, thirteenth pass: derated partition views, route ECO again on the twelfth pass's detailed route
     - 6947d36
     - GDS and sign-off (SIGNOFF OPEN, electrical)
     - +9.9 at sign-off
     - 0
     - +3.7 at sign-off
     - 0
     - 0 (the twelfth pass's detailed route)
     - 24,444 cells; 365 pins over the slew limit at SS
     - top_route.rst
   * - sgm_top short, rebuilt from its floorplan, routed, route ECO by flavours
     - 6947d36
     - GDS and sign-off (SIGNOFF FAIL)
     - -29.3 at sign-off (``scan_in[4]`` into ``u_face0``, mode func)
     - -68.4
     - -13.5 at sign-off, 54 endpoints at FF
     - 0
     - 0 after 4 passes; DRC passes on the sampled windows
     - 5 clock pins at 66.2 ps at TT; 250 pins over the slew limit at SS
     - top_route.rst
   * - sgm_top short, hold buffers and setup repair with a reroute
     - 36aef8c
     - route ECO, stopped (DRT-1231)
     - -26.9 in the flow's extraction
     - not measured
     - +4.07 in the flow's extraction before the reroute (70 buffers)
     - not measured
     - 101 (M1 and M2 spacing) after 15 passes
     - copy of the short top's results
     - top_route.rst
   * - sgm_top short, route ECO by flavours with the clock leaf in SLVT and the scan_in exception
     - 63a1548
     - GDS and sign-off (SIGNOFF FAIL: crossings, then listed; clocks)
     - +12.9 at sign-off
     - 0
     - -13.5 at sign-off, 54 endpoints at FF
     - 0
     - 0; DRC passes on the sampled windows
     - 4 clock pins at 64.7 ps at TT; 250 pins over the slew limit at SS; IR 1.498%
     - top_route.rst
   * - sgm_top short, hold buffers and far clock sinks moved, clock nets kept
     - 754e844 (before the rule was taken off)
     - route ECO, stopped after 5 passes
     - +11.2 in the flow's extraction before the reroute
     - not measured
     - +4.07 in the flow's extraction before the reroute (77 buffers)
     - not measured
     - 107 (54 M1, 53 M2 spacing beside the kept double-spacing clock nets)
     - copy of the short top's results
     - top_route.rst
   * - sgm_top short, hold buffers, far clock sinks moved, kept clock nets at the LEF's spacing, done-stage leaf in SLVT
     - 754e844, 03fa20b
     - GDS and sign-off (SIGNOFF OPEN: electrical)
     - +11.1 at sign-off
     - 0
     - +5.0 at sign-off at FF
     - not reported by the incremental global route
     - 0 after 3 passes (90, 1, 0); DRC passes on the sampled windows
     - 26,168 cells; clock pin slew 53.8 ps at TT; 250 pins over the slew limit at SS; IR 1.498%
     - top_route.rst
   * - sgm_top short, spacing reroute of the 518 nets over 80% of their slew limit (160 nm on M7), global route without the rule
     - ``flow/sgm_top/route_eco_spacing.tcl`` as first committed, on the database of b9dd085
     - detailed route, stopped after its first pass
     - not measured
     - not measured
     - not measured
     - 724 (718 on M5 at the spine cells' pins)
     - 20,361 after the first pass
     - copy of the flow's results; no cell changed
     - top_route.rst
   * - sgm_top full, the same reroute of 801 nets on the thirteenth pass's database
     - the same
     - detailed route, stopped at 90% of its first pass
     - not measured
     - not measured
     - not measured
     - 788
     - 11,421 at 90% of the first pass
     - no cell changed
     - top_route.rst
   * - sgm_top short (trial), every other M7 track, global and detailed route from the clock-tree database of b9dd085
     - ``flow/sgm_top/m7_tracks.tcl`` as first committed
     - detailed route, then fill and finish; sign-off's electrical group only
     - -41.2 in the flow's extraction, before the route ECO
     - not measured
     - +8.6 in the flow's extraction, before the route ECO
     - 0
     - 0 after 6 passes (5,664, 815, 401, 1, 1, 0), 3,741 s
     - 26 pins over the slew limit at SS (sign-off), worst 625.1 ps
     - top_route.rst
   * - sgm_top full (trial), the same from the thirteenth pass's clock-tree database
     - the same
     - detailed route, then fill and finish; sign-off's electrical group only
     - +205.8 in the flow's extraction, before the route ECO
     - not measured
     - +4.6 in the flow's extraction, before the route ECO
     - 0
     - 0, 4,471 s
     - 45 pins over the slew limit at SS (sign-off), worst 467.8 ps
     - top_route.rst
   * - sgm_top full, fifteenth pass: every other M7 track from the thirteenth pass's clock tree, route ECO by flavours
     - 281301d, signed off at e621a5f
     - GDS and sign-off (SIGNOFF OPEN, electrical)
     - +181.9 at sign-off
     - 0
     - +5.6 at sign-off
     - 0
     - 0 after the detailed route (6,189, 1,226, 462, 20, 19, then 0); DRC passes on the sampled windows
     - 25,080 cells; 45 pins over the slew limit at SS (worst 467.8 ps); IR 1.357%
     - top_route.rst
   * - sgm_top short, fifteenth pass: every other M7 track from the clock tree of b9dd085, route ECO with 92 hold buffers
     - 281301d, signed off at 8175300
     - GDS and sign-off (SIGNOFF OPEN, electrical); flat timing FAIL
     - +33.5 at sign-off
     - 0
     - +5.8 at sign-off (flat timing -2.9 at FF)
     - 0
     - 0 after the route ECO's 4 passes (138, 3, 2, 0); DRC passes on the sampled windows
     - 26,053 cells; 26 pins over the slew limit at SS (worst 625.1 ps); IR 1.498%
     - top_route.rst
   * - sgm_face full, rebuilt from synthesis on an empty build folder
     - 22c1149 (flow of bac6e6b)
     - GDS, views and hand-off views
     - +20.99 after the route ECO (flow's extraction)
     - 0
     - +3.39 at FF after the route ECO
     - 0
     - 0 after the detailed route
     - 46,030 cells, SLVT 19.1%, 40.1%, the same as bac6e6b
     - top_route.rst (timing views)
   * - sgm_face short, rebuilt from the rebuilt full placement
     - 22c1149 (flow of 00edb62)
     - GDS, views and hand-off views
     - +6.05 after the route ECO's swaps (flow's extraction)
     - 0
     - +2.36 at FF after the route ECO
     - 0
     - 0 after the detailed route
     - 45,741 cells, SLVT 19.0%, 43.7%, the same as 00edb62
     - face_carry_over.rst
   * - sgm_top full, rebuilt from synthesis on the rebuilt partition's views
     - flow of 3ba80f0, run at a4bc04d, signed off at 4de2578
     - GDS, hand-off views and sign-off (SIGNOFF FAIL: slack, clocks; electrical open)
     - +127.8 at sign-off
     - 0
     - -5.05 at FF at sign-off (1 endpoint); flat timing -5.1 at FF
     - 0
     - 0 after the detailed route (6,116, 1,205, 333, 15, 12, 6, 6, then 0); DRC passes on the sampled windows
     - 24,796 cells, SLVT 19.3%; 49 pins over the slew limit at SS (worst 400.8 ps); clock pin slew 70.9 ps at TT on 6 pins; IR 1.357%
     - top_route.rst
   * - sgm_top full, route ECO on links between clock branches, on the detailed route of 36e9440
     - ad20afa
     - GDS, flat timing, hand-off views; sign-off stopped before its DRC, database lost with the machine
     - +127.87 on the route ECO's extraction
     - 0
     - +0.97 at FF on the route ECO's extraction; flat timing +1.1 at SS
     - 0
     - 0 after the route ECO's 4 passes (164, 6, 3, 0)
     - 97 hold buffers; 49 pins over the slew limit at SS (worst 400.8 ps)
     - top_route.rst
   * - sgm_top short, rebuilt from synthesis, route ECO of 0cf94da
     - 0cf94da
     - GDS and flat timing; sign-off and database lost with the machine
     - +34.08 on the route ECO's extraction
     - 0
     - +4.40 at FF on the route ECO's own timing; flat timing 0.0 at SS, +2.0 at FF
     - 0
     - 0 after the route ECO's 3 passes (48, 18, 0)
     - 35 hold buffers
     - top_route.rst
   * - sgm_face full and short, rebuilt again on a new machine
     - flow of ad20afa, run at 0f5b531
     - GDS, views, hand-off views and sign-off (SIGNOFF PASS in both, without ``--record``)
     - +6.1 at sign-off (full)
     - 0
     - +3.4 at FF at sign-off (full)
     - 0
     - 0 after the route ECO
     - the figures of bac6e6b and 00edb62
     - top_route.rst
   * - sgm_top full, rebuilt again on a new machine, route ECO at 14 threads
     - flow of ad20afa, run at 0f5b531, signed off at 8c9404c
     - GDS, hand-off views and sign-off (SIGNOFF OPEN, electrical)
     - +127.9 at sign-off
     - 0
     - +3.2 at FF at sign-off; flat timing +1.1 at SS
     - 0
     - 0 after the route ECO's 4 passes (164, 6, 3, 0); DRC passes on the sampled windows
     - 24,893 cells, SLVT 19.3%; 49 pins over the slew limit at SS (worst 400.8 ps); IR 1.357%
     - top_route.rst
