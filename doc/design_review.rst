=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of cases came later from a reading of the plan. Each row gives the failing case, its severity, the fix (or the reason for none) and the test or run that covers it. Test names are the testbench runs (``+test=NAME``) of ``tb/tfb_tb.sv``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With eight deskew entries, lanes whose markers are written 24 clocks apart read crossing N+8 beside crossing N, with no error.
     - high
     - Nine entries (27 clocks), deskew error above a spread of 24 clocks.
     - ``deskew``: spreads of 23, 24 and 25 clocks
   * - R2
     - After an odd number of transfers, a reset of one domain alone leaves the handshake toggles out of step, giving a phantom acknowledge or a repeated access.
     - high
     - Each reset reaches the other domain through a synchronizer and clears the handshake on both sides, a request pending at a main reset is answered with ``reg_error``, and each reset lasts at least three ``sc_clk`` periods.
     - ``main_reset``, ``sc_reset``, ``both_reset``
   * - R3
     - The SRAMs' met4 supply strips run parallel to met5 once the macros are turned, so a regular grid cannot reach both nets.
     - high
     - A macro grid per SRAM with met5 straps over the strips, joined to the main grid, fed at both ends of the straps.
     - the top's power grid and IR drop checks in sign-off
   * - R4
     - Two slot-map writes that swap two cells leave one cell twice and the other missing for 20 to 40 frames.
     - medium
     - Shadow map, copied whole into the active map at the next crossing boundary after a commit, with a commit-pending bit.
     - ``remap``
   * - R5
     - A realign that moves the strobe earlier cuts the frame in flight, and the other direction gives a four-clock crossing without notice.
     - medium
     - The strobe only moves later, the extra clocks send idle words, frames are invalid until the first full crossing, capture and playback stop.
     - ``realign``
   * - R6
     - Lanes reading their own marker entry on ``deskew_set`` read five clocks after the write, so the latency grows to 13.
     - medium
     - Each lane loads its read pointer from its recorded marker entry plus a constant derived from the fixed round trip in the RTL package.
     - ``latency``: each lane in turn the latest, at each phase
   * - R7
     - The aligned marker never left the partition, so the header count could be off by the lane skew and playback had no marker.
     - medium
     - ``cell_marker`` is registered with ``cell_data``, the counter restarts from it with an agreement check, capture records the marker slot and playback regenerates it.
     - ``workload``, ``capture``
   * - R8
     - The top's cells fill only about 20% of its free area, so a whole-core utilization of 55% is out of reach.
     - medium
     - Top cells are confined to placement regions sized for 55%, and that figure is reported with the whole-core one beside it.
     - the floorplan check on the placed top
   * - R9
     - A capture-late skew above 0.47 ns at ss, within the 0.8 ns target, fails hold at ff on every partition-to-top bit.
     - medium
     - Capture-late skew at boundary crossings budgeted at 0.4 ns at ss.
     - the clock report and flat hold timing at ff
   * - R10
     - The latency table counted one clock too many, and a source register loaded on the partitions' strobe edge takes the previous crossing.
     - low
     - Latency recounted to 9 clocks, source register loaded one clock after the partitions' strobe.
     - every traffic run checks the exact latency
   * - R11
     - Dividing by the number of frames instead of the intervals gives 3.03 clocks per frame for a perfect stream.
     - low
     - Divide by the intervals.
     - ``workload`` prints exactly 3
   * - N1
     - The claim was that the output delay limits clock insertion and that lane inputs need delay cells.
     - not adopted
     - Port budgets count from the mean clock arrival at the port registers, so insertion does not consume them.
     - sign-off slack and clock checks at the top
   * - N2
     - The claim was that a cell ceiling of twice the plan is too loose.
     - not adopted
     - Synthesis settings alone move the count by half. The planned size is tracked in the specification and reported against the measured count.
     - the size check in sign-off

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A reset of one domain clears the other domain's toggle and last-seen flops asynchronously. Reset skew opens the compare for a moment, so the register file, not in reset, performs an access that nobody requested.
     - high
     - The other domain's reset is synchronized (assertion too) and acts as a synchronous clear that blocks the strobes. The toggle path has one flop more than that clear, and the holding registers have no reset.
     - ``main_reset``, ``sc_reset``
   * - S2
     - A realign armed between two lanes' markers sees one lane's marker an orbit late and reports a deskew error although the lanes are good.
     - medium
     - A failed collection is repeated once with the markers cleared. The error is reported only if the second collection fails too.
     - ``deskew``
   * - S3
     - After a long capture the recorded marker slot holds an ordinary crossing, and playback restarts the crossing counter there.
     - medium
     - The marker slot has a valid bit, cleared when capture overwrites the slot with a crossing without the marker, and the slot and bit are writable from the register port.
     - ``capture``
   * - S4
     - The plan did not say which lanes' markers restart the counter, so one bad lane could misnumber every link.
     - medium
     - The counter restarts when more than half of the enabled lanes carry the marker. Any other mix only sets the agreement error.
     - ``errors``
   * - S5
     - Capture and playback could both claim the SRAM port, with no outcome given.
     - medium
     - ``fast_playback`` is refused from the trigger until capture stops, and otherwise stops capture. ``fast_capture`` is ignored during playback, and wins if both come in one clock.
     - ``sram_rules`` (listed in signoff/pending: its realign case does not yet reach the block inside the realign)
