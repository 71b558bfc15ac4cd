# Keszthely-TFB

Keszthely-TFB is the trigger-link frame builder of a calorimeter concentrator ASIC in sky130. It takes 24 trigger lanes from the front-end deserializers, aligns and deskews them so that every lane presents the same bunch crossing, routes the 96 trigger cells of each crossing into 16 slots on each of six output links, and frames every link with a header and a CRC-8. Eight 512 x 32 SRAMs capture the aligned cell stream around a fast command or play it back. A request and acknowledge register port on a 10 MHz slow-control clock configures it. The main clock is 120.24 MHz, three clocks per crossing. The block is built as four copies of a hardened lane partition (`tfb_lane_partition`, six lanes each) and a top (`tfb_top`) with the crossbar, framers, SRAMs and control.

![tfb_top of release 1.6 (run S13): the four partitions (blue) on the west edge, the crossbar slices and select boxes in the logic column, the eight SRAMs (green) with their data registers and clock gates at the pin-channel mouths, the capture read register in the middle channel and the framers at the east end; each red square is a cluster of spare cells; dark areas are routing channels](runs/img/s13_top.png)

Release 1.6 of the block is commit `dba9bc4`, signed off by run S13. It is a new base: the top was placed, routed and closed again from synthesis on release 1.5's floorplan and spare plan, with three faults of release 1.5 fixed at their cause (design review G10 to G12):

- A `LANE_ENABLE` write that enables a lane while an enabled lane is unlocked now makes the frames invalid from the load at T+4, and `STATUS.aligned` reads 0, until the realign that follows the lock has ended. In release 1.5 the added lane was sent in valid frames from the read pointer of its last record, nine crossings off the other lanes in the case shown (G11).
- A `LANE_ENABLE` write that changes the set of lanes while a realign runs now restarts the collection with the new set. In release 1.5 the running collection was judged against the new set, so a write that dropped the lanes still missing ended it in the write's clock and placed the strobe from there, with a latency of 14 to 19 clocks against 9 (G12).
- The playback sequencer takes `PLAYBACK_START` a clock after the register, for a loop's rows and its slot count alike, so a playback start or a loop's end in clock T+1 of the write plays the old start slot whole. In release 1.5 that loop read the old slot's rows under the new slot's numbers (G10, listed there as a known fault).

The bench drove the three faults on release 1.5's RTL before the RTL changed, and every new group of trials missed there at seeds 1 to 3 ([runs/v3_release16_cases.rst](runs/v3_release16_cases.rst)). Only `tfb_deskew_controller.sv` and `tfb_playback.sv` changed. The partition's RTL is release 1.5's and its GDS is byte-identical to it. Ports and registers are unchanged, and the outcomes that changed are listed in the interface.

The top needed four layouts, each judged at sign-off's timing checks, and three changes of the flow, one for each cause found ([runs/t20_release16_top.rst](runs/t20_release16_top.rst)). The flow's constraints now bound `scan_en` into the `sc_clk` registers at the shift period, as sign-off's shift mode does, where a flow-only path had steered the closure ECO into putting a reset pin on a 2.8 mm detour. The top's spare rounds after legalization hold the check's 100 um reach, where they had taken the share to 2.02%. The top's clock tree is built from named cells, the clock buffers and inverters that release 1.5's tree took, where the builder's own choice of plain buffers had added a third to the latency. The top's setup margin at sign-off is +0.345 ns and its hold margin +0.074 ns, with 1.27% of hold buffers and 193.4 mW.

Release 1.5 is rebuilt by commit `c4cd195`, release 1.4 by commit `cf3a191`, release 1.3.1 by commit `670e0a9` (`make signoff` there makes its ECO), release 1.3 by commit `31b2c3f`, release 1.2.1 by `aea9743`, release 1.2 by `95763d9`, and releases 1.0, 1.0.1 and 1.1 by `255609c`, as [doc/integration.rst](doc/integration.rst) says.

Power is still signed off on the sustained workload, so that it compares across releases: 193.4 mW with the four partitions against the goal of 204 mW (release 1.5: 198.8 mW). For supply planning the block's power with the SRAMs working comes from the workload's capture and playback variants on sustained traffic, through sign-off's power check and `make power-breakdown` (`make power-modes`, run S13):

| group, mW | sustained | capture around `fast_capture` | playback |
|---|---|---|---|
| clock network: tree, clock gates, registers' clock pins | 43.57 | 47.94 | 47.07 |
| registers, without their clock pins | 9.72 | 13.64 | 13.56 |
| logic and repeaters | 55.00 | 91.78 | 97.94 |
| hold buffers | 0.32 | 0.46 | 0.47 |
| SRAM macros by their Liberty | 0.14 | 26.71 | 27.08 |
| SRAM macros at the assumed 5 mW each | 40.00 | left out | left out |
| four partitions | 44.69 | 48.59 | 48.48 |
| total | 193.44 | 229.12 | 234.59 |

The SRAM rows are estimates from the macro's typical-only Liberty, which charges 13.8 pJ for every clock edge, read, write or idle. The IR drop run keeps the specification's 5 mW per macro. [doc/integration.rst](doc/integration.rst) gives the currents.

The repository contains the RTL and testbench, the constraints of both modes, the layout flow of both levels with its spare cells and ECO stages, the sign-off configurations of the partition and the top, the project's own checks, and the hand-off (`make handoff`): each level's GDS, LEF, Liberty at slow, typical and fast, SPEF per corner, netlist and SDC per mode, listed in [doc/integration.rst](doc/integration.rst). The figures below come from run S13, `make signoff` with `SIGNOFF_FLAGS="--release -j 6"` from a fresh clone of commit `dba9bc4` with an empty build folder, which rebuilt both levels from synthesis, signed off the partition and the top with the release bars, wrote and timed the hand-off views and ran every own check. S13 passed all 30 of its steps in 75 minutes: `SIGNOFF PASS` for the partition (29 checks) and the top (31 checks), and every own check. Release 1.6 is signed off. Later commits change no RTL, constraint or layout script. They add records, documents and the `capture` run's `slot_limits` trials with their hand patch in `make bench-mutant` ([runs/v4_slot_limits.rst](runs/v4_slot_limits.rst)). Run S12, the same run on commit `d461b6b`, passed every step but the `realign` run against mutant 93, whose hand patch no longer applied to the mended deskew controller ([runs/s13_release_16.rst](runs/s13_release_16.rst)).

## Targets and results

| target | limit | measured (run S13, release 1.6) | release 1.5 (run S11) | release 1.4 (run S10) |
|---|---|---|---|---|
| main clock, setup at ss 1.60 V 100 C, function and shift | 120.24 MHz (8.316 ns) | partition +1.456 ns, top +0.345 ns (sign-off) | +1.456 ns, +0.270 ns | +1.456 ns, +0.411 ns |
| hold at ff, function and shift | 0 ns | partition +0.139 ns, top +0.074 ns (sign-off) | +0.139 ns, +0.106 ns | +0.139 ns, +0.043 ns |
| flat timing across both levels, both corners and modes | 0 ns | setup +0.247 ns, hold +0.078 ns (`make flat-timing`) | +0.173 ns, +0.112 ns | +0.255 ns, +0.064 ns |
| latency, last word of the latest lane to the first word of its frame | at most 12 clocks | 9 clocks (testbench, every traffic run) | 9 | 9 |
| clocks per frame, sustained workload | 3 | 3.000 | 3.000 | 3.000 |
| clock insertion, pin to any flop or SRAM clock pin | at most 6.8 ns | partition 1.663 ns, top 4.201 ns at ss | 1.663 ns, 4.363 ns | 1.663 ns, 4.543 ns |
| skew within a partition | at most 0.5 ns | 0.193 ns in the partition; 0.467 ns over the top's registers that face one partition with its flops | 0.193 ns; 0.479 ns | 0.193 ns; 0.478 ns |
| skew across the block, SRAM clock pins included | at most 0.8 ns | 0.762 ns at ss over every clock pin of the top, the tabled pins' spread | 0.732 ns over every clock pin (0.479 ns tabled) | 0.741 ns over every clock pin (0.676 ns tabled) |
| hold buffers | under 2% of cell area | partition 0.72%, top 1.27% | 0.72%, 1.69% | 0.72%, 1.46% |
| utilization at placement | 60% partition, 55% top regions | partition 60.6%, top regions 55.4% (floorplan check on the placed DEFs, spares included) | 60.6%, 55.6% | 60.6%, 55.8% |
| spare cells | 1% to 2% of the cell area, every logic cell within 100 um of a cluster | partition 16 clusters, 1.35%, 88.6 um; top 128 clusters, 1.96% placed, two repair cells at up to 154.5 um placed and four at up to 161.1 um on the final layout (pending); none used | top 129 clusters, 1.96%, 113.8 um placed and final | top 117 clusters, 1.78%, 97.0 um placed, 101.1 um final |
| outline | about 2:1, at most 7 mm2 | 3,634.0 x 1,816.96 um, 2.0:1, 6.60 mm2; partition 652.28 x 293.76 um | same | same |
| channels between partitions | at most 40 um | 38.08 um | 38.08 um | 38.08 um |
| static IR drop | 1.0% partition, 2.0% top, 3% per rail | partition 0.010% on VDD and 0.006% on VSS, top 0.552% on VDD and 0.275% on VSS (sign-off, fed at the block boundary) | 0.010%, 0.006%; 0.556%, 0.283% | 0.010%, 0.006%; 0.555%, 0.280% |
| layers | met1 to met4 partition, met1 to met5 top | as limited (floorplan check and sign-off) | same | same |
| cells | planned 6,300 (corrected) and 34,000 | partition 6,148, top 42,719 synthesized (sign-off's count) | 6,148, 41,109 | 6,148, 41,361 |
| power, sustained workload | top with partitions at most 204 mW (goal), partition at most 13.0 mW (goal) | partition 11.17 mW, top 193.4 mW with the four partitions (estimate: SRAMs at 5 mW each, SRAMs idle in the workload) | 11.17 mW, 198.8 mW | 11.17 mW, 197.4 mW |

Timing and power that involve the SRAMs rest on their typical-only Liberty with a 10% derate and are estimates. The top's power counts each partition at the figure of its own sign-off report and each SRAM at 5 mW on top of its Liberty. The port budgets with the flat-timing slack behind each are in [doc/budgets.rst](doc/budgets.rst), and the clock report by port group and SRAM clock pin in [doc/clock_report.rst](doc/clock_report.rst), both generated by run S13. Every run is recorded in [runs/](runs/README.rst), release 1.6 in [runs/s13_release_16.rst](runs/s13_release_16.rst), its top's working builds in [runs/t20_release16_top.rst](runs/t20_release16_top.rst) and its cases in [runs/v3_release16_cases.rst](runs/v3_release16_cases.rst).

Against release 1.5 the clock reaches the top's latest sink 0.16 ns earlier (4.201 against 4.363 ns at ss), and the spread over every clock pin is 0.762 ns against 0.732 ns, 38 ps inside its 0.8 ns limit. The skew over a partition's port group (0.467 ns) stays 33 ps inside its 0.5 ns limit. The worst setup path runs from a lane enable of the register file into the source register's lane words (+0.345 ns). The hold margin at sign-off (+0.074 ns, on a lane input into a partition) is 32 ps below release 1.5's, and flat timing's (+0.078 ns) 34 ps below. The partition's RTL and layout are release 1.5's, and its figures are the same.

## What is closed and what is open

In run S13 both sign-offs passed with the release bars, and every project check passed: the floorplan checks on the placed and final layouts of both levels (the repair cells beyond the spares' reach on the placed and final top listed as pending), the clock reports with the skew across the block held over every clock pin, hold-buffer shares, scan shift through every chain and the four-state reset on the RTL and on both levels' netlists, the top's timing at both corners, flat timing, the power breakdowns, the power with the SRAMs working, the hand-off checks and the hand-off timing, the generated documents, the `realign` run against the wider hand patch of mutant 93 and the checks on bad inputs. The hand-off views name commit `dba9bc4` without local changes. Sign-off's record check compared both levels' figures with those recorded from run T20's working build. The partition's GDS is byte-identical to release 1.5's.

Closed: review faults G10 to G12, fixed in the RTL and driven by the bench, with the interface's known-fault row of G10 gone; the outcomes of an enabling write with a lane unlocked, of a lane-set change during a collection and of a `PLAYBACK_START` write near a start or a loop's end, stated in the interface and the specification; the tree builder's choice of cells, now named for the top.

Open, and spent:

- The placement estimate of the top reads -0.893 ns of recovery slack on the main reset's way across the die, with ideal clocks, where release 1.5's read +0.973 ns. The repair after the clock tree mends it, and the routed top meets timing with margin, so CI's placed-slack step reads it from `signoff/pending`.
- `signoff/pending` keeps the repeaters beyond the spares' reach and the repair cells beyond it on the placed top (two, up to 154.5 um) and the final top (four, up to 161.1 um), more and farther than release 1.5's. The spare plan covers the cells that exist at global placement, and the 2% bar leaves no room for more clusters.
- The closure ECO times the port budgets from the reference registers that the flow's constraints named after the tree, with both corners loaded, while sign-off picks them again on the final layout with one corner at a time. Its repair works to 0.1 ns of hold, yet in run T19 it left `lane_data[22]` into `u_partition_0` at +0.011 ns at sign-off. Setting the budgets again from the routed tree, in a timing session of the ECO's kind on T19's routed database, read +0.186 ns on that path, so that alone would not close the gap. In S13 the worst hold is +0.074 ns on `lane_data[174]` into `u_partition_2`.
- The new trials drive the collection restart only after group E's markers, one loop length and one pair of start slots, and no loop end next to a crossing that a realign stretches (test plan, known gaps). S1 for a strobe move of 2 is still not driven, and seeds 1 and 3 draw the same request timing in some runs.
- The flow's extraction reads a long wire's far end up to 4% faster than sign-off's, so the closure ECO works to 95% of the slew limit. Every shared hook is still an input of every layout stage.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the partition from RTL to GDS and views, the top through detailed routing, its closure ECO stage and its final stage, the early sign-off on each placed DEF, the placed slack (setup at ss) and the routed slack (setup at ss, hold at ss and ff, function and shift mode), router DRC and floorplan checks (the spare cells among them), equivalence of each level's last netlist with the RTL, the four-state reset simulation of the RTL and of the gate netlists, the scan shift simulation of both levels' netlists, the bench runs against the hand patches of the RTL in `tests/cases` (mutant 93 and a slot limit moved to 171), and the project's own checks on inputs that must fail. Other targets:

    make sim TEST=workload [SIM_SEED=2]             one testbench run in the simulator
    make LEVEL=tfb_lane_partition synth floorplan place cts route final abstract layout
    make LEVEL=tfb_top eco                          the closure ECO on the top's routed database
    make eco-function ECO_NAME=NAME [ECO_METHOD=spares|functional]
                                                    an ECO from eco/NAME on the released top's final database,
                                                    on the spare cells by default (eco/README.rst)
    make eco-equiv [ECO_NAME=NAME] [ECO_NETLIST=eco]  its netlist against the patched RTL
    make LEVEL=tfb_top check-floorplan FLOORPLAN_STAGE=final FLOORPLAN_DEF=build/tfb_top/final.def
                                                    the floorplan check on the final layout, used spares counted
    make bench-mutant                               the realign and capture runs against the RTL's hand patches
                                                    in tests/cases, each of which must fail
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
