Onshore-SGM testbench
=====================

``sgm_top_tb`` (``tb/sgm_top_tb.sv``) drives the six face streams of ``sgm_top`` from a case of the reference model and checks every depth beat that comes out. It is written from the interface document alone and treats the design as a black box. It instantiates ``sgm_top`` as ``dut`` with its default parameters, reaches into no instance, uses no DPI and writes no files.

How it works
------------

The bench reads ``tests/cases/NAME.stim.hex`` and ``tests/cases/NAME.expect.hex`` with ``$readmemh``. Their format is in the Onshore-SGM verification plan, section Case files. ``NAME`` is the run's test name, except that ``packets_idle`` and ``packets_hold`` share the case ``packets`` and ``scan_clock`` uses the case ``small``.

Every input is driven and every output is read at the falling edge of ``clk``, so the rising edge sees stable values in RTL and in zero-delay netlists. Three parts work side by side:

* One driver a face walks the stimulus lines. Face 0 sends the packets, and every face sends its field of each beat line. A driver raises ``in_valid_N`` with the data and holds both until the transfer.
* A port model follows the transfers at the ports and keeps its own copy of the decoder. It knows the registers, whether a frame runs, and which error a packet must raise. From that it checks ``in_ready_N`` and the flags in every cycle and records the cycle of every input beat.
* One monitor a face compares each depth beat with the next expected beat of that face and measures its latency.

``clk`` runs at ``+period_ns`` (1.111 ns by default) and ``scan_clk`` at 10 ns. ``test_mode``, ``scan_en`` and ``scan_in`` stay at 0, except in the run ``scan_clock``. There ``test_mode`` is 1 from the start and ``clk`` is held low, so every register of the design runs from ``scan_clk``, and the bench drives, samples and counts cycles on ``scan_clk`` instead of ``clk``. All cycle counts and allowances below then refer to ``scan_clk``. The first reset starts at a random point of a random early cycle, drawn from ``+seed``. The design may start from any register values, so the bench checks nothing until that reset has been released. Every reset holds ``rst_n`` low for exactly 16 rising edges of ``clk`` and releases it at a falling edge. The drivers drop every ``in_valid_N`` when ``rst_n`` falls, as the warp engine's stream reset does.

A reset line of the case (kind 0x04) waits until every face has sent its beats and the frame before has drained, or, in the halt state, until the bench has watched the halt for 2,000 cycles. The reset then falls 0 to 15 cycles later, so that it meets the pixel phases at random, and the drivers carry on from the line after it. In the halt state every driver, in every run, leaves the random gaps of the run ``stalls`` before its offers, so that valids fall between discarded beats.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what the bench does
   * - ``test=workload``
     - One full-size frame. Every valid is high from the reset on, so every beat must follow the previous one after exactly 16 cycles. Prints ``FIGURE latency_cycles``, ``FIGURE cube_cycles`` and ``FIGURE cube_us``.
   * - ``test=small``
     - Four frames of S = 16, back to back, with the penalties changed before the third. Seams are valid from the second frame.
   * - ``test=stalls +seed=N``
     - Before each offer, every face (face 0 also before packets) leaves a gap of 1 to 40 cycles with its valid low, with a chance of one in four. Gaps are drawn from the seed, separately for each face.
   * - ``test=packets_idle``
     - Faces 1 to 5 offer the first beat of a frame only after face 0 has sent the packets before it.
   * - ``test=packets_hold``
     - Faces 1 to 5 hold their first beat of each frame from the end of the previous frame, while face 0 sends its packets.
   * - ``test=errors``
     - A malformed packet, then legal packets and beats that carry legal packet codes on face 0. The bench checks ``flag_error`` = 01 and the halt state for 2,000 cycles after the last beat. Then a reset, which must leave the halt state, and a frame of S = 16.
   * - ``test=size_error``
     - A write of S = 260 and a start, then the 16,900 beats of that frame. The bench checks ``flag_error`` = 10 and the halt state to the end.
   * - ``test=reset +seed=N``
     - A frame, a reset between frames and a frame that must enter every path from zero. Then the case's abandoned frame is sent six times, each time from the packets before it, with a reset part way through. In the first four copies the reset falls 0 to 15 cycles after an input beat in the third quarter of the frame, and the offset modulo 4 is 0, 1, 2 and 3 in turn, so every pixel phase is met. In the fifth it falls in the first two rows, and in the sixth 12 to 27 cycles after the last beat, while the last depth beats and seam costs are still on their way. The good frame that follows uses the reset values of ``P1`` and ``P2`` and must match the model.
   * - ``test=first``
     - Face 0 offers its first packet from the middle of the reset on. It must be taken in the first cycle in which ``in_ready_0`` is high.
   * - ``test=seam_invalid_lane``
     - Three frames of S = 16 with high penalties, in which entry costs from the seams would let an invalid lane win.
   * - ``test=seams``
     - Five frames of S = 40 with penalties up to 255, so that path costs saturate, every lane of every entry reaches a cost of 128 and each face's depth depends on its entries. Then ``SIZE`` = 16 is written as the first packet after the frame, in the first cycle in which ``in_ready_0`` is high, and the next frame starts at once and must enter from zero. A second frame of S = 16 enters from the first, and ``SIZE`` = 40 is written again in the same way before a last frame with ``P1`` = 20 and ``P2`` = 90. The bench prints each change of S that it sees in the first ready cycle and fails if there are fewer than two. Last comes a write of ``P1`` with bit 8 set, which must halt the decoder, and the beats of one more frame, the first of them a start packet on face 0, all discarded.
   * - ``test=scan_clock``
     - The case ``small`` with ``test_mode`` high and only ``scan_clk`` running. The depth beats, latency and protocol are checked as in the run ``small``.

Checks
------

These checks run in every run.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - rule
   * - depth beats
     - Each ``out_data_N`` with ``out_valid_N`` equals the next expected beat of face N. A beat where the expected file holds none, or a frame that ends with fewer beats than (S-4) x (S-4) / 4, fails.
   * - depth pixels between beats
     - In every cycle with ``out_valid_N`` low, each pixel of ``out_data_N`` equals the same pixel of the last depth beat or of the next expected one. After a reset the last beat counts as zero. The check pauses for the first 8 cycles of a reset and while the next expected frame is one that a reset abandons.
   * - latency
     - Cycles from the transfer of input beat (r + 4) x S / 4 + b + 1 to the cycle in which output beat b of output row r is valid. It must be the same for every beat on every face, in every frame of the run, and at most 40.
   * - lockstep
     - Inside a frame the six ``in_ready_N`` are equal, rise only after a cycle in which all six valids were high, and every beat is taken at least 16 cycles after the previous one and in the pixel phase of the frame's first beat. Without stalls, a gap above 16 cycles is an idle slot and fails.
   * - between frames
     - Faces 1 to 5 are never ready and take nothing. ``in_ready_0`` is low in the cycle after each packet.
   * - end of a frame
     - No face is ready, ``flag_busy`` stays high and ``flag_done`` low until the last depth beat is out and for six cycles after it. In the seventh cycle after the last depth beat, the cycle that the interface gives, ``flag_busy`` is low, ``flag_done`` is high and ``in_ready_0`` is high. A response in any other cycle fails.
   * - reset
     - Every ``in_ready_N`` is low while ``rst_n`` is low, from the second reset on. ``in_ready_0`` is high no later than the eighth cycle after ``rst_n`` rises. From then until the next depth beat of a frame, faces 1 to 5 are not ready, no ``out_valid_N`` is high and the flags are low. A reset between frames must meet a reset line in the expected file.
   * - halt state
     - Every ``in_ready_N`` is high in every cycle, also while a valid is low, ``flag_error`` holds the error, ``flag_busy`` is low and no depth beat comes out, up to 2,000 cycles after the last beat.
   * - watchdog
     - A run that has not ended after about 17 cycles an input beat (four times that with stalls), plus 1,000 cycles a frame, 2,100 cycles a reset line and 20,000 cycles, fails.

For the following responses the bench allows the delays below, counted in rising edges of ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - response
     - allowance
   * - ``out_valid_N`` and the flags low after ``rst_n`` falls
     - 8 cycles
   * - ``flag_busy`` high after the transfer of the start packet
     - 4 cycles
   * - halt state and ``flag_error`` after the transfer of the packet
     - 4 cycles

The interface gives an exact cycle for each of these responses, and for ``in_ready_0`` after a reset (the fourth rising edge, where the reset check allows eight). The bench checks only that the response has come within its allowance, so a design that responds in another cycle inside the allowance passes. This is a known weakness of the bench, not a check of the exact cycle.

Running a run by hand
---------------------

Build the bench with Verilator from the repository root. The RTL instantiates two cells of the kit, the clock gate ``ICGx1_ASAP7_75t_R`` and the clock mux gate ``AO22x2_ASAP7_75t_R``. Sign-off brings its own models of them, and ``tb/models`` holds behavioural models of both for a run of your own.

.. code-block:: sh

   verilator --binary --timing -j 4 -Wno-fatal --Mdir build/bench --top-module sgm_top_tb \
       rtl/pkg/*.sv rtl/lib/*.sv rtl/face/*.sv rtl/top/*.sv tb/models/*.sv \
       tb/sgm_top_tb.sv -o sgm_top_tb
   build/bench/sgm_top_tb +test=stalls +seed=3 +period_ns=1.111

Run it from the repository root, because the case files are read from ``tests/cases``. ``+case=NAME`` reads another case for the same run. The bench prints its progress (the case loaded, each reset, each packet, each frame started, checked and drained) and ends with ``BENCH PASS``, or stops at the first fault with ``BENCH FAIL`` and the cycle, face, frame, row and beat. A depth mismatch lists disparity/confidence for the four pixels of both beats, for example:

.. code-block:: text

   BENCH FAIL cycle 539: face 2 frame 0 row 3 beat 1: depth 0/4 2/20 2/13 3/20, expected 8/4 2/20 2/13 3/20 (disparity/confidence)

On the RTL the twelve runs of the sign-off build take about 5 seconds together, most of it in the runs workload (about 3 seconds) and size_error (1 second).
