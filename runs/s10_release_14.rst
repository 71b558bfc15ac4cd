S10: release 1.4
================

Run S10 is ``make signoff`` with ``SIGNOFF_FLAGS="--release -j 6" RUN=S10`` from a fresh clone of commit ``cf3a191`` with an empty build folder, ``../shared`` beside it. It rebuilt both levels from synthesis, signed off the partition and the top with the release bars, wrote the hand-off views and timed them from the hand-off folder alone, ran every own check and the power with the SRAMs working. It passed all 30 of its steps in 90 minutes. The clone was left clean except for the two generated documents, which were committed after the run.

Two earlier starts did not finish. The first, on commit ``e2756ea``, was cut off when the machine restarted, after the partition had passed sign-off. The second, on commit ``aecc98c``, failed the partition's bench, gate-level simulation and activity builds with a C++ error, and was stopped::

    ERROR gatesim      0 of 2 items passed, 342 s
            error synth/build: make exited with 2: Vbench___024root__0_long0.cpp:7:6: error: declaration of
            'void Vbench___024root::__VnoInFunc_tfb_tb__DOT__mix_TOP(...)' outside of class is not definition

``aecc98c`` had marked five of the bench's pure functions to stay out of line, to cut its build time (below). Sign-off's bench build compiles a long process of the bench in a file of its own and declares there every function of the file that it came from, which is not valid C++ for a class member. ``cf3a191`` keeps the functions inline and their loops rolled instead, and the bench and coverage builds of both levels passed in a separate run before S10 started.

Sign-off
--------

::

   SIGNOFF PASS tfb_lane_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS tfb_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: 30 passed, 0 failed

Lines of the top's report::

   slack setup/func/ss_100C_1v60 | 0.41083 ns (at least 0), u_source_register.cells[251]$_DFF_P_/Q to
         u_crossbar.g_link[3].g_selector[0].u_selector.g_slice[3].byte_bit$_DFF_P_/D
   slack hold/func/ff_n40C_1v95 | 0.0434 ns (at least 0), lane_data[171] to u_partition_2/lane_data[27]
   slack removal/func/ss_100C_1v60 | 0.76407 ns (at least 0), u_reset_sync_control.stage[1]$_DFF_PN0_/Q to
         u_register_port.reg_rdata[9]$_DFF_PP0_/RESET_B
   clocks port_skew/func/ss_100C_1v60/clk | 0.26151 ns (at most 0.5); 0 of 300 port registers over
   electrical slew/func/ss_100C_1v60 | 0 pins over; worst u_sram_4.u_sram.u_macro/addr0[1] 0.8183 ns (at most 1)
   ir drop/VDD | 0.55517 % (at most 2), 9.99 mV at u_sram_1.u_sram.u_macro (2357.13, 1467.05)
   ir drop/VSS | 0.27956 % (at most 2), 5.03 mV at rebuffer15437 (1356.31, 848.64)
   goals power_mw | 197.38 (at most 204)
   coverage lines | 99.189 % (at least 90), 734 of 740 covered
   mutants all | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   mutants control | 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
         note survivor 94 (control): rtl/tfb_deskew_controller.sv:148: u_deskew_controller.realign_start stuck at 0
   gatesim synth/test=realign, final/test=realign | passes from seed1, seed2, seed3, ones
   record power_mw | 197.38, recorded as 197.38 (within 3.95)

The partition's: setup +1.456 ns at ss (output path to ``lane_locked[5]``), hold +0.139 ns at ff (``lane_data[38]``), 11.17 mW, IR drop 0.010% and 0.006%, coverage 114 of 114 lines, mutants 28 of 30 and 20 of 20 in control logic. Its two survivors, 12 and 19, are the test plan's mutants 11 and 17 under the draw's present numbers (``word_1`` of lane 5's aligner never reset, and ``restart`` stuck at 0 in lane 5's ``lock_now``), which no port can tell apart. The record check found every figure of both levels equal to those recorded from run T15's working build. The partition's ``final.gds`` is byte-identical to the one that T15 traced (``dc3cc31c...``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report
     - top insertion 4.543 ns (ss), skew over a partition's port group 0.478 ns, across the block 0.676 ns; partition 1.663 ns, 0.193 ns
   * - hold-buffer share
     - top 1.46%, partition 0.72%
   * - scan shift
     - every chain of both levels passes
   * - four-state reset, RTL and both levels' netlists
     - pass
   * - the top's timing at ss and ff (the project's own run on the final database)
     - setup +0.255 ns, hold +0.062 ns
   * - flat timing, both modes and corners
     - setup +0.255 ns (top internal), hold +0.064 ns (top to partition)
   * - floorplan check, placed
     - top 117 clusters, 1.78%, farthest logic cell 97.0 um, 3,413 of 20,792 repeaters beyond 100 um; partition 16 clusters, 1.35%, 88.6 um
   * - floorplan check, final
     - pass: no spare used, 1,053 free on the top, ``remap34095`` at 101.1 um (pending), 3,795 of 29,158 repeaters beyond 100 um
   * - power breakdown
     - top 197.40 mW (clock network 43.24, registers 10.35, logic 58.67, hold buffers 0.31, macros 84.83), partition 11.17 mW
   * - power with the SRAMs working
     - capture 237.13 mW, playback 241.78 mW; partition 12.15 and 12.12 mW
   * - hand-off timing
     - every figure within 2 ps of sign-off; the views name ``cf3a191`` without local changes
   * - ``realign`` run on the hand patch of mutant 93
     - fails as it must (``BENCH FAIL first valid crossing 3362, expected 3394``)

The budget tables (``doc/budgets.rst``), the clock report (``doc/clock_report.rst``) and ``runs/img/s10_top.png`` were generated by this run.

Power with the SRAMs working
----------------------------

``make power-modes`` ran sign-off's power check on the workload's capture and playback variants at both levels, and ``make power-breakdown`` on each (mW):

.. list-table::
   :header-rows: 1

   * - group
     - sustained
     - capture
     - playback
   * - clock network
     - 43.24
     - 48.27
     - 47.26
   * - registers
     - 10.35
     - 14.59
     - 14.40
   * - logic and repeaters
     - 58.67
     - 98.53
     - 104.10
   * - hold buffers
     - 0.31
     - 0.44
     - 0.47
   * - SRAM macros by their Liberty
     - 0.14
     - 26.71
     - 27.08
   * - SRAM macros at the assumed 5 mW each
     - 40.00
     - left out
     - left out
   * - four partitions
     - 44.69
     - 48.59
     - 48.48
   * - total
     - 197.40
     - 237.13
     - 241.78

Most of the rise is in the top's logic: in the variants the crossbar, the source register and the framers carry steady traffic over the whole window, where the sustained workload's average includes bring-up and training, and in playback the SRAM ports' read data adds 21.5 mW of logic. The SRAM rows rest on the macro's typical-only Liberty and are estimates.

Against S9 and S8
-----------------

Moves of more than 50 ps, or of more than 2% of a limit, with their causes:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - figure
     - S8 (release 1.3)
     - S9 (release 1.3.1, ECO'd top)
     - S10 (release 1.4)
     - cause
   * - top setup at ss (sign-off)
     - +0.505 ns
     - +0.045 ns
     - +0.411 ns
     - S9's worst path ran through three ``buf_12`` that the ECO's repair had put on the main reset's branch to the slot map's clock gate. Release 1.4 is placed and closed from synthesis, and its main reset has +0.76 ns. The worst path is now the crossbar's source fan-out from ``u_source_register.cells[251]`` (run T15 gives its stages). Against S8: on release 1.3's top, rebuilt at commit ``31b2c3f`` to its final stage, the project's own timing run reads +0.475 ns at ss on the slot map's read register, and the crossbar's byte registers follow at +0.510 ns. On release 1.4's the same run reads +0.255 ns, on the crossbar. The crossbar's paths have lost about 0.25 ns with the new netlist, its tree (below) and its repair, whose stages run T15 traced. The two layouts' paths were not compared stage by stage.
   * - top hold at ff (sign-off)
     - +0.090 ns
     - +0.090 ns
     - +0.043 ns
     - Worst path ``lane_data[171]`` into ``u_partition_2``'s input register. The lane inputs are timed from the mean clock arrival at the port registers, which moved with the tree, while ``u_partition_2``'s clock pin comes through two buffers of the partition-clock rule (run T15).
   * - flat setup, flat hold
     - +0.477 ns, +0.107 ns
     - +0.091 ns, +0.107 ns
     - +0.255 ns, +0.064 ns
     - as at sign-off
   * - insertion at ss
     - 4.318 ns
     - 4.316 ns
     - 4.543 ns
     - The tree builder took the ``clkbuf`` family for this netlist and the ``buf`` family for release 1.3's (``CTS-0934`` in each log, release 1.3's top rebuilt at commit ``31b2c3f`` to its tree for the comparison). It made 963 leaf buffers in place of 1,088, with 233,956 um of wire in place of 225,378 um, and its own latency at the latest sink rose from 3.63 to 3.75 ns. The latest sink is now a flop of ``u_partition_2``, whose pin arrives 2.88 ns after ``clk``.
   * - skew over a partition's port group, across the block
     - 0.367 ns, 0.493 ns
     - 0.367 ns, 0.493 ns
     - 0.478 ns, 0.676 ns
     - The same tree: the source register's lane words (4.528 ns against 4.173 ns) and ``u_partition_2``'s flops moved later than the other port registers.
   * - hold buffers, top
     - 1.24%
     - 1.24%
     - 1.46%
     - Counted on release 1.3's top rebuilt at ``31b2c3f``: 1,855 hold buffers against 1,505, of which 272 more sit on paths into the crossbar's byte registers (411 against 139). They follow the new tree, which was not traced register by register.
   * - power, sustained
     - 194.05 mW
     - 194.17 mW
     - 197.38 mW
     - 3.2 mW more in the top's own cells, with more cell area (under 2% of the goal)
   * - cell area, top
     - 607,921 um2
     - 609,515 um2
     - 640,349 um2
     - The closure ECO's six rounds at 95% of the slew limit, and the repair after placement, left 29,158 repeaters (25,863 in S9).
   * - synthesized cells, top
     - 42,502
     - 42,680
     - 41,361
     - the new RTL, synthesized afresh

IR drop (0.555% and 0.280%), the partition's figures, the outline, utilization and the latency (9 clocks) moved less than the bar.

What went unchecked
-------------------

The SRAM figures rest on the macro's typical-only Liberty and are estimates. The bench drives the review's fault S1 for a strobe move of 1 only, and its new trials run at the sign-off command's seeds. Mutant 94 survives as release 1.3's mutant 93 did, with proofs that ran out, and its ``tool:`` row stays. S8's sign-off was not run again: release 1.3's paths were read on its top rebuilt to its final stage, with the project's own timing run. The tree builder's choice of cell family was read from its logs and not pinned, so a later base may get the other family again.
