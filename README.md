# Keszthely-TFB

Keszthely-TFB is the trigger-link frame builder of a calorimeter concentrator ASIC in sky130. It takes 24 trigger lanes from the front-end deserializers, aligns and deskews them so that every lane presents the same bunch crossing, routes the 96 trigger cells of each crossing into 16 slots on each of six output links, and frames every link with a header and a CRC-8. Eight 512 x 32 SRAMs capture the aligned cell stream around a fast command or play it back. A request and acknowledge register port on a 10 MHz slow-control clock configures it. The main clock is 120.24 MHz, three clocks per crossing. The block is built as four copies of a hardened lane partition (`tfb_lane_partition`, six lanes each) and a top (`tfb_top`) with the crossbar, framers, SRAMs and control.

![tfb_top of release 1.2 (run S6): the four partitions (blue) on the west edge, the crossbar slices and select boxes in the logic column, the eight SRAMs (green) with their data registers at the pin-channel mouths, the capture read register in the middle channel and the framers at the east end; each red square is a cluster of spare cells; dark areas are routing channels](runs/img/s6_top_final.png)

Release 1.2 of the block is commit `95763d9`, signed off by run S6. It is a new base with spare cells at both levels, so that a fix found after the base layers are made can be made in metal and vias alone. Its function is release 1.1's: the change that release 1.1 made as an ECO on release 1.0's top (a `fast_playback` during a realign sets the sticky playback-refused bit, `STATUS[9]`) is now in the RTL and the testbench, and nothing else in function changed. The ports and registers are release 1.1's. What is new:

- Spare cells: clusters of a 2-input NAND and NOR, two inverters, an AND-OR-invert, a 2:1 mux, a `buf_4`, two flops with asynchronous reset and a tie cell, placed right after global placement by `flow/scripts/spares.tcl` so that every logic cell (buffers and inverters aside, see below) lies within 100 um of a cluster's centre: 18 clusters in the partition (1.49% of its cell area) and 121 at the top (1.80%). The specification's spare cell section says what they hold, where they go, how they are tied and protected and how a metal-only fix uses them, and the floorplan check measures them.
- The testbench's `realign` run ends with `realign_after_collection`, a `fast_realign` in each of the five clocks between a collection and the next strobe, which answers the deskew mutant that survived in release 1.1's run ([runs/m1_mutant_realign.rst](runs/m1_mutant_realign.rst)).
- Both levels were synthesized, placed, clock-tree built, routed and closed again from the sources.

Releases 1.0 and 1.1 come from commit `255609c`: `make signoff` there rebuilds release 1.0's databases and makes release 1.1's ECO on them, `make handoff` there writes release 1.1's views, and `make handoff HANDOFF_TOP_DIR=build/tfb_top HANDOFF_TOP_SIGNOFF=tfb_top` release 1.0.1's.

The repository contains the RTL and testbench, the constraints of both modes, the layout flow of both levels with its spare cells and ECO stages, the sign-off configurations of the partition and the top, the project's own checks, and the hand-off (`make handoff`): each level's GDS, LEF, Liberty at slow, typical and fast, SPEF per corner, netlist and SDC per mode, listed in [doc/integration.rst](doc/integration.rst). The figures below come from run S6, `make signoff` with `SIGNOFF_FLAGS="--release -j 6"` from a fresh clone of commit `95763d9` with an empty build folder, which rebuilt both levels from synthesis, signed off the partition and the top with the release bars, wrote and timed the hand-off views and ran every own check. S6 passed all 24 of its steps in 91 minutes: `SIGNOFF PASS` for the partition (29 checks) and the top (31), and every own check. Release 1.2 is signed off. Later commits hold only records, documents and the pending list.

## Targets and results

| target | limit | measured (run S6, release 1.2) | release 1.1 (run S5) |
|---|---|---|---|
| main clock, setup at ss 1.60 V 100 C, function and shift | 120.24 MHz (8.316 ns) | partition +1.202 ns, top +0.386 ns (sign-off) | +0.708 ns, +0.301 ns |
| hold at ff, function and shift | 0 ns | partition +0.137 ns, top +0.097 ns (sign-off) | +0.110 ns, +0.073 ns |
| flat timing across both levels, both corners and modes | 0 ns | setup +0.265 ns, hold +0.102 ns (`make flat-timing`) | +0.243 ns, +0.085 ns |
| latency, last word of the latest lane to the first word of its frame | at most 12 clocks | 9 clocks (testbench, every traffic run) | 9 |
| clocks per frame, sustained workload | 3 | 3.000 | 3.000 |
| clock insertion, pin to any flop or SRAM clock pin | at most 6.8 ns | partition 1.444 ns, top 4.264 ns at ss | 1.459 ns, 4.168 ns |
| skew within a partition | at most 0.5 ns | 0.101 ns in the partition; 0.463 ns over the top's registers that face one partition with its flops | 0.090 ns; 0.418 ns |
| skew across the block, SRAM clock pins included | at most 0.8 ns | 0.516 ns at ss | 0.720 ns |
| hold buffers | under 2% of cell area | partition 0.58%, top 1.55% | 0.58%, 1.14% |
| utilization at placement | 60% partition, 55% top regions | partition 60.8%, top regions 56.5% (floorplan check, spares included) | 59.8%, 55.0% |
| spare cells | 1% to 2% of the cell area, every logic cell within 100 um of a cluster | partition 18 clusters, 1.49%, 87.9 um; top 121 clusters, 1.80%, 99.1 um (floorplan check) | none |
| outline | about 2:1, at most 7 mm2 | 3,634.0 x 1,816.96 um, 2.0:1, 6.60 mm2; partition 661.02 x 293.76 um | same |
| channels between partitions | at most 40 um | 38.08 um | 38.08 um |
| static IR drop | 1.0% partition, 2.0% top, 3% per rail | partition 0.013% on VDD and 0.007% on VSS, top TOP_IR (sign-off, fed at the block boundary) | 0.010%, 0.006%; 0.80%, 0.31% |
| layers | met1 to met4 partition, met1 to met5 top | as limited (floorplan check and sign-off) | same |
| cells | planned 6,300 (corrected) and 34,000 | partition 6,300, top 41,661 synthesized | 6,300, 41,604 |
| power, sustained workload | | partition 14.1 mW, top TOP_POWER (estimate: SRAMs at 5 mW each) | 14.1 mW, 239.7 mW |

Timing and power that involve the SRAMs rest on their typical-only Liberty with a 10% derate and are estimates. The top's power counts each partition at the 14.1 mW of its own sign-off report. The port budgets with the flat-timing slack behind each are in [doc/budgets.rst](doc/budgets.rst), and the clock report by port group and SRAM clock pin in [doc/clock_report.rst](doc/clock_report.rst), both generated by run S6. Every run is recorded in [runs/](runs/README.rst), and the spare cells and release 1.2 in [runs/s6_release_12.rst](runs/s6_release_12.rst), with the causes of the figures that moved.

## What is closed and what is open

In run S6 both sign-offs passed with the release bars, and every project check passed: the floorplan check with the spare cells at both levels, flat timing in both modes at both corners (setup +0.265 ns, hold +0.102 ns), the clock report, the hold-buffer share, scan shift of both levels' netlists, the four-state reset of the RTL and of both gate netlists with the spares in, the hand-off checks and the hand-off timing (every figure within 4.0 ps of sign-off), the generated documents, the `realign` run against mutant 93 and the checks on bad inputs. The hand-off views name commit `95763d9` without local changes. CI on the same commit passed 22 of 22 steps in 24 minutes, beside S6. Equivalence of each level's last netlist with the RTL (CI) and sign-off's equivalence and structure checks pass with the spares in. [signoff/pending](signoff/pending) lists the three items below that stay open.

Left open, and written down where they belong:

- The reach of the spares counts logic cells without buffers and inverters. Reaching every buffer and inverter of the top within 100 um as well would take about 200 clusters on the placed top, and about 300 planned at global placement, 3.0% to 4.5% of its cell area against the 2% bar, so the two bars cannot both hold for them. In S6, 3,667 of the top's 21,156 buffers and inverters lie beyond 100 um (specification, spare cells; design review W1).
- No script maps a change onto the spares yet. The project's ECO stage adds cells, so a metal-only fix is drawn by hand from the steps in the specification and proved with a `base_layers` frozen check (design review W5).
- The sign-off command's mutant check sets mutant 93 (`realign_start` stuck at 0 in the deskew controller) aside by a rule that does not fit it, so no run of that check simulates it. This stands in [signoff/pending](signoff/pending) as a `tool:` row, and the project's own `make bench-mutant` stands in for it and shows the `realign` run failing on it ([runs/m1_mutant_realign.rst](runs/m1_mutant_realign.rst)).
- Two partition mutants survive (a register never read before it is written, and a restart term that is always 0 in the clock it acts); no test at the ports can tell them from the design, as [doc/test_plan.rst](doc/test_plan.rst) explains.
- A playback started in the clock right after a realign takes the realign's first crossing, and that frame's crossing count carries on from the count the realign held rather than restarting at 2. The specification does not cover the case; the bench checks that frame's slots but not its count (test plan).
- The top's hold buffers rose from 1.14% to 1.55% of its cell area, mostly on the crossbar source registers and the slot map in the logic column; the cause was not traced further (run record).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the partition from RTL to GDS and views, the top through detailed routing and its ECO stage, the early sign-off on each placed DEF, the placed and routed slack, router DRC and floorplan checks (the spare cells among them), equivalence of each level's last netlist with the RTL, the four-state reset simulation of the RTL and of the gate netlists, the scan shift simulation of both levels' netlists, the `realign` run against mutant 93, and the project's own checks on inputs that must fail. Other targets:

    make sim TEST=workload                          one testbench run in the simulator
    make LEVEL=tfb_lane_partition synth floorplan place cts route final abstract layout
    make LEVEL=tfb_top eco                          the closure ECO on the top's routed database
    make eco-function ECO_NAME=NAME                 a functional ECO from eco/NAME on the released top's final database
    make eco-equiv ECO_NAME=NAME [ECO_NETLIST=eco]  its netlist against the patched RTL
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
