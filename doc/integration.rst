Integration notes
=================

The reference exchange is delivered as a hard block with its GDS, abstract LEF, Liberty and SPEF for the SS, TT and FF corners, the routed netlist and its constraints. ``make handoff`` builds the set for a stepping into ``build/handoff/STEPPING``, from the routed database of that stepping. Both steppings, ``a0`` and ``b0``, have the same outline, pins and cell placement, because ``b0`` differs only in metal.

Placement in the chip
---------------------

The block sits between two pairs of decoder cores. Cores 0 and 1 abut the north edge, cores 2 and 3 the south edge, the configuration stream comes in on the west edge and the AXI read manager leaves on the east edge. Each core's pins lie on its long edge within its half of the block. The pin order, with the layer and the position of every pin, is in ``doc/refx_pins.csv``, which the pin placement script writes (``make pin-order``). Pins are on M4 (west and east edges) and M5 (north and south edges).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement at the boundary
   * - ``core_clk``
     - 1.0 GHz; the same clock as the four cores, whose port registers are timed with 400 ps of budget on each side
   * - ``fab_clk``
     - 800 MHz, asynchronous to ``core_clk``; the AXI ports have 690 ps of budget on each side
   * - ``core_rst_n``, ``fab_rst_n``
     - asynchronous assertion and release; minimum lengths as the Reference exchange interface states (Clocks, resets and modes)
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - scan shift at 100 MHz with the test clock on both clock ports; chains 0 to 6 in the core domain, chain 7 in the fabric domain

The fabric reset must also reset the memory fabric's read path, so that no beat of a read issued before the reset arrives after it. The block's port budgets count from the mean clock arrival at its port registers, so the chip's clock tree must deliver ``core_clk`` to the block's clock pin balanced with the cores' port registers.

Power
-----

The block's grid reaches M9, with M8 and M9 carrying the supply straps. The top level connects VDD and VSS to the block's M9 straps. The block's own static drop is held to 3% of the supply at the sign-off workload, measured with feed points on every second M9 strap on a 50 um bump grid. Because the drops of the levels add, the top level must budget its own drop against the same supply.

Rules the neighbors keep
------------------------

The cores keep the pair rule, the write-before-mark rule and the memory layout of the Reference exchange interface (Line writes and marks, Memory layout). Firmware keeps the description rules of the Configuration stream section. A break of these rules is not detected by the block.
