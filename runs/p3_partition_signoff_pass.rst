=====================================
P3: the partition's SIGNOFF PASS
=====================================

``signoff run signoff/tfb_lane_partition.toml --record`` on the layout of P1, with the bench of commit ``beeace4`` and the register port's invariants of ``7e5fdce``, at commit ``7b2b2e8``::

    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS tfb_lane_partition: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Since P2 three things changed. The gate-level runs pass because the register port's invariants now hold from each domain's first reset, not from a random start. The mutant check passes (27 of 30 over all modules, 90% against 85%, and 15 of 20 in control, 75% against 70%), since the bench now drives lanes through loss of lock at the exact count, slipping training, each lane's vote and a sweep of slot maps. The pending rows of the mutant check were removed. ``runs/signoff.csv`` holds the partition's recorded figures: setup +0.584 ns, hold +0.128 ns, 14.06 mW.

The partition's layout itself is that of P1; its timing views were written again in P2's session with the extracted wires read back (``8be6ab5``).
