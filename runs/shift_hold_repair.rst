Shift hold repair and the setup margin
======================================

Layout 6 missed hold in shift at sign-off (-18.1 ps at FF on 73 crossing endpoints), because function mode bounds the crossing FIFOs' words with a maximum delay and makes no hold check, while shift times them against one test clock on both clock ports. Layout 6c added a second hold repair to the ECO stage, against the shift constraints with a margin of 10 ps, and met hold in both modes. Its setup slack at SS fell from +30.1 ps to +8.3 ps.

Cause
-----

The worst func paths of the two layouts were read from sign-off's setup report at SS. The three paths that lost the margin in 6c each carry one buffer of the shift repair, on an endpoint that both modes time:

.. list-table::
   :header-rows: 1

   * - Path at SS
     - Layout 6 (ps)
     - Layout 6c (ps)
     - Buffer of the shift repair
   * - tag macro of bank 0, read data to its write data (``wd_in[53]``)
     - over +61
     - +8.3
     - ``hold79573`` (HB1xp67), 93.6 ps
   * - tag macro of bank 3 to the low data macro
     - over +61
     - +26.5
     - ``hold76818``, 60.7 ps
   * - ``axi_arready`` to ``u_axi_reader.ar_valid``
     - +48.3
     - +23.6
     - ``hold75859``, 24.5 ps

The shift repair had read the whole design with the test clock's 10 ns period, so it saw every path with nanoseconds of setup slack and buffered any hold check below 10 ps. A check between two registers of one clock domain, or between a functional port and a register, runs on the same clock paths in both modes and has the same slack in each, and the function mode's repair had already met it with its own margin of 2 ps. Such endpoints between 2 and 10 ps took buffers that only the wider margin asked for. Of the 2,286 endpoints that the 6c repair found, most were scan inputs and crossing words that only shift times, which is why the cost stayed in a few paths.

Fix
---

The ECO stage now sets those shared checks false while it reads the shift constraints, in that session only, and removes the exceptions again before the functional constraints return for its reports (commit 12d23f4). The repair then buffers only what shift alone times. Sign-off reads both modes' constraints unchanged and times every hold check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 6
     - Layout 6c
     - Layout 6d
   * - shift repair, endpoints below margin
     - none
     - 2,286
     - 2,151
   * - shift repair, buffers
     - none
     - 5,561
     - 5,464
   * - cells after the ECO
     - 136,816
     - 137,810
     - 137,713
   * - func setup, SS (ps)
     - +30.1
     - +8.3
     - +30.8
   * - func hold, FF (ps)
     - +0.6
     - +4.1
     - +1.6
   * - shift hold, FF (ps)
     - -18.1
     - +3.9
     - +1.6
   * - sign-off run
     - final-a0
     - final-a0-6c
     - try3-6d

Layout 6d was built by ``make layout`` at commit 12d23f4, and its DEF equals that of the trial build byte for byte. Run ``try3-6d`` is ``signoff run signoff/refx.toml -D layout=... --only slack,electrical``: all 36 slack items pass, and the worst func setup paths at SS are again those of layout 6 (the ``axi_rid[3]`` path into a beat FIFO clock gate at +30.8 ps, then the fill entry into the write intake counters at +45.5 ps). The worst hold at FF, +1.6 ps in both modes, is one path into a data macro that both modes time and that the function mode's repair holds at 2 ps.

The margin of 10 ps for the shift-only checks rests on one measurement. With 2 ps in the shift repair (layout 6b, run ``final-a0-6b``), sign-off read two crossing endpoints 3.0 ps short at FF, so it read those endpoints up to 5 ps worse than the ECO session. The shift-only endpoints of layout 6d pass with more than the shared path's +1.6 ps at every corner.
