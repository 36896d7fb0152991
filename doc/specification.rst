Onshore-SGM specification
=========================

Onshore-SGM is the semi-global stereo matcher of a robot depth chip. The chip's warp engine resamples two fisheye views into six aligned cube-face pairs, and Onshore-SGM computes a depth map for each face, with all six faces in flight at once. Each face has its own matcher partition, ``sgm_face``. The top level, ``sgm_top``, joins the partitions at the cube's twelve edges (seams), starts every frame on all faces in the same cycle, and decodes the configuration packets that arrive on face 0 between frames. The block is built in ASAP7 at 900 MHz.

The ports, registers, packets and the frame protocol are in the Onshore-SGM interface document. This document gives the algorithm, the structure, the memories, the floorplan and the clocking.

Frame and pixel rate
--------------------

A face is S x S pixels, S between 16 and 256 in steps of 4. The face includes a two-pixel apron on each side, which the warp engine resamples from beyond the cube edge, so every census window lies inside the delivered image. The depth map covers the (S-4) x (S-4) pixels of the face proper (rows and columns 2 to S-3), so neighbouring faces meet exactly at the seams.

Every input pixel takes four cycles, and a beat of four pixels takes 16. A full-size face takes 256 x 256 x 4 = 262,144 cycles. From the first beat in to the last depth beat out, a full-size frame takes 16,383 x 16 + L = 262,128 + L cycles, where L is the latency below. At L = 40 and 1.111 ns that is 291.27 us, against the budget of 291.3 us. The budget is kept in cycles, and it leaves no room for an idle slot: one lost cycle a row would cost 256 cycles.

Algorithm
---------

The algorithm is defined on the centre coordinates (x, y) of the face, both 0 to S-1. I(x, y) is an input pixel of one view. D is the parameter ``DISPARITIES``.

Census
   For each view, the code of a centre (x, y) with 2 <= x, y <= S-3 has 24 bits. The neighbours (x+dx, y+dy), dx and dy from -2 to 2 without (0, 0), are numbered n = 0 to 23 in raster order, so n = 0 is (-2, -2) and n = 23 is (+2, +2). Bit n is 1 when the neighbour is strictly less than the centre.

Matching cost
   C(x, y, d) = popcount(CL(x, y) XOR CR(x-d, y)) for d = 0 to D-1 where x - d >= 2. A lane with x - d < 2 has no right code inside the face; it carries the cost 24 and is called invalid.

Path costs
   Four paths r are aggregated over the face proper, each with a predecessor p - r:

   ======== ============= ===================================================
   path     predecessor   at the face edge
   ======== ============= ===================================================
   left     (x-1, y)      x = 2: the west entry vector, or zero
   up       (x, y-1)      y = 2: the north entry vector, or zero
   up-left  (x-1, y-1)    x = 2 or y = 2: zero
   up-right (x+1, y-1)    x = S-3 or y = 2: zero
   ======== ============= ===================================================

   With P the predecessor vector and m = min over all D lanes of P(d), invalid lanes included:

   t(d) = min( P(d), sat(P(d-1) + P1), sat(P(d+1) + P1), sat(m + P2) )

   L(d) = sat( C(d) + t(d) - m )

   sat() limits to 255, and a term for d-1 < 0 or d+1 > D-1 is left out. Because t(d) >= m, the subtraction never goes below zero. A zero predecessor gives L(d) = C(d). An entry vector is used only where that entry's seam valid flag is set; otherwise the predecessor is zero.

Selection
   The sum A(x, y, d) is the sum of the four path costs, 10 bits. Only valid lanes (d <= x - 2) take part. The disparity is the valid lane with the smallest sum, the lowest such d on a tie. The confidence is min(255, A2 - A1), where A1 is that smallest sum and A2 the second smallest sum over the other valid lanes; a second lane with the same sum gives 0. Where only one lane is valid (x = 2), the confidence is 255.

   An invalid lane never wins, even where entry costs from a seam would make its sum the smallest. Its cost of 24 still takes part in the path recurrences and in m, so the paths are the same as without the exclusion.

Seams
-----

A face's left path leaves it at the east edge and its up path at the south edge (exits). Paths enter at the west edge (left) and the north edge (up). The face orientation makes every cube edge the exit of one face and the entry of the other, so twelve seam buses carry each exit to exactly one entry. Exits are written during frame n and read as entries during frame n+1. The diagonal paths restart at every face edge.

======= =============== ============ ========================== ==========================
face    cube face       right, down  east exit to               south exit to
======= =============== ============ ========================== ==========================
0       +X              +Y, +Z       face 1 west                face 2 west, reversed
1       +Y              -X, +Z       face 5 north, reversed     face 2 north
2       +Z              -X, -Y       face 5 west                face 4 west, reversed
3       -Z              +Y, +X       face 1 north, reversed     face 0 north
4       -Y              -Z, +X       face 3 west                face 0 west, reversed
5       -X              -Z, -Y       face 3 north, reversed     face 4 north
======= =============== ============ ========================== ==========================

Read the other way, the west entry of faces 0, 2 and 4 and the north entry of faces 1, 3 and 5 are reversed, and the other entries are not. An exit vector of position p is written at position p of the receiving entry, or at S-5-p where the entry is reversed.

Each seam SRAM holds one frame, so the design relies on order: within a frame, position p of an entry must be read before the neighbour writes position p of the current frame. Because all faces process the same pixel in the same cycle, an entry position is read at a fixed pixel time and the write of the same position comes from a fixed pixel time of the neighbour. The tightest cases are the reversed buses, where both happen at the same pixel time:

* West entry of face 0, position S-5 (row S-3), is read for pixel (2, S-3), and face 4's south exit for pixel (2, S-3) writes it.
* North entry of face 5, position S-5 (column S-3), is read for pixel (S-3, 2), and face 1's east exit for pixel (S-3, 2) writes it.

The margin in each case is the time from the entry read to the path result of that pixel, plus the partition's output register, the two seam stages at the top and the receiver's input register. In the RTL it is 11 cycles for the north entry of face 5 and 12 cycles for the west entry of face 0, counted to the arrival at the receiver's port, and 13 and 14 cycles to the SRAM write. A seam write never lands in the cycle in which the entry SRAM is read, because reads are placed in a pixel phase in which no exit beat arrives; that placement depends on the top's two seam stages, and a second assertion in ``seam_buffer`` checks it. ``seam_buffer`` asserts on every write that the position has already been read in the current frame.

After reset and after a write to ``SIZE`` the seam valid flags are clear and entering paths start from zero, as the diagonals do. An entry becomes valid at a frame start only if the previous frame delivered all S-4 vectors to it.

Partition units
---------------

============================= ================================================= =============================================
unit                          work                                              storage
============================= ================================================= =============================================
``face_input``                registers the beat, issues one pixel every four   none
                              cycles
``census``                    keeps a 5x5 window per view, 24-bit codes         two 256x64 line SRAMs, one per view
``match_cost``                Hamming distance for every disparity, invalid     right-code delay line of D entries
                              lanes at 24
``aggregate_left``            the left path's four-cycle recurrence             registers
``aggregate_row``             up, up-left and up-right paths (one instance      two 256x128 SRAMs per path
                              per path)
``seam_buffer``               stores the west and north entry vectors, reads    two 256x128 SRAMs per entry
                              them when a path enters (one instance per entry)
``select_wta``                path sum, winner-take-all, confidence, packing    none
``face_control``              frame, row and column counters, pixel phase,      none
                              configuration registers, seam valid flags
============================= ================================================= =============================================

Pixel phase
   A beat that arrives at the partition is split into four pixels, one every four cycles. The pixel phase is a two-bit count that is reset to 0 by a beat's arrival and otherwise counts up. Because the top takes beats only in cycles of one phase, the count never jumps after the first beat of a frame. Registers that change once per pixel are clocked through a clock gate whose enable is their phase match OR the reset, so that every gated register sees clock edges during reset. The gate's test enable is ``scan_en``, so every chain shifts through gated registers.

Left path
   The left path is the critical loop: the next pixel's costs depend on the previous pixel's costs through a penalty add, a four-way minimum, the minimum over all disparities and a subtraction. The loop has exactly four register stages, one per cycle of the pixel, and no multicycle exception is used anywhere.

Path engine
   Each of the loop's four stages is busy for one cycle in four, so one four-stage engine (``path_engine`` in ``aggregate_left``) computes all four paths in rotation: the left path enters it in one phase of the pixel and the up, up-left and up-right paths in the three phases after. The left path still closes through exactly four registers, in the order of the recurrence. The row paths' results come out up to three cycles after the left path's, which the selection waits for. Separate hardware for each path was bit-exact as well, but took about 50,000 cells a partition against the 26,000 planned.

Row paths
   The up and diagonal paths have no such loop, because their predecessors come from the row above. Each path keeps its previous row in a pair of 256x128 SRAMs: word x holds disparities 0 to 15 (low SRAM) and 16 to 31 (high SRAM) of column x. A path reads the word it needs before that word is overwritten with the current row. It writes its SRAM pair once for each pixel of the face proper, with that pixel's path cost, and at no other time.

Memories
   Every SRAM sees at most one read and one write in the four cycles of a pixel, in different cycles. SRAM read data is registered in the cycle after the read, because the SRAM drives unknown data when its chip enable is low. The line SRAM word x holds the four previous rows of column x in bits 31:0, the oldest row in bits 7:0; bits 63:32 are written as zero. Aggregation runs only over the face proper, so census codes of the apron rows, which read line SRAM words from before the frame, never reach a path. Invalid lanes carry the cost 24, so unknown right codes from the apron never reach a path either.

Top units
---------

=================== =====================================================================================
unit                work
=================== =====================================================================================
``lockstep``        at the north end of the spine, offers each transfer slot two cycles ahead, 16 cycles
                    after the previous transfer or a multiple of 4 later, counts the frame's beats and
                    gathers the frame ends
``lockstep_gate``   beside the middle of the west edge, registers the AND of the six registered valids
                    and the offer, and decides each transfer for all six faces
``ready_port``      beside each face's pins, registers ``in_valid_*`` and holds the face's ready register
                    and a mark that the transfer is a beat of the frame
``config_decoder``  beside face 0's pins, decodes packets on face 0, keeps face 0 open for packets
                    between frames, writes the registers, starts frames, raises errors and holds the
                    halt state
``seam_exchange``   twelve 129-bit pipelines of two stages each, from each exit to its entry
``spine_pipe``      equal-depth pipelines for the beats, ``frame_start``, ``cfg_*``, the frame-done
                    gather, the flags and the reset stages
``reset_sync``      ``rst_n`` synchronizer: asynchronous assert, synchronous release
``clock_mux``       selects ``scan_clk`` when ``test_mode`` is high
=================== =====================================================================================

Streams cross the neighbouring partition through its feedthrough, so that the channels stay free for the seam buses. The west partition carries the east face's input beats, and the east partition carries the west face's depth beats. The west faces get one extra top stage on their input beats and the east faces one extra top stage on their depth beats, so every partition receives a beat in the same cycle and every face has the same latency. An RTL assertion in ``sgm_top`` checks that all six partitions receive ``pix_valid`` in the same cycle.

Each face's ``in_ready`` leaves the face's own ready register, which stands beside the face's pins with its registered valid, ANDed with a reset synchronizer of its own, also beside the pins. That synchronizer asserts with ``rst_n`` at once, and the ready register is held low by the synchronized reset until the logic behind the port has left reset, so no port accepts a transfer while that logic is in reset. These registers keep the 445 ps budgets of ``in_valid_*`` and ``in_ready_*`` from crossing the die. The lockstep offers each slot two cycles ahead, and the lockstep gate registers the offer together with the AND of the six registered valids. Its decision is registered in the next cycle by all six ready registers and by the lockstep's beat count. A valid therefore reaches ``in_ready`` three cycles after it rises, which the frame protocol allows because the warp engine holds its valid until the transfer. The decoder stands beside face 0's pins, the flags leave from registers in the spine south, and each frame-done gather has its first stage beside the partition's control pins. The top's registers take the synchronized reset through one register beside each group, so all of the top leaves reset in the same cycle. The partitions' reset comes from the main synchronizer through two register stages, one cycle after the top's registers, which the 16-cycle minimum reset covers.

Floorplan
---------

The outline is 500 um wide and 712 um tall, about 1.42 times as tall as wide. The six partitions, each 240 x 224.1 um, stand in two columns of three around the spine: face 2r in the west column and face 2r+1 in the east column of row r, counted from the north. Opposite cube faces sit at opposite positions (0 and 5, 1 and 4, 2 and 3), which gives the fewest seam buses between the columns, six.

=============== ===========================================
item            size
=============== ===========================================
west margin     5.184 um
west column     240 um
spine           9.696 um
east column     240 um
east margin     5.120 um
width           5.184 + 240 + 9.696 + 240 + 5.120 = 500 um
north margin    9.724 um
partition rows  3 x 224.1 um
channels        C01 and C12, 9.996 um each
south margin    9.984 um
height          9.724 + 3 x 224.1 + 2 x 9.996 + 9.984 = 712 um
=============== ===========================================

A partition is 830 placement rows (224.1 um) tall, so its own 829 rows of cells sit half a row in from its edges. Its pins lie on its own routing tracks, whose origin and pitch are those of the top, and the router finds no access point on a pin that misses the top's track by even 6 nm. The partitions are therefore placed on a grid common to the site width and the M5 pitch in x (0.432 um) and on the M4 pitch in y (0.048 um), the positions nearest the plan's gaps that keep every gap within 10 um. In y that grid and the 0.27 um row grid meet only every 2.16 um, too coarse for four gaps of at most 10 um in 712 um, so the partitions sit a few nm off the top's row grid. The top's own rows fill the gaps on the row grid.

The partitions use M1 to M6, so the top routes over them only on M7, which runs north-south. East-west wires of the top run only in the channels and margins. Each seam bus that changes column has a fixed channel, so that no channel carries more than about 80% of its horizontal tracks after the global-route adjustment:

============= ==================================
channel       buses that cross between columns
============= ==================================
north margin  0 to 1
C01           1 to 2, 3 to 0
C12           2 to 5, 5 to 4
south margin  4 to 3
============= ==================================

Seam pipeline registers stand in the channel that the bus crosses or in the spine. Rows in the spine and the side margins are shorter than the stock tap script serves, so the top places its own taps there.

Repeaters over the partition rows
   Sign-off's electrical check holds every pin at the slow corner to the Liberty limit of 320 ps of slew, and the design keeps 20% below it, 256 ps, as the partition's repair and the top's driver upsizing do. A top wire over a partition row is at least 224 um of M7, so a net that crosses a row must be driven over it by a repeater of known strength. A repeater's reach is the longest wire that it drives into the next repeater's input within 256 ps, with 256 ps at its own input.

   The top's wire estimate takes M7 for north-south and M4 for east-west wires, with the values of the kit's RC table. The kit's extraction rules give M7 the same resistance and, with a neighbour on each side at the minimum spacing (48 nm), 0.187 fF/um.

   ======= ================ ===============
   layer   resistance       capacitance
   ======= ================ ===============
   M7      12.53 ohm/um     0.147 fF/um
   M4      20.31 ohm/um     0.189 fF/um
   ======= ================ ===============

   For a buffer with input capacitance C_in driving L um of wire into another such buffer, the slew at the far end is about::

      S(L) = sqrt( S_drv(256 ps, c L + C_in)^2 + (ln 9 * r L (c L / 2 + C_in))^2 )

   where S_drv is the buffer's output transition in its Liberty table at SS for 256 ps in and the whole load, and the second term is the wire's own 10-90% rise, ln 9 times its Elmore delay. S(L) = 256 ps gives the reach. The formula is a first estimate, and the timer decides: ``scripts/repeater_reach.tcl`` stands chains of each buffer one length apart, estimates their wires as the top's flow does and reports the slew at every repeater input (``openroad -exit -no_init -threads 1 scripts/repeater_reach.tcl`` with ``BUFFERS`` and ``LENGTHS`` set, commit 111b8aa). The timer reads 15 to 24 ps more than the formula at 244 um, so its reach is 5 to 9% shorter.

   ================= ======== ============= ============ ========== ============= ==========
   buffer            C_in     S_drv, 244 um S(244 um)    timer      reach         reach
                     (fF)     (ps, rise)    formula (ps) (ps)       formula (um)  timer (um)
   ================= ======== ============= ============ ========== ============= ==========
   BUFx4, LVT        0.53     118           171          195        317           290
   BUFx6f, LVT       1.16     82            152          173        331           310
   BUFx8, LVT        0.82     70            144          163        338           320
   BUFx12, LVT       1.16     55            140          155        341           320
   BUFx8, SLVT       0.85     65            142          158        340           320
   ================= ======== ============= ============ ========== ============= ==========

   From BUFx8 on the wire's own delay dominates, so a larger buffer or the SLVT flavour gains no reach and only adds input capacitance or SLVT cells. The repeater is therefore ``BUFx8_ASAP7_75t_L``, with a reach of 320 um on M7 and 220 um on M4 (the same script with ``DIRECTION=east-west``). An east-west run in a channel counts 320 / 220 = 1.45 times its length against the 320 um.

   The row pitch is 224.1 + 9.996 = 234.1 um, so one repeater reaches over one row but never over two. One repeater therefore stands in every gap that a net crosses, and one in the driver's own gap when a whole row follows it, on the edge of the gap next to the row that it drives over. The longest wire between repeaters is then a row and both of its channels, 244 um, which the timer reads at 163 ps. With the extraction rules' densest capacitance (``M7_CAPACITANCE=0.187``, commit d113a30) it reads 202 ps there, and the reach shrinks to 280 um. That leaves 76 um (M7 equivalent) for a jog along a channel. ``flow/sgm_top/channel_repeaters.tcl`` inserts the repeaters on the placed top, and only a buffer or inverter of at least eight times the unit drive that stands in its gap and drives a single load counts as a repeater already.

   The routed and extracted top reads more than either figure. Where the seam buses run side by side over a row at minimum spacing, a 206 um M7 wire of the short top carries 2.58 kOhm, 4 to 11 fF to ground and 25 to 51 fF of coupling to its neighbours (0.123 fF/um to each). The extraction gives such a straight segment one resistor and puts all of its coupling on the node at the load, so the Elmore delay at the pin is about twice that of the same wire with its coupling spread along it, and a BUFx16f in the channel below reaches the partition pin at 218 to 445 ps (runs/top_route.rst, tenth and fourteenth passes). The reach above therefore holds only for a wire with room beside it. Of the short top's 250 pins over their limit, 209 end such a run over a row and 21 a run of the same length on M3 or M5 in the spine. A rule of twice the width and spacing on M7 for every net over a partition row (2,100 nets) would about halve both the resistance and the coupling, at two M7 tracks a wire, but the global router did not finish its first route with it: it dropped the rule from 900 nets over 77 minutes and was stopped (eleventh pass). M7's width table allows signal wires of 32 nm only, so the legal form of such a rule keeps the width and takes 96 nm of spacing, which also leaves the tracks beside each wire empty. Given to the detailed router alone on 2,032 nets, it made the first pass four times as slow and was stopped (twelfth pass). Given with 160 nm to the 518 nets over 80% of their limit on the routed short top, as a reroute among the kept wires, it read 20,361 violations after the first pass, because the kept neighbours at the minimum spacing left no room for it (fourteenth pass).

   The top's global route therefore gives M7 every other north-south track, 0.128 um apart (``flow/sgm_top/m7_tracks.tcl``). No two M7 wires then stand nearer than 96 nm, where each neighbour couples 0.051 fF/um instead of 0.123, so a run over a row carries about 21 fF of coupling rather than 51 fF, and the Elmore delay at its pin falls from about 142 ps to 65 ps. The partitions' M7 holds at most 48 wires in 10 um, where 78 tracks remain. Routed so from the clock-tree databases, the short top kept 26 and the full top 45 pins over their limit at SS, from 250 and 365 (fifteenth pass), and the class stays open until the remaining runs in the spine, the north margin's broadcast and the seam entry registers are mended and the route ECO and sign-off have run.

   A partition pin is given 200 ps of slew rather than 256 ps, because the partition views are single numbers taken at one input slew (``flow/common/timing_view.tcl``): the views are written at 200 ps and state it as each input's ``max_transition``. The longest wire from a repeater to a partition pin is again a row and its channels, 244 um at 163 ps (202 ps with the densest capacitance), so the same spacing serves the partition pins. Against a step at the pin, the budget costs ``cfg_addr[1]`` 49 ps of setup inside the partition, which flat timing charged to the top's path anyway.

   The views' setup and hold values also carry the partition's 5% OCV derate. ``write_timing_model`` leaves the derates out, so ``flow/common/timing_view.tcl`` times every data input again with them and writes the derated values into the view. At FF this raises the partition's hold values by 11.3 to 16.8 ps and at SS its setup values by 16.9 to 30.6 ps (revision ``full``).

Partition floorplan
   Inside a partition the data flows west to east. The 256x128 SRAM (16.72 x 84 um) and 256x64 SRAM (16.72 x 42 um) have all their pins on one edge, on M4. The ten 256x128 SRAMs stand in two rows flush with the north and south edges, in pairs whose pin edges face a shared pin channel: the up, up-left and north-entry pairs on the north edge, the up-right and west-entry pairs on the south edge. The two line SRAMs stand at the west edge, one flush with the north edge and one flush with the south edge, with their pins toward the census logic, and the input pins lie between them. The rows are 84 um tall, so the logic band between them is 224 - 2 x 84 = 56 um, with the left-path loop kept compact at its centre and the selection logic toward the east edge. Each SRAM pin channel leaves room for about five hold buffers per input pin.

   The partition's buses are placed in bit order at an even pitch over fixed stretches of edge, valid first, on M5 along the north and south edges and on M4 along the west and east edges. The top then runs each seam bus straight, and the partition's router finds free M5 tracks over the SRAM rows, which block M1 to M4. Left to the pin placer, each bus was packed at the smallest pitch above one SRAM, and the partition's global route overflowed there.

   =============== ============ =====================================================================
   edge            stretch (um) pins
   =============== ============ =====================================================================
   north           30 to 100    ``seam_w_valid``, ``seam_w_data``
   north           100 to 140   ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``face_id``,
                                ``frame_start``, ``frame_done``, ``cfg_valid``, ``cfg_addr``, ``cfg_data``
   north           120          ``clk``
   north           140 to 210   ``seam_n_valid``, ``seam_n_data``
   south           30 to 110    ``seam_s_valid``, ``seam_s_data``
   south           130 to 210   ``seam_e_valid``, ``seam_e_data``
   west            60 to 164    ``pix_valid``, ``pix_data``, ``thru_in`` (counted from the north edge)
   east            60 to 164    ``thru_out[64]``, ``thru_out[63:0]``, ``dep_data``, ``dep_valid`` (counted
                                from the north edge)
   =============== ============ =====================================================================

   North and south stretches are counted from the west edge. Buses run from bit 0 at the north end, and each east-edge pin stands level with the west-edge pin that it drives in the east neighbour of its row: ``thru_out[64]`` with ``pix_valid``, ``thru_out[i]`` with ``pix_data[i]``, ``dep_data[i]`` with ``thru_in[i]`` and ``dep_valid`` with ``thru_in[64]``. The 130 wires of each row then cross the spine straight on M4. The top keeps them there: the global router counts no via capacity in a gcell, and took some of these pins' gcells, which lie inside the partition's obstruction, up to M7 and down again, so the top blocks M7 in a strip of 1.14 um inside each side edge (``flow/sgm_top/side_pin_routes.tcl``). In revision ``short`` the west and east stretches are 56 to 160 um, because there the south line SRAM's top edge lies 162.9 um from the north edge.

Partition area
   The SRAMs take 10 x 16.72 x 84 + 2 x 16.72 x 42 = 15,449 um2. The first plan counted 26,000 cells a partition, and about 6,000 um2 of cells after scan and the clock tree, which gives (15,449 + 6,000) / (240 x 224) = 40% utilization (cells, taps and SRAMs over the core). The outline rests on that area, which the routed partition meets (section Planned size).

Planned size
   The first estimate of 26,000 cells a partition was low. The flow's synthesis of the partition at 24 disparities, the smallest range that the requirements accept, gives 33,157 cells and 12 SRAMs, split by unit as below (``reports/synth_stat.txt`` of ``make synth`` at commit 72abccb).

   ================================= ======== ==================================================
   unit                              cells    content
   ================================= ======== ==================================================
   ``path_engine`` (left-path loop)  10,218   penalty add, four-way minimum and subtraction for
                                              24 lanes of 8 bits, the all-lane minimum
   ``match_cost``                    5,744    24 Hamming distances of 24 bits, the right-code
                                              delay line
   ``select_wta``                    5,198    four-path sum of 10 bits for 24 lanes, the
                                              24-way minimum with its index, beat packing
   ``aggregate_row`` (three)         3,780    read windows and write staging of the row paths
   ``seam_buffer`` (two)             3,252    entry staging and rotation
   ``census``                        1,660    two 5x5 windows and two 24-bit codes
   ``face_control``, ``face_input``  1,226    counters, configuration, beat capture
   ``seam_exit`` (two)               1,096    exit staging
   other                             983      left-path wrapper, partition glue, clock gates
   ================================= ======== ==================================================

   The three lane datapaths alone take 21,160 cells. Layout adds cells that synthesis does not count: the routed partition of commit 72abccb holds 42,988 cells, of which 31,476 come from synthesis (after repair has resized and merged some), 7,372 are hold buffers and 4,140 are repair, clock and scan buffers. Its 5,593 um2 of cells give 39.7% utilization in the planned outline. The corrected plan is therefore 33,200 synthesized and 43,000 routed cells a partition. The top synthesizes to 9,406 cells of its own and holds 19,659 after its clock tree and repair (seventh pass), and its global route adds about 1,700 hold buffers (sixth pass), so the whole block is planned at 6 x 43,000 + 21,000 = about 279,000 routed cells and 72 SRAMs, against 166,000 in the first plan. The design is neither padded nor cut toward the first figure. The partition rebuilt at commit bac6e6b holds 46,030 routed cells, 7% over this plan, all of it in hold buffers (9,978, of which 69% sit on SRAM inputs, run record of the partition's clock tree and routing, section Hold buffers by endpoint class).

Power
   Partitions have M1 and M2 rails and M5 and M6 straps, and their M6 straps are the partition's supply pins. The top adds M7 straps over the whole die, joined to the partition pins and to its own grid in the channels. The static drop limit of 3% per rail is shared out as 1.2% inside a partition, fed from its M6 pins, and 1.8% at the top, fed from its M7 pins, from the first routed runs of both levels (0.73% and 1.35%, when the split was 2% and 1%). The two drops add at the partitions' supply pins, so the project's own figure of the sum is taken there, at the worst partition. The SRAMs draw 3 mW each (256x128) and 2 mW each (256x64), so a partition's SRAMs draw 10 x 3 + 2 x 2 = 34 mW and the six draw 204 mW, all of which flows through the top's M7 grid. The top's drop analysis must therefore charge each partition with its whole power from its own workload run (SRAMs, logic and clock), not only the top's own cells, and the top's reported total must include all six partitions. A timing-only view of the partition carries no power, so the top's sign-off configuration names the partition's power where its own run does not give it.

Clocking
--------

====================== ============ ====================================================
clock                  period       source
====================== ============ ====================================================
``clk``                1.111 ns     pin ``clk``, mode ``func``
``scan_clk``           10 ns        pin ``scan_clk``, mode ``shift``, exclusive with ``clk``
====================== ============ ====================================================

``clk`` and ``scan_clk`` enter at the north end of the spine, pass the scan clock mux and run south down the spine as a trunk, with an equal length of wire from the root to each gap, and from there along the channels and the side margins. Each branch ends in a buffer beside a partition's clock pin or in a tap that feeds one group of the top's registers (a channel or margin on one side of the spine), and the tree builder builds only below the taps. Each partition's ``clk`` pin is at the middle of its north edge, and in mode ``shift`` it carries the scan clock, so the partition's shift constraints create ``scan_clk`` on that pin. The top's tree is balanced to the latency that the partition views report, so the top's port registers, its spine registers and the partitions' port registers see the same mean arrival: delay buffers in front of each branch bring every partition pin to the latest one and every register group's mean to that arrival plus the mean of the view's shortest and longest clock tree path. The SRAM clock pins hang on the register tree, not on a separate macro tree.

Inside the partition the tree builder clusters sinks by place, so a port register at the far edge can share a leaf whose input wire runs over 100 um from the branch above it. After the tree, a port register whose estimated arrival lags the mean of the port registers by more than 40 ps is clocked from a buffer of its own, placed beside the driver of one of the four nets above its leaf, the one that brings it nearest the mean (``flow/common/port_register_skew.tcl``). Only registers without a clock gate above them are moved, so no register changes its gating. Clock sinks whose estimated slew at the slow corner is over 70 ps get a buffer of their own near them, because sign-off holds clock pins to 60 ps at the typical corner.

Full scan uses mux-D scan flops, and the kit's scan flops have no asynchronous reset, so every register has a synchronous reset or none. The only asynchronous-reset flops are the top's reset synchronizer. Each partition has eight chains, and the top's eight chains run through the six partitions and the top's own registers, with a lockup latch where a chain leaves a partition.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers, in mode ``func`` at every corner.

============================= =========================================================
port                          budget
============================= =========================================================
``in_data_*``, ``in_valid_*`` input delay 445 ps (the warp engine abuts)
``in_ready_*``                output delay 445 ps (the warp engine's share)
``out_*``                     output delay 555 ps (depth writer across a channel)
``flag_*``                    output delay 50% of the period
``scan_in*``, ``scan_out*``   50% of the scan period, mode ``shift``
============================= =========================================================

Outline change
--------------

The visual-odometry block to the south takes a strip of 8% of the height, rounded up to whole rows: at 712 um, 211 rows of 0.270 um, 56.97 um. The second revision (``short``) is 500 x 655.03 um, with the same RTL, targets and SRAMs. West, east and north pins keep their chip coordinates, so in revision ``full`` no west or east pin lies in the lowest 56.97 um. South pins keep their order on the new south edge. Each partition becomes about 205 um tall, about 44% utilization against the 56% allowed.

The SRAM rows keep their size, so the carry-over moves the north SRAM row and everything north of the band down by the shrink, keeps the south row, compresses only the logic band between them, and legalizes the standard cells with the minimum-displacement row legalizer (Abacus) of the reference document on placement legalization, chapter Complexity and results. The clock tree and routing are then redone.

The partition of revision ``short`` is 240 x 205.2 um, 760 rows, which is 70 rows (18.9 um) lower than revision ``full``. Three partitions then leave 655.03 - 3 x 205.2 = 39.43 um for the two channels and the north and south margins, 9.86 um each. At 759 rows each gap would be 10.06 um, over the 10 um limit. The core keeps its insets, so the north SRAM row moves down by the shrink and the logic band between the rows shrinks from 55.5 um to 36.6 um.

``make place REV=short`` builds the short floorplan and places its pins, then runs ``flow/common/carry_over.py`` instead of global and detailed placement. The script takes the netlist and placement from the placed database of revision ``full`` (``FACE_CARRY_FROM``, by default ``build/sgm_face/full/results/3_place.odb``), because that database holds the buffers and sizes of the placement repair and the netlist hierarchy. From the short floorplan it copies the die, core, rows, tracks, SRAM positions, taps, supply grid and pins, and it stops if the copy differs from the floorplan in any of them. Each standard cell's target keeps its x, and its centre y is moved down by 18.9 um north of the band, kept south of the band, and scaled linearly inside the band between the south row's top edge and the north row's bottom edge. ``scripts/abacus.py`` then legalizes the cells in the short rows, with the SRAMs and taps as blockages, and its own checker rejects any overlap or any cell off its row, its site grid or its segment. The script ends with ``check_placement -verbose`` and the supply check of ``flow/common/check_grid.tcl``, and it exits with an error if any check fails. Detailed placement is not run on the result.

Budgets
-------

========================= =============================================== ===============================
item                      planned                                         checked by
========================= =============================================== ===============================
cells per partition       33,200 synthesized, 43,000 routed at D = 24     synthesis report, routed
                          (first plan 26,000 at D = 32)                   database
cells at the top          10,000 synthesized (spine pipelines about       synthesis report
                          3,400 flops), 21,000 routed
SRAMs                     12 per partition, 72 in all                     netlist
latency L                 at most 40 cycles, constant, equal on all faces testbench figure ``latency_cycles``
throughput                262,128 + L cycles a full-size frame            testbench figure ``cube_us``
SLVT share                at most 32% of cells                            own script
IR drop                   1.2% partition plus 1.8% top                    sign-off at each level, sum at
                                                                          the partition pins
========================= =============================================== ===============================
