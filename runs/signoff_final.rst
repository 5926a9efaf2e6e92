Sign-off of the final layout
============================

Layout 6d
---------

Layout 6d of ``a0`` and the ``b0`` ECO on it were built by ``make signoff`` from a clean checkout of commit e8f0001, with an empty ``build/``. Synthesis, both layouts and the ``b0`` ECO took 4 minutes, and the DEFs of both steppings equal those of the trial builds byte for byte. The target then started the two whole runs side by side at two jobs each. Their drivers alone held 13 and 17 GB, the free memory fell to 1.8 GB at 08:28, and the ``b0`` run was stopped. The ``a0`` run was made again alone at six jobs in the same checkout and build (run ``refx-a0``, ``signoff run signoff/refx.toml -D stepping=a0 -j 6 --record``). A second ``b0`` run, started beside it once its heavy checks were done, was stopped for memory too at 09:38.

``refx-a0`` took 116 minutes and ended ``SIGNOFF FAIL``: 27 checks passed and clocks failed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1232 s
   PASS  drc          3 of 3 items passed, 2925 s
   PASS  mutants      2 of 2 items passed, 2958 s
   PASS  exceptions   3 of 3 items passed, 6929 s
   PASS  constrained  19 of 19 items passed, 6930 s
   FAIL  clocks       11 of 13 items passed, 6931 s
           fail slew/func/TT: 69.226 ps (at most 60), g_bank[3].u_bank.second_way$_DFF_P_/CLK; 18 of 27690 pins over
           fail slew/shift/TT: 69.226 ps (at most 60), g_bank[3].u_bank.second_way$_DFF_P_/CLK; 18 of 27690 pins over
   PASS  sdc          21 of 21 items passed, 6933 s
   SIGNOFF FAIL refx (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

All 18 pins over the limit sit on one leaf of the ``core_clk`` tree, ``clknet_leaf_462_core_clk``, which drives 18 registers and two macros. The clock tree stage hangs each SRAM's clock pin on the nearest ungated leaf once the tree is built, and both the tag macro and the high data macro of bank 3 had taken that leaf. The other eleven macro leaves read 40 to 55 ps. The stage now gives each macro the nearest leaf that holds no other macro (commit 9dcee11), which moves the bank 3 tag to a leaf 34.0 um away. That change reaches every later stage, so the layout is 6e.

The run's other figures on layout 6d, which 6e changes only a little:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 6d, run refx-a0
   * - setup slack at SS, func
     - +30.8 ps (``fab_clk``: ``axi_rid[3]`` to the clock gate of beat FIFO word 5), +45.5 ps (``core_clk``: ``u_miss.fill_entry[2]`` to the write intake counter of port 0)
   * - hold slack at FF, func and shift
     - +1.6 ps in both (``g_bank[3].u_bank.line_stage[39]`` to the low data macro's ``wd_in[39]``)
   * - hold slack at SS and TT, func / shift
     - +14.2 and +9.3 ps / +11.8 and +8.8 ps
   * - IR drop
     - 1.55% on VDD, 1.54% on VSS (10.8 mV at the tag macros of banks 2 and 3)
   * - power, workload at TT
     - 104.7 mW
   * - DRC
     - 0 beyond the stock classes (258 rules on 143 of 714 windows; 107,807 markers in 15 rules that stock blocks break too)
   * - LVS, routing
     - 0 opens of 138,530 nets, 0 shorts, 0 router violations, every n-well tapped
   * - mutants, coverage
     - 29 of 30 and 20 of 20 caught; 100% of lines, 98.8% of branches
   * - clock skew at the port registers
     - 20.1 ps on ``core_clk`` (limit 50), 9.8 ps on ``fab_clk`` (limit 62.5)

Layout 6e
---------

Layout 6e was built from a clean checkout of commit 9dcee11 in 6.4 minutes, both steppings with the ``b0`` synthesis included, and its whole run was started at six jobs. It passed 21 checks in its first 40 minutes, slack among them with +48.5 ps of setup at SS and +8.2 ps (func) and +4.3 ps (shift) of hold at FF. The clock slew was then measured on the run's own TT parasitics in a session of the timer: the leaf that now carried the bank 3 tag macro read 60.2 ps at four pins, against the limit of 60, where the same measurement on layout 6d had given exactly sign-off's 69.2 ps. The run was stopped rather than left to fail two hours later.

A macro's clock pin and the wire to it load whichever leaf it joins, and the twelve macro leaves were the twelve worst leaves of the tree on layout 6d. The ECO stage now drives every macro leaf with BUFx24 in place of BUFx12 (commit 36c34b1, layout 6f). The router's own extraction, which reads lower slews than sign-off, puts the worst macro leaf 23% lower than on layout 6e (23.4 ps against 30.5 ps there).

Layout 6f
---------

Layout 6f was built from a clean checkout of commit 36c34b1 in 7 minutes (both steppings and the ``b0`` synthesis), and its DEF equals that of the trial build. Run ``refx-a0`` (``signoff run signoff/refx.toml -D stepping=a0 -j 6 --record``) took 114 minutes, 95 of them in the two audits, and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 3036 s
   PASS  mutants      2 of 2 items passed, 3101 s
   PASS  clocks       13 of 13 items passed, 6818 s
           slew/func/TT: 53.74 ps (at most 60), spare_g43_sdfhx1_0/CLK; 0 of 27690 pins over
           port_skew/func/SS/core_clk: 0.018792 ns (at most 0.05); 0 of 6111 port registers over
           port_skew/func/SS/fab_clk: 0.0099881 ns (at most 0.0625); 0 of 2188 port registers over
   PASS  sdc          21 of 21 items passed, 6832 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS refx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst paths of run refx-a0, layout 6f
   :header-rows: 1

   * - Check
     - Start and end
     - Slack
     - Largest stages
   * - setup, ``core_clk``, SS
     - tag macro of bank 0 to the low data macro of bank 0
     - +48.7 ps
     - macro read 239.8 ps, ``hold33087`` (HB4xp67) 78.2 ps, AND3x2 47.9 ps
   * - setup, ``fab_clk``, SS
     - ``axi_arready`` to ``u_miss.u_axi_reader.ar_valid``
     - +51.7 ps
     - input budget 690 ps from the reference register's clock, OR5x2 89.3 ps
   * - hold, func, FF
     - ``u_xbar.g_bank[1].u_arbiter.first_index[1][5]`` to ``first_index[2][5]``
     - +8.2 ps
     - clock to QN 31.3 ps, INVx1 5.8 ps
   * - hold, shift, FF
     - beat FIFO word 6 bit 17 to ``u_miss.g_beat0[5].line[17]``
     - +4.1 ps
     - clock to QN 34.2 ps, BUFx2 14.1 ps, OAI21x1 4.9 ps

.. list-table:: Other figures of run refx-a0, layout 6f
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +48.7 / +181.6 / +253.8 ps
   * - hold slack, func, SS / TT / FF
     - +21.6 / +16.1 / +8.2 ps
   * - hold slack, shift, SS / TT / FF
     - +20.0 / +16.1 / +4.1 ps
   * - IR drop
     - 1.55% on VDD and 1.54% on VSS, 10.8 mV at the tag macros of banks 2 and 3
   * - power, workload at TT
     - 104.8 mW, 64.3 mW of it in the macros
   * - DRC
     - 0 beyond the stock classes (258 rules on 143 of 714 windows; 108,141 markers in 15 rules that stock blocks break too)
   * - LVS, routing
     - 0 opens of 141,359 nets, 0 shorts, 0 router violations
   * - cells
     - 90,901 synthesized, 140,549 placed, 21,126 um2

Stepping b0 on layout 6f
------------------------

``make signoff SIGNOFF_STEPPINGS="b0 a0" SIGNOFF_FLAGS_b0=--record SIGNOFF_FLAGS_a0=--release`` was first started from a clean checkout of commit d24a715 with an empty ``build/``. Both layouts, the ``b0`` ECO and the ``b0`` synthesis took 4 minutes. Its ``b0`` run failed electrical after 16 minutes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 985 s
           fail slew/func/SS: 5 pins over; worst spare_g6_invx2_16/A 0.3488 ns (at most 0.32), _124832_/B1 0.345 ns (at most 0.32)
           fail slew/shift/SS: 5 pins over; worst spare_g6_invx2_16/A 0.3488 ns (at most 0.32), _124832_/B1 0.345 ns (at most 0.32)

The five pins are the loads of ``_050434_``, which the edit taps for the word 0 take. Its inverter had been taken from the status group, 89.5 um from the net, and that branch took the net's slew from 153 to 356 ps in the ECO stage's own timing. The generator now takes each inverter of an ``a0`` net from the spare group nearest that net's pins (group 16, 14.0 um away; 209 ps in the same timing), and the ECO stage now stops on any pin over its slew or capacitance limit that ``a0`` does not have (commit 9ddd496; ``make b0-electrical-bad`` shows it stopping on the old edit). The run was stopped once its ir, routing, frozen and gate-level checks had passed, since electrical had already failed.

The target was then started again from a clean checkout of commit 44a1b53 (the same fix, with its documents), in an empty ``build/``. Both DEFs equal those of the trial builds in ``build/``, byte for byte. Run ``refx-b0`` (``signoff run signoff/refx.toml -D stepping=b0 -j 6 --record``) took 92 minutes, 75 of them in the two audits, and wrote the ``refx-b0`` rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 429 s
   PASS  electrical   13 of 13 items passed, 994 s
   PASS  slack        36 of 36 items passed, 997 s
   PASS  drc          3 of 3 items passed, 2371 s
   PASS  mutants      2 of 2 items passed, 2384 s
   PASS  clocks       13 of 13 items passed, 5494 s
   PASS  sdc          21 of 21 items passed, 5495 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS refx-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal those of ``refx-a0`` within a few tenths of a picosecond, since ``b0`` changes only 35 nets' routing: setup +48.7 ps at SS (func), hold +8.3 ps (func) and +4.1 ps (shift) at FF, clock slew 53.74 ps at TT, port skew 19.5 ps, IR drop 1.55%, power 104.8 mW, DRC 0 beyond the stock classes (108,150 stock markers), 91,441 synthesized cells (the patched RTL), mutants 29 of 30 and 20 of 20, coverage 100% of lines and 98.9% of branches. The frozen check holds placement, base layers, pins, pin order, outline and clock tree against the ``a0`` DEF, and V7 to M9 unchanged.

The ``b0`` run is under the name ``refx-b0`` (``signoff/b0.toml``), so that its rows in ``runs/signoff.csv`` stand beside those of ``a0``, which keep the configuration's name ``refx``.

Release runs and the clean make signoff
---------------------------------------

The same ``make signoff`` from commit 44a1b53 then ran the release run of ``a0`` (``signoff run signoff/refx.toml -D stepping=a0 -j 6 --release``), in 96 minutes, 77 of them in the two audits. It read the ``a0`` rows of ``runs/signoff.csv`` written by run ``refx-a0`` on layout 6f, and all of its figures equal them:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1032 s
   PASS  drc          3 of 3 items passed, 2422 s
   PASS  mutants      2 of 2 items passed, 2449 s
   PASS  clocks       13 of 13 items passed, 5732 s
   PASS  sdc          21 of 21 items passed, 5734 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS refx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The target then ran the own checks of both steppings (scan shift through the eight chains, the four-state reset check, the SLVT share, spares and outline), the ``b0`` layer XOR (base layers equal, 12 metal layers differ) and the ``b0`` equivalence (EQUIVALENT in 28 s), and ended ``signoff: passed after 196 min``. Its largest process held 22.8 GB (the sign-off driver).

The release run of ``b0`` needs the ``refx-b0`` rows, so it was made from a checkout of commit 02f54df, which commits them, on the build of that ``make signoff`` (``signoff run signoff/refx.toml -D stepping=b0 -j 6 --release``), once the ``a0`` release run had ended. It took 88 minutes:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 430 s
   PASS  slack        36 of 36 items passed, 803 s
   PASS  drc          3 of 3 items passed, 2323 s
   PASS  mutants      2 of 2 items passed, 2324 s
   PASS  clocks       13 of 13 items passed, 5278 s
   PASS  sdc          21 of 21 items passed, 5279 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS refx-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Earlier runs
------------

The whole run ``final-a0`` read layout 6 at commit b0bc736 and ended ``SIGNOFF FAIL`` after 93 minutes. Hold in shift missed by 18.1 ps at FF on the crossing FIFOs' words, which function mode bounds with a maximum delay and no hold check, and the timing audit behind clocks, sdc, constrained and exceptions had not finished after 60 minutes. The ECO stage's shift hold repair (layouts 6b and 6c) and its scoping (layout 6d) are recorded in Shift hold repair and the setup margin, and the audit in Timing audit of the whole block.
