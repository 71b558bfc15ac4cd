=============================================
R0 to R7 and S6: spare cells, and release 1.2
=============================================

Release 1.2 is release 1.1's function with spare cells at both levels. The trial runs R0 to R7 built both levels from the sources with each version of ``flow/scripts/spares.tcl`` and read the floorplan check on the placed DEF. S6 is the release run.

Trials
======

.. list-table::
   :header-rows: 1

   * - run
     - how the clusters were placed
     - partition
     - top
     - what failed
   * - R0
     - the first builds of each level: centres planned at 90 um on global placement's positions, cells set down round each centre and legalized with the rest
     - 15 clusters; the flops' clock pins left open (30 untied inputs), two centres 25.7 um apart
     - 119 clusters; 798 logic cells beyond 100 um (up to 165.5 um, at the framers), 47 cluster cells over 20 um from their centre, two centres 5.7 um apart
     - clusters in the framer and SRAM regions joined no group and were pushed out of them, one by 134 um
   * - R1
     - a trial legalization for the plan, every cell back to its place afterwards, clusters FIRM on free sites and in their region's group, 90 um
     - 14 clusters, 1.21%, 89.6 um at most
     - 122 clusters, 1.90%, 3 logic cells beyond 100 um (103.4 um); placed setup -0.900 ns on the main reset's recovery path
     - legalization and repair moved cells 10 to 40 um after the plan
   * - R2
     - as R1 at 85 um, one tie cell a cluster
     - 18 clusters, 1.49%, 85.7 um
     - 126 clusters, 1.88%, 1 logic cell at 104.7 um; placed setup +0.533 ns
     - as R1
   * - R3
     - as R2 at 88 um over both the global placement and the trial positions of each cell
     - 18 clusters, 1.49%, 88.0 um
     - 122 clusters, 1.81%, 3 logic cells at up to 105.8 um
     - as R1
   * - R4
     - legalize, plan at 88 um, clusters FIRM, legalize again and cover what moved, keeping the legal placement
     - 18 clusters, 1.49%, 87.9 um, check passes
     - 121 clusters, 1.80%, 99.1 um, check passes; sign-off's clock slew at tt 150.37 ps at 4 pins, own clock report 0.529 ns within ``u_partition_1``
     - the ECO stage's partition clock buffers: the mean register arrival came out minus infinity
   * - R5
     - as R4, with the spare flops' tied clock pins left out of the mean arrival
     - as R4
     - as R4; each partition's flops within 0.05 ns of the mean of every register, so no partition clock buffer, and 0.529 ns within ``u_partition_1``
     - the partitions' flops (3.735 to 3.854 ns at ss) sat 0.22 ns ahead of the registers that face them (3.801 to 4.264 ns)
   * - R6
     - as R5, each partition's clock levelled with the registers that face it
     - as R4
     - one ``clkbuf_2`` before three partitions' clock pins, 0.463 ns within a partition; sign-off's clock slew at tt 150.37 ps at 4 register clock pins
     - the ECO stage's ``clkbuf_2`` before five early port registers
   * - R7
     - as R6, with a ``clkbuf_4`` for the early port registers
     - as R4
     - 121 clusters, 1.80%, 99.1 um; 0.463 ns within a partition; the partial sign-offs with ``--record`` pass every check that they ran
     - nothing

Runs R0 to R3 planned the clusters on a placement that went back to global placement's positions afterwards, so the flow's own legalization and its repair moved the logic cells afresh, by 10 to 40 um, and a few ended beyond 100 um. R4 legalizes in the hook, plans on the legal positions, places the clusters, legalizes again and covers what moved, and keeps that placement. Its one extra legalization costs about a second at the top. The placed setup slack of the top moved between -0.900 ns (R1) and +0.533 ns (R2) with the placement, on the recovery path of the main reset's buffer tree, which the tree and the ECO stage then close. It is +0.182 ns from R4 on.

The spare flops broke the ECO stage's partition clock balancing in R4 and R5. Their tied clock pins have an arrival of minus infinity, so the mean over every register was minus infinity and no partition clock pin got its buffer. Once they were left out (R5), the partitions' flops came within 0.05 ns of the mean of all registers, but the skew within a partition counts the partition's flops with the top's registers that face it, and those lie later (3.801 to 4.264 ns at ss). R6 levels each partition with the mean of its own facing registers, which gives three partitions one ``clkbuf_2`` each and 0.463 ns as the worst skew within a partition. R7 changes the early port registers' buffer from ``clkbuf_2`` to ``clkbuf_4``, since sign-off read 150.37 ps of clock slew at tt on five registers behind one of them (limit 150 ps)::

    FAIL  clocks       14 of 16 items passed, 334 s
            fail slew/func/tt_025C_1v80: 150.37 ps (at most 150), u_source_register.cells[233]$_DFFE_PP_/CLK; 4 of 7294 pins over

Records for release 1.2
=======================

``runs/signoff.csv`` was renewed from R4's partition, whose whole sign-off with ``--record`` passed (28 checks, ``SIGNOFF PASS``), and from R7's top with ``--record --only`` the logic, layout and timing checks (18 passed) and then power and IR drop (2 passed, reading the partition's report). The rows of release 1.1's ECO'd top were removed with its configuration.

S6: the release run
===================

S6 is ``make signoff`` with ``SIGNOFF_FLAGS="--release -j 6"`` and ``RUN=S6`` from a fresh clone of commit ``95763d9`` with an empty build folder. It rebuilt both levels from synthesis, and both final DEFs came out byte for byte as in R4 (partition) and R7 (top). S6 passed all 24 of its steps in 91 minutes, and ``git status`` in the clone showed only the two documents that the run generates (``doc/budgets.rst`` and ``doc/clock_report.rst``, committed after it). The hand-off views name commit ``95763d9`` without local changes, and the hand-off timing from their folder alone came within 4.0 ps of sign-off on all 24 figures.

The report lines::

    SIGNOFF PASS tfb_lane_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tfb_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  mutants      2 of 2 items passed, 2390 s
            100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 2 set aside)
            note: control: set aside by rule, without proof, and redrawn: 93, 102. ...
    PASS  record       18 of 18 items passed, 0 s
    spare_clusters                     121            >= 1                     ok
    logic_beyond_spare_reach           0              0 over 100 um            ok
    spare_reach_max_um                 99.1
    repeaters_beyond_spare_reach       3667 of 21156
    spare_share_pct                    1.80           1.0 to 2.0               ok
    skew within a partition, worst group ss  0.463  ff  0.182  limit  0.50  pass  (u_partition_0 at ss, u_partition_3 at ff)
    skew across the block                ss  0.516  ff  0.201  limit  0.80  pass
    hold buffer share                     1.55%  limit < 2%  pass
    signoff: 24 passed, 0 failed

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1 (S5)
     - release 1.2 (S6)
     - cause, where it moved by more than 50 ps or 2% of its limit
   * - partition setup-type slack at ss (sign-off)
     - 0
     - +0.708 ns
     - +1.202 ns
     - Both are the recovery of ``rst_n`` at the lane registers' reset pins, the partition's worst setup-type check. The reset net's repair buffers are built after the spare hook's legalization and came out 0.49 ns faster; the buffer trees were not compared further.
   * - top setup at ss (sign-off)
     - 0
     - +0.301 ns
     - +0.386 ns
     - A different path is now the worst (``u_playback.playback_running`` into ``u_source_register.lane_words[199]``, before ``markers[6]`` into ``marked_low[0]``), after the top was placed and repaired afresh.
   * - partition hold at ff (sign-off)
     - 0
     - +0.110 ns
     - +0.137 ns
     - 
   * - top hold at ff (sign-off)
     - 0
     - +0.073 ns
     - +0.097 ns
     - 
   * - flat timing, setup / hold
     - 0
     - +0.243 / +0.085 ns
     - +0.265 / +0.102 ns
     - 
   * - insertion, top, latest sink at ss
     - 6.8 ns
     - 4.168 ns
     - 4.264 ns
     - The latest sinks are now ``u_source_register.lane_words`` registers on a later leaf of the rebuilt tree.
   * - skew within a partition (top registers facing it with its flops)
     - 0.5 ns
     - 0.418 ns
     - 0.463 ns
     - The registers that face the partitions now span 3.801 to 4.264 ns at ss, and the partitions' flops are levelled inside that span (one ``clkbuf_2`` before three partitions' clock pins, R6).
   * - skew across the block
     - 0.8 ns
     - 0.720 ns
     - 0.516 ns
     - The partitions' flops no longer come early against the top's registers, since their clock pins are levelled with the registers that face them.
   * - hold buffers, top
     - 2%
     - 1.14%
     - 1.55%
     - 1,382 to 1,725 hold buffers, 1,279 to 1,658 of them in the logic column, mostly into the crossbar source registers (258 to 475 loads) and the slot map (665 to 765). The hold repair after the tree sees the rebuilt tree and placement; the cause was not traced further.
   * - hold buffers, partition
     - 2%
     - 0.58%
     - 0.58%
     - 
   * - utilization at placement, partition / top regions
     - 60 +- 2% / 55 +- 2%
     - 59.8% / 55.0%
     - 60.8% / 56.5%
     - The spares (1.49% and 1.80% of the cell area) and the repair around them.
   * - static IR drop, top, VDD / VSS
     - 2%
     - 0.80% / 0.31%
     - 0.81% / 0.31%
     - 
   * - power, top (partitions at 14.1 mW each)
     - 
     - 239.7 mW
     - 239.7 mW
     - 
   * - synthesized cells, top
     - 
     - 41,604
     - 41,661
     - Release 1.1's change and the new bench run are in the RTL, and the top was synthesized again.
   * - cell area, partition / top (sign-off)
     - 
     - 111,504 / 619,254 um2
     - 113,544 / 625,932 um2
     - The spares, 1,667 and 11,203 um2.
   * - global route, top
     - 
     - 55,279 tracks over, 0 edges short
     - 40,590 tracks over, 43 edges short
     - Detailed routing ended with 0 markers in both.

What failed or went unchecked
=============================

- Buffers and inverters are outside the spares' reach: 3,667 of the top's 21,156 lie over 100 um from a cluster's centre (specification, spare cells; ``signoff/pending``).
- The farthest logic cell of the top lies 99.1 um from a centre, 0.9 um inside the bar. The flow is deterministic at eight threads, so the same sources give the same layout, but a change of placement can move it.
- The sign-off mutant check sets mutant 93 aside by a rule that does not fit it, and ``make bench-mutant`` stands in (run M1, a ``tool:`` row in ``signoff/pending``).
- No script maps a change onto the spares, and no metal-only fix has been made on this base.
- The cause of the top's higher hold-buffer share and of the partition's faster reset tree was not traced beyond the counts above.
- The reach figures of a cover over every buffer and inverter (203 and about 300 clusters) come from a cover computed outside the flow on run S5's layout, and are not rebuilt by ``make``.
