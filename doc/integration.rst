=================
Integration notes
=================

Keszthely-TFB is delivered as one hard macro, ``tfb_top``, with four copies of the hardened lane partition and eight SRAMs inside it. This page is for the chip team that places it. The behaviour at the ports is in ``interface.rst``.

Hand-off views
==============

``make handoff`` builds the hand-off views of both levels into ``build/handoff/LEVEL/``: the GDS (``final.gds``, the top with the partition and SRAM layouts merged), the abstract LEF, one Liberty per corner (``_slow``, ``_typical``, ``_fast``, each written in a session with that corner alone), the routed netlist ``final.v``, the SPEF of each corner and the SDC that the layout was closed with. The top's database comes from its ECO stage on the routed layout (``make LEVEL=tfb_top eco``), which the final stage takes over. The constraints by mode are ``constraints/tfb_top.func.sdc`` and ``constraints/tfb_top.shift.sdc``.

Nothing in ``build/`` is committed. The SRAM Liberty in the kit is typical only, so every figure that involves the SRAMs is an estimate with a 10% derate on the macro.

Placement
=========

The macro is about 2:1 and must be placed with its west edge against the deserializers. Lane pins are on the west edge in lane order, lane 0 at the north end. Link pins are on the east edge in link order, link 0 at the north end. The clock, the resets, the register port, the fast commands and the scan pins are on the north edge. Signal pins are on met3 (west and east edges) and met2 (north edge).

Supplies are ``VPWR`` and ``VGND``. The grid inside uses met4 and met5 straps, and it is meant to be fed at the block boundary at both ends of every met4 and met5 strap, where the chip grid joins it. The block's share of the static IR drop is 2.0% at the top plus 1.0% inside each partition, out of 3% per rail. The SRAMs are taken at 5 mW each.

Clocks and resets
=================

``clk`` (120.24 MHz) and ``sc_clk`` (10 MHz) are asynchronous to each other. The insertion delay from the ``clk`` pin is at most 6.8 ns to any flop or SRAM clock pin. Port budgets count from the mean clock arrival at the port registers, so the chip must launch and capture the block's ports against that mean arrival, which the timing views contain.

``rst_n`` and ``sc_rst_n`` are asynchronous, active low, and must each be held for at least three ``sc_clk`` periods. Either may be asserted alone, and the register port then behaves as the specification says. In scan, ``test_mode`` = 1 takes both resets straight from the pins.

Scan
====

``scan_en`` and ``test_mode`` are 0 in function. In shift both are 1, and both clocks run at 25 MHz. There are 24 chains from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 15 run through the partitions (chain 4p+c is chain c of partition p), chains 16 to 22 through the top's ``clk`` flops, and chain 23 through the ``sc_clk`` flops, so chain 23 must be shifted by ``sc_clk``.
