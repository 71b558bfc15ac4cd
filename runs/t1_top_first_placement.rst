==========================
T1: first placement of the top
==========================

The top was synthesized at commit ``8b47282`` against the partition views of P1 and placed with the first floorplan (die 3,150 x 1,574.88 um, logic column 220 um, east strip 423 um), using ``make LEVEL=tfb_top synth floorplan place`` in a build folder of its own.

Worst setup at ss was -2.407 ns with a TNS of -94 ns over 35 endpoints::

    u_crossbar.g_link[0].g_selector[1].u_selector.cell_byte[5]/D   -2.407 (VIOLATED)
    u_sram_4.write_data[29]/D                                      -1.637 (VIOLATED)
    u_source_register.cells[445]/D                                 -1.053 (VIOLATED)

The crossbar path spent about 5 ns before the multiplexer itself: the single 7-bit select register of each selector drove all 8 bits of a 96-way multiplexer, and synthesis decoded it into wide select lines behind chains of buffers. The SRAM write data left a weak gate of the capture multiplexer and crossed the SRAM field in one wire. Playback's rows crossed the field into the source register's input multiplexer.

Fixes that followed, each in the RTL at its cause: one copy of the select register per bit slice, each driving only its own bit's multiplexer as a 4-way then 24-way tree (``4171f69``); the SRAM lane words and played rows 0 and 1 registered beside the source register (``de5810a``); the register request copied into clk registers before decoding (``8b47282``); the register-port SRAM read word and the slot map's index and read word held in registers (``c9f4e67``, ``1d0aade``).

.. list-table::
   :header-rows: 1

   * - figure
     - T1
     - after the selector copies alone
   * - worst setup at placement
     - -2.407 ns
     - -0.90 ns
   * - TNS
     - -94.0 ns
     - -10.9 ns
   * - synthesized cells
     - 34,439
     - 40,826
