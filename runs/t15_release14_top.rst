T15: release 1.4's top from synthesis, its setup margin and its reset
======================================================================

Run T15 built release 1.4's top from synthesis in a working build at 8 threads, on release 1.3's floorplan and spare plan, with the partition of run S9, whose RTL is unchanged (``make unit-equiv`` against commit e79ffdb: EQUIVALENT for ``tfb_lane_partition`` and for the 16 other units that the change does not touch). Sign-off's timing groups and then a whole top sign-off with ``--record`` were run on it, and after the slew fix below its layout, timing and power checks again with ``--record``. The release run S10 builds the same again from a clean clone.

Setup at sign-off
-----------------

On T15's first database, with the closure ECO's three rounds, the top's setup slack at sign-off was +0.228 ns at ss (release 1.3, run S8: +0.505 ns; release 1.3.1's ECO'd top, run S9: +0.045 ns). Its three worst paths all started at the capture unit's ``port_read`` register and ended at the enable of an SRAM write-register clock gate: ``u_sram_5`` +0.228 ns, ``u_sram_7`` +0.258 ns, ``u_sram_4`` +0.288 ns. The cause is the same for all three. Capture decides in phase 0 whether it takes the crossing (``take``), and that decision waits for ``playback_begin``, since a ``fast_playback`` that starts playback stops capture in the same clock. ``playback_begin`` is refused while a register-port access is in flight, so the path runs from the port's state registers through about eight gates to ``take``, and from there as ``write_load`` to the clock gates of all eight SRAMs' write registers, which sit at the pin-channel mouths across the SRAM field. The net is 2.8 mm long and had seven repeaters (3.43 ns). The gate's clock is taken above the write registers that it clocks, so it arrived 1.33 ns before the launching register's. In run S8 the same path had +0.976 ns, with its gate clock 0.87 ns early and 2.3 ns of repeaters. The logic is one gate deeper in release 1.4, since ``port_busy`` also takes the access in the clock in which the register file takes it (design review F1), but most of the loss came from the tree and the repeaters of that database.

What was tried, in order:

* The closure ECO stage had run out of rounds at +0.122 ns on the flow's wires, with a setup target of +0.1 ns and a pin at its slew limit (``RCX-0970 The rounds end short of the target (limits), since all were made``). Six rounds in place of three (``ECO_ROUNDS=6`` on a copy of the routed database) kept a fourth round at +0.120 ns and stopped, so the number of rounds did not limit setup.
* Sign-off had also failed one slew pin on that database (below). With the repair working to 95% of the slew limit, its first round took a different course: it kept +0.256 ns on the flow's wires after the first round and mended every limit in the second. On that database sign-off reads +0.411 ns, and the write-gate paths have +0.485 ns and more.
* Not tried: taking the port's state out of ``take`` (it rests on the register file refusing every SRAM access while capture runs, which holds for reachable states only) and registering the write decision a clock earlier (it moves every SRAM write of capture and with it the sharing rules of the SRAM port). Both are changes of the capture pipeline.

The three worst paths of the final database, at ss:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - path
     - slack (ns)
     - cause
   * - ``u_source_register.cells[251]`` to ``u_crossbar.g_link[3].g_selector[0].u_selector.g_slice[3].byte_bit``
     - +0.411
     - The crossbar's source fan-out: the bit reaches the selectors of its slice through four repeaters (3.29 ns from the register's output, up to 13 loads each), then the selector's six gates (1.62 ns) and two repeaters to the byte register (0.75 ns). This is the crossbar risk of the plan.
   * - ``u_source_register.markers[16]`` to ``u_source_register.unmarked_high[1]``
     - +0.484
     - The lane agreement check, which gathers the 24 markers of a crossing from the source register's slices.
   * - ``u_capture.capture_triggered`` to ``u_sram_7.u_write_gate``
     - +0.485
     - The capture write decision to the eight write gates across the SRAM field, as above.

Main reset
----------

``make reset-tree LEVEL=tfb_top STAGE=final`` traces each reset register's tree on the final layout. The synchronized main reset leaves ``u_reset_sync_main.stage[1]``, passes the test-mode multiplexer and reaches 1,808 pins through 289 repeaters, at most 24 deep:

.. list-table::
   :header-rows: 1

   * - unit
     - reset pins
     - pins that take it as data
   * - slot map
     - 1,345
     - 97 clock gate enables (``o21ai`` B1)
   * - register file
     - 109
     - 5 clock gate enables (configuration registers and ``SRAM_ADDR``)
   * - capture, playback, deskew controller, source register, crossbar, register port, top glue
     - 250
     - the register port's main-reset synchronizer (D) and one scan input
   * - total
     - 1,704
     - 104

The repeaters are mostly ``buf_2`` (64), ``buf_12`` (51), ``buf_4`` (36), ``buf_1`` (35), ``buf_6`` (31) and ``clkbuf_1`` (30). The far branches end at ``framer_rst_q`` (2,730 um from the synchronizer, 16 repeaters deep) and at the source register's crossing counter (2,672 to 2,724 um, 15 and 16 deep), at the east end. The framers and the partitions take their reset from registers of their own, as design review L3 set up: ``framer_rst_q`` drives 14 pins through 15 repeaters at the east end, and ``partition_rst_q`` the four partitions' ``rst_n`` pins through 4 repeaters.

The only timed setup paths of the main reset are the clock gate enables, which open during reset (the slot map's and the register file's gates). On the flow's wires of the first database their worst was +0.767 ns (``u_slot_map.g_shadow[92].u_gate``), and at sign-off on the final database the worst recovery is +0.760 ns (``u_source_register.header_valid``). The main reset is therefore not on the top's worst paths. In release 1.3.1 it was, because the ECO's repair on placement had put three ``buf_12`` on the branch to the slot map's active-map gate (run S9).

Hold at ff
----------

The top's hold slack at sign-off is +0.043 ns at ff on the final database (+0.044 ns on the first; S8 and S9: +0.090 ns). On both databases the worst path runs from ``lane_data[171]`` through its input buffer to the input register of lane 2 in ``u_partition_2``: 1.441 ns of arrival, counted from the mean clock arrival at the port registers (1.356 ns), against the partition's clock pin at 1.145 ns (first database's figures) plus 0.050 ns of uncertainty and the partition model's 0.202 ns hold time. The next two are lanes of the same partition. The lane inputs have no delay cells, and the top's clock reaches ``u_partition_2`` through two ``clkbuf_4`` that the partition-clock rule placed.

Spare cells
-----------

The floorplan check on the placed top: 117 clusters, 1.78% of the cell area, every logic cell within 97.0 um of a cluster, 3,413 of 20,792 repeaters beyond 100 um. On the final top one logic cell made by the repair after placement (``remap34095``, ``xor2_1``) lies 101.1 um from the nearest cluster, and 3,795 of 29,158 repeaters lie beyond reach, both listed in ``signoff/pending``. The partition's spares are run S9's: 16 clusters, 1.35% placed, 88.6 um.

A partition GDS written again
-----------------------------

In run E4's working build the partition's ``final.gds`` was written again after its sign-off. That build was a copy of run S8's build folder from another checkout, and the stage checks summed the output of ``sha256sum FILE``, which holds each input's path. Every stamp of the partition therefore differed when the stages were reached from ``/work/main``, and CI's step ``flow tfb_lane_partition`` ran every stage again. The flow's own results were up to date, so the databases, DEF and netlists came out byte-identical, but the final stage's two GDS scripts wrote new dates into the file. T15's first step showed the same: the copied partition ran every stage again in 40 seconds and its ``final.gds`` changed while its ``final.def``, ``final.v`` and databases stayed byte-identical. The stage checks now sum the inputs' content alone, and both GDS scripts write no time stamps. Two runs of the final stage's GDS scripts on the same flow GDS give the same bytes (``final.gds`` ``dc3cc31c...`` twice), where before they differed in 242 bytes, the library and structure dates. The top's final stage also takes the partition's GDS as an input now, since its merge reads it.

Every shared hook is still an input of every stage, so an edit to a hook that a stage does not run (the layout picture's script, for example) still runs that stage again. The results are then the same, and with the dates gone the GDS bytes are too.

Whole sign-off and the slew pin
-------------------------------

The whole top sign-off on T15's first database passed 28 checks, among them gatesim (24 of 24 runs on the synthesized and the final netlist), equivalence, LVS, DRC, the power goal (197.43 mW against 204 mW) and the mutants (30 of 30, and 19 of 20 in control logic, mutant 94 surviving, below). It failed two:

::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst u_sram_2.write_data[2]$_DFF_P_/D 1.029 ns (at most 1)
    FAIL  levels       0 of 1 items passed
            fail tfb_lane_partition: build/signoff/tfb_lane_partition/report.json says PASS, but changed since: rtl/tfb_capture.sv, ...

The second is expected in a working build that took run S9's partition report: the partition is signed off again in the release run, on the present RTL. The slew pin ends a 0.38 pF wire from a ``clkinv_16``, whose own output slew is 0.27 ns. The flow's extraction reads 0.993 ns at its far end, under the 1.0 ns limit, and sign-off's 1.029 ns, so neither the ECO's repair rounds nor ``eco_finish.tcl`` touched it. Six rounds in place of three left it as it was (sign-off again read 1.029 ns on that database). With the limit at 0.95 ns, one pin of the flow's reading is over it, 37 over 0.90 ns and 201 over 0.85 ns, so the ECO now works to 95% of the limit (``eco_prepare.tcl`` sets it and ``eco_finish.tcl`` puts the SDC's limit back), which covers the 3.6% between the two extractions. The six rounds stay, since they cost nothing once a round gains nothing.

Mutants
-------

Sign-off's mutant check on the release 1.4 sources caught 30 of 30 mutants and 19 of 20 in control logic. Every control mutant drawn in the changed units is caught: ``sram_accept`` inverted (91, by ``deskew``), the playback sequencer's phase test (98, ``capture``), and three in the register file (99, 100, 104). Mutant 103, in the register file's read-data select, is set aside by the command's rule. The survivor is mutant 94, the same mutant as release 1.3's mutant 93: ``realign_start`` held at 0 only in the select of ``strobe_first``'s multiplexer (``mutated.v``: ``assign _21415_ = _17371_ & ~(_21478_[94]);``), whose proof ran out as before (``proofs/proof94.log``: ``No output failed in 7 frames.``, ``Reached limit on the number of timeframes (8).``). It changes no output (run E4), so its ``tool:`` row in ``signoff/pending`` stays, with the new number.
