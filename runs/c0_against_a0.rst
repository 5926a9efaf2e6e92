Stepping c0 against the released a0
===================================

The released ``a0`` (release 1.0, layout 6f) is compared here with layout 3 of ``c0``, built by ``make c0-layout`` from the scripts of commit 85de266, in which each SRAM's clock gate is an ICGx8DC hung one level above a clock leaf. Both have the same outline and pins. The a0 figures come from the clean build under ``build/flow`` that ``runs/a0_clock_and_hold.rst`` describes, and the c0 figures from ``build/c0/flow`` with its final database ``build/c0/flow/c0/refx.odb``. Power at TT on the workload is taken from the instance tables of the sign-off power check, ``build/signoff/a0-power`` for a0 and sign-off run ``refx-c0`` on layout 3 for c0, and both runs cover the same workload window of 9,184.5 ns.

Every table below is written by ``make layout-tables`` with ``STEPPING=a0`` and ``STEPPING=c0``, into ``build/tables/a0`` and ``build/tables/c0``, by the Tcl and Python scripts under ``scripts/layout_tables``. Instance and pin tables are written from the databases, clock arrivals are read with the router's own timer on its own extraction of the final database, power is grouped from the instance table of the sign-off run named by the target, and wire length is summed from the final DEF. The target was run again on the clean build of release 1.1 (``TABLES_BUILD_ROOT`` set to that build, whose DEFs have the hashes of ``runs/release_1.1.sha256``), with power from its runs ``refx-a0`` and ``refx-c0``, and every figure that it writes is equal to the one given here.

Hold cells
----------

As in the a0 record, the HB rows count every cell of an HB master, whatever its name, and ``hold<N>`` counts the cells that the repair named so. Source: ``hold_cells.rst``.

==============================  ================  ===============  ==================
Set                             a0, cells (um2)   c0, cells (um2)  Change
==============================  ================  ===============  ==================
HB1xp67                         18,782 (1,095.4)  5,843 (340.8)    -12,939 (-754.6)
HB2xp67                         5,724 (417.3)     1,416 (103.2)    -4,308 (-314.1)
HB3xp67                         2,616 (228.8)     1,109 (97.0)     -1,507 (-131.8)
HB4xp67                         1,582 (161.5)     954 (97.4)       -628 (-64.1)
all HB cells                    28,704 (1,903.0)  9,322 (638.4)    -19,382 (-1,264.6)
cells named ``hold<N>``         28,848 (1,932.6)  9,666 (676.2)    -19,182 (-1,256.4)
of which HB and BUF masters     27,953 and 895    8,984 and 682    -18,969 and -213
share of standard-cell area     9.1%              3.4%             -5.7 points
chains                          19,101            6,934            -12,167
placed by the clock-tree stage  17,796            5,699            -12,097
placed by the routing stage     3,756             2,440            -1,316
placed by the ECO stage         7,296             1,527            -5,769
==============================  ================  ===============  ==================

The end pins of the ``hold<N>`` chains are those of ``hold_chains.rst``. A chain that reaches several kinds of pin adds one to each.

===========================  ========================  =========================  =======
End pin                      a0                        c0                         Change
===========================  ========================  =========================  =======
scan input (SI)              14,743                    1,628                      -13,115
flip-flop D                  5,408                     7,624                      +2,216
SRAM write data (``wd_in``)  1,000 (988 data, 12 tag)  998 (998 data, 0 tag)      -2
other SRAM pins              56                        54                         -2
output ports                 78                        1                          -77
logic-gate inputs            1,277                     1,078                      -199
total                        22,562                    11,383                     -11,179
===========================  ========================  =========================  =======

The SI pins fall by 89% because c0 stitches its scan chains along the clock leaves after the tree is built, so that scan neighbours share a leaf where they can. The D pins rise. By the chain sources of ``hold_chains.rst``, the D chains fed straight from a flop grow from 478 to 1,044, those fed through logic from 525 to 858 and those fed from input ports from 1,288 to 1,434, of which 134 now come from the ``cpN_wr_addr`` ports. Nearly every write-data bit of the data macros carries hold cells in both, because the 50 ps ``wd_in`` hold of these macros is unchanged. The hold repair of the clock-tree stage of c0 placed 5,093 cells for 4,681 endpoints, against 16,922 for 11,611 in a0:

.. code-block:: text

   [INFO RSZ-0046] Found 4681 endpoints with hold violations.
       final |     243 |    5093 |            0 |    +1.2% |   6.485 |   0.000 | g_port\[1\].u_port.u_return_path.due\[0\]\[3\]$_DFFE_PP_/SI

Layout 3 holds 2,269 fewer ``hold<N>`` cells than layout 2, of which 1,040 come off the clock-tree stage and 1,208 off the routing stage. Its SRAM clocks arrive 52.1 ps earlier at SS than on layout 2, so the chains that end on SRAM write data are shorter (1,030 cells in 867 chains against 1,852 in 890).

Clock tree
----------

Clock buffers are the cells that the walk of ``clock_tree.rst`` finds from each clock port, clock gates excluded. Repair buffers hanging on clock nets are not in the tree and are left out.

=====================================  ==============  ==============  ======
Cells                                  a0              c0              Change
=====================================  ==============  ==============  ======
``core_clk`` BUFx12                    1,854           2,114           +260
``core_clk`` BUFx24                    85              145             +60
``core_clk`` buffers                   1,939           2,259           +320
``fab_clk`` BUFx12                     169             164             -5
``fab_clk`` BUFx24                     9               8               -1
``fab_clk`` BUFx4 delay buffers        8               6               -2
``fab_clk`` buffers                    186             178             -8
clock gates on ``core_clk``            75              228             +153
clock gates on ``fab_clk``             8               8               0
clock gates driving an SRAM            0               12              +12
gates driving registers directly       0               24 (420 flops)  +24
``core_clk`` registers behind a gate   15,567          21,247          +5,680
``fab_clk`` registers behind a gate    2,104           2,104           0
=====================================  ==============  ==============  ======

Insertion delay is the mean register clock arrival with propagated clocks, spare flops included, taken as the mean of the early and late arrival so that the derates cancel (``insertion.tsv``, with SRAM pins, slews and the typical register in ``clock_timing.rst``). The typical register is the ungated one nearest the mean at SS, which in c0 is a register of the miss unit (``u_miss.sum_high[7]``) for ``core_clk`` and a spare flop (``spare_g47_sdfhx1_11``) for ``fab_clk``. A leaf is a buffer that drives registers or SRAMs.

=======================================  ======================  ======================  ===============
Figure                                   a0                      c0                      Change
=======================================  ======================  ======================  ===============
``core_clk`` arrival, SS (ps)            384.9 (360.9 to 425.1)  361.4 (339.2 to 412.3)  -23.5
``core_clk`` arrival, TT (ps)            290.3 (269.3 to 325.1)  271.5 (250.4 to 314.0)  -18.8
``core_clk`` arrival, FF (ps)            236.2 (215.3 to 267.8)  220.6 (200.1 to 258.9)  -15.6
``fab_clk`` arrival, SS (ps)             396.9 (388.7 to 406.6)  346.1 (336.5 to 353.1)  -50.8
``fab_clk`` arrival, TT (ps)             296.1 (288.6 to 305.2)  258.1 (249.3 to 265.9)  -38.0
``fab_clk`` arrival, FF (ps)             237.3 (229.5 to 246.2)  206.9 (198.2 to 215.3)  -30.4
``core_clk`` port-register gap, SS (ps)  18.5                    34.4                    +15.9
``fab_clk`` port-register gap, SS (ps)   9.7                     9.6                     -0.1
SRAM clock pins, SS and FF (ps)          404.3 and 250.4         365.0 and 222.1         -39.3 and -28.3
SRAM clock pin slew, SS, worst (ps)      51.0                    47.1                    -3.9
register clock pin slew, SS, worst (ps)  61.5                    45.5                    -16.0
cells to the typical ``core_clk`` flop   9                       7                       -2
cells to the typical ``fab_clk`` flop    14 (8 delay buffers)    11 (6 delay buffers)    -3
``core_clk`` flops by cells from port    7,538, 15,147, 2,788    4,295, 19,615, 1,536    one stage less
                                         at 8, 9, 10             at 7, 8, 9
``core_clk`` leaves, mean fanout         1,572, 16.2 (1 to 24)   1,817, 13.8 (1 to 40)   +245
``fab_clk`` leaves, mean fanout          138, 16.1 (3 to 24)     118, 18.8 (1 to 29)     -20
=======================================  ======================  ======================  ===============

The larger leaves of c0 are offset by the clock gates, which split the registers into smaller groups, so the mean fanout of a ``core_clk`` leaf falls. Each SRAM's ICGx8DC takes the net that feeds the nearest leaf holding no other SRAM, so the gate's delay stands in for the leaf buffer's and the SRAM hangs one level higher than on layout 2 (at level 7 or 8 against 8 or 9). The SRAM clocks now arrive 3.6 ps after the register mean at SS (349.6 to 391.0 ps), against 56.9 ps after it on layout 2, and 39.3 ps earlier than in a0. Their worst slew at SS is 47.1 ps, against 79.3 ps on layout 2 and 51.0 ps in a0. The registers arrive 23.5 ps earlier than in a0 on average. Note that the gate's load on an upper net delays the leaves below it, so the latest registers (``line_source[2]`` and ``line_source[3]`` of bank 0's arbiter, on a leaf below the net of bank 2's high data gate) arrive at 412.3 ps, 7.3 ps later than the latest on layout 2. The clock-tree stage estimated the trees before the SRAM gates were hung, so its figures are the same as on layout 2:

.. code-block:: text

   [INFO CTS-0901]  Latency 352.8 - 418.4 ps, skew 65.6 ps, largest slew at a register 58.2 ps, wire 97253 um
   [INFO CTS-0901]  Latency 212.0 - 220.8 ps, skew 8.8 ps, largest slew at a register 43.6 ps, wire 9592 um
   cts: mean latency core_clk 367.4 ps, fab_clk 355.7 ps after 6 delay buffers

The port-register gap is the largest distance from the mean arrival of a register that a port feeds or is fed by, with the port registers found as the clock-tree stage finds them for ``11_cts_skew.txt`` and the mean taken over the registers of the table, SRAMs and clock gates left out. In c0 the farthest is ``u_parser.margin[2]`` on ``core_clk`` (of 6,113 port registers) and ``u_fab_reset.first_n`` on ``fab_clk`` (of 2,186). At TT the gap is 28.9 and 8.8 ps, and at FF 25.6 and 8.7 ps. Sign-off run ``refx-c0`` reports 40.2 and 9.2 ps at SS, because it times on the parasitics of its own extraction, not on the router's. With the SS parasitics of that run read in place of the router's extraction, in a session outside the make target, ``u_parser.margin[2]`` arrives 40.3 ps after the ``core_clk`` mean and ``u_fab_reset.third_n`` 9.2 ps before the ``fab_clk`` mean, as in sign-off.

Area
----

Cell area counts standard cells only, without macros, fill, decap and tap cells (``hold_cells.rst``). The spare figures are those that the spares stage logs.

=============================  ==========================  ==========================  ================
Figure                         a0                          c0                          Change
=============================  ==========================  ==========================  ================
standard cells                 140,549                     117,827                     -22,722 (-16.2%)
standard-cell area (um2)       21,126.3                    19,665.0                    -1,461.3 (-6.9%)
spare cells                    67 groups of 4 units        67 groups, 236 units        -32 units
spare area (um2)               351.7 (2.01% of cell area)  309.7 (1.80% of cell area)  -42.0
=============================  ==========================  ==========================  ================

Power
-----

Power is at TT on the workload. The macro figure is split into the Liberty part of the instance table and the 30.0 mW that ``[power]`` of the limits file states for eight data macros at 3.0 mW and four tag macros at 1.5 mW, which the check adds to its total. The groups are those of ``power.rst``. The unit table below keeps six units of its flip-flop table and sums the others.

=================================  =======  =======  ======
Group (mW)                         a0       c0       Change
=================================  =======  =======  ======
SRAM macros, Liberty               34.31    24.63    -9.68
SRAM macros, stated figures        30.00    30.00    0
flip-flops, internal               16.70    11.38    -5.31
flip-flops, switching              1.80     1.63     -0.17
flip-flops, leakage                0.08     0.08     0
clock buffers                      9.35     7.17     -2.17
clock gates                        0.09     0.56     +0.48
repair buffers                     4.24     3.87     -0.38
port buffers                       0.65     0.71     +0.06
hold cells                         0.85     0.55     -0.30
spares                             0.34     0.30     -0.04
other logic                        6.44     5.67     -0.76
total                              104.83   86.56    -18.27
=================================  =======  =======  ======

Each data macro draws 2.01 to 2.06 mW of internal power in c0 and each tag macro 1.63 to 1.67 mW, against 2.70 mW for every macro in a0, because the clock pin is charged only in the cycles in which the gate is open. The c0 total is the instance table's 56.56 mW plus the stated 30.0 mW.

==============  =================  ==================  ==================  ======
Unit            Flops              Behind a gate       Total (mW)          Change
                                   a0 and c0           a0 and c0           (mW)
==============  =================  ==================  ==================  ======
bank arbiters   2,948              1,024 and 2,664     3.77 and 2.25       -1.52
banks           3,296              3,072 and 3,264     2.72 and 2.50       -0.22
wait queues     1,440              0 and 1,376         1.78 and 0.19       -1.59
block walkers   1,300              0 and 1,276         1.78 and 0.75       -1.03
return paths    1,516              1,024 and 1,472     1.96 and 1.72       -0.24
write intakes   4,576              4,096 and 4,544     1.41 and 0.92       -0.49
others          12,346 and 12,347  8,455 and 8,755     5.17 and 4.77       -0.39
total           27,422 and 27,423  17,671 and 23,351   18.58 and 13.10     -5.48
==============  =================  ==================  ==================  ======

The wait queues and block walkers, which had no gate in a0, account for nearly half of the saving in flip-flops. Among the others, the miss unit (2,308 flops, 256 behind a gate, 2.61 mW) and the consumer table (840 flops, none behind a gate, 1.25 mW) are still ungated in c0.

Wire length
-----------

The routed length of the regular nets was summed from the final DEFs, and for both it agrees with the total that the ECO stage logs (1,790,080 and 1,814,317 um).

==========================  ===========  ===========  ===============
Nets                        a0 (um)      c0 (um)      Change
==========================  ===========  ===========  ===============
clock nets                  95,929       109,683      +13,754
other signal nets           1,694,151    1,704,634    +10,483
all signal nets             1,790,080    1,814,317    +24,237 (+1.4%)
number of nets              141,357      118,948      -22,409
==========================  ===========  ===========  ===============

Layout run time
---------------

The whole runs were timed by ``time`` (``build/baseline_time.txt`` and ``build/c0/layout5_time.txt``, the build of layout 3 at commit 7cc10e7). The split by stage was read from the modification times of the stage logs, from the end of synthesis for a0 and from the start of ``make c0-layout`` for c0 (its end less the time that ``time`` gives), which reused a netlist synthesized earlier. Both ran the stages up to placement on CPUs 0-3 with four threads and the clock tree, routing, ECO and finish on CPUs 4-11 with eight.

=====================================  ===========================  ========================  ======
Span                                   a0                           c0                        Change
=====================================  ===========================  ========================  ======
whole make run                         4 min 29 s (a0 and b0, both  3 min 30 s (c0 only, no   not comparable
                                       synthesized)                 synthesis)
floorplan to clock tree                93 s                         103 s                     +10 s
routing                                48 s                         65 s                      +17 s
ECO                                    22 s                         21 s                      -1 s
finish and GDS                         19 s                         18 s                      -1 s
floorplan to GDS                       3 min 2 s                    3 min 27 s                +25 s
=====================================  ===========================  ========================  ======

Setup and hold slack by mode and corner, DRC markers
----------------------------------------------------

The figures are from the reports of the two sign-off runs of the clean ``make signoff`` of release 1.1, ``refx-a0`` and ``refx-c0``. The a0 figures are the same as in the report of run ``refx-a0`` that this table quoted first, whose recorded cell count, wire length and power are those of the clean build above. The c0 figures are the same as in the release run of ``c0`` (Sign-off of c0).

=============================  ==========  ==========  ======
Check                          a0          c0          Change
=============================  ==========  ==========  ======
setup slack, func, SS (ps)     +48.7       +23.8       -24.9
setup slack, func, TT (ps)     +181.6      +179.1      -2.5
setup slack, func, FF (ps)     +253.8      +248.7      -5.1
setup slack, shift, SS (ps)    +535.0      +561.3      +26.3
setup slack, shift, TT (ps)    +652.5      +671.7      +19.2
setup slack, shift, FF (ps)    +718.0      +735.2      +17.2
hold slack, func, SS (ps)      +21.6       +20.2       -1.4
hold slack, func, TT (ps)      +16.1       +18.0       +1.9
hold slack, func, FF (ps)      +8.2        +7.0        -1.2
hold slack, shift, SS (ps)     +20.0       +19.9       -0.1
hold slack, shift, TT (ps)     +16.1       +17.4       +1.3
hold slack, shift, FF (ps)     +4.1        +3.6        -0.5
DRC violations                 0           0           0
DRC stock markers              108,141     107,492     -649
=============================  ==========  ==========  ======

The worst setup path of c0, at SS in function mode, runs from the miss unit's fill entry into a write intake's counter, and its worst hold path, at FF in shift mode, is a hop from the beat FIFO into a fill beat buffer. The run record Sign-off of c0 traces both.

Sign-off of c0
--------------

Run ``refx-c0`` signs off layout 3 of c0 with ``SIGNOFF PASS`` (30 passed in the release run and in the clean ``make signoff`` of release 1.1). Its clock check puts the port registers within 40.2 ps of the mean arrival on ``core_clk`` and 9.2 ps on ``fab_clk`` at SS, against limits of 50 and 62.5 ps.

What was not measured
---------------------

The hold samples, the scan-hop tables and the split of hold cells between setup and hold passes in a stage were not repeated for c0, and neither was the clock-tree stage's own estimate of the hold hops. Hold cells are counted by the stage that first holds them. The clock arrivals and the port-register gap are read at SS, TT and FF with the router's extraction, not with the sign-off parasitics, which were read in their place only once, for the two registers that sign-off names. Power was read at TT on the workload only, without glitch power, and the SRAM figures are the Liberty's and the stated ones. The typical ``fab_clk`` register of c0 is a spare flop, so its path stands for the tree depth and not for a functional register.
