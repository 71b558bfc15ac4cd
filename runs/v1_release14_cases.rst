V1: release 1.4's cases on release 1.3.1's RTL
===============================================

Before release 1.4 changed any RTL, the bench took the three meetings of the playback review (design review, Playback after a strobe move) as trials and ran them on release 1.3.1's RTL, which is ``rtl/`` at commit e79ffdb (release 1.3.1's ECO patch applied). The expected frames and register values come from the specification's rules as they stand at commit 596a82e, which states the outcome of an SRAM access that meets ``fast_playback``. Each trial prints one line with what it expected and what it saw, and the run fails at its end if any trial missed.

The runs were made in the simulator with ``make sim TEST=realign`` and ``TEST=command_race`` at seeds 1, 2 and 3 (``SIM_SEED="N +seed=N"``), and once through sign-off's bench check (its own simulator, seed 1). The other ten bench runs were made at seed 1 and pass.

What missed
-----------

Four trials miss at every seed and in both simulators, the same four each time. Seed 1 lines, shortened (``sN:c`` is a played frame of slot N with count c, ``L:c`` a frame from the lanes, ``x`` an invalid frame, ``*`` any count):

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - trial
     - run
     - expected
     - seen
   * - ``realign_at_load_steady_playback``
     - ``realign``
     - ``s29:* s30:* x x x x x x x x x L:2 L:3``
     - ``s29:7 s30:8 s31:9 x x x x x x x x L:2 L:3``
   * - ``realign_at_load_staged_playback``
     - ``realign``
     - ``L:* L:* x x x x x x x x x L:2 L:3``
     - ``L:7 L:8 s27:9 x x x x x x x x L:2 L:3``
   * - ``sram_write_meets_playback_same_clock``
     - ``command_race``
     - no ``reg_error``, row written, playback refused, ``STATUS[9]`` 1, address advanced
     - no ``reg_error``, row not written, playback runs, ``STATUS[9]`` 0
   * - ``sram_read_meets_playback_same_clock``
     - ``command_race``
     - no ``reg_error``, row read, playback refused, ``STATUS[9]`` 1, address advanced
     - no ``reg_error``, other data returned, playback runs, ``STATUS[9]`` 0

The first two are design review S3: ``realigning`` rises in the clock of a source register load, and that load still takes the played crossing and marks it valid, so one played frame goes out as valid during the realign. With ``realigning`` one clock earlier or later the trials pass. The last two are design review S2 and F1: the register file takes the access in the clock that samples ``fast_playback``, playback starts because the capture unit sees the access a clock later, and the first fetch takes the SRAM cycle that was to carry the access. The access is lost and still acknowledged without an error. With ``fast_playback`` one or two clocks later the access is performed and playback refused, and one or two clocks earlier the access is refused with ``reg_error``, as the specification says.

``capture_in_stretch_move1`` (design review S1) passes on release 1.3.1: the first played crossing comes one crossing after the six-clock rule, as the specification's exception says, and the two crossings before it come from the lanes. The 18 trials of ``playback_after_strobe_move`` pass. The test plan's first known gap, which said that a playback start meeting a realign leaves no trace at the ports, was rewritten, since these trials show one.

What went unchecked
-------------------

A strobe move of 2 with capture in the stretched crossing cannot be driven from the ports, because the register file refuses the capture start that it needs, so S1 is driven for a move of 1 only. The trials place their pulses from the clock edges and the handshake's depth, and use one SRAM row. The test plan lists both.
