Clock trees, routing and the first sign-off run
===============================================

Layouts 3 to 5 took the placed design through the clock trees, routing, the scripted ECO, fill and the GDS merge, at eight threads pinned to eight cores. The first whole sign-off run (``signoff run signoff/refx.toml``) read layout 4.

Causes and fixes
----------------

Layout 3 missed ``core_clk`` by 24 ps and hold by 22 ps on one path only, ``cfg_sts_ready`` to ``cfg_ready``. Both are ports with 450 ps of budget, so the combinational path between them had about 17 ps of setup room and needed about 50 ps for hold. No layout meets both, so the status register's ready was taken off ``cfg_sts_ready`` in the RTL (commit 29a0b47).

Layout 3 also left two M1 corner-spacing markers among abutted hold cells beside a macro halo. The one-site placement padding is a session setting and had not been set in the stages after placement, so ``set_placement_padding`` was added to the clock-tree, route and ECO stages (layout 4: no violation).

The sign-off run on layout 4 failed hold in mode ``shift`` by 151 ps at SS (4,341 endpoints). In shift the test clock drives both clock ports, and the ``fab_clk`` tree reached its registers about 150 ps before the ``core_clk`` tree, so the fabric-to-core paths, which function mode leaves without a hold check, missed hold. Layout 5 puts eight buffer stages ahead of the ``fab_clk`` tree, which brings its mean latency within 7 ps of the core tree at the slow corner. The timing check of layout 5 still missed hold in shift by 12 ps at TT and 23 ps at FF on the synchronizers' first stages, since the match holds at one corner only and hold repair sees function mode alone. The ECO stage now puts a delay cell in front of each of the 16 synchronizer first stages.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS core / fab (ps)
     - Hold (ps)
     - Router violations
     - Cells
     - Area (um2)
   * - 3
     - -24.2 (cfg_ready) / met
     - -21.6
     - 2
     - 140,022
     - 21,364
   * - 4
     - met / met
     - +5.8
     - 0
     - 139,607
     - 21,494
   * - 5
     - met / met
     - +6.7 (func); shift -12.1 TT, -22.9 FF
     - 0
     - 134,113
     - 20,710

Layout 5 (placement run 15 of commit b7ffef0): clock latency 375 to 433 ps on ``core_clk`` with 58 ps skew, the largest clock slew at a register 58.8 ps at SS, port registers within 20.7 ps of the mean arrival on ``core_clk`` and 11.7 ps on ``fab_clk``; 3 tracks over at global route on edges with free tracks; detailed route 159 s with no violation and no antenna violation; 8 min 37 s from placement to GDS.

Sign-off on layout 4
--------------------

Passed: lock, size, design, placement, grid, bench, coverage, lvs, macros, power, parasitics, corners, routing. The other items, with their causes:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause and fix
   * - slack, shift hold
     - -150.7 ps SS, -123.6 TT, -111.0 FF
     - fabric tree early in shift; delay stages and synchronizer delay cells, above
   * - equiv, rtl, gatesim
     - 2,908 registers differ
     - layout 4 came from the netlist before WAIT_DEPTH 8; layout 5's netlist is proved equal to the RTL
   * - drc
     - V0.M1.AUX.3, 4 markers
     - not yet diagnosed; judged again on the final layout
   * - ir
     - 8.07% on VDD, 7.54% on VSS at the tag macro of bank 3 (limit 3%)
     - grid and feed points; see the power record
   * - electrical
     - 209 ports meet logic with no buffer
     - port buffers added at placement
   * - structure
     - 227 constant outputs, 96 unread inputs
     - reserved and fixed fields, now listed with their reasons
   * - crossings
     - the shift entry for the reset pins matched nothing
     - in shift the scan muxes cut the reset pins off; the entry was removed

The run was not complete: layout 5 replaced its inputs while it was in its DRC windows and mutants, and it was ended with its owner's other runs, so it left no report. Its figures above come from its logs.

Final layout
------------

Layout 6 carries the new grid, the port buffers, the spare lanes, a 3.9:1 outline (the 3.8:1 core had rounded to 3.795:1, outside the outline check's 5% of 4:1), signals routed from M2 and the synchronizer delay cells. From synthesis to GDS it took about 5 minutes for the floorplan and placement and 4 for the back end.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS
     - fab_clk WNS
     - Hold (ps)
     - Cells
     - Area (um2)
   * - placement
     - met
     - met
     - +11.4 (ideal clocks)
     - 109,154
     - 18,659
   * - clock trees
     - met
     - met
     - +2.0
     - 121,124
     - 19,869
   * - ECO, routed and extracted
     - met
     - met
     - +2.3
     - 132,249
     - 20,561

Clock latency at the slow corner averages 399.9 ps on ``core_clk`` and 407.7 ps on ``fab_clk``, and the port registers lie within 15.8 ps and 9.8 ps of their clock's mean. Global route left 4 tracks over on 4 edges, all with free tracks; detailed routing left no violation and no antenna violation. The ECO put delay cells on the 16 synchronizer first stages.
