Placement trials and the floorplan
==================================

The floorplan was judged at placement and global route on the full RTL, at the slow corner with scan flops, clock gates, OCV and the specification's uncertainty, placement at four threads pinned to four cores (a repeat of run 5 gave the same figures bit for bit). Each run changed only what the paths and the congestion map of the run before it pointed at.

Causes and fixes
----------------

Run 1 placed the bank logic freely. The tag compare and victim choice spread from 103 to 314 um while the bank macros sat at 32 to 105 um, so the tag read-modify-write, which the plan fits into one cycle, missed by 130 ps with five repeaters ahead of its first gate. The AXI address registers were pulled west toward the slot table and missed the fabric clock by 152 ps. Each bank's registers were then held in their tile's channel and the AXI reader at the east edge. Run 3 showed that holding registers alone pulled the gates between them apart (-192 ps), so the gates between each bank's macros and its registers were traced from the macro pins and joined their bank's group, which closed the bank paths.

Run 4 met timing except for the 160-bit protection table, and its global route overflowed by 1,005 tracks, 935 of them on M1. M1 demand there is pin access that the router's M1 capacity does not count, so signals were given M2 to M7 at placement and global route (the detailed router still uses M1 for pin access). The remaining overflow sat under the inner corners of the macro groups and at the middle of the south edge, where the pins of cores 2 and 3 fanned out into the rows above and below the macros. Spreading the core pins, 50% soft blockages beside the groups (run 6, taken back: -78 ps and 256 tracks), a 3.6:1 outline and finally scan pins under their own chain strips brought it to 5 tracks.

The 3.6:1 outline moved away from the specification's 4:1, so run 15 went back to 3.8:1 with every other change kept, and global route improved to 4 tracks, all on edges with free tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - core_clk WNS / TNS (ps)
     - fab_clk WNS / TNS (ps)
     - Overflow (tracks)
   * - 1
     - no regions
     - -129.9 / -8,780
     - -151.8 / -3,135
     - not routed
   * - 3
     - bank and AXI regions
     - -191.8 / -24,987
     - 0
     - not routed
   * - 4
     - bank gates traced into the bank groups
     - -26.2 / -935
     - 0
     - 1,005 (M1 935)
   * - 5
     - signals on M2 to M7 at placement and global route
     - 0
     - 0
     - 33
   * - 6
     - soft blockages beside the groups (taken back)
     - -78.3 / -4,812
     - 0
     - 256
   * - 9
     - core pins tightened, outline 3.8:1
     - 0
     - 0
     - 14
   * - 12
     - outline 3.6:1, RTL of commit 29a0b47
     - 0
     - 0
     - 27
   * - 14
     - scan pins under their chain strips, WAIT_DEPTH 8
     - 0 (worst +33.2)
     - 0 (worst +60.0)
     - 5
   * - 15
     - outline 3.8:1 again, as run 14 otherwise
     - 0
     - 0
     - 4

Run 15 (commit b7ffef0, core 491.9 x 129.6 um at 46.0% starting utilization): 106,428 cells and 18,436 um2 after placement, hold -6.4 ps with ideal clocks before any hold repair, 4 tracks over on 4 edges at global route with both clocks still met.

Against the plan's crossing counts
----------------------------------

The plan counted about 1,120 wires across the inner data macro of each group against 1,312 M6 tracks. Global route of run 14 carried 1,967 nets past the inner macro of the west group and 2,554 past that of the east group, about twice the plan's figure, because the write lines, the protection table and the slot table's fields cross too. Over the macros M6 took 660 and 815 of them (50% and 62% of its tracks), and the rest went through the 23 um of rows above and below each group on M2, M4 and M6, which is where the last overflow sits.

Not judged here: clock trees, hold repair, detailed routing, IR drop and the fast corner, which the back-end runs cover.
