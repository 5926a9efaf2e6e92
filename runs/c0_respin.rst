Stepping c0: clock gates, scan order and the clock tree
=======================================================

Stepping ``c0`` is the ``b0`` function laid out anew in ``a0``'s outline and pins, to recover the power and cell area that ``a0`` spends on ungated clocks and hold repair. The causes were measured on a clean build of release 1.0 (Clock tree, hold repair and power of the released a0). Three of them set the fixes:

* 76% of ``a0``'s hold cells sit on scan links, because three in four chain neighbours hang on different clock leaves, and the 5% derate on the clock path that they do not share costs about 13 ps at FF against a link of almost no logic delay.
* The twelve SRAMs draw 32.4 mW at their clock pins, because the macro's Liberty charges 1.345 pJ at every clock edge, and they hang on ungated leaves.
* 9,751 ungated flip-flops draw 12.8 mW of internal power, most of it in the bank arbiters, wait queues, block walkers and return paths.

Fixes
-----

The RTL changes are listed by module, with the figure that each moves, in the Reference exchange plan (Third stepping). Every new gate takes the register's own load condition or the valid that its readers mask it with. Synthesis of the ``c0`` RTL gave 87,252 cells and 14,295.5 um2 of standard cells, against 90,913 and 14,645.7 um2 for ``a0``, with 236 clock gates against 83. The locked testbench passes on it, and sign-off's mutant and coverage checks give 29 of 30 and 19 of 20 mutants caught, 100% of lines and 98.8% of branches.

The layout keeps ``a0``'s stages and changes settings alone (``flow/c0.tcl``). The clock-tree stage stitches the scan chains again once the tree stands, leaf by leaf, in strips west to east with equal flop counts, and in nearest-neighbour order within a leaf. The SRAMs' gates are hung on leaves as ``a0``'s SRAM clock pins are, and drive the macro as ICGx4.

Trials at the clock tree
------------------------

Each trial ran the clock-tree stage alone on one placed database. Trials A to D ran on an earlier state of the ``c0`` RTL that had the SRAM gates and most of the register gates; the others on the final RTL. Hold cells are those that the stage inserted for hold. Port gap is the worst distance of a port register's clock arrival from the mean at SS, whose limit is 30 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the one above it
     - Leaves
     - Hold cells
     - Setup WNS after repair (ps)
     - Cell area (um2)
     - Port gap (ps)
   * - A
     - ``a0``'s tree, chains stitched again along the leaves
     - 2,281
     - 6,587
     - 0
     - 19,508
     - 28.5
   * - B
     - tree of BUFx4 to BUFx12 in place of BUFx12 alone
     - 2,169
     - 7,047
     - -55.5
     - 19,307
     - 27.6
   * - C
     - A with root cells from BUFx4 to BUFx24
     - 1,850
     - 7,021
     - -7.8
     - 19,487
     - 26.1
   * - D
     - A with a skew bound of 10 ps
     - 2,281
     - 6,587
     - 0
     - 19,508
     - 28.5
   * - final RTL
     - A on the final RTL
     - 2,341
     - 6,373
     - -84.7
     - 19,509
     - 25.8
   * - E1
     - useful skew of 60 ps
     - 2,341
     - 6,373
     - -84.7
     - 19,509
     - 25.8
   * - E2
     - insertion delays behind the gates ignored
     - 1,914
     - 10,911
     - -136.7 (fab_clk)
     - 19,709
     - 120.2
   * - E3
     - the tree evened out after it is built
     - 2,341
     - 6,373
     - -84.7
     - 19,509
     - 25.8
   * - E4
     - leaves of 40 pins over 60 um
     - 1,959
     - 5,513
     - -26.0
     - 19,231
     - 22.0
   * - layout 2
     - E4 with the SRAM gates as ICGx4
     - 1,959
     - 6,748
     - -0.1
     - 19,253
     - 22.0
   * - layout 3
     - SRAM gates as ICGx8DC, hung one level above the leaf
     - 1,959
     - 5,706
     - 0
     - 19,149
     - 33.8
   * - F
     - layout 3 with the gates on the leaf
     - 1,959
     - 6,561
     - 0
     - 19,222
     - 21.9
   * - G
     - layout 3 with the gates left to the tree builder
     - 1,959
     - 6,980
     - -45.0
     - 19,413
     - 28.1

Restitching the chains alone (A) halved the hold cells of the stage, from 17,807 in ``a0`` to 6,587. On the final RTL the fill path from ``u_miss.fill_entry`` into the arbiters' line registers missed by 85 ps. Its launch register hung on a chain of four leaf buffers (409 ps at SS) that the tree builder had added to match the branches behind the clock gates, while the gated line registers were clocked at 318 ps:

::

    clkbuf_leaf_3_core_clk/Y    214.6
    clkbuf_leaf_17_core_clk/Y   284.2
    clkbuf_leaf_59_core_clk/Y   346.5
    clkbuf_leaf_262_core_clk/Y  409.4   u_miss.fill_entry[1] CLK 409.7
    ...
    u_line_gate.u_icg/GCLK     1206.0   (next edge)
    u_arbiter.op_line[5] CLK   1318.6   slack -12.5 (before repair)

Neither a useful-skew budget (E1), nor a tighter bound (D), nor evening out the built tree (E3) changed it. Larger leaves (E4) took a level out of the gated branches and brought the setup miss to the SRAM gates' enables, which the ICGx1 of the RTL reached late behind the 25 fF clock pin. With ICGx4 at the SRAMs the stage met setup.

Layout 2, and the SRAM clocks
-----------------------------

``make c0-layout`` at commit 43ce43d took 3 min 27 s from synthesis to GDS on 4 and 8 threads. The flow's own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS core / fab (ps)
     - TNS core / fab (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
   * - placement
     - 0 / 0
     - 0 / 0
     - +11.4
     - 105,058
     - 18,211.0
   * - clock tree
     - -0.1 / 0
     - -0.1 / 0
     - +6.5
     - 114,461
     - 19,253.0
   * - global route, before repair
     - -145.0 / -5.5
     - -21,468 / -13
     - -23.1
     - 114,461
     - 19,253.0
   * - global route, repaired
     - -25.6 / 0
     - -148 / 0
     - +7.7
     - 118,447
     - 19,643.0
   * - detailed route
     - 0 / 0
     - 0 / 0
     - +4.8
     - 118,447
     - 19,643.0
   * - ECO
     - 0 / 0
     - 0 / 0
     - +7.3
     - 120,011
     - 19,737.0

The routing stage added 3,648 hold cells and the ECO stage 1,548 (552 in function mode, 996 in shift), against 3,756 and 7,296 in ``a0``. Global routing read setup 145 ps worse than the clock-tree stage's estimate, against 44 ps in ``a0``, and its repair closed it.

Sign-off run ``refx-c0`` on layout 2 found setup met in every mode and corner, but its worst path, from bank 0's tag macro to its data macro, kept 6.3 ps at SS against 48.7 ps in ``a0`` (design review of stepping c0, C1 and C2). The SRAMs hung on leaves behind ICGx4 gates, which drove the 25 fF clock pin with an 85 to 96 ps edge at SS. The tag macro was clocked at 485.5 ps and the data macro at 383.4 ps, against a register mean of 360 ps, because the tag's leaf was one of the late ones:

::

    clknet leaf driving the tag gate   419.9
    u_tag gate GCLK                    480.8   slew 84.8
    u_tag.u_tag/clk                    485.5

Layout 3 makes each SRAM gate an ICGx8DC and hangs it on the net above the nearest free leaf, so that the gate's delay stands in for the leaf buffer's. At TT the SRAM clock pins then read 22 to 36 ps of slew against 42 to 56 ps on layout 2, and the tag to data path, which layout 2's ECO stage reported worst at 2.9 ps, left that report's ten worst paths (all above 24 ps but the fill path into the line registers, at 16.9 ps). The hang adds a gate's load to a net of the tree's upper levels, which made four parser registers on a leaf below one such net 14 ps later, so the worst port register gap rose to 33.8 ps at SS, within the limit of 50 ps. Hanging on the leaf (F) gave 855 more hold cells, and leaving the gates to the tree builder (G) missed setup by 45 ps. Resizing the gates before the tree was built, in place of after hanging, gave a placement whose global route missed setup by 115 ps after repair, so the resize stays where it is.

``make c0-layout`` of layout 3 took 9 min 22 s on three cores. The flow's own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS core / fab (ps)
     - TNS core / fab (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
   * - clock tree
     - 0 / 0
     - 0 / 0
     - +6.5
     - 113,342
     - 19,149.4
   * - global route, before repair
     - -106.8 / 0
     - -23,924 / 0
     - -14.9
     - 113,342
     - 19,149.4
   * - global route, repaired
     - -15.4 / 0
     - -49.8 / 0
     - +7.2
     - 116,284
     - 19,575.2
   * - detailed route
     - 0 / 0
     - 0 / 0
     - +2.5
     - 116,284
     - 19,575.2
   * - ECO
     - 0 / 0
     - 0 / 0
     - +7.2
     - 117,827
     - 19,665.0

The whole run ``refx-c0`` on layout 3 ended ``SIGNOFF PASS`` with 29 checks passed and both goals met, 86.56 mW against 97.0 and 19,665 um2 against 20,000 (Sign-off of c0). Its worst setup path is the fill path, at +23.8 ps at SS, and the tag to data path no longer limits.

Not done
--------

The fabric tree still takes a chain of BUFx4 at its root to match the core tree in shift (six on layouts 2 and 3, against eight in ``a0``). Hold repair still pads ends that meet hold narrowly in each of its passes. Neither was needed for the goals, and neither was changed.
