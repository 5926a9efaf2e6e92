Read turns, stale intake entries and the offer registers
========================================================

Five faults were found in the RTL of every stepping and in the four-state check of ``b0``, and a sixth, a read kept out by its own port's fills, in the RTL of every stepping; each stepping is laid out again with the mends. This record gives each fault's cause and mend, the trials that decided the offer stage and the arbiter, and the layouts that followed. The mends are in ``rtl/`` for ``a0`` and ``b0`` and in ``rtl/c0/`` for ``c0`` and ``d0``.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - a lower port's misses starve higher ports' reads of the same bank
     - A read is eligible only while its bank has a free miss entry. Under sustained misses that holds just after a fill's grant, which set the pointer past every read, so the next read grant always went to the lowest-numbered port.
     - A read turn beside the pointer, moved by read grants alone, orders the reads when the pointer has passed every requester. The fill and the sweep still wait at most 9 grants.
   * - a line or mark of a slot's old picture acts on the new one
     - The intake took a line's generation from the slot table at its head, and a mark carried no picture.
     - Each intake entry has a stale bit, set on the edge on which a description of its slot is taken. A stale entry is dropped at the head.
   * - a port's operation for a busy bank is passed over
     - The offer register moved to the next buffer entry in every cycle, granted or not, so the bank's round robin saw the operation only when the rotation reached it.
     - The offer holds its operation until the bank grants it, but for the cycle after its bank grants a two-cycle operation to another requester, when the bank grants nothing, a one-line operation of the buffer is shown instead.
   * - three reading ports return fewer than two lines a cycle
     - The offer register had moved on from operations that could have been granted.
     - The same mend. The bench measures the three-port figure beside the four-port one.
   * - b0's four-state check simulated a0
     - ``make signoff`` ran ``make checks`` for ``b0`` without its RTL.
     - ``make b0-checks`` passes the patched RTL and checks that its late fill flag starts unknown and is known after the reset.

Each fault has a test that failed on the RTL before the mends and passes after them. On ``a0``'s RTL at seed 1 the failures were: ``read_turns``, port 1 waited 1,931 cycles beside port 0's misses (limit 500, 185 after); ``redescribe``, the old pair came back for the new picture's read, and the new picture's read returned before its own mark; ``busy_bank``, a block of port 3 took 396 cycles from its first line to its last (limit 150, 34 after); the workload's three-port phase, 1,883 lines a kcycle (limit 2,000). The new tests run chained behind existing ones (``+test=latency,busy_bank``, ``misses,read_turns``, ``resets,redescribe``), since sign-off allows 12 bench runs. The bad case ``xprop_b0_unpatched`` (the ``a0`` RTL with ``b0``'s check) fails at elaboration, as it must.

The offer stage and the arbiter
-------------------------------

Holding the offer cost the four-port workload, because a port waited on a bank that could not grant it, and the first arbiter mend broke the sweep's bound. Every variant was run on the bench's workload, seed 1, ``a0``'s RTL, and the figures are returned lines a kcycle with four and three ports reading:

============================================================================  ==========  ===========
Variant                                                                       Four ports  Three ports
============================================================================  ==========  ===========
before the mends                                                              2,101       1,883
offer held, arbiter as before                                                 2,034       2,138
offer held, a read grant restarts the pass of the others (first mend)         2,044       2,031
offer held, reads and the others take turns                                   1,954       1,887
offer held, read turn beside the pointer                                      2,011       2,095
offer moves on once after a refusal, then held                                2,073       1,898
held, a detour of one cycle to any operation while the bank is closed         2,257       2,069
held, at most one detour an operation                                         2,164       1,981
held, a detour to a one-line operation while the bank is closed (chosen)      2,111       2,156
as chosen, and the next entry preferred whose bank is not closing             2,240       1,822
as chosen, closing only when every request at the bank is for two cycles      2,051       2,111
============================================================================  ==========  ===========

The first mend let a read grant set the pointer past the reads and the others, so the sweep could wait 29 grants a set, against the 9 on which the plan's 1,280-cycle sweep and the interface's limit of three descriptions in 2,048 cycles rest. Taking turns between the reads and the others keeps the bound but costs 90 lines a kcycle. The read turn keeps both, and with it the held offer still gave ``d0`` 1,999 lines a kcycle for four ports. The chosen detour shows a one-line operation because it claims no return slot that the held operation needs, so the bank's round robin still sees the held operation in every cycle in which it can grant. A two-line detour does claim it, and one allowed even once an operation lost the three-port figure.

The detour needs the arbiter's ``closing`` (a two-cycle grant) in the cycle of the grant. Loaded through the 52-bit offer register's select, it missed by 92.9 ps on ``a0``'s global routes, from the miss unit's fill entry into the offer register. The offer now reads its buffer entry through two index registers that take turns, so the grant and ``closing`` set only one-bit registers. That is 208 flops fewer than the single offer register before the mends. The two-register form with a copy of the operation in each was tried first and met timing on ``a0``, but put ``c0`` at 20,173 um2 of cells, over its 20,000.

With the chosen walker, over seeds 1 to 6 at ``WAIT_DEPTH`` 8 and 16, every four-port figure is 2,065 or more. Every three-port figure is 2,013 or more, but for ``a0`` and ``c0`` at depth 8, seed 6, which give 1,949. These figures are the simulator's. Sign-off's bench run of the workload, seed 1, gave 2,067 and 2,084 on ``a0``. ``make bench-depth`` runs seed 1 at depth 16 (``a0`` and ``c0`` 2,065 and 2,114, ``d0`` 2,095 and 2,073).

One construct of the first two-register walker simulated differently from how synthesis reads it: two nonblocking writes to bits chosen by the registers ``current`` and ``other`` became two writes of the whole vector, and sign-off's mutant stage found a line returned twice. The writes now go through a loop with constant indexes.

Layouts
-------

Each stepping was laid out from synthesis to GDS at its own settings. The flow's own timing is from the router's extraction, which reads the routed block 30 to 40 ps better than sign-off.

.. list-table::
   :header-rows: 1

   * - RTL and stepping
     - Worst at global routes
     - Outcome
   * - first mends, a0
     - met
     - routed; the core derived from the netlist came out two sites wider, so ``a0``'s core is now fixed at the RTL freeze's 498.096 x 127.98 um
   * - first mends, c0
     - -62.6 ps (fab_clk)
     - stopped: ``axi_arready`` into the AXI address, and the slot table's generations into bank 0's tag macro (-56.6 ps)
   * - first mends, d0
     - -116.4 ps
     - stopped
   * - detour through the offer register, a0
     - -92.9 ps
     - stopped: fill entry through a grant into the offer register
   * - detour through the offer register, d0
     - -57.2 ps
     - stopped: fill entry into an arbiter's line gate
   * - two copied offer registers, a0 and c0
     - -35.7 ps and -29.4 ps
     - met at the ECO stage; ``c0`` cell area 20,173 um2
   * - two index registers, a0, c0 and d0, with the synthesis mismatch mended
     - met, -40.3 ps and -125.3 ps
     - ``a0`` and ``c0`` met at the ECO stage; ``d0`` stopped: fill entry through the grant into the line gates, the detour registers and the intake counts
   * - d0 and c0 with the consumer table kept in the center
     - -1,017.7 ps and -859.4 ps at placement
     - abandoned
   * - d0, grant picks in parallel, line gate on request
     - -22.9 ps
     - met at the ECO stage (cell area 19,950 um2)
   * - c0, grant picks in parallel, line gate on request
     - -98.3 ps
     - stopped: the consumer table's protection into bank 3's macros

At 1.2 GHz the read turn's second select in front of the lowest-first search made the grant loop too long. Finding the three picks side by side, and enabling the line gate (whose clock arrives ahead of its registers because it sits above its branch of the tree) by a write's or the fill's request instead of the grant, met ``d0``'s timing. With the same arbiter, ``c0``'s paths from the consumer table's protection registers into bank 3's macros missed by 98.3 ps, where the serial form meets timing. The table sits at the west end in every layout (the median x of its cells is 32 to 43 um in the routed ``a0``, ``c0`` and the trial ``d0``), about 300 um from bank 3's tag macro, so these paths are long in every layout, and repair closed them on some netlists and not on others. ``c0`` and ``d0`` share their RTL, so the serial form stays, ``c0`` keeps its closed layout, and ``d0`` is not laid out with the mends. The next step for ``d0`` was to shorten the table's broadcast to the east group, so that the parallel arbiter could be taken in both, and The protection table beside each bank below records it. A placement region that kept the table in the center was not the way: placement then missed by over 850 ps.

Sign-off of a0
--------------

Run ``refx-a0`` (``signoff run signoff/refx.toml -D stepping=a0 -j 6 --record``, from a checkout of commit f4f7f97 on the layout of commit 8121289, 94 minutes) said SIGNOFF PASS with 28 checks passed and frozen, antenna, rebuilt, levels, faults and record not applicable. Its bench and mutant stages ran the bench of that commit, before the checks that kill mutants 23 and 104 were added, so it lists them with 19 as survivors (28 of 30 and 19 of 20 caught). Lines of its report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1188 s
     setup/func/SS     0.01913 ns, axi_rid[0] to u_miss.u_beat_fifo.g_word[0].u_gate.u_icg/ENA
     hold/func/FF      0.005877 ns, g_bank[3].u_bank.line_stage[145]$_DFF_P_/QN to g_bank[3].u_bank.u_data.u_high/wd_in[17]
     hold/shift/FF     0.004262 ns, cfg_data[48] to u_parser.payload_low[0]$_DFF_P_/D
   PASS  clocks
     slew/func/TT      57.624 ps (at most 60), g_bank[1].u_bank.look_plane[1]$_DFF_P_/CLK
     port_skew/func/SS/core_clk   0.021517 ns (at most 0.05)
   PASS  ir           drop/VDD 1.5559 % (at most 3), drop/VSS 1.5407 %
   PASS  power        104.1 mW on the run test=workload,seed=1, mode func, corner TT
   PASS  rtl          27295 of 27332 registers' next states proved equal to the RTL; 0 differences in 64 random runs
   PASS  mutants      all 28 of 30 caught, control 19 of 20 caught
   PASS  coverage     lines 945 of 945, branches 352 of 356
   PASS  lvs          0 shorts, 0 of 141997 nets open
   SIGNOFF PASS refx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +19.1 ps against +48.7 on layout 6f, on an input of the AXI read data channel into a clock gate of the miss unit's beat FIFO.

Pins of a0, sign-off of c0 and the b0 change
--------------------------------------------

Run ``refx-c0`` (``signoff run signoff/refx-c0.toml -D stepping=c0 -j 6 --record``, from a checkout of commit 9246c8f on the layout of commit 55ec18f, 82 minutes) said SIGNOFF FAIL with 28 checks passed and one failed:

.. code-block:: text

   FAIL  frozen       1 of 3 items passed, 389 s
           fail pins: 2815 changes: axi_araddr[0] (was M4 502.332 84.576 502.416 84.6, is M4 502.332 57.408 502.416 57.432), ...
           fail pin_order: 2398 changes: axi_araddr[0] (was right edge after axi_arlen[7], is right edge after axi_arsize[1]), ...
   PASS  goals        6 of 6 items passed: power_mw 85.205 (at most 97), cell_area_um2 19707 (at most 20000), ...
   SIGNOFF FAIL refx-c0 (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

``c0`` keeps the released pins, and the frozen check compares them with the ``a0`` in the build. That ``a0``, of commit 8121289, had its pins placed anew, because ``a0``'s settings left the pin stage to ``place_pins``, which moved them with the new netlist. That ``a0`` was therefore no drop-in for the released one either, although its own whole run passed. The pin stage now reads the agreed pin order (``doc/refx_pins.csv``) for every stepping, and ``c0``'s frozen check alone against the ``a0`` laid out that way passes (3 of 3 items, run ``frozen-c0``). The other figures of ``refx-c0``: setup at SS +24.0 ps on ``core_clk`` (a miss-unit address product into its sum) and +14.9 ps on ``fab_clk`` (``axi_arready`` into the AXI address), hold +2.4 ps at FF in both modes, 85.20 mW, 19,707 um2 of cells, mutants 29 of 30 and 20 of 20.

The final ``a0`` met the flow's setup at the ECO stage with hold at -4.6 ps by the router's extraction (``cp0_wr_data[59]`` into a write-intake line register). Its own checks pass (27,534 flops on 8 chains, 1.67% spares, 45.91% starting utilization). Sign-off's timing checks alone (``--only parasitics,slack,clocks,electrical``, run ``tim-a0-pins``, stopped before its clocks check ended) pass setup and the electrical limits and find the hold misses that the router saw:

.. code-block:: text

   FAIL  slack        30 of 36 items passed, 568 s
           fail hold/func/FF: -0.005933 ns (at least 0), cp2_wr_data[146] to g_port[2].u_port.u_write_intake.g_entry[2].line[146]$_DFF_P_/D; 7 of 56257 endpoints miss
           fail hold/shift/SS: -0.013153 ns (at least 0), cp2_wr_data[54] to g_port[2].u_port.u_write_intake.g_entry[3].line[54]$_DFF_P_/D; 4 of 56273 endpoints miss
           fail hold/shift/FF: -0.011704 ns (at least 0), cp2_wr_data[146] to g_port[2].u_port.u_write_intake.g_entry[2].line[146]$_DFF_P_/D; 52 of 56273 endpoints miss

The misses are the core ports' write data into the write-intake line registers, which take the port straight into a register; the ECO stage's hold repair left them, and they were not traced further. The final ``a0`` therefore needs a hold repair on those inputs before its whole run.

On the final ``a0`` the ``b0`` ECO stage stops: the late fill flag's tap on the fill grant (``net14910``, the flag in spare group 5) takes ``rebuffer14910/Y`` to 70.1 fF (limit 46.08) and 915.7 ps of slew, and three loads to 366 to 1,100 ps (limit 320). So ``b0`` is not built on the final ``a0``, and its figures in the Second stepping document are of the ``b0`` made from the ``a0`` of commit 8121289.

Hold of the final a0 and the b0 edits
-------------------------------------

The ECO stage's shift session set every functional port false for hold, on the view that a port's checks are timed alike in both modes. For an input that is not so. In shift its budget counts from the mean arrival of the test clock over both trees, where function mode takes the mean of its own clock, and shift drives it from a BUFx4 where function mode drives the core ports from a BUFx2. The write-intake line registers are clocked late, behind a line gate and a branch of their own (0.453 ns against the reference register's 0.387 ns at SS in shift), so their write-data inputs missed in shift by more than in function mode. The shift session now keeps the functional inputs in its hold repair at its margin of 10 ps. Nothing else in the flow changed, and ``a0`` was built again from its routed database.

.. list-table::
   :header-rows: 1

   * - Item
     - before (run ``tim-a0-pins``)
     - after (run ``tim-a0-hold``)
   * - hold, func / shift, at FF (ps)
     - -5.9 / -11.7
     - +1.4 / +1.4
   * - hold, shift, at SS (ps)
     - -13.2
     - +18.5
   * - hold endpoints missing, worst mode and corner
     - 52
     - 0
   * - setup at SS, worst (ps)
     - +32.7
     - +32.7
   * - shift hold buffers of the ECO stage
     - 5,995
     - 6,218
   * - cell area (um2)
     - 21,108.7
     - 21,119.5

The worst hold endpoint is now ``g_bank[1].u_bank.look_y[5]`` into bank 1's tag macro at FF (+1.4 ps), a path inside the block that the change did not touch.

Run ``refx-a0`` (``signoff run signoff/refx.toml -D stepping=a0 -j 6 --record``, from a checkout of commit fb2c7d6 on that layout, 93 minutes) then said SIGNOFF PASS. Lines of its report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1083 s
     setup/func/SS     0.032699 ns, axi_rid[1] to u_miss.u_beat_fifo.g_word[6].u_gate.u_icg/ENA
     hold/func/FF      0.001395 ns, g_bank[1].u_bank.look_y[5]$_DFF_P_/QN to g_bank[1].u_bank.u_tag.u_tag/wd_in[55]
   PASS  clocks       13 of 13 items passed, 5555 s
     slew/func/TT      56.158 ps (at most 60), g_bank[2].u_bank.second_write$_DFF_P_/CLK
     port_skew/func/SS/core_clk   0.022073 ns (at most 0.05)
   PASS  ir           drop/VDD 1.5507 % (at most 3), drop/VSS 1.5423 %
   PASS  power        104.4 mW on the run test=workload,seed=1, mode func, corner TT
   PASS  rtl          27292 of 27331 registers' next states proved equal to the RTL; 0 differences in 64 random runs
   PASS  mutants      all 29 of 30 caught (survivor 19), control 20 of 20 caught
   PASS  coverage     lines 945 of 945, branches 352 of 356
   PASS  lvs          0 shorts, 0 of 140533 nets open
   SIGNOFF PASS refx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

On that ``a0`` the ``b0`` edits were drawn again and the ECO stage stopped as before. The generator's DEF reader took only components written as ``+ PLACED``, while the ``a0`` DEF writes the 314,418 cells that repair added or remapped with ``+ SOURCE TIMING`` ahead of their place. Their nets fell to the origin, so the generator took the grant copy ``net14910`` (at x = 405 um in fact) and the flag's group 5 in the corner, about 390 um apart, and the branch gave ``rebuffer14910/Y`` its 70.1 fF. The reader now takes every component, the generator stops on a net none of whose pins is placed, branches are measured to the nearest pin of a net, and the grant copy and the flag's group are chosen together. The flag then takes group 21 and the grant ``_090548_`` 29.4 um away, whose driver goes from 25.1 fF and 65.5 ps of slew in ``a0`` to 30.6 fF and 78.4 ps. The ECO stage now also refuses an edit list that names a net missing from ``a0``, which an earlier ``a0``'s list would do (seen once with ``net8419`` renamed). The results of the ``b0`` build are in the Second stepping document. Run ``refx-b0`` (``signoff run signoff/refx.toml -D stepping=b0 -j 6 --record``, from a checkout of commit a78e362, 95 minutes) said SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       10 of 10 items passed: placement, base_layers, pins, pin_order, outline, clock_tree 0 changes; V7, M8, V8, M9 0 changes
   PASS  slack        36 of 36 items passed
   PASS  mutants      all 29 of 30 caught (survivor 19), control 20 of 20 caught
   PASS  lvs          0 shorts, 0 of 140544 nets open
   SIGNOFF PASS refx-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The protection table beside each bank
-------------------------------------

With the arbiter that finds its picks side by side, ``c0`` missed by 98.3 ps on global routes from the consumer table and the slot table into the banks' macros. The worst path started at ``u_consumers.prot_row[41]``, crossed about 320 ps of wire through four slew buffers, and went through the 16-to-1 select by the slot read from the tag macro and the victim choice into ``g_bank[3].u_bank.u_data.u_low``. Timed by source at global route, every bank missed from ``prot_row`` and the slot generations, and the banks furthest east missed most:

.. list-table:: Worst slack at global route by source, c0 with the parallel arbiter (ps)
   :header-rows: 1

   * - Source
     - bank 0
     - bank 1
     - bank 2
     - bank 3
   * - ``prot_row``
     - -73.2
     - -60.2
     - -89.7
     - -120.6
   * - ``pending``, through ``prot_live``
     - +143.7
     - -6.6
     - -57.1
     - -58.1
   * - slot generations
     - -30.8
     - -30.2
     - -49.7
     - -58.3

The tables now send their next values (``slot_gen_next``, ``prot_live_next``, ``prot_row_next``), and each bank loads a copy of the 160 bits on every edge. A copy therefore equals the table's register in every cycle, and no latency is added. ``rtl/c0/consumer_table.v`` is a copy of the shared module for ``c0`` and ``d0``, whose ``prot_row`` register went to the banks, and synthesis keeps the copies by the project's register policy. The flops rise from 27,267 to 27,795. No path within 150 ps of failing starts at a copy, and the copies' own inputs come within +22.9 ps (``c0``) and +13.8 ps (``d0``) at global route.

Two flow changes came with it, neither of which acts on ``a0`` or ``b0``. Where the chains are stitched again after the clock tree (``c0``, ``d0``), placement's setup repair took out the chains' scan-out buffers along with 6,300 others, and the restitch then stopped on a missing cell, so those buffers are held during that repair. In one ``d0`` build the shift hold repair, which judges setup against the test clock's 10 ns, put two HB1xp67 cells on a beat-FIFO word net that a functional path shares, and that path went from +165.9 to -4.4 ps. With ``shift_setup_repair`` set (``c0`` and ``d0``), setup is repaired once more after the shift repair, with every delay cell held, when function mode misses. That build then met at +4.4 ps with shift hold at +13.7 ps. The repair did not act in the final builds. In the ``c0`` build of the flow, placement's setup repair also took out the port buffers of two core inputs (``cp0_req_data[23]`` and ``[24]``), and sign-off's electrical check failed on them (``2 ports meet logic with no buffer or pad between``), with setup at +4.5 ps and hold at +7.4 ps otherwise. Holding the port nets through that repair took the build to -59.8 ps on global routes, and buffering the two inputs again right after the repair to -51.1 ps, where the route stage stops, both on the AXI reader's address registers, which the tree clocks early. The ECO stage therefore gives such an input its buffer back (``eco: 2 input ports buffered again`` in ``c0``, none in ``a0`` and ``d0``).

.. list-table:: Trials, worst slack core_clk / fab_clk by the router's extraction (ps)
   :header-rows: 1

   * - Build
     - Global routes
     - ECO stage
     - Hold at the ECO stage
     - Cell area (um2)
   * - c0, parallel arbiter alone
     - -98.3 / -5.5
     - stopped
     - -
     - 19,375.5 at global route
   * - c0, copies, port and scan-out buffers held
     - -5.7 / -32.3
     - met
     - +2.8
     - 19,610.8
   * - c0, copies
     - -6.0 / -43.2
     - met
     - +5.5
     - 19,498.8
   * - d0, parallel arbiter alone (commit f4f7f97)
     - -22.9 / met
     - met
     - -
     - 19,949.8
   * - d0, copies, without the second setup repair
     - met
     - -4.4 / met
     - +8.6
     - 19,705.4
   * - d0, copies
     - met
     - met
     - +11.9
     - 19,820.7

These trials ran on 4 threads before the ECO stage's shift repair took the functional inputs. The builds of the flow at its own 8 threads, with that repair, are the ``c0`` and ``d0`` layouts of this RTL: ``c0`` met at the ECO stage with hold at +8.7 ps and 19,521.3 um2 of cells, ``d0`` with hold at +11.8 ps and 19,821.7 um2.

Sign-off's timing and electrical checks alone (``--only parasitics,slack,electrical``) pass on both layouts:

.. code-block:: text

   tim-c0-par2  PASS  slack  setup/func/SS 0.004469 ns, axi_arready to u_miss.u_axi_reader.ar_addr[8]$_DFFE_PP_/D
                             hold/shift/FF 0.007359 ns, u_miss.u_beat_fifo.g_word[5].word[26]$_DFF_P_/QN to u_miss.g_beat0[2].line[26]$_DFF_P_/D
   tim-d0-par   PASS  slack  setup/func/SS 0.014812 ns, u_miss.sum_x[0]$_DFF_P_/QN to u_miss.u_request_fifo.g_word[2].word[21]$_DFF_P_/D
                             hold/shift/FF 0.007773 ns, u_miss.u_beat_fifo.g_word[6].word[52]$_DFF_P_/QN to u_miss.g_beat0[13].line[52]$_DFF_P_/D
                PASS  electrical in both

Setup of ``c0`` keeps 4.5 ps on ``fab_clk``, from ``axi_arready`` into the AXI address registers, against +14.9 ps in the serial form (run ``refx-c0``).

Run ``refx-c0`` (``signoff run signoff/refx-c0.toml -D stepping=c0 -j 6 --record``, from a checkout of commit b9addbf on the ``c0`` layout of commit 885f18d, 81 minutes) then said SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       3 of 3 items passed (pins, pin order, outline against the final a0)
   PASS  slack        36 of 36 items passed
     setup/func/SS     0.004469 ns, axi_arready to u_miss.u_axi_reader.ar_addr[8]$_DFFE_PP_/D
     hold/shift/FF     0.007359 ns, u_miss.u_beat_fifo.g_word[5].word[26]$_DFF_P_/QN to u_miss.g_beat0[2].line[26]$_DFF_P_/D
   PASS  mutants      all 29 of 30 caught (survivor 20), control 20 of 20 caught
   PASS  goals        6 of 6 items passed: power_mw 85.045 (at most 97), cell_area_um2 19521 (at most 20000), ...
   SIGNOFF PASS refx-c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Power is 85.04 mW against 85.20 mW in the serial form's layout, with the 640 copies included.

Run ``refx-d0`` (``signoff run signoff/refx-d0.toml -D stepping=d0 -j 6 --record``, from a checkout of commit e45a3f7 on the ``d0`` layout of commit 885f18d, 81 minutes) said SIGNOFF PASS as well. The lines below are from its log and its report:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 321 s (pins, pin order, outline against the final a0)
   PASS  slack        36 of 36 items passed, 670 s
     setup/func/SS     0.014812 ns, u_miss.sum_x[0]$_DFF_P_/QN to u_miss.u_request_fifo.g_word[2].word[21]$_DFF_P_/D
     hold/shift/FF     0.007773 ns, u_miss.u_beat_fifo.g_word[6].word[52]$_DFF_P_/QN to u_miss.g_beat0[13].line[52]$_DFF_P_/D
   PASS  mutants      all 29 of 30 caught (survivor 20), control 20 of 20 caught
   PASS  goals        7 of 7 items passed: power_mw 102.27 (at most 110), cell_area_um2 19822 (at most 21000),
                      hold_slack_ns 0.007773 (at least 0.006), ...
   SIGNOFF PASS refx-d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make d0-measure`` then read the routed stages and the run's power report. Against the released ``d0`` (layout 2 of release 1.2, runs/d0_speed.rst):

=====================================  ==========================  ==========================
Figure                                 release 1.2, layout 2       layout of 885f18d
=====================================  ==========================  ==========================
setup, func, SS, ``core_clk`` (ps)     +8.4                        +14.8
hold, func / shift, FF (ps)            +7.1 / +7.1                 +10.2 / +7.8
power on the workload, TT (mW)         104.92                      102.27
standard-cell area (um2)               20,064                      19,821.7
cells synthesized, placed              86,812, 124,068             87,658, 122,656
SLVT share of cells                    10.5%                       12.4%
HB hold cells (um2)                    15,031 (1,017.2)            15,002 (999.7)
``core_clk`` arrival, SS (ps, mean)    378.7                       338.6
port-register gap, SS, core / fab      26.7 / 8.7                  32.8 / 6.0 (limit 41.7 / 62.5)
=====================================  ==========================  ==========================

The hold cells and the SLVT share come from ``make layout-tables STEPPING=d0`` and ``make d0-checks``, and slack, clock arrival (the sign-off mean), skew and power from the two runs' reports.

The bench passes on the new RTL of ``c0`` and ``d0`` (sign-off's lock, design and bench checks), with the figures of the RTL before the copies, and a run of both RTLs side by side compared all 47 outputs on every edge of both clocks in the twelve runs and found no difference. ``prot_live_next`` was proved equal to the OR of what ``pending`` loads. A proof of the whole block before and after the copies ran out of its budget, and so did one of the two tables with one bank. A copy of ``prot_live`` loaded one cycle late passed this bench and the side-by-side run. The bench's ``protect_edge`` test, chained behind the parser run (``+test=parser,protect_edge +seed=8``), now fails on it and on a copy of ``prot_row`` loaded one cycle late, in ``c0`` and ``d0`` at seeds 8, 21, 37 and 53, always at an offset of -2 cycles. Slot 4 is a consumer of slot 2 on row 3, which leaves row 0 of slot 2 unprotected, and slot 3 has no consumer. Each round writes a pair of slot 4 into a set that holds a row 0 pair of each, from 7 cycles before to 2 cycles after a description that references both. That description protects both pairs in its own cycle, so the pair written last must hit in every round:

.. code-block:: text

   prot_live late: pair x 4 y 13 of slot 3, written into its set after pair x 2 y 13 of slot 2, was replaced
                   by a pair of slot 4 written at offset -2 from a description of slot 15 that references both
   prot_row late:  pair x 12 y 2 of slot 2, written into its set after pair x 10 y 2 of slot 3, was replaced
                   by a pair of slot 4 written at offset -2 from a description of slot 5 that references both

A copy of ``slot_gen`` loaded one cycle late still passes, and no test at the ports can fail it. In the bank the generations serve only protection and the sweep. In the cycle after a description of a slot, the late copy takes the slot's lines of the earlier generation as current. They can then be protected for one more cycle, which is allowed, since a stale value may only protect more. A sweep visit in that cycle leaves them to the next visit of the same set, which comes within the 64 sweep grants that follow the description. The test passes on the RTL of all four steppings at those seeds, and sign-off's design, bench, coverage, gate-level and mutant checks pass with it on all four layouts (runs ``tb-a0`` to ``tb-d0`` at commit 2e36d80, mutants 29 of 30 and 20 of 20 in each). The 640 copies are clocked on every edge. ``make layout-tables`` counts them apart from the rest of the banks (Flip-flops by unit, bank copies of the tables): on the power reports of runs ``refx-c0`` and ``refx-d0`` they draw 0.81 mW of ``c0``'s 85.04 mW and 0.98 mW of ``d0``'s 102.27 mW, nearly all of it internal power, with the clock buffers that drive them counted with the tree.

A read kept out by its own port's fills
---------------------------------------

The detour model of the Protocol models (What the models leave out) found a loop that the five mends leave in every stepping. A fill that has a port as a waiter holds that port out of every bank from the cycle after it is presented through its grant, and a grant of line 1 claims the port's return slot for the next cycle. While a read of the port waits for a busy bank, the offer's detour shows a one-line read of another bank in each cycle after that bank closes on another requester. When those reads miss, their fills can return in step with the busy bank's grants, and the read is then never eligible in a cycle that the round robin could give it.

The bench's ``detour_wait`` test builds that traffic. Port 1 reads two-line hits of bank 3, port 3 writes pairs into it, and port 0 streams one-line misses at odd ``x`` through banks 0 to 2, with 50 reads of bank 3 among them. The memory returns beat 1 of a miss only after port 1 receives a pair. Grants of bank 3 to others are counted at the ports, and the limit is 42 grants, the Protocol models' bound with one fill hold. Run first by ``make bench-detour`` on the RTL of ``a0`` and ``c0``, with the project's simulator, it gave the same figures on both:

.. code-block:: text

   bench-detour: design.json, detour, bench clocks: longest waited 70 cycles for 35 grants, BENCH PASS (exit 0, 0.4 s)
   bench-detour: design.json, control, bench clocks: longest waited 0 cycles for 0 grants, BENCH PASS (exit 0, 0.1 s)
   bench-detour: design.json, detour, equal clocks: longest waited 195 cycles for 97 grants, BENCH FAIL (exit 1, 0.4 s)
   bench-detour: design.json, control, equal clocks: longest waited 0 cycles for 0 grants, BENCH PASS (exit 0, 0.1 s)
   bench-detour: designs/refx_c0.json, detour, equal clocks: longest waited 195 cycles for 97 grants, BENCH FAIL (exit 1, 0.4 s)
   bench-detour: FAIL

With both clocks at 1.252 ns the crossing keeps one phase, and 25 of the 50 reads waited over 42 grants. The 97 grants are capped by the 40 misses between reads: with ``+detour_misses=400`` at equal clocks the longest wait was 1,635 cycles (817 grants). At the bench's clocks the phase moved, a fill landed a cycle late now and then and cost the loop its detour, and the test passed.

The mend
~~~~~~~~

The block walker of both copies now stops detouring once the read that it holds has been passed over while its own port was held back. The crossbar registers, for each port, that the shown offer was held back by the port's own hold (``offer_valid & ~read_ok``) and for which bank. In the next cycle that bank's ``op_valid``, its registered grant, raises ``offer_passed``, and the walker then shows no detour until the held operation is granted. A report that covers a cycle in which the detour was shown is ignored, so one more detour can start in the cycle of the grant. The round robin and the return-slot rules are unchanged, and ``eco/b0.patch`` moves by its line offsets only.

A first form took the flag from the current cycle's grants. It loaded the arbitration nets, and ``a0`` then missed by 52.3 ps after global-route repair, on the arbiters' line-gate enables, which the tree clocks about 250 ps early. ``c0`` and ``d0`` passed sign-off's timing checks with it (setup +16.8 and +18.3 ps, hold +2.1 and +7.1 ps), and sign-off's function checks on ``c0`` passed, but control mutants 104 (no detour) and 108 (no mend) survived, since ``detour_wait`` was in no design file's runs. Both lessons went into the registered form and its test.

The test in sign-off's bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``detour_wait`` now runs the fabric clock at the core clock's period for its own length, sets the agent settings that it relies on, and is chained behind ``busy_bank`` in every design file (``+test=latency,busy_bank,detour_wait +seed=2``). It also fails when no miss of port 0 reaches memory while one of its reads of bank 3 waits; with the detour start tied low it failed so, with 0 of 50 reads.

Chained so, it first passed on the RTL before the mend in sign-off's bench, at 9 grants, while the project's simulator gave 97. The misses of each bank were kept in a task-local array of three queues, and sign-off's simulator pushed a word given to one entry into the others too. A small test of that simulator showed the same for any three-entry array of queues with a variable index, and none for four entries. The array is now a four-entry module variable, and both simulators give the same figures:

===========================================  ===========================  =============================
Run                                          RTL before the mend          RTL with the passed-over flag
===========================================  ===========================  =============================
core period 1.0 ns (``a0``, ``b0``, ``c0``)  195 cycles, 97 grants, FAIL  39 cycles, 19 grants, PASS
core period 0.8333 ns (``d0``)               195 cycles, 97 grants, FAIL  39 cycles, 19 grants, PASS
core period 1.252 ns, alone                  195 cycles, 97 grants, FAIL  39 cycles, 19 grants, PASS
``+detour_misses=400``                       1,635 cycles, 817 grants     39 cycles, 19 grants
===========================================  ===========================  =============================

The detour model with the flag reaches a wait of 19 grants and no more (Protocol models, What the models leave out), the same figure as the bench. ``make bench-detour`` now runs the test at core periods of 1.0 and 1.252 ns on the RTL of ``a0`` and ``c0`` and passes.

Layouts of the mend
~~~~~~~~~~~~~~~~~~~

Every stepping was laid out again from synthesis. ``a0`` and ``c0`` came out byte for byte as in trial layouts of the same RTL made before the flow changes below, whose timing sign-off's checks alone had passed (``--only parasitics,slack,electrical``: ``a0`` setup +10.5 ps and hold +7.4 ps, ``c0`` +17.1 and +4.0 ps).

``d0``'s trial failed slack by 2.0 ps at SS on one endpoint, ``cp1_wr_mark`` into a write intake's line-gate enable. The shift hold repair of the ECO stage had put two delay cells on the port's net, which also feeds the enable, and the setup repair after it could only resize (delay cells held), leaving -0.1 ps by the router's extraction. The ECO stage's function-mode repairs now keep a setup margin where the settings give one, 5 ps in ``d0``. On the trial's routed database that gave +6.5 ps at the stage at no cost in cell area (19,526.4 um2), and 10 ps gave +7.0 ps for 179 more buffers. ``a0``, ``b0`` and ``c0`` keep no margin and run the same commands as before.

On the new ``a0`` repair at placement rebuilt ``u_miss.fill_unreferenced`` and ``fill_error`` into one AND4 (``fill_alloc``), and ``b0``'s edit generator found neither the kept net nor two nets whose OR it is. Holding the net as ``dont_touch`` through the flow left ``a0`` 61.5 ps short of setup on global routes, so the layout stays as repair made it, and the generator now also finds three nets behind that gate whose AND is the net's inverse. The set gate then takes a NAND2 of two of them, an inverter of the third and an OAI21 with the grant, two spares more than before (Second stepping b0, Logic of the changes). ``make b0-equiv`` proved the routed ``b0`` equal to the patched RTL in 37 s, ``make b0-xor`` found the layers below M1 and M1 equal, and ``make b0-checks`` passed.

Run ``refx-a0`` on that ``a0`` (from a checkout of commit 244312f, 88 minutes) said SIGNOFF FAIL on the clocks check alone, with 27 checks passed:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.059388 ns (at most 0.05), g_port[0].u_port.u_write_intake.g_entry[3].line[50]$_DFF_P_/CLK at 0.437, mean 0.3776; 61 of 6123 port registers over
   fail port_skew/func/TT/core_clk: 0.052677 ns (at most 0.05), ...; 30 of 6123 port registers over

The tree builder had hung the line gate of port 0's write intake entry 3 on ``clkbuf_leaf_4_core_clk``, 72.7 um away and fed through a second leaf at x = 440 um, while the other fifteen line gates hang within a few um of leaves under ``clkbuf_2_1__f_core_clk``. The ECO stage now moves the gates that the settings name to the nearest buffer of their clock's ungated tree; ``a0`` names that one, which moved 4.5 um, to ``clknet_leaf_2_core_clk``. The next run ``refx-a0`` (from a checkout of commit 0c8fe39, 89 minutes) said SIGNOFF PASS with 28 checks passed. The clocks item of its report and lines of its log:

.. code-block:: text

   port_skew/func/SS/core_clk: 0.038788 ns (at most 0.05), g_port[0].u_port.request[6]$_DFFE_PP_/CLK at 0.3379, mean 0.3766; 0 of 6123 port registers over
   figures: ... bench_detour_wait_grants=19 ... cell_area_um2=21159 ... power_mw=104.26 ... setup_slack_ns=0.01179 hold_slack_ns=0.002273 ...
   SIGNOFF PASS refx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``b0`` was built on that ``a0`` with the same spares. Its whole run, from a checkout of commit 5386b66, was stopped after 80 minutes with its slow-corner timing audits about half done; the 24 checks finished by then passed, and it reached no verdict. ``c0`` and ``d0`` were rebuilt by make after the settings changed, and their ECO databases came out byte for byte as before.

Run ``refx-b0`` on the same ``b0`` (from a checkout of commit 53dfb51, with the bench's 40,000-cycle windows, 92 minutes) said SIGNOFF PASS with 29 checks passed. Lines of its log and items of its report:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 487 s
   PASS  clocks       13 of 13 items passed, 5492 s
   frozen: placement, base_layers, pins, pin_order, outline, clock_tree, layer/V7, layer/M8, layer/V8, layer/M9: 0 changes
   port_skew/func/SS/core_clk: 0.036628 ns (at most 0.05), g_port[0].u_port.u_write_intake.g_entry[3].line[230]$_DFF_P_/CLK at 0.3414, mean 0.3781; 0 of 6123 port registers over
   figures: bench_return_lines_per_kcycle=2068 ... bench_return_lines_per_kcycle_3port=2139 ... cell_area_um2=21159 ... power_mw=104.67 ... setup_slack_ns=0.013148 hold_slack_ns=0.002273 ...
   SIGNOFF PASS refx-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Return rates with the flag
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's workload at seeds 1 to 8, with the project's simulator, on the RTL with the flag, as the workload then stood (rates over 8,000 cycles with four ports and 4,000 with three, and odd lines in the three-port phase that could follow their even line by eight cycles); returned lines a kcycle with four and three ports reading, lowest over the seeds:

========================  ================  =================  ==========================
RTL and ``WAIT_DEPTH``    Four ports        Three ports        Below 2,000
========================  ================  =================  ==========================
``a0`` and ``c0``, 8      2,048             2,065              none
``d0``, 8                 2,045             2,007              none
``a0`` and ``c0``, 16     2,050             1,993              three ports at seed 2
``d0``, 16                2,050             1,992              three ports at seed 6
========================  ================  =================  ==========================

``a0`` and ``c0`` give the same figures at every seed. Before the flag, depth 8 gave 1,949 with three ports at seed 6 for ``a0`` and ``c0``; with it seed 6 gives 2,111. At depth 16 the workload fails its own three-port check at the seeds named. ``make bench-depth`` runs seed 1 at depth 16 (``a0`` and ``c0`` 2,060 and 2,060, ``d0`` 2,093 and 2,166).

Return rates as the interface defines them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface's Throughput gives the figure as the average over 40,000 cycles, for writes that keep the pair rule, whose odd line is valid from the cycle after the even line's transfer. The workload's three-port phase kept neither: a write link whose tokens were left odd by the phase before sent each even line on one token and its odd line on the next grant, eight cycles later. At seed 12, ``WAIT_DEPTH`` 8, 4,923 odd lines of link 0 came late in the window, which the intake writes alone. The phase now sends each pair on two tokens with the odd line in the next cycle, and fails if an odd line comes later (commit 53dfb51); the four-port phase sent none late. Both windows are 40,000 cycles.

On the RTL of every stepping, at seeds 1 to 16 and both depths, no run returns fewer than 2,000 lines a kcycle: four ports 2,057 or more and three ports 2,095 or more (runs/bench_seeds.rst, ``make bench-seeds-record`` at commit d4e5893). Sign-off's bench gives 2,068 and 2,139 for ``a0`` at seed 1 (``make bench`` at commit 53dfb51).

Sign-off of the d0 of the mend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``refx-d0`` on the ``d0`` laid out again at commit 0c8fe39 (from a checkout of commit eacd6e6, 89 minutes) said SIGNOFF PASS with 29 checks passed and 7 of 7 goals. Lines of its log and items of its report:

.. code-block:: text

   port_skew/func/SS/core_clk: 0.019845 ns (at most 0.041665), g_port[0].u_port.u_write_intake.g_entry[1].stale$_DFF_P_/CLK at 0.3403, mean 0.3601; 0 of 6127 port registers over
   goals: bench_return_lines_per_kcycle 2061 (at least 2000), power_mw 103.15 (at most 110), cell_area_um2 19526 (at most 21000), hold_slack_ns 0.006794 (at least 0.006), ...
   note: survivor 110 (control): rtl/c0/block_walker.v:192: u_core_reset.third_n stuck at 0 in 'if (rst) begin', in the logic of g_port[3].u_port.u_block_walker.passed_over
   SIGNOFF PASS refx-d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run ``refx-c0`` on the ``c0`` laid out again at commit 0c8fe39 (from a checkout of commit 6d81df3, 89 minutes) said SIGNOFF PASS with 29 checks passed, goals and frozen included, and drew the same survivor 110:

.. code-block:: text

   port_skew/func/SS/core_clk: 0.022789 ns (at most 0.05), g_port[0].u_port.u_write_intake.g_entry[1].stale$_DFF_P_/CLK at 0.3826, mean 0.4054; 0 of 6125 port registers over
   goals: bench_return_lines_per_kcycle 2068 (at least 2000), power_mw 86.736 (at most 97), cell_area_um2 19698 (at most 20000), ...
   figures: ... setup_slack_ns=0.017107 hold_slack_ns=0.003997 ...
   SIGNOFF PASS refx-c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Survivor 110 takes the passed-over flag out of the block walker's reset. The flag only keeps a detour from starting, and a detour needs both held operations valid. The reset clears both and the detour register, so in the first cycle after a reset of any length no detour can start and the walker's flip clears the flag, whatever the reset left in it. No input can therefore show the mutant; this is reasoning on the RTL, and no proof of it was run. The a0 and c0 copies have the same logic.
