=======================================
H1: the hand-off views of release 1.0.1
=======================================

Release 1.0.1 corrects two hand-off views of release 1.0 and leaves both levels' databases as
they were. H1 rebuilt release 1.0 from the sources of ``c33faec`` with the new scripts in a build
folder of its own, and both levels' ``final.def`` and ``final.v`` came out the same as release 1.0's
clean build, byte for byte. Only the GDS changed.

Constraints that stand alone
============================

Each mode's hand-off SDC of release 1.0 sourced the sign-off command's helper by its absolute
path, so it read only where that command is installed::

    source /opt/signoff/sdc.tcl
    set main [at_mean_arrival clk]
    set slow [at_mean_arrival sc_clk]

and the manifest said so::

    The constraints of each mode source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``.

``make handoff-references`` now reads each mode's constraints on the final layout, once in a
session of each corner, as sign-off does, and once with all three corners loaded. The corners
never agreed on a pin: thousands of register clock pins lie within a picosecond of the mean, and
sign-off's own picks (in its ``effective.sdc``) differ by corner as well. Each SDC therefore names
the pin of the session of all corners, which lies nearest the mean over all of them, and says how
far it is from each corner's own pick. A pin more than 5 ps from a corner's pick would get that
corner an SDC of its own. None did, so each mode has one SDC::

    # Reference pins from tfb_top's final.odb at commit c33faec with local changes, in one session of the slow, typical and fast corners
    # The pins count from the built tree, so the clocks are propagated.
    set_propagated_clock [all_clocks]
    # Reference of clk, nearest the mean at every corner. The offset from each
    # corner's mean, and the pin that the corner would pick alone:
    #   slow     +1.242 ps, alone u_crossbar.g_link[2].g_selector[0].u_selector.g_slice[1].select[4]$_DFF_P_/CLK
    #   typical  +0.439 ps, alone u_crossbar.g_link[1].g_selector[2].u_selector.g_slice[3].select[0]$_DFF_P_/CLK
    #   fast     -1.317 ps, alone u_source_register.lane_words[45]$_DFF_P_/CLK
    set main [list -clock clk -reference_pin [get_pins {u_crossbar.g_link[1].g_selector[5].u_selector.g_slice[2].select[0]$_DFF_P_/CLK}]]

The manifest's new section begins::

    The SDC of each mode holds the constraints that sign-off times, with the level's shared file
    written in. Sign-off counts the port budgets from the register clock pin whose arrival lies nearest
    the clock's mean, which a helper of its own finds on the layout. Each SDC here names that pin
    instead and sets the clocks propagated, so it reads no other file.

The first timing run from the hand-off folder alone missed sign-off by up to 114 ps (partition
setup at ss), with the pins right. The SPEF files came from the layout tool's extraction in the
abstract step, while sign-off extracts with OpenROAD. With sign-off's own SPEF the same SDCs came
within 1.3 ps. The hand-off SPEF is now OpenROAD's extraction of ``final.def`` with the same rules
and resistance per cut (``scripts/handoff_spef.tcl``), and the pins are resolved on it. The
partition's Liberty models still come from the abstract step, which the top's sign-off reads too.

``make handoff-timing`` then timed each level, mode and corner in ``sta`` in a shell with only
``PATH`` and ``PDK_ROOT``, from the hand-off folder, the partition's Liberty and the PDK's cell and
SRAM Liberty, against release 1.0's sign-off figures (runs S2 and S4):

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup ss / tt / ff, difference (ps)
     - hold ss / tt / ff, difference (ps)
   * - ``tfb_lane_partition`` func
     - 0.708 / 2.194 / 2.821 ns, -0.7 / +0.7 / -1.0
     - 0.473 / 0.206 / 0.111 ns, +0.7 / -0.6 / +0.9
   * - ``tfb_lane_partition`` shift
     - 32.392 / 33.878 / 34.505 ns, -0.7 / +0.7 / -1.0
     - 0.473 / 0.206 / 0.111 ns, +0.7 / -0.6 / +0.9
   * - ``tfb_top`` func
     - 0.301 / 2.634 / 2.908 ns, 0.0 / 0.0 / 0.0
     - 0.477 / 0.219 / 0.072 ns, 0.0 / +0.3 / -1.3
   * - ``tfb_top`` shift
     - 17.751 / 18.476 / 18.750 ns, 0.0 / 0.0 / 0.0
     - 0.398 / 0.219 / 0.072 ns, 0.0 / +0.3 / -1.3

The constraints' comments were tidied (the repeated mode lines, a reset sentence said twice,
and two statements that no longer held). The hand-off SDCs before and after are the same without
comments, and their ``handoff-timing`` figures are identical.

One definition of each cell in the GDS
======================================

The new check, ``scripts/check_gds_library.py``, failed on release 1.0's top GDS::

    check_gds_library: sky130_fd_sc_hd__diode_2: 108 shapes here, 54 in sky130_fd_sc_hd.gds (21 layers differ), bbox (-0.190,-0.240;1.110,2.960) here and there
    check_gds_library: sky130_fd_sc_hd__fill_8: 68 shapes here, 34 in sky130_fd_sc_hd.gds (15 layers differ), ...
    check_gds_library: sky130_fd_sc_hd__inv_2: 220 shapes here, 55 in sky130_fd_sc_hd.gds (22 layers differ), ...
    check_gds_library: 110 of the 370 library cells of tfb_top differ from their library

107 of them carried the partition's copy on top of the top's own. The other three, and
``inv_2`` four times over, come from the platform's copy of the cell GDS that the merge reads,
which holds ``inv_2``, ``nor2_2``, ``nand2_2`` and ``conb_1`` with every shape twice, so the
partition's GDS failed on ``inv_2`` too. ``flow/scripts/library_cells.py`` now runs after the
merge at both levels. It puts every cell that the cell GDS or the SRAM GDS defines back to that
library's own content, and keeps each shape that a cell holds twice once.

The first version restored the cells from the PDK's own cell GDS. Its ``and2_0``, ``buf_16``,
``a2111oi_0`` and ``a2111o_1`` differ from the platform's copy in poly, npc and a pwell pin, and
sign-off's DRC then found ten markers on the ECO'd top (run E2)::

    fail rule/npc.2: 10 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (833.60, 955.88) in tfb_top, (1265.84, 1791.36) in tfb_top, (924.52, 1799.15) in tfb_top and 7 more

The library is now the platform's copy, which release 1.0 was signed off with. On the top::

    library_cells: 370 cells restored from sky130_fd_sc_hd.gds and sky130_sram_2kbyte_1rw1r_32x512_8.gds, 107 of them had other content, 2803 doubled shapes removed from other cells

The check counts each distinct shape of the library once and the merged GDS as it is. It passes
on both levels' corrected GDS (``all 370 library cells of tfb_top equal their library in shapes
per layer, bbox and children``), fails on release 1.0's (``183 of the 370 library cells of tfb_top
differ from their library``, counted this way), and ``make handoff`` runs it. A flat XOR of every
merged layer of the top cell against release 1.0's GDS found all 53 layers equal (26 minutes
in one process), so the fix removes only repeated shapes.

The top's DRC and LVS of sign-off, on the corrected GDS of the released top
(``signoff run signoff/tfb_top.toml --only drc,lvs --out build/signoff/h1_decks_top``), after the
partition's own ``--only drc,lvs`` on its corrected GDS, since the top's LVS takes the partition as
clean only when the partition's sign-off passed on that GDS:

::

    tfb_lane_partition:
    PASS  lvs          9 of 9 items passed, 89 s
    PASS  drc          3 of 3 items passed, 149 s
    tfb_top:
    PASS  lvs          11 of 11 items passed, 1154 s
            note: black boxes, not checked inside: tfb_lane_partition (passed in .../build/signoff/tfb_lane_partition/report.json)
    PASS  drc          3 of 3 items passed, 1867 s

The top's decks take the partition as a black box that its own sign-off passed on the same GDS,
so the partition's decks ran first. Run S5 ran both whole sign-offs on the corrected GDS as well.

What was not run
================

H1 wrote and timed release 1.0.1's views of the released top (``HANDOFF_TOP_DIR=build/tfb_top``).
``make handoff`` now writes release 1.1's, whose top comes from the ECO (run S5). The density
rules of the decks were not run, as in every earlier sign-off.
