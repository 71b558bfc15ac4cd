# Keszthely-TFB

Keszthely-TFB is the trigger-link frame builder of a calorimeter concentrator ASIC in sky130. It takes 24 trigger lanes from the front-end deserializers, aligns and deskews them so that every lane presents the same bunch crossing, routes the 96 trigger cells of each crossing into 16 slots on each of six output links, and frames every link with a header and a CRC-8. Eight 512 x 32 SRAMs capture the aligned cell stream around a fast command or play it back. A request and acknowledge register port on a 10 MHz slow-control clock configures it. The main clock is 120.24 MHz, three clocks per crossing. The block is built as four copies of a hardened lane partition (`tfb_lane_partition`, six lanes each) and a top (`tfb_top`) with the crossbar, framers, SRAMs and control.

![tfb_top after the clock tree (run T2)](runs/img/t2_top_cts.png)

The design is **not signed off**. The partition is routed to GDS and passes every layout, timing, DRC and LVS check of sign-off (run P1). The top is placed and through its clock tree, but does not yet route (run T3).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| main clock, setup at ss 1.60 V 100 C | 120.24 MHz | partition +0.584 ns (sign-off, routed); top +0.442 ns after the tree, -0.933 ns after placement | P1, T2 |
| hold at ff | 0 ns | partition +0.128 ns (sign-off); top +0.149 ns after the tree | P1, T2 |
| latency, last word of the latest lane to the first word of its frame | at most 12 clocks | 9 clocks | testbench, every traffic run |
| clocks per frame, sustained workload | 3 | 3.000 | testbench `+test=workload` |
| clock insertion, pin to any flop or SRAM clock pin | at most 6.8 ns | partition 1.31 ns at ss; top not measured on a routed layout | P1 |
| skew within a partition | at most 0.5 ns | 0.106 ns | P1 |
| skew across the block, SRAM clock pins included | at most 0.8 ns | not measured | |
| hold buffers | under 2% of cell area | not measured (634 hold buffers at the top after the tree) | T2 |
| utilization | 60% partition, 55% top regions | 63.8% placed, 66.5% routed; top regions 57.4% (whole core 75.9%) | P1, T2 |
| outline | about 2:1, at most 7 mm2 | 3,016.6 x 1,574.88 um, 1.92:1, 4.75 mm2 | T2 |
| channels between partitions | at most 40 um | 38.08 um | T2 |
| static IR drop | 1.0% partition, 2.0% top | not measured (P1's power run needed the bench) | |
| cells | planned 16,500 and 34,000 | partition 6,300; top about 41,000 | P1, T2 |

The figures come from commit `816b3f5` and the runs recorded in [runs/](runs/README.rst). Figures that involve the SRAMs rest on their typical-only Liberty with a 10% derate and are estimates. What is still open stands in [signoff/pending](signoff/pending).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and bench checks at both levels, the partition from RTL to GDS and views, the top to placement, the early sign-off on each placed DEF, the placed and routed slack, router DRC and floorplan checks, and equivalence of each level's last netlist with the RTL. Other targets:

    make sim TEST=workload                          one testbench run in the simulator
    make LEVEL=tfb_lane_partition synth floorplan place cts route final abstract layout
    make LEVEL=tfb_top check-floorplan
    make check-scripts                              the project's own checks on inputs that must fail

The project needs the installed sign-off command `signoff` (its configurations are in [signoff/](signoff/)), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130 PDK in `$PDK_ROOT`, OpenROAD, Verilator and Yosys. The synthesis, place-and-route, simulation and equivalence tools and the step each one runs are listed in [tools/README.rst](tools/README.rst). Only a SIGNOFF PASS of `signoff` signs the design off.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, register map and protocol
- [doc/design_review.rst](doc/design_review.rst): review findings and their fixes
- [runs/](runs/README.rst): the run table and records
