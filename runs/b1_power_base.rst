B1: power breakdown of the base for release 1.3
================================================

Run B1 built both levels from the sources with release 1.2.1's fix folded in (commit ``033d720``), with ``make`` at 8 threads in a working build, ran sign-off's power check alone on the top (``signoff run signoff/tfb_top.toml --only power --out build/signoff/power_base_tfb_top``), and split the power with ``make power-breakdown``. The partition's sources are release 1.2's, so its layout and its sign-off report are release 1.2's as well. Sign-off gives 239.97 mW for the top with its four partitions, against 239.7 mW in run S7. The breakdown reads the same layout, typical-corner parasitics and workload activity (all 237,000 pins annotated) and gives 239.983 mW for the top and 14.138 mW for the partition, against sign-off's 14.135 mW.

Where the power goes
--------------------

.. list-table:: Top with its partitions, by group (mW)
   :header-rows: 1

   * - group
     - mW
     - share
   * - clock network: tree 25.97, register clock pins 21.82, clock gates
     - 48.24
     - 20.1%
   * - registers, without their clock pins
     - 10.47
     - 4.4%
   * - combinational logic, repeaters included
     - 57.85
     - 24.1%
   * - hold buffers
     - 0.16
     - 0.1%
   * - macros: SRAM Liberty 26.71, SRAM at 5 mW each 40.00, partitions 4 x 14.138
     - 123.26
     - 51.4%
   * - total
     - 239.98
     -

.. list-table:: Largest units of the top (mW)
   :header-rows: 1

   * - unit
     - total
     - clock pins and gates
     - registers
     - logic
   * - crossbar slices (byte selectors)
     - 49.12
     - 11.02
     - 7.33
     - 30.71
   * - SRAM macros (Liberty)
     - 26.71
     -
     -
     -
   * - clock tree
     - 25.97
     - 25.97
     -
     -
   * - crossbar select boxes (early selects)
     - 12.49
     - 1.23
     - 0.54
     - 10.70
   * - framers
     - 12.25
     - 3.06
     - 2.18
     - 7.02
   * - source register
     - 9.48
     - 4.01
     - 0.38
     - 5.09

In the partition (14.138 mW), the word aligners take 4.33 mW, the deskew lines 3.93, the clock tree 3.21 and the gearboxes 2.04.

Activity behind the largest rows:

- The workload never selects an SRAM: ``csb0`` stays high on all eight macros for the whole run. Each macro still draws 3.34 mW, because its Liberty charges the same internal energy (13.8 units) on ``clk0`` for each edge, whatever ``csb0`` and ``web0`` are, and ``clk0`` toggles in every clock.
- The 768 source register cells load once per crossing, one clock in three, through a load-enable multiplexer, and toggle 0.051 times per clock. Their clock pins take 3.68 mW and the repeaters of their outputs 4.08 mW.
- Each byte selector has a 7-bit select register in each of its eight bit slices: 2,016 flops that take a new slot's select in every clock (0.370 toggles per clock). Their clock pins take 9.64 mW and their data 6.70 mW. The 252 early selects feed them through 9.47 mW of repeaters, since each early select bit goes to eight slices spread over the logic column.
- The 288 byte registers drive the crossbar outputs across the SRAM field to the link registers through 13.82 mW of repeaters, at 0.405 toggles per clock.
- Registers with a load enable and no clock gate take 4.91 of the top's 21.82 mW of register clock-pin power (22.5%), most of it the source register. In the partition they take 1.51 of 4.95 mW (30.6%), mostly the lane output registers (``cell_data`` and ``cell_marker``, 33 flops per lane), which load at the crossing strobe only.
- The partition's gearbox frame register (216 flops) shifts in every clock, so each bit toggles up to three times per crossing, although the frame is read only in the clock of ``frame_tick``. Its clock pins take 1.03 mW and its data 0.72 mW.
- The top's tree has 21 levels from the ``clk`` pin. The leaf level (518 buffers) takes 15.1 mW, level 15 4.5 mW, and levels 1 to 14 together 4.2 mW.

Plan
----

Each cause below names the row that it targets and the gain expected before the change. The gains are estimates from the breakdown's figures.

.. list-table::
   :header-rows: 1

   * - cause and change
     - row
     - expected (mW)
   * - SRAM clocks: a clock gate in each SRAM port passes the macro's clock only in clocks where the port selects the macro, enabled by the registered select that drives ``csb0``. An edge without select does nothing in the macro, so no access changes. Read data still leaves after the falling edge of the selected clock and the read register, on the ungated clock, takes it at the next edge.
     - SRAM macros
     - -26.5 (8 x 3.32, less the gates)
   * - Source register: the cells and markers are clocked through one gate per crossbar slice and one for the markers, enabled by ``source_load``, in place of the load-enable multiplexers.
     - source register
     - -3.3
   * - Crossbar select registers: one per pair of neighbouring slices, in the even slice, in place of one per slice (1,008 flops in place of 2,016). The clock timing of the crossbar is unchanged.
     - crossbar slices, select boxes
     - -7.7 (-7.2 to -8.2, with about +1.5 for the longer select wires)
   * - Lane output registers: a gate per lane, enabled by the crossing strobe, in place of the load enable.
     - partition deskew lines
     - -1.8 (4 x 0.45)

That is about -39.3 mW, or about 200.7 mW from the base.

The partition's run with the output-register gates gave 12.79 mW (-1.34 mW per partition, three times the estimate, because the strobe no longer fans out to 198 multiplexers per partition and their repeaters). The first top placement with the shared select registers put the decode logic that the two slices of a pair share outside both slice fences, in the open band at the north end, and missed setup by 1.24 ns on select paths of slices 6 and 7 (run R1). A fifth cause was then taken, in the same row of the breakdown as the fourth:

.. list-table::
   :header-rows: 1

   * - cause and change
     - row
     - expected (mW)
   * - Gearbox frame register: each of its three words is clocked only in the clock that loads it, so the register holds the whole frame in the clock of ``frame_tick``, the only clock in which anything reads it, and a part frame in the others.
     - partition gearboxes
     - -4.4 (4 x 1.1)

Left as they are, with the reason:

- The crossbar outputs across the SRAM field (13.8 mW of repeaters) carry new data in every clock. A shorter route needs the link register or the crossbar to move, which the latency table and the floorplan fix.
- The depth of the top's tree (4.264 ns of insertion in S7). Levels 1 to 14 take 4.2 mW, so a shallower tree gains little against the risk of rebalancing every boundary (partition ports, SRAMs, link registers) that hold at ff rests on.
- Hold buffers take 0.16 mW.
- The word aligner's older history words could be held still while the lane is locked, but after a loss of lock the first compares would then see stale words, which can change when a lane locks again.

A reviewer given only the specification and this plan looked for faults in function, scan, timing at the boundaries, hold and the clock report. The findings are rows P1 to P4 of ``doc/design_review.rst``.

Hold buffers between releases 1.1 and 1.2
-----------------------------------------

The top's hold buffers rose from 1.14% (S5) to 1.55% (S6) of cell area, 1,382 to 1,725 buffers, with those into the source register going from 258 to 475 loads. The clock reports of the two runs show the cause: release 1.2's tree put the source register later against the partitions' output registers. In the ``cell_data`` group of each partition the insertion went from 3.690 to 4.105 ns (S5) to 3.801 to 4.264 ns (S6) at ss, the skew from 0.415 to 0.463 ns, and at ff from 0.135 to 0.153 ns. The capture side moved later, so more of the 768 partition-to-source paths needed hold repair at ff. The tree changed because release 1.2 added the spare clusters at both levels, which moved the top's registers and the partitions' clock pins and with them the tree that balances them. The gated source register of release 1.3 changes this boundary again, and its run records the count.
