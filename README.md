# Keszthely-TFB

Keszthely-TFB is the trigger-link frame builder of a calorimeter concentrator ASIC in sky130. It takes 24 trigger lanes from the front-end deserializers, aligns and deskews them so that every lane presents the same bunch crossing, routes the 96 trigger cells of each crossing into 16 slots on each of six output links, and frames every link with a header and a CRC-8. Eight 512 x 32 SRAMs capture the aligned cell stream around a fast command or play it back. A request and acknowledge register port on a 10 MHz slow-control clock configures it. The main clock is 120.24 MHz, three clocks per crossing. The block is built as four copies of a hardened lane partition (`tfb_lane_partition`, six lanes each) and a top (`tfb_top`) with the crossbar, framers, SRAMs and control.

![tfb_top of release 1.2.1 (run S7): the four partitions (blue) on the west edge, the crossbar slices and select boxes in the logic column, the eight SRAMs (green) with their data registers at the pin-channel mouths, the capture read register in the middle channel and the framers at the east end; each red square is a cluster of spare cells, and the yellow square on the north edge marks the two spares that the fix of release 1.2.1 took; dark areas are routing channels](runs/img/s7_top_eco.png)

Release 1.2.1 of the block is commit `aea9743`, signed off by run S7. It is release 1.2's top with one fix made in metal and vias alone, on the spare cells, and release 1.2's partition unchanged. The fix: a playback started in the clock after a realign plays the realign's first crossing, and release 1.2 sent that frame with the crossing count that the realign held plus one instead of 2, against the specification's realign section. The source register marked a crossing as the realign's first only when it came from the lanes (`source_first <= ~play_load & crossing_first` in `rtl/tfb_source_register.sv`), and the fix drops the `~play_load` term. What changed since 1.2:

- The change is the ECO `realign_playback_count` in [eco/](eco/README.rst): the RTL and testbench patches apply to a copy, so the released sources still build release 1.2. The testbench's `realign` run now checks the count of a played first frame and drives a `fast_playback` in each clock from the last clock of a realign to the clock after the load of its first crossing. It fails on release 1.2's RTL ("played first valid frame at 8971 carries count 9, expected 2") and passes on the patched RTL and on the ECO'd netlist.
- `flow/eco/spares.tcl` maps the change onto the spares by script: the one `a21o` that the netlist comparison asks for is built from `spare_041_aoi` and `spare_041_inv0`, and the router changes nine nets. Sign-off's frozen check against release 1.2's final layout (`signoff/tfb_top_eco.toml`): base layers, ports, pins, pin order, outline and clock tree unchanged, `cells_added`, `cells_removed`, `cells_resized` and `cells_moved` 0, `nets_rerouted` 9. The fix changes li1 to met5 and the vias between them, because the router moved three neighbouring nets for room, one of them on met5, so no metal layer is held frozen ([runs/e3_metal_eco.rst](runs/e3_metal_eco.rst)).
- [doc/interface.rst](doc/interface.rst) gives the outcome of `fast_playback` at the end of a realign clock by clock and the change of behaviour from release 1.2.

The present sources carry release 1.2.1's fix in the RTL and the testbench. Release 1.2.1 is rebuilt by commit `aea9743` (`make signoff` there, which also makes its ECO and signs off the ECO'd top), release 1.2 by commit `95763d9`, and releases 1.0, 1.0.1 and 1.1 by commit `255609c`, as [doc/integration.rst](doc/integration.rst) says.

The repository contains the RTL and testbench, the constraints of both modes, the layout flow of both levels with its spare cells and ECO stages, the sign-off configurations of the partition, the top and the ECO'd top, the project's own checks, and the hand-off (`make handoff`): each level's GDS, LEF, Liberty at slow, typical and fast, SPEF per corner, netlist and SDC per mode, listed in [doc/integration.rst](doc/integration.rst). The top's views of release 1.2.1 come from the ECO'd top. The figures below come from run S7, `make signoff` with `SIGNOFF_FLAGS="--release -j 6"` from a fresh clone of commit `aea9743` with an empty build folder, which rebuilt both levels of release 1.2 from synthesis, made the ECO by script, signed off the partition, the released top and the ECO'd top with the release bars, wrote and timed the hand-off views and ran every own check. S7 passed all 36 of its steps in 124 minutes: `SIGNOFF PASS` for the partition (29 checks), the released top (31) and the ECO'd top (32), and every own check. Release 1.2.1 is signed off. Later commits hold only records and documents.

## Targets and results

| target | limit | measured (run S7, release 1.2.1) | release 1.2 (run S6) |
|---|---|---|---|
| main clock, setup at ss 1.60 V 100 C, function and shift | 120.24 MHz (8.316 ns) | partition +1.202 ns, top +0.386 ns (sign-off) | +1.202 ns, +0.386 ns |
| hold at ff, function and shift | 0 ns | partition +0.137 ns, top +0.097 ns (sign-off) | +0.137 ns, +0.097 ns |
| flat timing across both levels, both corners and modes | 0 ns | setup +0.264 ns, hold +0.102 ns (`make flat-timing` on the ECO'd top) | +0.265 ns, +0.102 ns |
| latency, last word of the latest lane to the first word of its frame | at most 12 clocks | 9 clocks (testbench, every traffic run) | 9 |
| clocks per frame, sustained workload | 3 | 3.000 | 3.000 |
| clock insertion, pin to any flop or SRAM clock pin | at most 6.8 ns | partition 1.444 ns, top 4.264 ns at ss | 1.444 ns, 4.264 ns |
| skew within a partition | at most 0.5 ns | 0.101 ns in the partition; 0.463 ns over the top's registers that face one partition with its flops | 0.101 ns; 0.463 ns |
| skew across the block, SRAM clock pins included | at most 0.8 ns | 0.516 ns at ss | 0.516 ns |
| hold buffers | under 2% of cell area | partition 0.58%, top 1.55% | 0.58%, 1.55% |
| utilization at placement | 60% partition, 55% top regions | partition 60.8%, top regions 56.5% (floorplan check on the placed DEFs, spares included) | 60.8%, 56.5% |
| spare cells | 1% to 2% of the cell area, every logic cell within 100 um of a cluster | partition 18 clusters, 1.49%, 87.9 um; top 121 clusters, 1.80% placed, 99.1 um placed and 123.0 um on the final layout (pending); 2 spares of the top used, 1,087 free | 18, 1.49%, 87.9 um; 121, 1.80%, 99.1 um; none used |
| outline | about 2:1, at most 7 mm2 | 3,634.0 x 1,816.96 um, 2.0:1, 6.60 mm2; partition 661.02 x 293.76 um | same |
| channels between partitions | at most 40 um | 38.08 um | 38.08 um |
| static IR drop | 1.0% partition, 2.0% top, 3% per rail | partition 0.013% on VDD and 0.007% on VSS, top 0.806% on VDD and 0.313% on VSS (sign-off, fed at the block boundary) | 0.013%, 0.007%; 0.81%, 0.31% |
| layers | met1 to met4 partition, met1 to met5 top | as limited (floorplan check and sign-off) | same |
| cells | planned 6,300 (corrected) and 34,000 | partition 6,300, top 41,661 synthesized (41,721 for the patched RTL, which the ECO does not place) | 6,300, 41,661 |
| power, sustained workload | | partition 14.1 mW, top 239.7 mW with the four partitions (estimate: SRAMs at 5 mW each) | 14.1 mW, 239.7 mW |
| metal-only ECO, frozen against release 1.2's final top | no cell added, removed, resized or moved; base layers, ports, pins, outline and clock tree kept | 0, 0, 0, 0; 9 nets changed, on li1 to met5 (sign-off frozen check) | |

Timing and power that involve the SRAMs rest on their typical-only Liberty with a 10% derate and are estimates. The top's power counts each partition at the 14.1 mW of its own sign-off report. The port budgets with the flat-timing slack behind each are in [doc/budgets.rst](doc/budgets.rst), and the clock report by port group and SRAM clock pin in [doc/clock_report.rst](doc/clock_report.rst), both generated by run S7 from the ECO'd top. Every run is recorded in [runs/](runs/README.rst), the fix in [runs/e3_metal_eco.rst](runs/e3_metal_eco.rst) and release 1.2.1 in [runs/s7_release_121.rst](runs/s7_release_121.rst).

## What is closed and what is open

In run S7 all three sign-offs passed with the release bars, and every project check passed: on the ECO'd top the floorplan check on its final layout (the two used spares counted as used, the four repair cells beyond reach listed as pending), the equivalence proof of its netlist against the patched RTL, the clock report, the hold-buffer share, scan shift through every chain, the four-state reset of its gate netlist, timing at both corners and flat timing in both modes at both corners; on release 1.2's top and the partition the same checks as in S6; the hand-off checks and the hand-off timing (every figure within 4.0 ps of sign-off), the generated documents, the `realign` run against mutant 93 and the checks on bad inputs. The hand-off views name commit `aea9743` without local changes. CI on the same commit passed 29 of 29 steps in 23 minutes, beside S7, and runs the spare mapping, the ECO's frozen check and its equivalence proof. [signoff/pending](signoff/pending) lists the items below that stay open, and no longer the missing metal-only ECO script.

Left open, and written down where they belong:

- Four logic cells of release 1.2's final top, made by the closure repair after placement (`remap31139`, `remap35854`, `remap35856`, `remap35911`), lie 101.9 to 123.0 um from every spare cluster, beyond the 100 um reach that held on the placed top (99.1 um). The floorplan check now runs on the final layout too and finds them, and a metal-only ECO cannot move them, so the miss stands in [signoff/pending](signoff/pending) (design review W8).
- The reach of the spares counts logic cells without buffers and inverters. Reaching every buffer and inverter of the top within 100 um as well would take about 200 clusters on the placed top, and about 300 planned at global placement, 3.0% to 4.5% of its cell area against the 2% bar, so the two bars cannot both hold for them. 3,667 of the top's 21,156 buffers and inverters lie beyond 100 um (specification, spare cells; design review W1).
- The mapping script stops on a timing or antenna miss instead of mending it with spare buffers, and `scripts/eco_diff.py` makes no edit list with a new register, so a spare flop's clock join is still done by hand (design review W5). The fix of release 1.2.1 needed neither.
- The sign-off command's mutant check sets mutant 93 (`realign_start` stuck at 0 in the deskew controller) aside by a rule that does not fit it, so no run of that check simulates it. This stands in [signoff/pending](signoff/pending) as a `tool:` row, tried again in S7, and the project's own `make bench-mutant` stands in for it ([runs/m1_mutant_realign.rst](runs/m1_mutant_realign.rst)).
- Two partition mutants survive (a register never read before it is written, and a restart term that is always 0 in the clock it acts); no test at the ports can tell them from the design, as [doc/test_plan.rst](doc/test_plan.rst) explains.
- The playback trials at the end of a realign keep the strobe where it was. After a strobe move, one probe run saw a playback from the clock after the realign start a crossing later than the six-clock rule says; no run drives that case, and the first played crossing is never the stored marker slot (test plan, known gaps).
- The top's hold buffers rose from 1.14% to 1.55% of its cell area between releases 1.1 and 1.2; the cause was not traced further ([runs/s6_release_12.rst](runs/s6_release_12.rst)).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the partition from RTL to GDS and views, the top through detailed routing and its closure ECO stage, the early sign-off on each placed DEF, the placed and routed slack, router DRC and floorplan checks (the spare cells among them), equivalence of each level's last netlist with the RTL, the four-state reset simulation of the RTL and of the gate netlists, the scan shift simulation of both levels' netlists, the `realign` run against mutant 93, and the project's own checks on inputs that must fail. Other targets:

    make sim TEST=workload                          one testbench run in the simulator
    make LEVEL=tfb_lane_partition synth floorplan place cts route final abstract layout
    make LEVEL=tfb_top eco                          the closure ECO on the top's routed database
    make eco-function ECO_NAME=NAME [ECO_METHOD=spares|functional]
                                                    an ECO from eco/NAME on the released top's final database,
                                                    by default on the spare cells (eco/README.rst)
    make eco-equiv ECO_NAME=NAME [ECO_NETLIST=eco]  its netlist against the patched RTL
    make LEVEL=tfb_top check-floorplan FLOORPLAN_STAGE=final FLOORPLAN_DEF=build/tfb_top/final.def
                                                    the floorplan check on the final layout, used spares counted
    make bench-mutant                               the realign run against mutant 93, which must fail
    make LEVEL=tfb_top check-floorplan
    make check-scripts check-sim-scripts check-layout-scripts check-handoff-scripts check-report-scripts
                                                    own checks on inputs that must fail
    make check-four-state [FOUR_STATE_NETLIST=final]   no output unknown after reset, RTL or gate netlists
    make LEVEL=tfb_top check-scan-shift NETLIST=final
    make LEVEL=tfb_top clock-report STAGE=final     insertion and skew at port registers and SRAM clock pins
    make LEVEL=tfb_top check-hold-share STAGE=final
    make power-sources                              the top's supply feed points for sign-off's IR drop run
    make signoff                                    every level, sign-off of each, every own check
                                                    (SIGNOFF_FLAGS="--release" or "--record", RUN=name)
    make flat-timing; make budget-tables RUN=name   flat timing across both levels and doc/budgets.rst
    make LEVEL=tfb_top clock-report-doc STAGE=final RUN=name   doc/clock_report.rst
    make handoff                                    GDS, LEF, Liberty, SPEF, netlist and SDC of each level
    make handoff-timing                             the hand-off folder alone timed against sign-off

The project needs the installed sign-off command `signoff` (its configurations are in [signoff/](signoff/)), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130 PDK in `$PDK_ROOT`, OpenROAD, Verilator and Yosys. The synthesis, place-and-route, simulation and equivalence tools and the step each one runs are listed in [tools/README.rst](tools/README.rst). Only a SIGNOFF PASS of `signoff` signs the design off.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, register map and protocol
- [doc/design_review.rst](doc/design_review.rst): review findings and their fixes
- [doc/integration.rst](doc/integration.rst): hand-off views, pins, supplies, clocks, scan and estimates
- [doc/budgets.rst](doc/budgets.rst) and [doc/clock_report.rst](doc/clock_report.rst): generated from the release run
- [doc/test_plan.rst](doc/test_plan.rst): the testbench's runs and the mutants
- [runs/](runs/README.rst): the run table and records
