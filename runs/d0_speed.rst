Stepping d0: c0 at 1.2 GHz
==========================

Stepping ``d0`` runs the core clock at 833.3 ps with ``c0``'s RTL, ``a0``'s outline and pins, and the port budgets at the share of the period that they have at 1.0 GHz. This record covers the diagnosis of ``c0`` at the new period, the fixes that followed, and the layouts that were judged.

Diagnosis
---------

``c0``'s RTL was synthesized, placed and routed with ``c0``'s settings at the 1.2 GHz constraints twice: once with LVT cells alone (``make d0-lvt-route``, settings ``flow/d0_lvt.tcl``) and once with SLVT logic cells allowed in synthesis and repair (layout 1 of ``d0``, ``make d0-layout`` at commit 40b3998 with the finish stage's fill of each implant). Flip-flops, clock gates and the clock tree are LVT in both. The synthesized netlist's worst slack with ideal clocks and fanout wires was -148.6 ps with LVT and -99.3 ps with SLVT.

The paths were sorted into classes by their start and end registers with ``make d0-path-classes`` (``scripts/path_classes.tcl`` and ``scripts/path_classes.py``), which takes the worst path of every endpoint within 150 ps of failing at the slow corner. The fill path starts in the miss unit. Tag to data stays inside one bank. The return bus starts at a bank and ends at a port. The grant and round-robin loop ends in an arbiter or a bank from anywhere else, and so takes in the write intakes' offers, the consumer counts that protect a way and the line-select cones of the operation bus. Paths that start at a write intake's line registers would be the write bus, and none came within 150 ps. Crossing FIFOs are paths between the clocks or into the FIFO words, including the miss unit's address sums, which the crossing bounds to one core period.

Endpoints below 0 ps, and the worst slack of each class in ps, at placement with ideal clocks and after the clock tree with propagated clocks (placement parasitics in both):

==========================  ===============  ===============  ===============  ===============
Class                       LVT, placement   LVT, tree        SLVT, placement  SLVT, tree
==========================  ===============  ===============  ===============  ===============
port inputs and outputs     1 (-49.0)        16 (-86.0)       0 (+17.5)        3 (-17.5)
crossing FIFOs              28 (-67.1)       43 (-86.0)       0 (+18.5)        5 (-3.2)
fill path                   38 (-28.9)       483 (-90.2)      0 (+10.4)        1 (-6.3)
tag to data                 262 (-99.4)      158 (-123.8)     0 (+6.1)         6 (-36.0)
return bus                  0 (+65.1)        0 (+29.9)        0 (+84.8)        0 (+40.0)
grant and round-robin loop  123 (-76.1)      422 (-121.8)     0 (+4.0)         8 (-32.5)
gate check and wake-up      19 (-60.5)       49 (-79.7)       0 (+10.7)        0 (+1.2)
other                       4 (-9.4)         4 (-26.4)        0 (+25.4)        1 (-0.5)
==========================  ===============  ===============  ===============  ===============

The worst path of each class after the tree, split into cell delay, wire delay and clock skew (capture less launch latency), in ps:

==========================  ===================================  ===================================
Class                       LVT: cells, wire, skew (cells)       SLVT: cells, wire, skew (SLVT cells)
==========================  ===================================  ===================================
port inputs and outputs     299.1, 193.1, - (11)                 367.0, 24.7, - (6 of 10)
crossing FIFOs              715.3, 102.7, -24.7 (25)             386.4, 174.6, -169.7 (16 of 16)
fill path                   517.6, 121.6, -199.9 (19)            427.0, 127.3, -202.8 (18 of 18)
tag to data                 553.8, 277.2, -46.9 (17)             448.2, 278.9, -49.2 (16 of 17)
return bus                  494.6, 189.7, -59.7 (12)             479.3, 179.6, -66.9 (16 of 18)
grant and round-robin loop  672.0, 179.7, -12.6 (22)             534.7, 100.5, -151.8 (19 of 19)
gate check and wake-up      705.2, 118.1, -50.5 (17)             662.8, 90.2, -46.2 (7 of 19)
other                       692.4, 90.9, -50.1 (17)              619.1, 104.6, -41.5 (25 of 25)
==========================  ===================================  ===================================

Three things stand out. The logic classes (grant loop, tag to data, gate check, crossings) are 500 to 700 ps of cells, so at 833.3 ps less 30 ps of uncertainty, the OCV derate and a flop's setup they need faster cells, and wire is a fifth of a path or less except on tag to data, whose 280 ps cross a bank's channel from the tag macro to the data macros. With SLVT the worst paths after the tree end on clock-gate enables (the line gates of the arbiters and the miss unit's beat-0 gates), whose clock arrives 150 to 200 ps ahead of the registers because the gate sits above its branch of the tree. That is the same skew as in ``c0``, where it cost nothing at 1.0 GHz. Note that the tag to data path keeps the 280 ps of wire with either flavor, which SLVT cannot shorten.

With LVT alone the block missed setup by 123.8 ps after the tree (1,174 failing endpoints) and by 147.3 ps after repair on global routes (1,723), and the route stage stopped there. With SLVT it missed by 36.0 ps after the tree (25 endpoints), and repair on global routes closed it. Every class was closed by SLVT alone, with 8.6% of the placed cells and 10.8% of the routed logic cells in SLVT, well within the 35% that the specification allows. No RTL change, floorplan change or change of the clock tree was needed for setup.

Sign-off of layout 1 (``signoff run signoff/refx-d0.toml -D stepping=d0 --only slack,electrical``, run ``d0-diag-slack``) passed all 36 slack items and 13 electrical items:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 656 s
   figures: period_ns=0.8333 setup_slack_ns=0.008379 hold_slack_ns=0.000357

The worst setup paths at SS were a miss-unit address sum into a request FIFO word (+8.4 ps against the crossing's 833.3 ps bound), the tag macro of bank 2 into its data gate's enable (+18.4 ps) and a write intake's head into bank 2's arbiter (+20.2 ps). Power on the workload at TT was 104.88 mW (run ``d0-diag-power``). Hold at FF was +0.4 ps in both modes, on the write data of bank 0's high data macro, against the 6 ps goal.

Hold
----

The routed ``c0`` met hold narrowly at FF (+7.0 and +3.6 ps) because each repair aims at a small margin: 2 ps in function mode and 10 ps for the shift-only ends. The timer of the extraction read the SRAM write-data ends of layout 1 1.6 ps better than sign-off, and the shift-only ends of ``c0`` 6.4 ps better. Layout 2 therefore repairs hold on the extracted route to 9 ps in function mode (``extracted_hold_margin``) and 14 ps in shift, and leaves the tree and global-route stages at 2 ps, where the estimate is less exact. The repair may size cells and add delay cells only where setup keeps its slack.

Sign-off of layout 2 (commit ad2a01b, run ``d0-l2-timing``, ``--only slack,electrical,clocks``):

==============================  ========================  ========================
Slack (ps)                      Layout 1                  Layout 2
==============================  ========================  ========================
setup, func, SS / TT / FF       +8.4 / +142.6 / +198.4    +8.4 / +144.3 / +198.0
hold, func, SS / TT / FF        +23.9 / +17.4 / +0.4      +23.8 / +21.0 / +7.1
hold, shift, SS / TT / FF       +23.0 / +16.9 / +0.4      +24.5 / +18.3 / +7.1
standard-cell area (um2)        19,838.0                  20,064.3
==============================  ========================  ========================

Slack by path class at sign-off
-------------------------------

``make d0-signoff-classes`` sorts sign-off's own timing table (every endpoint of function mode at SS, ``timing/func/SS/sta.tsv`` of the run) into the same classes. The worst slack of each class in ps, and the endpoints under 50 and 100 ps, for ``c0`` at 1.0 GHz (run ``refx-c0`` of the release 1.1 ``make signoff``) and ``d0`` at 1.2 GHz (run ``refx-d0`` on layout 2):

==========================  ====================  ====================
Class                       c0: worst, <50, <100  d0: worst, <50, <100
==========================  ====================  ====================
port inputs and outputs     +30.6, 9, 47          +35.0, 6, 46
crossing FIFOs              +101.1, 0, 0          +8.4, 2, 162
fill path                   +23.8, 87, 1,153      +33.9, 10, 150
tag to data                 +30.4, 4, 148         +18.3, 18, 279
return bus                  +157.3, 0, 0          +86.6, 0, 5
write bus                   +733.8, 0, 0          +562.1, 0, 0
grant and round-robin loop  +87.7, 0, 8           +20.2, 47, 1,034
gate check and wake-up      +56.7, 0, 39          +41.8, 4, 144
other                       +76.1, 0, 2           +25.7, 12, 143
==========================  ====================  ====================

The crossing class is now the tightest. Its worst path is the miss unit's address sum into a request FIFO word, whose wire and logic the crossing bounds to one core period, 833.3 ps in place of 1 ns. The fill path, the worst class of ``c0``, gained 10 ps, because its cells are now partly SLVT while its clocking is unchanged.

Sign-off of layout 2
--------------------

The whole run ``refx-d0`` on layout 2 (commit 47d755b, recorded) said SIGNOFF PASS with 29 checks passed and all seven goals met, in 95 minutes (Sign-off of d0). Its first attempt, on the same layout before commit 47d755b, failed LVS on 40,934 cells, because the GDS merge read the LVT cells' layout alone and left the SLVT cells drawn from their abstracts. The merge now reads both flavors, and a layout comparison of ``c0``'s GDS from the old and the new script found them equal. That run was stopped, and the recorded run started on the new GDS. The first release run of ``d0`` was killed by the kernel after 18 minutes, when a second whole run started by mistake on the same machine took the memory, and it was started again from the beginning. The release run (``--release``, commit 36f56ef, on the same build) then said SIGNOFF PASS with 30 checks passed and record 20 of 20, every figure equal to the recorded run's but the RTL simulation's run time.

Stepping d0 against c0
----------------------

``c0`` is layout 3 at 1.0 GHz, from the clean build of release 1.1 and its run ``refx-c0``. ``d0`` is layout 2 at 1.2 GHz and its run ``refx-d0``. Unless a row says otherwise, the tables come from ``make layout-tables STEPPING=c0`` (with ``TABLES_BUILD_ROOT`` at the release 1.1 build) and ``make layout-tables STEPPING=d0``, and slack from the two sign-off reports.

=====================================  ============================  ============================
Figure                                 c0 (1.0 GHz)                  d0 (1.2 GHz)
=====================================  ============================  ============================
setup, func, SS / TT / FF (ps)         +23.8 / +179.1 / +248.7       +8.4 / +144.3 / +198.0
setup, shift, SS / TT / FF (ps)        +561.3 / +671.7 / +735.2      +548.8 / +662.7 / +724.8
hold, func, SS / TT / FF (ps)          +20.2 / +18.0 / +7.0          +23.8 / +21.0 / +7.1
hold, shift, SS / TT / FF (ps)         +19.9 / +17.4 / +3.6          +24.5 / +18.3 / +7.1
SLVT share of logic cells              0.0%                          10.5% (13,000 of 124,068)
SLVT, west end and east end            0.0%                          3.0% and 4.4%
SLVT, macro groups west and east       0.0%                          13.7% and 14.4%
SLVT, center                           0.0%                          9.2%
standard cells, placed                 117,827                       124,068
cells synthesized                      87,240                        86,812
standard-cell area (um2)               19,665                        20,064
HB hold cells (um2)                    9,322 (638.4)                 15,031 (1,017.2)
hold<N> cells, share of cell area      9,666, 3.4%                   15,046, 5.1%
hold chains ending on SI, on D         1,628 and 7,624 pins          4,671 and 8,215 pins
hold chains ending on SRAM wd_in       998                           992
hold<N> cells placed by tree, route,   5,699, 2,440, 1,527           6,713, 3,371, 4,962
ECO stage
``core_clk`` buffers (BUFx12, BUFx24)  2,259 (2,114, 145)            2,231 (2,094, 137)
``fab_clk`` buffers                    178                           128
``core_clk`` leaves, mean fanout       1,817, 13.8                   1,705, 14.6
``core_clk`` arrival, SS / TT / FF     363.5 / 273.7 / 223.1         378.7 / 286.2 / 233.8
(ps, sign-off mean)
``fab_clk`` arrival, SS / TT / FF      344.9 / 257.5 / 206.6         367.7 / 274.4 / 219.6
(ps, sign-off mean)
port-register gap, SS, core / fab      40.2 / 9.2 (limit 50 / 62.5)  26.7 / 8.7 (limit 41.7 / 62.5)
(ps, sign-off)
power on the workload, TT (mW)         86.56                         104.92
routed wire, clock and other (um)      109,683 and 1,704,634         106,486 and 1,674,589
DRC markers beyond the stock classes   0 (107,492 stock)             0 (109,573 stock)
layout, synthesis to GDS               3 min 30 s without synthesis  3 min 53 s with synthesis
                                       (layout 3)                    (clean clone, a sign-off run
                                                                     on the machine)
=====================================  ============================  ============================

Power by group at TT, in mW:

===========================  =====  ======  ======
Group                        c0     d0      Change
===========================  =====  ======  ======
SRAM macros, Liberty         24.63  29.09   +4.46
SRAM macros, stated figures  30.00  36.00   +6.00
flip-flops                   13.10  15.66   +2.56
clock buffers                7.17   9.63    +2.46
other logic                  5.67   6.72    +1.05
repair buffers               3.87   4.98    +1.11
port buffers                 0.71   0.94    +0.23
hold cells                   0.55   0.89    +0.34
clock gates                  0.56   0.65    +0.09
spares                       0.30   0.35    +0.05
total                        86.56  104.92  +18.36
===========================  =====  ======  ======

Nearly all of the rise is the 20% higher clock rate on the same switching per cycle. Leakage rises from 1.73 to 1.93 mW, of which the SLVT logic takes most (other logic 0.06 to 0.16 mW, repair buffers 0.02 to 0.12 mW). The hold cells grow by 5,700, of which 3,400 come from the ECO stage's wider margins and end mostly on scan inputs, where the 14 ps shift margin pads links that met the old 10 ps narrowly. Their area (380 um2 more) is most of the 399 um2 by which ``d0``'s cell area exceeds ``c0``'s. Scaled by the clock rate alone, ``c0`` would draw 103.9 mW. The core clock arrives 14.7 ps later at SS than in ``c0`` (376.1 against 361.4 ps at the flops), with fewer buffers and leaves. From the tables of ``make layout-tables`` on both layouts (Clock tree cells, Clock arrival and slew): ``d0``'s tree puts 24,629 of its 25,447 registers 8 cells from the port and 275 at 7, where ``c0``'s puts 19,615 at 8 and 4,295 at 7, so the mean depth is 8.01 cells against 7.89, about 5 ps at the 31 to 44 ps of a stage; the wire share of the insertion rose from 20% to 21%, about 7 ps. Why the tree builder made a deeper tree from ``d0``'s placement with ``c0``'s tree settings was not traced, and about 3 ps are not accounted for. ``fab_clk`` arrives 20.1 ps later for a reason that was traced: the tree stage lengthens the delay chain ahead of the ``fab_clk`` tree until its mean latency is within 15 ps of ``core_clk``'s, and it took 8 BUFx4 in ``d0`` against 6 in ``c0``. The port registers lie within 26.7 ps of the mean, against 40.2 ps in ``c0``, where the SRAM gates hung above leaves delayed the parser's registers.

At the ports
------------

``make d0-compare`` (``scripts/port_compare.mk``, ``scripts/port_compare.py``) runs the locked bench, unchanged, on three designs: ``d0``'s routed netlist, ``c0``'s RTL and ``c0``'s routed netlist, each netlist with the kit's cell models, in four states from the unknown state and without timing paths. A generated trace module, bound to ``refx``, prints every one of the block's 92 ports once a cycle of each clock, at the falling edge after every other event of that time step. It runs the twelve bench runs of ``d0``'s design file (``+period_ns=0.8333``) and the twelve of ``c0``'s (the bench's default period of 1 ns), and compares ``d0``'s netlist with each of the other two, line by line: a bit known in both must be equal, and a bit unknown in one design alone passes only in the first 8 cycles of its clock. ``scan_out`` is left out, since the RTL ties it low and in each layout it is the last flop of a chain. ``make d0-compare-bad`` sees the comparison fail on a trace with one known bit of ``cp0_ret_data`` flipped, a trace cut short, a log without the bench's pass line, and the good pair of run 2 judged with the unknown allowed for 3 cycles alone.

On layout 2 of ``d0`` and layout 3 of ``c0`` (the routed netlists of this build, the same files as the release 1.2 build's), from commit b7a1a96, in 80 seconds on four cores:

.. code-block:: text

   port_compare: PASS: 48 comparisons equal at every port but scan_out

==========================================  ===========  ======================  ====================
Comparison                                  Runs         Core and fabric cycles  Unknown in one alone
==========================================  ===========  ======================  ====================
``d0`` netlist against ``c0`` RTL           12, d0 list  70,299 and 46,789       ``cfg_sts_valid`` in ``d0``, core cycle 3 (12 runs) and fabric cycle 2 (8 runs)
``d0`` netlist against ``c0`` RTL           12, c0 list  67,693 and 54,063       the same, core cycle 3 and fabric cycle 2 (12 runs each)
``d0`` netlist against ``c0`` netlist       12, d0 list  70,299 and 46,789       none
``d0`` netlist against ``c0`` netlist       12, c0 list  67,693 and 54,063       none
==========================================  ===========  ======================  ====================

The one unknown is ``cfg_sts_valid`` in ``d0``'s netlist at core cycle 3 and fabric cycle 2, near the start of a run, where the RTL reads 0; ``c0``'s netlist holds it unknown there too. A probe, run by hand and not committed, traced it on run 2 of the ``c0`` list (``+test=latency +seed=2``), with ``d0``'s routed netlist and ``c0``'s RTL, by printing the core reset synchronizer's three stages, the status register's ``word_valid`` and the inputs of its next-state logic at each edge of the first eight core cycles. Core cycle 3 is the falling edge after the second rising edge of ``core_clk``, before the synchronizer's third stage has been clocked, so the core domain's reset is still unknown in both designs; the interface puts the logic into reset only three edges after the pin falls (Reference exchange interface, Clocks, resets and modes). At the second rising edge the RTL's ``if (rst)`` on that unknown reset, and its ``else if (status_take)`` on an unknown request, both take their ``else`` branch in the simulator, and ``cfg_sts_ready``, already high from the bench, loads ``word_valid`` with 0, so ``cfg_sts_valid = word_valid & ~rst`` reads 0. In the netlist the same choices are gates, which give an unknown from unknown selects, so ``word_valid`` stays unknown; at the third rising edge the reset becomes known, and the output's NOR gate, which takes the reset, reads 0 at core cycle 4, one sample after the RTL. The difference is thus the RTL simulation's optimism on an unknown ``if`` condition before the reset has reached the logic, not a difference of the designs; the fabric sample at cycle 2 falls in the same interval. With the runs' mid-run resets included, no other bit of any port differs in any run. CI runs the same comparison on the placed netlists of ``c0`` and ``d0`` (``make d0-compare-ci``), with the same result on this build.

As a probe, by hand and not committed, the comparison was run on the routed netlist of ``a0``, whose function lacks ``b0``'s two changes, against ``d0``'s routed netlist over the ``d0`` list: runs 3, 4 and 5 fail the bench itself (a status word and a release before its mark), and run 8 (``parser``) passes the bench but differs at ``cfg_sts_data`` in fabric cycle 347; the eight other runs are equal at every port. The comparison thus sees a difference that the bench's own checks let pass there.

What was not run
----------------

No RTL change, no change to the floorplan, the pins or the clock tree's settings, and no Vt swap after routing were tried, because the block met every target without them. The per-class figures of the flow's own extraction are not used for the routed block, because they read setup 30 to 40 ps better than sign-off on both steppings. ``d0`` lists exactly ``c0``'s RTL files, so the comparison at the ports (above) sets ``d0``'s netlists against ``c0``'s RTL and routed netlist; it does not compare the synthesized netlist of ``d0``, which is proved equivalent to the RTL, and it runs every netlist from the unknown state only, where sign-off's gate-level check also runs three random starts and one of all ones. The netlists of ``d0`` were proved equivalent to that RTL, and the bench passes on them.
