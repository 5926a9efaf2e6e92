Integration notes
=================

The reference exchange is delivered as a hard block of 502.416 x 132.300 um with its origin at 0, 0. Steppings ``a0`` and ``b0`` have the same outline, pins and cell placement, because ``b0`` differs only in metal from M1 up. Stepping ``c0`` has the function of ``b0`` and the same outline, pins and pin order, but is laid out anew (see Stepping c0), and stepping ``d0`` is ``c0`` at a core clock of 1.2 GHz (see Stepping d0). ``make handoff STEPPING=a0`` (or ``b0``, ``c0``, ``d0``) builds the views of a stepping from its routed database into ``build/handoff/STEPPING``, and ``make handoff-check`` reads them back.

The figures below are those of the released views (layout 6f of ``a0`` and ``b0``, layout 3 of ``c0`` and layout 2 of ``d0``). The RTL of every stepping has since been mended (Runs, Read turns, stale intake entries and the offer registers). The views of the mended layouts (``a0`` and ``b0`` of commit fb2c7d6, ``c0`` and ``d0`` of commit 885f18d) have been built and read back, but not released. Their Liberty models were within 5.5 ps pessimistic (hold of ``cfg_keep[6]`` at SS) and 0.6 ps optimistic of flat timing in ``a0`` and ``b0``, 1.0 and 0.7 ps in ``c0``, and 0.8 and 0.5 ps in ``d0``, and their LEF pins equal the pin order.

.. list-table:: Views
   :header-rows: 1

   * - File
     - Contents
   * - ``refx.gds``
     - the layout, cells and macros merged
   * - ``refx.lef``
     - abstract with every pin, obstructions on M1 to M9, outline equal to the DEF's die area
   * - ``refx.v``
     - routed netlist
   * - ``refx_SS.lib``, ``refx_TT.lib``, ``refx_FF.lib``
     - timing models, one corner written in each session of the router
   * - ``refx_SS.spef``, ``refx_TT.spef``, ``refx_FF.spef``
     - parasitics of the routed block at each corner
   * - ``refx_func_CORNER.sdc``, ``refx_shift_CORNER.sdc``
     - the block's constraints in a form that loads alone, for each mode and corner
   * - ``refx_pins.csv``
     - the pin order (``doc/refx_pins.csv``)

The read-back compares the LEF's 3,246 signal pins, their layers and positions, and its size with the pin order and the DEF, and it times the Liberty model in a fresh OpenSTA session against the flat routed netlist with its SPEF and the same constraints, for every port at each corner and mode. On both steppings of layout 6f the model was at most 4.1 ps pessimistic (setup of ``axi_arready`` at FF) and never more than 0.6 ps optimistic. On layout 3 of ``c0`` it was at most 1.0 ps pessimistic (clock-to-output of ``cp0_ret_data[49]`` in shift) and 0.5 ps optimistic. On layout 2 of ``d0`` it was at most 1.1 ps pessimistic (clock-to-output of ``cp1_req_ready`` at SS) and 0.6 ps optimistic.

Placement in the chip
---------------------

The block sits between two pairs of decoder cores. Cores 0 and 1 abut the north edge, cores 2 and 3 the south edge, the configuration stream comes in on the west edge and the AXI read manager leaves on the east edge. Each core's pins lie on its long edge within its half of the block, counted from the middle of the edge outward, with the core-domain clock and controls in the middle of the north edge and the scan pins on the south edge. The pin order was placed from the neighbors' edges as the Reference exchange plan (Floorplan) gives them. The neighbors' own abstracts were not available to this block, so the top-level owner must check the order against them.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - north (cores 0 and 1)
     - 1,351
     - M5 (777), M7 (574)
   * - south (cores 2 and 3, scan)
     - 1,362
     - M5 (777), M7 (585)
   * - west (configuration)
     - 213
     - M4
   * - east (AXI)
     - 320
     - M4

Supply pins VDD and VSS are the M9 straps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement at the boundary
   * - ``core_clk``
     - 1.0 GHz, the same clock as the four cores
   * - ``fab_clk``
     - 800 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - asynchronous assertion and release, low for at least 16 cycles of ``core_clk`` and 16 of ``fab_clk``, whichever is longer
   * - ``fab_rst_n``
     - asynchronous assertion and release, low for at least 16 cycles of ``fab_clk`` and 16 of ``core_clk``, whichever is longer
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - scan shift at 100 MHz with the test clock on both clock ports; chains 0 to 6 in the core domain, chain 7 in the fabric domain

Each reset is taken through three flip-flops in its own domain and copied to the other domain, so the reset lengths cover entry into reset on both sides of each crossing FIFO (Reference exchange interface, Clocks, resets and modes). The fabric reset must also reset the memory fabric's read path, so that no beat of a read issued before the reset arrives after it.

Clock tree insertion at the registers of layout 6f, from the clock pin without a driving cell, in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``, mean
     - 359.8
     - 274.8
     - 226.2
   * - ``fab_clk``, mean
     - 389.8
     - 291.2
     - 233.9
   * - test clock in shift, mean
     - 362.2
     - 276.1
     - 226.8

Port budgets
------------

The block's constraints give each interface a budget outside the block, counted from the mean clock arrival at the block's registers: 400 ps on each side for the core ports, 450 ps for the configuration stream and 690 ps for the AXI ports, with the minimum delay at 0. The chip's clock tree must therefore deliver ``core_clk`` to the block's clock pin balanced with the cores' port registers, so that the insertion above is matched on the cores' side. The hand-off constraints give the same budgets against the clock at its port, with the mean arrival of their corner folded in: at SS an input of the core ports has ``-max 759.8`` and ``-min 359.8``, and an output ``-max 40.2`` and ``-min -359.8``. Sign-off measures the budgets from one register's clock pin with the ports' driving cells in place. On layout 6d that pin saw the clock at SS up to 51 ps later than the mean without a driving cell (26 ps of it the driving cell), so the hand-off budgets are up to about that much looser than sign-off's.

The timing models carry the block's derates in their setup and hold values but not in their delay arcs, so the top level must derate the block instance's cell delays by 5% as it does its own cells.

The block's own hold margin inside it is small at FF: +8.2 ps in func and +4.1 ps in shift for ``a0`` and ``b0``, +7.0 and +3.6 ps for ``c0`` (sign-off, with 8 ps of uncertainty). ``d0`` is repaired to keep at least 6 ps at every corner in both modes (+7.1 ps at FF in both on layout 2). The sign-off command's notes on closing (asap7, at 20,000 cells and more) report hold inside a block 4 to 6 ps worse in a top's flat timing than in the block alone. That was not measured on this block, since there is no top here; a top that times the block flat may therefore see a few shift-mode hold misses inside it, and these would be mended inside the block, not at the top.

Power
-----

The block's grid runs from the cell rails to M9, and M8 and M9 carry the supply straps, 10.8 um apart. The top level connects VDD and VSS to the M9 straps. The static drop was judged with the supply entering at the chip's bumps: a 50 um grid for each net, VSS half a pitch east of VDD, 16 um pads, each pad feeding every M9 strap of its net that lies wholly under it at points 3.6 um apart. Under that feed the block drops 1.55% on VDD and 1.54% on VSS at the sign-off workload (104.7 mW at TT, limit 3%). Because the drops of the levels add, the top level must budget its own drop against the same supply.

Figures that are estimates
--------------------------

The SRAM macros have a typical Liberty view only. Sign-off times them with that view at every corner and a derate of 10% instead of 5%, so every path into or out of a macro at SS and FF is an estimate, and so are the block's worst setup and hold paths where they touch a macro. No port's worst setup, hold or clock-to-output path starts or ends at a macro, so the port timing of the models rests on each corner's cell libraries. The macros' share of the power (64.3 mW of 104.7 mW) also rests on their typical view.

a0 and b0 as firmware sees them
-------------------------------

.. list-table::
   :header-rows: 1

   * - Behavior
     - a0
     - b0
   * - bottom line of a read
     - ``y + height`` (the height field is one less than the lines)
     - ``y + height + 1``, so a read that reaches into the last line row of a CTB row waits for one more CTB row, and the complete bit releases it at the bottom of the picture
   * - status word 0, bit 1
     - reserved, reads 0
     - ``late_fill``, sticky, set by a fill returned for a picture whose consumer count had reached zero; cleared with ``read_error``
   * - everything else
     - as the Reference exchange interface gives it
     - unchanged

No register tells the steppings apart, so firmware must learn the stepping from the chip.

Spare cells
-----------

Spare groups lie on a grid with no site more than 30 um from one, and extra groups sit beside each port's needed-row adder and the status register. Each group holds 44 spare cells, scan flip-flops among them. Stepping ``b0`` uses 16 of the 2,948: one tie-high in each of the four adder groups, and 11 gates and one flip-flop in three groups of the status path. The 2,932 left, 350.2 um2 or 1.66% of the cell area on layout 6f, serve a later change. The gate lists of Second stepping b0 give the count by group.

Stepping c0
-----------

``c0`` can take the place of ``a0`` or ``b0`` in the same place of the floorplan. Its LEF has the same size and the same 3,248 pins, on the same layers and at the same places, because its pins are placed from the agreed pin order, and sign-off holds its outline, pins and pin order to ``a0``'s DEF. Firmware sees it as ``b0`` (a0 and b0 as firmware sees them). The clocks, modes, port budgets and supply straps are those of ``a0``.

What changes for the top level is the clock insertion at the registers, which is shorter, and the power. Insertion of ``c0`` from the clock pin without a driving cell, in ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``, mean
     - 329.3
     - 252.6
     - 208.4
   * - ``fab_clk``, mean
     - 338.5
     - 252.7
     - 203.2
   * - test clock in shift, mean
     - 330.1
     - 252.6
     - 208.0

The cores' port registers must be balanced to these figures in place of ``a0``'s, so a top level that takes ``c0`` must rebalance its clock tree to the block, about 30 ps earlier at SS and 18 ps earlier at FF (layout 3).

Every SRAM of ``c0`` is clocked through its own clock gate, so the SRAMs' clock energy is charged only in cycles that access them. The power at TT on the workload is 86.6 mW on layout 3 against 104.8 mW for ``a0``, and 56.6 mW of it comes from the cell and macro Liberty views, the rest from the stated macro figures. The macros' share rests on their typical-only view and is an estimate.

``c0`` has its own spares: 67 groups on the same grid with 236 units of eleven cells (2,596 cells) and a tie cell in each group, 309.7 um2 or 1.58% of the cell area, with every site within 23.2 um of a group. None is used.

Stepping d0
-----------

``d0`` is the 1.2 GHz speed grade of ``c0``. It has ``c0``'s function and interface cycle for cycle, with the hit latency of 8 cycles, and the same LEF size, pins, layers and places, since sign-off holds its outline, pins and pin order to ``a0``'s DEF. Firmware sees it as ``b0``. It can take the place of any released stepping where the cores' clock runs at 1.2 GHz, and at 1.0 GHz as well, since every path that meets 833.3 ps meets 1 ns.

Its core clock has a period of 833.3 ps with 30 ps of setup uncertainty. The fabric clock stays at 800 MHz and the test clock at 100 MHz. The port budgets keep their share of the core period: 333 ps on each side for the core ports (40%) and 375 ps for the configuration stream (45%), while AXI keeps 690 ps on the fabric clock. In the hand-off constraints at SS an input of the core ports has ``-max 678.8`` and ``-min 345.8``, and an output ``-max -12.8`` and ``-min -345.8``.

Insertion of ``d0`` from the clock pin without a driving cell, in ps (layout 2, ``make handoff STEPPING=d0``):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``, mean
     - 345.8
     - 265.5
     - 219.4
   * - ``fab_clk``, mean
     - 358.5
     - 267.7
     - 214.8
   * - test clock in shift, mean
     - 346.8
     - 265.7
     - 219.0

This is 16.5 ps later than ``c0`` at SS and 11.0 ps later at FF on ``core_clk``, so a top level that takes ``d0`` must balance its tree to these figures. SLVT logic cells make up 10.5% of the logic cells (limit 35%). Flip-flops, clock gates, the clock tree and the spares are LVT, so the clock insertion and the hold of the registers do not rest on SLVT cells. The block keeps at least 6 ps of hold at every corner in both modes, for the margin that flat timing at the top takes from a block.

The power at TT on the workload is 104.9 mW on layout 2 against 86.6 mW for ``c0`` at 1.0 GHz, of which 36.0 mW are the stated macro figures at 1.2 GHz (3.6 mW for each data macro and 1.8 mW for each tag macro), and the static drop is 1.44% on VDD and 1.42% on VSS under the same bump feed. The macros' share rests on their typical-only view and is an estimate. ``d0`` has its own spares, 67 groups on the same grid, 311.0 um2 or 1.55% of the cell area, with every site within 23.2 um of a group.

Rules the neighbors keep
------------------------

The cores keep the pair rule, the write-before-mark rule and the memory layout of the Reference exchange interface (Line writes and marks, Memory layout). Firmware keeps the description rules of the Configuration stream section. A break of these rules is not detected by the block.
