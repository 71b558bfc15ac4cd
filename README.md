# Keszthely-TFB

Keszthely-TFB is the trigger-link frame builder of a calorimeter concentrator ASIC in sky130. It takes 24 trigger lanes from the front-end deserializers, aligns and deskews them so that every lane presents the same bunch crossing, routes the 96 trigger cells of each crossing into 16 slots on each of six output links, and frames every link with a header and a CRC-8. Eight 512 x 32 SRAMs capture the aligned cell stream around a fast command or play it back. A request and acknowledge register port on a 10 MHz slow-control clock configures it. The main clock is 120.24 MHz, three clocks per crossing. The block is built as four copies of a hardened lane partition (`tfb_lane_partition`, six lanes each) and a top (`tfb_top`) with the crossbar, framers, SRAMs and control.

![tfb_top routed (run T10)](runs/img/t10_top_final.png)

The RTL is frozen (see the specification's section on it). Each level gives SIGNOFF PASS with `signoff run`: the partition in run P3 and the top in run T10, routed to GDS and repaired by an ECO stage on its routed database. The project's own checks (flat timing, clock report, hold-buffer share, floorplan, scan shift and four-state reset) pass on these layouts, and [signoff/pending](signoff/pending) is empty. `make signoff`, which rebuilds both levels from a clean checkout before it runs all of this, has not yet been run as one whole since the top's last changes.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| main clock, setup at ss 1.60 V 100 C, function | 120.24 MHz | partition +0.584 ns (sign-off); top +0.045 ns (sign-off), +0.110 ns (flow) | P3, T10 |
| hold at ff, function and shift | 0 ns | partition +0.128 ns (sign-off); top +0.108 ns (sign-off) | P3, T10 |
| flat timing, both corners and modes | 0 ns | setup +0.111 ns, hold +0.118 ns (`make flat-timing`) | T10 |
| latency, last word of the latest lane to the first word of its frame | at most 12 clocks | 9 clocks | testbench, every traffic run |
| clocks per frame, sustained workload | 3 | 3.000 | testbench `+test=workload` |
| clock insertion, pin to any flop or SRAM clock pin | at most 6.8 ns | partition 1.38 ns, top 3.85 ns at ss (`make clock-report`) | P3, T10 |
| skew within a partition | at most 0.5 ns | 0.111 ns in the partition; 0.483 ns over the top's port registers of one partition with its flops | P3, T10 |
| skew across the block, SRAM clock pins included | at most 0.8 ns | 0.548 ns over the port registers and SRAM clock pins, 0.557 ns over every sink | T10 |
| hold buffers | under 2% of cell area | partition 0.57%, top 1.27% (`make check-hold-share`) | P3, T10 |
| utilization | 60% partition, 55% top regions | partition 63.8% placed; top regions 54.7% placed (whole core 55.2% with macros, 17.0% without) | P3, T10 |
| outline | about 2:1, at most 7 mm2 | 3,634.0 x 1,816.96 um, 2.0:1, 6.60 mm2 | T4 to T10 |
| channels between partitions | at most 40 um | 38.08 um | T10 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.011%, top 0.79% on VDD and 0.30% on VSS (sign-off, fed at the block boundary) | P2, T10 |
| cells | planned 16,500 and 34,000 | partition 6,300; top 41,508 | P3, T10 |

Figures from the layout flow's own timing (`make timing`) use extracted wires; sign-off's are marked. Figures that involve the SRAMs rest on their typical-only Liberty with a 10% derate and are estimates. The runs behind each figure are recorded in [runs/](runs/README.rst).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the partition from RTL to GDS and views, the top through detailed routing and its ECO stage, the early sign-off on each placed DEF, the placed and routed slack, router DRC and floorplan checks, equivalence of each level's last netlist with the RTL, the four-state reset simulation, the scan shift simulation of both levels' netlists, and the project's own checks on inputs that must fail. Other targets:

    make sim TEST=workload                          one testbench run in the simulator
    make LEVEL=tfb_lane_partition synth floorplan place cts route final abstract layout
    make LEVEL=tfb_top eco                          the ECO on the top's routed database
    make LEVEL=tfb_top check-floorplan
    make check-scripts check-sim-scripts check-layout-scripts   own checks on inputs that must fail
    make check-four-state                           no output unknown after reset
    make LEVEL=tfb_top check-scan-shift NETLIST=final
    make LEVEL=tfb_top clock-report STAGE=final     insertion and skew at port registers and SRAM clock pins
    make LEVEL=tfb_top check-hold-share STAGE=final
    make power-sources                              the top's supply feed points for sign-off's IR drop run
    make signoff                                    both levels to GDS, sign-off at each, and every own check
    make handoff                                    GDS, LEF, Liberty, SPEF, netlist and SDC of each level

The project needs the installed sign-off command `signoff` (its configurations are in [signoff/](signoff/)), OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130 PDK in `$PDK_ROOT`, OpenROAD, Verilator and Yosys. The synthesis, place-and-route, simulation and equivalence tools and the step each one runs are listed in [tools/README.rst](tools/README.rst). Only a SIGNOFF PASS of `signoff` signs the design off.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, register map and protocol
- [doc/design_review.rst](doc/design_review.rst): review findings and their fixes
- [runs/](runs/README.rst): the run table and records
