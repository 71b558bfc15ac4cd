=======================
Keszthely-TFB test plan
=======================

The testbench ``tb/tfb_tb.sv`` works on ``tfb_top`` through its ports alone. It sends 24 lane streams, each with its own bit offset and clock delay, pulses the fast commands and makes register requests on ``sc_clk``. Every frame on the six links is checked against what the lanes sent: each slot through the active slot map, the header, the CRC, the crossing count and the latency of exactly 9 clocks. A lane's cells are expected from the crossing that it ended a fixed lag before the latest lane, and the lags are taken again at each realign. ``tb/tfb_register_checker.sv`` checks the register port protocol on every request, and ``model/tfb_model.sv`` holds the frame format, the register map and the configuration that register writes change.

A run is one test, chosen with ``+test=NAME``. ``+seed=N`` draws another set of lane delays, data and ``sc_clk`` phase. For example:

.. code-block:: sh

   make sim TEST=deskew

Sign-off builds the bench under Verilator and runs every test in the bench list of ``design.json`` (and of ``designs/tfb_lane_partition.json`` for the partition), and its mutant check repeats those runs against each mutant. Verilator inlines every task and function and unrolls short loops, so the bench starts each run as a process of its own and keeps the loops of its frame checks rolled. With everything inlined and unrolled, release 1.4's link monitor and test program became two C++ functions of 1.2 and 0.7 million lines, and one build of the bench took about 27 minutes. Split this way, it builds in about 90 seconds and prints the same lines.

Tests
=====

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - test
     - checks
   * - ``workload``
     - A random slot map committed while the lanes train, 400 crossings of traffic, ``DESKEW_SPREAD``, and exactly 3 clocks per frame.

       From release 1.4 the run takes ``+workload_mode=capture`` or ``+workload_mode=playback``, which sign-off's power check uses for the figures with the SRAMs working (``make power-modes``). In capture a register capture start on sustained traffic is followed 90 crossings later by ``fast_capture`` with ``CAPTURE_POST`` 100, and the captured rows are checked. In playback the same capture fills all 170 slots and ``fast_playback`` then loops over them for 200 crossings, with the played frames checked. Each variant prints ``FIGURE power_from_ns`` and ``power_to_ns`` around its window. Without the plusarg the run is as before.
   * - ``latency``
     - Each lane in turn as the latest lane, at each frame phase, after an align restart: the latency stays 9 clocks. Then align restarts against four training frames: lane n+13 gets the stream of lane n, and the restart comes one clock later in each of 32 trials, so in some trials it cuts a match count. The two lanes of each pair must end alike. They sit at different places in their partitions, because the partition's mutants act on all four instances.
   * - ``deskew``
     - Spreads of 23, 24 and 25 clocks, a realign armed between two lanes' markers, the deskew error and the recovery from it. Then lanes 0, 1 and 4 lose lock and lock again while lane 23 holds off the realign. Lane 0 comes back at its old position, lane 1 one clock earlier and lane 4 one clock later. Each must still deliver its own crossing, and lane 4 then reads its entries 27 clocks after they were written, in their last clock.

       From release 1.5 a ``LANE_ENABLE`` write that enables a lane while every lane then enabled is locked starts a realign. Every such write of the bench expects that realign and, where the spread lets it succeed, waits for its end, so the strobe-move trials of ``realign`` make their moves by disabling lanes alone and enable every lane first where they must.

       It goes on with ``lane_enable_after_realign`` (design review G4). The lanes train again with lane a ending its frames one clock after lane b and every other lane at or before b, within a spread of 23 clocks. In two trials the markers are spaced 36 crossings apart (lane a, the latest) or 40 (another lane), the block realigns on that spacing, the lane is disabled, the block realigns without it, and a write enables it again. The frame loaded before T+4 must be valid, every frame from T+4 on invalid until a realign, and in each of at least ten valid frames after the write every lane's cells must belong to lane b's crossing. Each lane's cells are looked up among that lane's own crossings. On release 1.4's RTL both trials miss at seeds 1 to 3: no realign starts, lane a carries the crossing nine before lane b's, and the other lane the one after.

       It goes on with ``lane_enable_while_unlocked``, two trials of a ``LANE_ENABLE`` write that enables a lane while a lane then enabled is unlocked (design review G11). The lanes are placed as for ``lane_enable_after_realign``, within a spread of 24 clocks, with the markers 36 crossings apart. The block aligns with every lane, lane a is disabled and the block realigns without it. A lane then loses lock on four dead frames (sync bits 00) and gets data without training, another lane q in the first trial and lane a itself in the second. ``LANE_LOCKED`` must show that lane clear and ``STATUS[0]`` must still read 1. The write of ``0xFFFFFF`` starts no realign while the lane is unlocked, but the frame loaded before T+4 must be valid, every frame from T+4 on invalid, and after the write ``STATUS[0]`` and ``STATUS[1]`` must both read 0, because the realign cannot start while the lane is unlocked. The lane then trains in a stretch clear of markers and locks, a realign must start by itself, and the first valid frame from T+4 on must be that realign's first, after the lock and with count 2. In each of at least ten valid frames from there every lane's cells must belong to lane b's crossing. T is measured from the port edges, as in ``command_race``. On release 1.5's RTL both trials miss at seeds 1 to 3. The frames stay valid and ``STATUS[0]`` stays 1 (``STATUS[1]`` reads 0 there as well), and until the realign after the lock lane a carries the crossing nine before lane b's in the first trial and zero cells in the second.

       The run ends with ``lane_enable_in_collection``, eight trials of a ``LANE_ENABLE`` write that changes the set of lanes during a collection (design review G12). Group E is 20 lanes that end their frames within 4 clocks, group L is four lanes that end theirs 24 clocks after the earliest, and the markers come 40 crossings apart. ``fast_realign`` is sampled 14 clocks ahead of the earliest marker write m, group E writes its markers from m to m+4 and group L at m+24, and the write acts (T+1) at an edge from m+10 to m+15. Six trials drop group L, one at each of those edges. Two trials, at m+10 and m+15, enable the one lane of group L that was left out, so that the collection still waits for group L when the write acts. The collection must start again with the new set at the next marker. Every frame from s+3 must be invalid up to the crossing two after that marker, which must be the first valid frame, with count 2 and latency 9. In it and in the next 11 valid frames every enabled lane must carry the latest lane's crossing at latency 9 and every disabled lane zero cells, and ``DESKEW_SPREAD`` must read the spread of the new set (4 or 24). Each trial starts a marker spacing of its own on the crossing that puts m where T needs it. T is planned from the request time and checked against the one measured from the port edges, as in ``command_race``. On release 1.5's RTL the six trials that drop group L miss at seeds 1 to 3. The collection ends in the write's clock, and the first valid frame comes at a latency of 14 to 19 clocks with ``DESKEW_SPREAD`` reading 9 to 14. The two trials that enable a lane pass there.
   * - ``realign``
     - Strobe moves of 0, 1 and 2 clocks from changing the latest enabled lane, a realign from the register port, and a realign in which every lane shows its marker on two crossings in a row (the first must count).

       From release 1.1 the run goes on with ``playback_realign``: ``fast_capture`` in the first clock of a realign, then ``fast_playback`` in the clock before a realign, in its first, a middle and its last clock, each in a realign of its own, and in the clock after it, and a register playback start during a realign. Inside a realign the playback must not start and the playback-refused bit must be set, and a write of 1 must clear it. The pulses on either side start playback without the bit, and ``fast_capture`` sets nothing. The clocks of a realign come from the bench's marker timing, since a register read takes about 60 clocks and ``STATUS[1]`` cannot place a pulse. On release 1.0's RTL the run fails in the first, middle and last clock.

       From release 1.2 it goes on with ``realign_after_collection``: a ``fast_realign`` in each of the five clocks between a collection and the first strobe of the new phase, after which frames stay invalid until the crossing two after the next marker, which carries count 2 (mutant 93 below).

       With the ECO ``realign_playback_count`` (release 1.2.1, ``eco/realign_playback_count/tb.patch``) the frame monitor checks the count of a played first frame after a realign as well, which must be 2, and the run goes on with ``playback_after_realign``: a ``fast_playback`` in each clock from the last clock of a realign to the clock after the load of its first crossing, each in a realign of its own. The pulse in the last clock must be refused and set the playback-refused bit, the one in the next clock must play the realign's first crossing with count 2, and the later ones must leave that frame to the lanes and start playback at the first load six or more clocks after the pulse. On release 1.2's RTL the run fails with "played first valid frame at 8971 carries count 9, expected 2".

       With the ECO ``playback_after_strobe_move`` (release 1.3.1) the run goes on with ``playback_after_strobe_move``: 18 trials, for strobe moves of 0, 1 and 2 clocks (from the enable sets of ``realign``, chosen from the strobe phase of the moment, so that every seed drives every move), with ``fast_playback`` sampled in the clock after the realign ends and one and two clocks later, and with ``PLAYBACK_START`` at a captured slot five past the marker slot or at the marker slot itself. A wrapping capture first makes all 170 slots known. Before each trial the bench computes from the rules the edge of the first played load, whether the first valid frame is played or from the lanes, and the slot and count of each of the next 2 x length + 2 frames, with count 2 on the realign's first crossing and 0 at each later played marker slot. Each trial prints expected and seen values, and the run fails at the end if any trial missed. On release 1.3's RTL 12 of the 18 trials miss at seeds 1 to 3, every one with a move of 1 or 2 (run E4).

       From release 1.4 the run goes on with ``realign_against_playback``, six trials in which a ``fast_realign`` meets a played crossing. ``realigning`` rises two edges after the edge that samples ``fast_realign``, so the bench samples the pulse four, three and two edges before a source register load, and ``realigning`` then rises in the clock before the load, in the clock of the load and in the clock after it. Each timing is driven once while playback runs steadily and once while playback has just started and its first crossing is staged but not yet loaded. A load up to the edge at which ``realigning`` rises still belongs to the old crossings and is sent as before. Every later load up to the realign's first crossing must be sent as an invalid frame. That first crossing must come from the lanes with count 2, the next four must count on from it, and playback must have stopped with the playback-refused bit clear. The trial watches every frame from two loads before the target load to four after the first crossing, valid or not. On release 1.3.1's RTL the two trials in the clock of the load miss at seeds 1 to 3, because the played crossing is sent as a valid frame during the realign (design review S3).

       It goes on with ``capture_in_stretch``. A realign moves the strobe by 1 clock, a register capture start reaches the capture unit two clocks after the collection, so that capture takes the stretched crossing, and ``fast_playback`` is sampled three clocks after the collection, while capture still writes that crossing. The first played crossing must come one crossing after the six-clock rule, the two crossings before it from the lanes with counts 2 and 3, and the next 2 x length frames from the played slots with their counts. Slot 0 must have been written again, and capture must have stopped. The bench places the request from the ``clk`` and ``sc_clk`` edge times and the handshake's depth (the request toggle at the second ``sc_clk`` edge that sees ``reg_req``, then three ``clk`` flops), and every lane marks an extra crossing halfway between two orbit markers so that the collection falls one clock before the register file takes the start. For a move of 2 the start must act one clock earlier. The ports can give that, since a written start acts at T+1, but the bench does not drive it.

       The run ends with ``playback_unaligned``, two trials of playback while the lanes are not aligned. In ``playback_unaligned_failed_realign`` lane 12 is disabled, moved to 26 clocks ahead of lane 5, locked there again and enabled, and a ``fast_realign`` must then fail on the spread with the deskew error set, no valid frame and the strobe kept. In ``playback_unaligned_after_reset`` ``rst_n`` alone is asserted while the lanes send data, so that no lane locks and no realign starts, and ``MARKER_ROW`` must read invalid. Each trial then starts playback by ``fast_playback`` over six captured slots from two before the stored marker slot. The two frames before the first played load must be invalid, and the next 2 x length + 2 frames must be valid and carry the played slots. Their count goes on from the value that ``CROSSING_COUNT`` read before the pulse (0 after the reset) and restarts at the marker slot while ``MARKER_ROW`` is valid, so after the reset the old marker slot must not restart it. After the playback stop command six frames from the lanes must be invalid again. ``STATUS`` must show the block not aligned throughout, with playback running and not refused while it plays and stopped after the command. The frame monitor checks played frames in this state as in any playback and fails every valid frame from the lanes. The lanes then train again and the block realigns. On release 1.4's RTL both trials pass at seeds 1 to 3. A copy of the RTL in which a played crossing takes the lanes' valid bit misses both.

       From release 1.5 the run ends with ``register_start_after_realign``, 15 trials of a written start at the end of a realign, at strobe moves of 0, 1 and 2 clocks (design review G3). A playback start that acts at T+1 = F-10, F-9 and F-8 of the interface's table must be refused with ``reg_error`` and ``STATUS[9]``, play the realign's first crossing with count 2, and play from F. A capture start must be refused at F-10 and taken at F-9, with the loads at F-3 and F in the slots after those loaded between F-9 and F-3. As in ``capture_in_stretch`` the request time is chosen from the clock edges, and an extra marker on every lane puts the collection where T needs it. The frames from the realign's first crossing are judged as in ``playback_after_strobe_move``. On release 1.4's RTL the six trials at F-9 miss at seeds 1 to 3, each start refused with ``reg_error``.
   * - ``remap``
     - Shadow map writes, commits during traffic with every frame on one whole map, and a sweep over twelve maps in which every selector reads a cell of every lane. Reads carry ``reg_wdata``, which must be ignored.
   * - ``capture``
     - Capture around ``fast_capture``, ``CAPTURE_OLDEST`` and ``MARKER_ROW``, playback started at each strobe phase with the marker regenerated, and a marker row overwritten by a wrapping capture.

       From release 1.5 the run goes on with ``capture_restart``, ten trials of a capture start while capture runs untriggered, 100 to 460 clocks after the first start in steps of 40 (design review G2). The stop is written 150 clocks after the restart is acknowledged. Slot 0 must hold the first load after edge T+1 of the restart and slot 1 the next one, ``CAPTURE_OLDEST`` must read ``0x000``, and ``MARKER_ROW`` must give the slot of the restarted capture's last marker crossing, where a marker crossing loaded within three clocks of the stop's take cycle counts either way. On release 1.4's RTL 6 or 7 of the ten trials miss at seeds 1 to 3, with slot 0 holding a crossing from before the restart and ``MARKER_ROW`` one slot late.

       It goes on with ``capture_restart_in_marker_write``, two trials of a restart against the write of a marker crossing of the running capture (design review G7). A crossing loaded at edge L is written in clocks L to L+2, so a restart that acts at T+1 meets the writes of the crossings loaded at T-1 and T, which end in their old rows without counting. Every lane marks one crossing, the crossings around it carry no marker, and ``MARKER_ROW`` is written 0 while the first capture runs. The restart is placed so that T+1 is the last clock of the marked crossing's write, and in a control trial its middle clock. A ``fast_capture`` sampled at T+12 with ``CAPTURE_POST`` 2 stops the new capture before any marked crossing. ``MARKER_ROW`` must read ``0x000``, since a start does not clear it and no crossing of the new capture sets it. ``CAPTURE_OLDEST`` must read ``0x000``, slot 0 must hold the first load after T+1, and the old slot the marked crossing. On the RTL of commit ``67a8456`` the trial in the last clock misses at seeds 1 to 3 with ``MARKER_ROW`` valid at the old slot, and the control passes. On release 1.4's RTL both miss, the control with ``MARKER_ROW`` valid at slot 0 and slot 0 holding a crossing from before the restart.

       It goes on with ``playback_marker_slot``, two trials of playback over six captured slots from two before the slot in ``MARKER_ROW``, once with lane 0 alone enabled and once with no lane enabled (design review G9). Playback sets the marker of every lane at that slot, and the counter restarts there whatever the lane enables, so the frame of the marker slot must carry count 0 and the next ones 1, 2 and so on. Every played frame must be valid and carry its slot. Neither ``LANE_ENABLE`` write starts a realign, and the write that enables every lane again at the end does. On release 1.4's RTL and on the RTL of commit ``67a8456`` the trial without lanes misses at seeds 1 to 3 with the count running on through the marker slot, and the trial with lane 0 passes.

       It goes on with ``playback_start_meets_loop``, 28 trials of a ``PLAYBACK_START`` write from slot 0 to slot 150 against a playback start or a loop's end (design review G10). The sequencer reads the register a clock after it takes the write. A wrapping capture writes every slot first, ``PLAYBACK_LENGTH`` is 40 and ``MARKER_ROW`` holds slot 0 valid. A loop from the old slot thus plays slots 0 to 39 (O) and one from the new slot plays 150 to 169 and 0 to 19 (N), and the count restarts at slot 0 in both. In ten trials ``fast_playback`` is sampled at each edge from T-4 to T+5, and the first loop must be O up to T+1 and N from T+2. In 16 trials playback starts from slot 0 and T+1 falls at each edge from L-14 to L+1, where L is the first loop's last load. A loop's end reads the register when the sequencer fetches its last crossing, which happens in the clock after the load two before L. The trial's crossings are not stretched, so that is clock L-6, and the second loop must be N with T+1 at L-7 or earlier and O from L-6 on. Each trial checks every played frame's rows against the captured slot and its count, the two lane frames before the first played load, and the first two frames of the next loop (slots 150 and 151), and two more trials judge the two sweeps. T is planned from the request time and checked against the measured one, as in ``command_race``. On release 1.5's RTL the trial at T+1 and the one at L-6 miss at seeds 1 to 3, each playing slots 0 to 19 twice, and so do both sweeps.

       The run ends with ``slot_limits``, eight trials of ``CAPTURE_POST`` and ``PLAYBACK_START`` written with 170, 171 and 255, and with 169 as the in-range reference. Every value must read back as written. For ``CAPTURE_POST`` a register capture start and ``fast_capture`` follow each write, and the capture must stop after the trigger crossing and 169 more, with ``CAPTURE_OLDEST`` at the trigger slot and bit 8 set, the trigger crossing in its slot and the newest crossing in the slot before it. The capture with 169 runs last and fills all 170 slots for the playback trials, in which ``fast_playback`` plays three loops of ``PLAYBACK_LENGTH`` 4 that must come from slots 0 to 3, or from slots 169, 0, 1 and 2 for the reference. On a copy of the RTL whose last slot is 171 (``tests/cases/mutant_last_slot.patch``, run by ``make bench-mutant``) the captures with 170, 171 and 255 miss at seeds 1 to 3, with the trigger slot overwritten and ``CAPTURE_OLDEST`` one or two slots late, and so do the playbacks from 170 and 171, which play rows that hold no captured slot. On a copy in which a ``PLAYBACK_START`` above 169 acts as 169, the three playbacks above 169 miss, each playing slots 169, 0, 1 and 2.
   * - ``sram_rules``
     - SRAM rows 510 and 511 and the address roll-over, and the commands that meet on the SRAMs, including a realign that ends a capture.

       From release 1.5 a realign with ``fast_realign`` sampled at edge s ends a capture after the last load up to s+2, and the run ends with ``realign_ends_capture``, three trials against a capture that has wrapped (design review G1). ``fast_realign`` is sampled two, one and zero edges ahead of a source register load, so that this last load of the old crossings falls at s+2, s+1 and s. Its frame must be valid and the next one invalid, the newest slot (the one before ``CAPTURE_OLDEST``) must hold it, the slot before that the load three clocks earlier and the oldest slot the load 169 crossings earlier, and capture must have stopped as done. Each slot is named by the load whose lane 0 cells it holds. On release 1.4's RTL the trial at s+2 misses at seeds 1 to 3, with the newest slot holding the load three clocks earlier.
   * - ``sc_reset``
     - ``sc_rst_n`` at 32 points of a transfer. Traffic and configuration are kept. The first request after the release is acknowledged exactly two ``sc_clk`` cycles later than a plain access made just before, because the release passes two flops.
   * - ``main_reset``
     - ``rst_n`` at the same points: refusal with ``reg_error``, reset values, and alignment from training afterwards.
   * - ``both_reset``
     - Both resets at their shortest, at each ``sc_clk`` cycle of a transfer.
   * - ``errors``
     - A lane that never locks, parity errors, three and four bad sync headers, the agreement error, the marker majority, dead frames, training that slips by a bit, and the crossing counter held near 0 and 4,090. At the end every lane loses lock and gets exactly three training frames straight after, which must leave it unlocked, and then exactly four, which must lock it.

       From release 1.5 the run ends with ``lane_enable_before_marker``, three trials of a ``LANE_ENABLE`` write against the counter (design review G5). With every third lane enabled, every lane marks a crossing between two orbit markers, and a write that enables all lanes is placed so that this crossing is loaded at T+3, T+2 and T+1. The old set of lanes holds for loads up to T+3, so the crossing must go out valid with count 0, the eight lanes' cells on it and the other 16 zero, and ``STATUS[8]`` must stay clear. The write enables locked lanes, so the frames from T+4 must be invalid up to the crossing two after the next orbit marker, which must carry count 2. On release 1.4's RTL the three trials miss at seeds 1 to 3, with the count running on and the agreement error set.
   * - ``command_race``
     - A ``COMMAND`` capture or playback start against each fast command that can refuse it, at every clock of a window around the clock where the write takes effect. The write must carry ``reg_error`` exactly when its start did not take effect.

       From release 1.4 the run ends with ``sram_meets_playback``, ten trials. A register-port ``SRAM_DATA`` write, and then a read, goes to row 510 of SRAM 0, and ``fast_playback`` is sampled two clocks and one clock before the clock in which the register file takes the access, in that clock, and one and two clocks after it. The bench computes that clock from the ``clk`` and ``sc_clk`` edges and the handshake's depth, as above, and reads no signal inside the block. When playback started before the access, the access must be answered with ``reg_error``, ``SRAM_ADDR`` and the row must stay as they were, and playback must run. From the clock of the access on, the access must be performed (the row read back, or the read data equal to what was written before) and acknowledged without ``reg_error``, ``SRAM_ADDR`` must advance, and ``fast_playback`` must be refused with the playback-refused bit set. In no trial may an access be acknowledged without ``reg_error`` and not be performed. Live frames are not checked in these trials, because playback may start in any of them. On release 1.3.1's RTL the write and the read in the clock of the access miss at seeds 1 to 3. Playback starts, the write is lost and the read returns other data, and both are acknowledged without ``reg_error`` (design review S2, F1).

       From release 1.5 the run goes on with trials against the take cycle T of a written start (design review G3). The bench measures T during the access from the port edges, as above: the front end flips its request toggle at the second ``sc_clk`` edge that sees ``reg_req``, and the register file takes the request at the third ``clk`` edge after the first one past that toggle. Where a trial must place T ahead, it computes T from the request time in the same way and checks it against the measured one.

       ``start_meets_realign`` has ten trials. A capture start and a playback start are each written with ``fast_realign`` sampled at T-1, T, T+1 and T+2, and once together with the realign bit. Up to T+1 and with the realign bit the start must be refused with ``reg_error``, a playback start must set ``STATUS[9]``, and ``CAPTURE_OLDEST`` must not change (a wrapping capture sets its bit 8 first). At T+2 the start is taken and the realign stops it, a capture after writing the one load from T+2 to T+4 into slot 0. It goes on with ``register_playback_start_after_capture_end``, a triggered capture with ``CAPTURE_POST`` 4 whose last load Ls falls at T. The written playback start acts at Ls+1 and must start playback from slot 0 at the first load at T+7 or later, without ``reg_error`` or ``STATUS[9]``. On release 1.4's RTL, at seeds 1 to 3, the starts with ``fast_realign`` at T or T+1 or with the realign bit are acknowledged without ``reg_error``, the playback start with ``fast_realign`` at T-1 leaves ``STATUS[9]`` clear, and the start after the capture is refused. The capture at T+2 misses there as well when its load falls at T+4 (G1).

       ``lane_enable_realign`` has six trials of a ``LANE_ENABLE`` write that enables lane 5 again while every lane is locked, after a write of ``0xFFFFDF`` that disabled it and started no realign (design review G6). The write starts a realign as ``fast_realign`` sampled at s = T+1 would. In three trials ``fast_playback`` is sampled at T, T+1 and T+2. At T playback starts and the realign stops it before its first played load, so ``STATUS[9]`` must stay clear. At T+1 and T+2 playback must be refused with ``STATUS[9]`` set. In the other three a capture that has wrapped runs untriggered, ``fast_playback`` is sampled at T+1, and the last load up to T+3 falls at T+1, T+2 and T+3. The start must be refused with ``STATUS[9]`` and leave the capture running, and the realign then stops it as done. Its newest slot, the one before ``CAPTURE_OLDEST``, must hold that last load in the rows of SRAMs 0 and 7, the slot before it the load three clocks earlier and the oldest slot the load 169 crossings earlier. In every trial the frame of the last load up to T+3 must be valid and the next one invalid, and playback must not run after the realign. On the RTL of commit ``67a8456`` the four trials at T+1 miss at seeds 1 to 3. ``STATUS[9]`` stays clear, and the newest slot holds the last load up to T, so the capture lost the loads from T+1 on. On release 1.4's RTL all six miss, since the write starts no realign (G4).

       The run ends with ``fast_capture_meets_capture_restart``, three trials of a capture start written while a capture that has wrapped runs untriggered, with ``fast_capture`` sampled at T+1 and ``CAPTURE_POST`` 100 (design review G8). ``fast_capture`` wins over the write, so the start must be answered with ``reg_error`` and ``STATUS[4]`` must read 1 after the write. The trigger crossing is the first load after T+1, which falls at T+2, T+3 and T+4. Capture must write it and 100 more crossings and stop as done, and ``CAPTURE_OLDEST``, the trigger slot, the newest slot and the oldest slot must follow from the capture's first load. On release 1.4's RTL and on the RTL of commit ``67a8456`` the three trials miss at seeds 1 to 3. The write restarts capture without ``reg_error``, ``STATUS[4]`` stays clear and capture still runs.

Mutants
=======

The mutant check draws, at each level, 30 mutants over all modules and 20 in control logic, and the draw stays fixed while the RTL expressions stay as they are. The partition's mutants change the partition module, so they act in all four partitions of the top, on lane n, n+6, n+12 and n+18 alike. Below are the survivors of the draw as it stood at RTL freeze, and what answers each of them now.

.. list-table::
   :header-rows: 1
   :widths: 8 10 42 40

   * - number
     - level
     - mutant
     - caught by
   * - 11
     - partition
     - ``word_1`` of lane 5's aligner is never reset
     - cannot be caught, see below
   * - 17
     - partition
     - ``restart`` stuck at 0 in lane 5's ``lock_now``
     - cannot be caught, see below
   * - 24
     - partition
     - bit 2 of lane 1's write pointer inverted in the clocks without a write
     - ``deskew``: lane 1 locks again one clock earlier. The bit flips an odd number of times across the changed tick spacing, so lane 1 reads the wrong crossing.
   * - 96
     - partition
     - lane 0 takes a new candidate phase in every search clock without a match
     - ``deskew``: lane 0 locks again at its old position. While searching, the mutant writes an entry every clock, so lane 0 comes back on the wrong crossing.
   * - 100
     - partition
     - lane 4 records every marker while armed, not only the first
     - ``realign``: a second marker one crossing later moves lane 4's read pointer by one.
   * - 103
     - partition
     - lane 0's match count goes from 1 to 3
     - ``errors``: lane 0 locks on three training frames (and ``latency`` catches it too).
   * - 106
     - partition
     - lane 3's match count is left at 1 when it locks
     - ``errors``: after losing lock, lane 3 locks again on three training frames (and ``latency`` catches it too).
   * - 107
     - partition
     - lane 4's align restart does not clear the match count
     - ``latency``: lane 4 locks on frames that straddle the restart, while its twin lane 17 does not.
   * - 4
     - top
     - clock of entry 0's gate in partition 0, lane 4, inverted
     - ``deskew``: the entry loads half a clock early, so a read in the entry's last clock gets the next crossing. Lane 4 reads there after it locks again one clock later.
   * - 19
     - top
     - first stage of the slow-control reset synchronizer stuck at 1
     - ``sc_reset``: the front end leaves reset one ``sc_clk`` cycle early, and the first request after the release is acknowledged a cycle early.

In run S5 the ECO'd top's control draw left one survivor, mutant 93: ``realign_start`` stuck at 0 where it clears the deskew controller's crossing-start pipeline (``strobe_first``, ``first_pending``, ``first_delay``, ``crossing_first``, ``valid_delay``). The released top's draw in the same run set it aside by rule. The mutant can only show when a realign starts in one of the five clocks between a collection and the first strobe of the new phase, which no run drove. The ``realign`` run now ends with ``realign_after_collection`` for it. After a clean realign, a ``fast_realign`` is placed in each of those five clocks, one trial per clock, from the bench's marker timing and the two clocks from the edge that samples ``fast_realign`` to the start of the realign (the specification gives no such figure). Every frame must stay invalid until the crossing two after the next marker, which must carry count 2, and the strobe must not move. With the mutant, the crossing two after the first marker comes out valid with count 2 when the second realign starts three, four or five clocks after the collection.

The mutant check of run M1 (``signoff run signoff/tfb_top.toml --only mutants`` on the RTL of release 1.2, ``runs/m1_mutant_realign.rst``) caught 30 of 30 and 20 of 20 in control, but it set mutant 93 aside by rule again, without proof, and drew another, so no run of that check has simulated it. Its stated rule (a RAM's idle pins, unused reads, order of words or scan mode) does not fit this mutant, which changes ``link_data``. We therefore applied it by hand to a copy of the RTL (``tests/cases/mutant_realign_start.patch``) and ran the ``realign`` run in the same run:

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - simulator
     - sign-off bench (Verilator)
   * - as is
     - with ``realign_after_collection``
     - BENCH PASS
     - pass, 12 of 12 runs
   * - mutant 93
     - with ``realign_after_collection``
     - BENCH FAIL first valid crossing 3298, expected 3330
     - fail, ``test=realign`` only
   * - mutant 93
     - before it
     - BENCH PASS
     - not run

In the simulator the mutant also fails the run at seeds 2 to 8, which the RTL as it is passes.

That hand patch is wider than the mutant that the check drew in run S8. The check's mutant 93 holds ``realign_start`` at 0 only in the select of ``strobe_first``'s multiplexer (``mutated.v`` of S8: ``assign _21393_ = _17351_ & ~(_21457_[93]);`` ahead of ``strobe_first``'s D input), while the other four registers still clear. Run E4 repeated the check's own run of it (``runs/93.log.cmd``, the ``remap`` run with ``+signoff_mutant=93``), which printed BENCH PASS as in S8, and ran the other eleven runs the same way: all twelve pass, with the same printed lines as without the mutant. A copy of the RTL with only that change (``strobe_first <= strobe_due & first_pending`` in the clear) passes all twelve runs in the simulator too. The mutant differs only when a realign starts exactly three clocks after a collection. Its stale first flag then reaches the source register at a load where ``crossing_valid`` is already 0 and the staged crossing has been dropped, so no frame is valid and the counter does not move. A probe bench that printed every output of ``tfb_top`` in every clock saw identical traces with and without the mutant over 14,682 clocks, with that state reached. The mutant changes no output, so no test can catch it. The check's proof of it ran out of frames (``No output failed in 7 frames``, ``Reached limit on the number of timeframes (8)``) and its second proof ended without a verdict, so the check counted a survivor. In run S11 (release 1.5) the check drew the same mutant as number 94 and proved it equivalent, so it counts no survivor. ``make bench-mutant`` stays as the check of the wider hand patch. It also runs the ``capture`` run against the hand patch that moves the register file's last slot to 171 (``slot_limits`` above), which must fail as well.

Mutants that cannot be caught
-----------------------------

Mutant 11 changes only the value that ``word_1`` holds during reset and up to the first clock after it. Each 36-bit compare window covers all of ``word_1`` and ``word_2``. In the first clock after reset ``word_1`` is still 0, and in the second clock ``word_2`` is 0. The training frame holds no run of more than five zeros, so no window can match while the old value passes through. The aligned word is cut at the candidate offset, and the candidate is reset to none. No port can see the difference.

Mutant 17 lets ``lock_now`` rise in a clock with ``restart``. The restart still wins for ``locked`` and the match count, so the only change is that the match register clears instead of loading the compares of that clock. ``lock_now`` needs a match at the candidate offset in the match register, so the history held the training frame one clock earlier. For the current window to match as well, the training frame would have to agree with itself shifted by 1 to 23 bits, and it differs from every such shift in at least 7 bits. The compares are therefore all 0 in that clock, and both designs load 0. The mutant check now sets this mutant aside by its own rule and draws another in its place.

Known gaps
==========

* A realign that starts in the clock of a source register load, while playback runs or while its first crossing is staged, sent that played crossing as a valid frame in releases 1.3 and 1.3.1 (design review S3), so such a meeting does leave a trace at the ports. ``realign`` now drives it with ``realigning`` rising in the clock before the load, in the clock of the load and in the clock after it, for steady and for staged playback, and judges every frame from two loads before the realign to four after its first crossing. ``command_race`` drives written capture and playback starts against ``fast_realign`` from T-1 to T+2 and together with the realign bit (``start_meets_realign``).
* In release 1.0 the playback-refused bit was not checked after a start refused during a realign, and ``fast_playback`` there did not set it. Release 1.1 sets it and ``realign`` checks both starts. Only one middle clock of a realign is driven, and ``fast_capture`` only in its first clock.
* From release 1.3.1 ``playback_after_strobe_move`` drives playbacks after strobe moves of 1 and 2 clocks and a first played crossing at the stored marker slot. Its timings stop two clocks after the clock in which the realign ends. Later timings, the register-port playback start there and playback stops in the waiting clocks were worked only in the review's harness (design review, Playback after a strobe move).
* The meetings of design review S1 and F1 are driven from release 1.4 (``capture_in_stretch``, ``sram_meets_playback``). S1 is driven for a strobe move of 1 only. The move-2 case was worked only in the review's harness.
* The trials of ``sram_meets_playback`` and ``capture_in_stretch`` place their pulses from the ``clk`` and ``sc_clk`` edge times and the handshake's depth, not from a signal inside the block. A change of the handshake's depth would shift them, and an ``sc_clk`` edge that falls exactly on a ``clk`` edge is not handled. Only SRAM 0 row 510 is used, and live frames are not checked in those trials.
* In ``realign_against_playback`` a frame loaded at the edge at which ``realigning`` rises is taken as one of the old crossings and may be valid, which the specification does not state for that one clock. The strobe does not move in these trials, and they use one playback start slot and length. The realign run varies little with the seed, since its lane delays are fixed.
* ``playback_unaligned`` drives one start slot, one length and one ``fast_playback`` timing, with a spread of 26 clocks on one lane, and the same edges at every seed. Playback while the lanes lock after a reset, a reset during such a playback and a register-port playback start in that state are not driven.
* Only lane 4 reads an entry in its last clock, so an inverted gate clock on another lane's entries would survive. Likewise only lanes 0, 1 and 4 lock again without a realign.
* The ``sc_reset`` timing check compares two plain accesses. It relies on the ``clk`` side answering within one ``sc_clk`` period (8 or 9 clocks, about 75 ns, at the specified clocks). At a much slower ``clk`` the comparison would no longer hold.
* The sustained workload (``workload``) without a variant runs no capture or playback, so no SRAM is selected there and sign-off's power figure has every SRAM clock gated off from release 1.3 on. The figures with the SRAMs working come from the capture and playback variants, which sign-off's bench check does not run (it runs the twelve runs of ``design.json``). Their frames and rows were checked in the simulator when the figures were made.
* The gearbox's frame register holds a part frame between frame ticks from release 1.3, and no run looks at it there, since nothing else does. Its equality with the shifting register at every locked frame tick rests on the runs that lock lanes at every offset and phase and on the review of the change (design review P5); no sequential proof was run.
* The capture checks expect ``CAPTURE_OLDEST[8]`` only after 171 writes, while the interface sets it once all 170 slots are written. No run captures exactly 170 crossings, so that boundary is not driven.
* The new trials of release 1.5 use the default slot map when they compare a re-enabled lane with the others, one enable set (every third lane) for the write before a marker crossing, and one trial for a written playback start at the end of a triggered capture. Their extra markers come 12 to 20 crossings after an orbit marker, below the 18 crossings that the second collection needs, which is harmless because their realigns are armed well before the marker and never need a second collection. ``capture_restart`` accepts a marker crossing loaded within three clocks of the stop's take cycle in either slot.
* ``playback_start_meets_loop`` drives one loop length and one pair of start slots, and no loop's end near a crossing that a realign stretches. ``lane_enable_while_unlocked`` reads ``STATUS`` once while the block waits for the lock, shortly after the write. ``lane_enable_in_collection`` places its writes after the markers of group E alone, and does not drive a write between s and the first marker or in the clocks around W.
* ``slot_limits`` writes 170, 171 and 255 above the limit, not 172 to 254, and writes ``PLAYBACK_START`` only while playback is stopped, so no loop's end takes a value above 169 that was written during playback. Its playbacks judge the played slots but not the crossing counts or the regenerated markers, and its triggers fall at slot 29 or 30 at every seed. No run writes ``PLAYBACK_LENGTH`` with 0 or a value above 170, so the limits of that register (0 acts as 1, above 170 as 170) are not driven. A copy of the RTL whose longest loop is 171 slots passed all twelve runs at seed 1 (run V4). The interface also gives no rule for a ``MARKER_ROW`` slot above 169.
