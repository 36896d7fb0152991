Clock tree and routing of the partition
=======================================

``make final`` (8 threads) takes ``sgm_face`` from the synthesized netlist through the clock tree, global and detailed routing, fill and GDS. This record follows the runs that decided the clock tree, the scan chains and the pins.

SRAM clocks and hold
--------------------

The first tree hung each SRAM on the leaf net of the nearest register that is clocked without a clock gate, and the chains were stitched by location at global placement. Hold repair then stopped at the buffer limit::

   [INFO RSZ-0046] Found 3764 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8697 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The clock arrivals showed two causes. The SRAMs sat at the end of long leaf wires, 490 to 570 ps against registers at 407 to 505 ps, so every write-data pin missed its 50 ps hold time by up to 120 ps. And neighbouring flops of one chain often sat on leaves 100 ps apart, so the direct QN to SI links missed hold in thousands of places. Hanging the SRAMs one level higher made it worse: five SRAM pins and their wires loaded one upper net to 192 fF, its buffer took 273 ps, and every register below it moved to 656 ps.

The tree is now built with the SRAM clock pins off the net (``flow/common/sram_clock_detach.tcl``), and ``flow/common/post_cts.tcl`` then:

* removes the tree builder's delay buffers above the ungated registers' root until their mean arrival is about 20 ps ahead of the gated registers' (one of three in the runs below);
* gives each SRAM a clock buffer of its own beside its clock pin, fed from the net above the nearest ungated leaf;
* stitches the eight scan chains by location, with the flops of one clock leaf following each other;
* buffers ``scan_en``, which case analysis hides from repair (5,041 pins on one net before; 406 buffers now);
* reads the constraints again against the built tree, and repairs setup and hold.

=================================== ============================ ============================
figure                              SRAMs on leaves, chains at   own SRAM buffers, chains by
                                    global placement             clock leaf
=================================== ============================ ============================
register clock arrival (slow)       407 to 505 ps                371 to 455 ps
SRAM clock arrival (slow)           490 to 570 ps                412 to 464 ps
hold endpoints before repair        3,764                        1,790
hold buffers                        8,697, limit reached         5,704
setup after repair                  not reached                  +5.5 ps
=================================== ============================ ============================

Pins, scan outputs and the first sign-off run
---------------------------------------------

The pin placer packed each seam bus at the smallest pitch above one SRAM (``seam_w_data`` within 12 um at x = 88 um), and the global route overflowed there (80 on M5 and M6). ``flow/sgm_face/pins.tcl`` now places every bus in bit order at an even pitch over its stretch of edge, and the route had no overflow. Port paths into clock-gate enables then failed by 68 ps, because the gate's clock leads the registers' mean by about 200 ps::

   u_seam_w/u_data_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1300.21 1367.85  -67.64 (VIOLATED)
   u_input/u_beat_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1331.28 1377.68  -46.40 (VIOLATED)
   thru_out[56]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1520.06 1554.90  -34.84 (VIOLATED)

The valid inputs and the feedthrough, which the top registers beside the pins, now get half the cycle inside the partition (``constraints/sgm_face.func.sdc``). With that, ``make final`` reached setup +7.6 ps and hold +10.0 ps after the tree, +5.3 ps after global routing, and detailed routing ended with no violation.

``signoff run signoff/sgm_face.toml`` on that database (commit 733e640, ``build/signoff/sgm_face``) passed lock, design, bench, coverage, mutants, equiv, rtl, gatesim, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, sdc, constrained and exceptions. Figures: 5,625 um2 of cells, 75.6 mW, setup -2.9 ps and hold -5.8 ps. It found these faults, all fixed for the next run (commit 19f9bca):

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - fix
   * - routing, lvs
     - 15 shorts: VSS to ``thru_in`` and ``pix_data`` pins on M4 at x = 0.328 um
     - the explicitly placed M4 pins touched the via stacks of the westmost strap; pins now step along the edge until they clear every supply shape by 0.1 um
   * - drc
     - M5.S.1 (8) and M4.S.1 (6) next to edge pins, M4.AUX.3 (4)
     - the same pins; north and south pins also clear the M5 straps
   * - electrical
     - ``scan_out_gate_*/B`` slew 354 ps (at most 320), and ``scan_out`` ports with no buffer
     - ``test_mode`` is repaired with ``scan_en``, and every chain leaves through a buffer
   * - slack
     - shift: ``scan_lockup_5/Q`` to ``scan_out[5]`` -244 ps at SS
     - the lockup latch opens on the falling edge, so ``scan_out`` gets 40% of the shift period outside
   * - slack
     - func: setup -2.9 ps at 4 endpoints of the left path, hold -5.8 ps at 6 SI pins at FF
     - not changed; the next run repairs again
   * - clocks
     - clock pin slew 176 and 155 ps at two port registers, 62 ps at a few others (at most 60 at TT)
     - leaves of at most 20 registers within 40 um, and the clock nets repaired after hold repair
   * - structure
     - 25 unread inputs (``cfg_data[31:9]``, ``face_id[2:1]``)
     - listed with their reason: registers are at most 9 bits, and the orientation needs only the face number's parity

Second sign-off run
-------------------

``make final`` at commit 19f9bca, then ``make views`` (one openroad session a corner) and ``signoff run signoff/sgm_face.toml`` on that database, recorded at commit 1b8e655 (``build/signoff/sgm_face``). The tree kept setup at +7.4 ps and hold at +10.0 ps after 6,606 hold buffers; global routing had no overflow and +5.2 ps; detailed routing converged from 8,342 violations after the first pass to none. ``runs/sgm_face_route.png`` is the picture that the flow's final report drew of this database.

The run passed 21 checks (lock, placement, size, structure, design, crossings, bench, equiv, coverage, parasitics, corners, grid, macros, rtl, exceptions, constrained, sdc, gatesim, mutants, power and ir). Routing, drc and lvs passed every item and failed only on their pending rows, which are now removed. Antenna is not applicable in this kit. ``scripts/check_floorplan.tcl`` passes on the routed database with 39.7% utilization, and ``scripts/vt_share.tcl`` counts 20.3% SLVT cells. From the report::

   cell_area_um2=5630.9 wire_length_um=4.2396e+05 power_mw=74.961 period_ns=1.111
   setup_slack_ns=-0.008763 hold_slack_ns=-0.001914

.. list-table::
   :header-rows: 1

   * - check
     - first run (733e640)
     - second run (1b8e655)
   * - routing, lvs
     - 15 shorts of edge pins to VSS
     - pass
   * - drc
     - 18 spacing and bend errors at edge pins
     - pass
   * - slack, setup (SS)
     - -2.9 ps at 4 endpoints; shift -244 ps at the scan outputs
     - -8.8 ps at 1 endpoint of the left path; shift passes
   * - slack, hold (FF)
     - -5.8 ps at 6 scan inputs
     - -1.9 ps at 1 scan input
   * - clocks, pin slew at TT
     - 176 ps, 15 pins over 60 ps
     - 104 ps at ``u_row_up`` ``exit_valid``, 10 pins over 60 ps
   * - electrical, slew at SS
     - 354 ps at the scan output gates, 14 pins
     - 382 ps at 11 pins of the left-path engine
   * - structure
     - 25 unread inputs
     - pass

A repair of the last misses on the routed database was tried in a scratch copy: it split long or large clock leaves with extra buffers and then repaired slew, setup and hold before an incremental route. The buffer insertion invalidated the extracted parasitics, so the repair worked on wire-load estimates (EST-0027), missed the real slew and setup misses and added 234 hold buffers for misses that the extracted wires do not have. It was stopped and is not part of the flow. The next attempt has to extract again after each edit.

Third sign-off run: signed off
------------------------------

The second run's last misses came from the gap between the flow's estimates and the extracted layout. The flow now repairs with setup and hold margins and with slew and capacitance margins of 20%, and buffers clock sinks whose slew is over the limit after the tree (``flow/common/clock_slew.tcl``):

* Sign-off read setup 14 ps and hold 12 ps worse than the flow after global routing, so the repair margins are 20 ps for setup and 15 ps for hold. A hold margin of 20 ps stopped at the buffer limit (``RSZ-0060`` after 8,732 buffers, hold still -35 ps), so hold takes 15 ps.
* The clock pin slews that sign-off failed were on sinks far from their leaf buffer: the port register ``exit_valid`` 130 um from a ``max_length`` buffer, two clock gates on leaves 94 and 79 um wide, and twelve ``path_cost`` registers of one 47 um leaf. Estimated with the platform's clock wire values (51 ohm/um), their slew at the slow corner was 155 and 84 ps, against the 104 and 61 ps that sign-off read at the typical corner. With the M5 values that the tree uses (19 ohm/um) they looked clean. Every sink over 75 ps at the slow corner, estimated with the platform's values, now gets a buffer of its own near it: 8 buffers for 20 sinks here, and the worst clock pin reads 67 ps at the slow corner afterwards.

``make final`` at commit 8490987 (8 threads): the tree stage inserted 6,753 hold buffers and ended with setup +11.6 ps and hold +13.7 ps; global routing had no overflow, added 619 hold buffers and reached +19.9 ps; detailed routing converged from 12,176 violations after the first pass to none. ``make top-abstract-face`` wrote the views from this database, one openroad session a corner.

``signoff run signoff/sgm_face.toml --record`` on that database (``build/signoff/sgm_face``) ended with::

   figures: ... cell_area_um2=5592.8 wire_length_um=4.2168e+05 power_mw=74.996 period_ns=1.111
   setup_slack_ns=0.010643 hold_slack_ns=0.005741 timed_endpoints=23422 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS sgm_face: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It wrote the figures to ``runs/signoff.csv``, which later runs are compared with. ``scripts/check_floorplan.tcl`` passes with 39.7% utilization, and ``scripts/vt_share.tcl`` counts 20.6% SLVT cells (8,852 of 42,988).

.. list-table::
   :header-rows: 1

   * - check
     - second run (1b8e655)
     - third run (8490987)
   * - slack, setup (SS)
     - -8.8 ps at 1 endpoint
     - +10.6 ps
   * - slack, hold (FF)
     - -1.9 ps at 1 scan input
     - +5.7 ps
   * - clocks, pin slew at TT
     - 104 ps at ``exit_valid``, 10 pins over 60 ps
     - pass
   * - electrical, slew at SS
     - 382 ps at 11 pins of the left-path engine
     - pass
   * - verdict
     - SIGNOFF FAIL (slack, clocks, electrical)
     - SIGNOFF PASS

An ECO stage on the routed database was written and tried on a scratch copy of this database (4 threads). Its extraction read setup +10.6 ps and hold +5.7 ps, the same as sign-off. A forced round with 12 ps margins resized or added 68 cells and dropped the wires of 75 nets, but the detailed route that followed counted 558,260 violations at 30% of its first pass, because the extraction in the same session had rewritten the wires that the router was to keep (section Route ECO below). It was stopped, and the stage that replaces it is described there.

``make scan-shift-face`` on this final netlist first failed its structure check: 13 scan flops were reported without ``scan_en`` on SE. Their SE net is reached from ``scan_en`` through 64 buffers in series (``load_slew`` buffers that design repair builds with the 20% slew margin), and the script gave up after 64 levels. It now follows buffers until it reaches the port or a net that it has seen. The run then passed: 8 chains of 626 or 627 flops, all 5,011 scan flops and 29 clock gates on ``scan_en``, every shifted bit correct (45 s in Icarus). Note that the depth of the ``scan_en`` tree, about 1 ns, is within the shift period and is timed by sign-off in mode ``shift``.

Trial: east-edge pins level with the east neighbour's west-edge pins (not adopted)
-----------------------------------------------------------------------------------

The top's global route showed every wire that crosses the spine between a west partition's east edge and its east neighbour's west edge jogging about 52 um north-south in the spine: the west edge runs ``pix_valid``, ``pix_data``, ``thru_in`` from the north, the east edge ``dep_valid``, ``dep_data``, ``thru_out``, and ``thru_out`` feeds the neighbour's ``pix_*`` while ``dep_*`` feeds its ``thru_in``. The trial placed the east edge as ``thru_out[64]``, ``thru_out[63:0]``, ``dep_data[63:0]``, ``dep_valid``, so that each of these 130 wires is level across the spine, and rebuilt the partition from the floorplan at 8 threads on a separate work tree (the synthesized netlist of 8490987 reused; tree-stage scripts of 96a3038's parents). The route finished clean, and the views gave a partition tree of 250.7 to 446.2 ps (204.1 to 364.0 ps before). ``signoff run`` on it failed two checks::

   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.00566 ns, u_control/phase_hot[0]$_SDFF_PP0_/QN to u_select/total[108]$_SDFF_PP0_/D; 1 of 11330 endpoints miss
         fail hold/func/FF: -0.005738 ns, u_row_ur/path_cost[155]$_DFF_P_/QN to u_row_ur/u_ram_hi/u_ram/wd_in[27]; 17 of 11330 endpoints miss
   FAIL  clocks       5 of 10 items passed
         fail port_skew/func/SS/clk: 0.072826 ns (at most 0.05555), u_left/u_exit/exit_valid$_SDFF_PP0_/CLK
         fail slew/func/TT: 60.557 ps (at most 60), u_row_up/previous[125]$_DFF_P_/CLK
   SIGNOFF FAIL sgm_face (not signed off): 25 passed; failed: slack, clocks

A further partition iteration did not fit this session, so the pin order of the signed-off partition stays, and the top keeps the spine jogs (listed as a weakness in signoff/pending under channel_load). The trial's change is the one line of ``flow/sgm_face/pins.tcl`` described above; it needs its own closure run before it can be taken.

Rebuild on the current shared scripts
-------------------------------------

The shared flow scripts changed after the signed-off run (``flow/common/post_cts.tcl`` gained a hook that the partition leaves unset, ``flow/common/scan_stitch.tcl`` changed only at the top). ``make final`` at commit caefd4f on a separate work tree (6 threads) rebuilt the partition from synthesis; its first detailed route was killed by the kernel for memory (25 GB) while the top's sign-off ran beside it, and the second routed to no violation. ``signoff run signoff/sgm_face.toml -j 12`` on it ended::

   SIGNOFF PASS sgm_face: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   figures: synth_cells=33157 cell_area_um2=5592.8 power_mw=74.996 setup_slack_ns=0.010643 hold_slack_ns=0.005741

These are the signed-off figures, and ``record`` passed against ``runs/signoff.csv``. ``lock`` was not applicable there because the work tree has no locked limits beside it, so this run is a rebuild check, not a sign-off of its own.

Rebuild on a new machine
------------------------

The build folder was empty on a new machine, so ``make final NUM_CORES=8`` rebuilt the partition from synthesis at commit 72abccb (the flow scripts of caefd4f). Detailed routing ended with no violation after its sixth pass (1,765 s). ``signoff run signoff/sgm_face.toml -j 3`` (``build/signoff/sgm_face``) on that database ended::

   SIGNOFF PASS sgm_face: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: synth_cells=33157 cell_area_um2=5592.8 wire_length_um=4.2168e+05 power_mw=74.996 period_ns=1.111
   setup_slack_ns=0.010643 hold_slack_ns=0.005741 timed_endpoints=23422 exceptions=4

``lock`` passed against the locked limits this time, and ``record`` against ``runs/signoff.csv``. The figures equal the signed-off run's, and the static drop is 0.73% (5.08 mV) against the partition's 2%. ``make views`` then wrote the views for the top from this database, one openroad session a corner.

Level pins, rebuilt on the current scripts
------------------------------------------

The partition was rebuilt from its floorplan with the east-edge pins level with the west-edge pins that they drive in the east neighbour (``thru_out[64]``, ``thru_out[63:0]``, ``dep_data``, ``dep_valid`` from the north), on the synthesized netlist of 72abccb and the tree-stage scripts of 142fe2f (8 threads, ``make final``). After the tree setup was -10.4 ps and hold -1.0 ps with 6,565 hold buffers; the global route had no overflow, added 114 hold buffers and reached +12.1 ps; the detailed route went from 11,820 violations after its first pass to 1,814, 1,231, 38, 3, 3 and 0 (44.7 minutes).

``signoff run signoff/sgm_face.toml -j 4`` on it ended ``SIGNOFF FAIL sgm_face (not signed off): 27 passed; failed: slack, clocks``, with the same four misses as the trial on the older scripts, to the picosecond, so the flow repeats exactly at a fixed thread count::

   fail setup/func/SS: -0.00566 ns, u_control/phase_hot[0]$_SDFF_PP0_/QN to u_select/total[108]$_SDFF_PP0_/D; 1 of 11330 endpoints miss
   fail hold/func/FF: -0.005738 ns, u_row_ur/path_cost[155]$_DFF_P_/QN to u_row_ur/u_ram_hi/u_ram/wd_in[27]; 17 of 11330 endpoints miss
   fail port_skew/func/SS/clk: 0.072826 ns (at most 0.05555), u_left/u_exit/exit_valid$_SDFF_PP0_/CLK at 0.4387, mean 0.3659; 2 of 720 port registers over
   fail slew/func/TT: 60.557 ps (at most 60), u_row_up/previous[125]$_DFF_P_/CLK; 1 of 5019 pins over

Every other check passed, ``ir`` at 0.73% under the new 1.2%, with 5,548.1 um2 of cells and 75.0 mW. The causes, from the sign-off command's own paths:

- Setup: the launching register ``u_control/phase_hot[0]`` hangs on a leaf behind two repair buffers on the clock net (``max_length9508`` and ``max_length9509``), 120 ps later than the capturing register's leaf, and its broadcast to the selection ends in a ``BUFx3`` that drives 28 loads in 152 ps.
- Port skew: ``exit_valid``, the east exit's valid register at (109.8, 2.7) um on the south edge, hangs on ``clkbuf_leaf_49`` behind two ``wire`` buffers on the clock net; the leaf drives a long wire to it (89.8 ps in the leaf buffer), so it is clocked 73 ps after the mean of the port registers at SS.
- Hold: 17 write-data pins of ``u_row_ur``'s high SRAM, within 5.7 ps.
- Clock slew: one sink of ``u_row_up``, 0.56 ps over the limit at TT.

The level pins themselves are not among the causes: no port path misses. The misses are within a few picoseconds or at single clock sinks, which is what the route ECO stage on the routed database is for.
Route ECO
---------

``make final`` now runs a route ECO between detailed routing and finishing. ``flow/sgm_face/route_eco_extract.tcl`` extracts the routed database (``5_3_fillcell.odb``) with the kit's extraction rules and writes ``5_4_route_eco.spef``. ``flow/sgm_face/route_eco.tcl`` then reads the routed database afresh, reads that SPEF for both corners (the rules hold one process corner) and compares the worst setup slack at the slow corner and the worst hold slack at the fast corner with ``ECO_SETUP_SLACK_MARGIN`` (0 ps) and ``ECO_HOLD_SLACK_MARGIN`` (4 ps) of ``flow/sgm_face/backend.mk``. When both are met, ``5_4_route_eco.odb`` is a plain copy of the routed database. Otherwise the round removes the fill, repairs setup and hold on the extracted wires, legalizes the new and resized cells with every other cell locked, drops the wires of the nets whose pins changed or moved, runs the incremental global route, the detailed route, fill and ``global_connect``, and stops with an error if the router leaves a violation or an unrouted net. ``5_4_route_eco.odb`` becomes ``5_route.odb``, which the flow's finishing takes. The stage has a stamp of its own (``route_eco.sha``), so a change to its scripts or margins redoes the ECO and finishing, not the route.

Cause of the trial's violations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial extracted, repaired and routed in one openroad session. ``extract_parasitics`` orders every net's wire in the database in place. A count of the wire opcodes of the signed-off database before and after extraction in one session shows that it drops every patch of the detailed router::

   opcodes before extraction: 0 801339 4 1116492 5 7936 7 413925 8 64325 11 1574
   opcodes after extraction: 0 44194 1 52105 2 669 4 426443 5 7936 7 413925 9 140240 10 814 11 221

Opcode 8 is a rectangle (the router's patches), 0 a path and 1 a junction. The detailed router reads these rewritten wires as the routing that it keeps. Its own rule check (``drt::check_drc_cmd``) on the 40 x 40 um window from (100, 100) um finds 64 markers in the signed-off database and 56,661 in the same database written after extraction (10,000 each of shorts, rect-only, minimum area and spacing, where the report stops counting). A round written like the trial's (extraction, repair with 12 ps margins, detailed placement, detailed route in one session) reproduced the failure::

   Completing 30% with 557206 violations.

The other candidates were checked and are not the cause. Fill cells left in stop the round before routing (``DPL-0036``, after ``DPL-0037 Use remove_fillers before detailed placement``). The routing layers are stored in the database (2 to 6 read back in a fresh session), and so are the guides (379,746). The detailed router runs its own pin access.

A second fault was found in the same runs. The routed database keeps the guides of the whole first route, and the detailed router assigns tracks to every net with guides, so the trial's router was given every net::

   [INFO DRT-0157] Number of guides:     380143
   [INFO DRT-0184] Done with 174526 vertical wires in 9 frboxes and 123267 horizontal wires in 8 frboxes.

The full route from scratch assigned 174,334 and 123,149. Its effect on the violation count alone was not measured: the two-session round with every guide kept was stopped for memory at 20% of its first pass, with no violations reported up to then.

Fix
~~~

Extraction runs in a session of its own, as in the top's ECO, and the repair session reads only the SPEF. After the incremental global route, only the nets without wires keep their guides. The forced round then gave the router 136 nets, and its first pass ended with 412 violations instead of over half a million::

   [INFO FLW-0993] 66 cells new, resized or moved; 135 nets to reroute.
   [INFO FLW-0998] 136 nets keep their guides for the detailed route.
   [INFO DRT-0157] Number of guides:     931
   [INFO DRT-0184] Done with 426 vertical wires in 9 frboxes and 294 horizontal wires in 8 frboxes.
   Completing 30% with 137 violations.
   [INFO DRT-0199]   Number of violations = 412.

The forced round ran on a scratch copy of the signed-off database (``build/sgm_face/trial``) with ``flow/sgm_face/route_eco.tcl`` of commit 0a7e4fd, 4 threads, ``ECO_SETUP_SLACK_MARGIN=12 ECO_HOLD_SLACK_MARGIN=12``. It resized 3 cells and added 63 hold buffers, and moved no other cell.

.. list-table::
   :header-rows: 1

   * - figure
     - one-session round (reproduction)
     - forced round, two sessions
   * - extracted slack before the round
     - setup +10.64 ps (SS), hold +5.74 ps (FF)
     - the same
   * - slack on the repaired netlist, changed nets estimated
     - setup +14.36 ps, hold +12.00 ps (repair's own figures)
     - the same
   * - cells changed
     - 189 (no cell locked: 179 neighbours moved)
     - 66 (3 resized, 63 hold buffers)
   * - nets rerouted
     - 336
     - 135 (136 with guides)
   * - tracks assigned (vertical wires)
     - 174,526
     - 426
   * - violations at 30% of the first pass
     - 557,206
     - 137
   * - violations after the first pass
     - not reached (stopped at 25 GB)
     - 412
   * - violations after the 3rd to the 15th pass
     - not reached
     - 265 (M1 spacing 138, M2 spacing 124, M2 short 3)
   * - time to the detailed route, first pass
     - about 6 min, 15 min
     - about 6 min, 15 min
   * - memory of the detailed route
     - 25 GB at 30%
     - 24.6 GB peak in the first pass

On the signed-off database the stage changes nothing. ``make final REV=eco NUM_CORES=4`` at commit a2b99e0 on a copy of the routed build (stamps written for that revision) ran only the ECO and finishing (5.5 min)::

   [INFO FLW-0991] Extracted slack: setup 10.64 ps at slow (margin 0), hold 5.74 ps at fast (margin 4).
   [INFO FLW-0992] Nothing to repair: build/sgm_face/eco/results/5_4_route_eco.odb is a copy of the routed database.

``5_route.odb`` was byte-equal to the routed database and ``6_final.odb`` to the signed-off one, and ``6_final.v`` was unchanged. A second ``make final`` and a ``touch`` of the ECO scripts ran nothing, and a changed ECO script started only the ECO step. A run of ``route_eco.tcl`` without the SPEF stops with ``FLW-0990``.

The forced round does not route clean yet. From the third pass on, the router held at 265 violations, all on M1 and M2, and it was stopped in its 16th pass (60 min in all), so no database, DRC report or after-ECO extraction of it exists, and the after-ECO slack with extracted wires was not measured. Spacing on M1 cannot be mended by the router, so the likely cause is the placement of the new cells. The flow's global route step legalizes with ``set_placement_padding -global`` of ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` sites, and the ECO session sets no padding, so its hold buffers can abut their neighbours. That is not checked yet. A round that fails like this stops the stage with ``FLW-0994``, so finishing never takes its database, but that error has not yet been seen on a finished round.

Note that the detailed route of an ECO costs as much memory as the full route (about 24 GB at 4 threads), because the router visits the whole die in every pass, so it must not run beside another route of this size.

Rebuild with the port register repair and the full ECO route
------------------------------------------------------------

The level-pin partition's port skew miss came from the tree, not from the pins. ``u_left/u_exit/exit_valid`` stands at the south edge beside its pin, on ``clkbuf_leaf_49_clk_regs``, whose own buffer is 3 um from it; that buffer's input wire from ``wire9507`` runs about 120 um across the band, so the leaf's output came 98 ps after the net above it in the estimate after the tree::

   clkbuf_leaf_49_clk_regs   BUFx12_ASAP7_75t_L   at (109.2, 5.9)   out 504.2 ps, 8 sinks
   wire9507                  BUFx16f_ASAP7_75t_SL at (63.0, 79.4)   out 405.7 ps, 7 sinks
   wire8992                  BUFx16f_ASAP7_75t_SL at (79.2, 92.1)   out 379.9 ps, 4 sinks

The estimate put the register 60 ps after the mean of the 710 port registers (sign-off 72.8 ps) and the configuration registers of ``u_control`` 52 ps after it. No ungated leaf within 40 um of the register was nearer the mean, so moving it to another leaf could not help. ``flow/common/port_register_skew.tcl`` now runs in the tree stage (``PORT_SKEW_REPAIR_PS = 40``): each group of lagging port registers on one leaf gets a clock buffer of its own beside the driver of one of the four nets above the leaf, the one that brings the group nearest the mean in the estimate. The clock sink slew repair starts at 70 ps instead of 75 ps (``CLOCK_SLEW_REPAIR_PS``), for the one pin that sign-off read at 60.557 ps at TT.

``make final`` (8 threads) rebuilt the partition from synthesis at commit 7283214. The tree stage moved 16 port registers onto four buffers::

   [INFO FLW-0926] clknet_leaf_19_clk_regs: 12 port registers, up to 62.9 ps from the mean, 25.2 ps on a buffer fed from net9262.
   [INFO FLW-0926] clknet_leaf_50_clk_regs: 1 port registers, up to 89.6 ps from the mean, 10.6 ps on a buffer fed from net9261.
   [INFO FLW-0927] 16 port registers on buffers of their own; mean arrival 438.8 ps before.

and added 7,915 hold buffers (setup +20.6 ps, hold -4.8 ps in the estimate afterwards); the global route added 704 more and ended without overflow; the detailed route went from 12,022 violations to 1,857, 1,305, 44, 2, 2 and 0 (32.7 min, 25.3 GB). The route ECO's extraction then read setup +10.02 ps and hold -29.33 ps at FF, and its repair added 11 hold buffers (``RSZ-0064``: not every endpoint reached the 4 ps margin).

Two ways of routing the ECO's changes among the kept wires failed first:

- Guides kept only within 5 um of the changed cells (13,191 nets, a forced round on the earlier level-pin database): the first pass ended with 381 violations, against 412 without any neighbour's guides. It was stopped in its second pass, to free memory for the rebuild.
- Every guide and every wire kept (46,300 nets): 318 and 311 violations after the first two passes, then ``DRT-1231`` on ``u_cost/history[132]`` SE, a pin of a cell that the round had not touched, as the sign-off command's notes on closing describe for ASAP7.

The stage therefore routes every net again from its guides (``ECO_GUIDE_HALO_UM = all``). That route went from 11,821 violations to 38 in four passes and then held one M2 spacing marker between ``u_row_ul/u_ram_hi/u_ram`` and its output net ``u_row_ul/read_high[26]`` for 40 passes, so the stage failed with ``FLW-0994`` and no database. It now routes the nets of the last violations again, alone, up to three times, and writes a failed round's database as ``5_4_route_eco_failed.odb``.

Note that the tree and route stages of this build ran at commit 7283214 and the route ECO at commits 25a87e7 and 0ef1a58. The commits between them changed the route ECO's script and its settings in ``flow/sgm_face/backend.mk``, a file that the tree and route stage stamps also hash, so those two stamps were rewritten by hand instead of running the two stages again (45 minutes). A clean checkout rebuilds them.

The rerun with the clean-up rounds (the stage of commit 0ef1a58, with the same repair of 11 hold buffers) went from 11,821 violations to 1 again, and each of the three rounds that routed ``u_row_ul/read_high[26]`` alone, among the kept wires, ended with the same marker at (113.027, 144.522) um on M2; each round still visits the whole die (about 20 minutes a round). The stage wrote ``5_4_route_eco_failed.odb`` and stopped with ``FLW-0994``. A one-off session that put a 0.3 um M2 obstruction over the marker and routed the net again counted 311 violations after its first pass, because the obstruction covered kept wires of nets without guides, and was stopped. No change in this stage has yet moved the marker. The next attempts are to leave the guides of the nets within a few microns of a marker in place for the clean-up rounds, or to reroute the ECO's changed nets with the first route's wires kept and only its neighbours' guides, as on the first trial.

Sign-off of the ECO's last database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To measure the repairs, the ECO's failed round (``5_4_route_eco_failed.odb``, with its one router marker and without filler cells, since the stage stops before the fill) was finished to a GDS by the flow's own finishing steps, its views were written, and ``signoff run signoff/sgm_face.toml -j 12`` ran on it (``build/signoff/sgm_face`` of the work tree, 30 minutes). This database is not a sign-off candidate::

   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.023138 ns (at least 0), rst_n to u_control/reset$_DFF_P_/D; 4 of 11330 endpoints miss, by 0.06383 ns in all
   FAIL  lvs          6 of 7 items passed
         fail wells: 11684 n-wells reach no tap (fill every row): 119.799,90.18 um, ...
   OPEN  clocks       7 of 10 items passed
         fail port_skew/func/SS/clk: 0.090797 ns (at most 0.05555), u_control/cfg_valid_q$_SDFF_PP0_/CLK at 0.4695, mean 0.3787; 11 of 721 port registers over
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: synth_cells=33536 die_area_um2=53784 cell_area_um2=5770.3 power_mw=75.248 setup_slack_ns=0.015826 hold_slack_ns=-0.023138
   SIGNOFF FAIL sgm_face (not signed off): 25 passed; failed: lvs, record; open: slack, clocks

.. list-table::
   :header-rows: 1

   * - check
     - level-pin partition (9a7d06a)
     - rebuilt partition, ECO's last database
   * - setup at SS
     - -5.7 ps at 1 endpoint
     - +15.8 ps
   * - hold at FF
     - -5.7 ps at 17 SRAM inputs
     - -23.1 ps at 4 endpoints (``rst_n`` to ``u_control/reset``)
   * - port skew
     - 72.8 ps (2 registers over 55.6)
     - 90.8 ps (11 over at SS)
   * - clock pin slew at TT
     - 60.557 ps (1 pin over 60)
     - passes
   * - routing, drc
     - pass
     - pass (the router's one M2 marker is not a sign-off marker)
   * - wells
     - pass
     - 11,684 n-wells without a tap (no filler cells in this database)

The setup miss, the SRAM hold misses and the clock pin slew are closed. The port register repair closed ``exit_valid`` (not among the 11) but made the configuration registers of ``u_control`` worse: the tree stage estimated them 62.9 ps late and moved their 12 registers onto a buffer beside the driver of ``net9262``, where its estimate (the tree's M5 clock wire values) read 25.2 ps; sign-off reads ``u_control/cfg_valid_q`` 90.8 ps after the mean. The buffer stands far from its registers, so the repair's estimate of that long clock wire is wrong by about 65 ps. The hold miss from ``rst_n`` to ``u_control/reset`` has the same cause: the input's hold is counted from the mean arrival, and the capturing register is clocked about 90 ps after it. The next attempt places the group's buffer beside the registers and judges the trial on the global route's wires, or leaves a group in place where the buffer would stand more than a leaf's diameter from it. The die area, 53,784 um2, is within the 54,000 um2 goal.

Port registers against the mean of all clock sinks
--------------------------------------------------

The port register repair of the rebuild measured each port register against the mean of the 717 port registers, on the tree's M5 clock wire values. Sign-off measures against the mean of every clock sink (5,031 registers, latches and SRAM clock pins) and reads extracted wires. Reading the rebuilt partition's clock tree with its extracted wires at SS showed where the two part: the estimate compresses the deviations of long mid-tree nets about 1.6 times (``u_control/cfg_valid_q`` +97.6 ps extracted against +58.9 ps estimated, ``u_seam_w/valid_q`` +87.8 against +45.6, ``u_select/dep_valid`` -69.3 against -46.6). The worst was ``clknet_2_1_0_clk_regs``, 21 sinks and 90 fF, whose far leaves (``clkbuf_leaf_17`` to ``24``) saw 297 ps of input slew extracted and 190 to 210 ps estimated. That net also feeds four SRAM clock buffers, a port register buffer and clock slew buffers. A trial of slew repair on the tree buffers' inputs (140 ps) added a stage, moved the mean by +9 ps and made the ``u_seam_w`` registers worse, so it was dropped.

``flow/common/port_register_skew.tcl`` (commit 4d4d0a3) now measures as sign-off does: the mean of all clock sinks, and the registers on timed paths from the data inputs and to the outputs (717, sign-off counts 721). Each group of port registers on one leaf and on one side of the mean that lies beyond the limit gets a buffer at the centre of its registers, fed for a late group from one of up to four nets above the leaf and for an early group from the leaf itself. A feed is kept if it gains at least a fifth of the limit and leaves every register that was within the limit within it. The repair runs again after the last clock slew repair, at a limit of 25 ps (``PORT_SKEW_REPAIR_PS``), which leaves about 30 ps for the estimate's error against sign-off's 55.55 ps.

``make final`` (8 threads) rebuilt the partition from an empty build folder on a new machine, at commit bac6e6b; the partition's flow scripts are those of 4d4d0a3, and the route ECO's clean-up rounds of bac6e6b did not run, since the ECO route ended clean. From ``logs/4_1_cts.log``::

   [INFO FLW-0926] clknet_leaf_19_clk_regs: 13 port registers, up to 59.7 ps from the mean, 29.6 ps on a buffer at (109.6, 217.7) fed from net9262; the rest within 24.0 ps.
   [INFO FLW-0926] clknet_leaf_50_clk_regs: 1 port registers, up to 86.3 ps from the mean, 8.3 ps on a buffer at (110.0, 2.0) fed from net9261; the rest within 24.7 ps.
   [INFO FLW-0927] 88 of 717 port registers on buffers of their own; worst 86.8 ps from the mean of 5031 sinks before, 29.0 ps after.
   [INFO FLW-0927] 3 of 717 port registers on buffers of their own; worst 56.9 ps from the mean of 5031 sinks before, 33.3 ps after.
   worst slack max 20.34
   worst slack min 5.12

The tree stage added 8,652 hold buffers. The global route ended without overflow (496,899 um) and added 1,121 hold buffers. The detailed route went from 12,288 violations after its first pass to 1,907, 1,230, 76, 3, 3 and 0 (36.6 min, 24.9 GB). The route ECO read setup +20.40 ps and hold -7.30 ps at FF on the extracted wires, added 5 hold buffers, routed every net again from its guides (12,211 violations after the first pass, then 2,011, 1,266, 37, 4, 4 and 0) and ended at setup +20.99 ps and hold +3.39 ps (37.4 min in all). On the ECO's extracted wires at SS the worst port register stood 50.7 ps before the mean (``thru_out[55]``, on its early group's buffer) and the latest 24.0 ps after it (``u_seam_w/data_q[88]``).

``signoff run signoff/sgm_face.toml -j 6`` (``build/signoff/sgm_face``, 26 minutes) then passed every check but ``record`` and two pending rows that nothing failed under any longer::

   PASS  clocks  port_skew/func/SS/clk: 0.046177 ns (at most 0.05555), thru_out[55]$_DFF_P_/CLK at 0.3382, mean 0.3844; 0 of 721 port registers over
   PASS  slack   setup/func/SS: 0.006109 ns (at least 0), seam_w_data[91] to u_seam_w/data_q[91]$_DFF_P_/D
   PASS  slack   hold/func/FF: 0.003392 ns (at least 0), u_seam_n/valid_q$_SDFF_PP0_/QN to u_seam_n/ram_address[0]$_DFFE_PP_/D
   PASS  ir      drop/VSS: 0.65929 % (at most 1.2); drop/VDD 0.583 %
   PASS  electrical  slew/func/SS: 0 pins over; worst u_row_ul_u_ram_lo_u_ram_clock_buffer/A 0.3177 ns (at most 0.32)
   FAIL  record  cell_area_um2: 5838.9, recorded as 5592.8 (within 112)
   figures: synth_cells=33536 die_area_um2=53784 cell_area_um2=5838.9 power_mw=75.369 setup_slack_ns=0.006109 hold_slack_ns=0.003392

.. list-table::
   :header-rows: 1

   * - check
     - ECO's last database of the rebuild (0ef1a58)
     - this rebuild (bac6e6b)
   * - port skew at SS
     - 90.8 ps, 11 of 721 over 55.55 ps
     - 46.2 ps, none over
   * - setup at SS
     - +15.8 ps
     - +6.1 ps
   * - hold at FF
     - -23.1 ps at 4 endpoints
     - +3.4 ps
   * - route ECO
     - one M2 marker left, no fill
     - 0 violations, filled
   * - cell area
     - 5,770.3 um2
     - 5,838.9 um2

With the two rows taken out of ``signoff/pending``, ``signoff run signoff/sgm_face.toml -j 6 --record`` on the same database (``build/signoff/sgm_face``, 28 minutes) ended::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sgm_face: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout picture of this database is ``runs/sgm_face_route.png``. The same database was signed off again once the configuration named each revision apart (``sgm_face-full``, SIGNOFF PASS with the same figures, ``build/signoff/sgm_face-full``).

The worst setup path moved from the partition's logic to a west-edge input (``seam_w_data[91]``, 6.1 ps), whose input delay is counted from the mean arrival of the clock sinks; the SRAM clock buffer's input slew (317.7 ps against 320 ps) is the nearest miss among the electrical checks.

Hold buffers by endpoint class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-classes`` (``flow/common/hold_buffer_classes.tcl``) counts each chain of hold buffers once, under the pins at its end, following gates through logic to the registers, SRAMs and ports behind them. On this rebuild's final database (``reports/hold_classes.rpt``) the partition carries 9,978 hold buffers among its 46,030 cells (taps and fill left out, as ``scripts/vt_share.tcl`` counts them; SLVT 19.1%, and ``scripts/check_floorplan.tcl`` passes at 40.1% utilization):

.. list-table::
   :header-rows: 1

   * - chains ending at
     - buffers
   * - SRAM inputs (directly, through logic, or together with registers)
     - 6,885
   * - registers behind the partition's input ports
     - 1,754
   * - other registers (593 of them scan inputs)
     - 1,152
   * - registers behind other logic
     - 187

So 69% of the hold buffers sit on SRAM inputs. The SRAMs need 50 ps of hold at every corner, which alone asks for about four buffers a pin at FF, but the clock arrival adds to it: on the extracted wires at SS six of the twelve SRAM clock pins arrive 92 to 99 ps after the mean of all clock sinks (``u_row_ul``, ``u_row_ur`` and ``u_seam_w``, both halves each), against -3 to +32 ps for the other six. Their clock buffers stand beside the SRAM pins and are fed from the net above the nearest ungated register's leaf, chosen by distance; for those six that net's driver stands far away (``clknet_2_1_0_clk_regs`` and ``net8736``), and the long input wire makes them late. A trial on the short revision's tree stage chose each SRAM's feed among the leaves of the three nearest ungated registers and two nets above each by the estimated arrival, 10 ps before the registers' mean, with each picosecond of delay that a feed added to the registers' mean counted four times against it. It did not bring the SRAMs near the target: the line SRAMs and ``u_row_ur`` arrived 55 to 86 ps late, because every leaf adds a stage and every upper net moved the registers below it (by up to 10 ps for one SRAM, 28 ps for the first eight). It was stopped before timing repair, and the script is not in the flow. The fix that remains is a clock branch of its own for the SRAMs, from near the root of the ungated tree, balanced to the registers' mean; until then the hold buffer count at the SRAM inputs is listed in the pending list.
