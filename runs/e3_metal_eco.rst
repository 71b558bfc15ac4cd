E3: metal-only ECO realign_playback_count on release 1.2's top
================================================================

Run E3 made the first fix on release 1.2's spare cells: the ECO ``realign_playback_count`` (``eco/realign_playback_count``), built by ``flow/eco/spares.tcl`` on the top's final database as ``make`` rebuilds it from commit ``95763d9``. It was run in a working build at 8 threads, and every trial below started again from that database. The release run S7 then made it again from a clean clone.

Cause
-----

A playback that starts in the clock after a realign plays the realign's first crossing. The crossing counter loads ``DESKEW_SET_CROSSINGS`` (2) only for a crossing marked as the realign's first, and ``rtl/tfb_source_register.sv`` marks it at the source register's load with

.. code-block:: systemverilog

   source_first <= ~play_load & crossing_first;

so a played crossing is never the first one. Two clocks later the counter takes the other branch:

.. code-block:: systemverilog

   if (update_first) begin
     crossing_count <= COUNT_BITS'(DESKEW_SET_CROSSINGS);
   end else if (majority) begin
     crossing_count <= '0;
   end else begin
     crossing_count <= crossing_count + 1'b1;
   end

and the frame counts on from the count that the realign held (invalid crossings leave it alone). The patch drops ``~play_load &``. With the new bench the ``realign`` run fails on release 1.2's RTL::

   ERROR 74615000 ns cycle 8972: played first valid frame at 8971 carries count 9, expected 2
   ERROR 74640000 ns cycle 8975: frame at 8974 carries count 10, expected 3
   ERROR 94574000 ns cycle 11372: played first valid frame at 11371 carries count 9, expected 2
   BENCH FAIL played first valid frame at 8971 carries count 9, expected 2

The realign held 24, and 25 shows as 9 in the header's four bits. On the patched RTL all 12 bench runs pass in the simulator and in Verilator (sign-off's bench route).

Edit list and mapping
---------------------

``scripts/eco_diff.py`` found one differing point, the D pin of ``u_source_register.source_first``, whose released driver is an ``a22o`` (``_35738_``: hold when not loading, else ``~play_load & crossing_first``). The new value is the old one ORed with ``source_load & crossing_first``, so the edit list has one ``a21o_1`` (A1 ``source_load``, A2 ``crossing_first``, B1 ``_35738_``) and moves the D pin to its output. The mapping built the ``a21o`` as ``spare_041_aoi`` and ``spare_041_inv0``, 8.7 and 19.4 um from their loads, in the cluster next to the deskew controller on the north edge.

The first trial connected A1 to the net that the edit list names, the output of the ``source_load`` flop itself, which drives the buffer tree of the 768 source register bits. The branch to the spare put 0.073 pF on the flop's ``Q``, and setup fell from +0.265 to -0.264 ns on the paths of that tree, for example::

   Startpoint: u_deskew_controller.source_load$_DFF_PP0_
   Endpoint: u_source_register.lane_words[174]$_DFF_P_
        2    0.073    0.948    1.313    5.266 ^ u_deskew_controller.source_load$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
                                       -0.218   slack (VIOLATED)

The edit list now names every released net with the same simulated value as an input (the buffered copies), and the stage takes the copy with a pin nearest the spare: ``net13482``, a leaf of the same tree, 39.9 um away. Setup is then +0.264 ns and hold +0.103 ns in the stage's own timing, against +0.265 and +0.103 before.

Routing and the frozen layers
-----------------------------

The first trials destroyed the wires of the changed nets and routed them again. That rerouted the whole of ``net13482`` across the logic column, on met1 to met4, for one branch. Guiding the changed nets below met4 in global routing did not keep the detailed router there (14 nets changed), and ``detailed_route -top_routing_layer met3`` on the routed top saw 171,053 violations on the upper layers and ended with 70 slew violations. The stage now keeps the wires of the changed nets: the router adds the branches to the new pins and trims the wire that the moved D pin left. The fix's own nets changed on li1 to met4, and three neighbouring nets were moved for room: two met4 jogs (``net2730``, ``net36945``) and the met4-to-met5 drop of ``net34168`` (``lane_enable[15]``), whose met5 run ends 8 um further east.

The sign-off configuration first named the fix's layers in ``[frozen]`` ``layers``. The check fails on a named layer that changed::

   fail layer/li1: 7 changes: _35738_ (L1M1_PR new at 859.51 1794.35), eco_gate_0_n0 (L1M1_PR new at 859.51 1792.99), ...

so the key names layers that must stay as released. The fix uses every routing layer, so none is named, and ``base_layers`` holds every cell in place. The partial run of ``frozen``, ``equiv`` and ``structure`` then passed::

   PASS  frozen       6 of 6 items passed
           pass base_layers: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9

and ``nets_rerouted`` is held to 9.

Floorplan check on the final layout
-----------------------------------

The floorplan check had only read placed DEFs. On the ECO'd final DEF it stopped six scan chains at the first ``dlymetal`` hold buffer, which its tracer did not pass (now it does), judged the utilization bar on a layout with the tree and hold buffers in (62.0%, now reported only, since the specification defines it at placement), and found four logic cells beyond the spares' reach::

   remap31139 (sky130_fd_sc_hd__xnor2_1) lies 101.9 um from the nearest cluster
   remap35854 (sky130_fd_sc_hd__nand2_1) lies 123.0 um from the nearest cluster
   remap35856 (sky130_fd_sc_hd__nand3_2) lies 113.7 um from the nearest cluster
   remap35911 (sky130_fd_sc_hd__nand2_1) lies 105.7 um from the nearest cluster

The closure repair after placement made them, where the reach was planned and measured on the placed database (99.1 um in S6). A metal-only ECO cannot move them, so the miss stands in ``signoff/pending`` and the check lets it pass as listed (design review W8). The check counts ``spare_041_aoi`` and ``spare_041_inv0`` as used and 1,087 spares as free, and every other bar holds.

Checks on the ECO'd top in the working build
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2's top
     - ECO'd top
   * - setup at ss, own timing (function)
     - +0.265 ns
     - +0.264 ns
   * - hold at ff, own timing (function)
     - +0.074 ns
     - +0.074 ns
   * - flat timing, setup / hold
     - +0.265 / +0.102 ns
     - +0.264 / +0.102 ns
   * - insertion, skew in a partition, skew across the block (ss)
     - 4.264, 0.463, 0.516 ns
     - 4.264, 0.463, 0.516 ns
   * - hold buffers
     - 1.55%
     - 1.55%
   * - scan shift, four-state reset on the gate netlist
     - pass
     - pass

The setup path that lost 1 ps is the worst one of S6 (the source register's capture lane words), whose ``source_load`` tree now carries the spare's pin. A whole sign-off of the ECO'd top ran beside this in the working build, and the release figures are run S7's.

Unchecked
---------

The mapping script stops on a timing miss and does not mend one with spare buffers itself. No edit list from ``scripts/eco_diff.py`` holds a register, so the spare flop's clock join by script was not exercised. The strobe-move case of the playback trials and the first played crossing at the marker slot are not driven (test plan, known gaps).
