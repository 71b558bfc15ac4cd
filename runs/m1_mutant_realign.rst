================================================
M1: the realign run against the deskew mutant 93
================================================

Run S5's ECO'd top left one control mutant alive, mutant 93: ``realign_start`` stuck at 0 as the condition of the branch that clears the deskew controller's crossing-start pipeline (``rtl/tfb_deskew_controller.sv``, line 148). It can only show when a realign starts within the five clocks between a collection and the first strobe of the new phase, and no run put one there.

The ``realign`` run now ends with ``realign_after_collection``. After a clean realign, a second ``fast_realign`` is sampled one to five clocks after the collection's edge, one trial per clock. The bench then expects every frame to stay invalid until the crossing two after the next marker, which must be the first valid frame and carry count 2, with counts rising after it and the strobe where it was. The run took 87 us of simulated time against 78 us before (0.63 s under Verilator).

Results
=======

M1 ran on the RTL of release 1.2 (commit ``670caa2``), on 25 December 2026.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make sim TEST=realign``, seeds 1 to 8
     - BENCH PASS
   * - ``signoff run signoff/tfb_top.toml --only bench``
     - ``PASS bench 16 of 16 items passed, 430 s``
   * - ``signoff run signoff/tfb_top.toml --only mutants``
     - ``PASS mutants``, 30 of 30, and 20 of 20 in control
   * - ``make bench-mutant`` (mutant 93 applied by hand, ``tests/cases/mutant_realign_start.patch``)
     - ``BENCH FAIL first valid crossing 3298, expected 3330``
   * - the same, under sign-off's Verilator bench
     - ``FAIL bench 15 of 16 items passed``, ``test=realign`` only
   * - mutant 93 with the bench before ``realign_after_collection``
     - BENCH PASS

The mutant check set mutant 93 aside without simulating it, as it did for the released top in S5::

    note: control: set aside by rule, without proof, and redrawn: 93, 102. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    93,control,set aside,,"rtl/tfb_deskew_controller.sv:148: u_deskew_controller.realign_start stuck at 0 ..."

That rule does not fit this mutant, which changes ``link_data``, and S5's ECO'd draw had simulated it. No run of the sign-off's mutant check can therefore show it caught, so the mutant stands as a patch in ``tests/cases`` and ``make bench-mutant`` runs the ``realign`` run against it in the simulator (``make signoff`` and CI run it too).

What the mutant does
====================

With the mutant, the crossing count after the second realign is 2 in every trial, as it should be. What changes is that the crossing two after the first marker comes out as a valid frame with count 2 while the second realign runs, in the trials whose realign starts three, four or five clocks after the collection. Trials one and two pass even with the mutant. The bench catches it through the valid bit and the first valid crossing, not through the count. The specification gives no delay from ``fast_realign`` to the start of a realign, so the bench places the five pulses by its own figure of two clocks.
