Onshore-SGM design review
=========================

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it. Each finding below is a failing case of the plan as it stood, the fix that the specification now carries, and the test or run that covers it. A test marked as planned is not written or not run yet; the README lists the open ones.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Between frames the warp engine offers a write packet on face 0 and nothing on faces 1 to 5. A six-way lockstep never raises ``in_ready_0`` and the chip deadlocks; with faces 1 to 5 already holding their first beat, each packet takes one of their beats and the faces run out of step.
     - serious
     - Outside a frame only face 0 is open, to the decoder; the lockstep applies from the start packet to the frame's last beat.
     - bench runs ``test=packets_idle`` and ``test=packets_hold``
   * - DR2
     - One extra top stage on the west faces' input only makes faces 0, 2 and 4 leave one cycle after faces 1, 3 and 5, because face 0's depth also crosses face 1's feedthrough.
     - serious
     - One extra top stage on the west faces' input beats and one on the east faces' depth beats.
     - bench latency check on all six faces in every run; assertion in ``sgm_top`` that all partitions receive ``pix_valid`` together
   * - DR3
     - The kit's SRAM model ORs each write into the old word, so a word written 0x0F and then 0xF0 reads 0xFF, and bits written 0 after power-up stay unknown.
     - serious
     - The project's own models of the 256x128 and 256x64 SRAMs overwrite the word, keep the kit model's pins and its unknown read data when the chip enable is low, and are named as the macros' models in sign-off.
     - every bench run on RTL; gate-level runs from random starts (sign-off check gatesim, planned)
   * - DR4
     - S = 16, 32 disparities, first frame after reset: at pixel (2, 2) lanes d >= 5 read right codes of apron rows built from SRAM words of before the frame; the unknown costs spread through the all-disparity minimum to every lane.
     - serious
     - A lane with x - d < 2 carries the cost 24 and never wins; aggregation runs only over the face proper.
     - bench run ``test=small`` on RTL; the four-state reset simulation (planned)
   * - DR5
     - A reset in mid-frame holds the pixel phase at its reset value, so registers gated on another phase see no clock edge during the reset; in shift mode the phase flops carry scan data and open the gates at random.
     - serious
     - Clock gate enable = phase match OR reset; test enable = ``scan_en``.
     - bench run ``test=reset`` (reset in each pixel phase); the four-state reset simulation (a reset in each pixel phase); the scan shift simulation through every chain of the partition's final netlist, whose chains pass 300 to 625 gated registers each
   * - DR6
     - A start packet with S = 260 is rejected while the warp engine still sends the frame, so pixel beats are decoded as packets and may rewrite P1, P2 or S or start a frame mid-image. A reset at beat 5,000 does the same with the rest of the frame.
     - serious
     - After an error the decoder halts and every face takes and discards beats until reset. ``rst_n`` goes with the warp engine's stream reset, as the integration notes state.
     - bench runs ``test=errors``, ``test=size_error`` and ``test=reset``
   * - DR7
     - A 5 um north or south margin has about 215 horizontal tracks after the global-route adjustment, and routing each cross-column seam bus in the nearest channel put 258 to 301 wires into one margin.
     - serious
     - North and south margins of 10 um (die 500 x 712 um), and a fixed channel for each of the six cross-column buses.
     - global route of the top with the partition abstracts and fenced seam registers: no overflow in the twelfth pass, on the signed-off partition's views, with the worst channel columns at 115.4% (north margin), 85.2% (C01), 71.9% (C12) and 38.8% (south margin) of their adjusted tracks, and a detailed route without violations; the north margin over the planned 80% is still open (the run record of the top's routing, twelfth pass)
   * - DR8
     - Scaling the placement by 205/224 for the short outline pushes the north SRAM row 7 um out of the partition and lands about a quarter of the band's cell rows on SRAMs.
     - minor
     - Move the north SRAM row and everything north of the band down by the shrink, keep the south row, compress only the band, and legalize with the Abacus row legalizer.
     - check_placement, the supply check and a global route of the carried-over placement of the short partition (runs/face_carry_over.rst)
   * - DR9
     - 16,383 x 16 + L cycles at 1.111 ns is 291.27 us at L = 40, against 291.3 us, so one lost cycle in every row fails the throughput target.
     - minor
     - The budget is stated in cycles (262,128 + L, no idle slot), and ``cube_us`` is derived from the count.
     - bench run ``test=workload``, which fails on any idle slot
   * - R1
     - P1 = 10, P2 = 60. At pixel (2, 2) only d = 0 has a right code (cost 5); both entry vectors hold 0 at d = 20 and 60 elsewhere. The sums are 140 for d = 0 and 96 for d = 20, so an invalid lane whose right pixel lies outside the face wins.
     - serious
     - Invalid lanes are excluded from the winner and the confidence search; they keep the cost 24 in the path recurrences.
     - bench run ``test=seam_invalid_lane``, whose case the generator checks to change the result if invalid lanes could win
   * - R2
     - Face 0 returns to packets as soon as the last beat is taken, so a P2 or S write or a start packet accepted a few cycles later reaches the partitions while the last pixels and seam costs of the frame are still in the pipeline.
     - serious
     - No face is ready after the frame's last beat until every partition has sent its last depth beat and seam costs and the seam writes have landed; then face 0 reopens.
     - bench runs ``test=small`` and ``test=packets_idle``, which send the next packets at the first opportunity
   * - R3
     - The 3 mW and 2 mW SRAM figures are given only for the partition, so the top's drop check could see the top's own cells alone and pass whatever the current of the six partitions through the top grid.
     - serious
     - The top's drop analysis charges each partition with its own sign-off run's power (SRAMs, logic and clock), and the top's total power is checked to include all six.
     - top sign-off run, power and ir items (planned)
   * - R4
     - With one path engine shared by the four paths, a path's predecessor or the pixel's cost vector that changed inside the four cycles of a pixel would mix two pixels in one result, and a beat that arrives in another pixel phase would shift every path by a stage.
     - serious
     - The engine's stage inputs are selected by the one-hot pixel phase, the cost vector and the row paths' predecessors are held for the whole pixel, and the top delivers beats only in one pixel phase.
     - every bench run on RTL (all depth beats against the model), with random input gaps in ``test=stalls``
