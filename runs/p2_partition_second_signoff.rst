========================================================
P2: the partition's whole sign-off with the bench passing
========================================================

``signoff run signoff/tfb_lane_partition.toml`` on the layout of P1 (``build/tfb_lane_partition/final.def`` and ``final.gds``), at commit ``f7674ec`` with the working tree of the top's floorplan revision; the partition's RTL and layout are those of P1. The run took 7 minutes.

In P1 the bench did not build at this level, so function, coverage, mutants, power and IR drop were not judged. With every run passing they were::

    PASS  bench        14 of 14 items passed, 254 s
    PASS  coverage     3 of 3 items passed, 257 s
    PASS  lvs          9 of 9 items passed, 269 s
    PASS  drc          3 of 3 items passed, 325 s
    FAIL  mutants      0 of 2 items passed, 362 s
            fail all: 80 % (at least 85), 24 of 30 caught
            fail control: 60 % (at least 70), 12 of 20 caught
    FAIL  gatesim      0 of 22 items passed, 393 s
            fail synth/test=workload: fails from seed2, ones: %Error: tfb_register_port.sv:218: Assertion failed
    ERROR record       0 of 1 items passed, 0 s
    figures: ... power_mw=14.056 period_ns=8.316 setup_slack_ns=0.58358 hold_slack_ns=0.12788
    SIGNOFF FAIL tfb_lane_partition (not signed off): 25 passed; failed: mutants, gatesim, record

Every layout, timing, clock, electrical, grid and routing check passed, as in P1, and coverage passed. Power came to 14.06 mW from the sustained workload, and the static IR drop to 0.011% (0.196 mV) against the partition's share of 1.0%, fed over its met4 supply pins. Three checks failed:

- gatesim. The gate-level runs start from random states and from all ones and run before the bench's first reset, and the register port's handshake invariants (RTL assertions of the top, simulated beside the partition's netlist) fired on that state. They now hold from each domain's first reset on (``rtl/tfb_register_port.sv``).
- mutants. Of the 14 survivors, 11 lie in the word aligner's lock and loss-of-lock counters (``loss_count``, ``match_count``, ``restart``, ``match_any``) and one each in the deskew line's write pointer and marker record. The bench locks every lane once and never makes a locked lane lose its lock at the exact count, so these need runs that drive bad frames up to and past ``LOSS_FRAMES`` and restart the search. They are open.
- record. ``runs/signoff.csv`` had no row for the partition: the next whole run records one with ``--record``.
