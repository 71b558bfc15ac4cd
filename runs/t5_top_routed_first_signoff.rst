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
