====
Runs
====

Every run that decided something has a record beside this page. Figures are from the run named in the first column. Slack is at ss 1.60 V 100 C (setup) and ff 1.95 V -40 C (hold) with extracted parasitics where the stage is routed, and from placement estimates before that. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - GR overflow
     - router DRC
     - cell area (um2)
   * - `P1 <p1_partition_first_signoff.rst>`_
     - ``tfb_lane_partition``
     - GDS, whole sign-off
     - +0.584
     - 0
     - +0.128
     - 0
     - 0
     - 111,891
   * - `T1 <t1_top_first_placement.rst>`_
     - ``tfb_top``
     - placement
     - -2.407
     - -94.0
     - +0.301 (ideal clocks)
     - not routed
     - not routed
     - 550,073
   * - `T2 <t2_top_slices_and_repair.rst>`_
     - ``tfb_top``
     - clock tree
     - -0.933 placed, +0.442 after the tree
     - -3.3 placed, 0 after the tree
     - +0.149
     - not routed
     - not routed
     - 569,000
   * - `T3 <t3_top_global_route.rst>`_
     - ``tfb_top``
     - global route, failed
     - 
     - 
     - 
     - 457,684 tracks
     - not routed
     - 
   * - `P2 <p2_partition_second_signoff.rst>`_
     - ``tfb_lane_partition``
     - GDS, whole sign-off with the bench
     - +0.584
     - 0
     - +0.128
     - 0
     - 0
     - 111,891
   * - `T4 <t4_top_floorplan_revision.rst>`_
     - ``tfb_top``
     - routing (T4i)
     - +0.097
     - 0
     - +0.111
     - 0 over the tracks
     - 0
     - 
   * - `T5 <t5_top_routed_first_signoff.rst>`_
     - ``tfb_top``
     - GDS, first whole sign-off
     - +0.354
     - 0
     - +0.098
     - 0 over the tracks
     - 0
     - 585,350
   * - `T8 <t5_top_routed_first_signoff.rst>`_
     - ``tfb_top``
     - GDS, whole sign-off
     - -3.418 (sign-off)
     - -139.2 (sign-off)
     - +0.035
     - 0 over the tracks
     - 0
     - 
   * - `P3 <p3_partition_signoff_pass.rst>`_
     - ``tfb_lane_partition``
     - GDS, SIGNOFF PASS
     - +0.584
     - 0
     - +0.128
     - 0
     - 0
     - 111,891
   * - `T9 <t9_top_flow_mode_and_eco.rst>`_
     - ``tfb_top``
     - GDS, ECO stage, sign-off subset
     - -0.384 (sign-off)
     - -0.384 (sign-off)
     - +0.129
     - 0 over the tracks
     - 0
     - 602,345 (placed)
   * - `T10 <t9_top_flow_mode_and_eco.rst>`_
     - ``tfb_top``
     - GDS, ECO stage, SIGNOFF PASS
     - +0.045 (sign-off)
     - 0
     - +0.108 (sign-off)
     - 0 over the tracks
     - 0
     - 621,910
   * - `P4 <p4_t13_closure.rst>`_
     - ``tfb_lane_partition``
     - GDS, whole sign-off (record failed: new size)
     - +0.664 (sign-off)
     - 0
     - +0.133 (sign-off)
     - 0
     - 0
     - 111,650
   * - `T11a <p4_t13_closure.rst>`_
     - ``tfb_top``
     - GDS, capture read register at the north end
     - +0.166 (flow)
     - 0
     - +0.113 (flow)
     - 0 over the tracks
     - 0
     - 
   * - `T11 <p4_t13_closure.rst>`_
     - ``tfb_top``
     - GDS, capture read register between the SRAM pairs
     - +0.480 (flow)
     - 0
     - +0.102 (flow)
     - 0 over the tracks
     - 0
     - 
   * - `T12 <p4_t13_closure.rst>`_
     - ``tfb_top``
     - GDS, whole sign-off (DRC ct.1_b failed)
     - +0.815 (sign-off)
     - 0
     - +0.130 (sign-off)
     - 0 over the tracks
     - 0
     - 607,370
   * - `T13 <p4_t13_closure.rst>`_
     - ``tfb_top``
     - GDS, sign-off subset (slew failed)
     - +0.301 (sign-off)
     - 0
     - +0.072 (sign-off)
     - 0 over the tracks
     - 0
     - 
   * - `T14 <p4_t13_closure.rst>`_
     - ``tfb_top``
     - GDS, sign-off slack and electrical
     - +0.301 (sign-off)
     - 0
     - +0.072 (sign-off)
     - 0 over the tracks
     - 0
     - 
   * - `S1 <s2_release.rst>`_
     - both
     - clean make signoff, sign-off refused its flags, partition skew 0.537 ns
     - 
     - 
     - 
     - 
     - 
     - 
   * - `S2 <s2_release.rst>`_
     - both
     - clean make signoff to GDS; partition SIGNOFF PASS (release), top failed record (power)
     - +0.708 / +0.301 (sign-off)
     - 0
     - +0.110 / +0.073 (sign-off)
     - 0 over the tracks
     - 0
     - 111,504 / 619,254
   * - `S3 <s2_release.rst>`_
     - ``tfb_top``
     - release run on S2's build, stopped: disk full in the mutant check
     - 
     - 
     - 
     - 
     - 
     - 
   * - `S4 <s2_release.rst>`_
     - ``tfb_top``
     - release run on S2's build
     - +0.301 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0 over the tracks
     - 0
     - 619,254
   * - `H1 <h1_handoff_101.rst>`_
     - both
     - hand-off views of release 1.0.1 on release 1.0's layouts
     - +0.301 (hand-off timing, top)
     - 
     - +0.072 (hand-off timing, top)
     - 
     - 
     - 619,254
   * - `E1 <e1_eco_playback_refused.rst>`_
     - ``tfb_top``
     - functional ECO on release 1.0's final database (trials E1a to E1c)
     - +0.240 (flow, E1c)
     - 0
     - +0.105 (flow, E1c)
     - 
     - 0
     - 619,266
   * - `E2 <e1_eco_playback_refused.rst>`_
     - ``tfb_top`` after the ECO
     - whole sign-off with ``--record``, failed on frozen, goals, drc, lvs and levels
     - +0.301 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 
     - 0
     - 619,266
   * - `S5 <e1_eco_playback_refused.rst>`_
     - both, and the ECO'd top
     - make signoff from a clean clone, release 1.1: SIGNOFF PASS at all three, 31 of 31 steps
     - +0.708 / +0.301 / +0.301 (sign-off)
     - 0
     - +0.110 / +0.073 / +0.073 (sign-off)
     - 0 over the tracks
     - 0
     - 111,504 / 619,254 / 619,266
   * - `R0 to R7 <s6_release_12.rst>`_
     - both
     - trials of the spare cells, each to GDS; R7 with partial sign-offs recorded (``--record``)
     - +1.202 / +0.386 (sign-off, R4 partition, R7 top)
     - 0
     - +0.137 / +0.097 (sign-off)
     - partition 243, top 40,590 (43 edges short of tracks)
     - 0
     - 113,540 / 625,930
   * - `M1 <m1_mutant_realign.rst>`_
     - ``tfb_top``
     - bench and mutant check on the RTL of release 1.2, and the realign run against mutant 93
     - 
     - 
     - 
     - 
     - 
     - 
   * - `S6 <s6_release_12.rst>`_
     - both
     - make signoff from a clean clone, release 1.2: SIGNOFF PASS at both levels, 24 of 24 steps
     - +1.202 / +0.386 (sign-off)
     - 0
     - +0.137 / +0.097 (sign-off)
     - partition 243, top 40,590 (43 edges short of tracks)
     - 0
     - 113,540 / 625,930
   * - `E3 <e3_metal_eco.rst>`_
     - ``tfb_top``
     - metal-only ECO ``realign_playback_count`` on release 1.2's final top, two spare cells, nine nets changed
     - +0.264 (own timing)
     - 0
     - +0.074 (own timing)
     - 
     - 0
     - 625,930
   * - `S7 <s7_release_121.rst>`_
     - both
     - make signoff from a clean clone, release 1.2.1: SIGNOFF PASS for the partition, the released top and the ECO'd top, 36 of 36 steps
     - +1.202 / +0.386 (sign-off)
     - 0
     - +0.137 / +0.097 (sign-off)
     - partition 243, top 40,590 (43 edges short of tracks)
     - 0
     - 113,540 / 625,930
   * - `B1 <b1_power_base.rst>`_
     - ``tfb_top``
     - base of release 1.3 (release 1.2.1's fix in the RTL) to its final stage, sign-off's power check alone: 239.97 mW, and the breakdown by group and unit
     - +0.265 (flow's final timing)
     - 0
     - +0.074 (flow's final timing)
     - not read
     - not read
     - not read
   * - `R1 <r1_power_trials.rst>`_
     - both
     - trial builds of the power changes: partition 11.17 mW (SIGNOFF PASS, recorded); top with shared slice selects -0.403 ns routed, dropped; top without them 194.05 mW (partial sign-off, recorded), skew within ``u_partition_3`` 0.539 ns until the clock pin buffer rule changed
     - +1.456 / +0.504 (sign-off)
     - 0
     - +0.139 / +0.036 (sign-off)
     - not read
     - 0
     - 112,405 / 607,918
   * - `S8 <s8_release_13.rst>`_
     - both
     - make signoff from a clean clone, release 1.3: SIGNOFF PASS for the partition and the top, 28 of 28 steps, 194.1 mW
     - +1.456 / +0.505 (sign-off)
     - 0
     - +0.139 / +0.090 (sign-off)
     - not read
     - 0
     - 112,405 / 607,921
   * - `E4 <e4_eco_strobe_move.rst>`_
     - ``tfb_top``
     - ECO ``playback_after_strobe_move`` on release 1.3's final top by ``flow/eco/functional.tcl``: 231 cells added, frozen check and equivalence pass
     - +0.090 (stage), +0.045 (sign-off)
     - 0
     - +0.124 (stage), +0.090 (sign-off)
     - not read
     - 0
     - 609,515
   * - `S9 <s9_release_131.rst>`_
     - all
     - make signoff from a clean clone, release 1.3.1: SIGNOFF PASS for the partition, the released top and the ECO'd top, 41 of 41 steps
     - +1.456 / +0.045 (sign-off, ECO'd top)
     - 0
     - +0.139 / +0.090 (sign-off)
     - not read
     - 0
     - 112,405 / 609,515
   * - `V1 <v1_release14_cases.rst>`_
     - ``tfb_top``
     - bench on release 1.3.1's RTL with release 1.4's trials: 4 trials miss at seeds 1 to 3
     - 
     - 
     - 
     - 
     - 
     - 
   * - `T15 <t15_release14_top.rst>`_
     - ``tfb_top``
     - release 1.4's top from synthesis in a working build, its closure ECO at 95% of the slew limit, and a whole sign-off with the record
     - +0.411 (sign-off)
     - 0
     - +0.043 (sign-off)
     - not read
     - 0
     - 640,349
   * - `S10 <s10_release_14.rst>`_
     - all
     - make signoff from a clean clone, release 1.4: SIGNOFF PASS for the partition and the top, 30 of 30 steps
     - +1.456 / +0.411 (sign-off)
     - 0
     - +0.139 / +0.043 (sign-off)
     - not read
     - 0
     - 112,405 / 640,349
   * - `V2 <v2_release15_cases.rst>`_
     - ``tfb_top``
     - bench on release 1.4's RTL with release 1.5's trials: every new group misses at seeds 1 to 3; all runs pass on the mended RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - `T16 <t16_release15_top.rst>`_
     - ``tfb_top``
     - release 1.5's top from synthesis in a working build, its closure ECO, sign-off's timing checks and the record
     - +0.270 (sign-off)
     - 0
     - +0.106 (sign-off)
     - not read
     - 0
     - 636,150
   * - `S11 <s11_release_15.rst>`_
     - all
     - make signoff from a clean clone, release 1.5: SIGNOFF PASS for the partition and the top, 30 of 30 steps
     - +1.456 / +0.270 (sign-off)
     - 0
     - +0.139 / +0.106 (sign-off)
     - not read
     - 0
     - 112,405 / 636,150
   * - `V3 <v3_release16_cases.rst>`_
     - ``tfb_top``
     - bench on release 1.5's RTL with release 1.6's trials: every new group misses at seeds 1 to 3; all runs pass on the mended RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - `T17 <t20_release16_top.rst>`_
     - ``tfb_top``
     - release 1.6's top from synthesis, closure ECO and sign-off's timing checks; the ECO's rounds, held by a flow-only ``scan_en`` path, put a reset pin on a detour
     - -0.034 (flow), +0.120 (sign-off)
     - -0.034 (flow)
     - +0.032 (sign-off)
     - not read
     - 0
     - 
   * - `T18 <t20_release16_top.rst>`_
     - ``tfb_top``
     - as T17 with ``scan_en`` bounded at 36 ns in the flow; the spare share failed the floorplan check (2.02%)
     - +0.713 (sign-off)
     - 0
     - +0.067 (sign-off)
     - not read
     - 0
     - 
   * - `T19 <t20_release16_top.rst>`_
     - ``tfb_top``
     - as T18 with the spare rounds at the check's reach; the tree builder took plain buffers, insertion 5.877 ns
     - +0.207 (sign-off)
     - 0
     - +0.011 (sign-off)
     - not read
     - 0
     - 630,070
   * - `T20 <t20_release16_top.rst>`_
     - ``tfb_top``
     - release 1.6's top on T19's placement with the tree's cells named, its closure ECO, sign-off's timing checks and the record
     - +0.345 (sign-off)
     - 0
     - +0.074 (sign-off)
     - not read
     - 0
     - 617,335
   * - `S12 <s13_release_16.rst>`_
     - all
     - make signoff from a clean clone of commit d461b6b: SIGNOFF PASS for the partition and the top, 29 of 30 steps; the hand patch of mutant 93 no longer applied
     - +1.456 / +0.345 (sign-off)
     - 0
     - +0.139 / +0.074 (sign-off)
     - not read
     - 0
     - 112,405 / 617,335
   * - `S13 <s13_release_16.rst>`_
     - all
     - make signoff from a clean clone, release 1.6: SIGNOFF PASS for the partition and the top, 30 of 30 steps
     - +1.456 / +0.345 (sign-off)
     - 0
     - +0.139 / +0.074 (sign-off)
     - not read
     - 0
     - 112,405 / 617,335
   * - `V4 <v4_slot_limits.rst>`_
     - ``tfb_top``
     - bench with ``slot_limits`` on release 1.6's RTL and on two hand patches of the slot limits: all runs pass on the RTL, the ``capture`` run fails on both patches at seeds 1 to 3
     - 
     - 
     - 
     - 
     - 
     - 
