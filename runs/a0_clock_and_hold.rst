Clock tree, hold repair and power of the released a0
====================================================

The released ``a0`` carries 28,848 hold buffers, a ``core_clk`` tree of eight to ten cells with an insertion delay of about 385 ps at SS, and 104.8 mW on the workload at TT, of which 64.3 mW is in the SRAMs. This record measures the three on a clean build of release 1.0 (layout 6f), traces each to its cause and corrects the figures given for them before. The build is the stage databases under ``build/flow`` and the final ``build/flow/a0/refx.odb``, whose DEF has the SHA-256 given in ``runs/release_1.0.sha256``.

Timing was read with the router's own timer on the final database, with both libraries loaded as in ``flow/cts.tcl`` plus the TT libraries, the func SDC with its derates, and parasitics extracted with the platform's rules as the ECO stage extracts them. ``scan_en`` was released, as the clock-tree stage releases it when it repairs, so the scan inputs are timed on ``core_clk`` and ``fab_clk``. Instance and pin tables were written from each stage database and compared in Python.

The tables are written by ``make layout-tables STEPPING=a0`` into ``build/tables/a0``, with Tcl scripts for the router and Python scripts under ``scripts/layout_tables``, and the file that holds each figure is named below. Its timer session loads the libraries, the SDC and the parasitics in the same way, but keeps ``scan_en`` at 0 as the func SDC sets it, which changes no clock arrival. The target was run again on the clean build of release 1.1 (``TABLES_BUILD_ROOT`` set to that build, whose a0 DEF has the same SHA-256), and every figure that it writes is equal to the one given here. The split of hold cells between the passes of a stage, the scan-hop tables and the sampled hold paths were measured once by scripts that are not kept, and the target does not write them.

Hold cells
----------

Counts
~~~~~~

Two sets of cells can be taken as hold cells: every cell of the HB masters, and every cell that the repair named ``hold<N>``. They overlap but are not the same. Of the HB cells, 751 carry other names. Of these, 735 are port and repair buffers that the repair resized to HB masters (``input`` 263, ``output`` 329, ``rebuffer`` 143), and 16 are the ``sync_hold_`` cells that the ECO stage puts in front of the synchronizers. Of the ``hold`` cells, 895 are plain buffers (BUFx2 474, BUFx4 410, BUFx3 6, BUFx6f 5). The earlier total of 28,848 counts ``hold`` cells, while the earlier split by master counts HB cells and adds up to 28,704. Source: ``hold_cells.rst``.

.. list-table::
   :header-rows: 1

   * - Set
     - Quoted
     - Measured
     - Area (um2)
   * - HB1xp67
     - 18,782
     - 18,782
     - 1,095.4
   * - HB2xp67
     - 5,724
     - 5,724
     - 417.3
   * - HB3xp67
     - 2,616
     - 2,616
     - 228.8
   * - HB4xp67
     - 1,582
     - 1,582
     - 161.5
   * - all HB cells
     - 28,848
     - 28,704
     - 1,903.0
   * - cells named ``hold<N>``
     - (not separated)
     - 28,848 (27,953 HB and 895 buffers)
     - 1,932.6
   * - standard cells of the block
     - 21,126 um2
     - 140,549 cells, 21,126.3 um2
     -

The ``hold`` cells take 9.1% of the standard-cell area.

Where the chains end
~~~~~~~~~~~~~~~~~~~~

A chain is a run of ``hold`` cells from a cell whose input is driven by anything else, followed through every load. The 28,848 cells form 19,101 chains, of which 10,377 are one cell long, 7,806 two, 825 three and 93 four or more. The earlier end figures are counts of end pins, not of chains, and they match the measured end pins exactly. They leave out 1,277 end pins on logic gates, and 12 of the 1,000 write-data pins are on the tag macros. Source: ``hold_chains.rst``.

.. list-table::
   :header-rows: 1

   * - End
     - End pins (earlier)
     - End pins
     - Chains
   * - scan input (SI)
     - 14,743
     - 14,743
     - 14,695, and 48 that also reach logic
   * - flip-flop D
     - 5,408
     - 5,408
     - 2,291, 133 that also reach a data macro and 7 that also reach logic
   * - SRAM write data (``wd_in``)
     - 1,000
     - 1,000 (988 data, 12 tag)
     - 855 data, 12 tag
   * - other SRAM pins
     - 56
     - 56 (``addr_in`` 50, ``we_in`` 5, ``ce_in`` 1)
     - 48
   * - output ports
     - 78
     - 78
     - 78
   * - logic-gate inputs
     - not given
     - 1,277
     - 934

The SI chains are fed straight from the previous flop's QN through buffers alone (14,687, and 8 from ``scan_in``). Of the 2,291 D chains, 1,288 are fed from input ports (``axi_rdata`` 493, the four ``cpN_wr_data`` 668, ``cfg_data`` 115, the other AXI read fields 12), 478 straight from a flop and 525 through logic. Every write-data chain of the data macros is fed from a bank's line register, and the 12 of the tag macros are fed through logic (chain sources of ``hold_chains.rst``). The earlier version of this record gave every write-data chain as fed from a line register, which its own table of sources did not support for the tag macros.

Where they were inserted
~~~~~~~~~~~~~~~~~~~~~~~~

Each ``hold`` cell was attributed to the first stage database that holds it. Within a stage the cells were split between passes by the order of their names and the counts that the log gives, since the setup repair runs first and also inserts hold buffers. The clock-tree stage put in 17,807, not 16,922, because its setup repair added 885 before the hold repair added its 16,922 for 11,611 endpoints. The routing stage, which the earlier figures leave out, added 3,756. The ECO figures are confirmed. Eleven cells of the clock-tree stage were removed later. The counts by first stage are in ``hold_cells.rst``. The split between passes used the counts in ``cts.log``, ``route.log`` and ``eco.log`` and was made once, by a script that is not kept.

.. list-table::
   :header-rows: 1

   * - Pass (margin)
     - Cells
     - On SI
     - On D
     - On SRAM pins
     - Elsewhere
   * - clock tree, setup repair
     - 885
     - 120
     - 210
     - 43
     - 512
   * - clock tree, hold repair (2 ps)
     - 16,911
     - 12,734
     - 2,088
     - 1,247
     - 842
   * - routing, setup repair
     - 322
     - 20
     - 117
     - 19
     - 166
   * - routing, hold repair (2 ps)
     - 3,434
     - 2,249
     - 686
     - 98
     - 401
   * - ECO, func (2 ps)
     - 3,452
     - 3,139
     - 229
     - 12
     - 72
   * - ECO, shift (10 ps)
     - 3,844
     - 3,566
     - 171
     - 0
     - 107
   * - total
     - 28,848
     - 21,828
     - 3,501
     - 1,419
     - 2,100

"Elsewhere" covers logic-gate inputs, ports and chains that end on more than one kind of pin. The later passes place far more cells than there are failing endpoints, because each buffers every endpoint below its margin as its repair reads it. The routing stage's hold pass found 32 endpoints below zero and placed 3,434 cells, the ECO stage's func pass started from a worst slack of +1.9 ps and still placed 3,452, and the shift pass placed 3,844 for 432 endpoints below zero:

.. code-block:: text

   [INFO RSZ-0046] Found 11611 endpoints with hold violations.
       final |     527 |   16922 |            0 |    +3.7% |   5.678 |   0.000 | u_miss.u_beat_fifo.g_word\[4\].word\[224\]$_DFF_P_/SI
   [INFO RSZ-0046] Found 32 endpoints with hold violations.
       final |     439 |    3434 |            0 |    +0.6% |   5.743 |   0.000 | u_slots.g_layout\[4\].fields\[42\]$_DFF_P_/SI
           0 |       0 |       0 |            0 |    +0.0% |   1.913 |   0.000 | g_port\[2\].u_port.u_write_intake.g_entry\[1\].line\[239\]$_DFF_P_/D
       final |     200 |    3452 |            0 |    +0.6% |   4.719 |   0.000 | g_bank\[0\].u_bank.forward_stage\[29\]$_DFF_P_/SI
   [INFO RSZ-0046] Found 432 endpoints with hold violations.
       final |      13 |    3844 |            0 |    +0.7% |  10.022 |   0.000 | g_bank\[2\].u_bank.line_stage\[114\]$_DFF_P_/SI

Why scan inputs need them
~~~~~~~~~~~~~~~~~~~~~~~~~

A scan hop has no logic. Its data delay is the launching flop's clock to QN, about 30 ps at FF, against the 8 ps hold uncertainty, the SI hold time of 4.8 to 7.0 ps and whatever the clock paths add. The chains are stitched by location in 10 um bands, while the tree clusters up to 24 registers within 40 um on each leaf, so three hops in four cross to another leaf. Once they do, the 5% early and late derates act on every cell and wire below the last common clock cell, and CRPR gives back only the common part. A pair that shares a leaf almost never needs a hold cell, and a pair that parts three or more cells above the capturing flop nearly always does. Spare flops are left out. These tables were made once, by scripts that are not kept.

.. list-table::
   :header-rows: 1

   * - Scan hops, flop to flop
     - Hops
     - With hold cells
     - Hold cells
   * - launch and capture on one leaf
     - 6,886 (25.1%)
     - 3
     - 3
   * - on different leaves
     - 20,528 (74.9%)
     - 14,678 (71.5%)
     - 21,788

.. list-table:: Clock cells between the last common cell and the capturing flop
   :header-rows: 1

   * - Cells below the common point
     - Hops
     - With hold cells
   * - 0 (same leaf)
     - 6,886
     - 0.0%
   * - 1
     - 4,730
     - 6.2%
   * - 2
     - 968
     - 47.1%
   * - 3
     - 1,731
     - 81.5%
   * - 4
     - 3,815
     - 91.2%
   * - 5 to 8
     - 9,284
     - 96.2% to 99.3%

Nominal skew is not the cause. Over the different-leaf hops that carry hold cells, the nominal clock arrival of the capturing flop is only 0.5 ps later than that of the launching flop at FF on average. The late capture against the early launch, less CRPR, is 17.2 ps later. For hops without hold cells the same figures are -1.3 and +5.0 ps. The non-common clock path averages 190 ps over both sides, so the derates take about 9.5 ps of every cross-leaf hop. The clock-tree stage's own estimate (``11_cts.odb`` with placement parasitics and clock wires priced on M5, read once) gives 17.6 and 5.2 ps, so the routed tree did not change the picture.

Forty SI chains were drawn at random (seed 7) and their worst hold path read at FF, once with the SDC's derates and once with every derate at 1.0, in a session that is not kept. No sampled pair shares a leaf. The derates cost 12.7 ps on the clock side after CRPR, which is 5.1% of the nominal non-common path, and 3.0 ps on the data side. Without its hold cells a sampled path would keep +1.8 ps on average, and 17 of the 40 would fail. One HB1xp67 adds 13 to 23 ps, so the repaired paths end far above their margin, at +25.7 ps on average.

.. list-table::
   :header-rows: 1

   * - Sampled hold paths at FF
     - SI from a flop (40)
     - D from a flop (21)
     - D from a port (19)
     - SRAM ``wd_in`` (12)
   * - common clock path, nominal (ps)
     - 113
     - 96
     - 121
     - 135
   * - launch clock arrival, nominal (ps)
     - 235.3
     - 233.1
     - 230.4 (reference register)
     - 240.0
   * - capture minus launch, nominal (ps)
     - +7.3 (-15.4 to +16.9)
     - +16.7
     - +11.6
     - +14.5
   * - CRPR (ps)
     - -13.5
     - -11.7
     - 0
     - -16.2
   * - hold time, Liberty (ps)
     - 5.8 (4.8 to 7.0)
     - 5.8 (1.9 to 6.9)
     - 4.5
     - 50.0
   * - clock to QN, derated (ps)
     - 32.9
     - 36.9
     - none
     - 34.0
   * - derate cost, clock side (ps)
     - 12.7
     - 14.7
     - 23.6
     - 11.4
   * - hold cells, delay (ps)
     - 1.5, 23.9
     - 1.0, 19.5
     - 2.2, 53.8
     - 1.4, 60.5
   * - slack (ps)
     - +25.7
     - +45.0 (median +27.8)
     - +32.3
     - +35.7
   * - slack less the hold cells (ps)
     - +1.8, 17 negative
     - +25.5, 1 negative
     - -21.5
     - -24.7, all negative

The first sampled SI path shows the pattern. Two write-intake lines behind different clock gates are scan neighbours, and their clock paths part at level 4:

.. code-block:: text

     17.19  108.26 ^ clkbuf_3_4__f_core_clk/Y (BUFx12_ASAP7_75t_L)
     18.34  224.17 ^ clkbuf_leaf_16__028780_/Y (BUFx12_ASAP7_75t_L)
     30.06  255.15 v g_port[0].u_port.u_write_intake.g_entry[2].line[107]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     21.15  276.42 v hold40670/Y (HB2xp67_ASAP7_75t_L)
     19.15  121.99 ^ clkbuf_3_4__f_core_clk/Y (BUFx12_ASAP7_75t_L)
     19.39  252.49 ^ clkbuf_leaf_14__028781_/Y (BUFx12_ASAP7_75t_L)
      8.00  260.87   clock uncertainty
    -13.73  247.14   clock reconvergence pessimism
      5.54  252.68   library hold time
            23.80   slack (MET)

Ports and SRAM write data
~~~~~~~~~~~~~~~~~~~~~~~~~

The input ports have a minimum input delay of 0 against a reference register at the mean clock arrival. That launch gets the early derate over its whole clock path and the capture the late one, with no CRPR, which costs 23.6 ps on every sampled port path. The data macros hold ``wd_in`` for 50 ps in their typical-only model, against 5 to 7 ps for a flop, so every line written into a bank needs about 60 ps of hold cells. These two account for the 1,288 port-fed D chains and the 1,000 write-data pins.

The D chains fed from flops are not explained by this sample. Their sampled paths keep +15 ps (median) without the cells, so the cells were presumably set by another endpoint of the same net or by an earlier view of the path, which was not traced.

Clock insertion delay
---------------------

Both trees are built from BUFx12 under a BUFx24 root. ``core_clk`` has 1,939 buffers (1,854 BUFx12 and 85 BUFx24) and 75 clock gates. The BUFx24 are the root, the 72 buffers that each clock gate drives and the 12 SRAM leaves that the ECO stage upsizes. ``fab_clk`` has 178 buffers (169 BUFx12, 9 BUFx24), 8 clock gates and the eight BUFx4 ``fab_delay`` cells ahead of its root. Of the 2,039 BUFx12 in the design, 2,023 are in the trees and 16 are repair buffers. Source: ``clock_tree.rst`` for the cells, ``insertion.tsv`` for the arrivals at the registers (mean of early and late, so the derates cancel) and ``clock_timing.rst`` for the SRAM pins, the slews and the wire share. The total of BUFx12 and the worst slew on a functional flop were read from the target's instance and pin tables.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``core_clk``
     - ``fab_clk``
   * - registers (spare flops included)
     - 25,473, 15,567 behind a clock gate
     - 2,217, 2,104 behind a clock gate
   * - clock cells from the port to a register
     - 8 (7,538), 9 (15,147), 10 (2,788)
     - 13 (2,104), 14 (113), eight of them delay buffers
   * - leaf buffers, fanout
     - 1,572, mean 16.2, median 16, 1 to 24, deviation 6.4, 390 at 24
     - 138, mean 16.1, median 17, 3 to 24, deviation 5.1
   * - arrival at the registers, SS (ps)
     - 384.9 (360.9 to 425.1)
     - 396.9 (388.7 to 406.6)
   * - arrival, TT (ps)
     - 290.3
     - 296.1
   * - arrival, FF (ps)
     - 236.2 (215.3 to 267.8)
     - 237.3 (229.5 to 246.2)
   * - port registers, largest distance from the mean arrival, SS (ps)
     - 18.5 (6,112 registers)
     - 9.7 (2,186 registers)
   * - arrival at the SRAM clock pins, SS and FF (ps)
     - 404.3 and 250.4
     - none
   * - clock pin slew, TT, mean and worst (ps)
     - 18.8 and 54.1 (spare flop ``spare_g43_sdfhx1_0``), 50.3 on a functional flop
     - 19.4 and 27.9
   * - clock pin slew, SS and FF, worst (ps)
     - 61.5 and 50.9
     - 36.8 and 23.7
   * - wire share of the insertion delay, SS and FF
     - 18% and 26%
     - 7% and 11%

The port registers are those that the ports feed or are fed by, found as the clock-tree stage finds them, and the mean is over the same registers as the arrivals above, with SRAMs and clock gates left out. Run ``refx-a0`` of the clean ``make signoff`` of release 1.1 gives 18.8 and 10.0 ps on its own parasitics.

The earlier 400 ps at SS and 248 ps at FF are the clock-tree stage's estimate in ``11_cts_skew.txt`` (399.7 and 247.8 ps). The routed and extracted tree reaches its registers 15 and 12 ps earlier. The tree stage's own summary:

.. code-block:: text

   [INFO CTS-0901]  Latency 389.9 - 453.5 ps, skew 63.6 ps, largest slew at a register 67.2 ps, wire 84881 um
   [INFO CTS-0901]  Latency 207.4 - 228.9 ps, skew 21.6 ps, largest slew at a register 42.7 ps, wire 8016 um
   cts: mean latency core_clk 399.5 ps, fab_clk 406.1 ps after 8 delay buffers

.. list-table:: Clock cells of ``core_clk`` by level
   :header-rows: 1

   * - Level
     - BUFx12
     - BUFx24
     - Clock gates
   * - 1 (root)
     - 0
     - 1
     - 0
   * - 2, 3, 4
     - 2, 3, 6
     - 0
     - 0
   * - 5
     - 13
     - 0
     - 3
   * - 6
     - 12
     - 3
     - 39
   * - 7
     - 48
     - 37
     - 15
   * - 8
     - 546
     - 17
     - 18
   * - 9
     - 995
     - 27
     - 0
   * - 10
     - 229
     - 0
     - 0

``fab_clk`` has the delay buffers at levels 1 to 8, its root at 9, then 8 BUFx12 and a clock gate at 10, 4 BUFx12, a BUFx24 and 7 clock gates at 11, 12 BUFx12 and 7 BUFx24 at 12, 136 BUFx12 at 13 and 9 at 14.

Stage by stage
~~~~~~~~~~~~~~

For each clock the ungated register nearest the mean arrival at SS was followed from the port (``clock_timing.rst``). The first wire includes the port's driving cell from the SDC. Every ``core_clk`` stage costs 29 to 46 ps at SS and 16 to 26 ps at FF, and the wires add little, so the insertion delay is set by the number of stages. In ``fab_clk`` the eight delay buffers take 213 ps at SS, more than half of its insertion delay, only to bring the tree up to ``core_clk``.

.. list-table:: ``core_clk`` to ``u_consumers.order[7]``
   :header-rows: 1

   * - Stage
     - Cell
     - SS wire, cell, arrival (ps)
     - FF wire, cell, arrival (ps)
   * - root
     - ``clkbuf_0_core_clk`` (BUFx24)
     - 20.1, 36.1, 56.2
     - 11.7, 19.6, 31.4
   * - level 2
     - ``clkbuf_1_0_0_core_clk``
     - 11.3, 36.6, 104.1
     - 10.9, 21.3, 63.5
   * - level 3
     - ``clkbuf_2_0_0_core_clk``
     - 6.9, 37.2, 148.1
     - 6.5, 20.6, 90.6
   * - level 4
     - ``clkbuf_3_1_0_core_clk``
     - 7.9, 31.2, 187.2
     - 7.5, 18.1, 116.2
   * - level 5
     - ``clkbuf_4_1__f_core_clk``
     - 0.1, 29.8, 217.1
     - 0.1, 16.4, 132.8
   * - level 6
     - ``clkbuf_5_2_0_core_clk``
     - 5.6, 28.9, 251.6
     - 5.3, 17.1, 155.2
   * - level 7
     - ``clkbuf_6_0_0_core_clk``
     - 0.4, 37.5, 289.4
     - 0.4, 19.0, 174.6
   * - level 8
     - ``clkbuf_7_5__f_core_clk``
     - 10.6, 46.0, 346.0
     - 10.5, 25.6, 210.7
   * - leaf
     - ``clkbuf_leaf_333_core_clk``
     - 2.4, 36.2, 384.6
     - 2.7, 20.4, 233.8
   * - flop CLK
     - 
     - 0.3, none, 384.9
     - 0.3, none, 234.1

.. list-table:: ``fab_clk`` to ``u_miss.u_request_fifo.g_sync[1].u_wr_to_rd.second``
   :header-rows: 1

   * - Stage
     - Cell
     - SS wire, cell, arrival (ps)
     - FF wire, cell, arrival (ps)
   * - delay buffers 1 to 7
     - ``fab_delay26586`` to ``fab_delay26580`` (BUFx4)
     - 3.6, 171.4, 175.0
     - 2.1, 99.3, 101.4
   * - delay buffer 8
     - ``fab_delay26579``
     - 0.1, 37.9, 212.9
     - 0.1, 19.4, 120.9
   * - root
     - ``clkbuf_0_fab_clk`` (BUFx24)
     - 6.6, 37.9, 257.4
     - 6.5, 21.3, 148.6
   * - level 10
     - ``clkbuf_2_1_0_fab_clk``
     - 5.4, 27.8, 290.6
     - 5.5, 17.0, 171.1
   * - level 11
     - ``clkbuf_3_2_0_fab_clk``
     - 0.1, 23.2, 313.9
     - 0.1, 13.9, 185.2
   * - level 12
     - ``clkbuf_4_2_0_fab_clk``
     - 0.3, 23.6, 337.9
     - 0.3, 14.0, 199.5
   * - level 13
     - ``clkbuf_5_2__f_fab_clk``
     - 0.3, 23.2, 361.4
     - 0.4, 13.8, 213.7
   * - leaf
     - ``clkbuf_leaf_7_fab_clk``
     - 0.5, 27.0, 389.0
     - 0.6, 15.5, 229.7
   * - flop CLK
     - 
     - 3.0, none, 392.0
     - 3.2, none, 232.9

Power by group
--------------

The sign-off command's power check was run on this build (``signoff run signoff/refx.toml --only power -j 3 --out build/signoff/a0-power``, with the configuration as it stands in the working tree, whose ``refx.toml`` includes its mode and port settings from ``signoff/block.toml``). It passed in 773 s and gave the recorded total:

.. code-block:: text

   PASS  power        4 of 4 items passed, 773 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=104.83

The instance table (``power/instances.tsv``) holds 74.83 mW. The other 30.0 mW are the stated macro figures of ``[power]`` in ``signoff/refx.limits.toml`` (eight data macros at 3.0 mW and four tag macros at 1.5 mW), which the check adds to the total. The groups are those of ``power.rst``, which the make target forms from the instance table, and run ``refx-a0`` of the clean ``make signoff`` of release 1.1 gives the same groups to 0.01 mW. Repair buffers are the ``rebuffer`` and ``load_slew`` cells, and the earlier 4.9 mW also counts the port buffers.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Quoted (mW)
     - Measured (mW)
     - Internal, switching, leakage (mW)
   * - SRAM macros
     - 12
     - 64.3 (30.0 stated)
     - 64.31 (30.0 stated)
     - 32.37, 0.39, 1.55 and the stated 30.0
   * - flip-flops (spares apart)
     - 27,422
     - 18.6 (16.7 internal)
     - 18.58
     - 16.70, 1.80, 0.08
   * - clock buffers and clock gates
     - 2,125 and 83
     - 9.4
     - 9.44
     - 4.12, 5.31, 0.01
   * - repair buffers
     - 13,427
     - 4.9
     - 4.24
     - 0.65, 3.57, 0.02
   * - port buffers
     - 2,340
     - (in the line above)
     - 0.65
     - 0.17, 0.47, 0.00
   * - other logic
     - 63,269
     - 6.4
     - 6.44
     - 2.08, 4.29, 0.06
   * - hold cells (``hold<N>`` and ``sync_hold_``)
     - 28,864
     - 0.85
     - 0.85
     - 0.36, 0.48, 0.01
   * - spares
     - 3,019
     - 0.34
     - 0.34
     - 0.33, 0.00, 0.00
   * - total
     - 
     - 104.8
     - 104.83
     - 56.78, 16.32, 1.74 and 30.0

Each SRAM draws 2.70 mW of internal power on the Liberty alone, which is the clock pin's 1.345 pJ on each edge at 1 GHz. The pin is charged every cycle whether the macro is accessed or not, because the SRAMs hang on ungated leaves, so the data and tag macros cost the same.

The flip-flops split by whether a clock gate sits above them. The 9,751 ungated flops draw 12.76 mW of internal power (1.31 uW each), against 3.93 mW for the 17,671 gated ones. The clock tree follows the same line: the 442 ungated ``core_clk`` leaves draw 6.03 mW, the 85 ungated trunk buffers 1.44 mW, the 1,412 buffers below clock gates 1.60 mW and the whole ``fab_clk`` tree 0.25 mW, of which the delay buffers are 0.02 mW. These splits were summed once from the instance table and are not written by the target, while the units below are the flip-flop table of ``power.rst``.

.. list-table:: Flip-flops by unit
   :header-rows: 1

   * - Unit
     - Flops
     - Behind a clock gate
     - Quoted (mW)
     - Internal (mW)
     - Total (mW)
   * - bank arbiters
     - 2,948
     - 1,024
     - 3.3
     - 3.27
     - 3.77
   * - wait queues
     - 1,440
     - 0
     - 1.8
     - 1.76
     - 1.77
   * - block walkers
     - 1,300
     - 0
     - 1.7
     - 1.67
     - 1.78
   * - return paths
     - 1,516
     - 1,024
     - 1.7
     - 1.67
     - 1.96
   * - write intakes
     - 4,576
     - 4,096 (earlier: all)
     - 1.3
     - 1.30
     - 1.41
   * - banks
     - 3,296
     - 3,072
     - 
     - 1.99
     - 2.72
   * - miss unit, apart from the lists below
     - 2,308
     - 256
     - 
     - 2.62
     - 2.72
   * - consumer table
     - 840
     - 0
     - 
     - 1.15
     - 1.15
   * - slot table
     - 1,877
     - 1,728
     - 
     - 0.20
     - 0.20
   * - crossing FIFOs
     - 2,280
     - 2,224
     - 
     - 0.07
     - 0.07
   * - fill beat buffers
     - 4,096
     - 4,096
     - 
     - 0.00
     - 0.01
   * - others
     - 945
     - 151
     - 
     - 0.99
     - 1.00

The earlier unit figures are the internal power of bank arbiters, return paths and write intakes, and the totals of wait queues and block walkers. The design has 83 clock gates, 75 on ``core_clk`` and 8 on ``fab_clk``, as given before.

What was not measured
---------------------

Shift mode was not read separately for the samples. The SI checks were timed on the functional clocks with ``scan_en`` released, which is how the clock-tree stage repairs them. Only 92 hold paths were read one by one, and "slack less the hold cells" subtracts the cells' delays without timing the path again, so it leaves out the change of load on the launching QN. Why flop-fed D pins carry hold cells was not traced. Parasitics are the router's extraction, not sign-off's SPEF, and the worst clock pin slew at TT reads 54.1 ps here against 53.7 ps in run ``refx-a0``, as the port-register gap reads 18.5 ps against 18.8 ps. The power figures carry no glitch power, the SRAM figures are the Liberty's and the stated ones, and power was read at TT on the workload only. No change to the flow was tried.

For a respin with the same outline
----------------------------------

The hold cells come mostly from scan hops between leaves. Chains ordered by location put 75% of neighbours on different leaves, often behind different clock gates, and there the derate on the non-common tree outweighs a bare clock to QN, while neighbours on one leaf need nothing. The depth of the tree sets that non-common length, since eight to ten stages each cost 29 to 46 ps at SS and the wires add less than a fifth, and in ``fab_clk`` eight delay buffers exist only to match that depth. The remaining cells come from the zero minimum input delay at the mean arrival, which has no common path to give back, from the SRAMs' 50 ps write-data hold, and from four hold passes that each add cells to endpoints that already meet their margin. Power is led by the SRAM clock pins, charged every cycle on ungated leaves, and by the 9,751 ungated flops, chiefly in the miss unit, the bank arbiters, the wait queues, the block walkers and the consumer table, which with their leaves draw about 19 mW.
