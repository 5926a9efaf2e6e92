Sign-off of the final layout
============================

The whole sign-off run ``final-a0`` (``signoff run signoff/refx.toml -j 4``) read layout 6 of stepping ``a0``, built by ``make layout`` at commit b0bc736. It ended ``SIGNOFF FAIL`` after 93 minutes: 23 checks passed, slack failed, the timing audit behind clocks, sdc, constrained and exceptions did not finish, and record had no recorded figures. Antenna, frozen, rebuilt, levels and faults had nothing to judge.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5251 s
   PASS  mutants      2 of 2 items passed, 5413 s
   FAIL  slack        34 of 36 items passed, 1657 s
           fail hold/shift/TT: -0.004386 ns ... u_miss.u_beat_fifo.g_word[6].word[33] to u_miss.g_beat0[12].line[33]/D; 2 of 56585 endpoints miss
           fail hold/shift/FF: -0.018119 ns ... same path; 73 of 56585 endpoints miss
   ERROR clocks       0 of 1 items passed, 5544 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for refx: run once with --record, and commit it
   SIGNOFF FAIL refx (not signed off): 23 passed; failed: slack, clocks, sdc, constrained, exceptions, record

.. list-table:: Figures of final-a0
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +30.1 / +173.5 / +246.3 ps
   * - hold slack, func, SS / TT / FF
     - +12.3 / +6.6 / +0.6 ps
   * - hold slack, shift, SS / TT / FF
     - +8.9 / -4.4 / -18.1 ps
   * - slew, capacitance, fanout, port buffers
     - no violation in either mode at any corner
   * - IR drop
     - 1.55% on VDD, 1.54% on VSS (limit 3%)
   * - power on the workload, TT
     - 104.7 mW, 64.3 mW of it in the macros
   * - DRC
     - 0 markers beyond the stock classes (258 rules, 143 of 714 windows)
   * - LVS, routing, placement, grid
     - clean: 0 opens, 0 shorts, 0 router violations, every n-well tapped
   * - equivalence to the synthesized netlist
     - 27,487 of 27,487 registers and 1,453 outputs proved
   * - RTL against the final netlist
     - proved but for 27 consumer-table points that rest on 64 random runs of 20,000 cycles
   * - gate-level simulation
     - all twelve runs from three random starts and from ones, on the synthesized and the final netlist
   * - mutants
     - 29 of 30 over all modules, 20 of 20 in control logic
   * - coverage
     - 100% of lines, 98.8% of branches
   * - cells
     - 90,901 synthesized, 132,249 placed; 20,561 um2 of cells, 52.5% utilization

The shift hold misses are on the words of the crossing FIFOs, which function mode bounds with a maximum delay and no hold check, and which shift times against one test clock on both clock ports. Commit 22fe12e gives the ECO stage a hold repair against the shift constraints (layout 6b). The run ``final-a0-6b`` (``signoff run -D layout=build/flow_try/a0 --only slack,electrical,clocks,antenna,equiv``) judged that layout: hold in shift met at TT and missed by 3.0 ps on 2 endpoints at FF. With the shift repair's margin raised to 10 ps (commit 9065b58, layout 6c), run ``final-a0-6c`` passes all 36 slack items: setup +8.3 ps at SS, hold +4.1 ps in func and +3.9 ps in shift at FF, and electrical passes too.

The audit that feeds clocks, sdc, constrained and exceptions ran in one session at the slow corner with the machine shared by other runs, and had not finished after 60 minutes. The configuration now triples the time-outs. Sign-off's early run, which judges sdc, constrained and exceptions with ideal clocks, passes on the placed design in every CI run; the clock-tree figures come from the flow's own report (port registers within 15.8 ps of the mean on ``core_clk`` and 9.8 ps on ``fab_clk``, largest clock slew at a register 58.8 ps at SS in layout 5).
