T17 to T20: release 1.6's top in a working build
=================================================

Runs T17 to T20 built the top of commit c2ef1f2 (the mend of design review G10 to G12) from synthesis in a working build with ``THREADS=8``, on release 1.5's floorplan and spare plan. The partition's RTL is unchanged and its ``final.gds`` stayed byte-identical to release 1.5's (``dc3cc31c...``). Each run was judged by the flow's own timing of the closure ECO stage at both corners and modes (``scripts/check_slack.sh``), sign-off's timing checks (parasitics, electrical, slack, corners, clocks) and the floorplan check. Four layouts were needed, each with one cause found in its reports and one change.

T17: a flow-only path and a reset detour
----------------------------------------

The routed top entered the closure ECO at -0.554 ns in the flow's view. The worst path was not one that sign-off times: ``scan_en`` into the scan enables of the register port's ``sc_clk`` registers, under the 8.0 ns crossing bound from the port's mean arrival, which leaves about 1.4 ns to cross the die. Sign-off holds ``scan_en`` by case analysis in function and gives it the 40 ns crossing bound in shift. The ECO's rounds, judged against that path, kept a first round (-0.554 ns to -0.429 ns, pins at or over a limit from 140 to 7) that rebuffered the main reset's tree for slew and sent ``lane_locked[22]``, 200 um from the reset synchronizer, through a 2.8 mm detour of 25 repeaters (the router's lines are in ``tools/log_excerpts.rst``):

::

   lane_locked[22]$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)   13.881   13.915   -0.034 (VIOLATED)

The same pin had +2.237 ns on the routed database before the ECO. The flow's timing of the ECO stage read -0.034 ns at ss in function mode, which CI does not let pass. Sign-off read +0.120 ns and +0.032 ns. The flow's constraints now bound ``scan_en`` into ``sc_clk`` at 36 ns, the shift period less the tester's 4.0 ns, as they bound the reset pins (commit cc98a1d).

T18: the spare share
--------------------

With that bound the routed top had +0.658 ns of setup and +0.119 ns of hold at ff in the flow's timing, and +0.713 ns and +0.067 ns at sign-off. The floorplan check failed on the spare share, 2.02% against the 2% bar, with 131 clusters. The plan's cover keeps 12 um of the 100 um reach back for the moves that come after it, and its rounds after legalization used the same 88 um, so they added three clusters for four cells that the check accepts. The top's rounds now hold the check's 100 um (``SPARE_ROUND_REACH_UM``, commit 108cf02). The partition sets no such reach and keeps its plan.

T19: the tree builder's cell family
-----------------------------------

T19 placed 128 clusters (1.96%) and passed the floorplan check. Its clock tree came out of plain buffers (``buf_1`` to ``buf_16``), where release 1.5's was built of clock buffers and inverters. The builder picks one family for the whole tree by itself, took plain buffers in T17 as well, and said that the family added 32% to the tree's latency: 3.38 to 5.04 ns before routing in T19, against 2.18 to 3.84 ns in T18 with the clock buffers (``tools/log_excerpts.rst``).

Insertion at ss grew to 5.877 ns (release 1.5: 4.363 ns), and sign-off's hold margin fell to +0.011 ns, on ``lane_data[22]`` into ``u_partition_0``, whose budget counts from a register with the mean clock arrival. The top now names the tree's cells, the clock buffers and inverters that release 1.5's tree took (commit 2ebc99e).

T20: the release layout
-----------------------

T20 shares T19's synthesis and placement. Its tree has a latency of 1.97 to 3.44 ns before routing. The routed top entered the closure ECO with +0.243 ns of setup and +0.122 ns of hold in the flow's view and left it with +0.247 ns and +0.102 ns, after two kept rounds.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (T16)
     - T17
     - T18
     - T19
     - T20
   * - setup at ss (sign-off)
     - +0.270 ns
     - +0.120 ns
     - +0.713 ns
     - +0.207 ns
     - +0.345 ns
   * - hold at ff (sign-off)
     - +0.106 ns
     - +0.032 ns
     - +0.067 ns
     - +0.011 ns
     - +0.074 ns
   * - setup at ss, flow's timing of the ECO stage
     - +0.172 ns
     - -0.034 ns
     - +0.658 ns
     - +0.159 ns
     - +0.247 ns
   * - placed setup at ss (estimate, ideal clocks)
     - +0.973 ns
     - 
     - -0.261 ns
     - -0.893 ns
     - -0.893 ns
   * - clock insertion at ss
     - 4.363 ns
     - 
     - 
     - 5.877 ns
     - 4.201 ns
   * - skew across the block at ss, every clock pin
     - 0.732 ns
     - 
     - 
     - 0.703 ns
     - 0.762 ns
   * - skew over a partition's port group at ss
     - 0.479 ns
     - 
     - 
     - 0.455 ns
     - 0.467 ns
   * - spare clusters, share
     - 129, 1.96%
     - 127
     - 131, 2.02%
     - 128, 1.96%
     - 128, 1.96%
   * - flat timing, setup and hold
     - +0.173 ns, +0.112 ns
     - 
     - 
     - +0.159 ns, +0.037 ns
     - +0.247 ns, +0.078 ns
   * - hold buffers
     - 1.69%
     - 
     - 
     - 
     - 1.27%
   * - power, sustained workload
     - 198.83 mW
     - 
     - 
     - 196.75 mW
     - 193.42 mW
   * - synthesized cells (sign-off's count)
     - 41,109
     - 
     - 
     - 42,719
     - 42,719

Blank cells were not measured. The synthesized count grew by 1,610 cells for the same area (3,104,975 um2 against 3,105,020 um2 in synthesis), from the mapping of the changed units and of the rest alike.

The placement estimate with ideal clocks reads the main reset's way across the die to the source register's crossing counter at -0.893 ns, which the repair after the clock tree mends. It is listed in ``signoff/pending`` (``place_setup_tfb_top``), with the crossbar's wires into the framers at -0.261 ns in T18. The placement's repair left two logic cells beyond the spares' 100 um reach on the placed top (154.5 um at most) and four on the final top (161.1 um at most), listed with their figures.

What went unchecked
-------------------

T17 to T20 ran no DRC, LVS, IR drop or mutant check on the top; the release run ran them all from a clean clone. T17 and T18 were not timed flat, and the clock report was read on T19 and T20 alone.
