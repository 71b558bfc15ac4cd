T16: release 1.5's top in a working build
=========================================

Run T16 built both levels of commit 872fee3 from synthesis in a working build with ``THREADS=8``, on release 1.4's floorplan, spare plan and flow, then timed the top with sign-off's timing checks and renewed the record of its figures (``--record`` with ``--only`` on the top, after a whole sign-off of the partition). An earlier layout of the first mend (commit 67a8456, also 8 threads) had reached the same stage and passed sign-off's timing checks, with setup +0.229 ns and hold +0.063 ns, and was left when the review of the mend changed the RTL again.

The partition's RTL is release 1.4's, and its layout came out the same: ``final.gds`` is byte-identical to release 1.4's (``dc3cc31c...``), and its whole sign-off passed with the figures recorded for release 1.4 (SIGNOFF PASS, 29 checks, record 16 of 16).

Closure
-------

The top's changes are small (about 100 flops and their gates in the capture unit, the deskew controller and the source register, and the register file's start refusals gone), but synthesis and placement redraw the top, so its figures move as a new base does. The placed top had +0.973 ns of setup at ss by the placement estimate. The routed top, before the closure ECO, read +0.091 ns of setup and +0.047 ns of hold with 132 pins at or over a limit in the flow's own extraction, and the ECO stage ended after two kept rounds and one round on the limits:

::

   [INFO RCX-0910] Routed: setup slack 0.091, total 0.000, hold slack 0.047, pins at or over limits 132.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO RCX-0911] Round 1 kept: setup slack 0.115, total 0.000, hold slack 0.105, pins at or over limits 13.
   [INFO RCX-0911] Round 2 kept: setup slack 0.115, total 0.000, hold slack 0.105, pins at or over limits 12.
   [INFO RCX-0933] Kept, with 0 such net(s) left: setup slack 0.115, total 0.000, hold slack 0.105, pins at or over limits 10.

Sign-off's timing checks on the final top (parasitics, electrical, slack, corners, clocks, sdc, constrained, exceptions) all passed, with setup +0.270 ns at ss and hold +0.106 ns. The flow's own timing of the ECO stage, which CI now reads at both corners and in both modes, gave setup +0.172 ns and hold +0.512 ns at ss and +0.032 ns at ff, the same in function and shift mode. The router left no DRC marker.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (T15)
     - T16
   * - synthesized cells (sign-off's count)
     - 41,361
     - 41,109
   * - setup at ss (sign-off)
     - +0.411 ns
     - +0.270 ns
   * - hold at ff (sign-off)
     - +0.043 ns
     - +0.106 ns
   * - power, sustained workload
     - 197.38 mW
     - 198.83 mW
   * - cell area
     - 640,349 um2
     - 636,150 um2
   * - wire length
     - 8.10 m
     - 7.87 m
   * - clock insertion at ss, latest sink
     - 4.543 ns
     - 4.363 ns
   * - skew across the block at ss, every clock pin
     - 0.741 ns
     - 0.732 ns
   * - skew over a partition's port group at ss
     - 0.478 ns
     - 0.479 ns
   * - hold buffers
     - 1.46%
     - 1.69%

Spares
------

The placement's repair runs after the spare plan and left one logic cell (``remap33235``, an ``or4_1``) 113.8 um from the nearest cluster on the placed top, and two on the final top (``remap31015`` at 106.2 um as well), against the 100 um reach. The spare plan's rounds cover the cells that exist at global placement, and the placed top already holds 1.96% of spare cells against the 2% bar, so both are listed in ``signoff/pending`` with their figures. 3,540 of 19,996 repeaters lie beyond the reach on the placed top and 4,086 of 29,057 on the final top, under the repeaters' pending row.

What went unchecked
-------------------

T16 ran no DRC, LVS, IR drop or mutant check on the top; run S11 ran them all from a clean clone.
