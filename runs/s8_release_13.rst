S8: release 1.3
===============

S8 is ``make signoff`` with ``SIGNOFF_FLAGS="--release -j 6"`` and ``RUN=S8`` from a fresh clone of commit ``31b2c3f`` with an empty build folder. It rebuilt both levels from synthesis, signed off the partition and the top with the release bars, wrote and timed the hand-off views, ran every own check and the power breakdown of both levels. All 28 steps passed in 89 minutes. The clone was left clean except for the two generated documents, which were committed after the run. CI ran beside it on commit ``93b9c7b`` (22 of 22 steps, 24 minutes).

Report lines
------------

::

    SIGNOFF PASS tfb_lane_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tfb_top: 31 passed; not applicable: frozen, rebuilt, faults
    goals power_mw 11.17 (at most 13)
    goals power_mw 194.05 (at most 204)
    power total 194.1 mW on the run test=workload, mode func, corner tt_025C_1v80
            note each tfb_lane_partition counts with the 11.17 mW of its own run
    clocks port_skew/func/ss_100C_1v60/clk 0.27361 ns (at most 0.5), g_framer[5].u_framer.link_data[11]$_DFF_P_/CLK at 3.515, mean 3.789
    hold/func/ff_n40C_1v95 0.089665 ns (at least 0), lane_data[37] to u_partition_0/lane_data[37]
    ir drop/VDD 0.55344 % (at most 2), 9.96 mV at u_sram_1.u_sram.u_macro (2357.13, 1467.05)
    record hold_slack_ns 0.089665, recorded as 0.035968 (within 0.166)
    mutants control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
            note survivor 93 (control): rtl/tfb_deskew_controller.sv:148: u_deskew_controller.realign_start stuck at 0

The record check compared every main figure with those that ``--record`` wrote from run R1's working build (the partition's whole sign-off, and the top's size, placement, routing, slack, power, constrained and exceptions checks), all within 2%. The top's hold moved most, from +0.036 ns in R1 to +0.090 ns here, because R1's top still had ``clkbuf_2`` buffers before the partitions' clock pins, which made the partitions' input registers later against the lane inputs.

Mutant 93 was drawn this time and survived the sign-off's bench, where runs S5 to S7 set it aside by a rule. The project's ``make bench-mutant`` failed on it again (``BENCH FAIL first valid crossing 3298, expected 3330``). The bench stays as it is for this release, and the row in ``signoff/pending`` says so.

Power before and after
----------------------

``make power-breakdown`` on S8's sign-off folders, against run B1's base:

.. list-table:: Top with its partitions (mW)
   :header-rows: 1

   * - group
     - B1
     - S8
   * - clock network (tree, gates, register clock pins)
     - 48.24
     - 42.13
   * - registers without their clock pins
     - 10.47
     - 9.46
   * - logic and repeaters
     - 57.85
     - 57.32
   * - hold buffers
     - 0.16
     - 0.33
   * - SRAM macros by their Liberty
     - 26.71
     - 0.14
   * - SRAM macros at 5 mW each
     - 40.00
     - 40.00
   * - partitions
     - 56.55
     - 44.69
   * - total
     - 239.98
     - 194.08

.. list-table:: Units that moved (mW)
   :header-rows: 1

   * - unit
     - B1
     - S8
     - change
   * - SRAM macros (Liberty)
     - 26.71
     - 0.14
     - SRAM clock gates
   * - top's clock tree
     - 25.97
     - 22.30
     - fewer sinks clocked every clock (source register, SRAMs)
   * - source register
     - 9.48
     - 5.89
     - source register gates
   * - deskew controller
     - 1.98
     - 0.74
     - ``source_load`` drives 9 gates instead of 792 multiplexers
   * - crossbar select boxes
     - 12.49
     - 13.88
     - none; the new layout's repeaters
   * - framers
     - 12.25
     - 13.22
     - none; the new layout's repeaters
   * - partition (each): deskew lines
     - 3.93
     - 2.11
     - lane output register gates, quieter entry data
   * - partition (each): gearboxes
     - 2.04
     - 0.74
     - word-by-word frame register
   * - partition (each): word aligners
     - 4.33
     - 4.72
     - the word loads
   * - partition (each): total
     - 14.14
     - 11.17
     -

Registers with a load enable and no clock gate now take 1.12 of the top's 19.28 mW of register clock-pin power (5.8%, from 22.5%), and 0.57 of the partition's 3.63 mW (15.7%, from 30.6%).

Against S7
----------

.. list-table::
   :header-rows: 1

   * - figure
     - S7 (1.2.1)
     - S8 (1.3)
     - cause where it moved by more than 50 ps or 2% of its limit
   * - setup at ss, partition / top
     - +1.202 / +0.386 ns
     - +1.456 / +0.505 ns
     - In the partition the worst setup-type check is now the ``lane_locked`` output (+1.456 ns); the ``rst_n`` recovery at the lane registers, the worst in S6 and S7, has +1.530 ns on the rebuilt layout. At the top a different path is the worst (``u_register_file.map_index`` into ``u_slot_map.g_link_read[3].value``), after the top was placed and repaired afresh. Neither was traced further.
   * - hold at ff, partition / top
     - +0.137 / +0.097 ns
     - +0.139 / +0.090 ns
     -
   * - flat timing, setup / hold
     - +0.264 / +0.102 ns
     - +0.477 / +0.107 ns
     - the top's own worst path, as in sign-off; not traced further
   * - insertion at ss, partition / top
     - 1.444 / 4.264 ns
     - 1.663 / 4.318 ns
     - the partition's latest sinks now sit behind its new gates
   * - skew within a partition: own / port group at the top
     - 0.101 / 0.463 ns
     - 0.193 / 0.367 ns
     - the partition's gates spread its flops over 0.27 ns of tree path; the ECO stage's ``clkbuf_4`` before each partition clock pin levels the group
   * - skew across the block
     - 0.516 ns
     - 0.493 ns
     -
   * - hold buffers, partition / top
     - 0.58% / 1.55%
     - 0.72% / 1.24%
     - the top's hold repair after the tree inserted 770 buffers against 794 in B1; where the fewer buffers sit was not traced. The partition's rise is within the bar and was not traced
   * - utilization at placement, partition / top regions
     - 60.8% / 56.5%
     - 60.6% / 54.9%
     -
   * - spares, partition / top
     - 18 / 121 clusters, 1.49% / 1.80%, reach 87.9 / 99.1 um placed, 123.0 um final
     - 16 / 122 clusters, 1.35% / 1.89%, reach 88.6 / 97.3 um placed, 107.1 um final
     - the partition is narrower
   * - outline of the partition
     - 661.02 x 293.76 um
     - 652.28 x 293.76 um
     - the partition's floorplan is sized for 60% of its cell area, which lost the multiplexers
   * - IR drop, top VDD / VSS
     - 0.806% / 0.313%
     - 0.553% / 0.278%
     - lower power
   * - cells synthesized (sign-off), partition / top
     - 6,300 / 41,661
     - 6,148 / 42,502
     - at the top, synthesis builds the crossbar's multiplexers from other gates once the source register has no feedback
   * - power, partition / top
     - 14.1 / 239.7 mW
     - 11.17 / 194.1 mW
     - this release

The top's outline, pins, pin order and channels (38.08 um) are as before, and so are latency (9 clocks) and clocks per frame (3.000). The hand-off timing came within 3.9 ps of sign-off, and the hand-off views name commit ``31b2c3f``.

Equivalence with release 1.2.1's units
--------------------------------------

``make unit-equiv`` synthesized each changed unit alone and proved it against the same unit of commit ``caebc57`` (release 1.2.1's RTL), with ``scan_en`` at 0. It ran in R1's working tree on the present RTL:

.. list-table::
   :header-rows: 1

   * - unit
     - result
   * - ``tfb_word_aligner``, its new ``word_load`` output left out
     - equivalent
   * - ``tfb_deskew_line``
     - equivalent
   * - ``tfb_source_register``
     - equivalent
   * - ``tfb_sram_port``
     - not equivalent at the macro's ``clk0`` pin: the checker compares the black box at its pins, and the gate changes that pin. That the change keeps every access rests on the macro doing nothing in a clock without select.
   * - ``tfb_gearbox``
     - not run: it has two new inputs, and its frame register's next-state functions differ; equality holds only at locked frame ticks (design review P5)

The proofs are not part of ``make signoff``. Each level's last netlist was proven equal to its own RTL as before (sign-off's equivalence check, and CI).

Not checked
-----------

No sequential proof covers the gearbox. The power figure has the SRAMs idle, because the workload never selects one.
