# Keszthely-TFB

Keszthely-TFB is the trigger-link frame builder of a calorimeter concentrator ASIC in sky130. It takes 24 trigger lanes from the front-end deserializers, aligns and deskews them so that every lane presents the same bunch crossing, routes the 96 trigger cells of each crossing into 16 slots on each of six output links, and frames every link with a header and a CRC-8. Eight 512 x 32 SRAMs capture the aligned cell stream around a fast command or play it back. A request and acknowledge register port on a 10 MHz slow-control clock configures it. The main clock is 120.24 MHz, three clocks per crossing. The block is built as four copies of a hardened lane partition (`tfb_lane_partition`, six lanes each) and a top (`tfb_top`) with the crossbar, framers, SRAMs and control.

![tfb_top of release 1.4 (run S10): the four partitions (blue) on the west edge, the crossbar slices and select boxes in the logic column, the eight SRAMs (green) with their data registers and clock gates at the pin-channel mouths, the capture read register in the middle channel and the framers at the east end; each red square is a cluster of spare cells; dark areas are routing channels](runs/img/s10_top.png)

Release 1.4 of the block is commit `cf3a191`, signed off by run S10. It is a new base: both levels were placed, routed and closed again from synthesis on release 1.3's floorplan and spare plan, with release 1.3.1's playback timing now in the RTL and the testbench, and two faults of release 1.3.1 fixed at their cause:

- A `fast_realign` whose realign started in the clock of a source register load, while playback ran or waited with a staged crossing, sent that played crossing as a valid frame during the realign (design review S3). The sequencer now selects the staged crossing only while playback does not end, so that load takes the lanes.
- A register-port `SRAM_DATA` access taken in the clock that sampled `fast_playback` let playback start, and the first fetch could take the access's SRAM cycle, so the access was lost but acknowledged without `reg_error` (design review S2 and F1). The specification now states the outcome first: the access counts as in flight from the clock in which the register file takes it, so it is performed and `fast_playback` is refused with the playback-refused bit.

The bench drove these cases on release 1.3.1's RTL before the RTL changed, and 4 of its 17 new trials missed there at every seed ([runs/v1_release14_cases.rst](runs/v1_release14_cases.rst)). A reviewer who had only the specification and the changed RTL worked the cases and the mode changes around them and found no fault of the change. One older fault came out, a contradiction in the specification about played frames while the lanes are not aligned (F2), which the specification now settles and the bench drives. The partition and the 16 other units that the change does not touch are proven equal to release 1.3.1's with `make unit-equiv`. Ports and registers are unchanged.

The top's setup margin at sign-off is back to +0.411 ns (release 1.3.1: +0.045 ns). Its worst path is now the crossbar's source fan-out, and the main reset, whose tree [runs/t15_release14_top.rst](runs/t15_release14_top.rst) traces, has +0.76 ns. The closure ECO works to 95% of the slew limit, since the flow's extraction reads a long wire's far end up to 4% faster than sign-off's. The stage checks of the flow sum their inputs' content alone and the GDS carries no time stamps, so a build folder reached from another checkout keeps its stages and a stage that runs again writes the same GDS (run T15).

Release 1.3.1 is rebuilt by commit `670e0a9` (`make signoff` there makes its ECO), release 1.3 by commit `31b2c3f`, release 1.2.1 by `aea9743`, release 1.2 by `95763d9`, and releases 1.0, 1.0.1 and 1.1 by `255609c`, as [doc/integration.rst](doc/integration.rst) says.

Power is still signed off on the sustained workload, so that it compares across releases: 197.4 mW with the four partitions against the goal of 204 mW (release 1.3.1: 194.2 mW). The top's own cells draw 3.2 mW more than release 1.3.1's, in a layout with about 5% more cell area. For supply planning the block's power with the SRAMs working comes from the workload's capture and playback variants on sustained traffic, through sign-off's power check and `make power-breakdown` (`make power-modes`, run S10):

| group, mW | sustained | capture around `fast_capture` | playback |
|---|---|---|---|
| clock network: tree, clock gates, registers' clock pins | 43.24 | 48.27 | 47.26 |
| registers, without their clock pins | 10.35 | 14.59 | 14.40 |
| logic and repeaters | 58.67 | 98.53 | 104.10 |
| hold buffers | 0.31 | 0.44 | 0.47 |
| SRAM macros by their Liberty | 0.14 | 26.71 | 27.08 |
| SRAM macros at the assumed 5 mW each | 40.00 | left out | left out |
| four partitions | 44.69 | 48.59 | 48.48 |
| total | 197.40 | 237.13 | 241.78 |

The SRAM rows are estimates from the macro's typical-only Liberty, which charges 13.8 pJ for every clock edge, read, write or idle. The IR drop run keeps the specification's 5 mW per macro. [doc/integration.rst](doc/integration.rst) gives the currents.

The repository contains the RTL and testbench, the constraints of both modes, the layout flow of both levels with its spare cells and ECO stages, the sign-off configurations of the partition and the top, the project's own checks, and the hand-off (`make handoff`): each level's GDS, LEF, Liberty at slow, typical and fast, SPEF per corner, netlist and SDC per mode, listed in [doc/integration.rst](doc/integration.rst). The figures below come from run S10, `make signoff` with `SIGNOFF_FLAGS="--release -j 6"` from a fresh clone of commit `cf3a191` with an empty build folder, which rebuilt both levels from synthesis, signed off the partition and the top with the release bars, wrote and timed the hand-off views and ran every own check. S10 passed all 30 of its steps in 90 minutes: `SIGNOFF PASS` for the partition (29 checks) and the top (31 checks), and every own check. Release 1.4 is signed off. Later commits hold only records, documents and two comments of the flow.

## Targets and results

| target | limit | measured (run S10, release 1.4) | release 1.3.1 (run S9, ECO'd top) | release 1.3 (run S8) |
|---|---|---|---|---|
| main clock, setup at ss 1.60 V 100 C, function and shift | 120.24 MHz (8.316 ns) | partition +1.456 ns, top +0.411 ns (sign-off) | +1.456 ns, +0.045 ns | +1.456 ns, +0.505 ns |
| hold at ff, function and shift | 0 ns | partition +0.139 ns, top +0.043 ns (sign-off) | +0.139 ns, +0.090 ns | +0.139 ns, +0.090 ns |
| flat timing across both levels, both corners and modes | 0 ns | setup +0.255 ns, hold +0.064 ns (`make flat-timing`) | +0.091 ns, +0.107 ns | +0.477 ns, +0.107 ns |
| latency, last word of the latest lane to the first word of its frame | at most 12 clocks | 9 clocks (testbench, every traffic run) | 9 | 9 |
| clocks per frame, sustained workload | 3 | 3.000 | 3.000 | 3.000 |
| clock insertion, pin to any flop or SRAM clock pin | at most 6.8 ns | partition 1.663 ns, top 4.543 ns at ss | 1.663 ns, 4.316 ns | 1.663 ns, 4.318 ns |
| skew within a partition | at most 0.5 ns | 0.193 ns in the partition; 0.478 ns over the top's registers that face one partition with its flops | 0.193 ns; 0.367 ns | 0.193 ns; 0.367 ns |
| skew across the block, SRAM clock pins included | at most 0.8 ns | 0.676 ns at ss | 0.493 ns | 0.493 ns |
| hold buffers | under 2% of cell area | partition 0.72%, top 1.46% | 0.72%, 1.24% | 0.72%, 1.24% |
| utilization at placement | 60% partition, 55% top regions | partition 60.6%, top regions 55.8% (floorplan check on the placed DEFs, spares included) | 60.6%, 54.9% | 60.6%, 54.9% |
| spare cells | 1% to 2% of the cell area, every logic cell within 100 um of a cluster | partition 16 clusters, 1.35%, 88.6 um; top 117 clusters, 1.78% placed, 97.0 um placed and 101.1 um on the final layout (pending); none used | top 122 clusters, 1.89%, 107.1 um final | same as S9 |
| outline | about 2:1, at most 7 mm2 | 3,634.0 x 1,816.96 um, 2.0:1, 6.60 mm2; partition 652.28 x 293.76 um | same | same |
| channels between partitions | at most 40 um | 38.08 um | 38.08 um | 38.08 um |
| static IR drop | 1.0% partition, 2.0% top, 3% per rail | partition 0.010% on VDD and 0.006% on VSS, top 0.555% on VDD and 0.280% on VSS (sign-off, fed at the block boundary) | 0.010%, 0.006%; 0.554%, 0.278% | 0.010%, 0.006%; 0.553%, 0.278% |
| layers | met1 to met4 partition, met1 to met5 top | as limited (floorplan check and sign-off) | same | same |
| cells | planned 6,300 (corrected) and 34,000 | partition 6,148, top 41,361 synthesized (sign-off's count) | 6,148, 42,680 | 6,148, 42,502 |
| power, sustained workload | top with partitions at most 204 mW (goal), partition at most 13.0 mW (goal) | partition 11.17 mW, top 197.4 mW with the four partitions (estimate: SRAMs at 5 mW each, SRAMs idle in the workload) | 11.17 mW, 194.2 mW | 11.17 mW, 194.1 mW |

Timing and power that involve the SRAMs rest on their typical-only Liberty with a 10% derate and are estimates. The top's power counts each partition at the figure of its own sign-off report and each SRAM at 5 mW on top of its Liberty. The port budgets with the flat-timing slack behind each are in [doc/budgets.rst](doc/budgets.rst), and the clock report by port group and SRAM clock pin in [doc/clock_report.rst](doc/clock_report.rst), both generated by run S10. Every run is recorded in [runs/](runs/README.rst), release 1.4 in [runs/s10_release_14.rst](runs/s10_release_14.rst), its top's closure in [runs/t15_release14_top.rst](runs/t15_release14_top.rst) and its cases in [runs/v1_release14_cases.rst](runs/v1_release14_cases.rst).

Against release 1.3.1 the clock reaches the top's registers and the partitions' flops 0.2 to 0.35 ns later (insertion 4.543 against 4.316 ns at ss). The tree builder chose the `clkbuf` family of cells for this netlist, where for release 1.3's it chose the `buf` family (its log, CTS-0934, on release 1.3's top rebuilt to its tree for the comparison), with 963 leaf buffers in place of 1,088 and 4% more wire, and its own estimate at the latest sink before routing rose from 3.63 to 3.75 ns. The latest sinks moved most: the source register's lane words (4.528 ns, 4.173 ns in S9) and the flops of `u_partition_2`, whose clock pin the partition-clock rule feeds through two buffers. The skew over a partition's port group (0.478 ns), the skew across the block (0.676 ns), the hold-buffer share and the top's hold slack moved with them, every one within its limit. The partition's RTL is release 1.3.1's, and its figures are the same.

## What is closed and what is open

In run S10 both sign-offs passed with the release bars, and every project check passed: the floorplan checks on the placed and final layouts of both levels (the one repair cell beyond reach on the final top listed as pending), the clock reports, hold-buffer shares, scan shift through every chain and the four-state reset on the RTL and on both levels' netlists, the top's timing at both corners, flat timing, the power breakdowns, the power with the SRAMs working, the hand-off checks and the hand-off timing (every figure within 2 ps of sign-off), the generated documents, the `realign` run against the wider hand patch of mutant 93 and the checks on bad inputs. The hand-off views name commit `cf3a191` without local changes. Sign-off's record check compared the top's figures with those recorded from run T15's working build, and every one was equal. The partition's GDS is byte-identical to the one that T15 traced.

Closed: review faults S3 and F1 (S2), fixed in the RTL and driven by the bench; S1 driven by the bench for a strobe move of 1; the test plan's gap on a playback start that meets a realign, rewritten from what S3 showed; the setup margin (+0.411 ns at sign-off, the main reset at +0.76 ns, its tree traced in run T15); the partition GDS written again after sign-off (stage checks by content, GDS without time stamps); power with the SRAMs working (above), so the pending row on idle SRAMs is gone, as is the one on the placed slack estimate. CI's time: the bench had grown into two C++ functions of 1.2 and 0.7 million lines, whose builds took a CI rehearsal to about 65 minutes. The bench now starts each run as a process of its own and keeps its frame checks' loops rolled, so it builds in about 90 seconds, and CI's rehearsal on commit `22c1cb8` passed 22 of 22 steps in 15 minutes beside the release run's layout.

Open, and spent:

- S1 for a strobe move of 2 cannot be formed from the ports, since the register file refuses the capture start that it needs, and was worked only in the review's harness. The bench places its pulses for the new trials from the clock edges and the handshake's depth, and the `realign` run varies little with the seed (test plan, known gaps).
- Mutant 94 of the sign-off command's draw is release 1.3's mutant 93 again: it changes no output, its proof runs out, and its `tool:` row in `signoff/pending` quotes the command's lines.
- `signoff/pending` also keeps the repeaters beyond the spares' reach and the final top's one logic cell at 101.1 um.
- The top's worst paths are the crossbar's source fan-out (+0.411 ns), the lane agreement check (+0.484 ns) and capture's write decision to the eight SRAM write gates (+0.485 ns). Taking the port's state out of that decision, or registering it a clock earlier, would change the capture pipeline and was left for a later base.
- The flow's extraction reads a long wire's far end up to 4% faster than sign-off's, so the closure ECO works to 95% of the slew limit. Every shared hook is still an input of every layout stage.
- The tree builder picks its cell family itself, the `buf` family for release 1.3's netlist and the `clkbuf` family for release 1.4's, which set the top's tree about 0.2 ns later. Naming the cells for it was not tried.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the partition from RTL to GDS and views, the top through detailed routing, its closure ECO stage and its final stage, the early sign-off on each placed DEF, the placed and routed slack, router DRC and floorplan checks (the spare cells among them), equivalence of each level's last netlist with the RTL, the four-state reset simulation of the RTL and of the gate netlists, the scan shift simulation of both levels' netlists, the `realign` run against mutant 93, and the project's own checks on inputs that must fail. Other targets:

    make sim TEST=workload                          one testbench run in the simulator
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
