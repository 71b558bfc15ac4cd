===================================================
T5: the top routed to GDS and its first sign-off run
===================================================

``make LEVEL=tfb_top final`` in ``build/`` at 8 threads, at commit ``897bccc`` with the partition GDS added to the top's merge (``c489bad``), then ``signoff run signoff/tfb_top.toml --record`` with the supplies fed at the block boundary (``1a84f1d``). Against T4i the tree builder now takes the SRAM and partition clock pins as sinks, and the partition's views carry its extracted wires (its clock tree path at ss is 1.21 ns in place of 0.94).

.. image:: img/t5_top_final.png
   :width: 600

The layout flow's figures, on extracted wires (``make timing STAGE=final``, ``make clock-report``, ``make check-hold-share``):

.. list-table::
   :header-rows: 1

   * - figure
     - T4i (routed, T2's tree)
     - T5
   * - setup at ss, function
     - +0.097 ns
     - +0.354 ns
   * - hold at ss / ff, function
     - +0.397 / +0.111 ns
     - +0.368 / +0.098 ns
   * - router DRC markers
     - 0
     - 0
   * - clock insertion, latest sink, ss
     - 7.1 ns (a T4 tree)
     - 3.69 ns
   * - skew at the partition port registers, worst group, ss
     - 0.55 ns
     - 0.339 ns
   * - skew across the port registers and SRAM clock pins, ss
     - 4.5 ns
     - 0.468 ns
   * - hold buffers
     -
     - 0.91% of the cell area

After the tree the partitions' flops came 0.06 to 0.17 ns after the mean of the top's registers (3.13 ns at ss), and the SRAM clock pins within 0.18 ns of it (``cts_post.tcl``).

The sign-off run took about 15 minutes before DRC. What it failed, and the fix that went into the next run (T6):

::

    FAIL  antenna      fail nets: 11 nets break an antenna rule: net13816 on met5 at rebuffer4114/A (ratio 8260.95, at most 4025.60), net28733 on met5 at u_sram_3.write_data[25]$_DFF_P_/D ...
    FAIL  crossings    fail unlisted/func: 86 crossings with no [[crossing]] entry
    FAIL  electrical   fail slew/func/ss_100C_1v60: 42 pins over; worst antbuf39686/A 1.238 ns (at most 1)
                       fail port_buffers: 236 ports meet logic with no buffer or pad between: lane_data[100] ...
    FAIL  slack        fail recovery/shift/ss_100C_1v60: -0.02906 ns, rst_n to framer_rst_q$_DFF_PP0_/RESET_B
    FAIL  clocks       fail slew/func/tt_025C_1v80: 164.01 ps (at most 150), u_slot_map.g_shadow[13].value[3]$_DFF_PP1_/CLK
    FAIL  constrained  fail port_hold: 1 ports are timed against a clock for setup, with hold cut: rst_n
    FAIL  sdc          fail input_delay/shift: rst_n: [-3.363, -3.363] ns against the mean clock arrival
    FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught
    PASS  ir           static, with ideal supplies: VDD at the 210 points of power.sources

- Antennas. The 11 nets are long met5 wires across the SRAM field into the SRAM data registers and into buffers. Three more rounds of repair after detailed routing (``MAX_REPAIR_ANTENNAS_ITER_DRT``) left the same 11, so the repair at global routing now keeps 60% below the rule.
- Crossings. The top had no ``[[crossing]]`` entries yet. They are listed now: the handshake toggles into their synchronizers, the resets into theirs, and the request fields and the read word, held until their toggle arrives.
- Slew. Wires across the field and the antenna repair's buffers ended up to 24% over the 1.0 ns limit after routing: repair now aims 30% below it (``SLEW_MARGIN``).
- Port buffers. Sign-off wants a buffer between every port and its logic, and T4i had taken the lane inputs' away. They return, in the 20 um strip between the lane pins and the partitions, now open for them.
- Resets in shift. In shift the bypasses hand ``rst_n`` to every reset, so the 4.0 ns bound meant for the wire to the synchronizers covered the whole reset tree. In shift the reset pins are now ordinary ports with the tester's 4.0 ns, hold included.
- Clock slew. The slot map's gated clock nets reached 0.20 ns of slew at ss after the tree: the tree now aims at 0.15 ns at the register pins.

Bench, coverage, gate-level runs, equivalence, placement, grid, routing, power and static IR drop passed. Figures involving the SRAMs rest on their typical-only view and are estimates.

T6: the fixes, judged with the flow's own timing
=================================================

T6 is T5 rebuilt at commit ``6c2915a`` with those fixes (``make LEVEL=tfb_top final``), judged with ``make timing STAGE=final`` and the router's antenna check before the next sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - T5
     - T6
   * - setup at ss, function
     - +0.354 ns
     - +0.173 ns
   * - hold at ss / ff, function
     - +0.368 / +0.098 ns
     - +0.377 / +0.110 ns
   * - setup at ss, shift
     - -11.915 ns
     - -2.226 ns
   * - hold at ss / ff, shift
     - +0.391 / +0.098 ns
     - -0.323 / -0.163 ns
   * - router DRC markers
     - 0
     - 0
   * - antenna violations after routing
     - 11
     - 12

Shift now failed in two new ways, both from timing the reset pins as the tester's ports: the crossing bound between the clocks measured ``rst_n``'s way through the bypass into the other domain's reset synchronizer (-2.226 ns), and the short way from the pins to the reset synchronizers missed removal by 0.32 ns, since the flow, timing its own mode, had cut hold on those pins. In shift the paths between the clocks are now cut (nothing crosses while every flop shifts), and the flow's mode times hold on the reset pins so that its repair pads them (commit ``0774a09``). A 60% antenna margin at global routing and three rounds after detailed routing still left 12 long met5 nets into the SRAM data registers and two buffers over the rule, so the antennas stay open for an ECO on the routed database.

T7 and T8: the shift fixes, the crossing counter and the reset pads
====================================================================

T7 is commit ``0774a09`` and T8 commit ``225e4a8`` (``make LEVEL=tfb_top final``; CI's dry run of T8's commit gave the same figures). T7's sign-off run (``signoff run --record``) passed crossings, clocks, mutants, gatesim, coverage, power, IR drop, LVS, routing and the rest, and failed on these::

    FAIL  antenna      fail nets: 6 nets break an antenna rule: net22270 on met5 at u_sram_5.write_data[25]$_DFF_P_/SCD (ratio 12777.21, at most 3312.80) ...
    FAIL  electrical   fail slew/func/ss_100C_1v60: 158 pins over; worst u_crossbar.g_link[0].g_selector[3].u_selector.g_slice[7].select[3]$_DFF_P_/D 2.07 ns (at most 1)
    FAIL  slack        fail setup/func/ss_100C_1v60: -1.4404 ns, u_source_register.crossing_count[0]$_DFFE_PP0P_/Q to g_framer[4].u_framer.crc[3]$_DFF_P_/D
                       fail removal/shift/ss_100C_1v60: -0.5502 ns, rst_n to u_reset_sync_main.stage[1]$_DFF_PN0_/RESET_B
    FAIL  constrained  fail crossings/shift: clk to sc_clk: no bound on the paths to u_register_port.reg_error$_DFF_PP0_/D ...
    FAIL  drc          fail rule/ct.1_b: 32 of 'ct.1_b : maximum length of mcon : 0.17um'; fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area'

For T8 the crossings get the shift period as their bound in shift (sign-off wants them bounded, not cut), the crossing counter stands with the framers, and a delay cell stands before each reset synchronizer pin (the repair does not pad reset pins).

.. list-table::
   :header-rows: 1

   * - figure (``make timing STAGE=final``)
     - T7
     - T8
   * - setup at ss, function
     - -0.746 ns (crossing counter to CRC)
     - -2.451 ns (SRAM read registers to capture and source register)
   * - hold at ss / ff, function
     - +0.492 / +0.097 ns
     - +0.289 / +0.035 ns
   * - hold at ss / ff, shift
     - -0.408 / -0.189 ns
     - -0.131 / -0.047 ns
   * - router DRC markers
     - 0
     - 0
   * - antenna violations after routing
     - 6
     - 13

The crossing counter's path is gone, and the reset pads took the removal misses at the synchronizers from -0.41 to within 0.13 ns (the worst is now a partition status register of the top). T8's worst setup paths run from the read registers of SRAMs 2, 3, 6 and 7, in the eastern pin channel, across the field to the capture unit's read register and to the source register's playback cells; T6 met them. Their wires come out of routing with slow edges, the same effect as the 158 slew misses, most of them at buffers and diodes that the antenna repair adds after the last slew repair.

A slew repair on the extracted wires after detailed routing (an ECO round inside the routing step: repair, wires of the changed nets removed, incremental global and detailed routing) was tried on T8's commit and rerouted 764 nets, but left 1,393 shorts that stopped extraction at the final report, so it was dropped. The slew, the antennas and T8's setup miss are open; the next step is that ECO round as a stage of its own on the saved routed database, with the changed nets' guides rebuilt.

T8's sign-off run (``signoff run --record``)::

    PASS  crossings    8 of 8 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  levels       1 of 1 items passed
    FAIL  antenna      fail nets: 15 nets break an antenna rule: net16442 on met5 at u_sram_3.write_data[9]$_DFF_P_/D (ratio 12870.04, at most 4025.60) ...
    FAIL  electrical   fail slew/func/ss_100C_1v60: 171 pins over; worst antbuf46634/A 1.777 ns (at most 1)
    FAIL  slack        fail setup/func/ss_100C_1v60: -3.4181 ns, u_sram_7.read_data[4]$_DFF_P_/Q to u_capture.sram_read_data[4]$_DFFE_PP_/D; 270 of 15399 endpoints miss
                       fail output_setup/func/ss_100C_1v60: -1.5643 ns, g_framer[3].u_framer.link_data[0]$_DFF_P_/Q to scan_out[19]
                       fail removal/shift/ss_100C_1v60: -0.18779 ns, rst_n to marker_seen[11]$_DFF_PP0_/RESET_B
    FAIL  drc          fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um²' at (762.14, 767.50) in tfb_top
    SIGNOFF FAIL tfb_top (not signed off): 26 passed; failed: antenna, drc, slack, electrical

Sign-off's setup figure is worse than the flow's (-3.418 against -2.451 ns) on the same paths. The layout checks of T8: clock insertion 3.97 ns at ss, skew 0.713 ns across the port registers and SRAM clock pins, 0.567 ns at one partition's port registers (against 0.5), hold buffers 1.26%. Flat timing: -2.373 ns of setup at ss in function (177 endpoints, all inside the top), -0.204 ns of removal at ss in shift; the partition boundaries keep slack (partition to top +0.478 ns setup, +0.257 ns hold at ff). Every miss stands in ``signoff/pending``.
