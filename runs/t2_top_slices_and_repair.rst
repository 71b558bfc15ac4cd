=====================================================
T2: bit-slice fences, setup repair at placement, tree
=====================================================

Run at commit ``1c47678`` (the working tree of ``816b3f5``), ``make LEVEL=tfb_top synth floorplan place cts`` in a build folder of its own, with the partition views of P1.

.. image:: img/t2_top_cts.png
   :width: 600

Between T1 and T2 the floorplan changed from the first synthesis: the logic column grew to 400 um and the east strip shrank to 110 um (die 3,016.6 x 1,574.88 um), each crossbar bit slice became a fenced region holding bit b of every selector and of every source register cell and lane word, and the placement step gained a setup repair before legalization.

Two floorplan ideas were judged at placement and dropped. Slices as tall stripes over the whole column (37 um wide each) spread every selector's inputs over 1,444 um and gave -2.07 ns; source register fences beside each partition, with the slices stacked north to south, left each source bit a high-fanout net across the column and gave -1.18 ns. Putting the source register bits inside their slices made each source bit a single wire across the column and kept its 36 loads local, which took the crossbar paths out of the worst list.

.. list-table::
   :header-rows: 1

   * - figure
     - T1
     - T2 placed
     - T2 after the tree
   * - worst setup at ss
     - -2.407 ns
     - -0.933 ns
     - +0.442 ns
   * - TNS at ss
     - -94.0 ns
     - -3.3 ns
     - 0
   * - worst hold at ff
     -
     -
     - +0.149 ns
   * - utilization of the placement regions
     - 36.2%
     - 57.4%
     -
   * - hold buffers
     -
     -
     - 634

The worst placed paths load the crossbar's select copies::

    u_crossbar.g_link[0].g_selector[4].u_selector.g_slice[0].select[2]/D   -0.933 (VIOLATED)
    u_sram_3.write_data[13]/D                                              -0.592 (VIOLATED)

The select copies of one selector sit in eight slices over the column's height, and each is loaded from the same word multiplexer of the active map. The setup repair before legalization reached +0.24 ns, and legalization inside the dense fences took it back to -0.93 ns. The placed figure misses the -0.42 ns target and stands in ``signoff/pending``. After the tree and the repair that follows it, setup and hold are met at both corners on placement parasitics. All figures use the typical-only SRAM view with a 10% derate and are estimates for the SRAM paths. The hold buffers' share of cell area was not measured.
