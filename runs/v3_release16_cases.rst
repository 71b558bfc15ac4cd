V3: release 1.6's cases on release 1.5's RTL and on the mended RTL
===================================================================

Release 1.5 was driven from the ports of ``tfb_top`` against the interface, the specification and the requirements, and three faults came out: a lane enabled while another enabled lane is unlocked (design review G11), a ``LANE_ENABLE`` write that changes the lane set during a collection (G12), and a ``PLAYBACK_START`` write whose T+1 starts playback or ends a loop (G10, until then listed as a known fault). The bench took each as a group of trials, with the expected frames, registers and played slots worked out from the rules that the interface states from commit 932bf18, and ran them on release 1.5's RTL (``rtl/`` at commit c4cd195) and on the mended RTL (commit c2ef1f2).

The runs were made with ``make sim TEST=NAME SIM_SEED=N`` for the twelve runs of the bench at seeds 1, 2 and 3, and once through sign-off's bench check (its own simulator, seed 1).

What missed on release 1.5
--------------------------

Every group misses on release 1.5 at seeds 1 to 3. Shortened seed-1 lines:

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - trials (run)
     - row
     - seen on release 1.5
   * - ``lane_enable_while_unlocked`` (``deskew``), 2 trials
     - G11
     - both miss. With another lane unlocked: ``frame of load 5798 valid, STATUS[0] 1``, and of 126 valid frames after the write 111 carry lane 5 on another crossing than lane 13 (lane 5 on crossing 1911, lane 13 on 1920). With the added lane itself unlocked, it carries zero cells in 115 of 130 valid frames
   * - ``lane_enable_in_collection`` (``deskew``), 8 trials
     - G12
     - the six that drop group L at m+10 to m+15 miss: ``first valid frame at load 8881 with crossing 2951, count 2 and latency 14 ... DESKEW_SPREAD 9`` at m+10, up to latency 19 and ``DESKEW_SPREAD`` 14 at m+15. The two that enable a lane during the collection pass there
   * - ``playback_start_meets_loop`` (``capture``), 28 trials
     - G10
     - four miss: ``fast_playback`` at T+1 plays ``0-19 0-19`` (loop M) with 42 counts off, the loop end with T+1 at L-6 does the same, and the sweeps read ``OOOOOMNNNN`` and ``NNNNNNNNMOOOOOOO``

On the mended RTL
-----------------

All twelve runs pass at seeds 1, 2 and 3 (36 of 36) on commit c2ef1f2 with the trials of commits 3bce0eb and c37599d, where the second states the loop-end sweep exactly (``NNNNNNNNOOOOOOOO``, the change between T+1 at L-7 and L-6) and reads ``STATUS[1]`` while the block waits for the lock. Sign-off's bench check passes 16 of 16 items, with 31.3 s of simulation against its 40 s budget (25.1 s before the new trials). The ``STATUS[1]`` check was seen to fail once on a copy of the RTL that reports a realign running whenever the block is not aligned.

The partition's RTL is unchanged (``rtl/`` differs from release 1.5 in ``tfb_deskew_controller.sv`` and ``tfb_playback.sv`` alone).

What went unchecked
-------------------

``lane_enable_in_collection`` places its writes after group E's markers only, not between s and the first marker or around W. ``playback_start_meets_loop`` drives one loop length, one pair of start slots and no loop end near a crossing that a realign stretches. ``STATUS[1]`` is read once after the write, not again before the lane locks. Seeds 1 and 3 draw the same request timing in the capture run.
