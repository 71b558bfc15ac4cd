S9: release 1.3.1
=================

Run S9 is ``make signoff`` with ``SIGNOFF_FLAGS="--release -j 6" RUN=S9`` from a fresh clone of commit ``670e0a9`` with an empty build folder, ``../shared`` beside it. It rebuilt both levels of release 1.3 from synthesis, made the ECO ``playback_after_strobe_move`` on the top's final database (``flow/eco/functional.tcl``), signed off the partition, the released top and the ECO'd top with the release bars, wrote the hand-off views from the ECO'd top and timed them from the hand-off folder alone, and ran every own check. It passed all 41 of its steps in 150 minutes.

Sign-off
--------

::

   SIGNOFF PASS tfb_lane_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS tfb_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tfb_top_eco: 32 passed; not applicable: rebuilt, faults
   signoff: 41 passed, 0 failed

Lines of the ECO'd top's report::

   PASS  frozen       6 of 6 items passed
   goals cells_added | 231 (at most 231)        goals cells_resized | 1 (at most 1)
   goals cells_moved | 0 (at most 0)            goals cells_removed | 0 (at most 0)
   goals nets_rerouted | 1258 (at most 1258)    goals power_mw | 194.17 (at most 204)
   slack setup/func/ss_100C_1v60 | 0.045304 ns (at most 0), u_reset_sync_main.stage[1]$_DFF_PN0_/Q to u_slot_map.u_active_gate.u_cell/GATE
   mutants all | 100 % (at least 85), 30 of 30 caught
   mutants control | 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   coverage lines | 99.189 % (at least 90), 734 of 740 covered
   gatesim synth/test=realign | passes from seed1, seed2, seed3, ones
   record hold_slack_ns | 0.089622, recorded as 0.089622 (within 0.166)

The released top's figures match run S8's (setup +0.505 ns, hold +0.090 ns, 194.05 mW), and the ECO stage's database is byte-identical to run E4's. Both tops' control draws drew mutant 93 again and counted it a survivor (19 of 20 caught, 95% against the bar of 70%), as in S8; it changes no output (run E4), and the pending row keeps it.

Own checks on the ECO'd top
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence of the ECO'd final netlist with the patched RTL
     - EQUIVALENT
   * - clock report
     - insertion 4.316 ns (ss), skew over a partition's port group 0.367 ns, across the block 0.493 ns
   * - hold-buffer share
     - 1.24%
   * - scan shift
     - every one of the 24 chains passes
   * - four-state reset of the ECO'd netlist with the partition's
     - pass
   * - timing at ss and ff
     - setup +0.096 ns, hold +0.073 ns (the project's own run on the final database)
   * - flat timing, both modes and corners
     - setup +0.091 ns, hold +0.107 ns
   * - floorplan check on the final layout
     - pass: 122 clusters, no spare used, 1,098 free, farthest logic cell 107.1 um (pending), 4,169 of 25,863 repeaters beyond 100 um
   * - power breakdown
     - 194.19 mW (clock network 42.14, registers 9.47, logic 57.43, hold buffers 0.33, macros 84.83)
   * - hand-off timing
     - every figure within 4.1 ps of sign-off; the views name ``670e0a9`` without local changes

The budget tables (``doc/budgets.rst``) and the clock report (``doc/clock_report.rst``) were generated from this run's ECO'd top, and ``runs/img/s9_top_eco.png`` is its layout picture.

Against S8
----------

.. list-table::
   :header-rows: 1

   * - figure
     - S8 (release 1.3, top)
     - S9 (release 1.3.1, ECO'd top)
     - cause
   * - setup at ss (sign-off)
     - +0.505 ns
     - +0.045 ns
     - The worst path is now the main reset from ``u_reset_sync_main`` to the enable of the slot map's active-map clock gate, +0.608 ns on the released top and +0.096 ns after the ECO in the project's own timing run. On the ECO'd top three new ``buf_12`` (``load_slew45677``, ``45678``, ``45680``) from the repair on placement stand in that reset branch, which the released top did not have; the new gates' loads on the reset tree were not traced further. The playback's row registers follow at +0.120 ns.
   * - flat setup
     - +0.477 ns
     - +0.091 ns
     - the same path
   * - hold at ff (sign-off), flat hold
     - +0.090 ns, +0.107 ns
     - +0.090 ns, +0.107 ns
     -
   * - power
     - 194.05 mW
     - 194.17 mW
     - 231 new cells
   * - cell area
     - 607,921 um2
     - 609,515 um2
     - 76 gates at full drive and 155 buffers
   * - IR drop on VDD
     - 0.553%
     - 0.554%
     -
   * - clock insertion, skews, hold buffers
     - 4.318 ns, 0.367 ns, 0.493 ns, 1.24%
     - 4.316 ns, 0.367 ns, 0.493 ns, 1.24%
     - the tree is unchanged

What went unchecked
-------------------

The setup margin of the ECO'd top is small (+0.045 ns at ss, with the SRAM paths estimates on their typical-only Liberty). No bench run drives the review's faults S1 and S3, and S3 stays in the design. The ECO took no register, so no spare flop was joined to the clock tree or a scan chain. The sustained workload still never selects an SRAM, so the power figure holds the SRAMs idle (pending).
