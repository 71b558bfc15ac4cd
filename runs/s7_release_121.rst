S7: release 1.2.1
=================

S7 is ``make signoff`` with ``SIGNOFF_FLAGS="--release -j 6"`` and ``RUN=S7`` from a fresh clone of commit ``aea9743`` with an empty build folder. It rebuilt release 1.2's partition and top from synthesis with the released sources, made the metal-only ECO ``realign_playback_count`` on the top's final database by script (``make eco-function``), signed off the partition, the released top and the ECO'd top with the release bars, wrote the hand-off views of release 1.2.1 from the ECO'd top and timed them from their folder alone, and ran every own check on both tops. All 36 of its steps passed in 124 minutes, and ``git status`` in the clone showed only the two documents that the run generates (``doc/budgets.rst`` and ``doc/clock_report.rst``, committed after it). The hand-off views name commit ``aea9743`` without local changes, and the hand-off timing from their folder alone came within 4.0 ps of sign-off on all 24 figures of both levels.

A first start of the same run stopped when the build disk filled during the top's sign-off (old build folders of earlier releases took 90 GB). The partition's sign-off had passed. The folders were removed and the run was started again from a fresh clone, and that run is S7. The CI rehearsal of the same commit ran beside it and passed 29 of 29 steps in 23 minutes.

Report lines
------------

::

    SIGNOFF PASS tfb_lane_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tfb_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tfb_top_eco: 32 passed; not applicable: rebuilt, faults

The frozen check and the goals of the ECO'd top::

    frozen base_layers 0 changes
    frozen ports 0 changes
    frozen pins 0 changes
    frozen pin_order 0 changes
    frozen outline 0 changes
    frozen clock_tree 0 changes
    goals cells_added 0 (at most 0)
    goals cells_removed 0 (at most 0)
    goals cells_resized 0 (at most 0)
    goals cells_moved 0 (at most 0)
    goals nets_rerouted 9 (at most 9)

The mutant check of the top set mutant 93 aside by its rule again, so the ``tool:`` row stays::

    PASS  mutants      2 of 2 items passed, 2117 s
            note: control: set aside by rule, without proof, and redrawn: 93, 102. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

Before and after
----------------

Release 1.2 is run S6. The released top of S7 came out with the same figures as S6, and the ECO'd top is compared here.

.. list-table::
   :header-rows: 1

   * - figure
     - S6, release 1.2
     - S7, release 1.2.1 (ECO'd top)
   * - setup at ss, sign-off, function and shift (top)
     - +0.386 ns
     - +0.386 ns
   * - hold at ff, sign-off (top)
     - +0.097 ns
     - +0.097 ns
   * - flat timing setup / hold, both modes and corners
     - +0.265 / +0.102 ns
     - +0.264 / +0.102 ns
   * - clock insertion, top, ss
     - 4.264 ns
     - 4.264 ns
   * - skew within a partition / across the block, ss
     - 0.463 / 0.516 ns
     - 0.463 / 0.516 ns
   * - hold buffers, top
     - 1.55%
     - 1.55%
   * - static IR drop, top, VDD / VSS
     - 0.81% / 0.31%
     - 0.806% / 0.313%
   * - power, sustained workload, top with four partitions
     - 239.7 mW
     - 239.7 mW
   * - latency, clocks per frame
     - 9, 3.000
     - 9, 3.000
   * - spare cells of the top, used / free
     - 0 / 1,089
     - 2 / 1,087
   * - partition
     - setup +1.202, hold +0.137 ns
     - unchanged (same final DEF)

No figure moved by more than 50 ps or 2% of its limit. The fix adds one branch on a leaf of the ``source_load`` tree and two short nets beside the deskew controller. In the stage's own timing the worst setup path, which runs through that tree to the capture lane words, lost 1 ps (+0.265 to +0.264 ns), and sign-off's worst setup path lies elsewhere.

Own checks
----------

On the ECO'd top: the floorplan check on its final DEF (``FLOORPLAN_STAGE=final``) passed, with ``spare_041_aoi`` and ``spare_041_inv0`` counted as used, 1,087 spares free, 1.64% spare share and the four repair cells beyond reach listed in ``signoff/pending``. The equivalence proof of its final netlist against the patched RTL passed (``EQUIVALENT``), and so did scan shift through all 24 chains, the four-state reset of its gate netlist, the clock report (insertion 4.264 ns at ss, 0.463 ns within a partition, 0.516 ns across the block), the hold-buffer share (1.55%), its own timing at ss and ff (setup +0.264 ns, hold +0.074 ns) and flat timing across both levels in both modes (setup +0.264 ns, hold +0.102 ns). The budget tables and the clock report in ``doc/`` are this run's, from the ECO'd top. On release 1.2's top and the partition every own check passed as in S6, and ``make bench-mutant`` failed the ``realign`` run on mutant 93 as it must.

What was not checked
--------------------

The strobe-move case of the playback trials and the first played crossing at the stored marker slot are not driven (test plan, known gaps). The mapping script's timing repair with spare buffers and its clock join of a spare flop were not needed and are not scripted.
