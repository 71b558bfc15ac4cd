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
     - Each reset reaches the other domain through a synchronizer and clears the handshake on both sides, a request is answered with ``reg_error`` when the main reset asserts two or more ``sc_clk`` cycles before its acknowledge, and each reset lasts at least three ``sc_clk`` periods.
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
     - ``sram_rules``

Changes after the first layout
==============================

These rows come from the top's placement and global routing (runs T2 to T4) and change the floorplan or the control pipelines. Each was worked through against the runs before it was adopted.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - At 3,016.6 x 1,574.88 um the top does not route. About 830 wires cross the SRAM field through a 193 um channel, and the crossbar slices fill a 400 um column at 55%.
     - high
     - The outline grows to 3,634.0 x 1,816.96 um (2.0:1, 6.60 mm2) with a 434.7 um middle channel and a 977 um logic column. Every group of cells gets a region sized for 55% of its placed area, with routing channels between the slices.
     - runs T3 and T4, ``make check-floorplan``
   * - L2
     - Each slice's select registers loaded from the slot map through a 3:1 multiplexer and wires across the whole column in one clock, -0.93 ns at placement.
     - medium
     - Each selector reads the map into an early select register a clock ahead, and the slices copy it. The commit moves one clock earlier in the crossing, so it still falls between word 2 and the next word 0.
     - ``remap``, ``latency``, ``workload``
   * - L3
     - The synchronized main reset reached the framers at the east end and the partitions at the west edge in one clock, -3.7 ns of recovery at placement.
     - medium
     - The framers and the partitions take it from registers of their own, one clock later. Nothing they hold is read in that clock, and in test mode the pin drives them as before.
     - ``main_reset``, ``both_reset``, ``make check-four-state``
   * - L4
     - The slot map's read word gathered all 672 shadow bits in one place, which kept the map from being placed beside the selects that it feeds.
     - low
     - Each link's entry is read into a register beside it, and the link is chosen a clock later. Slot-map reads answer one clock later, far inside the port's bound.
     - ``remap``

Testbench findings
==================

These cases were found by the testbench after the RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The register file judges a ``COMMAND`` write's capture or playback start one clock before the capture unit takes it. A fast command taken in between (``fast_playback`` before a capture start, ``fast_capture`` before or with a playback start, ``fast_realign`` before either) makes the capture unit drop the start, and the write is acknowledged without ``reg_error``.
     - medium
     - RTL: the capture unit judges the start in the clock that it takes it, after that clock's fast commands, and a start that it refuses is answered with ``reg_error`` (``start_refused`` into the register file's response).
     - ``command_race``: each fast command at every clock of a window around the write
   * - V2
     - ``fast_playback`` during a realign is ignored without setting the playback-refused bit, so commissioning software cannot tell that the playback it asked for never ran. On release 1.0 the bench fails with "STATUS bit 9 (playback refused by fast_playback in the first clock of a realign) is 0, expected 1", and likewise for the middle and the last clock.
     - medium
     - RTL, as the functional ECO ``playback_refused_realign`` on release 1.0's top: ``playback_refused`` in the capture unit also holds when ``fast_playback`` meets ``realigning``. One ``a21o`` gate and one buffer are added to the routed top.
     - ``realign`` (its second part, ``playback_realign``): ``fast_playback`` in the clock before a realign, in its first, a middle and its last clock and in the clock after it, a register playback start during a realign, and the bit's clear
   * - V3
     - A ``fast_playback`` seen in the clock after a realign starts playback in time for the realign's first crossing, and that frame's crossing count carries on from the count that the realign held instead of 2, because the source register never marks a played crossing as the first. On release 1.2 the ``realign`` run fails with "played first valid frame at 8971 carries count 9, expected 2", and likewise in the new trial one clock after the realign's last clock.
     - medium
     - RTL, as the metal-only ECO ``realign_playback_count`` on release 1.2's top: ``source_first`` takes ``crossing_first`` at a played load as well, so the counter loads 2 there. One ``a21oi`` and one inverter of spare cluster 041 make the change.
     - ``realign``: the frame monitor checks the count of a played first frame, and ``playback_after_realign`` drives ``fast_playback`` in each clock from the realign's last clock to the clock after the load of its first crossing

Spare cells
===========

The spare cell plan of release 1.2 was reviewed in the same way, from the requirements and the plan's spare cell section, with the placement script and the floorplan check at hand to work cases on.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Reaching every buffer and inverter of the top within 100 um as well took 205 clusters (3.2% of the cell area) on a placed top, against the 2% bar, because the repair strings them along the pin channels, the middle channel and the SRAM field. Both bars cannot hold for them.
     - medium
     - None in the layout. The reach counts logic cells without buffers and inverters, the plan says why, and the floorplan check reports the buffers and inverters beyond 100 um (3,639 of 20,876 in run R1). A fix at one takes the nearest cluster's ``buf_4``.
     - floorplan check, ``repeaters_beyond_spare_reach``
   * - W2
     - Clusters planned inside the framer and SRAM regions joined no group, and legalization pushed them out, one by 134 um. Run R0 then had 798 logic cells beyond 100 um (up to 165.5 um at the framers' ``link_data`` registers), 47 scattered cluster cells and two centres 5.7 um apart.
     - high
     - A cluster joins the group of the region that holds its centre, and any other cluster keeps out of every region. Its cells go FIRM on free sites round the centre, and the top's inclusive groups keep their spares when their buffers are released.
     - floorplan check (spread, spacing, reach), run R1
   * - W3
     - A 90 um plan left three logic cells at up to 103.4 um and 26 beyond 90 um in run R1, because detailed placement and its repair still move cells after the plan.
     - high
     - The plan reaches 85 um.
     - floorplan check, runs R2 and S6
   * - W4
     - At 7 of the partition's 14 clusters in R1 the nearest register is behind a clock gate, and at 9 none of the ten nearest registers has a reset pin, so "the nearest leaf net" and "the reset net of those registers" gave a gated clock or no reset.
     - medium
     - The fix procedure takes the nearest leaf that no gate drives, the level's reset tree, or the tie cell's ``HI``, and counts the leaf's added load. Hold at ff is run again after a fix.
     - specification only; no fix has been made
   * - W5
     - The project's only ECO script adds cells and repair buffers, so no scripted path to a metal-only fix exists.
     - high
     - ``flow/eco/spares.tcl`` builds the edit list's gates from free spares by query and changes only metal and vias (release 1.2.1). A new register or a timing repair with spares is still made by hand.
     - ECO ``realign_playback_count``, sign-off frozen check with ``base_layers``, run E3
   * - W6
     - The four-state reset check ran on the RTL only, which holds no spares.
     - medium
     - ``make check-four-state FOUR_STATE_NETLIST=final`` runs it on both levels' gate netlists, ``scan_out`` left out because the chain ends have no reset.
     - ``make signoff`` and CI
   * - W7
     - The buffer's 0.23 ns at 200 um holds for a light partition input only. ``lane_enable`` carries 77 fF in the partition's slow view, which gives 0.53 ns.
     - low
     - The plan gives the worst input's figure, which is still inside the 1.0 ns limit.
     - specification
   * - W8
     - The reach was planned and checked on the placed database. On release 1.2's final top, four logic cells that the closure repair made after placement (``remap31139``, ``remap35854``, ``remap35856``, ``remap35911``) lie 101.9 to 123.0 um from every cluster centre. Found when the floorplan check first ran on a final layout, in run E3.
     - low
     - None in release 1.2, whose cells a metal-only ECO cannot move. The floorplan check now runs on the final layout too (``FLOORPLAN_STAGE=final``), and the miss stands in ``signoff/pending``. A later base should plan the reach with room for the repair after placement, or check it again after routing.
     - floorplan check on the ECO'd top, pending row

Power recovery
==============

The power plan of release 1.3 (run B1) was reviewed by a reviewer who had only the specification and the plan, and who worked cases through function, scan, timing at the boundaries, hold at ff and the clock report. No fault was found in those, and the findings (P1 to P4) are in the plan's figures and in one reason. The plan's amendment (the word-by-word gearbox and the slice pairs in the floorplan) was reviewed the same way by a second reviewer (P5 and P6).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The SRAM row is 26.71 mW, 3.34 mW per macro, of which 8 x 3.32 mW is clock energy. The rest, and the eight new gates, stay, so the gain is about 26.5 mW, not 26.7.
     - low
     - The plan gives -26.5 mW.
     - power breakdown before and after, sign-off power
   * - P2
     - The select registers' net gain is 7.7 - 1.5 + (1 to 2) mW with a centre of 7.7 mW, not "about 8", so the total is about 39.3 mW and the expected figure about 200.7 mW.
     - low
     - The plan gives -7.7 mW (-7.2 to -8.2) and the total from those figures.
     - power breakdown before and after, sign-off power
   * - P3
     - The partition's share of clock-pin power on enabled registers without a gate was quoted as 30.6% of 1.5 of 5.0 mW, which is 30.0% in those rounded figures.
     - low
     - The plan quotes 1.51 of 4.95 mW.
     - power breakdown
   * - P4
     - The plan left the tree's depth because the partitions' own insertion set it. A partition's 1.28 ns of insertion only sets how early its clock pin is fed, which accounts for none of the 3 ns above it in the top's 4.264 ns.
     - low
     - The reason is now the gain: levels 1 to 14 of the tree take 4.2 mW, against the risk of rebalancing the boundaries that hold at ff rests on.
     - power breakdown (tree by level)
   * - P5
     - The gearbox loaded word by word holds the same frame as the shift register at a frame tick only if the candidate phase has not changed in the three clocks before it. In an unlocked lane whose candidate moves from phase 001 to 010 after clock 7, the register holds {word 6, word 8, word 9} at the tick in clock 10, where the shift register held {word 7, word 8, word 9}, and a stale marker bit could reach the deskew line.
     - medium
     - None in the RTL: the gearbox's deskew entry is zero while the lane is unlocked (cells and marker), as the specification's word aligner section requires, and parity and sync are read only while locked. A lane locks nine clocks or more after its candidate last changed, and the search state is not clocked while it is locked. The claim is now stated for locked lanes.
     - ``latency`` (each lane as the latest at each frame phase, align restarts that cut a match count), ``deskew`` (lanes 0, 1 and 4 lose lock and lock again), ``errors`` (three and four bad sync headers, every lane out of lock and three or four training frames after)
   * - P6
     - The specification's clock-gating, size, crossbar and floorplan sections still describe one select register per slice and leave out the new gates.
     - low
     - The specification describes release 1.3's gates, the shared select registers and the word-by-word gearbox.
     - specification

Playback after a strobe move
============================

The fix of release 1.3.1 (``eco/playback_after_strobe_move/rtl.patch``) was reviewed by a reviewer who had only the specification and the patch. The reviewer worked the cases cycle by cycle on the patched RTL, with a harness of directed trials around ``tfb_top``: strobe moves of 0, 1 and 2 clocks with ``fast_playback`` and the register-port playback start sampled in each of the seven clocks after the realign ends (42 trials), a first played crossing at the marker slot (6), playback stops in the waiting clocks (15 and 60), realigns that fail or restart while the playback waits (36), resets in those clocks (18), capture started just after the realign (93) and playback after a failed realign (7). The rows below are the faults shown with a failing case. In the notation of the rows, c is the clock of the collection, the realign ends at edge c+1, and the new strobe phase loads the source register at c+7, c+10 and c+13.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Move 2, a capture start in c+1 and ``fast_playback`` sampled at c+3. Capture takes the stretched crossing at c+2, and its write holds SRAM port 0 from c+3 to c+5. The six-clock rule asks for the first played load at c+10, whose three rows must be read from c+4 to c+7, so two free port cycles would have to carry three reads. The same holds for move 1 with the sample at c+4.
     - low
     - The rule cannot hold with one port. The first fetch waits while capture still writes (both write registers loading), and the first played crossing comes one crossing later, at c+13, as in release 1.3. The specification's playback section states the exception.
     - ``realign`` run, trial ``capture_in_stretch_move1`` (from release 1.4, move 1 only; the move-2 case cannot be formed from the ports)
   * - S2
     - The first version of the patch held the fetch back on ``write_load[0]`` alone. A register-port write to SRAM 0 accepted in the clock of ``fast_playback`` then cut the first fetch, and the first two played crossings took mixed rows, with the loop one slot late after them.
     - low
     - The fetch waits only when the write registers of SRAM 0 and SRAM 1 both load, which only capture does. The write itself is dropped and acknowledged without an error, as in release 1.3. That race is older than the change, and release 1.4 mends it (F1 below).
     - review harness (the patched copy plays the right slots again), and from release 1.4 ``command_race``, trials ``sram_meets_playback``
   * - S3
     - ``fast_playback`` sampled at c+1 and ``fast_realign`` sampled at c+4: ``realigning`` rises in the clock of the load at c+7, when the staged crossing is still selected, so that crossing is sent as a valid frame while the realign runs. Steady playback shows the same when ``fast_realign`` is sampled at a load edge. Release 1.3 does the same.
     - medium
     - Not in release 1.3.1: selecting the staged crossing only while playback does not end (``play_load = staged && !playback_end``) clears all seven failing trials in the review harness, but it changes the select of every source register bit, which the ECO's netlist comparison could not yet rewire (run E4). Release 1.4 makes that change in the RTL.
     - ``realign`` run, trials ``realign_against_playback`` (from release 1.4, run V1)

Release 1.4
===========

Release 1.4 takes release 1.3.1's change into the RTL and fixes S2 and S3 of the previous section at their cause. Its RTL was then reviewed by a reviewer who had only the specification and the changed RTL, and who worked the cases of S1, S2 and S3 cycle by cycle with a harness of directed trials around ``tfb_top`` (realigns one clock before, in and after a played load, steady and staged, over strobe moves of 0 to 2 and stops and resets in the waiting clocks, about 120 trials in all; SRAM reads and writes against ``fast_playback`` from two clocks before to eight after the access, at three strobe phases; capture in the stretched crossing; ``fast_capture``, both resets and capture and playback meeting around them). No fault of the change was found. The one fault shown is older, F2 below. Not worked were the register-port realign and playback start in these cases, a slot-map commit in the realign clock, and both resets together. The outcome of S2's meeting had to be chosen first. Either the write is performed, or its acknowledge carries ``reg_error``. We chose to perform it and to refuse the ``fast_playback``, because the port already refused ``fast_playback`` while an access was in flight from the next clock on, so the rule only moves one clock earlier, and the refusal stays visible in the sticky playback-refused bit. An error response would instead have asked software to repeat a write that the port had taken.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A register-port ``SRAM_DATA`` write taken by the register file in the clock that samples ``fast_playback``. Playback starts, since the access reaches the capture unit one clock later, and the write waits for a free SRAM cycle. When the first fetch takes the port in the clock that issues the write, the write is lost, and ``reg_ack`` comes without ``reg_error``.
     - medium
     - The capture unit treats the access as in flight from the clock in which the register file takes it, so ``fast_playback`` in that clock is refused like one a clock later. The write is performed (specification, commands that meet on the SRAMs).
     - ``command_race`` run, trials ``sram_meets_playback`` (run V1)
   * - F2
     - Playback while the lanes are not aligned: after a failed realign, or after ``rst_n`` before any realign, ``fast_playback`` sends played frames marked valid, with a crossing count that no realign loaded. The specification said both that played frames are valid and that frames stay invalid until a realign succeeds.
     - low
     - No change of the RTL. Playback serves the back end's commissioning, which may run without the front end, so the specification now says that played frames are valid whatever the state of the lanes, and that the invalid-frame rules of resets and failed realigns hold for frames from the lanes.
     - ``realign`` run, trials ``playback_unaligned``

Release 1.5
===========

Release 1.4 was driven from the ports of ``tfb_top`` against the interface and the specification, and five faults were shown with legal input. In the rows, s is the edge that samples ``fast_realign`` and T the take cycle of a register request (``interface.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Capture runs and a source register load falls at s+2. Its frame goes out valid, since the realign clears the valid bit one load later, but capture stops in the clock in which ``realigning`` rises and does not write it.
     - medium
     - Capture stops one clock after ``realigning`` rises, so the loads up to s+2 are valid, captured and played, and none after them.
     - ``sram_rules`` run, trials ``realign_ends_capture``
   * - G2
     - A capture start while capture runs clears the slot under a write of the earlier capture still in flight, which then advances it. Slot 0 keeps a crossing from before the restart and the new capture begins at slot 1.
     - medium
     - A restart takes nothing in its own clock, and a write in flight at the restart ends in its old rows without advancing the slot or touching ``MARKER_ROW``.
     - ``capture`` run, trials ``capture_restart``
   * - G3
     - A written start was judged by the register file in T, a clock before the capture unit took it, against ``realigning``, which rises two clocks after s. A start with ``fast_realign`` at T+1 or T, or written together with a realign, was acknowledged without ``reg_error`` and stopped two clocks later. A written playback start refused by a realign left ``STATUS[9]`` clear, and starts were refused one clock after the realign or capture that refused them had ended.
     - medium
     - The capture unit judges every start, fast or written, in its own clock against a realign requested in that clock or the one before, or running. The register file refuses only conflicting command bits, and every refused playback start sets ``STATUS[9]``.
     - ``command_race`` run, trials ``start_meets_realign`` and ``register_playback_start_after_capture_end``; ``realign`` run, trials ``register_start_after_realign``
   * - G4
     - A lane left disabled through a realign and enabled after it read its deskew line through an old record, and one whose frames end after the latest enabled lane's is read in the clock of its write. It sent another crossing than the other lanes in valid frames, and no realign started.
     - high
     - A ``LANE_ENABLE`` write that enables a lane starts a realign when every lane then enabled is locked, so the lane takes part in the deskew before its cells reach a valid frame.
     - ``deskew`` run, trials ``lane_enable_after_realign``
   * - G5
     - A ``LANE_ENABLE`` write in the three clocks before the load of a marker crossing. The source register counted markers against the new enable, while the partitions had made them with the old one, so the counter did not restart and the agreement error was set.
     - medium
     - The source register counts markers against the enable delayed by three clocks, the one that the partitions applied to the loaded crossing.
     - ``errors`` run, trials ``lane_enable_before_marker``

The mended RTL was then reviewed by a reviewer who had only the specification, the interface and the changed RTL, and who worked the cases clock by clock with a harness of directed trials around ``tfb_top``: starts, fast and written, from two clocks before to three after ``fast_realign`` and a written realign, the table "Playback at the end of a realign" at strobe moves of 0 to 2 with its exempt case, capture restarts at each phase with and without a pending trigger, post counts ending near a realign, ``LANE_ENABLE`` writes that add and drop lanes near marker crossings, during a realign and with unlocked lanes, and resets in these clocks, about 130 trials in all. Not worked were spreads above 0, failed and second collections against starts, realigns started by lanes becoming locked, ``sc_rst_n``, ``SRAM_DATA`` accesses against starts, the slot-map commit, scan and the netlists. The faults shown are below. G9 is older than the change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G6
     - A ``LANE_ENABLE`` write that enables a lane, with every lane locked, and ``fast_playback`` sampled at T+1. The realign reached the start rules only through ``realign_start``, a clock later, so playback started, ended a running capture, and lost the load at T+1 from it.
     - medium
     - The deskew controller gives the capture unit its realign trigger of every kind, so that starts are refused from the clock of the trigger.
     - ``command_race`` run, trials ``lane_enable_realign``
   * - G7
     - A capture restart whose T+1 is the last clock of an earlier crossing's write, where that crossing carries the marker. The write set ``MARKER_ROW`` to its old slot, though it did not count.
     - low
     - ``MARKER_ROW`` ignores a write in flight in the clock of the restart.
     - ``capture`` run, trials ``capture_restart_in_marker_write``
   * - G8
     - ``fast_capture`` sampled at T+1 of a capture-start write while capture runs untriggered. The write restarted capture and the trigger was lost, without ``reg_error``, where the interface lets ``fast_capture`` win over the write.
     - low
     - A capture start is refused in the clock of a trigger, and the port answers with ``reg_error``.
     - ``command_race`` run, trials ``fast_capture_meets_capture_restart``
   * - G9
     - Playback with no lane enabled and ``MARKER_ROW`` valid. The played marker crossing did not restart the counter, since the markers were counted against the lane enables.
     - low
     - A played crossing's markers count on every lane.
     - ``capture`` run, trials ``playback_marker_slot``
   * - G10
     - A ``PLAYBACK_START`` write taken in clock T, and a playback start (``fast_playback`` sampled at T+1) or a loop's end in clock T+1. The sequencer takes the slot from the register and the first row from a copy that follows it a clock late, so that loop reads the rows of the old start slot on while it counts the new slot's numbers.
     - low
     - From release 1.6 the sequencer takes the start slot into a copy beside its row, both a clock after the register, so a start or a loop's end reads one value for both. A start sampled at T+1 or earlier, or a loop's end fetched in clock T+1 or earlier, plays the old start slot whole.
     - ``capture`` run, trials ``playback_start_meets_loop``

Release 1.6
===========

Release 1.5 was driven from the ports of ``tfb_top`` against the interface, the specification and the requirements, and two more faults of the deskew controller were shown with legal input, besides G10. W is the latest enabled lane's marker write of a collection (specification, Deskew).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G11
     - A ``LANE_ENABLE`` write that enables lane a while another enabled lane q is unlocked. The controller counted an added lane only while every enabled lane was locked, so no realign started, the frames stayed valid, and lane a was read through the pointer of its last record, nine crossings off the other lanes in 111 of 126 valid frames until the realign after q locked again. An added lane that is itself unlocked did the same once it locked.
     - high
     - Such a write clears ``aligned`` and the valid pipeline as a realign start does, so the frames loaded from T+4 are invalid. The realign that follows when every enabled lane is locked sets the lane's pointer with the others'.
     - ``deskew`` run, trials ``lane_enable_while_unlocked``
   * - G12
     - A ``LANE_ENABLE`` write that drops the lanes still missing from a collection, after the other lanes' markers. The collection was judged each clock against the present lane set, so it ended in the write's clock and the strobe was placed from there: a latency of 14 to 19 clocks against 9, and ``DESKEW_SPREAD`` of 9 to 14 against 4, until the next realign.
     - high
     - A change of the lane set while a realign runs, with T+1 up to W+1, voids that clock's result and restarts the collection with the new set and two attempts of its own.
     - ``deskew`` run, trials ``lane_enable_in_collection``
