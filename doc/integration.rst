=================
Integration notes
=================

Keszthely-TFB is delivered as one hard macro, ``tfb_top``, 3,634.0 x 1,816.96 um, with four copies of the hardened lane partition ``tfb_lane_partition`` and eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside it. This page is for the chip team that places it. The behaviour at the ports is in ``interface.rst``, and the reasons behind the floorplan, the grid and the budgets are in ``specification.rst``.

Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL/`` (``HANDOFF_DIR`` moves it). The views of release 1.6 come from the final layouts in ``build/tfb_lane_partition/`` and ``build/tfb_top/``. Release 1.5's come from commit ``c4cd195`` in the same way, and release 1.4's from commit ``cf3a191``. Release 1.3.1's views come from commit ``670e0a9``, where plain ``make handoff`` takes the top after its ECO, and release 1.3's with ``make handoff HANDOFF_TOP_DIR=build/tfb_top HANDOFF_TOP_SIGNOFF=tfb_top`` there. Release 1.2.1's views come from commit ``aea9743`` in the same way, and release 1.2's with ``HANDOFF_TOP_DIR=build/tfb_top HANDOFF_TOP_SIGNOFF=tfb_top`` there. Releases 1.0.1 and 1.1 come from commit ``255609c``: there plain ``make handoff`` writes release 1.1's views (the top after its functional ECO), and ``make handoff HANDOFF_TOP_DIR=build/tfb_top HANDOFF_TOP_SIGNOFF=tfb_top`` release 1.0.1's. Liberty and LEF come from the abstract that ``make LEVEL=... abstract`` writes from each final layout. The views of ``tfb_top`` are the ones to place. The partition's own views come along for a team that wants to time or check the top hierarchically.

.. list-table:: Views of each level
   :header-rows: 1

   * - file
     - view
     - corner or mode
     - made by
   * - ``LEVEL.gds``
     - layout, at the top with the partition and SRAM layouts merged
     - all
     - ``make LEVEL=... final``
   * - ``LEVEL.lef``
     - abstract
     - all
     - ``make LEVEL=... abstract``, in the slow session
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model
     - one corner each
     - ``make LEVEL=... abstract``, one session per corner
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics of the final layout
     - one corner each
     - ``make handoff-references``, OpenROAD's extraction of ``final.def``, one run per corner
   * - ``LEVEL.v``
     - netlist of every cell with a signal pin, antenna diodes included, without fill, decap and tap cells
     - all
     - ``make LEVEL=... final``
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints that sign-off used, one file per mode, with the reference pins written in
     - ``func`` or ``shift``
     - ``make handoff``, from ``constraints/LEVEL.MODE.sdc`` with ``constraints/LEVEL.sdc`` written in and the pins of ``make handoff-references``
   * - ``LEVEL.flow.sdc``
     - the constraints that the layout was closed with
     - the flow's own mode
     - ``make LEVEL=... final``
   * - ``manifest.rst``
     - every file above with its corner or mode, the command that made it and its sha256
     -
     - ``make handoff``

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - cell library
     - extraction rules
   * - slow
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - ``rules.openrcx.sky130A.max.calibre``
   * - typical
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - ``rules.openrcx.sky130A.nom.calibre``
   * - fast
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - ``rules.openrcx.sky130A.min.calibre``

Each Liberty model is written in a session that reads that corner alone, from the layout extracted with that corner's rules. The SPEF files are extracted from ``final.def`` by OpenROAD with the same rules and sky130's resistance per cut, as sign-off extracts them, so that timing from the hand-off folder gives sign-off's slacks. The SRAM view is the kit's typical one at every corner (see the estimates below).

Every SDC reads on its own, and no hand-off file names a file outside the folder. The port budgets of the constraints count from the mean clock arrival at the level's registers, which sign-off finds on the layout with a helper of its own. In the hand-off SDCs each clock's budgets name the register clock pin whose arrival lies nearest that mean instead, with ``set_propagated_clock``, in lines such as::

    # Reference of clk, nearest the mean at every corner. The offset from each
    # corner's mean, and the pin that the corner would pick alone:
    set main [list -clock clk -reference_pin [get_pins {u_source_register.stage_0[134]$_DFF_P_/CLK}]]

``make handoff-references`` reads each mode's constraints on the final layout with its extracted wires, once in a session of each corner, as sign-off does, and once with all three corners loaded. The corners never pick the same pin, because thousands of clock pins lie within a picosecond of the mean, so a mode gets the pin that the session of all corners picks, which lies nearest the mean over all of them. A pin more than 5 ps from a corner's own pick would move that corner's port slacks by as much, and the mode would then get an SDC for each corner (``LEVEL.MODE.CORNER.sdc``). On the release layouts every pin was within 3.6 ps, so each mode has one SDC. The manifest lists each SDC's pins with their offsets from each corner's mean. ``make handoff-timing`` times every level, mode and corner from the hand-off folder alone in a clean shell (``sta`` with the folder's netlist, SPEF, SDC and the partition's Liberty, and the PDK's cell and SRAM Liberty) and fails where the worst setup or hold slack is more than 5 ps from sign-off's.

``LEVEL.flow.sdc`` holds the flow's own mode, which leaves the scan inputs free so that shift paths get hold repair, and is not one of the sign-off modes. The layout flow wrote it with its own reference pins resolved after the clock tree, and the hand-off copy drops the header that named the flow's library files.

Before ``make handoff`` writes a level's views it checks them against that level's layout, and it writes nothing for a level that fails:

* The GDS holds a cell for every cell that ``final.def`` places, with the same number of instances, and none of them is empty. At the top each macro cell must match its LEF's size, and its geometry must equal the partition's ``final.gds`` and the kit's SRAM GDS, layer by layer.
* The LEF agrees with the GDS (``scripts/check_abstract.py``): the same die, the same pin names, each pin on the same layers and edges, and every LEF pin shape on a GDS pin shape of that pin and the other way round. Its supply pins carry the supply nets of ``final.def`` with the same use, and every pin has the direction that the DEF gives it.
* The netlist holds as many antenna diodes as ``final.def`` places, at least one, and no fill, decap or tap cell.
* The abstract was written from ``final.odb`` and not from an earlier stage.

* Every cell of the GDS that the standard-cell GDS or the SRAM GDS also defines equals the library's own, in shapes per layer (each distinct shape of the library once), bounding box and child cells (``scripts/check_gds_library.py``).

The GDS holds each cell once. The flow's GDS merge reads the partition's GDS beside the library's, and adds cells of the same name together, so 107 standard cells and nine via cells of release 1.0's top GDS held every shape twice. The platform's copy of the cell GDS, which the merge reads, also holds ``inv_2``, ``nor2_2``, ``nand2_2`` and ``conb_1`` with every shape twice and some other cells with a few shapes twice. The final stage now puts every library cell at both levels back to that GDS's own content and keeps each shape that a cell holds twice once (``flow/scripts/library_cells.py``). The merged geometry is the same as before. The PDK's own copy of the cell GDS differs from the platform's in a few poly and npc shapes of four cells, and with it sign-off's DRC found ten npc.2 markers, so the platform's copy stays the library.

``make check-handoff-scripts`` runs these checks on small hand-written inputs in ``tests/cases/`` that must fail, one with a pin moved to another edge, one with its supplies named ``VPWR`` and ``VGND``, one with an empty macro, one with a library cell whose shapes differ from the library's, and a sign-off report that lacks a figure.

Nothing in ``build/`` is committed.

Placement
=========

The macro is about 2:1 and must be placed with its west edge against the deserializers. Every signal pin is a 1.0 x 0.3 um shape at the die edge, and the south edge has supply pins only.

.. list-table:: Signal pins of ``tfb_top``
   :header-rows: 1

   * - edge
     - layer
     - pins
     - order
   * - west
     - met3
     - ``lane_data[287:0]``, 288
     - by index from north to south, so lane 0 is at the north end with its bit 0 first
   * - east
     - met3
     - ``link_data[287:0]``, 288
     - link 0 at the north end, then links 1 to 5 southwards. Within a link the bits run from 48n+47 in the north to 48n in the south
   * - north
     - met2
     - 137
     - from west to east: ``scan_in`` and ``scan_out`` of chains 0 to 15 in pairs, ``scan_en``, ``test_mode``, ``reg_addr``, ``reg_wdata`` and ``reg_rdata`` (each from bit 0), ``reg_req``, ``reg_write``, ``reg_ack``, ``reg_error``, ``sc_clk``, ``sc_rst_n``, ``clk``, ``rst_n``, ``fast_capture``, ``fast_playback``, ``fast_realign``, then the pairs of chains 16 to 23

The LEF obstructs li1 to met5 over the whole die, so the chip routes no wire across the block. The top's own met5 straps run across it.

Inside, the partition has its lane pins on its west edge and every other signal pin on its east edge, all on met3. Its supply pins are its met4 straps, which stop short of its edges.

Supplies
========

The supplies are ``VDD`` and ``VSS``. They are the special nets of both levels' layouts, and the LEF, the GDS labels and the Liberty models use the same names. At the top ``VDD`` joins the cells' ``VPWR`` and ``VPB`` pins, the partitions' ``VDD`` and the SRAMs' ``vccd1``, and ``VSS`` joins ``VGND``, ``VNB``, the partitions' ``VSS`` and ``vssd1``.

The grid has met1 rails, met4 vertical straps on a 27.14 um pitch and met5 horizontal straps. The top joins the partitions from met5 onto their met4 straps, and the SRAMs through pairs of met5 straps over their met4 strips. The grid is fed at the die edge, where the chip grid must join it: at both ends of every met5 strap (west and east edges) and of every met4 strap that reaches the south and north edges. Over the SRAM field only the met4 straps in the channels between the macros and in the east strip reach those edges. The supply pins in the LEF and the GDS are these strap ends, met4 on the south and north edges and met5 on the west and east edges.

``make power-sources`` reads the feed points off ``build/tfb_top/final.def`` into ``signoff/tfb_top.sources.toml``, where sign-off's IR drop run takes them as sources. There are 426 of them (210 on ``VDD`` and 216 on ``VSS``).

.. list-table:: Static IR drop, out of 3% per rail
   :header-rows: 1

   * - part
     - budget
     - measured
   * - each partition
     - 1.0%
     - 0.010% on ``VDD`` and 0.006% on ``VSS`` (run S2)
   * - top
     - 2.0%
     - 0.80% on VDD and 0.31% on VSS (run S4)

The IR drop run takes each SRAM at 5 mW, an estimate (see below). In release 1.6 (run S13) the top's drop is 0.552% on ``VDD`` and 0.275% on ``VSS``, and the partition's 0.010% and 0.006%.

Both supplies carry the same current. Sign-off's power figure is taken on the sustained workload, which never selects an SRAM, so that it compares across releases. For supply planning take the figures with the SRAMs working, from the workload's capture and playback variants on sustained traffic (``make power-modes``, run S13). In capture, a register capture start is followed by ``fast_capture`` with ``CAPTURE_POST`` 100, and the SRAMs write on every clock of the window. In playback, ``fast_playback`` loops over all 170 slots. Each figure is the breakdown of sign-off's power check over the variant's window, at the typical corner (1.80 V):

.. list-table:: Power on ``VDD`` (1.80 V), typical corner, release 1.6 (run S13)
   :header-rows: 1

   * - part
     - sustained, mW
     - capture, mW
     - playback, mW
   * - clock network: tree, clock gates, registers' clock pins
     - 43.57
     - 47.94
     - 47.07
   * - registers, without their clock pins
     - 9.72
     - 13.64
     - 13.56
   * - logic and repeaters
     - 55.00
     - 91.78
     - 97.94
   * - hold buffers
     - 0.32
     - 0.46
     - 0.47
   * - SRAM macros by their Liberty
     - 0.14
     - 26.71
     - 27.08
   * - SRAM macros at the assumed 5 mW each
     - 40.00
     - left out
     - left out
   * - four partitions
     - 44.69
     - 48.59
     - 48.48
   * - total
     - 193.44
     - 229.12
     - 234.59

For supply planning take playback, the highest: 234.6 mW, or 130.3 mA from ``VDD`` to ``VSS``. In the sustained workload every SRAM clock is gated off, and sign-off adds the specification's 5 mW per macro. With the SRAMs working each macro is taken from its Liberty with the variant's activity and the 5 mW is left out, since it would count the macro twice. The Liberty is typical only and charges 13.8 pJ for every clock edge, read, write or idle, so 3.34 mW for a macro clocked on every cycle. The SRAM rows are therefore estimates, and the IR drop run keeps the 5 mW per macro. In the variants the partitions carry steady traffic for the whole window, where the sustained workload's average includes bring-up and training, so each draws about 12.1 mW there.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - port
     - function
     - shift
     - notes
   * - ``clk``
     - 8.316 ns (120.24 MHz)
     - 40 ns (25 MHz)
     - insertion delay from the pin at most 6.8 ns to any flop or SRAM clock pin, 4.201 ns at ss in run S13 (``clock_report.rst``)
   * - ``sc_clk``
     - 100 ns (10 MHz)
     - 40 ns (25 MHz)
     - asynchronous to ``clk``
   * - ``rst_n``
     - asynchronous, active low
     - driven as a data input
     - main reset
   * - ``sc_rst_n``
     - asynchronous, active low
     - driven as a data input
     - slow-control reset

Each reset must be held asserted for at least three ``sc_clk`` periods (300 ns, 36 ``clk`` periods), so that its synchronized copy clears the register port handshake in both domains. Either may be asserted alone, and the register port then behaves as the specification says. In function each reset only reaches its two-flop synchronizer, which asserts at once and releases on its own clock. With ``test_mode`` at 1 the synchronizers are bypassed and both resets come straight from the pins, so the tester drives them with the 4.0 ns budget of the other inputs.

Scan
====

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 120.24 MHz, ``sc_clk`` 10 MHz
   * - ``shift``
     - 1
     - 1
     - both at 25 MHz

There are 24 chains, each from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - clock
   * - 0 to 15
     - chain 4p+c is chain c of partition p
     - ``clk``
   * - 16 to 22
     - the top's ``clk`` flops
     - ``clk``
   * - 23
     - the ``sc_clk`` flops
     - ``sc_clk``

Chain 23 must therefore be shifted by ``sc_clk``.

Timing views
============

The Liberty models are written with the clock trees propagated and with no source latency, so each arc holds the block's own insertion delay and the chip times the ports against the ``clk`` and ``sc_clk`` pins. They are written from the shared constraints in the abstract mode, which is the flow's mode without driving cells on the inputs. Neither ``scan_en`` nor ``test_mode`` is held there, so the arcs cover both modes, and ``test_mode`` has none because it is static. The models carry no derates, the SRAM's among them, because the chip derates the block as one cell. Path exceptions with ``-through`` or ``-to`` (the reset bound and the bounds between the two clocks) are left out of the models, which can make them tighter than the block is.

The port budgets of the constraints are counted from the mean clock arrival at the port registers, not from the clock pin. ``at_mean_arrival`` takes the register whose clock arrives nearest that mean at every corner as the reference pin of each input and output delay. A chip-level path therefore has the budget below on the chip's side, and the block's side keeps the rest of the period.

.. list-table:: Port budgets at the top
   :header-rows: 1

   * - ports
     - clock
     - function
     - shift
   * - ``lane_data`` inputs
     - ``clk``
     - 3.3 ns
     - 3.3 ns
   * - ``fast_*`` inputs
     - ``clk``
     - 4.2 ns
     - 4.0 ns
   * - ``link_data`` outputs
     - ``clk``
     - 3.7 ns
     - 3.7 ns
   * - ``reg_*`` inputs and outputs
     - ``sc_clk``
     - 50 ns
     - 4.0 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``clk``, chain 23 ``sc_clk``
     - 1.0 ns
     - 4.0 ns
   * - ``rst_n``, ``sc_rst_n``
     - ``clk``, ``sc_clk``
     - asynchronous, 4.0 ns bound to the synchronizers
     - 4.0 ns

Every output is loaded with 10 fF and every input driven by ``sky130_fd_sc_hd__buf_4`` in both modes. In run S13 (release 1.6) sign-off read a setup slack of +1.456 ns (partition) and +0.345 ns (top) at ss and a hold slack of +0.139 ns and +0.074 ns at ff, and flat timing across both levels +0.247 ns and +0.078 ns. Release 1.5's top had +0.270 ns of setup and +0.106 ns of hold (run S11).

Spare cells
===========

From release 1.2 both levels carry clusters of spare cells for a fix in metal and vias alone. Each cluster holds a 2-input NAND and NOR, two inverters, an AND-OR-invert, a 2:1 mux, a ``buf_4`` and two flops with asynchronous reset, all with their inputs on the cluster's tie cell and their outputs open. Their names are ``spare_NNN_*``, and the specification's spare cell section lists them and tells how a fix uses them.

A chip-level metal fix may use the top's clusters (128 of them in release 1.6, every logic cell of the top within 100 um of one except four that the repair made after the spare plan, 102.9 to 161.1 um away). All 1,152 spare cells of release 1.6's top are free. It cuts a spare input from its tie net, routes it to the signals that it needs and routes the spare's output to its load. A spare flop is clocked from the nearest leaf net of the top's clock tree that is not behind a clock gate, and reset from the top's reset tree or tied high. The clock report, hold at ff and the block's timing views must then be made again. The partition's 16 clusters lie inside the hardened partition, which is one layout placed four times, so a fix that uses them is a new partition layout and changes all four. The spare outputs are open nets in the netlist, and the hand-off SPEF and Liberty hold the spares as they are. ``flow/eco/spares.tcl`` maps a combinational change onto the top's spares by script (specification, a metal-only fix), and a chip team may use it on the top's final database as release 1.2.1 did.

Estimates
=========

The kit's SRAM Liberty is characterized at the typical corner only (``TT_1p8V_25C``). The constraints derate its cell delays by 10% either way at every corner, and the flow reads a copy of it without its 0.04 ns slew limit on the address and mask pins, which the design-wide 1.0 ns limit replaces. Every figure that involves the SRAMs is therefore an estimate:

* the timing of every path into and out of an SRAM at the slow and fast corners, among them the read data, which leaves the macro after the falling edge of its clock and has about half a period to its register,
* the clock arrival at the SRAM clock pins, whose load comes from the same view,
* the SRAM power of 5 mW each that the IR drop run takes, and so the IR drop at the top.
