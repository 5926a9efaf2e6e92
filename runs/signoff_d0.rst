Sign-off of d0
==============

Layout 2 of ``d0`` was built by ``make d0-layout`` from the scripts of commit ad2a01b, with its GDS merged again by the script of commit 47d755b, which draws the SLVT cells. A clean clone of commit 185af04 rebuilt the same routed DEF byte for byte in 233 s. The whole run ``refx-d0`` (``signoff run signoff/refx-d0.toml -D stepping=d0 -j 6 --record``, from commit 47d755b on that build) took 95 minutes and ended ``SIGNOFF PASS``. Its figures are the ``refx-d0`` rows of ``runs/signoff.csv``. The lines below are copied from the run's log and reports under ``build/signoff/refx-d0``, with the clock-tree lines of each path left out and the build folder named ``build/``.

Verdict
-------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  placement    4 of 4 items passed, 145 s
   PASS  grid         7 of 7 items passed, 151 s
   PASS  crossings    6 of 6 items passed, 246 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  frozen       3 of 3 items passed, 332 s
   PASS  bench        16 of 16 items passed, 515 s
   PASS  lvs          7 of 7 items passed, 615 s
   PASS  macros       11 of 11 items passed, 678 s
   PASS  electrical   13 of 13 items passed, 779 s
   PASS  parasitics   3 of 3 items passed, 784 s
   PASS  corners      11 of 11 items passed, 789 s
   PASS  slack        36 of 36 items passed, 789 s
   PASS  rtl          7 of 7 items passed, 1128 s
   PASS  gatesim      24 of 24 items passed, 1319 s
   PASS  power        4 of 4 items passed, 1574 s
   PASS  ir           2 of 2 items passed, 1848 s
   PASS  routing      6 of 6 items passed, 2072 s
   PASS  drc          3 of 3 items passed, 2472 s
   PASS  mutants      2 of 2 items passed, 2613 s
   PASS  exceptions   3 of 3 items passed, 5692 s
   PASS  clocks       13 of 13 items passed, 5693 s
   PASS  constrained  19 of 19 items passed, 5693 s
   PASS  sdc          21 of 21 items passed, 5695 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS refx-d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run (``--release``, from commit 36f56ef, which commits those rows, on the same build) took 96 minutes and gave the same figures, but for the RTL simulation's run time:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS refx-d0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The seven goals, from the goals check:

.. code-block:: text

   bench_return_lines_per_kcycle pass 2109 (at least 2000)
   bench_write_lines_per_kcycle pass 1000 (at least 1000)
   bench_hit_latency_cycles pass 8 (at most 10)
   die_area_um2 pass 66470 (at most 66500)
   power_mw pass 104.92 (at most 110)
   cell_area_um2 pass 20064 (at most 21000)
   hold_slack_ns pass 0.007104 (at least 0.006)

Worst setup paths at SS
-----------------------

``core_clk``, function mode: the miss unit's address sum into a word of the request FIFO, a chain of full adders that the crossing bounds to one core period. Two hold cells of the clock-tree stage's repair (``hold62665`` and ``hold63599``, 59 ps) sit at its end, because the same D pin is also reached by a short path.

.. code-block:: text

   Startpoint: u_miss.sum_low[0]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_miss.u_request_fifo.g_word[3].word[29]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   15.0936    0.0568    0.0302    0.0302 ^ core_clk (in)
      ... 8 lines of the clock tree
                       0.0262    0.0009    0.3889 ^ u_miss.sum_low[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    2.7754    0.0434    0.0766    0.4655 v u_miss.sum_low[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    1.5811    0.0613    0.0381    0.5036 ^ _103384_/CON (FAx1_ASAP7_75t_SL)
        1    2.0012    0.0522    0.0326    0.5361 v _123457_/CON (FAx1_ASAP7_75t_SL)
        1    1.5209    0.0625    0.0341    0.5703 ^ _123459_/CON (FAx1_ASAP7_75t_SL)
        1    1.6223    0.0484    0.0300    0.6002 v _124951_/CON (FAx1_ASAP7_75t_SL)
        1    1.6651    0.0632    0.0375    0.6377 ^ _135939_/CON (FAx1_ASAP7_75t_SL)
        1    1.5561    0.0479    0.0297    0.6674 v _136506_/CON (FAx1_ASAP7_75t_SL)
        1    1.5375    0.0610    0.0362    0.7036 ^ _136508_/CON (FAx1_ASAP7_75t_SL)
        2    2.3299    0.0556    0.0349    0.7385 v _136509_/CON (FAx1_ASAP7_75t_SL)
        1    1.0187    0.0152    0.0290    0.7675 v remap61613/Y (AO21x1_ASAP7_75t_SL)
        1    0.8783    0.0202    0.0123    0.7798 ^ remap60895/Y (OAI21x1_ASAP7_75t_SL)
        2    1.8877    0.0213    0.0261    0.8059 ^ _140393_/Y (MAJx2_ASAP7_75t_SL)
        2    2.1146    0.0222    0.0133    0.8192 v remap26567/Y (OAI21x1_ASAP7_75t_SL)
        3    2.5053    0.0406    0.0205    0.8397 ^ _140397_/Y (OAI21x1_ASAP7_75t_SL)
        1    1.9793    0.0260    0.0144    0.8540 v remap29792/Y (OAI21x1_ASAP7_75t_SL)
        3   12.2477    0.0283    0.0337    0.8877 v remap26682/Y (OR2x6_ASAP7_75t_SL)
        1    0.6495    0.0118    0.0311    0.9188 v remap61743/Y (AO21x1_ASAP7_75t_SL)
        4    3.8891    0.0241    0.0321    0.9509 v remap61744/Y (MAJx2_ASAP7_75t_SL)
        2    1.6631    0.0331    0.0212    0.9721 ^ _140409_/Y (OAI21x1_ASAP7_75t_L)
        2    1.2589    0.0259    0.0111    0.9833 v remap26757/Y (AOI21x1_ASAP7_75t_SL)
        2    1.3320    0.0205    0.0316    1.0149 v _140416_/Y (OR3x1_ASAP7_75t_SL)
        2    1.5724    0.0178    0.0254    1.0402 v _140422_/Y (AO21x1_ASAP7_75t_SL)
        3    1.8417    0.0166    0.0354    1.0756 ^ _140424_/Y (XOR2x2_ASAP7_75t_SL)
        2    1.3773    0.0295    0.0307    1.1063 ^ hold62665/Y (HB1xp67_ASAP7_75t_L)
        1    0.7258    0.0187    0.0281    1.1344 ^ hold63599/Y (HB1xp67_ASAP7_75t_L)
                       0.0187    0.0001    1.1345 ^ u_miss.u_request_fifo.g_word[3].word[29]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
                                           1.1345   data arrival time

                                 0.8333    0.8333   clock core_clk (rise edge)
                                 0.0000    0.8333   clock source latency
      ... 9 lines of the clock tree
                       0.0128    0.0002    1.1937 ^ u_miss.u_request_fifo.g_word[3].word[29]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
                                -0.0300    1.1637   clock uncertainty
                                 0.0085    1.1722   clock reconvergence pessimism
                                -0.0293    1.1429   library setup time
                                           1.1429   data required time
   -------------------------------------------------------------------------------------
                                           1.1429   data required time
                                          -1.1345   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0084   slack (MET)

``fab_clk``, function mode: an AXI read ID into the beat FIFO's write pointer.

.. code-block:: text

   Startpoint: axi_rid[0] (input port clocked by fab_clk)
   Endpoint: u_miss.u_beat_fifo.wr_gray[2]$_DFF_P_
             (rising edge-triggered flip-flop clocked by fab_clk)
   Path Group: fab_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock fab_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.0812    0.0150    0.0039    0.0039 ^ fab_clk (in)
      ... 13 lines of the clock tree
                                 0.6900    1.0822 ^ input external delay
        1    3.3998    0.0190    0.0064    1.0887 ^ axi_rid[0] (in)
       11    6.9689    0.0125    0.0182    1.1069 ^ input18751/Y (BUFx12f_ASAP7_75t_SL)
        1    3.5919    0.0690    0.0478    1.1547 ^ hold55353/Y (HB1xp67_ASAP7_75t_L)
       10    6.5142    0.0263    0.0126    1.1673 v rebuffer192/Y (INVx6_ASAP7_75t_SL)
        1    0.8180    0.0163    0.0321    1.1994 v _090068_/Y (AO221x1_ASAP7_75t_SL)
        1    0.9132    0.0203    0.0197    1.2191 v _090069_/Y (OA331x1_ASAP7_75t_SL)
        1    1.1183    0.0200    0.0391    1.2581 v _090070_/Y (OA33x2_ASAP7_75t_SL)
       10   10.2038    0.0226    0.0310    1.2892 v remap29619/Y (AND2x6_ASAP7_75t_SL)
        4    2.6685    0.0369    0.0268    1.3159 ^ remap37769/Y (INVx1_ASAP7_75t_L)
        3    2.5258    0.0312    0.0270    1.3430 ^ remap40465/Y (OR3x1_ASAP7_75t_SL)
        1    1.5487    0.0141    0.0087    1.3517 v remap26420/Y (INVx2_ASAP7_75t_SL)
        2    1.1331    0.0345    0.0239    1.3756 v remap26421/Y (XOR2x1_ASAP7_75t_SL)
        1    0.5126    0.0162    0.0112    1.3867 ^ _138559_/Y (INVx1_ASAP7_75t_SL)
        2    1.0358    0.0136    0.0188    1.4056 ^ _138560_/Y (AND2x2_ASAP7_75t_SL)
        1    0.6022    0.0155    0.0221    1.4277 ^ _138561_/Y (AO32x1_ASAP7_75t_SL)
                       0.0155    0.0000    1.4277 ^ u_miss.u_beat_fifo.wr_gray[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.4277   data arrival time

                                 1.2500    1.2500   clock fab_clk (rise edge)
                                 0.0000    1.2500   clock source latency
      ... 13 lines of the clock tree
                       0.0189    0.0014    1.5880 ^ u_miss.u_beat_fifo.wr_gray[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.5530   clock uncertainty
                                 0.0000    1.5530   clock reconvergence pessimism
                                -0.0236    1.5294   library setup time
                                           1.5294   data required time
   -------------------------------------------------------------------------------------
                                           1.5294   data required time
                                          -1.4277   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1017   slack (MET)

Worst hold paths at FF
----------------------

Function mode, bank 3's line stage into its forward stage, one inverter between two registers on neighbouring leaves:

.. code-block:: text

   Startpoint: g_bank[3].u_bank.line_stage[126]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: g_bank[3].u_bank.forward_stage[126]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   14.9868    0.0273    0.0156    0.0156 ^ core_clk (in)
      ... 8 lines of the clock tree
                       0.0160    0.0018    0.2051 ^ g_bank[3].u_bank.line_stage[126]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    3.0671    0.0242    0.0366    0.2417 ^ g_bank[3].u_bank.line_stage[126]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2    7.5184    0.0407    0.0207    0.2624 v _101062_/Y (INVx1_ASAP7_75t_L)
                       0.0422    0.0041    0.2665 v g_bank[3].u_bank.forward_stage[126]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.2665   data arrival time

                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
      ... 9 lines of the clock tree
                       0.0186    0.0028    0.2649 ^ g_bank[3].u_bank.forward_stage[126]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2729   clock uncertainty
                                -0.0172    0.2558   clock reconvergence pessimism
                                 0.0036    0.2594   library hold time
                                           0.2594   data required time
   -------------------------------------------------------------------------------------
                                           0.2594   data required time
                                          -0.2665   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0071   slack (MET)

Shift mode, the same pair of registers, since the two modes time a pair within one domain on the same clock path:

.. code-block:: text

   Startpoint: g_bank[3].u_bank.line_stage[126]$_DFF_P_
               (rising edge-triggered flip-flop clocked by test_clk)
   Endpoint: g_bank[3].u_bank.forward_stage[126]$_DFF_P_
             (rising edge-triggered flip-flop clocked by test_clk)
   Path Group: test_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock test_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   14.9868    0.0273    0.0156    0.0156 ^ core_clk (in)
      ... 8 lines of the clock tree
                       0.0160    0.0018    0.2051 ^ g_bank[3].u_bank.line_stage[126]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    3.0671    0.0242    0.0366    0.2417 ^ g_bank[3].u_bank.line_stage[126]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2    7.5184    0.0407    0.0207    0.2624 v _101062_/Y (INVx1_ASAP7_75t_L)
                       0.0422    0.0041    0.2665 v g_bank[3].u_bank.forward_stage[126]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.2665   data arrival time

                                 0.0000    0.0000   clock test_clk (rise edge)
                                 0.0000    0.0000   clock source latency
      ... 9 lines of the clock tree
                       0.0186    0.0028    0.2649 ^ g_bank[3].u_bank.forward_stage[126]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2729   clock uncertainty
                                -0.0172    0.2558   clock reconvergence pessimism
                                 0.0036    0.2594   library hold time
                                           0.2594   data required time
   -------------------------------------------------------------------------------------
                                           0.2594   data required time
                                          -0.2665   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0071   slack (MET)

Port registers, clocks, IR drop, power, DRC and LVS
---------------------------------------------------

.. code-block:: text

   port_skew/func/SS/core_clk pass 0.026707 ns (at most 0.041665), u_xbar.g_bank[3].u_arbiter.op_line[0]$_DFF_P_/CLK at 0.4054, mean 0.3787; 0 of 6110 port registers over
   port_skew/func/SS/fab_clk pass 0.0086736 ns (at most 0.0625), u_miss.u_beat_fifo.g_word[6].word[51]$_DFF_P_/CLK at 0.359, mean 0.3677; 0 of 2188 port registers over
   slew/func/TT pass 40.051 ps (at most 60), g_bank[1].u_bank.ret_data[197]$_DFF_P_/CLK; 0 of 27660 pins over
   drop/VDD pass 1.4417 % (at most 3), 10.1 mV at g_bank[2].u_bank.u_tag.u_tag (350.516, 66.192)
   drop/VSS pass 1.4171 % (at most 3), 9.92 mV at g_bank[3].u_bank.u_tag.u_tag (425.676, 65.808)
   total pass 104.9 mW on the run test=workload,seed=1,period_ns=0.8333,stepping=b0, mode func, corner TT
   period/core_clk pass the workload test=workload,seed=1,period_ns=0.8333,stepping=b0 runs core_clk at 0.8334 ns, and the mode func signs it off at 0.8333 ns
   deck pass ran 258 rules; markers in build/signoff/refx-d0/drc/violations.txt
   gds/cells pass 0 cells differ between the GDS and the database
   shorts pass 0 shorts
   opens pass 0 of 125175 nets open

The DRC figures of the report give 0 violations beyond the stock classes and 109,573 stock markers (``c0``: 107,492).
