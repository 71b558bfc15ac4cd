S12 and S13: release 1.6
========================

Runs S12 and S13 are ``make signoff`` with ``SIGNOFF_FLAGS="--release -j 6"`` from a fresh clone with an empty build folder, ``../shared`` beside it: S12 of commit ``d461b6b``, S13 of commit ``dba9bc4``. Each rebuilt both levels from synthesis, signed off the partition and the top with the release bars, wrote the hand-off views and timed them from the hand-off folder alone, ran every own check and the power with the SRAMs working.

S12 passed 29 of its 30 steps. Both sign-offs passed, but ``make bench-mutant`` stopped before its simulation, since the hand patch of mutant 93 (``tests/cases/mutant_realign_start.patch``) no longer applied to the deskew controller, whose clear condition of the valid pipeline had become ``realign_start || added_unlocked``:

::

   patch --quiet -p1 -d .../build/mutant_realign_start < tests/cases/mutant_realign_start.patch
   1 out of 1 hunk FAILED -- saving rejects to file rtl/tfb_deskew_controller.sv.rej

Commit ``dba9bc4`` carries the patch onto the new condition (``1'b0 || added_unlocked``, still ``realign_start`` held at 0 in the clear), and the ``realign`` run fails on it as it must (``BENCH FAIL first valid crossing 3362, expected 3394``). Nothing else changed, so S13 rebuilt the same layouts. S13 passed all 30 of its steps in 75 minutes.

Release 1.6 changes the top's RTL for design review G10 to G12 (run V3). The partition's RTL is release 1.5's, and its ``final.gds`` came out byte-identical to release 1.5's (``dc3cc31c...``). The top's ``final.def`` equals run T20's, and the record check found every figure of both levels equal to those recorded from T20's working build.

Sign-off
--------

::

   SIGNOFF PASS tfb_lane_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS tfb_top: 31 passed; not applicable: frozen, rebuilt, faults

Lines of the top's report::

   slack setup/func/ss_100C_1v60 | 0.34509 ns (at least 0), u_register_file.lane_enable[8]$_DFF_PP1_/Q to
         u_source_register.lane_words[61]$_DFF_P_/D
   slack hold/func/ff_n40C_1v95 | 0.07437 ns (at least 0), lane_data[174] to u_partition_2/lane_data[30]
   slack recovery/func/ss_100C_1v60 | 0.68532 ns (at least 0), u_reset_sync_main.stage[1]$_DFF_PN0_/Q to
         u_register_file.read_stage$_DFF_PP0_/RESET_B
   clocks port_skew/func/ss_100C_1v60/clk | 0.29103 ns (at most 0.5), g_framer[5].u_framer.link_data[35]$_DFF_P_/CLK
         at 3.296, mean 3.587; 0 of 300 port registers over
   electrical slew/func/ss_100C_1v60 | 0 pins over; worst u_sram_0.u_sram.u_macro/addr0[0] 0.8357 ns (at most 1)
   ir drop/VDD | 0.5515 % (at most 2), 9.93 mV at u_sram_1.u_sram.u_macro (2357.13, 1467.05)
   ir drop/VSS | 0.27506 % (at most 2), 4.95 mV at clkbuf_11_13_0_clk (1297.2, 892.16)
   goals power_mw | 193.42 (at most 204)
   coverage lines | 99.74 % (at least 90), 766 of 768 covered
   coverage branches | 97.306 % (at least 90), 289 of 297 covered
   mutants all | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   mutants control | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
   record power_mw | 193.42, recorded as 193.42 (within 3.87)
   lvs top/tfb_top | compared 485493 instances, 70548 nets and 715 ports

Mutant 102 of the control draw was set aside by the command's rule and redrawn. The partition's figures are release 1.5's: setup +1.456 ns at ss (output path to ``lane_locked[5]``), hold +0.139 ns at ff (``lane_data[38]``), 11.17 mW, IR drop 0.010% and 0.006%, coverage 114 of 114 lines, mutants 28 of 30 (survivors 12 and 19, on lane 5's aligner, the test plan's uncatchable pair) and 20 of 20 in control logic.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report
     - top insertion 4.201 ns (ss), skew over a partition's port group 0.467 ns, across the block over every clock pin 0.762 ns (ss) and 0.248 ns (ff); partition 1.663 ns, 0.193 ns
   * - hold-buffer share
     - top 1.27%, partition 0.72%
   * - scan shift
     - every chain of both levels passes
   * - four-state reset, RTL and both levels' netlists
     - pass
   * - the top's timing at ss and ff (the project's own run on the final database)
     - setup +0.247 ns, hold +0.386 ns at ss and +0.042 ns at ff
   * - flat timing, both modes and corners
     - setup +0.247 ns, hold +0.078 ns (both top internal)
   * - floorplan check, placed
     - top 128 clusters, 1.96%, utilization 55.4% of the regions, two repair cells at up to 154.5 um (pending), 3,576 of 19,722 repeaters beyond 100 um; partition 16 clusters, 1.35%, 88.6 um
   * - floorplan check, final
     - pass: no spare used, 1,152 free on the top, four repair cells at 102.9 to 161.1 um (pending), 4,014 of 26,518 repeaters beyond 100 um
   * - power breakdown
     - top 193.44 mW (clock network 43.57, registers 9.72, logic 55.00, hold buffers 0.32, macros 84.83), partition 11.17 mW
   * - power with the SRAMs working
     - capture 229.12 mW, playback 234.59 mW; partition 12.15 and 12.12 mW
   * - hand-off timing
     - every figure within 2.6 ps of sign-off's; the views name ``dba9bc4`` without local changes
   * - ``realign`` run on the hand patch of mutant 93
     - fails as it must (``BENCH FAIL first valid crossing 3362, expected 3394``)

The budget tables (``doc/budgets.rst``), the clock report (``doc/clock_report.rst``) and ``runs/img/s13_top.png`` were generated by S13.

Against release 1.5
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - S11 (release 1.5)
     - S13 (release 1.6)
   * - top setup at ss (sign-off)
     - +0.270 ns
     - +0.345 ns
   * - top hold at ff (sign-off)
     - +0.106 ns
     - +0.074 ns
   * - flat timing, setup and hold
     - +0.173 ns, +0.112 ns
     - +0.247 ns, +0.078 ns
   * - clock insertion at ss
     - 4.363 ns
     - 4.201 ns
   * - skew across the block at ss, every clock pin
     - 0.732 ns
     - 0.762 ns
   * - skew over a partition's port group at ss
     - 0.479 ns
     - 0.467 ns
   * - hold buffers, top
     - 1.69%
     - 1.27%
   * - synthesized cells, top
     - 41,109
     - 42,719
   * - cell area, top
     - 636,150 um2
     - 617,335 um2
   * - power, sustained workload
     - 198.83 mW
     - 193.42 mW
   * - power, capture and playback
     - 236.70 mW, 241.94 mW
     - 229.12 mW, 234.59 mW
   * - IR drop, top, VDD and VSS
     - 0.556%, 0.283%
     - 0.552%, 0.275%
   * - spares beyond reach, placed and final top
     - 113.8 um, 113.8 um
     - 154.5 um, 161.1 um

The worst setup path moved from a register-port read to a lane enable into the source register's lane words, and the worst hold path from a scan input between two framers to a lane input into ``u_partition_2``. Setup, insertion, power and hold buffers improved. Hold at sign-off and flat timing lost about 32 ps, and the block skew 30 ps, each still inside its limit.

What went unchecked
-------------------

The trials' limits are in the test plan's known gaps: the collection restart is driven only after group E's markers, one loop length and one pair of start slots, and no loop end next to a stretched crossing. S1's move-2 case is not driven. The SRAM figures rest on the typical-only Liberty and are estimates.
