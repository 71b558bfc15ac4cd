=========================================
P1: partition to GDS and a first sign-off
=========================================

The lane partition went from RTL to GDS with ``make LEVEL=tfb_lane_partition synth floorplan place cts route final abstract`` at commit ``f296d09`` (RTL as of ``8b47282`` for the top's files, which the partition does not use), and then through a whole ``signoff run`` (output in ``build/signoff/full_partition_1``).

.. image:: img/p1_partition_final.png
   :width: 600

Synthesis gave 6,300 cells, 2,839 of them flops and 60 clock gates, with ``LANES`` = 6. The core was sized for 60% from the synthesized area with every flop counted at its scan twin's size, which gave a die of 639.4 x 285.6 um instead of the planned 830 x 360 um. After taps, the tree and repair the utilization is 66.5%. Global routing converged in three extra iterations with every gcell edge within its track count, and the router left no marker.

Sign-off lines that decided the next step::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          8 of 8 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    ERROR bench        0 of 1 items passed
            error run: the bench does not build: %Error-MODMISSING: rtl/tfb_sram_512x32.sv:13:3:
            Cannot find file containing module: 'sky130_sram_2kbyte_1rw1r_32x512_8'
    ERROR record       0 of 1 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss
     - +0.584 ns
   * - hold slack, func, ff
     - +0.128 ns
   * - clock latency at ss
     - 1.31 ns
   * - clock skew
     - 0.106 ns
   * - cell area
     - 111,891 um2
   * - die
     - 639.4 x 285.6 um

The layout, timing, DRC and LVS checks all passed on this first run. The failures were configuration: the partition's bench is the top's bench, so the partition's configuration needs the SRAM model, and the partition's ``test_mode`` pin is unused (it takes its reset already synchronized and bypassed by the top). Both are now in ``signoff/tfb_lane_partition.toml``. The bench itself, power, IR drop, coverage and mutants were not judged in this run, since the bench did not build. The record check needs a ``--record`` run once the bench passes.
