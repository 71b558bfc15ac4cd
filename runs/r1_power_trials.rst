R1: trial builds of the power changes
=====================================

Run R1 built the changes of the plan in run B1 in a working build at 8 threads, one after the other, and measured each level's power with sign-off's power check alone (``--only power``) and ``make power-breakdown``. Each partition figure below is the partition's own sign-off figure. The gains were measured on routed trial layouts, not at placement or after the tree, because the breakdown reads the activity that sign-off's power check writes for a final layout.

Partition
---------

With the lane output registers gated, the partition came to 12.79 mW from 14.14 mW. The estimate was 0.45 mW per partition. The rest came from the crossing strobe, which no longer drives the select inputs of 198 load-enable multiplexers per partition and their repeaters (the control port registers' logic fell from 0.35 to 0.11 mW).

With the gearbox loaded word by word as well, it came to 11.17 mW:

.. list-table:: Partition by unit (mW)
   :header-rows: 1

   * - unit
     - B1
     - output registers gated
     - and the gearbox by word
   * - word aligners
     - 4.33
     - 4.39
     - 4.72
   * - deskew lines
     - 3.93
     - 3.15
     - 2.11
   * - clock tree
     - 3.21
     - 2.85
     - 3.26
   * - gearboxes
     - 2.04
     - 2.01
     - 0.74
   * - control port registers and ports
     - 0.63
     - 0.40
     - 0.34
   * - total
     - 14.14
     - 12.79
     - 11.17

The gearbox's frame register now toggles 0.047 times per clock against 0.480, and the deskew entries that it writes see the same drop at their inputs. The aligner gained 0.39 mW for the word loads that it decodes from the frame phase and the candidate phase.

Top
---

The first top placement with the shared select registers missed setup by 1.24 ns (placement estimate after the repair), on paths from the select registers of slices 6 and 7 into their byte registers::

   Startpoint: u_crossbar.g_link[3].g_selector[4].u_selector.g_slice[6].g_select.pair[2]$_DFF_P_
   Endpoint: u_crossbar.g_link[3].g_selector[4].u_selector.g_slice[6].byte_bit$_DFF_P_
     2    0.206    0.889    1.054    3.828 ^ load_slew59281/X (sky130_fd_sc_hd__buf_4)
                                    -1.242   slack (VIOLATED)

Synthesis shares the decode of a select between the two slices that it serves, and the floorplan gave a cell that fed two slices to no fence, so the shared decode of every pair stood in the open band at the north end of the logic column, up to 1.5 mm from slices 6 and 7. The floorplan now gives such a cell to the even slice of its pair, where the select register stands. Slices 0, 2, 4 and 6 then held about 4,350 cells each and the odd slices about 2,730. The placement met setup on the select paths, and after the tree the flow's repair reached +0.331 ns.

The routed top then missed setup by 0.403 ns before the ECO stage, with pins at up to 2.96 ns of slew in the crowded even slices, and the stage's first round failed in detailed placement (``DPL-0033``) and was taken back. The select sharing was dropped: a third attempt would have meant replanning the slices, and the partitions had already come 11.9 mW below the base, more than the sharing's 7.7 mW were expected to give. The crossbar keeps a select register per slice.

Without it, the top met setup by +0.442 ns before routing and +0.475 ns after the ECO stage, with hold at +0.123 ns, 0 router violations and 1.24% of its cell area in hold buffers (1.55% in S7). The hold repair after the tree inserted 770 buffers against 794 in B1.

The clock report of that layout failed one bar. The skew within ``u_partition_3`` came to 0.539 ns at ss against 0.5 (0.463 ns in S7)::

   skew within a partition, worst group ss  0.539  ff  0.207  limit  0.50  FAIL

Its latest pin was the partition's own latest flop (its clock pin plus the view's maximum clock tree path at the pin's slew) at 4.405 ns, and its earliest the source register at 3.866 ns. The ECO stage gave each partition's clock pin a ``clkbuf_2`` while the partition's flops stood 0.05 ns or more ahead of the mean of the registers facing it, and that one buffer left them 0.22 to 0.26 ns behind the mean. The new partition view also spreads the partition's flops wider, 0.99 to 1.26 ns of clock tree path against 1.14 to 1.26 ns in release 1.2, because of its new gates.

Two changes to the stage's rule were tried on this layout:

.. list-table::
   :header-rows: 1

   * - rule
     - buffers kept
     - worst skew within a partition at ss
   * - a ``clkbuf_2`` while the latest flops stand 0.05 ns ahead of the facing registers' mean (release 1.2.1)
     - 1 per partition
     - 0.539 ns
   * - the same, taken back where it leaves the flops further behind than they stood ahead
     - 1 on ``u_partition_0``, none on the others
     - not measured; without a buffer the other three partitions' latest flops stood 0.19 to 0.23 ns ahead of the facing registers' mean, and their earliest 0.27 ns before that
   * - a ``clkbuf_2`` while it narrows the group's skew, flops between the view's minimum and maximum path
     - 1 per partition
     - 0.539 ns (the stage's own estimate was 0.362 to 0.405 ns)

The stage's estimate takes the view's path at a 0.15 ns slew, but the ``clkbuf_2`` drives the long wire to the pin so slowly that the path at the real slew is longer, and the clock report reads it there. The same layout with the four buffers changed to larger ones in its DEF gave, by the project's clock report:

.. list-table::
   :header-rows: 1

   * - partition clock buffer
     - skew within a partition (ss / ff)
     - skew across the block (ss / ff)
     - latest insertion (ss)
   * - ``clkbuf_2``
     - 0.539 / 0.207 ns
     - 0.672 / 0.234 ns
     - 4.405 ns
   * - ``clkbuf_4``
     - 0.360 / 0.153 ns
     - 0.493 / 0.180 ns
     - 4.318 ns

The stage now gives a ``clkbuf_4`` while it narrows the group's skew (the third rule with the larger buffer), and the release run S8 builds it.

Sign-off's partial run on this layout (size, placement, routing, slack, power, constrained and exceptions, with ``--record``) gave 194.05 mW for the top with its partitions against 239.97 mW in B1, setup +0.504 ns and hold +0.036 ns, the hold at ff on the lane input ``lane_data[37]`` into ``u_partition_0``, whose flops the ``clkbuf_2`` had made later. These figures went into ``runs/signoff.csv`` for the release run to compare with.

Not done in R1: the unit-by-unit equivalence proofs against release 1.2.1's units (see S8).
