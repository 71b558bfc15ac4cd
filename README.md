# Keszthely-TFB

Keszthely-TFB is the trigger-link frame builder of a calorimeter concentrator ASIC in sky130. It takes 24 trigger lanes from the front-end deserializers, aligns and deskews them so that every lane presents the same bunch crossing, routes the 96 trigger cells of each crossing into 16 slots on each of six output links, and frames every link with a header and a CRC-8. Eight 512 x 32 SRAMs capture the aligned cell stream around a fast command or play it back. A request and acknowledge register port on a 10 MHz slow-control clock configures it. The main clock is 120.24 MHz, three clocks per crossing. The block is built as four copies of a hardened lane partition (`tfb_lane_partition`, six lanes each) and a top (`tfb_top`) with the crossbar, framers, SRAMs and control.

![tfb_top of release 1.3 (run S8): the four partitions (blue) on the west edge, the crossbar slices and select boxes in the logic column, the eight SRAMs (green) with their data registers and clock gates at the pin-channel mouths, the capture read register in the middle channel and the framers at the east end; each red square is a cluster of spare cells; dark areas are routing channels](runs/img/s8_top.png)

Release 1.3 of the block is commit `31b2c3f`, signed off by run S8. It has release 1.2.1's function, outline, pins, clocks, modes and locked limits, with release 1.2.1's fix now in the RTL and the testbench, and it takes the block's power on the sustained workload from 239.7 mW (run S7) to 194.1 mW, against a goal of 204 mW. Both levels were placed, routed and closed again from synthesis. What changed since 1.2.1:

- `make power-breakdown` splits each level's power by group (clock network with the registers' clock pins, registers, logic, hold buffers, macros) and by unit, from sign-off's own layout, parasitics and workload activity. Run B1 ([runs/b1_power_base.rst](runs/b1_power_base.rst)) put it on the new base, named the causes, and had the plan reviewed (design review P1 to P6).
- Clock gates, each behind the clock-gate wrapper and open in scan shift: on each SRAM macro's clock, passed only in clocks that select the macro; on the source register, one per crossbar slice, at its loads; on each lane's output register, at the crossing strobe; and on each word of the gearbox frame register, which now loads word by word instead of shifting. The word aligner, deskew line and source register are proven equal to release 1.2.1's units (`make unit-equiv`); the gearbox and SRAM port cannot be, as [runs/s8_release_13.rst](runs/s8_release_13.rst) says.
- One select register per pair of crossbar slices was tried and dropped: the routed top missed setup by 0.403 ns with pins at up to 2.96 ns of slew ([runs/r1_power_trials.rst](runs/r1_power_trials.rst)).
- The ECO stage gives a partition's clock pin a `clkbuf_4` while it narrows the skew of the partition's port group, since the new partition view spreads its flops over 0.27 ns of clock tree path and a `clkbuf_2` left the skew within a partition at 0.539 ns.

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

Release 1.2.1 is rebuilt by commit `aea9743` (`make signoff` there, which also makes its ECO and signs off the ECO'd top), release 1.2 by commit `95763d9`, and releases 1.0, 1.0.1 and 1.1 by commit `255609c`, as [doc/integration.rst](doc/integration.rst) says. The ECO scripts stay for the next change: `make eco-function ECO_NAME=NAME` applies the patches in `eco/NAME` to a copy and maps the change onto the released top's spare cells ([eco/README.rst](eco/README.rst)). CI no longer runs release 1.2.1's ECO, whose start database was release 1.2's.

The repository contains the RTL and testbench, the constraints of both modes, the layout flow of both levels with its spare cells and ECO stages, the sign-off configurations of the partition and the top, the project's own checks, and the hand-off (`make handoff`): each level's GDS, LEF, Liberty at slow, typical and fast, SPEF per corner, netlist and SDC per mode, listed in [doc/integration.rst](doc/integration.rst). The figures below come from run S8, `make signoff` with `SIGNOFF_FLAGS="--release -j 6"` from a fresh clone of commit `31b2c3f` with an empty build folder, which rebuilt both levels from synthesis, signed off both with the release bars, wrote and timed the hand-off views and ran every own check. S8 passed all 28 of its steps in 89 minutes: `SIGNOFF PASS` for the partition (29 checks) and the top (31), and every own check. Release 1.3 is signed off. Later commits hold records and documents, a `signoff/pending` row for CI's placed-slack check on the top, and a fix to the ECO stage for a partition clock pin that keeps no trial buffer, which leaves this layout as it was (the routed top of CI on commit `93b9c7b` is identical to S8's).

## Targets and results

| target | limit | measured (run S8, release 1.3) | release 1.2.1 (run S7) |
|---|---|---|---|
| main clock, setup at ss 1.60 V 100 C, function and shift | 120.24 MHz (8.316 ns) | partition +1.456 ns, top +0.505 ns (sign-off) | +1.202 ns, +0.386 ns |
| hold at ff, function and shift | 0 ns | partition +0.139 ns, top +0.090 ns (sign-off) | +0.137 ns, +0.097 ns |
| flat timing across both levels, both corners and modes | 0 ns | setup +0.477 ns, hold +0.107 ns (`make flat-timing`) | +0.264 ns, +0.102 ns |
| latency, last word of the latest lane to the first word of its frame | at most 12 clocks | 9 clocks (testbench, every traffic run) | 9 |
| clocks per frame, sustained workload | 3 | 3.000 | 3.000 |
| clock insertion, pin to any flop or SRAM clock pin | at most 6.8 ns | partition 1.663 ns, top 4.318 ns at ss | 1.444 ns, 4.264 ns |
| skew within a partition | at most 0.5 ns | 0.193 ns in the partition; 0.367 ns over the top's registers that face one partition with its flops | 0.101 ns; 0.463 ns |
| skew across the block, SRAM clock pins included | at most 0.8 ns | 0.493 ns at ss | 0.516 ns |
| hold buffers | under 2% of cell area | partition 0.72%, top 1.24% | 0.58%, 1.55% |
| utilization at placement | 60% partition, 55% top regions | partition 60.6%, top regions 54.9% (floorplan check on the placed DEFs, spares included) | 60.8%, 56.5% |
| spare cells | 1% to 2% of the cell area, every logic cell within 100 um of a cluster | partition 16 clusters, 1.35%, 88.6 um; top 122 clusters, 1.89% placed, 97.3 um placed and 107.1 um on the final layout (pending); none used | 18, 1.49%, 87.9 um; 121, 1.80%, 99.1 um placed and 123.0 um final; 2 used |
| outline | about 2:1, at most 7 mm2 | 3,634.0 x 1,816.96 um, 2.0:1, 6.60 mm2; partition 652.28 x 293.76 um | same; partition 661.02 x 293.76 um |
| channels between partitions | at most 40 um | 38.08 um | 38.08 um |
| static IR drop | 1.0% partition, 2.0% top, 3% per rail | partition 0.010% on VDD and 0.006% on VSS, top 0.553% on VDD and 0.278% on VSS (sign-off, fed at the block boundary) | 0.013%, 0.007%; 0.806%, 0.313% |
| layers | met1 to met4 partition, met1 to met5 top | as limited (floorplan check and sign-off) | same |
| cells | planned 6,300 (corrected) and 34,000 | partition 6,148, top 42,502 synthesized (sign-off's count) | 6,300, 41,661 |
| power, sustained workload | top with partitions at most 204 mW (goal), partition at most 13.0 mW (goal) | partition 11.17 mW, top 194.1 mW with the four partitions (estimate: SRAMs at 5 mW each, SRAMs idle in the workload) | 14.1 mW, 239.7 mW |

Timing and power that involve the SRAMs rest on their typical-only Liberty with a 10% derate and are estimates. The top's power counts each partition at the figure of its own sign-off report and each SRAM at 5 mW on top of its Liberty. The port budgets with the flat-timing slack behind each are in [doc/budgets.rst](doc/budgets.rst), and the clock report by port group and SRAM clock pin in [doc/clock_report.rst](doc/clock_report.rst), both generated by run S8. Every run is recorded in [runs/](runs/README.rst), release 1.3 in [runs/s8_release_13.rst](runs/s8_release_13.rst).

## What is closed and what is open

In run S8 both sign-offs passed with the release bars, and every project check passed: the floorplan checks on the placed and final layouts of both levels (the one repair cell beyond reach on the final top listed as pending), the clock reports, the hold-buffer shares, scan shift through every chain of both netlists, the four-state reset of the RTL and of the gate netlists, the top's timing at both corners, flat timing in both modes at both corners, the power breakdowns, the hand-off checks and the hand-off timing (every figure within 3.9 ps of sign-off), the generated documents, the `realign` run against mutant 93 and the checks on bad inputs. The hand-off views name commit `31b2c3f` without local changes. Sign-off's record check compared S8's figures with those recorded from run R1's working build and found them within 2%. CI on the release's flow and checks (commit `93b9c7b`, which adds a pending row for the top's placed setup estimate) passed 22 of 22 steps in 24 minutes, beside S8.

The power margins spent: the top's hold at ff fell from +0.097 to +0.090 ns, with the lane inputs into the partitions' input registers now the worst path; the top's setup gained 0.119 ns. The skew within a partition rose from 0.101 to 0.193 ns inside the partition, because of its new gates, and fell from 0.463 to 0.367 ns over a partition's port group at the top. The top's IR drop fell from 0.806% to 0.553% with the lower power.

Left open, and written down where they belong:

- One logic cell that the repair after placement made (`remap34822`) lies 107.1 um from every spare cluster on the final top, beyond the 100 um reach that holds on the placed top (97.3 um). Covering such cells takes more clusters than the 2% bar leaves, since the placed top already holds 1.89% ([signoff/pending](signoff/pending), design review W8).
- The reach of the spares counts logic cells without buffers and inverters; reaching every buffer and inverter as well would break the 2% bar (design review W1).
- The sign-off command's mutant check drew mutant 93 (`realign_start` stuck at 0 in the deskew controller) in S8 and it survived, while the control mutants still passed at 95%. The project's `make bench-mutant` shows that the `realign` run catches it; the bench stays as it is for this release ([signoff/pending](signoff/pending), [runs/m1_mutant_realign.rst](runs/m1_mutant_realign.rst)).
- The sustained workload never selects an SRAM, so the power figure has every SRAM clock gated off; capture or playback would add up to 3.3 mW per selected macro (test plan, known gaps, and [signoff/pending](signoff/pending)).
- The top's placement estimate misses setup by 0.042 ns across the SRAM field (the byte registers into the link registers); the repair after the tree closes it, and CI's placed-slack check lists it as pending.
- The gearbox and the SRAM port cannot be proven equal to release 1.2.1's units with a combinational check (new ports and next-state functions, and a gated clock at a black box's pin); the testbench runs and the review of the change cover them ([runs/s8_release_13.rst](runs/s8_release_13.rst)).
- One select register per pair of crossbar slices, which was expected to give another 7.7 mW, was dropped after it missed setup on the routed top ([runs/r1_power_trials.rst](runs/r1_power_trials.rst)).
- The playback trials at the end of a realign keep the strobe where it was, and the first played crossing is never the stored marker slot (test plan, known gaps).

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
    make check-scripts check-sim-scripts check-layout-scripts check-handoff-scripts check-report-scripts check-power-scripts
                                                    own checks on inputs that must fail
    make check-four-state [FOUR_STATE_NETLIST=final]   no output unknown after reset, RTL or gate netlists
    make LEVEL=tfb_top check-scan-shift NETLIST=final
    make LEVEL=tfb_top clock-report STAGE=final     insertion and skew at port registers and SRAM clock pins
    make LEVEL=tfb_top check-hold-share STAGE=final
    make LEVEL=tfb_top power-breakdown [POWER_SIGNOFF_DIR=build/signoff/NAME]
                                                    power by group and unit from a sign-off folder (partition first)
    make unit-equiv UNIT=tfb_source_register [BASE=caebc57]   a changed unit against the same unit of a commit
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
