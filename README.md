# Keszthely-TFB

Keszthely-TFB is the trigger-link frame builder of a calorimeter concentrator ASIC in sky130. It takes 24 trigger lanes from the front-end deserializers, aligns and deskews them so that every lane presents the same bunch crossing, routes the 96 trigger cells of each crossing into 16 slots on each of six output links, and frames every link with a header and a CRC-8. Eight 512 x 32 SRAMs capture the aligned cell stream around a fast command or play it back. A request and acknowledge register port on a 10 MHz slow-control clock configures it. The main clock is 120.24 MHz, three clocks per crossing. The block is built as four copies of a hardened lane partition (`tfb_lane_partition`, six lanes each) and a top (`tfb_top`) with the crossbar, framers, SRAMs and control.

![tfb_top of release 1.3.1 (run S9): the four partitions (blue) on the west edge, the crossbar slices and select boxes in the logic column, the eight SRAMs (green) with their data registers and clock gates at the pin-channel mouths, the capture read register in the middle channel and the framers at the east end; each red square is a cluster of spare cells; dark areas are routing channels](runs/img/s9_top_eco.png)

Release 1.3.1 of the block is commit `670e0a9`, signed off by run S9. It is release 1.3's top with the ECO `playback_after_strobe_move`, and release 1.3's partition. In release 1.3 the playback sequencer counted its phases from the last source register load, so a playback started just after a realign that moved the crossing strobe by one or two clocks fetched a crossing late, and from the stretched crossing it read rows of two slots into one played crossing. The fix times the sequencer from the crossing strobe, as the specification's six-clock rule asks:

- `eco/playback_after_strobe_move/rtl.patch` gives the sequencer its phase 0 from `crossing_strobe` or `deskew_set` and its load from the strobe, leaving out the old phase's loads in the three clocks after `deskew_set`, and lets capture's phase register restart at a fetch so that the three rows of a fetch are read in a stretched crossing too. No port or other rule changes, except one case that one SRAM port cannot serve, which the specification now states: a playback that stops a capture still writing the stretched crossing starts one crossing later. `tb.patch` ends the `realign` run with 18 trials of moves 0, 1 and 2, of which 12 miss on release 1.3's RTL and none on the patched copy ([runs/e4_eco_strobe_move.rst](runs/e4_eco_strobe_move.rst)). A reviewer who had only the specification and the patch worked the cases and found three faults, S1 to S3 in [doc/design_review.rst](doc/design_review.rst). S2 was mended in the patch; S1 is the exception above; S3, a played frame sent as valid when a realign starts at a load, is older than the change and stays open.
- The netlist comparison now moves the loads of a changed signal onto one new net and checks its edits by simulation. It gives 76 gates and 23 moved pins, 52 of which gates have no form in the spare clusters, so the change is made with `ECO_METHOD=functional`: `flow/eco/functional.tcl` places the new gates beside the registers that they feed, at full drive, buffers the new nets on placement with every released cell held, and routes the changed nets again. Sign-off's frozen check against release 1.3's final layout: ports, pins, pin order, outline, placement and clock tree unchanged, 231 cells added (76 gates, 155 buffers), none removed or moved, one resized, 1,258 nets routed again. The ECO'd netlist is proven equal to the patched RTL. No spare cell is used.
- Mutant 93 of the sign-off command's mutant check changes no output of the top (run E4, `signoff/pending`); its survival in S8 came from proofs that ran out, and the pending row quotes them.

Release 1.3 is rebuilt by the present sources as well: `make signoff` builds its top before the ECO and signs it off, and `make handoff HANDOFF_TOP_DIR=build/tfb_top HANDOFF_TOP_SIGNOFF=tfb_top` writes its views. Release 1.3 itself is commit `31b2c3f`, release 1.2.1 commit `aea9743` (`make signoff` there makes its metal-only ECO), release 1.2 commit `95763d9`, and releases 1.0, 1.0.1 and 1.1 commit `255609c`, as [doc/integration.rst](doc/integration.rst) says.

Release 1.3 took the block's power on the sustained workload from 239.7 mW (release 1.2.1, run S7) to 194.1 mW against a goal of 204 mW, with clock gates on the SRAM macros' clocks, the source register, the lanes' output registers and, word by word, the gearbox frame register ([runs/s8_release_13.rst](runs/s8_release_13.rst), [runs/b1_power_base.rst](runs/b1_power_base.rst)). Release 1.3.1 adds 0.1 mW. By group, from `make power-breakdown`:

| group, mW | top with partitions, B1 | top with partitions, S8 | partition, B1 | partition, S8 |
|---|---|---|---|---|
| clock network: tree, clock gates, registers' clock pins | 48.24 | 42.13 | 8.40 | 7.27 |
| registers, without their clock pins | 10.47 | 9.46 | 2.98 | 2.04 |
| logic and repeaters | 57.85 | 57.32 | 2.65 | 1.71 |
| hold buffers | 0.16 | 0.33 | 0.12 | 0.15 |
| SRAM macros by their Liberty | 26.71 | 0.14 | | |
| SRAM macros at the assumed 5 mW each | 40.00 | 40.00 | | |
| four partitions | 56.55 | 44.69 | | |
| total | 239.98 | 194.08 | 14.14 | 11.17 |

Each change, in the breakdown of the release run against B1: the SRAM clock gates took the macros from 26.71 to 0.14 mW; the source register's gates took it from 9.48 to 5.89 mW and the deskew controller, whose `source_load` no longer drives 792 multiplexers, from 1.98 to 0.74 mW; the top's tree fell from 25.97 to 22.30 mW with fewer sinks on its leaves every clock; in each partition the lane output register gates and the word-by-word gearbox took the deskew lines from 3.93 to 2.11 mW and the gearboxes from 2.04 to 0.74 mW, against 0.39 mW more in the word aligners for the word loads, so each partition fell from 14.14 to 11.17 mW. The crossbar's select boxes and the framers drew 1.4 and 1.0 mW more on the new layout. Where the power went and what each change was expected to give is in run B1, and the measurements in runs R1 and S8.

The repository contains the RTL and testbench, the constraints of both modes, the layout flow of both levels with its spare cells and ECO stages, the sign-off configurations of the partition, the top and the ECO'd top, the project's own checks, and the hand-off (`make handoff`): each level's GDS, LEF, Liberty at slow, typical and fast, SPEF per corner, netlist and SDC per mode, listed in [doc/integration.rst](doc/integration.rst). The top's views of release 1.3.1 come from the ECO'd top. The figures below come from run S9, `make signoff` with `SIGNOFF_FLAGS="--release -j 6"` from a fresh clone of commit `670e0a9` with an empty build folder, which rebuilt both levels of release 1.3 from synthesis, made the ECO by script, signed off the partition, the released top and the ECO'd top with the release bars, wrote and timed the hand-off views from the ECO'd top and ran every own check. S9 passed all 41 of its steps in 150 minutes: `SIGNOFF PASS` for the partition (29 checks), the released top (31) and the ECO'd top (32), and every own check. Release 1.3.1 is signed off. Later commits hold only records and documents.

## Targets and results

| target | limit | measured (run S9, release 1.3.1, the ECO'd top) | release 1.3 (run S8) |
|---|---|---|---|
| main clock, setup at ss 1.60 V 100 C, function and shift | 120.24 MHz (8.316 ns) | partition +1.456 ns, top +0.045 ns (sign-off) | +1.456 ns, +0.505 ns |
| hold at ff, function and shift | 0 ns | partition +0.139 ns, top +0.090 ns (sign-off) | +0.139 ns, +0.090 ns |
| flat timing across both levels, both corners and modes | 0 ns | setup +0.091 ns, hold +0.107 ns (`make flat-timing` on the ECO'd top) | +0.477 ns, +0.107 ns |
| latency, last word of the latest lane to the first word of its frame | at most 12 clocks | 9 clocks (testbench, every traffic run) | 9 |
| clocks per frame, sustained workload | 3 | 3.000 | 3.000 |
| clock insertion, pin to any flop or SRAM clock pin | at most 6.8 ns | partition 1.663 ns, top 4.316 ns at ss | 1.663 ns, 4.318 ns |
| skew within a partition | at most 0.5 ns | 0.193 ns in the partition; 0.367 ns over the top's registers that face one partition with its flops | 0.193 ns; 0.367 ns |
| skew across the block, SRAM clock pins included | at most 0.8 ns | 0.493 ns at ss | 0.493 ns |
| hold buffers | under 2% of cell area | partition 0.72%, top 1.24% | 0.72%, 1.24% |
| utilization at placement | 60% partition, 55% top regions | partition 60.6%, top regions 54.9% (floorplan check on the placed DEFs, spares included; the ECO is made on the final layout) | 60.6%, 54.9% |
| spare cells | 1% to 2% of the cell area, every logic cell within 100 um of a cluster | partition 16 clusters, 1.35%, 88.6 um; top 122 clusters, 1.89% placed, 97.3 um placed and 107.1 um on the final layout (pending); none used, the ECO's cells all within reach | same; none used |
| outline | about 2:1, at most 7 mm2 | 3,634.0 x 1,816.96 um, 2.0:1, 6.60 mm2; partition 652.28 x 293.76 um | same |
| channels between partitions | at most 40 um | 38.08 um | 38.08 um |
| static IR drop | 1.0% partition, 2.0% top, 3% per rail | partition 0.010% on VDD and 0.006% on VSS, top 0.554% on VDD and 0.278% on VSS (sign-off, fed at the block boundary) | 0.010%, 0.006%; 0.553%, 0.278% |
| layers | met1 to met4 partition, met1 to met5 top | as limited (floorplan check and sign-off) | same |
| cells | planned 6,300 (corrected) and 34,000 | partition 6,148, top 42,680 synthesized from the patched RTL (sign-off's count); the ECO adds 231 cells to release 1.3's 42,502 placed | 6,148, 42,502 |
| power, sustained workload | top with partitions at most 204 mW (goal), partition at most 13.0 mW (goal) | partition 11.17 mW, top 194.2 mW with the four partitions (estimate: SRAMs at 5 mW each, SRAMs idle in the workload) | 11.17 mW, 194.1 mW |

Timing and power that involve the SRAMs rest on their typical-only Liberty with a 10% derate and are estimates. The top's power counts each partition at the figure of its own sign-off report and each SRAM at 5 mW on top of its Liberty. The port budgets with the flat-timing slack behind each are in [doc/budgets.rst](doc/budgets.rst), and the clock report by port group and SRAM clock pin in [doc/clock_report.rst](doc/clock_report.rst), both generated by run S9 from the ECO'd top. Every run is recorded in [runs/](runs/README.rst), release 1.3.1 in [runs/s9_release_131.rst](runs/s9_release_131.rst) and its ECO in [runs/e4_eco_strobe_move.rst](runs/e4_eco_strobe_move.rst).

## What is closed and what is open

In run S9 the three sign-offs passed with the release bars, and every project check passed: the floorplan checks on the placed and final layouts of both levels and on the ECO'd top (the one repair cell beyond reach on the final top listed as pending), the clock reports, hold-buffer shares, scan shift through every chain and the four-state reset on both tops' netlists, the top's timing at both corners, flat timing on the released and the ECO'd top, the equivalence of the ECO'd netlist with the patched RTL, the power breakdowns before and after the ECO, the hand-off checks and the hand-off timing from the ECO'd top (every figure within 4.1 ps of sign-off), the generated documents, the `realign` run against the wider hand patch of mutant 93 and the checks on bad inputs. The hand-off views name commit `670e0a9` without local changes. Sign-off's record check compared the ECO'd top's figures with those recorded from run E4's working build and found them within 2%. CI on commit `73ce0bc` (the flow, the ECO with its frozen check and equivalence, and the checks of this release) passed 29 of 29 steps in 26 minutes.

Closed: the test plan's gap on the strobe move (the bench now drives it and release 1.3.1 passes it) and on a first played crossing at the marker slot, and the question of mutant 93 (it changes no output; the pending row stays `tool:` with the command's own lines).

Open, and spent:

- The ECO'd top's setup margin fell from +0.505 to +0.045 ns at ss, on the main reset's path to the slot map's clock gate enable, where the ECO's repair on placement put three buffers ([runs/s9_release_131.rst](runs/s9_release_131.rst)).
- The change is made with new cells, not the spares, since the spare clusters cannot carry its gates: the base layers change, 231 cells are added and 1,258 nets routed again. The spare flop steps of a metal-only fix (a spare flop joined to the clock tree and a scan chain) stay unscripted, since this change needs no register.
- Review fault S3: a played crossing is sent as a valid frame when a realign starts at a source register load. It is older than release 1.3.1, and its fix is for the next base. Fault S1 is the specification's one exception to the six-clock rule, and S2's port-write race is older than the change. No bench run drives S1, S2 or S3 (test plan, known gaps).
- `signoff/pending` also keeps the repeaters beyond the spares' reach, the final top's one logic cell at 107.1 um, the idle SRAMs of the power workload, and CI's placed-slack estimate on the top.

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
