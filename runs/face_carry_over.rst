Partition placement carried over to revision short
===================================================

``make place REV=short NUM_CORES=4`` at commit fdd8af1 (outline and pins of 3808fef), with ``FACE_CARRY_FROM`` set to the placed database of revision ``full`` from the build of the signed-off partition. Synthesis was redone at 4 threads, because its stamp holds the work folder, the thread count and ``config.mk``, and its netlist is byte for byte the one of revision ``full``. The floorplan took the stock steps with the short outline, then pin placement (``3_1`` and ``3_2``, 47 s and 17 s) and ``flow/common/carry_over.py`` (74 s, 70 s of it in the supply check). Global and detailed placement were not run.

The short floorplan is 240 x 205.2 um. ``macros.tcl`` places the north SRAM row from the core's top edge, so the row moved down 18.912 um, 12 nm more than the 18.9 um shrink, because ``place_macro`` puts the SRAM pins on the M4 tracks. The west and east pins end at 160 um from the north edge instead of 164 um, because in the short outline the south line SRAM reaches 162.9 um from the north edge and the southernmost pins of the old stretch would have stood beside it.

From ``build/sgm_face/short/logs/3_3_carry_over.log``::

   [INFO CARRY] die height 224.100 um to 205.200 um, shrink 18.900 um
   [INFO CARRY] logic band 84.312 to 139.824 um, in short to 120.912 um (ratio 0.6593); north SRAM row moved 18.912 um
   [INFO CARRY] 34210 standard cells to carry over
   [INFO CARRY] frame copied and compared: 2970 rows, 10 track grids, 7636 SRAMs and taps, 106280 supply shapes, 914 pin shapes
   [INFO CARRY] cells north of the band 5508, in the band 21952, south of it 6750
   [INFO CARRY] legalized 34210 cells in 2970 rows against 7636 blockages in 0.6 s
   [INFO CARRY] displacement by legalization (mapped to legal): mean 0.096 um, max 2.703 um, 21952 of 34210 cells moved
   [INFO CARRY] displacement from revision full: mean 8.853 um, max 19.175 um, 27407 of 34210 cells moved
   [INFO CARRY] 4535 cells left the row nearest to their mapped position
   [INFO CARRY] check_placement passed
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Every cell of the band moved in legalization, because the compression leaves its mapped position between two rows. The cells north and south of the band were already legal. ``check_placement -verbose`` printed no violation. ``scripts/check_floorplan.tcl`` with ``REV=short`` printed FLOORPLAN PASS on every rule (outline 240.000 x 205.200 um against 205.01 um specified, utilization 41.6%), and ``scripts/vt_share.tcl`` gave SLVT 25.4%.

Both placements were then routed globally with the same commands, through the flow's ``run`` target with ``SGM_STAGE=backend`` at 4 threads::

   source $::env(SCRIPTS_DIR)/load.tcl
   load_design 3_place.odb 3_place.sdc
   source flow/sgm_face/fastroute.tcl
   pin_access
   global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_3_place.rpt \
       -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

The timing lines come from ``flow/sgm_face/report_place.tcl`` on each database (slow corner, ideal clock, placement parasitics).

================================= ==================== ======================
figure                            full (``3_place``)   short (carried over)
================================= ==================== ======================
die                               240 x 224.1 um       240 x 205.2 um
logic band between the SRAM rows  55.5 um              36.6 um
standard cells                    34,210               34,210
utilization                       38.1%                41.6%
worst setup slack                 +25.4 ps             +46.4 ps
worst hold slack                  -12.1 ps             -12.1 ps
global route wirelength           435,570 um           407,823 um
global route overflow             0                    0
================================= ==================== ======================

The worst setup path is the same in both, ``u_control/phase_hot[1]`` to ``u_left/u_engine/transition[168]``, and it gains 21 ps from the shorter band. The hold figure is before the clock tree and its repair.

The checks were seen to fail. ``python3 scripts/abacus.py check tests/cases/legalize/reject_overlap.json`` printed ``abacus: FAIL b: overlaps a in the row at y 0`` and ``CHECK FAIL`` and exited with status 1, and a copy of the hand-worked cascade with its last cell moved onto its neighbour was rejected the same way. ``scripts/abacus_test.py`` failed with one expected position changed. On a copy of the carried-over database with one cell moved onto its neighbour and one moved 0.1 um off its row, ``check_placement -verbose`` reported DPL-0005, DPL-0006 and DPL-0033, and the catch that ``carry_over.py`` uses returned 1.

Note that the flow's route stage does not apply ``flow/sgm_face/fastroute.tcl``. The flow sources ``FASTROUTE_TCL`` only in its floorplan step, where ``backend.mk`` has not set it, so the partition's routes so far used the kit's 25% adjustment on every layer (M5 and M6 derated by 27% and 32% in the route log of revision ``full``, against 17% and 12% above).

Revision ``full`` was rebuilt on the changed ``config.mk`` and ``pins.tcl`` through pin placement (``make floorplan REV=full NUM_CORES=4``, then ``3_1`` and ``3_2``). Its netlist, its floorplan written as DEF, and its pin placement script are identical to those of the signed-off build.

Not run: detailed placement, the clock tree and routing of revision ``short``, its timing at the fast corner and in mode ``shift``, and the top of revision ``short``.

Carry-over of the rebuilt placement
-----------------------------------

``make cts REV=short`` (8 threads, commit 11f4205) carried over the placement of the rebuilt revision ``full`` (the port register repair's build, runs/face_route.rst) and built its clock tree::

   [INFO CARRY] legalized 34614 cells in 2970 rows against 7636 blockages in 0.6 s
   [INFO CARRY] displacement by legalization (mapped to legal): mean 0.103 um, max 2.919 um, 22984 of 34614 cells moved
   [INFO CARRY] displacement from revision full: mean 8.914 um, max 19.445 um, 28505 of 34614 cells moved
   [INFO CARRY] check_placement passed
   [INFO FLW-0927] 16 port registers on buffers of their own; mean arrival 418.4 ps before.

After the tree's repairs the estimate read setup +20.7 ps and hold +0.2 ps. The short partition has not been routed: its detailed route needs about 25 GB, which could not run beside the full partition's ECO route, and the port register repair that it also carries moved ``u_control``'s registers in the way that failed sign-off in revision ``full``.

Clock tree, routing and sign-off of revision short
--------------------------------------------------

The build folder was empty on a new machine, so revision ``short`` was carried over again from the placement of the partition rebuilt at bac6e6b (runs/face_route.rst), with the flow scripts of that commit: ``make cts REV=short`` and then ``make final REV=short`` (8 threads)::

   [INFO CARRY] logic band 84.312 to 139.824 um, in short to 120.912 um (ratio 0.6593); north SRAM row moved 18.912 um
   [INFO CARRY] displacement by legalization (mapped to legal): mean 0.103 um, max 2.919 um, 22984 of 34614 cells moved
   [INFO CARRY] displacement from revision full: mean 8.914 um, max 19.445 um, 28505 of 34614 cells moved
   [INFO CARRY] check_placement passed
   [INFO FLW-0927] 1 of 717 port registers on buffers of their own; worst 45.0 ps from the mean of 5031 sinks before, 28.8 ps after.

The tree stage added 8,044 hold buffers and ended at setup +21.6 ps and hold +15.0 ps on placement estimates. The global route ended without overflow (470,385 um, against 496,899 um in revision ``full``) and added 401 hold buffers. The detailed route went from 16,707 violations after its first pass to 3,417, 2,904, 149, 9, 3, 3 and 0 (53.6 min, 23.1 GB). On the extracted wires the route ECO read setup -86.1 ps at ``u_left/u_engine/transition[96]``, in the left path's loop, which the global route's estimate had read above its 20 ps margin, and hold -8.8 ps at FF. It swapped 7 cells to a faster threshold voltage, added 12 hold buffers (17 cells and 35 nets in all), routed every net again from its guides (16,722 violations after the first pass, then 3,570, 2,745, 142, 11, 3, 2, 2 and 0) and ended at setup +2.4 ps and hold +1.3 ps (46.4 min in all).

Sign-off ran on revision ``short`` for the first time. The sign-off configuration names each revision apart from this run on (``sgm_face-full`` and ``sgm_face-short``), so that each has its own record in ``runs/signoff.csv`` and its own report folder; the rows of the old name ``sgm_face`` were taken out of the file, and revision ``full`` was signed off again under its new name on the same database (SIGNOFF PASS, the same figures as in runs/face_route.rst). ``signoff run signoff/sgm_face.toml -D rev=short -j 7 --record`` (``build/signoff/sgm_face-short``, 24 minutes)::

   PASS  slack       setup/func/SS: 0.001216 ns (at least 0), seam_w_data[87] to u_seam_w/data_q[87]$_DFF_P_/D
   PASS  slack       hold/func/FF: 0.001324 ns (at least 0), u_select/half[14]$_DFF_P_/QN to u_left/u_exit/exit_data[39]$_DFF_P_/SI
   PASS  clocks      port_skew/func/SS/clk: 0.044752 ns (at most 0.05555), thru_out[53]$_DFF_P_/CLK at 0.3277, mean 0.3725; 0 of 721 port registers over
   FAIL  clocks      slew/func/TT: 72.668 ps (at most 60), u_left/path_cost[170]$_DFF_P_/CLK; 11 of 5019 pins over
   FAIL  electrical  slew/func/SS: 12 pins over; worst u_select/_10155_/B 0.337 ns (at most 0.32), u_select/_10341_/C 0.3369 ns (at most 0.32)
   PASS  ir          drop/VSS: 0.80057 % (at most 1.2); drop/VDD 0.57114 %
   figures: die_area_um2=49248 cell_area_um2=5808.4 power_mw=75.286 setup_slack_ns=0.001216 hold_slack_ns=0.001324
   SIGNOFF FAIL sgm_face-short (not signed off): 26 passed; failed: clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - revision full (bac6e6b)
     - revision short (carried over, bac6e6b)
   * - die
     - 240 x 224.1 um
     - 240 x 205.2 um
   * - utilization (sign-off's figure)
     - 40.1% (own script)
     - 43.7%
   * - setup at SS, hold at FF
     - +6.1 ps, +3.4 ps
     - +1.2 ps, +1.3 ps
   * - port skew at SS
     - 46.2 ps
     - 44.8 ps
   * - clock pin slew at TT
     - 55.5 ps
     - 72.7 ps, 11 pins over 60 ps
   * - data slew at SS
     - 317.7 ps worst
     - 337.0 ps, 12 pins over 320 ps
   * - static drop
     - 0.66%
     - 0.80%
   * - cells
     - 46,030
     - 45,730 placed

The layout picture is ``runs/sgm_face_short_route.png``. The two misses are in the compressed logic band. Eleven register clock pins, the worst in ``u_left``, see up to 72.7 ps of slew at TT, where the tree stage repairs sinks over 70 ps at SS on placement estimates; twelve data pins in ``u_select`` exceed the slew limit by up to 17 ps at SS. The cause of the clock pin slew was not found in that session: a scratch session on the flow's own SPEF read no register clock pin over 80 ps at SS and was taken to show that sign-off's extraction differed. That reading was wrong, since the pins miss 60 ps, not 80 ps; the next section compares the two extractions net by net and finds them equal. The route ECO repairs setup and hold on the extracted wires but not slew, so neither was mended. The next step is a slew repair in the route ECO, or a lower clock sink slew threshold for this revision (``CLOCK_SLEW_REPAIR_PS``), before a second pass. Not run on revision ``short``: the top, the pin comparison of two routed revisions, flat timing and the own simulations of its final netlist.

Route ECO of revision short on slew
-----------------------------------

The flow's SPEF of the final database and sign-off's own extraction (``parasitics/TT.spef``) hold the same parasitics for the worst clock net, ``clknet_4_6__leaf_u_left/path_clk``: 2,441.7 ohm over 36 segments and 18.3 fF, 12.3 fF of it coupling. The slow corner reads 78.0 ps at ``u_left/path_cost[170]`` on that SPEF and sign-off 72.7 ps at TT, so the slow corner reads 7.3% more. The leaf buffer, ``clkbuf_4_6__f_u_left/path_clk``, stands at (111.0, 39.4) um in the pin channel between ``u_seam_w``'s two SRAMs, with a balancing load beside it, 51 um from the centre of its six sinks in the logic band (y 89 to 97 um). The tree builder placed it there, and the tree stage's slew repair, which reads placement estimates, saw 60.8 ps at SS on that pin, under its 70 ps. The routed leaf wire then ran on thin layers. Revision full has the same kind of far leaves (19 leaf buffers more than 30 um from their sinks' centre), whose routed wires stay under the limit.

The route ECO (``flow/sgm_face/route_eco.tcl``) now reads clock pin slew and Liberty slew on the extracted wires. Each group of clock pins within 20 um of each other over 62 ps at SS (60 ps at TT scaled by 7.3%, less 2 ps) gets a copy of its leaf buffer at the group's centre, fed from the leaf's input. Each group of data pins over the 320 ps limit gets a BUFx4f at its centre, fed from the net, or its driver stepped up where the group stands beside it. The first version ran ``repair_design`` for the data pins, which took the worst pin only from 337 to 323 ps, because ``repair_design`` estimates its own wires and missed the 70 um net from ``u_select/_05333_`` with twelve loads at its far end. On revision full's routed database the ECO reads no clock pin over 62 ps (worst 60.1 ps) and no data pin over 320 ps (worst 316.6 ps), so its ECO does not change; this was read in a scratch session, and the full revision's ECO has not been run again.

``make final REV=short`` (8 threads, commit 4af2d68 for the ECO, 2c28b72 for the swap stage), from ``logs/5_4_route_eco.log``::

   [INFO FLW-0907] Extracted clock pin slew: 12 pins over 62 ps at slow, worst 77.3 ps; 15 pins over the slew limit, 0 over the capacitance limit.
   [INFO FLW-0908] clknet_4_6__leaf_u_left\/path_clk: 6 pins on eco_clock_buffer_2 at (118.8, 92.0)
   [INFO FLW-0909] Buffered clock pins over the limit: 4 buffers, 0 drivers stepped up.
   [INFO FLW-0908] u_select/_00654_: 12 pins on eco_data_buffer_6 at (69.9, 90.7)
   [INFO FLW-0909] Buffered data pins over the limit: 3 buffers, 0 drivers stepped up.
   [INFO FLW-0993] 26 cells new, resized or moved; 53 nets to reroute.

With the setup and hold repair (3 VT swaps, 16 hold buffers) the ECO changed 26 cells. Its detailed route of every net went from 17,045 violations to 3,600, 2,860, 210, 10, 5, 5 and 0. On the new wires setup read -2.83 ps in the left path's loop, where the repair had reached +1.33 ps on estimated wires. Two more sessions now follow the ECO (``flow/sgm_face/route_eco_swaps.tcl`` and ``route_eco_swaps_apply.tcl``): the first extracts the ECO's database and takes the cells of every path under 3 ps one flavour faster, a round at a time, undoing a round that breaks hold at FF; the second applies the swaps to the database as written, which needs no routing because the flavours share one layout. ``repair_timing -sequence vt_swap`` stopped there with a segmentation fault, so the swaps are made by script. The stage's stamp was written before the two sessions ran by hand with the Makefile's commands, on the ECO's database of this run, so ``make final REV=short`` took them as done::

   [INFO FLW-0919] Swap round 1: 3 paths under 3.0 ps, 14 cells one flavour faster, setup now 6.05 ps.
   [INFO FLW-0917] Extracted slack after the ECO: setup -2.83 ps at slow, hold 2.36 ps at fast; 14 cells swapped, setup now 6.05 ps, hold 2.36 ps.

Sign-off on the ECO's database with the setup swaps alone read one pin over the slew limit, the input of a hold buffer before an SRAM (``u_row_up/u_ram_lo/hold17449/A``, 327 ps), which the ECO's reroute had left there, and the swap session now also takes the drivers of pins over 320 ps one flavour faster (commit 00edb62, one driver). ``signoff run signoff/sgm_face.toml -D rev=short --record -j 5`` on that database (``build/signoff/sgm_face-short``)::

   PASS  slack       setup/func/SS: 0.001661 ns (at least 0), seam_w_data[87] to u_seam_w/data_q[87]$_DFF_P_/D
   PASS  slack       hold/func/FF: 0.002361 ns (at least 0), u_select/total[158]$_DFF_P_/QN to u_left/path_cost[114]$_DFF_P_/SI
   PASS  clocks      port_skew/func/SS/clk: 0.044125 ns (at most 0.05555), thru_out[53]$_DFF_P_/CLK at 0.3276, mean 0.3717; 0 of 721 port registers over
   PASS  clocks      slew/func/TT: 48.227 ps (at most 60), u_row_up/path_cost[81]$_DFF_P_/CLK; 0 of 5019 pins over
   PASS  electrical  slew/func/SS: 0 pins over; worst eco_data_buffer_7/A 0.3141 ns (at most 0.32)
   PASS  ir          drop/VSS 0.79714 % (at most 1.2), 5.58 mV at u_row_up_u_ram_lo_u_ram_clock_buffer (55.08, 204.39)
   PASS  drc         the deck ran on 101 of the die's 504 windows
   SIGNOFF PASS sgm_face-short: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - revision short
     - first ECO (bac6e6b)
     - ECO with clock buffers and repair_design (b3eb3d1)
     - ECO with pin group buffers, swaps (00edb62)
   * - setup at SS, hold at FF
     - +1.2 ps, +1.3 ps
     - +0.5 ps, +1.8 ps
     - +1.7 ps, +2.4 ps
   * - clock pin slew at TT
     - 72.7 ps, 11 pins over 60 ps
     - 47.0 ps
     - 48.2 ps
   * - data slew at SS
     - 337.0 ps, 12 pins over 320 ps
     - 323.3 ps, 12 pins over
     - 314.1 ps, none over
   * - verdict
     - FAIL: clocks, electrical
     - FAIL: electrical (and the clocks row left in the pending list)
     - PASS

The partition of revision ``short`` is signed off on this database: 45,741 placed cells, 5,809.9 um2 of cells, 43.7% utilization, static drop 0.80%. The ECO script of this commit has not been run on revision ``full``, whose recorded PASS is on its ECO of bac6e6b; a scratch reading of its routed database (above) finds nothing that the new steps would change, and the swap stage, which reads setup +21.0 ps there, has not run on it. Not run on revision ``short``: the top, the pin comparison of two routed revisions, flat timing and the own simulations of its final netlists.

Release bars
------------

``signoff run signoff/sgm_face.toml -D rev=short --release -j 3 --out build/signoff/release_sgm_face-short`` on the same database ended ``SIGNOFF PASS sgm_face-short: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with setup +1.7 ps and hold +2.4 ps as in the recorded run. The same run with ``-D rev=full`` on the full partition of commit bac6e6b ended ``SIGNOFF PASS sgm_face-full: 29 passed`` with setup +6.1 ps and hold +3.4 ps. Neither run recorded figures.

Outline rule held to the nanometre
----------------------------------

``scripts/check_floorplan.tcl`` held the short partition to 205.01 um, the plan's first figure, and accepted a height within 0.3 um and a width within 0.06 um of each outline's figure, so a die one row (0.27 um) or one site (0.054 um) off passed. The specification, section Outline change, gives 240 x 205.2 um (760 rows) and shows that at 759 rows every gap would exceed the 10 um limit. The rule now takes 205.2 um and holds every outline's width and height within 0.5 nm, since each figure is a whole number of nanometres.

A copy of the full partition's floorplan database with its die set to 240 x 204.93 um (759 rows), checked with ``LEVEL=sgm_face REV=short``, gave before and after the change::

   PASS outline                die 240.000 x 204.930 um, specified 240.00 x 205.01
   FAIL outline                die 240.000 x 204.930 um, specified 240.000 x 205.200

A copy with the die one site wider (240.054 x 224.1 um, ``REV=full``) now fails the rule as well, and the full partition's own floorplan passes it (``die 240.000 x 224.100 um, specified 240.000 x 224.100``). The other rules failed on both copies, since a floorplan database holds no placed cells. The short partition rebuilt on this machine (``make final REV=short NUM_CORES=4`` at 22c1149, from the rebuilt full placement) passes every rule on its final database, outline ``die 240.000 x 205.200 um, specified 240.000 x 205.200``, utilization 43.7%.
