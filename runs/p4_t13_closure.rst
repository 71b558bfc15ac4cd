=====================================================================
P4 and T11 to T13: extraction, partition size, capture read register
=====================================================================

These runs carry the closure changes after T10's SIGNOFF PASS: one extraction for every
figure, one definition of utilization, the capture read register moved next to the SRAMs,
the register-port race fixed, diodes kept in the netlists, and a LEF fix that T12's DRC asked
for. Every run used eight threads.

Extraction and partition size (P4)
==================================

The partition's timing views, its SPEF for flat timing, the flow's final report and the clock
report extracted with the platform's pattern rules, while the top's timing, the ECO and
sign-off used the PDK's calibre rules (T9 read a quarter more capacitance with them). Every
extraction now takes the rules of its corner (max at ss, nom at tt, min at ff) with sky130's
resistance per cut.

The partition was sized for 60% of its synthesized cells and measured 63.8% placed, while the
top's regions were sized for the cells expected at placement. Both now count the placed cells
(taps and repair buffers in, fill and decap out, tree and hold buffers later), and the
partition's core grows by the 6.5% that placement added in P3.

.. list-table::
   :header-rows: 1

   * - figure
     - P3
     - P4
   * - die (um)
     - 639.40 x 285.60
     - 661.02 x 293.76
   * - utilization at placement
     - 63.8%
     - 59.8%
   * - setup at ss, flow (calibre rules) / sign-off
     - / +0.584
     - +0.472 / +0.664
   * - hold at ff, flow / sign-off
     - / +0.128
     - +0.131 / +0.133
   * - cell area (sign-off, um2)
     - 111,891
     - 111,650

P4's whole sign-off passed every check but ``record``, whose core and die area had moved with
the new size (``fail die_area_um2: 1.9418e+05, recorded as 1.8261e+05``).

Capture read register (T11 and T11a)
====================================

T10's worst sign-off path (+0.045 ns) ran from SRAM 3's read register in its pin channel to
the capture unit's read register, which sat in the open band at the north end of the logic
column::

    u_sram_3.read_data[8]$_DFF_P_/Q           sdfxtp_2    3101.8  1166.9   4.353
    load_slew42630/X                          buf_4       3056.2  1101.6   5.957
    load_slew42631/X                          buf_4       2219.0   976.5   6.995
    rebuffer33904/X                           buf_4       1088.4  1139.7   9.122
    _37211_/X                                 a21o_2       907.1  1746.2  10.977
    u_capture.sram_read_data[8]$_DFFE_PP_/D   sdfxtp_4    1064.4  1749.0  10.982

That register takes one of the eight SRAMs' read words through a multiplexer, and from the
column's north end the farthest word crossed 2.8 mm. The floorplan now gives the register and
its multiplexer a 78 x 78 um box in the middle channel below the gap between the SRAM pairs,
about equally far from the read registers in all four pin channels. Its word then goes on to
the register file's read register at the north end, a path with a whole clock and no logic.

T11 and T11a are the same sources on partition P4, with and without the box (RTL before the
race fix). Flow timing at ss on the final layouts:

.. list-table::
   :header-rows: 1

   * - endpoint
     - T11a, register at the north end
     - T11, register in the box
   * - ``u_capture.sram_read_data``
     - +0.166
     - +1.443
   * - ``u_register_file.access_read_data``
     - +0.335
     - +0.779
   * - worst setup of the clk group
     - +0.166 (``sram_read_data[13]``)
     - +0.480 (``parity_flags[4]``)

The box stays.

Register-port race (T12)
========================

The bench run ``command_race`` failed on the frozen RTL::

    ERROR 77701000 ns cycle 9343: playback start with fast_capture 22 clocks after the request:
        no reg_error, but playback is not running (STATUS 219)
    ERROR 235901000 ns cycle 28367: capture start with fast_playback 22 clocks after the request:
        no reg_error, but capture never started (STATUS 061, CAPTURE_OLDEST 126)
    ERROR 303501000 ns cycle 36496: capture start with fast_realign 21 clocks after the request:
        no reg_error, but capture never started (STATUS 021, CAPTURE_OLDEST 127)

The capture unit now reports a start that it refuses into the register file's response (review
row V1). T12 is the top with that RTL. Its flow read +0.776 ns of setup and +0.119 ns of hold,
and flat timing passed in both modes at both corners (setup +0.776, hold +0.133 ns). Its whole
sign-off failed on two checks::

    FAIL  drc     fail rule/ct.1_b: 30 of 'ct.1_b : maximum length of mcon : 0.17um' at
                  (1190.59, 436.81) in tfb_top, (876.41, 1274.40) in tfb_top ... and 27 more
    FAIL  levels  fail tfb_lane_partition: build/signoff/tfb_lane_partition/report.json says FAIL

The second is P4's record. Each of the 30 markers lies on a set flop (``sdfstp_1``, 28, and
``sdfstp_2``, 2), where the router put a contact on the first li1 port of ``SET_B`` 0.13 um
beside a contact that the cell's GDS has there and its LEF lacks. The two merge into one
0.30 um long. T10 had the same cells and no marker, so it rests on where the router happens to
reach the pin.

LEF fix (T13)
=============

The flow reads a run-time copy of the cell LEF with that contact in the ``SET_B`` port of
``sdfstp_1``, ``_2`` and ``_4`` (``flow/scripts/cell_lef.py``), and both levels were built again.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - T10
     - T12
     - T13
   * - setup at ss, flow after the ECO
     - +0.110
     - +0.776
     - +0.241
   * - hold at ff, flow after the ECO
     - +0.093
     - +0.119
     - +0.077
   * - flat timing setup / hold
     - +0.111 / +0.118
     - +0.776 / +0.133
     - +0.243 / +0.084
   * - skew across the block at ss (clock report)
     - 0.548
     - 0.618
     - 
   * - hold buffers
     - 1.27%
     - 0.87%
     - 
   * - utilization of the regions at placement
     - 54.7%
     - 55.3%
     - 55.3%

The floorplan check (``scripts/check_floorplan.tcl``) printed ``utilization_pct 55.0`` for the
top's regions on run S2's placed DEF, and again on a clean build of release 1.0. The 55.3% in the
row above was not taken from that check's output, and no log of the run that printed it was kept.

T13's worst setup path in flat timing is a crossbar path (``u_source_register.cells[724]``
into a byte bit of slice 4), and its worst hold a lane input. The sign-off figures of these
sources are those of the clean run in ``s2_release.rst``.

T13's sign-off subset (``--only drc,antenna,slack,electrical``) passed DRC with the new LEF and
failed only on slew::

    fail slew/func/ss_100C_1v60: 4 pins over; worst antload523/A 1.014 ns (at most 1),
         rebuffer10179/A 1.014 ns (at most 1)

The ECO's repair rounds had stopped there, each further round taken back (the router's lines are
in ``tools/log_excerpts.rst``). T14 reruns the ECO on T13's routed database with a last step
that gives each driver of a net still over the limit its next drive strength and routes its nets
again (``flow/tfb_top/eco_finish.tcl``): ``rebuffer10180`` went from inv_2 to inv_4. Sign-off's
slack and electrical checks then passed (setup +0.301 ns, hold +0.072 ns).

