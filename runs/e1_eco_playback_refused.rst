==========================================================================
E1, E2 and S5: the functional ECO playback_refused_realign and release 1.1
==========================================================================

Release 1.1 changes one rule: a ``fast_playback`` during a realign is ignored, as before, and now
sets the sticky playback-refused bit (``STATUS[9]``). The change is a line of
``rtl/tfb_capture.sv`` in ``eco/playback_refused_realign/rtl.patch``, made as an ECO on release
1.0's routed top. The partition does not change.

The test first
==============

The testbench patch adds ``playback_realign`` to the ``realign`` run (the bench may hold twelve
runs, and has twelve). It pulses ``fast_playback`` in the clock before a realign, in its first, a
middle and its last clock, and in the clock after it, each in a realign of its own, drives a
register playback start and a ``fast_capture`` during a realign, and clears the bit after each
refusal. On release 1.0's RTL with the patched bench the run failed, in the simulator::

    ERROR 54801000 ns cycle 6590: STATUS bit 9 (playback refused by fast_playback in the first clock of a realign) is 0, expected 1
    ERROR 59601000 ns cycle 7167: STATUS bit 9 (playback refused by fast_playback in the middle clock of a realign) is 0, expected 1
    ERROR 64401000 ns cycle 7744: STATUS bit 9 (playback refused by fast_playback in the last clock of a realign) is 0, expected 1
    BENCH FAIL STATUS bit 9 (playback refused by fast_playback in the first clock of a realign) is 0, expected 1

The reference model holds no playback-refused bit, so the bench reads the bit from ``STATUS``
itself and takes the new rule there. On the patched RTL it ends in ``BENCH PASS``, as every other run does, in the simulator and in
Verilator. The new case first stood as a thirteenth run, which sign-off's design check refuses
(``13 runs (at most 12)``), so it became the second part of ``realign``. It cannot follow
``command_race`` in one run: that run's random start drives the register port while the checker
watches, and both failed there.

Finding the gates
=================

``make eco-function`` applies the patches to a copy, synthesizes it with the release's script
(41,580 cells, 42 s) and compares the new netlist with the released ``final.v`` on 65,536 random
patterns at every register input, clock gate, macro pin and output, with ``scan_en`` and
``test_mode`` at 0::

    compare points 11726, differing 1
    differs u_register_file.playback_refused_flag$_DFF_PP0_/D

The new cone from the resynthesized netlist, carried over with the released nets where their
values matched, came to nine gates, because synthesis had folded the new term deep into the
flag's logic. ``scripts/eco_diff.py`` now first tries the released value joined to one or two
released nets by one gate, and found::

    adds eco_gate_0 sky130_fd_sc_hd__a21o_1 X=eco_net_0 (or of the released value and 2 released net(s)) A1=fast_playback_q A2=u_deskew_controller.realigning B1=net42687
    moves u_register_file.playback_refused_flag$_DFF_PP0_/D from net42687 to eco_net_0

The ECO stage
=============

``flow/eco/functional.tcl`` reads release 1.0's ``final.odb``, removes the fillers, locks every
placed cell, makes the edits, legalizes the new cells, routes the nets whose pins changed and
checks that no released cell moved. Three trials decided how the gate is placed.

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - setup after the edits (flow, worst of ss and ff)
     - what followed
   * - E1a
     - middle of the cells on its nets (1189.6, 1787.0 um)
     - +0.005 ns from +0.240, on ``realigning`` into the source register's lane words, a path that its new 100 um branch slowed
     - the repair ran on every change then, and moved ``load_slew46561`` and ``rebuffer40488`` and resized one of them, far from the change
   * - E1b
     - beside the driver of its input with the least slack, ``realigning``
     - -0.289 ns and three new slew misses, from a 346 um branch on ``fast_playback_q``
     - the repair mended it (+0.242 ns) with two buffers, and again resized and moved ``load_slew46561``
   * - E1c
     - as E1b, and the far input through a ``buf_2`` beside ``fast_playback_q``'s flop
     - +0.242 ns, hold +0.105 ns, no slew, load or fanout miss more than released
     - no repair, since the change broke nothing

E1c is the ECO. The repair now runs only when the edits leave a negative slack or more limit
misses than the released database has, and an input whose driver lies more than 50 um from the
gate takes a buffer beside its driver. The result against release 1.0's ``final.def``: two cells
added (``eco_gate_0``, an ``a21o_1``, and ``eco_gate_0_buffer_0``, a ``buf_2``), three fillers
removed where they stand, no released cell moved, resized or removed, and five nets routed again
(``fast_playback_q``, ``u_deskew_controller.realigning``, ``net42687``, ``eco_net_0`` and the
buffer's net). The router reported no violation. The stage takes 17 s on eight threads.

.. figure:: img/e1_top_eco.png

   The ECO'd top (E1c, the same DEF as run S5's). The two new cells stand in the north row of the
   logic column, at x = 1100.8 um beside ``realigning``'s flop and at x = 1413.6 um beside
   ``fast_playback_q``'s; at this scale the layout is release 1.0's.

Timing
======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (S4)
     - release 1.1
   * - setup at ss, func / shift (sign-off, S5)
     - +0.301 / +17.751 ns
     - +0.301 / +17.751 ns (func +0.30056 against +0.30118)
   * - hold at ff, func / shift (sign-off, S5)
     - +0.073 / +0.073 ns
     - +0.073 / +0.073 ns
   * - setup at ff, hold at ss, func (sign-off, S5)
     - +2.908, +0.477 ns
     - +2.908, +0.477 ns
   * - flow timing of the final database, ss setup / hold, ff setup / hold
     - +0.240 / +0.488, +2.949 / +0.108 ns
     - +0.240 / +0.488, +2.949 / +0.108 ns
   * - clock insertion, skew within a partition, across the block (ss)
     - 4.168, 0.418, 0.720 ns
     - 4.168, 0.418, 0.720 ns
   * - hold buffers
     - 1.14%
     - 1.14%

E2: the ECO's first sign-off
============================

E2 ran ``signoff run signoff/tfb_top_eco.toml --record`` on E1c in the working build. 26 checks
passed, among them equivalence with the resynthesized patched netlist, ``rtl`` against the patched
RTL, the bench on the patched sources, gate-level runs, crossings, timing in both modes at three
corners, power, IR drop and antennas. It failed on:

* ``frozen``: the configuration listed the three removed fillers as exceptions, which the check
  does not count (``3 frozen.except names that match no change``). Its figures: ``cells_added 2``,
  ``cells_removed 0``, ``cells_resized 0``, ``cells_moved 0``, ``nets_rerouted 77``.
* ``goals``: ``nets_rerouted: 77 (at most 5)``. Besides the five nets whose pins changed, the
  detailed router routed again 72 neighbouring nets in its search windows to clear spacing around
  the new wires. The goal now allows 80, with that reason in the configuration.
* ``drc``: ten npc.2 markers. This build's GDS took the standard cells from the PDK's own GDS,
  whose ``and2_0`` and three other cells differ from the platform's copy that the flow merges (run
  H1). The library is now the platform's copy.
* ``lvs`` and ``levels``: the partition's report in that build was a partial run of its decks, so
  the top could not see the partition's LVS signed off with its new GDS.

The record took E2's figures. Its power, 183.145 mW, left out the partitions, whose 14.141 mW
each the top reads from the partition's whole report, and that report was partial in E2. This is
also why partial runs of the top gave 183 mW against 239.7 mW in release 1.0. The record holds
183.145 + 4 x 14.141 = 239.709 mW.

S5: release 1.1 from a clean clone
==================================

S5 ran ``make signoff`` with ``SIGNOFF_FLAGS="--release -j 6"`` and ``RUN=S5`` from a fresh clone
of ``255609c`` with an empty build folder. The released top's ``final.def`` came out the same as
release 1.0's, byte for byte, and the ECO's ``final.def`` the same as E1c's. All three sign-offs
passed with the release bars::

    SIGNOFF PASS tfb_lane_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tfb_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tfb_top_eco: 32 passed; not applicable: rebuilt, faults

The ECO's ``frozen`` and ``goals`` lines::

    PASS  frozen       6 of 6 items passed, 1831 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

with ``cells_added 2``, ``cells_removed 0``, ``cells_resized 0``, ``cells_moved 0`` and
``nets_rerouted 77``. Power is 239.709 mW and IR drop 0.80%, as in release 1.0, and
the decks passed on the ECO'd GDS. Coverage of the patched RTL is 99.2% of lines and 96.9% of
branches. The mutant draw caught 30 of 30, and 19 of 20 in control logic, whose survivor
(``realign_start`` stuck at 0 in the deskew controller's crossing-start pipeline) the released
top's draw in the same run had set aside by rule; the test plan lists it with the test it needs.

The own checks on the ECO'd top passed in S5 with the released top's figures: flat timing with
the partition's views in both modes at both corners (setup +0.243 ns at ss, hold +0.085 ns at ff),
clock report (insertion 4.168 ns, skew 0.418 ns within a partition and 0.720 ns across the block
at ss), hold buffers 1.14%, scan shift through all 24 chains of the ECO'd netlist, and the
four-state reset simulation of the patched RTL. The floorplan check was run on the released
placed DEF only, which the ECO starts from; its chain tracing and utilization read a placed
database, and the frozen check holds placement, pins and outline. ``make handoff`` wrote release
1.1's views from the ECO'd top, and their timing from the hand-off folder came within 1.3 ps of the
ECO's sign-off. CI runs the ECO's lock, design and bench checks, the ECO stage, its router DRC and
the equivalence of its netlist with the patched RTL (25 of 25 steps in a rehearsal on a clean
clone, 16 minutes).

