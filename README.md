# Keszthely-TFB

Keszthely-TFB is the trigger-link frame builder of a calorimeter concentrator ASIC in sky130. It takes 24 trigger lanes from the front-end deserializers, aligns and deskews them so that every lane presents the same bunch crossing, routes the 96 trigger cells of each crossing into 16 slots on each of six output links, and frames every link with a header and a CRC-8. Eight 512 x 32 SRAMs capture the aligned cell stream around a fast command or play it back. A request and acknowledge register port on a 10 MHz slow-control clock configures it. The main clock is 120.24 MHz, three clocks per crossing. The block is built as four copies of a hardened lane partition (`tfb_lane_partition`, six lanes each) and a top (`tfb_top`) with the crossbar, framers, SRAMs and control.

![tfb_top of release 1.5 (run S11): the four partitions (blue) on the west edge, the crossbar slices and select boxes in the logic column, the eight SRAMs (green) with their data registers and clock gates at the pin-channel mouths, the capture read register in the middle channel and the framers at the east end; each red square is a cluster of spare cells; dark areas are routing channels](runs/img/s11_top.png)

Release 1.5 of the block is commit `c4cd195`, signed off by run S11. It is a new base: both levels were placed, routed and closed again from synthesis on release 1.4's floorplan and spare plan, with nine faults of release 1.4 fixed at their cause (design review G1 to G9):

- A register request now has one take cycle T, the `clk` cycle in which the register file decodes it, and the interface states every meeting against it. A `COMMAND` write acts as the same fast commands sampled at edge T+1, judged in the same clock and by the same rules, so a written start is no longer refused a clock after the realign or capture that refuses it has ended (G3).
- A realign refuses capture and playback starts from the edge s that samples `fast_realign` (or T+1 of a written realign), where release 1.4 refused them from s+2 and let a start at s or s+1 begin and be stopped without a trace. Every refused playback start, fast or written, sets the playback-refused bit, and a start written together with a realign is refused with `reg_error` (G3).
- The loads up to s+2 are valid, captured and played, and none after them, where release 1.4 sent the load at s+2 valid but did not capture it (G1).
- A capture start while capture runs restarts it at slot 0 with its own first crossing. In release 1.4 a write still in flight advanced the new slot, so slot 0 kept a crossing from before the restart (G2, G7), and a `fast_capture` of the restart's clock was lost without `reg_error` (G8).
- A `LANE_ENABLE` write that enables a lane starts a realign when every lane then enabled is locked, as `fast_realign` at T+1 would. In release 1.4 a lane enabled after a realign in which it took no part carried another crossing than the other lanes, in valid frames (G4, G6).
- The crossing counter judges each crossing against the lane enables that the partitions applied to it, so a `LANE_ENABLE` write just before a marker crossing no longer sets the agreement error and skips the restart (G5), and a played marker crossing restarts the counter with no lane enabled too (G9).

The bench drove G1 to G5 on release 1.4's RTL before the RTL changed, and every group of the new trials missed there at seeds 1 to 3 ([runs/v2_release15_cases.rst](runs/v2_release15_cases.rst)). A reviewer who had only the specification, the interface and the mended RTL worked about 130 trials and showed G6 to G9, which got trials and a second change, and one more meeting that is listed and not changed (G10, a `PLAYBACK_START` write whose next clock starts playback or ends a loop). The partition and the 15 other units that the change does not touch are proven equal to release 1.4's with `make unit-equiv`, and the partition's GDS is byte-identical to release 1.4's. Ports and registers are unchanged, and the outcomes that changed are listed in the interface.

Two of the project's own checks now hold what the requirements ask. CI times the routed stages of both levels for setup at ss and hold at ss and ff in function and scan shift mode, where it timed ss in function mode only, and the clock report holds the skew across the block over every clock pin, where it held the tabled pins (registers that face a partition port, the partitions' flops and the SRAM clock pins) alone. `make sim` passes its seed to the testbench as well, so its runs at other seeds draw other lanes and traffic.

The top's setup margin at sign-off is +0.270 ns, on a register-port read path, and its hold margin at ff +0.106 ns, more than twice release 1.4's, with 1.69% of hold buffers. The closure ECO needed two rounds. The partition's layout is release 1.4's, byte for byte ([runs/t16_release15_top.rst](runs/t16_release15_top.rst)).

Release 1.4 is rebuilt by commit `cf3a191`, release 1.3.1 by commit `670e0a9` (`make signoff` there makes its ECO), release 1.3 by commit `31b2c3f`, release 1.2.1 by `aea9743`, release 1.2 by `95763d9`, and releases 1.0, 1.0.1 and 1.1 by `255609c`, as [doc/integration.rst](doc/integration.rst) says.

Power is still signed off on the sustained workload, so that it compares across releases: 198.8 mW with the four partitions against the goal of 204 mW (release 1.4: 197.4 mW). For supply planning the block's power with the SRAMs working comes from the workload's capture and playback variants on sustained traffic, through sign-off's power check and `make power-breakdown` (`make power-modes`, run S11):

| group, mW | sustained | capture around `fast_capture` | playback |
|---|---|---|---|
| clock network: tree, clock gates, registers' clock pins | 45.26 | 50.27 | 49.18 |
| registers, without their clock pins | 10.33 | 14.40 | 14.22 |
| logic and repeaters | 57.92 | 95.95 | 102.23 |
| hold buffers | 0.51 | 0.78 | 0.75 |
| SRAM macros by their Liberty | 0.14 | 26.71 | 27.08 |
| SRAM macros at the assumed 5 mW each | 40.00 | left out | left out |
| four partitions | 44.69 | 48.59 | 48.48 |
| total | 198.85 | 236.70 | 241.94 |

The SRAM rows are estimates from the macro's typical-only Liberty, which charges 13.8 pJ for every clock edge, read, write or idle. The IR drop run keeps the specification's 5 mW per macro. [doc/integration.rst](doc/integration.rst) gives the currents.

The repository contains the RTL and testbench, the constraints of both modes, the layout flow of both levels with its spare cells and ECO stages, the sign-off configurations of the partition and the top, the project's own checks, and the hand-off (`make handoff`): each level's GDS, LEF, Liberty at slow, typical and fast, SPEF per corner, netlist and SDC per mode, listed in [doc/integration.rst](doc/integration.rst). The figures below come from run S11, `make signoff` with `SIGNOFF_FLAGS="--release -j 6"` from a fresh clone of commit `c4cd195` with an empty build folder, which rebuilt both levels from synthesis, signed off the partition and the top with the release bars, wrote and timed the hand-off views and ran every own check. S11 passed all 30 of its steps in 78 minutes: `SIGNOFF PASS` for the partition (29 checks) and the top (31 checks), and every own check. Release 1.5 is signed off. Later commits hold only records and documents.

## Targets and results

| target | limit | measured (run S11, release 1.5) | release 1.4 (run S10) | release 1.3.1 (run S9, ECO'd top) |
|---|---|---|---|---|
| main clock, setup at ss 1.60 V 100 C, function and shift | 120.24 MHz (8.316 ns) | partition +1.456 ns, top +0.270 ns (sign-off) | +1.456 ns, +0.411 ns | +1.456 ns, +0.045 ns |
| hold at ff, function and shift | 0 ns | partition +0.139 ns, top +0.106 ns (sign-off) | +0.139 ns, +0.043 ns | +0.139 ns, +0.090 ns |
| flat timing across both levels, both corners and modes | 0 ns | setup +0.173 ns, hold +0.112 ns (`make flat-timing`) | +0.255 ns, +0.064 ns | +0.091 ns, +0.107 ns |
| latency, last word of the latest lane to the first word of its frame | at most 12 clocks | 9 clocks (testbench, every traffic run) | 9 | 9 |
| clocks per frame, sustained workload | 3 | 3.000 | 3.000 | 3.000 |
| clock insertion, pin to any flop or SRAM clock pin | at most 6.8 ns | partition 1.663 ns, top 4.363 ns at ss | 1.663 ns, 4.543 ns | 1.663 ns, 4.316 ns |
| skew within a partition | at most 0.5 ns | 0.193 ns in the partition; 0.479 ns over the top's registers that face one partition with its flops | 0.193 ns; 0.478 ns | 0.193 ns; 0.367 ns |
| skew across the block, SRAM clock pins included | at most 0.8 ns | 0.732 ns at ss over every clock pin of the top (0.479 ns over the tabled pins) | 0.741 ns over every clock pin (0.676 ns tabled) | 0.493 ns over the tabled pins |
| hold buffers | under 2% of cell area | partition 0.72%, top 1.69% | 0.72%, 1.46% | 0.72%, 1.24% |
| utilization at placement | 60% partition, 55% top regions | partition 60.6%, top regions 55.6% (floorplan check on the placed DEFs, spares included) | 60.6%, 55.8% | 60.6%, 54.9% |
| spare cells | 1% to 2% of the cell area, every logic cell within 100 um of a cluster | partition 16 clusters, 1.35%, 88.6 um; top 129 clusters, 1.96% placed, one repair cell at 113.8 um placed and two up to 113.8 um on the final layout (pending); none used | top 117 clusters, 1.78%, 97.0 um placed, 101.1 um final | top 122 clusters, 1.89%, 107.1 um final |
| outline | about 2:1, at most 7 mm2 | 3,634.0 x 1,816.96 um, 2.0:1, 6.60 mm2; partition 652.28 x 293.76 um | same | same |
| channels between partitions | at most 40 um | 38.08 um | 38.08 um | 38.08 um |
| static IR drop | 1.0% partition, 2.0% top, 3% per rail | partition 0.010% on VDD and 0.006% on VSS, top 0.556% on VDD and 0.283% on VSS (sign-off, fed at the block boundary) | 0.010%, 0.006%; 0.555%, 0.280% | 0.010%, 0.006%; 0.554%, 0.278% |
| layers | met1 to met4 partition, met1 to met5 top | as limited (floorplan check and sign-off) | same | same |
| cells | planned 6,300 (corrected) and 34,000 | partition 6,148, top 41,109 synthesized (sign-off's count) | 6,148, 41,361 | 6,148, 42,680 |
| power, sustained workload | top with partitions at most 204 mW (goal), partition at most 13.0 mW (goal) | partition 11.17 mW, top 198.8 mW with the four partitions (estimate: SRAMs at 5 mW each, SRAMs idle in the workload) | 11.17 mW, 197.4 mW | 11.17 mW, 194.2 mW |

Timing and power that involve the SRAMs rest on their typical-only Liberty with a 10% derate and are estimates. The top's power counts each partition at the figure of its own sign-off report and each SRAM at 5 mW on top of its Liberty. The port budgets with the flat-timing slack behind each are in [doc/budgets.rst](doc/budgets.rst), and the clock report by port group and SRAM clock pin in [doc/clock_report.rst](doc/clock_report.rst), both generated by run S11. Every run is recorded in [runs/](runs/README.rst), release 1.5 in [runs/s11_release_15.rst](runs/s11_release_15.rst), its top's working build in [runs/t16_release15_top.rst](runs/t16_release15_top.rst) and its cases in [runs/v2_release15_cases.rst](runs/v2_release15_cases.rst).

Against release 1.4 the clock reaches the top's latest sink 0.18 ns earlier (4.363 against 4.543 ns at ss), and the spread over every clock pin is 0.732 ns against 0.741 ns. The skew over a partition's port group (0.479 ns) stays 21 ps inside its 0.5 ns limit, as in release 1.4. The partition's RTL and layout are release 1.4's, and its figures are the same.

## What is closed and what is open

In run S11 both sign-offs passed with the release bars, and every project check passed: the floorplan checks on the placed and final layouts of both levels (the repair cells beyond the spares' reach on the placed and final top listed as pending), the clock reports with the skew across the block held over every clock pin, hold-buffer shares, scan shift through every chain and the four-state reset on the RTL and on both levels' netlists, the top's timing at both corners, flat timing, the power breakdowns, the power with the SRAMs working, the hand-off checks and the hand-off timing (every figure within 2 ps of sign-off), the generated documents, the `realign` run against the wider hand patch of mutant 93 and the checks on bad inputs. The hand-off views name commit `c4cd195` without local changes. Sign-off's record check compared both levels' figures with those recorded from run T16's working build, and every one was equal. The partition's GDS is byte-identical to release 1.4's.

Closed: review faults G1 to G9, fixed in the RTL and driven by the bench; the documents' take cycle, with the realign's refusal of starts, the order within one write, the SRAM in-flight window, the written playback start's first crossing and the commit's edges stated against it; CI's routed slack at ff and in shift mode; the block skew over every clock pin; the seed of `make sim`; mutant 94, which the sign-off command's proof now settles as equivalent, so its `tool:` row is gone.

Open, and spent:

- G10: a `PLAYBACK_START` write whose next clock starts playback or ends a loop makes that loop read the old start slot's rows under the new slot's numbers. It was seen by reading the RTL, is stated in the interface as a known fault, is not driven by the bench, and is left for a later release, whose change this one did not include.
- S1 for a strobe move of 2 can now be formed from the ports, since a written start acts at T+1, but the bench does not drive it. The bench places its pulses for the trials of releases 1.4 and 1.5 from the clock edges and the handshake's depth, and seeds 1 and 3 draw the same timing in some runs (test plan, known gaps).
- `signoff/pending` keeps the repeaters beyond the spares' reach and the repair cells beyond it on the placed top (113.8 um) and the final top (106.2 and 113.8 um). The spare plan covers the cells that exist at global placement, and the 2% bar leaves no room for more clusters.
- The top's worst setup paths are a register-port read (+0.270 ns), the lane enables through the new realign trigger into the capture lane words' clock gate (+0.407 ns), a partition into the source register (+0.421 ns) and the crossbar into the framers (+0.469 ns). The skew over a partition's port group is 0.479 ns against 0.5 ns.
- The flow's extraction reads a long wire's far end up to 4% faster than sign-off's, so the closure ECO works to 95% of the slew limit. Every shared hook is still an input of every layout stage.
- The tree builder picks its cell family itself. Naming the cells for it was not tried.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the partition from RTL to GDS and views, the top through detailed routing, its closure ECO stage and its final stage, the early sign-off on each placed DEF, the placed slack (setup at ss) and the routed slack (setup at ss, hold at ss and ff, function and shift mode), router DRC and floorplan checks (the spare cells among them), equivalence of each level's last netlist with the RTL, the four-state reset simulation of the RTL and of the gate netlists, the scan shift simulation of both levels' netlists, the `realign` run against mutant 93, and the project's own checks on inputs that must fail. Other targets:

    make sim TEST=workload [SIM_SEED=2]             one testbench run in the simulator
    make LEVEL=tfb_lane_partition synth floorplan place cts route final abstract layout
    make LEVEL=tfb_top eco                          the closure ECO on the top's routed database
    make eco-function ECO_NAME=NAME [ECO_METHOD=spares|functional]
                                                    an ECO from eco/NAME on the released top's final database,
                                                    on the spare cells by default (eco/README.rst)
    make eco-equiv [ECO_NAME=NAME] [ECO_NETLIST=eco]  its netlist against the patched RTL
    make LEVEL=tfb_top check-floorplan FLOORPLAN_STAGE=final FLOORPLAN_DEF=build/tfb_top/final.def
                                                    the floorplan check on the final layout, used spares counted
    make bench-mutant                               the realign run against the hand patch of mutant 93, which must fail
    make LEVEL=tfb_top check-floorplan
    make check-scripts check-sim-scripts check-layout-scripts check-handoff-scripts check-report-scripts check-power-scripts
                                                    own checks on inputs that must fail
    make check-four-state [FOUR_STATE_NETLIST=final]   no output unknown after reset, RTL or gate netlists
    make LEVEL=tfb_top check-scan-shift NETLIST=final
    make LEVEL=tfb_top clock-report STAGE=final     insertion and skew at port registers and SRAM clock pins
    make LEVEL=tfb_top check-hold-share STAGE=final
    make LEVEL=tfb_top power-breakdown [POWER_SIGNOFF_DIR=build/signoff/NAME]
                                                    power by group and unit from a sign-off folder (partition first)
    make unit-equiv UNIT=tfb_source_register [BASE=caebc57]   a unit against the same unit of a commit
    make power-sources                              the top's supply feed points for sign-off's IR drop run
    make power-modes                                power with the SRAMs working: the workload's capture and
                                                    playback variants through sign-off's power check, broken down
    make LEVEL=tfb_top reset-tree STAGE=final       each reset register's buffer tree, sinks and far branches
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
