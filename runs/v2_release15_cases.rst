V2: release 1.5's cases on release 1.4's RTL and on the mended RTL
===================================================================

Release 1.4 was driven from the ports of ``tfb_top`` against the interface and the specification, and five faults came out (design review G1 to G5). The bench took each as a group of trials, with the expected frames, slots and register values worked out from the rules that the specification and the interface state from commit ae7fd0b, and ran them on release 1.4's RTL (``rtl/`` at commit cf3a191) before and after the mend. A review of the mended RTL then found three more faults of the mend and one older fault (G6 to G9), which got trials of their own and a second change of the RTL.

The runs were made in the simulator with ``make sim TEST=NAME SIM_SEED=N`` for the twelve runs of the bench at seeds 1, 2 and 3, and once through sign-off's bench check (its own simulator, seed 1). Until commit fb5945c ``make sim`` passed its seed to the simulator alone and the bench ran with its own default seed, so runs at "other seeds" were the same run, unless the seed was also given as ``+seed=N`` (run V1 did this). ``make sim`` now passes both.

What missed on release 1.4
--------------------------

Every group misses on release 1.4 at seeds 1 to 3, 28 trials in all at seed 1. Shortened seed-1 lines:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - trials (run)
     - row
     - seen on release 1.4
   * - ``realign_ends_capture`` (``sram_rules``)
     - G1
     - with the last valid load at s+2, the newest slot holds the load three clocks earlier (``CAPTURE_OLDEST 157, slot 86 load 9414``, expected 9417); the trials at s+1 and s pass
   * - ``capture_restart`` (``capture``)
     - G2
     - 7, 6 and 7 of 10 miss at seeds 1 to 3: ``CAPTURE_OLDEST 000, slot 0 load unknown, slot 1 load 10812`` where slot 0 must hold 10812
   * - ``start_meets_realign`` (``command_race``)
     - G3
     - 8 of 10: a capture start with ``fast_realign`` at T or T+1 gets no ``reg_error``; a playback start refused with ``fast_realign`` at T-1 leaves ``STATUS[9]`` 0; a start written with the realign bit gets no ``reg_error``
   * - ``register_start_after_realign`` (``realign``)
     - G3
     - the six starts with T+1 = F-9 (playback and capture, strobe moves 0 to 2) are refused with ``reg_error``, where ``fast_playback`` at F-9 starts playback
   * - ``register_playback_start_after_capture_end`` (``command_race``)
     - G3
     - a playback start with T+1 one edge after a triggered capture's last load is refused, where ``fast_playback`` there starts playback
   * - ``lane_enable_after_realign`` (``deskew``)
     - G4
     - no realign after the enabling write, and all 247 valid frames after it carry the enabled lane on another crossing (lane 2 on crossing 1687 beside lane 7 on 1696)
   * - ``lane_enable_before_marker`` (``errors``)
     - G5
     - the marker crossing's frames carry count 12 instead of 0, and ``STATUS[8]`` is set, for the write at each of the three clocks before the load

The other trials of these groups pass on release 1.4, as the rules expect (starts at edges where release 1.4 already refused or took them, and the trials at s+1 and s of G1).

Besides the new trials, the bench's existing checks follow the mended rules, so they miss on release 1.4 too: ``lane_enable_write`` now waits for the realign that an enabling write starts, the strobe-move trials make their moves by disabling lanes, ``playback_realign`` samples its "before" ``fast_playback`` at s-1, since a pulse at s+1 is refused from this release, and the check of the first valid frame counts from the latest lane's marker.

The review of the mended RTL
----------------------------

The first mend is commit 67a8456. A reviewer who had only the specification, the interface and the changed RTL worked about 130 trials in a harness of their own (design review, Release 1.5) and showed four faults:

* G6. A ``LANE_ENABLE`` write that enables a lane starts its realign as ``fast_realign`` sampled at T+1, but the start rules saw the realign only a clock later, so ``fast_playback`` at T+1 started playback, ended a running capture and lost the load at T+1 from it.
* G7. A capture restart whose T+1 is the last clock of a marked crossing's write let that write set ``MARKER_ROW`` to its old slot.
* G8. ``fast_capture`` at T+1 of a capture-start write was lost, since the restart won, and the write got no ``reg_error``. Release 1.4 does the same.
* G9. With no lane enabled, a played marker crossing did not restart the counter. Release 1.4 does the same.

Commit 872fee3 mends them. The new trials (``lane_enable_realign`` and ``fast_capture_meets_capture_restart`` in ``command_race``, ``capture_restart_in_marker_write`` and ``playback_marker_slot`` in ``capture``) miss on the first mend: ``lane_enable_realign_playback_at_take_plus_1`` sees a realign with ``STATUS[9]`` 0, the three capture trials lose the loads up to T+3, ``capture_restart_in_marker_write_last_clock`` reads ``MARKER_ROW 177`` for 0x000, ``fast_capture_meets_capture_restart`` sees ``reg_error 0`` and no trigger at each phase, and ``playback_marker_slot_without_lanes`` counts ``s9:2 s10:3 s11:4`` through the marker slot. G8 and G9 miss on release 1.4 as well.

On the mended RTL
-----------------

On commit 872fee3 every new trial passes, and all twelve runs pass at seeds 1, 2 and 3 (36 runs). Sign-off's bench check passes, 16 of 16 items, with a build of about 90 seconds. ``make unit-equiv BASE=cf3a191`` proves every unit that the change does not touch equal to release 1.4's: ``tfb_lane_partition`` and the 15 other units (``tfb_byte_selector``, ``tfb_clock_gate``, ``tfb_crossbar``, ``tfb_deskew_line``, ``tfb_framer``, ``tfb_gearbox``, ``tfb_lane``, ``tfb_playback``, ``tfb_register_port``, ``tfb_reset_sync``, ``tfb_slot_map``, ``tfb_sram_512x32``, ``tfb_sram_port``, ``tfb_sync``, ``tfb_word_aligner``), each ``Verdict: EQUIVALENT``. The changed units are ``tfb_capture``, ``tfb_deskew_controller``, ``tfb_register_file``, ``tfb_source_register`` and ``tfb_top``.

What went unchecked
-------------------

The review did not work spreads above 0, failed and second collections against starts, realigns started by lanes becoming locked, ``sc_rst_n``, ``SRAM_DATA`` accesses against starts, the slot-map commit, scan or the netlists. The bench does not drive the move-2 case of S1, which the ports can now reach. The new trials' narrow points (one enable set, the default slot map, seeds 1 and 3 drawing the same timing in ``capture`` and ``command_race``) are in the test plan's known gaps. The ``PLAYBACK_START`` register is read one clock apart for a start's slot and row (``start_row`` follows the register a clock late), so a write in the clock before a start or a loop end mixes two values. That was seen by reading the RTL, is not driven by the bench, and is not changed in this release.
