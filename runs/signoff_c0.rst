Sign-off of c0
==============

Layout 3 of ``c0`` was built by ``make c0-layout`` from the scripts of commit 85de266, and its whole run ``refx-c0`` (``signoff run signoff/refx-c0.toml -D stepping=c0 -j 6 --record``, from commit 7cc10e7 on that build) took 80 minutes and ended ``SIGNOFF PASS``. Its figures are the ``refx-c0`` rows of ``runs/signoff.csv``. The lines below are copied from the run's log and reports under ``build/signoff/refx-c0``.

Verdict
-------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  placement    4 of 4 items passed, 116 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  crossings    6 of 6 items passed, 264 s
   PASS  frozen       3 of 3 items passed, 424 s
   PASS  equiv        6 of 6 items passed, 462 s
   PASS  coverage     3 of 3 items passed, 476 s
   PASS  bench        16 of 16 items passed, 651 s
   PASS  lvs          7 of 7 items passed, 654 s
   PASS  parasitics   3 of 3 items passed, 749 s
   PASS  electrical   13 of 13 items passed, 749 s
   PASS  slack        36 of 36 items passed, 752 s
   PASS  corners      11 of 11 items passed, 752 s
   PASS  macros       11 of 11 items passed, 940 s
   PASS  rtl          7 of 7 items passed, 996 s
   PASS  power        4 of 4 items passed, 1297 s
   PASS  gatesim      24 of 24 items passed, 1423 s
   PASS  ir           2 of 2 items passed, 1642 s
   PASS  routing      6 of 6 items passed, 2060 s
   PASS  drc          3 of 3 items passed, 2345 s
   PASS  mutants      2 of 2 items passed, 2502 s
   PASS  exceptions   3 of 3 items passed, 4451 s
   PASS  constrained  19 of 19 items passed, 4452 s
   PASS  clocks       13 of 13 items passed, 4452 s
   PASS  sdc          21 of 21 items passed, 4454 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS refx-c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run (``--release``, from commit 246378b, which commits those rows, on the same build) took 71 minutes and gave the same figures:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS refx-c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Worst setup paths at SS
-----------------------

``core_clk``, function mode, the fill path from the miss unit's fill entry into a write intake's counter. The launch register is clocked at 395.0 ps and the capture register at 327.9 ps, so the path gives 67 ps to the clock tree beside its 812 ps of logic and wire:

.. code-block:: text

   Startpoint: u_miss.fill_entry[0]$_DFFE_PP_
   Endpoint: g_port[2].u_port.u_write_intake.count[2]$_DFF_P_
   Path Group: core_clk
   Path Type: max
        1   16.6947    0.0620    0.0333    0.0333 ^ core_clk (in)
                       0.0275    0.0023    0.3950 ^ u_miss.fill_entry[0]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
        3    3.8589    0.0253    0.0620    0.4570 ^ u_miss.fill_entry[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
                       0.0271    0.0000    1.2687 ^ g_port[2].u_port.u_write_intake.count[2]$_DFF_P_/D (SDFHx3_ASAP7_75t_L)
                                           1.2687   data arrival time
        1   16.1269    0.0600    0.0292    1.0292 ^ core_clk (in)
                       0.0261    0.0023    1.3279 ^ g_port[2].u_port.u_write_intake.count[2]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
                                -0.0300    1.2979   clock uncertainty
                                 0.0188    1.3168   clock reconvergence pessimism
                                -0.0243    1.2924   library setup time
                                           1.2924   data required time
                                          -1.2687   data arrival time
                                           0.0238   slack (MET)

``fab_clk``, function mode, the read ID into the clock gate of a beat FIFO word:

.. code-block:: text

   Startpoint: axi_rid[0] (input port clocked by fab_clk)
   Endpoint: u_miss.u_beat_fifo.g_word[7].u_gate.u_icg
   Path Group: fab_clk
   Path Type: max
        1    2.0482    0.0149    0.0039    0.0039 ^ fab_clk (in)
                       0.0260    0.0020    0.3699 ^ u_miss.u_beat_fifo.g_word[1].word[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.6900    1.0599 v input external delay
        1    3.4057    0.0185    0.0061    1.0660 v axi_rid[0] (in)
                       0.0318    0.0037    1.2826 ^ u_miss.u_beat_fifo.g_word[7].u_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_L)
                                           1.2826   data arrival time
        1    1.9118    0.0145    0.0033    1.2533 ^ fab_clk (in)
                       0.0378    0.0047    1.4520 ^ u_miss.u_beat_fifo.g_word[7].u_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_L)
                                -0.0350    1.4170   clock uncertainty
                                 0.0000    1.4170   clock reconvergence pessimism
                                -0.0891    1.3278   library setup time
                                           1.3278   data required time
                                          -1.2826   data arrival time
                                           0.0452   slack (MET)

Worst hold paths at FF
----------------------

Function mode, an AXI read data bit into its beat FIFO word:

.. code-block:: text

   Startpoint: axi_rdata[76] (input port clocked by fab_clk)
   Endpoint: u_miss.u_beat_fifo.g_word[1].word[76]$_DFF_P_
   Path Group: fab_clk
   Path Type: min
        1    1.9936    0.0077    0.0018    0.0018 ^ fab_clk (in)
                       0.0144    0.0016    0.1916 ^ u_miss.u_beat_fifo.g_word[1].word[114]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.1916 v input external delay
        1    2.1215    0.0078    0.0019    0.1935 v axi_rdata[76] (in)
                       0.0125    0.0000    0.2416 v u_miss.u_beat_fifo.g_word[1].word[76]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.2416   data arrival time
        1    2.1240    0.0079    0.0021    0.0021 ^ fab_clk (in)
                       0.0167    0.0021    0.2211 ^ u_miss.u_beat_fifo.g_word[1].word[76]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2291   clock uncertainty
                                 0.0000    0.2291   clock reconvergence pessimism
                                 0.0055    0.2346   library hold time
                                           0.2346   data required time
                                          -0.2416   data arrival time
                                           0.0070   slack (MET)

Shift mode, a beat FIFO word into the beat-0 buffer of a miss entry, which only the test clock on both clock ports times:

.. code-block:: text

   Startpoint: u_miss.u_beat_fifo.g_word[6].word[12]$_DFF_P_
   Endpoint: u_miss.g_beat0[14].line[12]$_DFF_P_
   Path Group: test_clk
   Path Type: min
        1    1.9936    0.0077    0.0018    0.0018 ^ fab_clk (in)
                       0.0185    0.0017    0.1945 ^ u_miss.u_beat_fifo.g_word[6].word[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.9016    0.0179    0.0337    0.2282 ^ u_miss.u_beat_fifo.g_word[6].word[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0263    0.0053    0.2600 v u_miss.g_beat0[14].line[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.2600   data arrival time
        1   17.1497    0.0305    0.0202    0.0202 ^ core_clk (in)
                       0.0105    0.0008    0.2452 ^ u_miss.g_beat0[14].line[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2532   clock uncertainty
                                 0.0000    0.2532   clock reconvergence pessimism
                                 0.0032    0.2563   library hold time
                                           0.2563   data required time
                                          -0.2600   data arrival time
                                           0.0036   slack (MET)

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure in run refx-c0
   * - slack, function mode, setup SS / TT / FF
     - +23.8 / +179.1 / +248.7 ps
   * - slack, function mode, hold SS / TT / FF
     - +20.2 / +18.0 / +7.0 ps
   * - slack, shift mode, hold SS / TT / FF
     - +19.9 / +17.4 / +3.6 ps
   * - clocks
     - slew 33.6 ps at TT (at most 60), at ``g_bank[1].u_bank.look_gen[1]``; port registers within 40.2 ps of the mean on ``core_clk`` (at most 50, the parser's ``margin`` registers) and 9.2 ps on ``fab_clk`` (at most 62.5), at SS
   * - IR drop
     - 1.21% on VDD (8.45 mV at bank 2's tag macro), 1.19% on VSS (8.33 mV at bank 3's tag macro), at most 3%
   * - power, workload at TT
     - 86.56 mW (goal at most 97.0): 54.63 mW in the macros, 30.0 of it the stated figures, 7.74 mW in the clock network
   * - cell area
     - 19,665 um2 (goal at most 20,000), 117,827 placed cells
   * - DRC
     - 0 violations; 258 rules on 143 of 714 windows, 107,492 markers in the classes that stock blocks break too
   * - LVS and routing
     - 0 opens of 118,950 nets, 0 shorts, 0 router violations, every n-well tapped, every port labelled
   * - frozen against ``a0``'s DEF
     - pins, pin order and outline: 0 changes
   * - mutants, coverage
     - 29 of 30 and 19 of 20 caught; 100% of lines, 98.8% of branches
