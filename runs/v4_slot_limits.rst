V4: the slot limits of CAPTURE_POST and PLAYBACK_START
======================================================

The interface lets ``CAPTURE_POST`` and ``PLAYBACK_START`` hold any 8-bit value, which reads back as written, while a value above 169 acts as 169 for the capture and as 0 for playback. No run of the bench wrote either register above 169. A copy of the RTL whose register file takes 171 as the last slot (``tests/cases/mutant_last_slot.patch``) therefore passed all twelve runs of commit 5e23a37: ``CAPTURE_POST`` 170 then counts 171 crossings after the trigger and overwrites the trigger crossing, and ``PLAYBACK_START`` 170 and 171 play from row 510 on, so the frames carry rows 510 and 511, which no capture writes, and then rows out of their slots' order. ``make bench-mutant`` on that patch with the bench of 5e23a37 failed as a check, since the ``capture`` run printed ``BENCH PASS``.

The ``capture`` run now ends with ``slot_limits`` (commit 0179148), four captures with ``CAPTURE_POST`` 170, 171, 255 and 169 and four playbacks from ``PLAYBACK_START`` 170, 171, 255 and 169 over the last capture, which fills all 170 slots. The RTL is unchanged. The runs were made with ``make sim TEST=NAME SIM_SEED=N`` and once through sign-off's function checks at both levels.

Trials on the RTL and on two hand patches
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - trial
     - RTL
     - last slot 171 (``mutant_last_slot.patch``)
     - ``PLAYBACK_START`` above 169 acting as 169
   * - ``CAPTURE_POST`` 170
     - pass: ``CAPTURE_OLDEST 11e, slot 30 load 70545``
     - miss: ``CAPTURE_OLDEST 11f, slot 30 load 71055``
     - pass
   * - ``CAPTURE_POST`` 171
     - pass
     - miss: ``CAPTURE_OLDEST 120``
     - pass
   * - ``CAPTURE_POST`` 255
     - pass: ``CAPTURE_OLDEST 11d, slot 29 load 79659``
     - miss: ``CAPTURE_OLDEST 11f, slot 29 load 80169``
     - pass
   * - ``CAPTURE_POST`` 169
     - pass
     - pass
     - pass
   * - ``PLAYBACK_START`` 170
     - pass: ``frames L L 0-3 0-3 0-3``
     - miss: ``frames L L ? ? ? ? ? ? ? ? ? ? ? ?``
     - miss: ``frames L L 169-2 169-2 169-2``
   * - ``PLAYBACK_START`` 171
     - pass
     - miss, as for 170
     - miss, as for 170
   * - ``PLAYBACK_START`` 255
     - pass
     - pass (255 is still above that limit)
     - miss, as for 170
   * - ``PLAYBACK_START`` 169
     - pass: ``frames L L 169-2 169-2 169-2``
     - pass
     - pass

The seen values are seed 1's. Seeds 2 and 3 give the same passes and misses on all three. The ``capture`` run ends in ``BENCH FAIL CAPTURE_OLDEST slot 31, expected 30`` on the first patch and in ``BENCH FAIL CAPTURE_POST and PLAYBACK_START above slot 169: 3 of 8 trials missed`` on the second. The other trials of the ``capture`` run pass on both patches, so ``slot_limits`` is the group that catches them.

Sign-off and the other runs
---------------------------

All twelve runs pass at seeds 1, 2 and 3 (36 of 36) on commit 0179148. ``make bench-mutant`` passes on commit 2439afe, with the ``realign`` run failing on mutant 93's patch (``first valid crossing 3362, expected 3394``) and the ``capture`` run failing on the last-slot patch. Sign-off's function checks of the top (``--only lock,design,bench,coverage,mutants``):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 118 s
   PASS  mutants      2 of 2 items passed, 295 s
   lines     99.74 % (at least 90), 766 of 768 covered; not rtl/tfb_register_file.sv:273, rtl/tfb_register_file.sv:274
   all       100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control   100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

The partition's function checks pass the same way: bench 15 of 15, coverage 100 % of lines and branches, mutants 28 of 30 (survivors 12 and 19, the test plan's uncatchable pair) and 20 of 20 in control. The top's bench check reports 21.2 s of simulation for the twelve runs against its 40 s budget. The ``capture`` run grew from about 70,600 to 90,900 clocks (4.2 s in the check's simulator), mostly in the register accesses of the four captures.

What went unchecked
-------------------

The values 172 to 254 are not written, and no ``PLAYBACK_START`` above 169 is written while playback runs. The playbacks judge the played slots but not the crossing counts or the regenerated markers. The triggers fall at slot 29 or 30 at every seed. No run writes ``PLAYBACK_LENGTH`` with 0 or above 170, and the two uncovered lines above are those limits. A copy of the RTL with the longest loop at 171 slots (``MAX_LENGTH`` one above ``CAPTURE_SLOTS``) passed all twelve runs at seed 1. These stand in the test plan's known gaps.
