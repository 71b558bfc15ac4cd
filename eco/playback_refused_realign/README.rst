ECO playback_refused_realign
============================

Release 1.1 changes one rule on release 1.0's top. A ``fast_playback`` that arrives during a realign is still ignored, and now it also sets the sticky playback-refused bit (``STATUS[9]``), as every other refused playback start already does. Without it, commissioning software that asked for a playback during a realign saw no trace that it never ran. ``fast_capture`` during a realign is unchanged: it is ignored and sets nothing.

The patches apply with ``patch -p1`` to a copy of release 1.0's sources, which ``make eco-sources`` writes to ``build/eco/playback_refused_realign/src``. Release 1.0's own files are never changed, so ``make`` still rebuilds release 1.0's databases.

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``rtl.patch``
     - ``tfb_capture.sv``: ``playback_refused`` also holds in a clock where ``fast_playback`` meets ``realigning``
   * - ``tb.patch``
     - the testbench run ``playback_realign``, which pulses ``fast_playback`` in the first, a middle and the last clock of a realign and in the clock after it, and clears the bit
   * - ``design.patch``
     - the design file lists the new run

The layout change is made on the released routed top by ``make eco-function`` (``flow/eco/eco.mk``). The patched RTL is synthesized again with the release's script, ``scripts/eco_diff.py`` compares the new netlist with the released final netlist on random patterns at every register, clock gate, macro pin and output, and writes the gates that differ as an edit list. For this change exactly one register input differs (``u_register_file.playback_refused_flag``), and the new value is the released one ORed with ``fast_playback_q`` AND ``u_deskew_controller.realigning``, so the edit list holds one ``sky130_fd_sc_hd__a21o_1``. ``flow/eco/functional.tcl`` adds it on ``release 1.0``'s ``final.odb``, places it in free sites beside its most critical input's driver with every released cell locked, and routes the four nets whose pins changed. The repair, antenna, fill and final steps follow as in the closure ECO, and ``signoff/tfb_top_eco.toml`` signs the result off against the released database.
