======================================
Keszthely-TFB trigger-link frame builder
======================================

Keszthely-TFB is the trigger-link frame builder of the calorimeter concentrator ASIC. It takes 24 trigger lanes from the front-end deserializers, aligns and deskews them so that every lane presents the same bunch crossing, routes the 96 trigger cells of each crossing into 16 slots on each of six output links, and frames every link with a header byte and a CRC byte. Eight SRAMs capture the aligned cell stream around a fast command, or play a stored stream back into the crossbar. A request and acknowledge register port on the slow-control clock configures the block.

The block is built in sky130 (sky130_fd_sc_hd cells and eight sky130_sram_2kbyte_1rw1r_32x512_8 macros) and runs at 120.24 MHz, three clocks per 40.079 MHz bunch crossing. Ports and registers are specified in ``interface.rst``. The findings of the design review and their fixes are in ``design_review.rst``.

Data flow
=========

Lane format
-----------

A lane delivers one 12-bit word per clock, so one crossing takes three words, or one 36-bit frame. The frame's bit 35 is sent first, as bit 11 of the first word. The stream reaches the block at an unknown bit offset (0 to 11) and frame phase (0 to 2).

.. list-table:: Lane frame
   :header-rows: 1

   * - bits
     - field
   * - 35:34
     - sync, always ``10``
   * - 33
     - crossing-zero marker (BC0)
   * - 32
     - parity, the XOR of bits 33 and 31:0 (even parity over bits 33:0)
   * - 31:0
     - four 8-bit cell energies, cell c in bits 8c+7:8c

Cell c of lane n is trigger cell 4n+c, so the block carries cells 0 to 95. Partition p holds lanes 6p to 6p+5.

Before data, a front end sends the training frame ``36'h8_3C96_A50F`` continuously. It is a valid frame (sync ``10``, no marker, parity 0, cells ``3C96A50F``), and it differs from each of its 35 rotations in at least 12 bits, so only one of the 36 offset and phase positions can match it.

Lane path
---------

Each of the six lanes of a partition has the units below. One register stage each, counted in clock edges from the edge that samples the last word of a crossing (E0).

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - operation
   * - E0
     - input register
     - port register on ``lane_data``
   * - E1
     - word aligner
     - shifts each word out of the 24-bit window of the previous and current word, at the locked bit offset
   * - E2
     - gearbox
     - assembles three aligned words into one frame at the locked frame phase, checks sync and parity, and reports the marker
   * - E3
     - deskew line
     - writes the frame's cells and marker (33 bits) into one of nine entries, at the lane's own frame phase
   * - E4
     - output register
     - loads ``cell_data`` and ``cell_marker`` from the entry chosen by the read pointer, at the common crossing strobe, and holds them for three clocks

Word aligner
------------

While searching, the aligner compares the training frame with the 36-bit window at each of the 12 bit offsets of the last four input words, in every clock, so all 36 positions are compared once per crossing. The window at offset o is bits o+35:o of the 48-bit concatenation of the last four words, oldest first. A match at offset o in some clock fixes the bit offset o and the frame phase (that clock modulo 3).

The lane locks after four consecutive training frames match at the same offset and phase (a match in four clocks three apart). Any clock at the candidate phase without a match at the candidate offset restarts the count. Once locked, the aligned word is bits o+11:o of the previous and current word, and the gearbox loads a frame at the locked phase. Each 12-bit word of the gearbox's frame register is clocked only in the clock that takes it (from release 1.3), so the register holds the whole frame in the clock of the frame tick, the only clock in which it is read.

A locked lane loses lock after four consecutive frames whose sync bits are not ``10``, and then searches again. Until then it writes every frame into its deskew line, also one with bad sync bits, and checks its parity, so the fourth bad frame in a row is the last one written before the lock drops. ``align_restart`` (from the align restart command) makes every aligner of the block drop lock and search again. Reset does the same. An unlocked lane writes frames of zero cells and no marker into its deskew line and reports no parity error.

Gearbox checks
--------------

A locked lane's frame with a parity mismatch pulses that lane's ``parity_error`` for one clock. The data passes unchanged. The top keeps a sticky bit per lane (register ``PARITY_ERROR``).

Deskew
------

The deskew line of a lane is nine entries of 33 bits. The lane writes one entry per crossing, in the clock after its gearbox completes a frame, and advances its write pointer. The output register reads one entry per crossing, at the common crossing strobe, through a read pointer that advances after each read. An entry lives 27 clocks, so the line covers a spread of the lanes' frame ends of up to eight crossings (24 clocks) and the phase difference.

The deskew controller in the top sets the read pointers once per realign from the crossing-zero marker:

1. It raises ``deskew_arm`` to every partition. Each enabled lane records the write pointer of the first marker frame that it writes while armed, and raises its ``marker_seen`` (a level, until the arm drops). A disabled lane records nothing.
2. The controller waits for ``marker_seen`` from every enabled lane. It counts clocks from the first one. If every enabled lane has shown its marker within 24 clocks of the first (a spread of at most 24 clocks), it sends one ``deskew_set`` pulse to all partitions.
3. On ``deskew_set`` each lane loads its read pointer with its last recorded marker entry plus two. For a lane that was disabled during the collection this is an old record, or the reset value, which does no harm, because a disabled lane sends zero cells and no marker, and no valid frame carries it again before a realign in which it takes part has ended. At the same time the common crossing strobe is rephased so that it comes one clock after the latest lane's marker write, plus a whole number of crossings.

The fixed round trip is ``DESKEW_ROUND_TRIP`` = 4 clocks in the RTL package, from the latest lane's marker write (edge W) to the edge at which the lanes load their read pointers (W+4): the partition's ``marker_seen`` register loads at W, the top's input register at W+1, its ``deskew_set`` register at W+2 and the partition's input register at W+3. The first strobe of the new phase is therefore at W+7, two crossings after the one-clock point W+1, and every lane reads the crossing two after its marker crossing there. The latest lane reads in the clock after its write, whatever the spread.

The strobe only moves later. The strobe that was due in the controller's clock of step 3 still comes, and the next one comes three clocks after that clock, so one crossing is held for three, four or five clocks. During the extra clocks the links send idle words (all zero).

A spread above 24 clocks fails the collection. The controller then drops the arm for one clock and collects once more, because an arm that falls between two lanes' markers sees one lane's marker a whole orbit late. If the second collection also fails, the controller sets the sticky deskew error and ends the realign, with the read pointers and the strobe unchanged. A realign that was started between two lanes' markers therefore succeeds on the second collection. The marker must recur no more often than every 18 crossings for this to hold, because the second collection's arm must be up again before the earliest lane's next marker. The LHC orbit of 3,564 crossings is far above that.

A realign starts on ``fast_realign``, on the realign command, and when every enabled lane is locked (and at least one is enabled) where this was not so in the previous clock, for example after reset or after ``LANE_ENABLE`` drops a lane that never locks. A ``LANE_ENABLE`` write that enables a lane starts a realign as well, when every lane then enabled is locked, so that a lane never sends valid frames from a read pointer that no realign set for it. The realign then starts as if ``fast_realign`` were sampled at edge T+1 of the write (the take cycle T is defined in ``interface.rst``). When an enabled lane is unlocked, the added lane or another, no realign can succeed yet, so the controller only clears ``STATUS.aligned`` and the valid bit as a realign start does, and the frames of the crossings loaded at edge T+4 and later are invalid. The realign follows when every enabled lane is locked, or on a realign command. Disabling a lane starts no realign and leaves the frames valid. A realign started while another runs restarts the collection, and so does a ``LANE_ENABLE`` write that changes the set of lanes while the realign runs, up to T+1 at W+1 of the successful collection (``interface.rst`` gives the clocks), because a collection judged against a set that changed under it would end in the write's clock and place the strobe from there. The restarted collection takes the new set at the next marker, with two attempts of its own. At the end of a successful collection, a ``fast_realign`` sampled at W or earlier still restarts it, and one sampled at W+1 or later starts a new realign after the ``deskew_set``. With ``fast_realign`` sampled at edge s, the source register loads up to edge s+2 go on as before the realign: their frames are valid if the block was aligned, capture writes them and playback plays them. From the load at s+3 until the realign ends, every frame is marked invalid, and capture and playback have stopped. Capture and playback starts whose edge is s or later are refused, and ``fast_capture`` sampled at s+2 or later is ignored. A realign ends only when a collection succeeds or the second one fails. Without a marker from an enabled lane, or with no lane enabled, it therefore runs until a marker comes or ``rst_n`` asserts, and capture and playback starts are refused meanwhile. The first valid frame after a successful realign is the frame of the crossing two after the marker crossing that the realign used (the first crossing at the new strobe phase), and it carries crossing count 2. This holds when playback sends that frame as well: a ``fast_playback`` sampled in the clock after the realign ends starts playback in time for the realign's first crossing, and the played frame carries count 2 too (from release 1.2.1, see Releases and ECOs). This holds for strobe moves of 0, 1 and 2 clocks from release 1.3.1. After a failed realign, frames from the lanes stay invalid until a realign succeeds. A lane that loses lock, or an align restart, changes neither ``STATUS.aligned`` nor the valid bit. An unlocked lane sends zero cells and no marker until it locks again and the block realigns. Played frames are valid whatever the state of the lanes (see Playback).

Top data path
-------------

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - operation
   * - E5
     - source register
     - 96 cells (768 bits) and 24 markers, loaded one clock after the partitions' strobe, from the partitions or from playback
   * - E6
     - crossbar
     - 36 byte selectors, six per link. In word w of a frame, selector k of link l drives byte 6w+k of that link's frame
   * - E7
     - link register
     - the crossbar's 288 bits registered again at the east end, after the SRAM field
   * - E8
     - framer and ``link_data``
     - inserts the header, accumulates the CRC, appends it, and drives ``link_data`` from a port register
   * - E9
     - receiver
     - samples the first word of the frame

The latency, from the edge that samples the last word of a crossing on the latest lane to the edge at which the receiver samples the first word of its frame, is exactly 9 clocks against a limit of 12. It is the same for every lane, frame phase and spread, so the back end sees a fixed latency. The three spare clocks are held in reserve.

Crossbar
--------

A frame is 18 bytes in three 48-bit words. Byte 0 is the header, bytes 1 to 16 carry slots 0 to 15, and byte 17 is the CRC. Byte 0 of a word is in the word's top bits.

.. list-table::
   :header-rows: 1

   * - word
     - bytes
   * - 0
     - header, slots 0 to 4
   * - 1
     - slots 5 to 10
   * - 2
     - slots 11 to 15, CRC

The slot map has 96 entries of 7 bits, one per slot of each link. An entry holds the cell index (0 to 95) that fills the slot. A value from 96 to 127 leaves the slot empty (``8'h00``). A selector resolves each slot once per crossing, in the clock that sends it, so the block needs 36 selectors instead of 96, and each source bit drives 36 selector inputs instead of 96.

Each selector reads the active map into an early select register two clocks before its byte register loads. The select register of each bit slice copies it one clock later, so the wires from the slot map out to the eight slices have a whole clock (run T2 had them at -0.93 ns with the map read and the wires in one clock).

The register port writes a shadow map. A commit copies the whole shadow map into the active map between two crossings, so a frame never mixes two maps. The commit is taken at the next crossing boundary, at most five clocks after the commit command, and ``STATUS.commit_pending`` reads 1 until then. The reset value of entry s of link l, in both maps, is 16l+s, so after reset each cell appears once.

Framer
------

.. list-table:: Header byte
   :header-rows: 1

   * - bits
     - field
   * - 7
     - valid (0 during a realign and until the first valid frame after it, and for frames from the lanes while they are not aligned)
   * - 6:4
     - link ID (0 to 5)
   * - 3:0
     - crossing count, bits 3:0

The CRC is CRC-8 with the polynomial x^8+x^2+x+1 (``0x07``), initial value ``0xFF``, no reflection and no final XOR, over bytes 0 to 16 in order, most significant bit first. Idle words and the clocks of a stretched crossing carry all zeros.

The crossing counter is 12 bits. For each crossing loaded from the partitions while the block is aligned, it restarts at 0 only when more than half of the lanes enabled for that crossing carry the aligned marker, and otherwise counts up by one, wrapping at 4,096. Any mix of marked and unmarked enabled lanes sets the sticky agreement error, so one bad lane raises the error without misnumbering the links. A successful realign loads the count 2 for its first valid crossing, whether that crossing comes from the partitions or from playback. The source register marks the crossing as the realign's first in both cases, and the mark takes precedence over a marker, so a played first crossing at the stored marker slot also carries 2 and the counter restarts at the next marker. Playback regenerates the marker of every lane at the stored marker crossing, and the counter restarts there. The lanes enabled for a crossing are those that the partitions applied to it: a ``LANE_ENABLE`` write taken in clock T changes the cells, the markers and the enabled set of the crossings loaded at edge T+4 and later.

Invalid frames carry unspecified slots and crossing count, the right link ID, and a correct CRC.

Capture and playback
====================

SRAM m stores lanes 3m to 3m+2. A crossing takes one row per lane, so crossing slot k (0 to 169) is rows 3k to 3k+2, and lane 3m+j of that crossing is row 3k+j of SRAM m. A row holds the lane's four cells in the ``cell_data`` order (cell c in bits 8c+7:8c). Rows 510 and 511 are reached only from the register port.

Capture
-------

The capture start command starts capture at slot 0, with the crossing of the first source register load at an edge after the one at which the command acts (T+1 of the write). Capture writes the crossing of every later load into the next slot, as a circular buffer of 170 crossings. A capture start while capture runs restarts it in the same way. The crossings of the earlier capture loaded at T-1 and T are still being written then, and they end in their old rows without advancing the slot or setting ``MARKER_ROW``. A start does not clear ``MARKER_ROW``. A ``fast_capture`` that triggers a running capture at T+1 of a capture start wins, and the start is refused. The first crossing loaded at an edge after the one that samples ``fast_capture`` is the trigger crossing. Capture writes it and ``CAPTURE_POST`` further crossings (0 to 169), then stops. ``CAPTURE_OLDEST`` then gives the oldest slot and whether the buffer wrapped.

Capture records the slot of each crossing whose marker restarts the crossing counter in ``MARKER_ROW`` with its valid bit set, and clears that valid bit when it writes the recorded slot with a crossing that has no marker. The register port can write ``MARKER_ROW`` for a stream that it loaded itself.

Playback
--------

The playback start command or ``fast_playback`` starts playback. The source register is then loaded from the SRAMs, from slot ``PLAYBACK_START`` on, looping over ``PLAYBACK_LENGTH`` slots (1 to 170) until the playback stop command, a realign or a reset. The sequencer keeps a copy of ``PLAYBACK_START`` and of its first row (three times the slot), taken a clock after the register so that the multiply stays off the SRAM address path, and reads both at a start and at the fetch of a loop's last crossing. A write therefore reaches starts sampled at T+2 or later and loops whose last crossing is fetched in clock T+2 or later, and every loop plays one start slot whole. The first played crossing is the one loaded at the first source register load that is six or more clocks after the edge that samples ``fast_playback``, or after edge T+1 of a playback start command. The sequencer counts these clocks from the crossing strobe, which schedules the loads, so the rule also holds right after a realign that moved the strobe (from release 1.3.1). One case is exempt: a ``fast_playback`` that stops capture while capture still writes the crossing that it took, which only the crossing stretched by a realign allows, must wait for that write, since the SRAMs have one port, and its first played crossing comes one crossing later (``interface.rst`` gives the clocks under Playback at the end of a realign). At the slot in ``MARKER_ROW``, if its valid bit is set, every lane's marker is set. Frames sent during playback are valid, also while the lanes are not aligned (after a reset before any realign, or after a failed realign), because playback serves the back end's commissioning without the front end. The crossing count then counts on from the value it holds and restarts at the marker slot.

The sequencer reads three rows per crossing from each SRAM, one per clock, stages two of them and loads the source register with the whole crossing at the strobe. SRAM read data leaves the macro after the falling edge of its clock and is registered beside the macro at the next rising edge, so this path has about half a period.

Commands that meet on the SRAMs
-------------------------------

Capture, playback and the register port share port 0 of every SRAM.

* A register-port SRAM access while capture or playback runs is refused with ``reg_error``.
* ``fast_playback`` while a register-port SRAM access is in flight is ignored and sets the sticky playback-refused bit. The access is in flight from the ``clk`` cycle in which the register file takes it through the cycle before its result goes back to the register file (six cycles when no capture or playback row is in flight). The access is performed and acknowledged without ``reg_error`` (from release 1.4). An access that the port acknowledges without ``reg_error`` has thus always been performed. In release 1.3.1 and earlier, ``fast_playback`` in the cycle that took the access started playback, and the first fetch could take the SRAM port in the cycle that issued the access, which then was dropped but acknowledged without an error.
* ``fast_playback`` from the trigger until capture stops is ignored and sets the sticky playback-refused bit. While capture runs untriggered, ``fast_playback`` stops capture (as if its count had ended) and starts playback.
* ``fast_capture`` while playback runs is ignored.
* ``fast_capture`` and ``fast_playback`` in the same clock while capture runs: ``fast_capture`` wins, and playback is refused as above.
* A realign stops capture (``CAPTURE_OLDEST`` is set as for a normal stop) and playback, after the load at s+2 (see Deskew). Capture and playback starts from the edge s that samples ``fast_realign`` until the realign ends are refused, and ``fast_capture`` from s+2 on is ignored. A refused playback start, fast or written, also sets the sticky playback-refused bit, as every refused playback start does.
* The register-port commands (realign, capture start, capture stop, playback start, playback stop) follow the same rules as the fast commands, as if sampled at edge T+1 of the write, where T is the take cycle of ``interface.rst``. A written start that these rules refuse is answered with ``reg_error``. Within one ``COMMAND`` write the realign comes first, so a start written together with a realign is refused. A command while the main reset is asserted is refused.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - main
     - ``clk``
     - 8.316 ns (120.24 MHz)
     - all but the register port front end
   * - slow control
     - ``sc_clk``
     - 100 ns (10 MHz), asynchronous to ``clk``
     - register port front end

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - use
   * - ``func``
     - 0
     - 0
     - functional
   * - ``shift``
     - 1
     - 1
     - scan shift at 25 MHz (40 ns) on both clocks

Both resets are active low, asserted asynchronously and released through ``tfb_reset_sync`` (two flops), one per domain. The framers and the partitions take the synchronized main reset from two registers of their own, one clock later, so that its release reaches the east end and the west edge of the die through a register rather than across the die in one clock. Nothing they hold is read in that clock. The partitions get it at their ``rst_n`` pin. ``test_mode`` bypasses the reset synchronizers and these registers, so that scan controls every reset.

Register port handshake
-----------------------

The front end in the ``sc_clk`` domain registers ``reg_req`` and the request fields. A new request (``reg_req`` high, and low since the last acknowledge) latches the fields into holding registers and toggles the request toggle. The toggle crosses into the ``clk`` domain through three flops. The ``clk`` side compares it with its last-seen copy, performs the access on the register file, holds the read data and error in registers, and toggles the acknowledge toggle, which crosses back through three flops. The front end then raises ``reg_ack`` for one ``sc_clk`` cycle with ``reg_rdata`` and ``reg_error`` from registers. The fields stay stable in the holding registers from the toggle to the acknowledge, so the ``clk`` side reads them without a synchronizer.

Each reset also reaches the other domain through a two-flop synchronizer, both for assertion and release. In each domain, that synchronized copy of the other domain's reset is a synchronous clear of the handshake registers and blocks the access and acknowledge strobes. The toggle paths have one flop more than the reset paths, so a toggle that the other side's reset clears asynchronously never reaches the compare before the clear does. The holding registers of the fields and data have no reset.

What each reset does
--------------------

.. list-table::
   :header-rows: 1

   * - reset
     - ``clk`` domain
     - ``sc_clk`` domain
   * - ``rst_n`` alone
     - everything returns to its reset state: aligners search, frames from the lanes are invalid until a realign succeeds, configuration registers and both slot maps take their reset values, capture and playback stop. SRAM contents are kept.
     - a request is answered with ``reg_ack`` and ``reg_error`` when ``rst_n`` asserts two or more ``sc_clk`` cycles before the ``reg_ack`` that it would otherwise get, and so is every request while the main domain is in reset (``rst_n`` asserted or not yet seen released). The ``sc_clk`` side sees ``rst_n`` only through its two-flop synchronizer, so a request acknowledged sooner without ``reg_error`` was performed before the reset. Whether a refused access took effect is not specified. A register write is overwritten by the reset, and an SRAM write may have happened.
   * - ``sc_rst_n`` alone
     - traffic and configuration are not disturbed. A request in flight is either performed or not, and is not acknowledged. The handshake registers clear.
     - the front end returns to idle, and no acknowledge is given while ``sc_rst_n`` is asserted. ``reg_req`` still high at release is taken as a new request.
   * - both
     - as ``rst_n`` alone
     - as ``sc_rst_n`` alone

Each reset must be held for at least three ``sc_clk`` periods (300 ns, 36 ``clk`` periods), so that its synchronized copy clears the handshake on both sides. Any port ignores input while the logic behind it is in reset: lane data and fast commands are ignored in the main reset, and the register port refuses requests as above. Fast commands are taken from the third ``clk`` edge after ``rst_n`` rises, and lane data from the fourth.

Clock gating
------------

Clock gates are ``tfb_clock_gate`` (``sky130_fd_sc_hd__sdlclkp``, test enable from ``scan_en``) on the deskew line entries and output registers, the aligner search state, the slot maps, the register file, the source register, the SRAM staging registers and the SRAM macros' clocks. A gate on an SRAM macro passes the clock only in clocks in which the port selects the macro. The macro does nothing in a clock without select, so this changes no access, and it saves the clock power that the macro's Liberty charges on every edge. In scan shift every gate is open.

Scan
----

Every flop of the design is on a scan chain, and the spare flops are on none (see Spare cells). Each partition has four chains (``scan_in[c]`` to ``scan_out[c]``). At the top, chain 4p+c of ``scan_in`` and ``scan_out`` is chain c of partition p, chains 16 to 22 are the top's ``clk`` chains and chain 23 holds the ``sc_clk`` domain. No chain ends on the first stage of a synchronizer.

Size
====

``LANES`` is 6, the largest accepted value. The first synthesis gave 6,300 cells for a partition (2,839 flops and 60 clock gates) against a planned 16,500, and 34,000 cells for the top against a planned 34,000. Six lanes cannot bring the partition nearer its plan, so its planned size is corrected to 6,300 cells. A lane is about 1,050 cells: 12 comparators of 36 bits for the search, the 36-bit frame, 297 bits of deskew storage and the output register. The plan's 16,500 was an estimate made before these units were designed. The top came out at its plan although its crossbar has 36 selectors instead of 96, because the two slot maps (1,344 flops), the capture and playback registers and the register port make up the difference.

Giving every crossbar bit slice its own copy of each selector's select register (1,764 flops), so that each copy drives only its own bit's multiplexer, and the early select registers (252 flops) took the top to 41,420 cells. Release 1.3 clocks the source register through gates instead of load-enable multiplexers, which takes the synthesized top to 42,514 cells, since synthesis then builds the crossbar multiplexers from other gates. The locked limits allow twice each level's planned size.

Floorplan
=========

Utilization has one definition at both levels. It is the area of the standard cells on the placed database (after global and detailed placement and their repair, before the clock tree) over the placement area. It counts logic, flops, tie cells, taps, spare cells and repair buffers, and leaves out fill and decap cells. Clock tree buffers, hold buffers, ECO cells and antenna diodes come later; the same count on the final layout is reported beside it. The placement area is the partition's core, and for the top the rows that lie outside every placement blockage, which are its placement regions. ``scripts/check_floorplan.tcl`` measures both levels on the placed DEF and fails outside 2 points of the target (60% and 55%).

The partition is 661.02 x 293.76 um (0.194 mm2). Its core is sized for 60% of the cell area expected at placement: the synthesized area with every flop counted at the size of its scan twin, and 6.5% on top of that for taps, tie cells and placement repair, which is what they added in run P3 (103,517 to 110,217 um2). Lane pins are on its west edge in lane order and every other pin on its east edge, with ``cell_data`` grouped by bit within the byte, north to south, to meet the top's crossbar slices. It routes on met1 to met4, and its met4 power straps are its supply pins.

The top is 3,634.0 x 1,816.96 um (2.0:1, 6.60 mm2). The height is set by the SRAM field: two rows of SRAMs on their side (683.1 um each) and a 434.7 um middle channel, 1,806.08 um of core (664 rows). The SRAM height is exactly 99 times 6.9 um, so with the south row at 7.7 um and the north row ending at 1,808.6 um every SRAM top edge lies 0.8 um above a multiple of 6.9 um, where the SRAM pins route cleanly. The rows stand 162 times 6.9 um apart, which leaves the met5 straps room between the SRAM strip straps. From west to east the width holds:

.. list-table::
   :header-rows: 1

   * - part
     - width (um)
     - contents
   * - partition column
     - 681.3
     - four partitions stacked in lane order, centred on the core height, R0, with 38.08 um channels, 20.24 um in from the core edge
   * - logic column
     - 935.5
     - eight crossbar bit slices, six select boxes and the open band
   * - SRAM field
     - 1,946.2
     - four SRAMs (416.54 um each), two 110 um pin channels and a 60 um gap between the pairs
   * - east strip
     - 60
     - link registers, framers and ``link_data`` port registers

The first outline (3,016.6 x 1,574.88 um, 4.75 mm2, with a 400 um logic column and a 193 um middle channel) did not route (run T3). About 830 wires must cross the SRAM field (288 crossbar outputs, 256 capture words, 256 playback read bits and the SRAM controls), and the router counted 1,148 tracks across its west edge with spilled logic included. The crossbar slices filled the column. The middle channel now has about 1,000 horizontal tracks of its own besides met5 over the SRAMs, and the column more than doubled.

Every group of the top's cells has a region of its own, found by query from its registers and the logic that feeds only them, and sized for 55% of the cell area expected at placement (38% above the area at the floorplan in run T2, for taps, repair buffers and resizing). Everything outside the regions is blocked to all but buffers. The top's utilization is taken over the regions (target 55%), and the whole-core figure is reported beside it.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - contents
   * - crossbar slice b (8)
     - across the logic column, about 870 x 107 um each, from the partitions to an 80 um channel along the field
     - bit b of every byte selector with its select copy, bit b of all 96 source register cells, of the capture lane words and of the playback staging
   * - select boxes (6)
     - two bands of three across the column, between slices 1 and 2 and between slices 5 and 6
     - one link's shadow and active map entries, its read register and its six early selects
   * - open band
     - the north end of the logic column, about 950 x 90 um
     - register port and file, deskew controller, capture and playback control, reset synchronizers
   * - SRAM data registers (4)
     - a 94 x 93 um block at the mouth of each pin channel half on the middle channel
     - the write-data and read-data registers and clock gates of the channel's two SRAMs
   * - capture read register
     - a 78 x 78 um box in the middle channel, below the gap between the SRAM pairs
     - the capture unit's read register and the multiplexer of the eight SRAM read words, about equally far from the read registers in all four pin channels
   * - framers
     - the east end of the middle channel and the east strip, 160 x 435 um
     - link registers, framers and ``link_data`` port registers

A cell bit crosses the column once, from its partition pin to its source flop, and fans out to its 36 selector inputs inside its slice, and a played bit comes from its SRAM's read register straight into its slice. Each early select sends its seven bits to all eight slices, so the 252 select wires run up and down from six places spread over the column's width instead of one. The middle of the column, level with the middle channel, is left to the crossbar outputs and the capture and playback words, which gather in the channel along the field and cross the field through the middle channel to the framers and to the SRAM data registers at the pin channels' mouths. The link pins share the middle channel's height, so the crossbar outputs run straight to their framers. Each lane runs from its pin through a port buffer in the 20 um strip beside its partition into the partition's port register.

Each pair of SRAMs is mirrored so that the pin edges face their shared channel, and the turn puts clk0, csb0, web0 and the upper address bits at the end toward the middle channel: R90 and MXR90 in the north row, MYR90 and R270 in the south row.

Outline from the targets
------------------------

The utilization targets give the placement area, and the routing gives the rest.

.. list-table::
   :header-rows: 1

   * - part
     - area (mm2)
     - from
   * - partition core at 60%
     - 0.184 each
     - 110,217 um2 of cells at placement (run P3); the core of run P4 is 0.184 mm2 and 59.8% placed
   * - top placement regions at 55%
     - 1.10
     - 609,362 um2 of cells at placement (run T11); the regions come to 1.10 mm2, 55.2% placed
   * - four partitions and eight SRAMs
     - 3.06
     - 4 x 0.194 and 8 x 0.285 mm2
   * - routing channels and keep-outs
     - 2.44
     - the middle channel (434.7 um), the pin channels, the gaps between the slices, the channel along the field and the lane strip

Regions and macros alone would fill 4.16 mm2, 2,884 x 1,442 um at 2:1, which leaves only 76 um between two rows of SRAMs on their side (1,366 um), far less than the field's crossings need. The outline is therefore set by the SRAM field's height and the crossings of the field, and its width by 2:1: 3,634.0 x 1,816.96 um, 6.60 mm2, against the limit of 7 mm2. The floorplan is this outline.

Power grid
==========

Both levels have met1 rails. The partition adds met4 straps, which are its supply pins. The top adds met4 vertical straps on a 27.14 um pitch and met5 horizontal straps, and joins the partitions from met5 onto their met4 straps. The SRAMs' only supply pins are full-length met4 strips at each end, which run parallel to met5 once the macros are turned. A pair of 3.0 um met5 straps (VSS and VDD) lies over the strips at each end of every SRAM row, and the regular 3.0 um met5 straps repeat in the gaps between those pairs. The grid is fed at the die edge, at both ends of every met4 and met5 strap, where the chip grid joins it (``make power-sources`` lists these 426 points for sign-off's IR drop run). The static IR drop budget is 1.0% inside a partition and 2.0% at the top, each SRAM taken at 5 mW.

Power
=====

The block's power figure is sign-off's, on the testbench's sustained workload (run ``workload``), at the typical corner (tt, 1.80 V, 25 C) on the extracted layout, with each SRAM at the 5 mW that the limits give on top of its Liberty and each partition at the figure of its own sign-off. Release 1.3 takes it to at most 204 mW, 15% below release 1.2.1's 239.7 mW, and each partition to at most 13.0 mW. ``make power-breakdown`` splits each level's figure into the clock network (tree, clock gates and the registers' clock pins), the registers' data part, logic, hold buffers and macros, and by unit, from the same layout, parasitics and activity as sign-off's power check (run B1 for where the power went, run R1 and the release run for what each change gave).

The workload never selects an SRAM, so the SRAM clock gates save the macros' whole clock power there. While capture or playback runs, each selected macro draws its clock power again, 3.3 mW by its Liberty.

Clock tree
==========

The partition builds its own tree from its ``clk`` pin. At the top one tree from the ``clk`` pin takes the registers, the SRAM clock pins and the partition clock pins as its sinks. The tree builder reads each partition's insertion delay from its Liberty view (its clock tree path, 1.28 ns at ss with the partition's extracted wires) and feeds the partition's clock pin that much earlier, so that the partition's flops come level with the top's registers. The SRAM clock pins are balanced with the registers around them. The register clock pins aim at 0.15 ns of slew at ss. The top's tree is built from the clock buffers (``clkbuf_1`` to ``clkbuf_16``) and inverters (``inv_1`` to ``inv_16``), because the builder otherwise keeps the tree to one cell family of its own choice, and its choice of plain buffers in runs T17 and T19 added a third to the latency (5.88 ns of insertion at ss in run T19, 4.20 ns with the clock buffers in run T20). The capture-late skew across a boundary (partition to source register, top to SRAM, logic column to link register) is budgeted at 0.4 ns at ss, which lets hold close at ff by balancing rather than by delay cells. In run T5 the partitions' flops came 0.06 to 0.17 ns after the mean of the top's registers and the SRAM clock pins within 0.18 ns of it. On the routed wires the top's registers are clocked later than at the tree (a mean of 3.40 ns at the tree and 3.64 ns after routing in run T9), while the partition clock pins near the root hardly move, so the ECO stage puts a clock buffer (``clkbuf_4``) in front of a partition's clock pin while that narrows the skew of the partition's port group, counting the partition's flops between its view's minimum and maximum clock tree path, up to two buffers (one each in runs R1 and S8). Release 1.3's partition spreads its flops over 0.27 ns of clock tree path, against 0.12 ns before, because of its new clock gates. The ECO also gives a clock buffer to the top's registers that face a partition's pins and stand more than 0.40 ns ahead of the latest of them, since the skew within a partition counts those registers with the partition's flops (two buffers in run S2, which leaves 0.418 ns at ss).

Port budgets
============

The top's budgets are the specification's (lane inputs 3.3 ns, fast commands 4.2 ns, link outputs 3.7 ns, register port 50 ns on ``sc_clk``), counted from the mean clock arrival at the port registers. The partition's lanes keep 3.3 ns. Every other partition port faces a register at the top, so the period less uncertainty (8.07 ns) is split about in half and each side gets 4.0 ns. In shift mode the scan ports, the fast commands, the register port and the reset pins get 4.0 ns of the 40 ns period, since they only hold their value there, and the paths between the two clocks are bounded by the 40 ns period. In function the scan pins only hold their value, and a partition's chain crosses the top from the north edge, so they get 1.0 ns there.

The partition budgets were checked against flat timing with extracted wires at both levels, first on the layout of run T6 and again on the release layout of run S2, whose partition and top both extract with the PDK's rules of each corner. At ss in function the worst partition-to-top path (``cell_data[15]`` of ``u_partition_1`` lane 1 into ``u_source_register.cells[239]``) has 0.805 ns of slack, and the worst top-to-partition path 0.917 ns (``partition_rst_q`` into a reset pin of ``u_partition_3``), the worst on a control input being ``align_restart`` with 2.543 ns. At ff the worst hold slack through a control input is 0.403 ns (``lane_enable``) and through an output 0.477 ns (``cell_data``), while the lane inputs, which keep the top's budget, have 0.085 ns. Both sides of the 4.0 ns split keep slack, so the split stands. The tables of both levels' budgets, with the slack behind each port group, are in ``budgets.rst``.

RTL freeze
==========

The RTL is frozen as of commit ``7e5fdce``, after the last changes that the first full pass called for: the early select registers, the reset copies for the framers and partitions and the per-link read of the slot map (review rows L2 to L4), the slot-map gates that open in reset, and the register port's invariants that hold from each domain's first reset. Every testbench run passes, coverage is above 90% of lines and branches at both levels, and the mutant check passes at both levels. From here on an RTL change needs a reason from a report, a review or a failing test, and CI runs coverage on every landing. One change has followed: a capture or playback start that a fast command refuses in the clock after the register file accepted it is answered with ``reg_error`` (review row V1, bench run ``command_race``). The outline above (3,634.0 x 1,816.96 um) is the one to join the limits.

Spare cells
===========

From release 1.2 both levels carry spare cells, so that a fix found after the base layers are made can be made in metal and vias alone. The spares stand in clusters, and each cluster can make a small fix by itself:

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - area (um2)
   * - ``spare_NNN_nand``
     - ``sky130_fd_sc_hd__nand2_1``
     - 3.75
   * - ``spare_NNN_nor``
     - ``sky130_fd_sc_hd__nor2_1``
     - 3.75
   * - ``spare_NNN_inv0``, ``spare_NNN_inv1``
     - ``sky130_fd_sc_hd__inv_1``
     - 7.51
   * - ``spare_NNN_aoi``
     - ``sky130_fd_sc_hd__a21oi_1``
     - 5.00
   * - ``spare_NNN_mux``
     - ``sky130_fd_sc_hd__mux2_1``
     - 11.26
   * - ``spare_NNN_buf``
     - ``sky130_fd_sc_hd__buf_4``
     - 7.51
   * - ``spare_NNN_flop0``, ``spare_NNN_flop1``
     - ``sky130_fd_sc_hd__dfrtp_1``
     - 50.05
   * - ``spare_NNN_tie``
     - ``sky130_fd_sc_hd__conb_1``
     - 3.75
   * - cluster
     -
     - 92.6

NNN numbers the clusters of a level from 000, in the order in which they were chosen. The number of clusters is set by their reach (below), and at the top the 2% bar then leaves under 100 um2 a cluster, so every gate comes in its smallest drive and a fix that needs drive takes the buffer. The buffer is ``buf_4``, the driver that the partition's port budgets assume. At ss it drives 200 um of met3 (about 43 fF) and the heaviest partition input (``lane_enable``, 77 fF in the partition's slow view) with 0.53 ns of transition and 0.55 ns of delay, and a typical partition input with 0.24 ns, inside the 1.0 ns limit of the constraints. Two flops per cluster allow a fix of two stages, such as a flag and its delayed copy.

Every input, the flops' ``D``, ``CLK`` and ``RESET_B`` among them, hangs on the cluster's net ``spare_NNN_low`` from the ``LO`` pin of ``spare_NNN_tie``. The flops are held in reset with ``Q`` at 0, and the gates' outputs are constant, so the four-state reset simulation of the gate netlists sees no unknown at them. The outputs are left open. The tie cell's ``HI`` pin is free for a fix that needs a 1, such as a flop's ``RESET_B`` when the fix needs no reset.

Placement and reach
-------------------

``flow/scripts/spares.tcl`` places the clusters right after global placement, after the scan chains are stitched (both in the flow's hook that follows global placement). It finds the logic on the database by query. Logic cells are the standard cells other than taps, fill, decap, tie cells, antenna diodes, buffers and inverters. Global placement leaves some cells over the macros and in the channels, and legalization moves them by up to 250 um, so the script legalizes the placement before it plans. The legal positions are gathered in 25 um bins, and the centroid of each bin is a candidate centre, so a centre always stands on logic. The script chooses centres greedily, each time the candidate that reaches the most logic cells that no chosen centre reaches yet, until every logic cell lies within 88 um of a centre. Candidates within 50 um of a chosen centre are skipped, so clusters stand apart, and a centre whose cells all lie within reach of other centres is then dropped.

Each cluster's cells go on the free sites nearest its centre that no tap or earlier spare holds, largest first, with a free site on each side of the tie cell for the npc.2 rule. They are set FIRM, so legalization moves the other cells off them and no later legalization pulls a cluster apart. A cluster whose centre lies in a placement region joins that region's group and stays inside it, and any other cluster stays outside every region. The top's inclusive groups keep their spares when their buffers are released before each legalization. The placement is then legalized again with the spares in, and a logic cell that this moved beyond the reach of every centre gets a cluster of its own, for up to three rounds. The 12 um kept back from the 100 um target are for the placement repair, which still moves logic cells and makes new ones. The rounds need no such margin, since they come after the legalization that they check, so the top holds them to the 100 um of its check (``SPARE_ROUND_REACH_UM``). At 88 um they added three clusters for four cells within 100 um in run T18, which took the share to 2.02% against the 2% bar. The partition's rounds keep 88 um. Runs R1 to R3 planned on a trial legalization and then put every cell back where global placement had left it, so legalization and repair moved them afresh. R1 planned at 90 um and ended with three logic cells at up to 103.4 um, R2 at 85 um with one at 104.7 um, and R3 at 88 um over both positions of each cell with three at up to 105.8 um. Run R4 keeps the legalized placement and adds the rounds above.

Buffers and inverters are left out of the reach because the top's repair strings them along the wires in the pin channels, the middle channel and the SRAM field, where nothing else stands. A greedy cover of the same kind that also reached each of them within 100 um, computed outside the flow on run S5's layout of release 1.1, took 203 clusters on the placed top and about 300 on its global placement, before the repair has put them there (the review of this plan found 205 on run R1's top). That is 19,000 to 28,000 um2, 3.0% to 4.5% of the cell area, against the 2% bar, so the two bars cannot both hold for them. A fix at a buffer takes the buffer of the nearest cluster and its 200 um of drive. The floorplan check reports how many buffers and inverters lie beyond 100 um.

The release run gives the counts:

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare area
     - share of the cell area at placement
     - farthest logic cell from a centre
   * - ``tfb_lane_partition``
     - 18
     - 1,667 um2
     - 1.49%
     - 87.9 um
   * - ``tfb_top``
     - 121
     - 11,203 um2
     - 1.80%
     - 99.1 um

``scripts/check_floorplan.tcl`` measures each level on its placed DEF. It fails when a level has no cluster, when a cluster lacks a cell of the table, when a spare input is not on its cluster's tie cell, when a cluster's cells lie more than 20 um from its centre (the mean of its cells), when two centres are closer than 40 um, when a logic cell lies more than 100 um from every centre, and when the spares take less than 1% or more than 2% of the level's cell area (the area of its utilization, taps included).

What may not touch them
-----------------------

The spare gates, the tie cells and the tie nets are marked do-not-touch, so timing and design repair, resizing, buffering and the closure ECO leave them as they are. The spare flops are not marked, because the tree builder stops on a flop that it may not touch, but their tied clock pins make them no sink of the tree, and no timing path runs through them that repair could work on. The spare flops are plain ``dfrtp`` cells outside the scan chains, since they hold no function and their tied pins leave nothing to test.

A metal-only fix
----------------

A fix cuts a spare input from its tie net and routes it to the signal that it needs, and routes the spare's output to its load. Most registers sit behind clock gates, so a spare flop is clocked from the nearest leaf net of the tree that is not behind a gate (a net driven by a clock buffer, not by a gate's ``GCLK``), unless the fix needs the gated clock of the registers beside it. Its ``RESET_B`` goes to the reset of its level if the fix needs one: at the top the net from ``framer_rst_q`` or the synchronized main reset, whichever tree passes nearer, and in the partition the net of its ``rst_n`` pin. Many registers have no reset pin, and a flop that needs none takes the tie cell's ``HI``. The leaf gains the flop's clock pin (1.7 fF) and about 0.2 fF for each micron of new wire, so the clock report, the skew and hold at ff must be run again, and a hold miss can only be mended with spare buffers or inverter pairs as delay. A flop used this way stays off the scan chains. The partition is one layout placed four times, so a fix inside it changes all four partitions, and a fix at the top uses the top's clusters.

``flow/eco/spares.tcl`` makes such a fix from the edit list of ``scripts/eco_diff.py`` (``make eco-function``, whose default ``ECO_METHOD=spares`` selects it). Each gate of the list is built from spare cells: an ``a21o`` as the ``a21oi`` and an inverter, an ``and2`` or ``or2`` as the ``nand2`` or ``nor2`` and an inverter, an ``o21a`` as two ``nor2`` and an inverter, and an inverter, buffer, ``nand2``, ``nor2``, ``a21oi`` or ``mux2`` as itself. The script finds the free spares by query (an instance named ``spare_NNN_*`` whose inputs are all still on ``spare_NNN_low`` and whose output is open) and takes the cells of one gate from the cluster nearest the loads of that gate that holds them all, or else each cell from the nearest cluster that has one. It stops with an error where a spare would lie more than 100 um from a load that it drives. A used spare's inputs leave the tie net for the signals, the changed loads leave their old driver, which stays in place, and only the nets whose pins changed are given to the router, which keeps their wires and adds the new branches. The edit list also names the buffered copies of each input signal, and the script connects the copy with a pin nearest the spare, so that a new branch never loads the root of a buffer tree (run E3 tried the source register's ``source_load`` flop itself first, and its 0.07 pF branch cost 0.53 ns of setup on the capture lane words). The script never adds, moves, resizes or removes a cell, fill included, and it checks this on every instance before it writes the database. Timing is then closed with spare cells and wiring alone: the stage reports the slack at every used spare and stops on a negative setup or hold slack, on more slew, capacitance or fanout violations than the released database has, and on any antenna violation, since no repair that adds or sizes cells may run there. A hold or setup miss is then mended by hand with a spare ``buf_4`` or an inverter pair, and the script does not place them itself. Edit lists with a new register are not made by ``scripts/eco_diff.py``, so a spare flop is also joined to the clock by hand, by the steps above.

``flow/eco/functional.tcl`` (``ECO_METHOD=functional``) adds new cells beside the logic instead, as for release 1.1, and changes the base layers.

Releases and ECOs
=================

A release is one ``make signoff`` from a clean checkout that gives SIGNOFF PASS at every level with every own check passing. Release 1.0 is the block as frozen above. Release 1.0.1 changes only how the hand-off views are written (constraints that stand alone, and a GDS that holds each library cell once). The databases, and with them release 1.0's sign-off, are unchanged.

Once a block is released, a functional change is made as an ECO and not as a new build. The released RTL, testbench and scripts stay as they are, so ``make`` still rebuilds the released databases. The change lives in ``eco/NAME`` as patches to the RTL and testbench, which ``make eco-sources`` applies to a copy under ``build/eco/NAME``. ``make eco-function`` synthesizes the patched copy with the release's script, and ``scripts/eco_diff.py`` compares that netlist with the released final netlist on random patterns at every register input, clock gate, macro pin and output. It first looks for released nets whose loads reach only changed points and which, read as a new signal, mend those points: the loads of such a net, or the branches of its buffer tree, move onto the new signal, in the polarity of their path, and the signal is built once from released nets (from release 1.3.1). Each point left over is written as its released value joined to one or two released signals by a single gate, or else the changed cone is carried over from the new netlist, stopping at nets that the released netlist already has. The script then simulates the edited netlist again and stops unless every compare point takes the new netlist's value. ``flow/eco/functional.tcl`` adds the gates to the released ``final.odb``, starts each beside the driver of its most critical input, gives an input whose driver lies over 50 um away a buffer beside that driver, and legalizes the new cells into free sites with every released cell locked. Only the nets whose pins changed are routed again. The repair runs only when the change breaks timing or a limit, then antennas, fill and the final views follow as for the release. From release 1.2 the default is the metal-only way instead (``flow/eco/spares.tcl``, see A metal-only fix), in which the spare cells take the gates of the edit list. Either way the ECO has its own sign-off configuration with the same limits and a ``[frozen]`` table against the released database, which for a metal-only change keeps ``base_layers``, so that every cell, fill included, stands where it stood.

Release 1.1 is release 1.0's top with the ECO ``playback_refused_realign``: ``fast_playback`` during a realign sets the playback-refused bit. The partition is unchanged.

Release 1.2 is a new base: release 1.1's function, with that change now in the RTL and the testbench, and spare cells at both levels (see Spare cells). Both levels are placed, routed and closed again from synthesis. The freeze stands, and 1.2 changes no function. Commit ``255609c`` rebuilds releases 1.0 and 1.1 (``make signoff`` there, the ECO included), and release 1.0.1's views with ``make handoff HANDOFF_TOP_DIR=build/tfb_top HANDOFF_TOP_SIGNOFF=tfb_top`` on that commit.

Release 1.2.1 is release 1.2's top with the metal-only ECO ``realign_playback_count``. In release 1.2 a playback started in the clock after a realign played the realign's first crossing, and that frame counted on from the crossing count that the realign held instead of carrying 2. The source register took ``source_first <= ~play_load & crossing_first``, so a played crossing was never marked as the first one, and the counter advanced where it should have loaded ``DESKEW_SET_CROSSINGS``. The fix drops the ``~play_load`` term. It is built from one ``a21oi`` and one inverter of spare cluster 041 beside the deskew controller, with only metal and vias changed, and the partition is unchanged. Commit ``aea9743`` rebuilds release 1.2.1 (``make signoff`` there rebuilds release 1.2 and makes the ECO on its top by script), and commit ``95763d9`` is release 1.2 itself.

Release 1.3.1 is release 1.3's top with the ECO ``playback_after_strobe_move``. In release 1.3 the playback sequencer counted its phases from the last source register load. A realign that moves the strobe stretches the crossing in flight by one or two clocks, so a playback that started in the clock after such a realign fetched a crossing later than the six-clock rule says, and from a stretched crossing it read rows of two slots into one played crossing. The sequencer now takes its phase 0 from the crossing strobe or from ``deskew_set``, and its load from the strobe, leaving out the old phase's loads in the three clocks after ``deskew_set``. Capture's phase register restarts at a fetch, so that the three rows of a fetch are read in a stretched crossing as well. Ports, registers and the other rules are unchanged. The netlist comparison gives 76 gates and 23 moved pins, and 52 of the gates are of kinds that the spare clusters cannot form, so the change is made with ``flow/eco/functional.tcl`` (run E4): 231 new cells, with the base layers changed and every released cell in place. The partition is unchanged, and release 1.3.1 is signed off by run S9.

Release 1.3 is a new base with release 1.2.1's function, its fix now in the RTL and the testbench, and less power. Its changes are clock gates on the SRAM macros' clocks, the source register, the lanes' output registers and, word by word, the gearbox frame register (see Clock gating and Power), and the ECO stage's rule for the partitions' clock pins. Both levels are placed, routed and closed again from synthesis. The units that keep their registers and next-state functions (word aligner, deskew line, source register) are proven equal to release 1.2.1's with ``make unit-equiv``.

Release 1.4 is a new base with release 1.3.1's change in the RTL and the testbench, and two fixes of function. In release 1.3.1 a realign that started in the clock of a source register load, while playback ran or waited with a staged crossing, ended playback in that clock, but the load still took the staged crossing and marked it valid, so one played frame was sent as valid during the realign (design review S3). The sequencer now selects the staged crossing only while playback does not end, so that load takes the lanes and its frame is invalid like every frame of the realign. A register-port ``SRAM_DATA`` access taken in the clock that sampled ``fast_playback`` let playback start, and the first fetch could take the SRAM cycle of the access, which was then dropped but acknowledged without an error (design review F1). The access now counts as in flight from that clock, so that ``fast_playback`` is refused (see Commands that meet on the SRAMs). Ports and registers are unchanged. Both levels are placed, routed and closed again from synthesis on release 1.3's floorplan and spare plan. The partition's RTL is unchanged, and the partition and every unit that the change does not touch are proven equal to release 1.3.1's with ``make unit-equiv``. Commit ``670e0a9`` rebuilds release 1.3.1 (``make signoff`` there makes its ECO). Release 1.4 is commit ``cf3a191``, signed off by run S10.

Release 1.5 is a new base with nine fixes of function (design review G1 to G9). A written command acts at edge T+1 of its take cycle, judged by the capture unit with the fast commands, and a realign refuses starts from the edge that samples it. Capture takes the loads up to s+2, which go out valid, a capture restart begins at slot 0 with its own crossings, and ``fast_capture`` wins over a restart of its clock. A ``LANE_ENABLE`` write that enables a lane starts a realign when every lane then enabled is locked, and the crossing counter counts markers against the enables that the partitions applied to each crossing, and on every lane for a played crossing. Ports and registers are unchanged. Both levels are placed, routed and closed again from synthesis on release 1.4's floorplan and spare plan. The partition's RTL is unchanged, its GDS is byte-identical to release 1.4's, and every unit that the change does not touch is proven equal to release 1.4's with ``make unit-equiv``. Commit ``cf3a191`` rebuilds release 1.4. Release 1.5 is commit ``c4cd195``, signed off by run S11.

Release 1.6 is a new base with three fixes of function (design review G10 to G12). A ``LANE_ENABLE`` write that enables a lane while an enabled lane is unlocked makes the frames invalid until the realign that follows the lock has ended, a change of the lane set during a realign restarts its collection, and the playback sequencer takes ``PLAYBACK_START`` a clock after the register for a loop's rows and slots alike. Ports and registers are unchanged. The top is placed, routed and closed again from synthesis on release 1.5's floorplan and spare plan, with the layout flow's bound on ``scan_en``, the top's spare rounds and its clock tree cells set as the constraints, Clock tree and Spare cells say. The partition's RTL is unchanged and its GDS is byte-identical to release 1.5's. Commit ``c4cd195`` rebuilds release 1.5. Release 1.6 is commit ``dba9bc4``, signed off by run S13.
