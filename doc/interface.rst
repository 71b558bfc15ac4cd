===================
Keszthely-TFB ports
===================

This page gives what is seen at the ports and registers of ``tfb_top`` and of the lane partition, fully enough to verify from. Behaviour behind the ports is in ``specification.rst``.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - north
     -
     - main clock, 120.24 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - async
     - main reset, active low
   * - ``sc_clk``
     - in
     - 1
     - north
     -
     - slow-control clock, 10 MHz
   * - ``sc_rst_n``
     - in
     - 1
     - north
     - async
     - slow-control reset, active low
   * - ``lane_data``
     - in
     - 288
     - west
     - ``clk``
     - lane n in bits 12n+11:12n, lane 0 at the north end
   * - ``link_data``
     - out
     - 288
     - east
     - ``clk``
     - link n in bits 48n+47:48n, link 0 at the north end, byte 0 of a word in the top bits
   * - ``reg_req``, ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - 46
     - north
     - ``sc_clk``
     - register request
   * - ``reg_ack``, ``reg_error``, ``reg_rdata[31:0]``
     - out
     - 34
     - north
     - ``sc_clk``
     - register acknowledge
   * - ``fast_capture``, ``fast_playback``, ``fast_realign``
     - in
     - 3
     - north
     - ``clk``
     - fast commands, one-clock pulses
   * - ``scan_en``, ``test_mode``
     - in
     - 2
     - north
     - static
     - 0 in function, 1 in scan shift
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - 48
     - north
     - ``clk``, chain 23 ``sc_clk``
     - scan chains

Timing budgets at the top, counted from the mean clock arrival at the port registers: lane inputs 3.3 ns, fast commands 4.2 ns, link outputs 3.7 ns, register port 50 ns on ``sc_clk``. Every input is registered at its first flop and every output comes from a register.

Lane partition ports
====================

``tfb_lane_partition`` holds ``LANES`` = 6 lanes. Lane pins are on its west edge, all others on its east edge, and every port is registered inside the partition next to its pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 2
     - main clock and the top's synchronized main reset
   * - ``lane_data``
     - in
     - 72
     - lane n in bits 12n+11:12n
   * - ``cell_data``
     - out
     - 192
     - lane n, cell c in bits 32n+8c+7:32n+8c, held for three clocks from each strobe
   * - ``cell_marker``
     - out
     - 6
     - aligned crossing-zero marker of each lane, with ``cell_data``
   * - ``lane_enable``
     - in
     - 6
     - a disabled lane sends zero cells and no marker, records no marker entry, and at ``deskew_set`` loads its read pointer from its last record
   * - ``align_restart``
     - in
     - 1
     - pulse: every aligner drops lock and searches
   * - ``deskew_arm``
     - in
     - 1
     - level: lanes record their next marker entry
   * - ``deskew_set``
     - in
     - 1
     - pulse: lanes load their read pointers
   * - ``crossing_strobe``
     - in
     - 1
     - pulse once per crossing; ``cell_data`` loads in the clock after the one in which the registered strobe is high
   * - ``lane_locked``
     - out
     - 6
     - aligner locked
   * - ``marker_seen``
     - out
     - 6
     - level: marker recorded since ``deskew_arm`` rose
   * - ``parity_error``
     - out
     - 6
     - pulse: parity mismatch on a locked lane's frame
   * - ``scan_en``, ``test_mode``
     - in
     - 2
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 + 4
     - four scan chains

Register port
=============

Protocol
--------

The host raises ``reg_req`` together with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all four until it samples ``reg_ack`` high. ``reg_ack`` is a registered one-cycle pulse, exactly one per request, at most 8 ``sc_clk`` cycles after the edge that first samples ``reg_req`` high, while ``clk`` runs. ``reg_rdata`` and ``reg_error`` are valid in the cycle of ``reg_ack`` and are 0 otherwise. The host then lowers ``reg_req`` for at least one cycle before the next request. A read of a write-only register returns 0.

The main domain takes a request in one ``clk`` cycle, its take cycle T, in which the register file decodes it. Every rule that meets a request with a fast command or a crossing counts from T:

.. list-table::
   :header-rows: 1

   * - request
     - acts at
   * - ``COMMAND`` write
     - edge T+1, as the same fast commands sampled at T+1 would (a realign, capture start or playback start), and by the same rules. A written playback start plays its first crossing at the first source register load at edge T+7 or later
   * - ``COMMAND`` slot map commit
     - the shadow map becomes active at an edge from T+2 to T+4, or up to T+6 in a crossing that a realign stretches
   * - ``SRAM_DATA`` access
     - in flight from T, so a ``fast_playback`` sampled at T or later is refused until the access returns (specification, Commands that meet on the SRAMs)
   * - ``LANE_ENABLE`` write
     - the crossings loaded at edge T+4 and later carry the new set of lanes. A write that enables a lane, with every lane then enabled locked, also starts a realign as ``fast_realign`` sampled at T+1 would. With a lane then enabled unlocked, it makes the crossings loaded at edge T+4 and later invalid until a realign ends
   * - ``PLAYBACK_START`` write
     - the playback sequencer takes the new value at edge T+2, so a playback start sampled at T+2 or later, and the end of a loop whose last crossing is fetched in clock T+2 or later, take the new start slot

``reg_error`` is set with the acknowledge when:

* the address is not in the map, or a write goes to a read-only register (nothing changes);
* a ``COMMAND`` write sets more than one of bits 3 to 6 (nothing happens);
* an ``SRAM_DATA`` access comes while capture or playback runs (the address does not advance);
* a command is refused by the rules in the specification (capture or playback start from the edge that samples ``fast_realign`` until the realign ends, or in a write that also sets realign, capture start while playback runs, playback start from the trigger until capture stops). The other bits of the write act;
* the main domain is in reset, or ``rst_n`` asserted two or more ``sc_clk`` cycles before the ``reg_ack`` that the request would otherwise get. A request acknowledged sooner without ``reg_error`` was performed before the reset.

Registers
---------

Addresses are 12-bit word addresses. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - R
     - ``0x5446_4201``
     - block identifier and version
   * - ``0x001``
     - ``COMMAND``
     - W
     -
     - write 1 to issue: [0] realign, [1] align restart, [2] slot map commit, [3] capture start, [4] capture stop, [5] playback start, [6] playback stop
   * - ``0x002``
     - ``STATUS``
     - R, W1C
     - 0
     - [0] aligned, [1] realign running, [2] commit pending, [3] capture running, [4] capture triggered (cleared when capture stops), [5] capture done, [6] playback running, [7] deskew error, [8] agreement error, [9] playback refused (7 to 9 sticky, write 1 to clear), [10] any parity error
   * - ``0x004``
     - ``LANE_ENABLE``
     - RW
     - ``0xFF_FFFF``
     - [23:0] lane enables
   * - ``0x005``
     - ``LANE_LOCKED``
     - R
     - 0
     - [23:0] aligner locked per lane
   * - ``0x006``
     - ``PARITY_ERROR``
     - R, W1C
     - 0
     - [23:0] sticky parity error per lane, enabled or not
   * - ``0x007``
     - ``CROSSING_COUNT``
     - R
     - 0
     - [11:0] crossing counter
   * - ``0x008``
     - ``DESKEW_SPREAD``
     - R
     - 0
     - [4:0] spread in clocks of the last successful collection
   * - ``0x010``
     - ``CAPTURE_POST``
     - RW
     - 85
     - [7:0] crossings captured after the trigger crossing, read at the trigger; values above 169 act as 169
   * - ``0x011``
     - ``CAPTURE_OLDEST``
     - R
     - 0
     - [7:0] oldest slot and [8] buffer wrapped, valid after capture stops and not specified while it runs. [8] is set once all 170 slots have been written
   * - ``0x012``
     - ``MARKER_ROW``
     - RW
     - 0
     - [7:0] slot of the marker crossing, [8] valid, read at every played crossing
   * - ``0x013``
     - ``PLAYBACK_START``
     - RW
     - 0
     - [7:0] first slot played, read when playback starts and at the end of each loop (a clock after a write, see the take-cycle table); values above 169 act as 0
   * - ``0x014``
     - ``PLAYBACK_LENGTH``
     - RW
     - 170
     - [7:0] slots per loop, read when playback starts and at the end of each loop; 0 acts as 1 and values above 170 as 170. A loop runs on from slot 169 to slot 0
   * - ``0x018``
     - ``SRAM_ADDR``
     - RW
     - 0
     - [8:0] row, [11:9] SRAM; advances by one row after each ``SRAM_DATA`` access, from row 511 to row 0 of the next SRAM and from SRAM 7 to SRAM 0
   * - ``0x019``
     - ``SRAM_DATA``
     - RW
     -
     - [31:0] the addressed row
   * - ``0x100`` to ``0x15F``
     - ``SLOT_MAP``
     - RW
     - 16l+s
     - [6:0] shadow entry of link l = (address - ``0x100``) / 16, slot s = address mod 16

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register-port SRAM access while capture or playback runs
     - refused with ``reg_error``, address unchanged
   * - slot-map write during traffic
     - changes only the shadow map; frames keep the active map
   * - commit during traffic
     - the whole shadow map becomes active between two crossings (edges in the take-cycle table above); every frame uses one whole map
   * - slot-map write after a commit that is still pending
     - cannot happen through the port, since a commit is taken within five clocks and the next request needs more than two ``sc_clk`` cycles
   * - realign while capture or playback runs
     - with ``fast_realign`` sampled at s, the loads up to s+2 are still captured or played and go out valid, and both stop before the load at s+3; capture sets ``CAPTURE_OLDEST``
   * - ``fast_capture`` during a realign, sampled at s+2 or later
     - ignored
   * - ``fast_playback`` or a playback start during a realign, sampled at s (with ``fast_realign``) or later
     - ignored, playback refused bit set; a written start is answered with ``reg_error``
   * - capture start during a realign, sampled at s or later
     - refused; a written start is answered with ``reg_error`` (from release 1.1)
   * - ``fast_playback`` at the end of a realign
     - see the table below
   * - ``fast_realign`` during a realign
     - the collection starts again. One sampled at F-10 (table below), in the realign's last clock, starts a new realign after this one's ``deskew_set``
   * - ``fast_playback`` from the trigger until capture stops
     - ignored, playback refused bit set
   * - ``fast_playback`` while capture runs untriggered
     - capture stops, playback starts
   * - ``fast_playback`` while a register-port ``SRAM_DATA`` access is in flight, from the ``clk`` cycle that takes it through the cycle before its result returns
     - ``fast_playback`` ignored, playback refused bit set; the access is performed and acknowledged without ``reg_error`` (from release 1.4)
   * - ``fast_playback`` while the lanes are not aligned (after ``rst_n`` before a realign, or after a failed realign)
     - playback starts, and played frames are valid; frames from the lanes stay invalid until a realign succeeds
   * - ``fast_capture`` while playback runs, or without capture running
     - ignored
   * - ``fast_capture`` and ``fast_playback`` together while capture runs
     - capture is triggered, playback refused bit set
   * - capture start in the clock of ``fast_playback``
     - capture starts, and ``fast_playback`` is refused with the playback refused bit set, also when capture was idle
   * - ``fast_playback`` and a capture stop in the same clock
     - ``fast_playback`` is judged before the stop, as if capture still ran (rows above)
   * - ``fast_playback`` or a playback start while playback runs, outside a realign
     - ignored, without ``reg_error`` or the playback refused bit
   * - ``fast_playback`` in the clock of a playback stop
     - ignored, without the playback refused bit
   * - capture start while capture runs
     - capture starts again at slot 0 with the first load after T+1, as from idle; the crossings of the earlier capture loaded at T-1 and T are written to their old rows without counting. A ``fast_capture`` that triggers the capture at T+1 wins, and the start is answered with ``reg_error``
   * - ``LANE_ENABLE`` write that enables a lane
     - a realign starts as ``fast_realign`` sampled at T+1, when every lane then enabled is locked, and otherwise once they are all locked. Frames loaded at T+4 and later are invalid until it ends, also while it waits for the lanes to lock. Meanwhile ``STATUS[0]`` (aligned) reads 0, and ``STATUS[1]`` (realign running) reads 1 only once the realign has started. After it every enabled lane carries the same crossing
   * - ``LANE_ENABLE`` write that changes the set of lanes while a realign runs, with T+1 from s+2 to the clock after the successful collection's last marker write (W+1)
     - the collection starts again with the new set at the next marker, with two attempts of its own, and frames stay invalid until it succeeds. With T+1 at s+1 or earlier the realign collects the new set from the start, and with T+1 at W+2 or later the realign has ended
   * - ``PLAYBACK_START`` write with a playback start or a loop's end near T+1
     - a start sampled at T+1 or earlier, or the end of a loop whose last crossing is fetched in clock T+1 or earlier, gives the loop that it begins the old start slot, and later ones give it the new value. Every loop plays the crossings of one start slot whole, counting slots (for the wrap after slot 169 and for ``MARKER_ROW``) from that slot. The last crossing of a loop is fetched in the clock after the source register load that comes two loads before its own
   * - ``LANE_ENABLE`` write near a crossing
     - the crossings loaded at T+3 and earlier keep the old set of lanes in their cells, markers, counter restart and agreement check, and those loaded at T+4 and later have the new set
   * - ``COMMAND`` write with a capture or playback start, with T+1 the edge of a fast command
     - the commands are taken in the order realign, capture (start or trigger), playback start, and each is judged against the state that the earlier ones leave, except that a capture start refuses ``fast_playback`` (row above). ``fast_capture`` and ``fast_realign`` win over the write, and so does a ``fast_realign`` sampled at T. A start refused this way is answered with ``reg_error``, so a write acknowledged without ``reg_error`` has always taken effect
   * - ``COMMAND`` write that sets realign together with a capture or playback start
     - the realign acts and the start is refused with ``reg_error`` (a playback start also sets the playback refused bit)
   * - fast commands while ``rst_n`` is asserted
     - ignored
   * - register request while the main domain is in reset
     - ``reg_ack`` with ``reg_error``
   * - register request in flight when ``sc_rst_n`` asserts
     - performed or not; no acknowledge

Playback at the end of a realign
--------------------------------

The table gives the outcome of a one-clock ``fast_playback`` around the end of a successful realign that leaves the strobe where it was. Edge F loads word 0 of the realign's first valid frame into ``link_data``, so the receiver samples it at F+1. The source register loads that frame's crossing at F-3, and a playback plays its first crossing at the first source register load six or more clocks after the edge that samples ``fast_playback``. The realign runs until edge F-9, so ``fast_playback`` sampled at F-10 still meets it. Every frame in the table is valid.

.. list-table::
   :header-rows: 1

   * - ``fast_playback`` sampled at
     - playback
     - first valid frame
     - its crossing count
     - ``STATUS[9]`` (playback refused)
   * - F-10
     - refused
     - from the lanes
     - 2
     - set
   * - F-9
     - starts, first crossing loaded at F-3
     - played
     - 2 (release 1.2: the count that the realign held, plus one)
     - unchanged
   * - F-8 to F-6
     - starts, first crossing loaded at F
     - from the lanes
     - 2
     - unchanged
   * - F-5 to F-3
     - starts, first crossing loaded at F+3
     - from the lanes
     - 2
     - unchanged

The frames after the first count on from 2, whether played or from the lanes, and playback restarts the count at the stored marker slot. A realign that moves the strobe later stretches the last crossing before F-3 by one or two clocks. From release 1.3.1 the table holds for those moves too, which the bench measures at F-9, F-8 and F-7 for moves of 0, 1 and 2 clocks. One meeting is exempt, since the SRAMs have one port. A capture that takes the stretched crossing still writes it into the SRAMs in the clock in which playback would fetch the crossing for the load at F. A ``fast_playback`` that stops this capture in that clock or before it plays its first crossing one crossing later than the table says:

.. list-table::
   :header-rows: 1

   * - strobe move
     - stretched crossing loaded at
     - capture running from edge
     - ``fast_playback`` sampled at
     - first played crossing loaded at
   * - 1 clock
     - F-7
     - F-8 or F-7
     - F-6
     - F+3, not F
   * - 2 clocks
     - F-8
     - F-8
     - F-7 or F-6
     - F+3, not F

Changes between releases
========================

Release 1.6 changes three outcomes at the ports and registers. A ``LANE_ENABLE`` write that enables a lane while an enabled lane is unlocked makes the frames invalid from the load at T+4 until the realign that follows the lock has ended, where release 1.5 sent the added lane in valid frames from its old read pointer. A ``LANE_ENABLE`` write that changes the set of lanes while a realign runs restarts the collection, where release 1.5 judged the running collection against the new set and could place the strobe from the write's clock, with a latency of up to 19 clocks. The playback sequencer takes ``PLAYBACK_START`` a clock after the register, for the rows and the slot count alike, so a start or a loop's end in clock T+1 of the write plays the old start slot whole, where release 1.5 read the old slot's rows under the new slot's numbers. Ports and registers are unchanged.

Release 1.5 changes these outcomes at the ports and registers. A realign refuses capture and playback starts from the edge that samples ``fast_realign`` (or T+1 of a written realign, or of a ``LANE_ENABLE`` write that starts one), where release 1.4 refused them two clocks later, and a written start is judged in the same clock as a fast command at T+1, where release 1.4 judged it a clock earlier. A refused written playback start sets the playback-refused bit, and a start written together with a realign is refused with ``reg_error``. The load at s+2 is captured as well as sent valid. A capture restart begins at slot 0 with its own first crossing, and ``fast_capture`` at T+1 wins over it. A ``LANE_ENABLE`` write that enables a lane starts a realign when every lane then enabled is locked, and the crossing counter judges each crossing with the lane enables that the partitions applied to it. A played marker crossing restarts the counter also with no lane enabled. Ports and registers are unchanged.

Release 1.4 is a new base with release 1.3.1's behaviour and two changes at the ports. A ``fast_realign`` whose realign starts in the clock of a source register load, while playback runs or waits with a staged crossing, no longer sends that played crossing as a valid frame: the load takes the lanes' crossing, and its frame is invalid like every frame of the realign. In release 1.3.1 one played frame went out as valid there. A ``fast_playback`` sampled in the clock in which the register file takes an ``SRAM_DATA`` access is now refused with the playback-refused bit, and the access is performed. In release 1.3.1 playback started and the access could be lost while it was acknowledged without ``reg_error``. Release 1.4 also states that played frames are valid while the lanes are not aligned, which every release did. Ports, registers and every other outcome are unchanged.

Release 1.3.1 is release 1.3's top with the ECO ``playback_after_strobe_move``. After a realign that moved the strobe by one or two clocks, a playback started by ``fast_playback`` or by the register port in the clocks after the realign ends now plays its first crossing at the load that the table gives. In release 1.3 many of those starts played one crossing later, and some played a first crossing that held rows of two slots. Ports, registers and every other outcome are unchanged.

Release 1.2.1 is release 1.2's top with the metal-only ECO ``realign_playback_count``. A playback that plays the realign's first crossing, such as one started by ``fast_playback`` sampled at F-9 in the table above, now sends that frame with crossing count 2. In release 1.2 it carried the count that the realign held, plus one. Nothing else changes at the ports or registers.

The ports and registers of release 1.2 are release 1.1's. Release 1.2 adds spare cells and changes nothing at the ports.

Release 1.1 is release 1.0's top with the functional ECO ``playback_refused_realign``, which release 1.2 carries in its RTL. A ``fast_playback`` that arrives during a realign is still ignored, and it now sets the sticky playback-refused bit (``STATUS[9]``), as every other refused playback start does. In release 1.0 it left no trace. ``fast_capture`` during a realign is unchanged. Ports, registers and timing at the ports are the same in both releases.
