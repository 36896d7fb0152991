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

The layout picture is ``runs/sgm_face_short_route.png``. The two misses are in the compressed logic band. Eleven register clock pins, the worst in ``u_left``, see up to 72.7 ps of slew at TT, where the tree stage repairs sinks over 70 ps at SS on placement estimates; twelve data pins in ``u_select`` exceed the slew limit by up to 17 ps at SS. The cause of the clock pin slew is not found yet: a session on the flow's own SPEF of the final database (``6_final.spef``, scratch script) read no register clock pin over 80 ps at SS, so sign-off's own extraction (``parasitics/*.spef`` of its run) reads these wires differently, and the two have not been compared net by net. The route ECO repairs setup and hold on the extracted wires but not slew, so neither was mended. The next step is a slew repair in the route ECO, or a lower clock sink slew threshold for this revision (``CLOCK_SLEW_REPAIR_PS``), before a second pass. Not run on revision ``short``: the top, the pin comparison of two routed revisions, flat timing and the own simulations of its final netlist.
