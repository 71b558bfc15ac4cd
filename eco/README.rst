Functional ECOs
===============

A change of function after a release goes here as a folder of its own, ``eco/NAME``, with the patches that make it: ``rtl.patch`` for the RTL and ``tb.patch`` for the testbench, each for ``patch -p1`` from the repository's root. The released sources are never edited, so ``make`` still rebuilds the released databases.

``make eco-function ECO_NAME=NAME`` applies the patches to a copy under ``build/eco/NAME``, synthesizes the copy, compares the new netlist with the released ``final.v`` (``scripts/eco_diff.py``), and makes the change on the released top's final database. By default (``ECO_METHOD=spares``) ``flow/eco/spares.tcl`` builds the change from the spare cells in metal and vias alone. ``ECO_METHOD=functional`` runs ``flow/eco/functional.tcl`` instead, which places new cells. ``make eco-equiv ECO_NAME=NAME`` proves the result against the patched RTL. The change needs a sign-off configuration of its own with a ``[frozen]`` table against the released database.

Release 1.3.1 was the ECO ``playback_after_strobe_move`` on release 1.3's top, made with ``flow/eco/functional.tcl`` because the spare clusters cannot carry its gates (run E4), and signed off with its own configuration. From release 1.4 its change is part of the RTL and the bench, and its folder and configuration were removed. Commit 670e0a9 rebuilds release 1.3.1 (``make signoff`` runs its ECO).

Release 1.2.1 was the ECO ``realign_playback_count``, built from two spare cells on release 1.2's top with ``flow/eco/spares.tcl``, and signed off with its own configuration. From release 1.3 its change is part of the RTL and the bench, and its folder and configuration were removed. Commit aea9743 rebuilds release 1.2.1 (``make signoff`` runs its ECO).

Release 1.1's change (``playback_refused_realign``) was made with ``flow/eco/functional.tcl`` on release 1.0's top. From release 1.2 it is part of the RTL, and its folder was removed. Commit 255609c rebuilds it.
