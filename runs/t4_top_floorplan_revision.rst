==========================================================
T4: the top's outline, regions and control pipelines anew
==========================================================

Runs T4a to T4i, ``make LEVEL=tfb_top synth floorplan place cts`` in ``build/`` at 8 threads, each followed by a global route of the tree's database with the flow's layer adjustments (``flow/scripts/global_route.tcl``) and the congestion report binned into 250 um squares. The partition views are those of P1. T4i is the state of commit ``1f7fda9``; the earlier runs are its working tree on the way there.

T3 failed global routing with 457,684 tracks of overflow. Counting the nets that cross the SRAM field's west edge, traced back through their buffers to the register that drives them, gave the cause: 288 crossbar outputs, 256 capture words and 256 playback read bits must cross, but the slot map, the playback staging and the SRAM data registers had also spilled into the field from a full logic column, and 3,290 nets met 1,148 tracks. The die then grew and every group of cells got a region of its own.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ns)
     - WNS after the tree (ns)
     - global route
   * - T3
     - 3,016.6 x 1,574.88 um, 400 um column, 193 um middle channel
     - -0.93 (T2)
     - +0.44 (T2)
     - failed, 457,684 tracks over
   * - T4a
     - 3,634.0 x 1,816.96 um, 977 um column, 434.7 um middle channel, slices spread with routing gaps, open strip against the field
     - -4.15
     - +0.51
     - failed, 41% of the die over, 98,262 tracks
   * - T4b
     - setup repair after legalization, one round
     - -1.58
     -
     - not run
   * - T4c
     - SRAM data registers and framers in fences of their own, link pins level with the middle channel
     - -3.67
     - -0.93
     - failed, 14% of the die, 17,116 tracks
   * - T4d
     - reset copies for the framers and partitions, early selects in boxes in the slice gaps, partitions 20 um in from the edge
     - -1.13
     - -0.003
     - failed, 14%, 17,178 tracks
   * - T4e
     - slot map split by link, each link's map and selects in a box of a middle band
     - -0.20
     - -0.32
     - failed, 16%, 23,205 tracks
   * - T4f
     - playback staging in the slices
     - -0.69
     - -0.27
     - failed, 12%, 10,126 tracks
   * - T4g
     - select boxes in two bands, SRAM data registers at the pin channels' mouths
     - -2.05
     - +0.19
     - failed
   * - T4h
     - open band at the column's north end, channel along the field, second repair round
     - +0.34
     - +0.65
     - failed, 6%, 3,793 tracks
   * - T4i
     - no input port buffers
     - +0.73
     - +0.52
     - passed: no edge over its tracks

The fixes, each from a report of the run before it:

- T4a. The framers spread along a 60 um east strip carried the 288 crossbar outputs up and down the die's edge, and the SRAM data registers had spilled into the east strip, since their 24 um strips were full of other logic. Fences of their own cured both (T4c).
- T4a to T4c. The placed slack shifted by up to 4 ns from run to run because the flow's setup repair ran before legalization, which then moved buffers by up to 2.8 mm (``max displacement 2807.0 u``). Repair now runs on the legal placement, twice, since the first round's own legalization can undo part of it (T4h: -0.979 ns after the first round, +0.217 after the second).
- T4c. The synchronized reset reached the framers and partitions across the die in one clock (``u_partition_3/rst_n`` -2.89 ns of recovery). They now take it from registers of their own a clock later (T4d).
- T4c to T4e. The early select registers sent 252 wires down the whole column from the one strip that also carried the traffic into the middle channel: 196 to 218 of the nets crossing a cut at y = 1,400 um in x 1,000 to 1,800 um were select wires. Spread over the slice gaps (T4d), the 756 map bits they read crossed the column instead. With each link's part of the slot map in a box beside its selects, only the write and read words cross (T4e, T4g).
- T4e. The 768 playback bits left the open strip for every slice. The staging registers now stand in the slice of their bit (T4f, 10,126 tracks).
- T4g. Horizontal overflow along the die's north and south edges came from the SRAM data registers spread down whole pin channels: the wires to them crossed the SRAMs on met5. In blocks at the channels' mouths they are reached through the middle channel.
- T4h. 495 of the guide segments on met2 and met4 west of x = 250 um belonged to lane nets: the port buffers of ``lane_data`` stood in the blocked channels beside the partitions (``input388`` at 209.8, 1,215.8 um), so each lane wire crossed a partition twice. Only outputs are buffered now.

The T4i global route left 38,162 gcell edges over the adjusted capacity, by 63,313 tracks, with free tracks at every one of them (the router's line is in ``tools/log_excerpts.rst``).

The layer adjustments (0.6, 0.45, 0.2, 0.15, 0.15) hold back a share of every layer for detailed routing, so the edges above count against the adjusted capacity, not against the tracks. Placed, the top's regions come to 57.3% utilization (``make check-floorplan``), the whole core to 55.4% with the macros and 17.5% without. These figures rest on the typical-only SRAM view with its 10% derate.

T4i then went on through the flow's routing (``make LEVEL=tfb_top route``): the global route and its repair, antenna repair and detailed routing, with the tree of T2. The router ended with no DRC marker (``scripts/check_route.sh``: ``tfb_top: 0 router DRC markers``), 7.49 m of wire on met1 to met5, and 16 antenna violations left after its repair. On the extracted wires the routed top had +0.097 ns of setup and +0.397 ns of hold at ss, and +0.111 ns of hold at ff (``make timing STAGE=route``, func mode). It was the first routed top.

Not done in these runs: the tree is the one of T2 (SRAM and partition clock pins hung on tree nets after the builder). The clock report (``make clock-report``) on a T4 tree found 7.1 ns of insertion at ss against 6.8 and 4.5 ns of skew across the block, with four SRAMs hung on the root net and the partitions 2.4 ns off their target, which T5 takes up. Hold at ff was not judged on these databases.
