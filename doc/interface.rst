Onshore-SGM interface
=====================

This document gives what you see at the ports of ``sgm_top`` and of its partition ``sgm_face``, the configuration registers and packets, the frame protocol and the reset. It is written so that you can verify the block from it. The algorithm that produces the depth values is in the Onshore-SGM specification, section Algorithm.

All signals are synchronous to ``clk`` in mode ``func``. Times are in cycles of ``clk`` (1.111 ns).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``in_data_N``
     - in
     - 64
     - west
     - input beat of face N (N = 0 to 5): four pixel pairs
   * - ``in_valid_N``
     - in
     - 1
     - west
     - beat offered on face N
   * - ``in_ready_N``
     - out
     - 1
     - west
     - beat taken on face N in this cycle if ``in_valid_N`` is high
   * - ``out_data_N``
     - out
     - 64
     - east
     - depth beat of face N: four depth pixels
   * - ``out_valid_N``
     - out
     - 1
     - east
     - depth beat present; there is no back-pressure
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 900 MHz
   * - ``scan_clk``
     - in
     - 1
     - north
     - scan shift clock, 100 MHz. It is masked while ``test_mode`` is low and may then run or stand still.
   * - ``rst_n``
     - in
     - 1
     - north
     - reset, active low, asserted asynchronously, released synchronously inside
   * - ``test_mode``
     - in
     - 1
     - north
     - selects ``scan_clk`` as the clock of every register; 0 in operation
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable; 0 in operation
   * - ``scan_in[7:0]``
     - in
     - 8
     - north
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - north
     - scan chain outputs
   * - ``flag_done``
     - out
     - 1
     - south
     - the last frame is complete
   * - ``flag_busy``
     - out
     - 1
     - south
     - a frame is running
   * - ``flag_error[1:0]``
     - out
     - 2
     - south
     - bit 0: malformed packet; bit 1: start with an illegal size

West and east ports are in face order from north to south. The west edge holds no pin in its lowest 56.97 um, so that the outline change keeps every west and east pin in place (see the specification, section Outline change).

Beat formats
------------

An input beat carries four horizontally adjacent pixel pairs of one row, left to right. Pixel k (k = 0 to 3) of the beat is at column 4b + k, where b is the beat's index within the row.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``[16k+7 : 16k]``
     - left view, pixel k, unsigned 8 bits
   * - ``[16k+15 : 16k+8]``
     - right view, pixel k, unsigned 8 bits

A face of size S delivers S x S / 4 beats in raster order: row 0 first, and within a row the lowest columns first.

A depth beat carries four depth pixels of one row of the face proper (rows and columns 2 to S-3). Beat b of output row r holds columns 2 + 4b + k.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``[16k+4 : 16k]``
     - disparity of pixel k, 0 to 23 (DISPARITIES = 24)
   * - ``[16k+7 : 16k+5]``
     - zero
   * - ``[16k+15 : 16k+8]``
     - confidence of pixel k, 0 to 255

A face of size S produces (S-4) x (S-4) / 4 depth beats, in raster order of the face proper.

``out_data_N`` is also defined while ``out_valid_N`` is low. Between two depth beats, each depth pixel holds its value from the earlier beat until it takes its value for the later one, so pixel k changes at most once in between. After the last depth beat of a frame, ``out_data_N`` holds that beat until the first depth pixel of the next frame replaces it. A reset sets ``out_data_N`` to zero at the edge given in the section Reset.

Configuration registers
-----------------------

The registers are written by packets and are broadcast to the six partitions, which hold their own copies. They keep their values across frames and are set to their reset values by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - width
     - reset
     - function
   * - 0
     - ``SIZE``
     - 9
     - 256
     - face size S in pixels; legal values 16 to 256 in steps of 4, checked at the start packet
   * - 1
     - ``P1``
     - 8
     - 8
     - penalty for a disparity change of one
   * - 2
     - ``P2``
     - 8
     - 32
     - penalty for a larger disparity change

A write to ``SIZE`` clears the seam valid flags of every face, whatever value it writes.

Packets
-------

Outside a frame, face 0 carries one-beat packets. Faces 1 to 5 are not ready outside a frame.

.. list-table::
   :header-rows: 1

   * - packet
     - ``[63:56]``
     - ``[55:36]``
     - ``[35:32]``
     - ``[31:0]``
   * - write register
     - 0x01
     - zero
     - address
     - data; bits above the register's width are zero
   * - start frame
     - 0x02
     - zero
     - zero
     - zero

Every other beat is malformed: an unknown code, a nonzero field that must be zero, or a write to an address above 2. A malformed packet sets ``flag_error[0]``. A start packet while ``SIZE`` is below 16, above 256 or not a multiple of 4 sets ``flag_error[1]``. Either bit rises in the third cycle after the transfer of the packet that sets it, and it holds until reset. Either error puts the decoder in its halt state (below). A packet that sets an error has no other effect.

Face 0 takes at most one packet every two cycles: ``in_ready_0`` is low in the cycle after each packet transfer. A write takes effect before any later start packet, because writes and frame starts travel to the partitions through the same pipeline in order.

Frame protocol
--------------

#. After reset, face 0 is ready for packets. ``in_ready_1`` to ``in_ready_5`` are low.
#. The warp engine writes the registers it wants to change and sends a start packet. ``flag_busy`` rises and ``flag_done`` falls in the fourth cycle after the start packet's transfer. A start packet taken in the first cycle in which face 0 is ready again after a frame leaves ``flag_done`` high for three more cycles.
#. The frame's beats are then taken on all six faces together. A beat is taken in a cycle in which ``in_ready_N`` is high on all six faces at once; the warp engine must hold ``in_valid_N`` and ``in_data_N`` until the transfer. ``in_ready_N`` rises only when all six ``in_valid_N`` were high three cycles before. For the first beat of a frame it can rise in the sixth cycle after the start packet's transfer and then in every fourth cycle. For each later beat it can rise 16 cycles after the previous transfer and then in every fourth cycle. With every valid held high, beats are taken exactly every 16 cycles.
#. Each depth beat leaves on ``out_data_N`` exactly L cycles after the transfer of the input beat that completes its census windows, on every face. For output beat b of output row r (rows counted from 0 in the face proper) this is input beat b + 1 of input row r + 4, that is input beat (r + 4) x S / 4 + b + 1 of the frame, counted from 0. L is a constant of the design, at most 40, and is the same on all faces.
#. After the last of the frame's S x S / 4 beats, no face is ready until the partitions have sent their last depth beat and their last seam costs. In the seventh cycle after the last depth beat, ``flag_busy`` falls, ``flag_done`` rises and face 0 is ready for packets again (``in_ready_0`` rises). A packet can therefore never change the settings of a frame that is still in the pipeline.

There is no back-pressure on the depth beats.

Halt state
----------

After an error the decoder is halted until the next reset. Every ``in_ready_N`` is low in the three cycles after the transfer of the packet that sets the error, and high from the fourth. In the halt state every ``in_ready_N`` is high in every cycle, every beat is taken and discarded, no register is written and no frame starts. Pixel data that follows a rejected start packet is therefore never decoded as packets. A halt during a frame is not possible, because packets are decoded only between frames.

Reset
-----

``rst_n`` is asserted asynchronously and released in step with ``clk`` by a two-stage synchronizer. It must stay low for at least 16 cycles of ``clk``, which covers the synchronizer, the two-stage reset pipeline into the partitions and the deepest clock-gated register.

Every ``in_ready_N`` falls as soon as ``rst_n`` falls, also while ``clk`` is stopped. Every ``out_valid_N`` and the flags are low from the second rising edge of ``clk`` after ``rst_n`` falls, so a depth beat due at the first edge still leaves with its data. ``out_data_N`` carries pipeline data up to the fifth rising edge after ``rst_n`` falls and is zero from that edge on. Every register with a function has a synchronous reset, except the SRAM contents, which are not reset, and pure pipeline data registers, whose contents are qualified by a valid bit that is reset. A reset in mid-frame abandons the frame: the seam valid flags are cleared and face 0 is read as packets again after the release. You must therefore assert ``rst_n`` together with the warp engine's stream reset.

``in_ready_0`` rises at the fourth rising edge of ``clk`` after ``rst_n`` rises at the pin, and a packet can be transferred in the first cycle in which it is high. There is only one reset; the scan clock domain has no state of its own.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - line SRAM (one per view)
     - read of word x and write of word x for the same pixel
     - the read is issued in an earlier cycle of the pixel than the write, so the read returns the four previous rows and the write stores the new column
   * - row-path SRAM pair (up, up-left, up-right)
     - read of the previous row and write of the current row
     - at most one read and one write in the four cycles of a pixel, in different cycles; a word is read before it is overwritten with the current row (the specification, section Memories, gives the distance)
   * - seam SRAM pair (west and north entries)
     - entry read of position p and the neighbour's exit write of position p in the same frame
     - the read always comes first; the specification, section Seams, gives the margin, and an RTL assertion checks every write
   * - configuration registers
     - a register write and a start packet
     - packets take effect in the order received; a start uses every write taken before it
   * - configuration registers
     - a packet and a running frame
     - impossible: face 0 is not ready for packets from the start packet until the frame has drained
   * - seam valid flags
     - a frame's end and a ``SIZE`` write
     - the write clears the flags after the frame has ended, so the next frame enters from zero

Partition ports
---------------

``sgm_face`` is the same for all six faces, so one abstract serves. Every input is registered inside the partition on entry and every output leaves from a register, so the top owns whole cycles between partitions.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - north
     - clock (``scan_clk`` in mode ``shift``)
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - north
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - north
     - scan chains
   * - ``face_id``
     - in
     - 3
     - north
     - face index, tied at the top; sets the direction of the seam entries
   * - ``pix_data``, ``pix_valid``
     - in
     - 64, 1
     - west
     - input beat
   * - ``dep_data``, ``dep_valid``
     - out
     - 64, 1
     - east
     - depth beat
   * - ``thru_in``, ``thru_out``
     - in, out
     - 65 each
     - west, east
     - feedthrough with one register stage
   * - ``seam_e_data``, ``seam_e_valid``
     - out
     - 128, 1
     - south
     - east exit costs
   * - ``seam_s_data``, ``seam_s_valid``
     - out
     - 128, 1
     - south
     - south exit costs
   * - ``seam_w_data``, ``seam_w_valid``
     - in
     - 128, 1
     - north
     - west entry costs
   * - ``seam_n_data``, ``seam_n_valid``
     - in
     - 128, 1
     - north
     - north entry costs
   * - ``frame_start``
     - in
     - 1
     - north
     - one-cycle pulse before the first beat of a frame
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 4, 32
     - north
     - register write broadcast
   * - ``frame_done``
     - out
     - 1
     - north
     - one-cycle pulse after the last depth beat and the last seam exit beat of a frame

A partition runs a frame only from a ``frame_start``. After a reset it runs none until the next ``frame_start`` arrives.

Seam bus
--------

A seam bus carries one cost vector per position of an edge of the face proper, positions 0 to S-5. A vector is sent as two beats on consecutive cycles, each with the valid bit high: first disparities 0 to 15, then disparities 16 to 31. Within a beat, disparity 16h + i is in bits ``[8i+7 : 8i]``. DISPARITIES is 24, and lanes 24 to 31 are sent as zero.

An east exit sends the left path's cost vector at column S-3 of each row, in row order, so position p is row p + 2. A south exit sends the up path's cost vector of each column of row S-3, in column order, so position p is column p + 2.

The receiving partition counts the vectors that arrive on each entry in a frame. It writes vector number q at position q, or at S-5-q where the entry is reversed: the west entry of faces 0, 2 and 4 and the north entry of faces 1, 3 and 5. At ``frame_start`` an entry becomes valid if exactly S-4 vectors arrived on it during the previous frame, and its count restarts. Reset and a write to ``SIZE`` clear both the flags and the counts.
