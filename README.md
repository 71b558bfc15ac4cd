# Keszthely-TFB

Keszthely-TFB is the trigger-link frame builder of a calorimeter concentrator ASIC in sky130. It takes 24 trigger lanes from the front-end deserializers, aligns and deskews them so that every lane presents the same bunch crossing, routes the 96 trigger cells of each crossing into 16 slots on each of six output links, and frames every link with a header and a CRC-8. Eight 512 x 32 SRAMs capture the aligned cell stream around a fast command or play it back. A request and acknowledge register port on a 10 MHz slow-control clock configures it. The main clock is 120.24 MHz, three clocks per crossing. The block is built as four copies of a hardened lane partition (`tfb_lane_partition`, six lanes each) and a top (`tfb_top`) with the crossbar, framers, SRAMs and control.

![tfb_top of release 1.1 (run S5, the same DEF as E1c): the four partitions (blue) on the west edge, the crossbar slices and select boxes in the logic column, the eight SRAMs (green) with their data registers at the pin-channel mouths, the capture read register in the middle channel and the framers at the east end; dark areas are routing channels](runs/img/e1_top_eco.png)

This commit is release 1.1 of the block. Release 1.1 is release 1.0's top with one functional ECO, `playback_refused_realign`: a `fast_playback` during a realign is still ignored and now sets the sticky playback-refused bit (`STATUS[9]`), as every other refused playback start does ([eco/playback_refused_realign](eco/playback_refused_realign/README.rst)). The ECO adds one `a21o` gate and one buffer to release 1.0's routed top, moves, resizes or removes no released cell, and routes again the five nets whose pins changed and 72 neighbours that the router moved aside. The partition does not change. Release 1.0.1, which 1.1 builds on, changes the hand-off views only: every SDC stands alone with its reference pins written in, the SPEF is extracted as sign-off extracts it, and the GDS holds each cell once. Its views of the released top come from release 1.0's layouts, which commit `255609c` rebuilds byte for byte, with `make handoff HANDOFF_TOP_DIR=build/tfb_top HANDOFF_TOP_SIGNOFF=tfb_top` (run H1 wrote and timed them); plain `make handoff` writes release 1.1's. Release 1.0's RTL, testbench and scripts are unchanged, so the same `make` still builds release 1.0's databases (the top's `final.def` byte for byte), and `make eco-function` then makes the ECO on them.

The repository contains the RTL and testbench, the constraints of both modes, the layout flow of both levels with its ECO stages, the sign-off configurations (the partition, the released top and the top after the ECO), the project's own checks, and the hand-off (`make handoff`): each level's GDS, LEF, Liberty at slow, typical and fast, SPEF per corner, netlist and SDC per mode, listed in [doc/integration.rst](doc/integration.rst). The figures below come from run S5, `make signoff` with `SIGNOFF_FLAGS="--release -j 6"` from a fresh clone of commit `255609c` with an empty build folder, which rebuilt both levels of release 1.0, made the ECO on them, signed off the partition, the released top and the top after the ECO with the release bars, and ran every own check on both tops. S5 passed all 31 of its steps in 147 minutes: `SIGNOFF PASS` for the partition (29 checks), the released top (31) and the top after the ECO (32), each with the release bars, and every own check on both tops. The released top's `final.def` came out byte for byte as in release 1.0, and the ECO's as in its first run E1c. Release 1.1 is signed off.

## Targets and results

| target | limit | measured (run S5; release 1.1's top) |
|---|---|---|
| main clock, setup at ss 1.60 V 100 C, function and shift | 120.24 MHz (8.316 ns) | partition +0.708 ns, top +0.301 ns (sign-off, released and ECO'd top) |
| hold at ff, function and shift | 0 ns | partition +0.110 ns, top +0.073 ns (sign-off, released and ECO'd top) |
| flat timing across both levels, both corners and modes | 0 ns | setup +0.243 ns, hold +0.085 ns (`make flat-timing`) |
| latency, last word of the latest lane to the first word of its frame | at most 12 clocks | 9 clocks (testbench, every traffic run) |
| clocks per frame, sustained workload | 3 | 3.000 |
| clock insertion, pin to any flop or SRAM clock pin | at most 6.8 ns | partition 1.459 ns, top 4.168 ns at ss |
| skew within a partition | at most 0.5 ns | 0.090 ns in the partition; 0.418 ns over the top's port registers of one partition with its flops |
| skew across the block, SRAM clock pins included | at most 0.8 ns | 0.720 ns at ss |
| hold buffers | under 2% of cell area | partition 0.58%, top 1.14% |
| utilization at placement | 60% partition, 55% top regions | partition 59.8%, top regions 55.0% (floorplan check) |
| outline | about 2:1, at most 7 mm2 | 3,634.0 x 1,816.96 um, 2.0:1, 6.60 mm2; partition 661.02 x 293.76 um |
| channels between partitions | at most 40 um | 38.08 um |
| static IR drop | 1.0% partition, 2.0% top, 3% per rail | partition 0.010% on VDD and 0.006% on VSS, top 0.80% on VDD and 0.31% on VSS (sign-off, fed at the block boundary) |
| layers | met1 to met4 partition, met1 to met5 top | as limited (floorplan check and sign-off) |
| cells | planned 6,300 (corrected) and 34,000 | partition 6,300, top 41,604 synthesized |
| power, sustained workload at ss | | partition 14.1 mW, top 239.7 mW (estimate: SRAMs at 5 mW each) |

Timing and power that involve the SRAMs rest on their typical-only Liberty with a 10% derate and are estimates. The top's power counts each partition at the 14.1 mW of its own sign-off report. The port budgets with the flat-timing slack behind each are in [doc/budgets.rst](doc/budgets.rst), and the clock report by port group and SRAM clock pin in [doc/clock_report.rst](doc/clock_report.rst), both generated from the released top by run S5; the ECO leaves the clock tree and the ports as they were, and its own clock report and flat timing in S5 give the same figures. Every run is recorded in [runs/](runs/README.rst), release 1.0.1's hand-off in [runs/h1_handoff_101.rst](runs/h1_handoff_101.rst) and the ECO in [runs/e1_eco_playback_refused.rst](runs/e1_eco_playback_refused.rst).

## What is closed and what is open

In run S5 all three sign-offs passed with the release bars and every project check passed: flat timing in both modes at both corners on the released and the ECO'd top (setup +0.243 ns, hold +0.085 ns on both), clock report, hold-buffer share, floorplan and utilization, scan shift of both levels and of the ECO'd netlist, four-state reset of the released and the patched RTL, the hand-off checks and the hand-off timing (every figure within 1.3 ps of sign-off), the generated documents and the checks on bad inputs. The ECO's frozen check held ports, pins, pin order, outline, placement and clock tree against release 1.0's database (2 cells added, none removed, resized or moved). [signoff/pending](signoff/pending) is empty. The floorplan check of the ECO'd top is that of the released placed DEF, since the ECO starts from it and the frozen check holds its placement, pins and outline.

Left open, and written down where they belong:

- Two partition mutants survive (a register never read before it is written, and a restart term that is always 0 in the clock it acts); no test at the ports can tell them from the design, as [doc/test_plan.rst](doc/test_plan.rst) explains. The ECO'd top's control draw left one survivor in S5 (`realign_start` stuck at 0 in the deskew controller's crossing-start pipeline), which the released top's draw set aside by rule; it has no test yet, and the test plan says which test it needs.
- A playback started in the clock right after a realign takes the realign's first crossing, and that frame's crossing count carries on from the count the realign held rather than restarting at 2. The specification does not cover the case; the bench checks that frame's slots but not its count (test plan).
- The ECO's detailed routing routed 72 neighbouring nets again to clear spacing around its new wires (77 nets in all); only the five nets whose pins changed had to be.
- Skew across the block is 0.720 ns at ss against the 0.8 ns limit, and lane-input hold at ff 0.085 ns in flat timing.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels and the lock, design and bench checks of the ECO'd top, the partition from RTL to GDS and views, the top through detailed routing and its ECO stage, the functional ECO's stage on the top's final database with equivalence of its netlist and the patched RTL, the early sign-off on each placed DEF, the placed and routed slack, router DRC and floorplan checks, equivalence of each level's last netlist with the RTL, the four-state reset simulation, the scan shift simulation of both levels' netlists, and the project's own checks on inputs that must fail. Other targets:

    make sim TEST=workload                          one testbench run in the simulator
    make LEVEL=tfb_lane_partition synth floorplan place cts route final abstract layout
    make LEVEL=tfb_top eco                          the closure ECO on the top's routed database
    make eco-function                               release 1.1's ECO on the released top's final database
    make eco-equiv [ECO_NETLIST=eco]                its netlist against the patched RTL
    make LEVEL=tfb_top check-floorplan
    make check-scripts check-sim-scripts check-layout-scripts check-handoff-scripts check-report-scripts
                                                    own checks on inputs that must fail
    make check-four-state                           no output unknown after reset
    make LEVEL=tfb_top check-scan-shift NETLIST=final
    make LEVEL=tfb_top clock-report STAGE=final     insertion and skew at port registers and SRAM clock pins
    make LEVEL=tfb_top check-hold-share STAGE=final
    make power-sources                              the top's supply feed points for sign-off's IR drop run
    make signoff                                    every level and the ECO, sign-off of each, every own check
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
