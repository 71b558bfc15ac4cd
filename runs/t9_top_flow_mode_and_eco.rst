=====================================================
T9 and T10: the flow's reset timing, buffers and ECO
=====================================================

T8's setup miss came from two faults of the flow rather than from the design, and T9 mends them
and adds an ECO stage on the routed database. T10 is T9 with the extraction and antenna fixes
that T9's sign-off subset asked for.

What T8 showed
==============

The worst path of T8 ran from SRAM 6's read register to the capture unit's read register through
thirteen buffers placed at x = 3144, 3050, 1614, 1324, 2618, 3061, 2570, 2044, 1506, 984 and
729 um, so the word crossed the field four times::

    u_sram_6.read_data[13]$_DFF_P_/Q      sky130_fd_sc_hd__sdfxtp_1   3116.5  644.6   4.099  sram_1_1
    rebuffer17099/A                       sky130_fd_sc_hd__inv_4      1613.7  644.6   4.849  -
    rebuffer34591/A                       sky130_fd_sc_hd__inv_16     1324.3  671.8   5.238  -
    load_slew23856/A                      sky130_fd_sc_hd__buf_4      3061.3  655.5   6.316  sram_1_1
    load_slew35709/A                      sky130_fd_sc_hd__buf_4      2569.6  655.5   6.975  -
    ...
    u_capture.sram_read_data[13]$_DFFE_PP_/D                          719.9  1795.2  13.022  -

The last column is the placement group. A buffer that repair adds joins the group of the cell it
serves, so the legalizer pulls it into that group's region: ``load_slew23856`` stands inside the
pin-channel block of SRAMs 6 and 7, at the end of a 1.7 mm wire from its driver. In T8's routed
database the four SRAM blocks held 1,159 cells made by the flow.

The repair after global routing also worked on false misses. In the flow's mode the reset pins had
a max delay without the mean clock arrival, which also stood for the min, and test_mode was timed
at the function's period. The repair saw 1,740 setup endpoints and 2,196 hold endpoints, the worst
being paths that sign-off never times: setup -3.621 ns at ``u_partition_3/rst_n`` and hold
-4.048 ns at ``u_reset_sync_main.stage[1]/RESET_B``, and the hold repair gave up on 1,752
endpoints rather than take setup slack (the router's lines are in ``tools/log_excerpts.rst``).

Read on T8's final database with the corrected flow mode, the reset pins' hold went from
-3.40 ns to -0.18 ns (the shift mode's -0.19 ns at ``marker_seen[11]``), and the only setup misses
left were the SRAM read paths.

Fixes in T9
===========

- Constraints: in the flow's mode both delays of the reset pins count from the mean arrival, the
  bound behind the bypasses is the shift period less the tester's 4.0 ns, and test_mode, static in
  both modes, is not timed.
- Placement: buffers and inverters leave the inclusive groups before each legalization, and all
  groups and their regions are removed once the tree is built.
- Reset pins: every set or reset pin under the hold margin gets a delay cell after the tree.
- ECO stage: ``make LEVEL=tfb_top eco`` repairs setup, hold, slew and load on the extracted wires
  of the routed database, routes the changed nets again, repairs the antennas left, and puts the
  fillers back. The final stage starts from its database.

Three trials decided the settings. Removing the groups but leaving the exclusive regions turned
the slices' cells out (934 um at most, 22% more wire) and global routing failed. A slew margin of
50% took 12,047 buffers at global routing, and detailed routing ended at 852 markers. With the
margin at 30%, T9 with and without the buffer release at placement both routed clean:

.. list-table::
   :header-rows: 1

   * - figure (flow, ss, function)
     - T8
     - T9, buffers kept in groups
     - T9
   * - setup after global routing repair
     - -3.621 (false misses)
     - +0.669
     - +0.731
   * - setup after detailed routing
     - -2.451
     - +0.834
     - +0.953
   * - pins at or over the slew and load limits after routing
     - 171 (sign-off)
     - 178
     - 173
   * - setup after the ECO
     - 
     - +0.139
     - +0.221
   * - hold after the ECO (ff)
     - +0.035
     - +0.118
     - +0.129
   * - pins at or over limits after the ECO
     - 
     - 0
     - 0
   * - markers after the ECO
     - 0
     - 0
     - 0

The release stays. The ECO took about a minute of its own, three rounds.

T9's sign-off subset
====================

``signoff run --only slack,electrical,antenna,clocks`` on T9::

    OPEN  antenna      fail nets: 1 nets break an antenna rule: net39576 on met3 at u_partition_2/align_restart (ratio 2935.17, at most 400.00)
    OPEN  electrical   fail slew/func/ss_100C_1v60: 48 pins over; worst load_slew42444/A 1.222 ns (at most 1), antload474/A 1.22 ns (at most 1)
    OPEN  slack        fail setup/func/ss_100C_1v60: -0.38387 ns (at least 0), u_sram_7.read_data[3]$_DFF_P_/Q to u_capture.sram_read_data[3]$_DFFE_PP_/D; 1 of 15399 endpoints miss

Clocks passed. The antenna net is one the flow cannot see: its check leaves out the wire inside the
partition that the partition's view gives each input. The slew and setup misses come from the
extraction. On the same net sign-off read 0.237 pF where the flow's platform patterns read
0.173 pF. Sign-off extracts with the PDK's max rules at ss and min rules at ff, with sky130's
resistance per cut.

For T10 the flow's timing and the ECO extract with the PDK's rules of the corner, and each input
on a partition's east edge gets a diode beside its pin before global routing. On T9's routed
database the ECO with those rules read +0.405 ns and 289 pins at or over the limits after routing,
and left +0.125 ns and none.

T10: extraction by corner, partition clocks and diodes in the ECO
=================================================================

T10 is the flow at commit ``6f49ebe`` (``make LEVEL=tfb_top final``, eight threads). Its routed
database is T9's, since the changes since T9 act only from the ECO on: the flow's timing and
the ECO extract with the PDK's rules of the corner, and the ECO first puts one clock buffer in
front of each partition's clock pin and a diode beside each of the 68 east-edge partition inputs.

One trial had put the diodes in before global routing. The repair there then took itself back,
as timed in full it ended worse than it began, so global routing ended at -0.642 ns
and the ECO could not win it back (-0.217 ns), so the diodes moved to the ECO, where the standing
cells are locked while the new ones are legalized.

The ECO gave each partition clock pin one buffer, which left the partitions' flops 0.09 to
0.17 ns after the registers' mean, and put in 68 diodes. After that the routed top read +0.411 ns
of setup, +0.083 ns of hold and 280 pins at or over the slew and load limits. Two repair rounds
were kept, the second at +0.138 ns, +0.119 ns and no pin over a limit, and the router's check
found no marker (log lines in ``tools/log_excerpts.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - T8
     - T10
   * - setup at ss, function, sign-off
     - -3.418 ns, 270 endpoints
     - +0.045 ns
   * - hold, sign-off
     - -0.188 ns (removal, shift)
     - +0.108 ns
   * - pins over the slew limit, sign-off
     - 171
     - 0
   * - antenna nets, sign-off
     - 15
     - 0
   * - setup at ss, function, flow (PDK rules)
     - -2.451 ns
     - +0.110 ns
   * - hold at ff, flow
     - +0.035 ns
     - +0.093 ns
   * - flat timing, worst setup / hold over both corners and modes
     - -2.373 / -0.204 ns
     - +0.111 / +0.118 ns
   * - skew at a partition's port registers, ss (limit 0.5 ns)
     - 0.567 ns
     - 0.483 ns
   * - skew across the block, ss (limit 0.8 ns)
     - 0.713 ns
     - 0.548 ns
   * - clock insertion, latest sink, ss
     - 3.97 ns
     - 3.85 ns
   * - hold buffers
     - 1.26%
     - 1.27%
   * - router markers after the ECO
     - 0
     - 0

The sign-off figures above come from ``signoff run --only antenna,slack,electrical,clocks`` on
T10, the flow's from ``make timing STAGE=final``, and the others from ``make flat-timing``,
``make clock-report`` and ``make check-hold-share``.

T10's whole sign-off run (``signoff run --record``) passed every check but one, and that one only
asked for its pending row to go, since nothing failed under it::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row tfb_top:drc: remove the row
    SIGNOFF FAIL tfb_top (not signed off): 29 passed; failed: drc

Static IR drop was 0.79% on VDD and 0.30% on VSS, power 234.9 mW (an estimate, as the SRAM views
are typical only). With the row removed, ``signoff/pending`` is empty, and the whole sign-off run
on the same layout gave::

    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS tfb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's views and layout are those of run P3. CI's dry run of the same commit built the
top to the same ECO result (+0.110 ns setup at ss in the flow, no router marker).
