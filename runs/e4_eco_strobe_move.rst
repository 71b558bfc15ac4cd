E4: ECO playback_after_strobe_move on release 1.3's top
========================================================

Run E4 made release 1.3.1's change on release 1.3's top, as ``make`` rebuilds it on the present sources (its ``final.v`` is byte-identical to run S8's), in a working build at 8 threads. Every trial below started again from that final database. The release run then makes it again from a clean clone.

Failing trials on release 1.3
-----------------------------

The bench patch (``eco/playback_after_strobe_move/tb.patch``) ends the ``realign`` run with 18 trials. On release 1.3's RTL, 12 miss at seeds 1, 2 and 3, every trial with a strobe move of 1 or 2 clocks, and the 6 with a move of 0 pass. L1 is the load of the realign's first crossing (seed 1 edges):

.. list-table::
   :header-rows: 1

   * - trial
     - move
     - ``fast_playback``
     - start slot
     - expected first played load
     - seen
   * - 2
     - 1
     - last clock + 1
     - 27
     - 19528 (L1), played s27, count 2
     - 19534, first valid frame from the lanes, then an unknown crossing with count 3, then s28
   * - 3
     - 2
     - last clock + 1
     - 27
     - 20007 (L1), played s27, count 2
     - 20013, lanes, unknown crossing, s28
   * - 5, 6
     - 1, 2
     - last clock + 2
     - 27
     - L1 + 3, s27 with count 3
     - L1 + 6, unknown crossing with count 3
   * - 8
     - 1
     - last clock + 3
     - 27
     - L1 + 3
     - L1 + 6, unknown crossing
   * - 9
     - 2
     - last clock + 3
     - 27
     - L1 + 3, s27 with count 3
     - L1 + 6, s27 with count 4 (data right, a crossing late)
   * - 11, 12
     - 1, 2
     - last clock + 1
     - 22 (marker)
     - L1, played s22, count 2
     - L1 + 6, lanes, then an unknown crossing with count 0
   * - 14, 15, 17, 18
     - 1, 2
     - last clock + 2, + 3
     - 22 (marker)
     - L1 + 3, s22 with count 0
     - L1 + 6, unknown crossing with count 0, or s22 a crossing late (18)

The run's last lines were::

   ERROR 226100000 ns cycle 27188: playback after a strobe move: 12 of 18 trials missed (trials 2 3 5 6 8 9 11 12 14 15 17 18)
   BENCH FAIL playback after a strobe move: 12 of 18 trials missed (trials 2 3 5 6 8 9 11 12 14 15 17 18)

The "unknown" crossings hold rows of two slots: with a move of 1, lanes 3m and 3m+1 carried rows 1 and 2 of SRAM m's start slot. The sequencer's fetch came at the first phase 0 after the start, counted from the last source load, which a stretched crossing puts at the wrong distance from the next load, and the stage registers then took the rows one or two clocks off. The specification's rules held up in every trial, so none was amended. On the patched RTL all 18 trials and all 12 runs pass in the simulator (seed 1, and the ``realign`` run at seeds 2 and 3), and sign-off's bench check on the patched copy passed its 16 items (the twelve runs of the patched bench take 12.8 s one after another in Verilator).

Edit list
---------

Resynthesis of the patched copy gives 53 changed compare points: capture's phase register, its SRAM sequencer (address, enables, write enable, read and write flags), the playback's slot, row, remaining count, fetched and staged flags, and the enables of the two stage-register clock gates. The netlist comparison as it stood wrote a gate for every point that it could not join by one gate, 171 in all. It now looks for released nets whose loads reach only changed points and moves those loads onto the new signal. That rewired 44 of the 53 points with 23 moved pins (the playback's counters hang on one net, ``_01625_``), and the edited netlist was simulated again against the changed one with every compare point equal. The edit list holds 76 gates of 28 cell kinds (``o221ai``, ``a22oi``, ``o2111ai``, ``a2bb2oi`` among them). The spare clusters hold ``nand2``, ``nor2``, two inverters, ``a21oi``, ``mux2`` and ``buf_4`` each, and ``flow/eco/spares.tcl`` maps only those and ``and2``, ``or2``, ``a21o`` and ``o21a``, so 52 of the 76 gates have no spare form. The change is therefore made with ``ECO_METHOD=functional``.

The stage
---------

.. list-table::
   :header-rows: 1

   * - trial
     - placement of the new gates
     - setup after the edits
     - setup after the routed repair
     - hold
   * - 1
     - each at its most critical driver (the script as used for release 1.1)
     - -41.6 ns
     - -7.6 ns (``u_capture.sram_address[5]``)
     - +0.125 ns
   * - 2
     - at the middle of the released cells that each feeds, on the nearest copy of each input
     - -4.5 ns
     - -4.5 ns (``eco_gate_1``, a ``nor2_1`` with 93 fF, 2.64 ns)
     - +0.125 ns
   * - 3
     - as 2, each gate at its strongest drive, and a repair on placement of the new nets with every released cell held
     - +0.094 ns
     - +0.090 ns
     - +0.124 ns

In trial 1 the gates spread over the top, because their critical drivers are the strobe's buffer trees near the partitions, and the chain from ``strobe_delay`` to the address registers crossed the die several times. Trial 2 kept the gates together but left weak cells on long wires, which the routed repair did not mend. Trial 3 is the script as committed. Its frozen check against the released layout (``signoff run signoff/tfb_top_eco.toml --only frozen``): ports, pins, pin order, outline, placement and clock tree unchanged, 231 cells added (76 gates and 155 buffers), none removed or moved, one released cell resized by the routed repair, 1,258 nets routed again (the detailed router clears room around the new wires). Router DRC 0. ``make eco-equiv`` proved the ECO'd final netlist equal to the patched RTL (EQUIVALENT, 12 boxes compared at their pins, scan held off). The floorplan check on the ECO'd final layout passes as on release 1.3's: no spare used, 1,098 free, the farthest logic cell 107.1 um from a centre (``remap34822``, already listed), 1.70% of the final cell area.

Not done here
-------------

The ECO takes no register, so no spare flop was joined to the clock tree or a scan chain, and the W5 steps stay unscripted. The review's fault S3 (a valid played frame during a realign) is not fixed: its fix changes the select of every source register bit, which the rewiring could not yet carry within a bounded search. The figures of ``signoff/tfb_top_eco.toml`` were recorded from this build (``--record`` with bench, size, placement, routing, power, IR, slack, SDC, constrained and exceptions: setup +0.045 ns, hold +0.090 ns, 609,515 um2, 194.17 mW with the four partitions). The first power run counted no partition, because the partition's GDS in the working build had been written again after its sign-off (149.49 mW); with the GDS that the sign-off had read put back, the second counted them. The sign-off of the ECO'd top, its clock report, scan shift, four-state reset, flat timing, power breakdown and hand-off come from the release run.
