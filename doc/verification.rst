Onshore-SGM verification
========================

The block is verified against a reference model in Python (``model/``), written from the specification. The model computes the expected depth beats of each case, and one self-checking testbench, ``sgm_top_tb``, drives all six faces of ``sgm_top`` and compares every depth beat with them. The same testbench serves ``sgm_face``, with ``dut.u_face0`` as the partition's instance.

Case files
----------

``model/make_cases.py`` writes each case as two files in ``tests/cases/``. Both are read with ``$readmemh``, one item a line, and begin with a comment line that names the generator. Every line has 98 hex digits: a kind in bits 391:384, then six 64-bit fields, face N in bits ``64N+63 : 64N``.

``NAME.stim.hex``, what the testbench sends:

====== =====================================================================================
kind   meaning
====== =====================================================================================
0x01   a packet on face 0, in field 0
0x02   one input beat for each of the six faces
0x03   end of a frame
0x04   a reset between frames or in the halt state
0x05   start of a frame that the testbench abandons by a reset; its beats follow, then 0x03
0x00   end of the case
====== =====================================================================================

``NAME.expect.hex``, what the testbench must see:

====== =====================================================================================
kind   meaning
====== =====================================================================================
0x02   one depth beat for each of the six faces, in output order
0x03   end of a frame's depth beats
0x04   the reset between frames or in the halt state
0x05   an abandoned frame: no depth beat is checked until the reset
0x00   end of the case
====== =====================================================================================

An abandoned frame in the stimulus is its ordinary packets (the start packet among them), then a 0x05 line, then its beats, then 0x03; the expected file holds a single 0x05 line for it. While the decoder is halted no frame runs, so the beats of the halt state are plain 0x02 lines with no 0x03 line, and the expected file holds nothing for them. The west entry's position p is used for row p + 2 and the north entry's for column p + 2.

After an abandoned frame and after a 0x04 line, the model starts again from the reset state: registers at their reset values, no halt and every seam valid flag clear. The testbench applies the reset of an abandoned frame part way through it, at the beat and pixel phase that the run selects, and skips the rest of that frame's beats. It applies the reset of a 0x04 line once the frame before has drained, or after it has watched the halt state for 2,000 cycles.

A frame that follows a reset or a write to ``SIZE`` enters every path from zero. For each such frame the generator checks that at least 8 of its pixels would change if the entries written before the reset or the write were still used, so the frame shows whether the design cleared its seams.

Input images are random textures with a piecewise-constant disparity field and noise, from a seed per case, so that the winner-take-all results vary and ties occur.

Runs
----

=========================== ===================================================================
run                         what it shows
=========================== ===================================================================
``test=workload``           one full-size frame with every valid held high; prints
                            ``FIGURE cube_us`` and ``FIGURE latency_cycles`` and fails on an
                            idle slot
``test=small``              S = 16, back-to-back frames, seams valid from the second frame,
                            penalties changed between frames
``test=stalls``             random gaps on every face's valid
``test=packets_idle``       packets between frames with faces 1 to 5 idle (DR1)
``test=packets_hold``       packets between frames with faces 1 to 5 holding their first beat
``test=errors``             a malformed packet and then beats that hold legal packet codes,
                            all discarded in the halt state (DR6), then a reset and a good
                            frame
``test=size_error``         a start with S = 260, then the frame's beats, all discarded
``test=reset``              a reset between two frames, with the second frame entered from
                            zero; then resets at the minimum length in mid-frame in each
                            pixel phase, in the first rows and after the last beat, each
                            followed by packets, and a good frame with the reset values of
                            ``P1`` and ``P2``
``test=first``              a transfer in the first cycle after reset
``test=seam_invalid_lane``  entry costs that would make an invalid lane win
``test=seams``              S = 40, penalties up to 255 and disparity bands that alternate
                            between frames, so that entry costs up to 255 reach the depth.
                            Then ``SIZE`` changed to 16 and back to 40 by the first packet
                            after a frame, each time with the next frame started at once
                            and entered from zero (R2), and a halt after the last frame,
                            with valids falling between the discarded beats
``test=scan_clock``         the case of ``test=small`` with ``test_mode`` high, clocked only
                            from ``scan_clk``
=========================== ===================================================================

The testbench asserts on every depth beat that the latency is the same on all six faces and equal to the first one measured, and it checks ``out_data_N`` in every cycle between beats as the Onshore-SGM interface, section Beat formats, describes it. The RTL carries the assertions below. Each waits for a first reset of at least eight cycles, because the registers may start from any value.

================= ===========================================================================================
module            assertion
================= ===========================================================================================
``seam_buffer``   Every seam write goes to a position that was read in the current frame, no seam beat
                  arrives in a cycle with an entry read, and the high half of a vector arrives in the cycle
                  after its low half.
``aggregate_row`` Every row SRAM write stores a path cost of the face proper that was not written before.
                  Both clock gates give an edge in every cycle of a reset from its second on.
``face_control``  A frame runs only after a ``frame_start`` since the last reset, and every beat after the
                  first of a frame arrives as the pixel phase wraps from 3 to 0.
``sgm_top``       All six partitions receive ``pix_valid`` in the same cycle.
================= ===========================================================================================

A layout run that is planned but not built yet is the top's drop analysis, which must include the power of all six partitions from their own workload runs.

Mutant survivors
~~~~~~~~~~~~~~~~

The sign-off mutant check reads the RTL without its assertions, so in its runs only a difference at the ports of ``sgm_top`` catches a mutant. Every survivor therefore has a test of its own, of one of three kinds:

* A port check of the testbench, which the sign-off runs count.
* An RTL assertion. You see it catch the mutant with ``scripts/hand_mutant.sh NAME``, which applies the mutant to a copy of the RTL in ``build/hand_mutants/NAME``, builds the testbench as in the testbench guide and repeats the twelve runs of the sign-off bench, printing the runs that catch it. A mutant that the sign-off draw places in one instance is applied in every instance of its module. ``NAME`` is ``design`` for the unchanged RTL.
* A proof in ``formal/`` that the mutant changes nothing, run with ``make mutant-proofs``. It reads the RTL module with the kit's clock gate and SRAMs as black boxes, proves the property with ``abc pdr`` in SymbiYosys, and runs a task ``broken`` that must find a counterexample. All four tasks take about 3 s.

A survivor that is only killed by an assertion or proved equivalent stays a survivor of the sign-off check.

The sign-off runs were made with these commands, at the default draw, before the tests on commit 142fe2f and after them on commit 045f95f:

.. code-block:: sh

   signoff run signoff/sgm_face.toml --only lock,design,bench,mutants --out build/signoff/mutants_face -j 3
   signoff run signoff/sgm_top.toml --only lock,design,bench,mutants --out build/signoff/mutants_top -j 3

.. list-table::
   :header-rows: 1

   * - level
     - run
     - time
     - survivors of the 30 drawn
     - survivors of the 20 in control logic
   * - face
     - before, 142fe2f
     - 3 min 34 s
     - 17
     - 94, 101, 107
   * - face
     - after, 045f95f
     - 3 min 39 s
     - none
     - 94, 101, 107
   * - top
     - before, 142fe2f
     - 12 min 8 s
     - 3
     - 111, 112
   * - top
     - after, 045f95f
     - 12 min 29 s
     - 3
     - 111, 112

Numbers are those of the sign-off draw at each level. The hand-applied runs and the proofs were made on commit a170cc2.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - mutant
     - test
     - result
   * - face 17: ``phase_hot[2] && output_tag.proper`` stuck at 1 in the enable of the clock gate of depth pixel 1 (``select_wta``)
     - The testbench's check of the depth pixels between beats. The pixel register loads the depth of every pixel of its column, the apron rows included, so pixel 1 of ``out_data_N`` takes values that belong to no beat.
     - Caught in the sign-off run after, first by ``test=first``. By hand (``m17``), 11 of 12 runs catch it, all but ``size_error``, which runs no frame.
   * - face 94: the clear of ``write_pending`` of the up path inverted (``aggregate_row``)
     - The assertion that every row SRAM write stores a path cost of the face proper that was not written before.
     - By hand (``m94``), 11 of 12 runs catch it, all but ``size_error``. At the ports it changes nothing, because each extra write stores the last path cost again at its own word, which holds it already. That is reasoned, not proved, so it stays open in the sign-off check.
   * - face 101: ``valid_q`` stuck at 1 in ``valid_q && second`` of the north entry (``seam_buffer``)
     - ``formal/seam_pairs.sby`` proves that ``valid_q && second`` equals ``second`` in every cycle outside reset after the first reset. It assumes the seam bus rule of the interface (the high half in the cycle after the low half, unless the partition's ``rst_n`` is low then) and no ``SIZE`` write while a beat is on its way in. The task ``broken`` drops the seam bus rule. The rule is also asserted in ``seam_buffer``.
     - Proved equivalent under the seam bus rule, not under any input. By hand (``m101``) all 12 runs pass, and the assertion of the rule never fires.
   * - face 107: ``phase_hot[READ_PHASE]`` stuck at 1 as the condition that loads ``fetch_proper`` and ``fetch_read`` of the up path (``aggregate_row``)
     - ``formal/fetch_phase.sby`` proves, on ``face_control`` and the up path's ``aggregate_row`` with free inputs, that the flags loaded in every cycle equal the design's in every cycle in which the predecessor register loads them: the load phase and every reset cycle after the first. It assumes only a reset of at least two cycles and starts checking after a first reset of eight. The task ``broken`` loads the flags in the load phase instead.
     - Proved equivalent after the first reset. A slot edge outside the phase count also restarts the count, so ``issue_tag`` never changes between the read phase and the load phase. By hand (``m107``) all 12 runs pass.
   * - top 3: ``reset`` stuck at 0 in the enable of the up-left path's predecessor clock gate of face 3 (``aggregate_row``)
     - The assertion that both clock gates of a row path give an edge in every cycle of a reset.
     - By hand (``m3``), 12 of 12 runs catch it, and so does the RTL run of ``make four-state``. No port shows it, because every frame loads the register for a pixel before the pixel uses it.
   * - top 111: ``frame_active`` of face 1 held at 1 outside reset (``face_control``)
     - The assertion that a frame runs only after a ``frame_start`` since the last reset.
     - By hand (``m111``), 12 of 12 runs catch it. No port shows it, because no beat reaches a partition outside a frame.
   * - top 112: ``frame_start_q`` of face 0 reset to 1 (``face_control``)
     - The same assertion. The mutant starts a frame in the first cycle after every reset.
     - By hand (``m112``), 12 of 12 runs catch it. No port shows it, for the same reason as 111.

The earlier draws left two survivors that the current draw does not hold. ``write_pending`` of the up path reset to 1 is caught by the write assertion of ``aggregate_row`` (``m94_reset``, 11 of 12 runs), and the up path's SRAM read condition stuck at 1 is now set aside by the sign-off check as a change of unused reads.

One-line faults outside the sign-off draw get a test of their own in the same way:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - test
     - result
   * - ``DRAIN_CYCLES`` of ``sgm_top`` set to 3 instead of 4 (``rtl/top/sgm_top.sv``)
     - The testbench's end-of-frame check, a port check. The fault makes ``flag_busy`` fall, ``flag_done`` rise and ``in_ready_0`` rise in the sixth cycle after the last depth beat, and the bench requires the seventh, the cycle that the interface gives.
     - By hand (``drain3``), 11 of 12 runs catch it, all but ``size_error``, which runs no frame, and the unchanged RTL (``design``) passes all 12 (commit 61d8cb3). With this check the sign-off function runs of both levels (``--only lock,design,bench,mutants,coverage``) pass on the same commit, with the survivors of the table above.

Four-state reset simulation
---------------------------

This simulation shows that the reset alone brings the block into a known state. It runs ``four_state_tb`` (``tb/four_state_tb.sv``) in Icarus Verilog, where every register, latch and SRAM word starts unknown, as after power-up. The SRAM models initialize nothing. Like ``sgm_top_tb``, the bench only drives and reads the ports of ``sgm_top`` at the falling edge of ``clk``, so the same bench runs on the RTL and on a netlist. ``clk`` runs at 1.111 ns and ``scan_clk`` at 10 ns, and ``test_mode``, ``scan_en`` and ``scan_in`` stay at 0.

The bench runs five sections. Every reset holds ``rst_n`` low for exactly 16 rising edges of ``clk``, the minimum of the interface (the Onshore-SGM interface, section Reset), and drops every ``in_valid_N`` with it.

============ ==========================================================================================
section      what the bench does
============ ==========================================================================================
``power_up`` The first reset. Then it writes ``SIZE`` = 16, ``P1`` = 10 and ``P2`` = 60 on face 0, sends
             a start packet and one frame of known pixels on all six faces, with every valid held high.
``phase_N``  Packets, a start and a frame as above, with a reset 8 + N cycles after the transfer of
             beat 20 + 2N (N = 0 to 3). Because beats are taken every 16 cycles in one pixel phase, the
             four resets start in the four pixel phases. After the reset, packets and a whole frame
             again.
============ ==========================================================================================

The first section covers DR4 of the design review, because the first frame reads SRAM words that were never written, and every SRAM drives unknown data while its chip enable is low. The other four cover DR5. Each section reports three checks, and a run on the RTL adds one:

=============== ==========================================================================================
check           passes when
=============== ==========================================================================================
``controls``    From the first cycle after the first release, every ``in_ready_N``, ``out_valid_N``,
                ``flag_done``, ``flag_busy``, ``flag_error`` and ``scan_out`` is 0 or 1 in every cycle,
                and every partition's ``scan_out`` is 0 while ``test_mode`` is low, which the false path
                through those pins in the top's mode ``func`` rests on. A failure names the first signal
                and its cycle.
``depth``       No bit of ``out_data_N`` is unknown in a cycle with ``out_valid_N`` high.
``frame``       ``flag_done`` rises within 2,000 cycles of the last beat, and each face has given the
                frame's 36 depth beats.
``assertions``  No assertion of the RTL fired (RTL only).
=============== ==========================================================================================

Run it from the repository root with ``make four-state`` for the RTL, or with ``make four-state-netlist NETLIST="TOP.v FACE.v"`` for netlists. Without ``NETLIST`` the synthesized netlists of both levels in ``build/`` are used. A top netlist that keeps ``sgm_face`` as a black box gets the partition's netlist linked under it. Both targets call ``scripts/four_state.sh``, which prints the bench's progress, a ``PASS`` or ``FAIL`` line for every check and a summary line, and exits with a nonzero status on any failure. The work files go to ``build/four_state/``, or to ``$FOUR_STATE_WORK``. The RTL run takes under a minute.

The RTL instantiates two kit cells, for which ``tb/models`` holds behavioural models: ``ICGx1_ASAP7_75t_R`` (the enable is latched while ``CLK`` is low, and ``GCLK`` is ``CLK`` AND the latch) and ``AO22x2_ASAP7_75t_R``. For a netlist the script builds the cell models at run time with Yosys ``read_liberty`` from the kit's typical libraries, into the work folder. ``read_liberty`` leaves out the clock gate, whose output is given as a state table, so the model in ``tb/models`` is used for it. A cell that has no model stops the run.

The bench sees only the ports. A clock gate without its reset term is therefore not found where the registers behind it are loaded again before their data reach a port, except at the two gates of each row path, whose assertion the run on the RTL checks.

Scan shift simulation
---------------------

This simulation shifts a random sequence through every scan chain of a final netlist and checks every bit that leaves it. It also covers DR5 of the design review on the layout. Every clock gate takes ``scan_en`` as its test enable, so the registers behind it must shift with the rest of the chain, and a gate that stays closed or opens at random loses or repeats bits.

Before the simulation, ``scripts/scan_shift.py`` traces each chain through the netlist from ``scan_in[k]`` to ``scan_out[k]``. It follows the ``SI`` to ``QN`` links of the scan flops, buffers and inverters, the lockup latch, the partition's AND with ``test_mode`` and, at the top, the six partitions in turn. The trace gives the chain's length n (its scan flops) and its polarity. Each flop has only ``QN``, so a chain with an odd number of flops inverts. The same pass finds scan flops outside every chain, flops without a scan input, and scan flops and clock gates whose ``SE`` pin does not follow ``scan_en``.

The bench, ``scan_shift_tb`` (``tb/scan_shift_tb.sv``), holds ``test_mode`` and ``scan_en`` at 1 and clocks the partition's ``clk``, or the top's ``scan_clk`` with ``clk`` held low, at 10 ns. The shift constraints leave ``rst_n`` free, so it takes a random value in every cycle. The other inputs are 0, and every register, latch and SRAM word starts unknown. Random bits go into all eight ``scan_in`` for L + 16 cycles, where L is the longest chain, and zeros for L cycles more to flush them out. The inputs change 1 ns after the falling edge of the scan clock, and ``scan_out`` is sampled at 4 ns, while the lockup latches are open.

================== ======================================================================================
check              passes when
================== ======================================================================================
coverage           Every scan flop of the level is on one of the eight chains.
scan enables       The ``SE`` pin of every scan flop is driven by ``scan_en``, directly or through
                   buffers.
plain flops        The only flops without a scan input are the top's reset synchronizers.
clock gates        The ``SE`` pin of every clock gate is driven by ``scan_en``, directly or through
                   buffers.
``chain k``        The chain runs from ``scan_in[k]`` to ``scan_out[k]`` without a break, a branch or a
                   loop. From cycle n on, ``scan_out[k]`` in cycle c equals ``scan_in[k]`` of cycle
                   c - n, inverted when the chain inverts, and it is never unknown, at the samples or
                   between them.
================== ======================================================================================

Run it from the repository root with ``make scan-shift-face`` and ``make scan-shift-top``. They take the final netlists in ``build/``, or the ones that you give in ``SCAN_SHIFT_FACE`` and ``SCAN_SHIFT_TOP``. The top's netlist keeps ``sgm_face`` as a macro, so the partition's netlist is always read with it. The script prints the trace of every chain, its progress, a ``PASS`` or ``FAIL`` line for every check and a summary line, and exits with a nonzero status on any failure or if a step cannot run. The work files go to ``build/scan_shift/LEVEL/``, or to ``$SCAN_SHIFT_WORK``.

The cell models are built as for the four-state simulation: Yosys ``read_liberty`` gives the kit cells, ``tb/models`` gives the clock gate and the SRAMs, and the tap and filler cells of a layout netlist get empty modules. The simulator is Icarus Verilog, in which the partition takes about a minute and the top about 45 minutes. With ``SCAN_SHIFT_SIMULATOR=verilator`` the run uses Verilator on 4 threads instead, and the top takes about 9 minutes, most of them to compile. Verilator has only two states, so its registers start at random values, and the unknowns on ``scan_out`` are not checked.

The models have no delays, so the run shows how the chains are connected and clocked, not their hold timing, which the timing sign-off of mode ``shift`` covers. Because the lengths come from the netlist itself, the run accepts any order of the flops that keeps every chain closed. Note that a chain that loses flops to a loop still shifts, so only the coverage check finds it.

Flat timing
-----------

The timing sign-off of the top reads each partition as its Liberty view, so it sees neither the paths inside the six copies nor the clock as one tree across both levels. The flat timing run closes that gap. It links the final netlist of ``sgm_top`` with the final netlist of ``sgm_face`` under ``u_face0`` to ``u_face5``, reads the top's parasitics and the partition's parasitics once for each copy (``read_spef -path``), and times the whole block in OpenSTA. Both modes are timed at both corners, each in a session of its own:

======== ===========================================================
corner   Liberty
======== ===========================================================
slow     ``SLOW_LIB_FILES`` of the partition's flow (SS and SRAMs)
fast     ``FAST_LIB_FILES`` of the partition's flow (FF and SRAMs)
======== ===========================================================

The run reads the top's SDC of the mode with ``::clock_tree_built`` set, because both levels carry built trees, and it propagates every clock. Two additions are made to it. The SRAM derate of the partition's SDC is applied as well, since the top's SDC has no SRAM of its own. In mode ``shift`` the test enable (``SE``) of every clock gate is set to unknown with ``set_logic_dc`` before the SDC is read. OpenSTA passes no rising edge through an ``ICG`` cell whose ``SE`` is held at 1, so without this the registers behind every clock gate would go untimed. With ``SE`` unknown the gate is timed as open, and its enable checks stay in.

A run passes when all of the following hold:

* The worst setup slack and the worst hold slack are at least 0.
* Every net that has a load has parasitics, in full. Open outputs, such as the clock tree's dummy loads and unused port bits, are not counted.
* Every register is reached by the clock of the mode.
* The report has every section below.

The figures are printed whether the run passes or not:

==================== ===================================================================================
section              contents
==================== ===================================================================================
``parasitics``       drivers without parasitics, before and after leaving out open outputs
``summary``          worst slack, TNS and the number of violating endpoints, for setup and for hold
``worst setup path`` the worst setup path of each path group, with the clock paths expanded
``setup paths``      the five worst setup endpoints of each path group
``worst hold path``  the same for hold
``hold paths``       the same for hold
``clock arrival``    the clock arrival at the registers of the top and of each copy: count, minimum, mean
                     and maximum, the spread over all registers and the spread of the six means and the
                     top's
``clock skew``       OpenSTA's ``report_clock_skew`` for setup and hold, and ``report_clock_latency``
``verdict``          ``verdict PASS`` or ``verdict FAIL`` with the figures on one line
==================== ===================================================================================

A register's arrival is taken midway between its early and its late arrival of the rising clock edge, as for the port budgets. SRAMs are left out of the arrival table, but not out of the paths.

Note that the flat figures differ from those of each level alone in two ways. Hold inside a partition is expected to read 4 to 6 ps worse flat than in the partition's own sign-off, so the partition must keep that margin. In OpenSTA the SDC's mean arrival is taken over every register of the flattened design, the partitions' registers and SRAMs included, so the port budgets of a flat run can move by the difference between that mean and the top's own.

Run it from the repository root with ``make flat-timing``, or with ``make flat-timing REV=short`` for the second revision. The target calls ``scripts/flat_timing.sh``, which runs ``scripts/flat_timing.tcl`` in four ``sta`` sessions of 2 threads, at most 2 at a time. It prints each session's progress, a ``PASS`` or ``FAIL`` line for every corner and mode and a summary line, and exits with a nonzero status on any violation or if a run cannot start, stops early or leaves out a section. Each session's report goes to ``build/flat_timing/REV/DESIGN.CORNER.MODE.rpt``. With two sessions at a time, the four runs of the partition alone take under a minute, and the four flat runs about six minutes on netlists from the clock tree stage. You can change the inputs through these variables:

======================== ================================================================================
variable                 default and use
======================== ================================================================================
``FLAT_TOP_NETLIST``     ``build/sgm_top/REV/results/6_final.v``
``FLAT_TOP_SPEF``        ``build/sgm_top/REV/results/6_final.spef``
``FLAT_FACE_NETLIST``    ``build/sgm_face/REV/results/6_final.v``
``FLAT_FACE_SPEF``       ``build/sgm_face/REV/results/6_final.spef``
``FLAT_SDC``             the SDC of the mode, ``constraints/sgm_top.MODE.sdc``
``FLAT_TIMING_RUNS``     ``slow/func slow/shift fast/func fast/shift``
``FLAT_TIMING_WORK``     ``build/flat_timing/REV``
``FLAT_DESIGN``          ``sgm_top``. With ``sgm_face`` the partition is timed alone, with its own SDC, for
                         comparison with the flat figures.
``FLAT_NO_SPEF``         ``0``. With ``1`` no parasitics are read, which serves only to try the script on
                         synthesized netlists.
======================== ================================================================================

A missing netlist or parasitics file stops the run with ``FAIL``, unless ``FLAT_NO_SPEF`` is 1.
