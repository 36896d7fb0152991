Onshore-SGM integration notes
=============================

Onshore-SGM is delivered as one hard block, ``sgm_top``, which contains six copies of the hard partition ``sgm_face``. It is built in the ASAP7 kit on M1 to M7 in two revisions of the same RTL and the same limits: ``full`` and ``short``. Revision ``short`` gives up a strip of 56.97 um at the south to the visual-odometry block and keeps every west, east and north pin where it was. The ports, the frame protocol and the reset are specified in the Onshore-SGM interface. This note gives what you need to place the block, power it, clock it, reset it and test it, and what its views contain.

Outline and pins
----------------

Both revisions are given in chip coordinates with the north-west corner in common. The die is the block's outline, and no shape of the block lies outside it.

.. list-table::
   :header-rows: 1

   * - revision
     - die (um)
     - size (um)
     - partition rows (south edge y, um)
     - partition columns (west edge x, um)
   * - ``full``
     - (0, 0) to (500, 712)
     - 500 x 712
     - 478.176, 244.080, 9.984 (each 224.1 tall)
     - 5.184, 254.880 (each 240 wide)
   * - ``short``
     - (0, 56.97) to (500, 712)
     - 500 x 655.03
     - 497.322, 282.138, 66.954 (each 205.2 tall)
     - 5.184, 254.880 (each 240 wide)

Face 2r sits in the west column and face 2r+1 in the east column of row r, counted from the north. The pins are placed as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer and size
     - placement
   * - west
     - ``in_valid_N``, ``in_ready_N``, ``in_data_N`` (N = 0 to 5)
     - M4, 0.4 x 0.024 um
     - one window of 140 um per partition row, faces 2r and 2r+1 together, in bit order from the north; every pin at least 80 nm from a rail's centre line
   * - east
     - ``out_valid_N``, ``out_data_N``
     - M4, 0.4 x 0.024 um
     - as the west edge
   * - north
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]`` east of x = 250 um; ``scan_clk``, ``scan_out[7:0]`` west of it
     - M5, 0.024 x 0.4 um
     - pitch 1.008 um, clear of the M5 straps
   * - south
     - ``flag_done``, ``flag_busy``, ``flag_error[1:0]``
     - M5, 0.024 x 0.4 um
     - pitch 1.008 um below the spine, west to east in that order

The side windows are centred midway between the partition pins that they feed in the two revisions, so that the wires from the ports jog by at most 21 um in either revision, and no west or east pin lies in the lowest 56.97 um of revision ``full``. ``make compare-pins`` checks that both revisions have the same west, east and north pins (name, layer, size and position) and the same south pins in the same order (section Pin comparison).

Abutment and keep-outs
----------------------

The warp engine abuts the west edge, and the depth writer sits across a channel from the east edge. The block routes on M1 to M7 everywhere inside its outline, so the chip may cross it only on M8 and above. The 5 um margins along the west and east edges hold the port registers and their buffers, and the 10 um north and south margins hold the seam pipelines and the control logic. No keep-out outside the outline is needed. The abstract (``sgm_top.lef``) obstructs M1 to M7 over the whole outline except at the pins.

Supply
------

``VDD`` and ``VSS`` are the M7 straps of the block's grid, 0.544 um wide, in pairs 0.8 um apart at a pitch of 10.8 um from x = 1.6 um, over the full height of the die. The chip's grid must join every strap from M8 with vias at each crossing. Each partition's M6 straps are joined to the top's M7 straps inside the block.

The static IR-drop limit of 3% per rail is shared out as 1.2% inside a partition, measured from the partition's M6 supply pins, and 1.8% at the top, measured from the M7 straps. The two drops add at the partition supply pins.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - measured (worst rail)
     - run
   * - ``sgm_face``, ``full``
     - 1.2%
     - 0.659%
     - ``signoff run signoff/sgm_face.toml -D rev=full``, commit bac6e6b
   * - ``sgm_face``, ``short``
     - 1.2%
     - 0.797%
     - same, ``-D rev=short``, commit 00edb62
   * - ``sgm_top``, ``full``
     - 1.8%
     - 1.357%
     - ``signoff run signoff/sgm_top.toml -D rev=full``, twelfth pass
   * - sum at the partition pins, ``full``
     - 3%
     - 2.016%
     - ``scripts/ir_sum.py``, twelfth pass

The SRAMs are charged at 3 mW (256x128) and 2 mW (256x64) each, 204 mW for the six partitions. These figures rest on the kit's typical-only SRAM model and are estimates.

Clock
-----

``clk`` (900 MHz) and ``scan_clk`` (100 MHz) enter on the north edge beside x = 250 um and pass one clock mux, which ``test_mode`` switches. The tree runs down the spine and is balanced to the latency of the partition views, so that the top's port registers and the partitions' registers see the same mean arrival. In the fifteenth pass of revision ``full`` the route ECO balanced the six partition clock pins to 554.4 ps and the top's register groups to 890.7 ps from the ``clk`` pin at SS, on the flow's own extraction, and sign-off reads a mean arrival of 834.7 ps at SS, 651.0 ps at TT and 548.9 ps at FF at the top's registers. The partition's share of the latency comes from its timing view, so these figures are estimates. Port budgets count from the mean clock arrival at the port registers (below), so the insertion delay does not enter them.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - budget
     - modes
   * - ``in_data_N``, ``in_valid_N``
     - west
     - input delay 445 ps
     - ``func``
   * - ``in_ready_N``
     - west
     - output delay 445 ps
     - ``func``
   * - ``out_data_N``, ``out_valid_N``
     - east
     - output delay 555 ps
     - ``func``
   * - ``flag_*``
     - south
     - output delay 50% of the period
     - ``func``
   * - ``scan_in*``, ``scan_out*``
     - north
     - 50% of the period
     - ``func`` and ``shift``
   * - every port
     - all
     - 50% of the scan period
     - ``shift``

In mode ``func`` the setup paths from ``scan_in`` are false, because no register takes ``scan_in`` while ``scan_en`` is low; their hold is still timed. Every input is driven by a ``BUFx2_ASAP7_75t_L`` in the budgets. The loads are 3 fF on the west edge, 10 fF on the east and south edges and 5 fF on the north edge. The measured arrival and required times are in the port timing table (section Port timing).

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer. It must stay low for at least 16 cycles of ``clk``, and you must assert it together with the warp engine's stream reset, because a reset in mid-frame abandons the frame and face 0 is read as packets again after the release. The interface, section Reset, gives the cycles at which the ports follow a reset.

Scan and test mode
------------------

Hold ``test_mode`` and ``scan_en`` low in operation. With ``test_mode`` high every register is clocked by ``scan_clk``. With ``scan_en`` also high the eight chains shift from ``scan_in[k]`` to ``scan_out[k]``. Each chain runs through the six partitions and the top's own registers, with a lockup latch where it leaves a partition. In the twelfth pass of revision ``full`` the chains hold 4,313 to 4,320 flops each, and ``make scan-shift-top`` flushed all eight on the final netlist. Every gated register shifts, because each clock gate's test enable is ``scan_en``.

Hand-off views
--------------

The hand-off views are written by ``make``, one level at a time, from that level's routed database (``build/LEVEL/REV/results/6_final.odb``):

.. code-block:: sh

   make handoff-sgm_face REV=full
   make handoff-sgm_top REV=full
   make handoff REV=short          # both levels

Every file goes to ``build/handoff/REV/LEVEL/``, and nothing there is committed. The session logs are in ``build/handoff/REV/logs/LEVEL/``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout, a copy of the routed ``6_final.gds`` (the top's GDS contains the partition's layout)
   * - ``LEVEL.lef``
     - abstract (``write_abstract_lef -bloat_occupied_layers``) with the supply pins
   * - ``LEVEL.v``
     - netlist written from the routed database, without fillers, taps and other physical-only cells
   * - ``LEVEL_CORNER.lib``
     - timing model (``write_timing_model``) at the corners ``slow``, ``typical`` and ``fast``, in mode ``func``
   * - ``LEVEL.CORNER.spef``
     - parasitics extracted with the kit's extraction rules, as in the flow's final report
   * - ``LEVEL.MODE.sdc``
     - constraints of the modes ``func`` and ``shift``
   * - ``sgm_face_views/`` (top only)
     - the partition abstract and Liberty that the top was built on

``make handoff-sgm_top REV=full`` and ``make handoff-sgm_face`` of both revisions have been run on the databases named in the README. The top's abstract obstructs M1 to M7 over the whole outline and carries ``VDD`` and ``VSS`` as its 47 M7 straps each. Each corner's SPEF and timing model come from an openroad session of their own, and so do the constraints of each mode, so that no view is written with two corners loaded. The target fails when a level has no routed database or GDS, when the top's partition views are missing, or when a file is not written.

Note the following about the views:

- The Liberty models cover mode ``func`` at SS, TT and FF: setup and hold of every input against ``clk``, clock-to-output of every output, and the input pin capacitances. They leave out mode ``shift``, power and noise. ``test_mode`` is left free, so ``scan_out`` keeps its arc for the scan links at the next level.
- The timing models are written without input drivers and without source latency on the clocks, so that the clock port's driver is not counted into every arc.
- Every input's setup and hold values include the 5% OCV derate on the clock tree and data path inside the level. ``write_timing_model`` leaves set_timing_derate out, so the view script times each input again with the derates and writes those values into the model, after checking that the same timing without derates gives the model's own values within 0.01 ps. A value further apart stops the script. The top's ``rst_n`` is bound by a ``set_max_delay`` that ignores the clock's delay, and its view carries that bound as a setup value against the capture clock, as ``write_timing_model`` writes it, with the derates. Without this the partition's hold values at FF were 11 to 17 ps low, and the top read hold at ``u_face0``'s inputs 12.6 ps better than flat timing did. Clock-to-output arcs are left as written, because the next level applies its own derate to them. On the paths from a partition output into a register of the next level, the views read hold better than flat timing does: by 6.4 to 9.6 ps at FF on the rebuilt full top, and by 7.2 ps at SS on the short top's ``u_face5/frame_done``. Part of the gap is the clock pin, which the view takes as a lumped load, so the clock driver at the next level reads 3.6 ps slower than on the partition's real clock wire. The rest was not traced, so you should hold those paths at least 10 ps above your hold target on the views, as the top's route ECO does (runs/top_route.rst).
- The SRAMs have only a typical Liberty view, and every timing model rests on it at every corner. Timing figures through an SRAM are therefore estimates.
- The kit's extraction rules hold a single process corner, so the three SPEF files carry the same parasitics.
- The port budgets count from the mean clock arrival at the port registers. In the written SDC each port delay therefore refers to the clock pin of the register nearest that mean (``-reference_pin``), so the SDC must be read with the delivered netlist and SPEF.

Port timing
-----------

The port timing table gives, for every port and for the modes ``func`` and ``shift``, the budget (input or output delay and clock), the arrival and required time and the slack of the setup and hold checks at SS and FF. An input is timed to its first register and an output to the port against its output delay. It is generated with:

.. code-block:: sh

   make port-timing PORT_LEVELS=sgm_face REV=full

which runs ``scripts/port_timing.py`` with one openroad session for each corner and mode. The top is timed from its netlist, the partition views and the top's SPEF, so its figures through a partition rest on the partition's timing model. The generator stops when the SPEF leaves a driven net without parasitics or annotates a net only in part. The table is committed next to its generator as ``scripts/port_timing.LEVEL.REV.csv`` (one row per port and mode) and ``.rst`` (the worst bit of each bus). The tables of the top of revision ``full`` (thirteenth pass, 811 ports, no negative slack, worst setup +221.4 ps at ``in_valid_0`` once the scan inputs' setup paths are false in mode ``func``), of the short top (after its buffer ECO, not signed off, worst setup +11.1 ps at ``in_valid_0``) and of the routed partition in both revisions follow. The top's figures through a partition rest on its timing view and are estimates.

.. include:: ../scripts/port_timing.sgm_top.full.rst

.. include:: ../scripts/port_timing.sgm_top.short.rst

.. include:: ../scripts/port_timing.sgm_face.full.rst

.. include:: ../scripts/port_timing.sgm_face.short.rst

Pin comparison
--------------

Both revisions must have the same pins on the edges that the short outline keeps. At the top the west, east and north pins are compared from the north-west corner, which both outlines share: each must have the same name, layer, size and position. The south pins must have the same names in the same order from west to east, on the same layers. The partition keeps its north pins in place and its south pins in order; its west and east pins move with the short outline's SRAM rows, so they are not compared.

.. code-block:: sh

   make compare-pins

This compares ``build/LEVEL/full/results/6_final.odb`` with ``build/LEVEL/short/results/6_final.odb`` for both levels. It fails when any of the four databases is missing. To compare two databases of your own, run the script directly:

.. code-block:: sh

   PINS_FULL=a.odb PINS_SHORT=b.odb openroad -exit -no_init scripts/compare_pins.tcl

``PINS_KEPT`` and ``PINS_ORDERED`` name the edges compared by place and by order (by default ``west east north`` and ``south``). It prints one line for each edge and a verdict, and exits with 0 when the kept edges match, 1 on a difference and 2 when it cannot run (a missing or unreadable database, or a pin that is unplaced or lies on no single edge). On a copy of the routed partition with ``pix_data[10]`` moved 0.144 um south, it reports that one west pin differs and exits with 1 (commit 65a58b7).

The first comparison of two routed revisions found every west and east pin of the short top 6 nm south of its place in revision ``full`` (786 of 811 pins), while the partition's kept edges match. The platform's configuration had replaced the top's track script, so the short outline's M4 tracks started 6 nm off the full outline's; the top's make targets now give the track script on the command line, and a floorplan of the short top made that way has the full outline's M4 tracks. The short top was then built again from its floorplan, and the comparison of the two routed revisions passes at both levels (811 top pins, 838 partition pins).
