Runs
====

One row for each run that decided something. Slack figures are at the slow corner for setup and the fast corner for hold, from the flow's own reports unless the stage says sign-off; a dash is a figure that the stage does not make. Records: Trial synthesis and the wait-queue depth, Placement trials and the floorplan, Clock trees routing and the first sign-off run, Power grid port buffers and spares, Sign-off of the final layout, Shift hold repair and the setup margin, Timing audit of the whole block, Clock tree hold repair and power of the released a0, Stepping c0: clock gates scan order and the clock tree, Stepping c0 against the released a0, Release 1.1: the clean sign-off of the three steppings, Stepping d0: c0 at 1.2 GHz, Release 1.2: the clean sign-off of the four steppings, Read turns, stale intake entries and the offer registers. ``release_1.0.sha256`` holds the SHA-256 of the routed ``a0`` and ``b0`` DEFs of release 1.0, written by ``sha256sum`` from a clean build of its commit; ``release_1.1.sha256`` holds those of ``a0``, ``b0`` and ``c0``, written by ``sha256sum`` from the clean build of ``make signoff`` at commit 8ea3cb0 (the ``c0`` DEF equals that of layout 3, built at commit 7cc10e7). ``release_1.2.sha256`` holds those of ``a0``, ``b0``, ``c0`` and ``d0``, written by ``sha256sum`` from the clean build of ``make signoff`` at commit dec21ef (the ``d0`` DEF equals that of layout 2, which its recorded run and its release run signed off). ``make released-check`` compares a build with the three files. It passes on a build of a checkout of those releases (commit 04468b8 is the last), and ``make signoff`` no longer runs it, since the mended RTL changes every layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / fab (ps)
     - TNS core / fab (ps)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Cell area (um2)
   * - synthesis, WAIT_DEPTH 8
     - 8aa6a17
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 14,349 (90,913 cells)
   * - placement 1
     - 59752ee
     - placement
     - -129.9 / -151.8
     - -8,780 / -3,135
     - -7.1
     - -
     - -
     - 18,583
   * - placement 4
     - 21a0d2c
     - global route
     - -26.2 / 0
     - -935 / 0
     - -7.0
     - 1,005
     - -
     - 19,175
   * - placement 5
     - 21a0d2c
     - global route
     - 0 / 0
     - 0 / 0
     - -6.8
     - 33
     - -
     - 19,184
   * - placement 14
     - 8aa6a17
     - global route
     - 0 / 0
     - 0 / 0
     - -6.0
     - 5
     - -
     - 18,351
   * - placement 15
     - b7ffef0
     - global route
     - 0 / 0
     - 0 / 0
     - -6.5
     - 4
     - -
     - 18,436
   * - layout 3
     - 8aa6a17
     - GDS
     - -24.2 / 0
     - -
     - -21.6
     - 142
     - 2 (router)
     - 21,364
   * - layout 4, first sign-off run
     - 8aa6a17
     - sign-off (incomplete)
     - 0 / 0
     - 0 / 0
     - +5.8; shift -150.7 (sign-off)
     - 178
     - 4 (deck, V0.M1.AUX.3)
     - 21,494
   * - layout 5
     - c9d8b01
     - GDS
     - 0 / 0
     - 0 / 0
     - +6.7; shift -22.9 (sign-off)
     - 3
     - 0 (router)
     - 20,710
   * - layout 6, run final-a0
     - b0bc736
     - whole sign-off
     - +30.1 (both clocks)
     - 0 / 0
     - func +0.6 FF; shift -18.1 FF (sign-off)
     - 4
     - 0 (deck, beyond stock)
     - 20,561
   * - layout 6b, run final-a0-6b
     - 22fe12e
     - sign-off, slack and electrical
     - met
     - 0 / 0
     - shift -3.0 FF (sign-off)
     - 4
     - 0 (router)
     - 20,709
   * - layout 6c, run final-a0-6c
     - 9065b58
     - sign-off, slack and electrical
     - +8.3 (both clocks)
     - 0 / 0
     - func +4.1 FF; shift +3.9 FF (sign-off)
     - 4
     - 0 (router)
     - see the record
   * - b0 ECO on layout 6, run b0-part
     - 3be76cb
     - GDS, partial sign-off
     - 0 / 0
     - 0 / 0
     - +2.3
     - -
     - 0 (router)
     - 20,561
   * - layout 6d, run try3-6d
     - 12d23f4
     - sign-off, slack and electrical
     - +30.8 (both clocks)
     - 0 / 0
     - func +1.6 FF; shift +1.6 FF (sign-off)
     - 4
     - 0 (router)
     - 20,881
   * - b0 ECO on layout 6d
     - 12d23f4
     - GDS, equivalence, XOR
     - 0 / 0
     - 0 / 0
     - +2.8
     - -
     - 0 (router)
     - 20,881
   * - layout 6d, run refx-a0
     - e8f0001
     - whole sign-off, recorded
     - +45.5 / +30.8
     - 0 / 0
     - func +1.6 FF; shift +1.6 FF (sign-off)
     - 4
     - 0 (deck, beyond stock)
     - 20,881
   * - layout 6e, run stopped
     - 9dcee11
     - whole sign-off, stopped
     - +48.5 (both clocks)
     - 0 / 0
     - func +8.2 FF; shift +4.3 FF (sign-off)
     - -
     - -
     - 21,124
   * - layout 6f, run refx-a0
     - 36c34b1
     - whole sign-off, recorded, SIGNOFF PASS
     - +48.7 / +51.7
     - 0 / 0
     - func +8.2 FF; shift +4.1 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 21,126
   * - b0 on layout 6f, first build, run refx-b0
     - d24a715
     - whole sign-off, stopped after electrical failed (slew 0.349 ns on the take net)
     - met (slack 36 of 36 items)
     - 0 / 0
     - -
     - -
     - -
     - 21,126
   * - b0 on layout 6f, second build, run refx-b0 of make signoff
     - 44a1b53
     - whole sign-off, recorded, SIGNOFF PASS
     - +48.7 (func, SS)
     - 0 / 0
     - func +8.3 FF; shift +4.1 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 21,126
   * - a0 on layout 6f, release run of make signoff
     - 44a1b53
     - whole sign-off with the release bars, SIGNOFF PASS, record 20 of 20
     - +48.7 / +51.7
     - 0 / 0
     - func +8.2 FF; shift +4.1 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 21,126
   * - b0 on layout 6f, release run
     - 02f54df
     - whole sign-off with the release bars, SIGNOFF PASS, record 20 of 20
     - +48.7 (func, SS)
     - 0 / 0
     - func +8.3 FF; shift +4.1 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 21,126
   * - a0 and b0 rebuilt by the scripts of commits 43ce43d and 85de266
     - 43ce43d, 85de266
     - GDS of both; DEFs equal to release 1.0 byte for byte
     - as release 1.0
     - as release 1.0
     - as release 1.0
     - -
     - -
     - 21,126
   * - c0 clock-tree trials A to G
     - 43ce43d
     - clock tree
     - 0 to -136.7
     - -
     - +1.8 to +6.6
     - -
     - -
     - 19,149 to 19,709
   * - c0 layout 1
     - 5ed0c33 (RTL)
     - global route, stopped (setup -145 ps before repair, -84.7 after the tree)
     - -84.7 / -3.5 (tree)
     - -11,114 / -5.5 (tree)
     - +1.8
     - -
     - -
     - 19,509 (tree)
   * - c0 layout 2, run refx-c0 stopped with 24 checks passed
     - 43ce43d
     - GDS; sign-off slack 36 of 36 items, worst setup +6.3 (tag to data, SS)
     - 0 / 0
     - 0 / 0
     - +7.3
     - -
     - 0 (deck, beyond stock)
     - 19,737
   * - c0 layout 3
     - 85de266
     - GDS
     - 0 / 0
     - 0 / 0
     - +7.2
     - -
     - -
     - 19,665
   * - c0 layout 3, run refx-c0
     - 7cc10e7
     - whole sign-off, recorded, SIGNOFF PASS (29 passed), 80 minutes
     - +23.8 / +45.2
     - 0 / 0
     - func +7.0 FF; shift +3.6 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 19,665
   * - c0 layout 3, release run
     - 246378b
     - whole sign-off with the release bars, SIGNOFF PASS (30 passed), record 20 of 20, 71 minutes
     - +23.8 / +45.2
     - 0 / 0
     - func +7.0 FF; shift +3.6 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 19,665
   * - a0, run refx-a0 of make signoff for release 1.1
     - 8ea3cb0
     - whole sign-off from a clean build, SIGNOFF PASS (29 passed), record 20 of 20, 94 minutes; figures equal to the earlier runs'
     - +48.7 / +51.7
     - 0 / 0
     - func +8.2 FF; shift +4.1 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 21,126
   * - b0, run refx-b0 of make signoff for release 1.1
     - 8ea3cb0
     - whole sign-off from a clean build, SIGNOFF PASS (30 passed, frozen included), record 20 of 20, 89 minutes; figures equal to the earlier runs'
     - +48.7 (func, SS)
     - 0 / 0
     - func +8.3 FF; shift +4.1 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 21,126
   * - c0, run refx-c0 of make signoff for release 1.1
     - 8ea3cb0
     - whole sign-off from a clean build, SIGNOFF PASS (30 passed, goals and frozen included), record 20 of 20, 75 minutes; figures equal to the earlier runs'
     - +23.8 / +45.2
     - 0 / 0
     - func +7.0 FF; shift +3.6 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 19,665
   * - d0 LVT diagnosis (c0's RTL and settings at 833.3 ps, LVT alone)
     - 5ca9f47 (``make d0-lvt-route``)
     - global route, stopped (setup -147.3 ps after repair)
     - -147.3 / 0 (global route); -123.8 / -5.1 (tree)
     - -82,111 / 0 (global route)
     - +6.5
     - -
     - -
     - 19,697 (global route)
   * - d0 layout 1 (c0's RTL at 833.3 ps, SLVT allowed)
     - 40b3998
     - GDS; sign-off slack 36 of 36 and electrical 13 of 13 (run d0-diag-slack), power 104.88 mW (run d0-diag-power)
     - +8.4 / pass (sign-off, SS)
     - 0 / 0
     - func +0.4 FF; shift +0.4 FF (sign-off)
     - -
     - -
     - 19,838
   * - d0 layout 2 (hold margins 9 and 14 ps on the extracted route)
     - ad2a01b
     - GDS; sign-off slack 36 of 36 and electrical 13 of 13 (run d0-l2-timing, stopped in the timing audit)
     - +8.4 / pass (sign-off, SS)
     - 0 / 0
     - func +7.1 FF; shift +7.1 FF (sign-off)
     - -
     - -
     - 20,064
   * - d0 layout 2, run refx-d0
     - 47d755b
     - whole sign-off, recorded, SIGNOFF PASS (29 passed, 7 of 7 goals), 95 minutes
     - +8.4 / +101.7
     - 0 / 0
     - func +7.1 FF; shift +7.1 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 20,064
   * - d0 layout 2, release run
     - 36f56ef
     - whole sign-off with the release bars, SIGNOFF PASS (30 passed), record 20 of 20, 96 minutes
     - +8.4 / +101.7
     - 0 / 0
     - func +7.1 FF; shift +7.1 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 20,064
   * - a0, run refx-a0 of make signoff for release 1.2
     - dec21ef
     - whole sign-off from a clean build, SIGNOFF PASS (29 passed), record 20 of 20, 102 minutes (the b0 run's start slowed it); figures equal to release 1.1's
     - +48.7 / +51.7
     - 0 / 0
     - func +8.2 FF; shift +4.1 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 21,126
   * - b0, run refx-b0 of make signoff for release 1.2, first start
     - dec21ef
     - started 45 minutes after a0's run with 30 GB free; its driver killed by the kernel for memory after 8 minutes, no verdict
     - -
     - -
     - -
     - -
     - -
     - -
   * - b0, run refx-b0 on the release 1.2 build, by hand
     - dec21ef
     - whole sign-off with the target's command line after a0's run ended, SIGNOFF PASS (30 passed, frozen included), record 20 of 20, 96 minutes; figures equal to release 1.1's
     - +48.7 (func, SS)
     - 0 / 0
     - func +8.3 FF; shift +4.1 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 21,126
   * - c0, run refx-c0 on the release 1.2 build, by hand
     - dec21ef
     - whole sign-off with the target's command line, SIGNOFF PASS (30 passed, goals and frozen included), record 20 of 20, 76 minutes; figures equal to release 1.1's
     - +23.8 / +45.2
     - 0 / 0
     - func +7.0 FF; shift +3.6 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 19,665
   * - d0, run refx-d0 on the release 1.2 build, by hand
     - dec21ef
     - whole sign-off with the target's command line, SIGNOFF PASS (30 passed, 7 of 7 goals and frozen included), record 20 of 20, 89 minutes; figures equal to those of the recorded and release runs on layout 2, but the RTL simulation's run time
     - +8.4 / +101.7
     - 0 / 0
     - func +7.1 FF; shift +7.1 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 20,064
   * - d0, release run on the release 1.2 build, first start
     - dec21ef
     - killed by the kernel for memory 23 minutes in (18 checks passed, none failed), when a second whole run was started beside it; no verdict
     - -
     - -
     - -
     - -
     - -
     - -
   * - d0, release run on the release 1.2 build
     - dec21ef
     - whole sign-off with the release bars, alone, SIGNOFF PASS (30 passed, 7 of 7 goals and frozen included), record 20 of 20, 91 minutes; figures equal to the other d0 runs', but the RTL simulation's run time
     - +8.4 / +101.7
     - 0 / 0
     - func +7.1 FF; shift +7.1 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 20,064
   * - a0, mended RTL, first mends
     - a6046eb
     - GDS
     - -
     - -
     - -
     - -
     - -
     - -
   * - c0 and d0, mended RTL, first mends
     - a6046eb
     - global route, stopped
     - c0 -56.6 / -62.6; d0 -116.4 / 0
     - -
     - -
     - -
     - -
     - -
   * - a0 and d0, detour through the offer register
     - 5f8b079
     - global route, stopped
     - a0 -92.9 / -87.9; d0 -57.2 / 0
     - -
     - -
     - -
     - -
     - -
   * - a0 and c0, two copied offer registers
     - 286aaee
     - GDS
     - a0 -1.0 / 0; c0 -13.6 / 0 (ECO stage)
     - -
     - a0 +3.3; c0 +1.7
     - -
     - -
     - a0 21,616.9; c0 20,173.4
   * - a0, mended RTL, layout of the two index registers
     - 8121289
     - GDS
     - 0 / 0 (ECO stage; -35.7 / 0 at global routes before the synthesis mismatch was mended, 0 / 0 after)
     - 0 / 0
     - +4.9
     - 151
     - 0 (router)
     - 21,026.9
   * - b0 on that a0
     - 8121289
     - GDS
     - 0 / 0 (ECO stage)
     - 0 / 0
     - +5.0
     - -
     - -
     - -
   * - c0, mended RTL
     - 55ec18f
     - GDS
     - 0 / 0 (ECO stage; -40.3 / -30.1 at global routes)
     - 0 / 0
     - +3.3
     - 631
     - 0 (router)
     - 19,707.4
   * - d0, mended RTL
     - 8121289
     - global route, stopped
     - -125.3 / 0
     - -49,256 / 0
     - +7.8
     - -
     - -
     - 19,391.3
   * - d0, table cells kept in the center
     - 576db95
     - placement, abandoned
     - -1,017.7 / 0
     - -
     - -
     - -
     - -
     - -
   * - d0, grant picks in parallel, line gate on request (scratch checkout)
     - 576db95
     - GDS
     - 0 / 0 (ECO stage; -22.9 / 0 at global routes)
     - 0 / 0
     - +7.9
     - -
     - -
     - 19,949.8
   * - c0, grant picks in parallel, line gate on request
     - 576db95
     - global route, stopped
     - -98.3 / -5.5
     - -17,992 / -7
     - +2.5
     - -
     - -
     - 19,375.5
   * - a0, run refx-a0, recorded
     - f4f7f97 (layout of 8121289)
     - whole sign-off, recorded, SIGNOFF PASS (28 passed), 94 minutes; the layout's pins had been moved by the pin stage
     - +22.6 / +19.1
     - 0 / 0
     - func +5.9 FF; shift +4.3 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 21,026.9
   * - c0, run refx-c0, recorded
     - 9246c8f (layout of 55ec18f)
     - whole sign-off, recorded, SIGNOFF FAIL (28 passed; frozen failed against the a0 of 8121289), 82 minutes; all six goals met
     - +24.0 / +14.9
     - 0 / 0
     - func +2.4 FF; shift +2.4 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 19,707.4
   * - a0 with the agreed pin order
     - cefcd29
     - GDS
     - 0 / 0 (ECO stage)
     - 0 / 0
     - -4.6 (ECO stage)
     - -
     - 0 (router)
     - 21,108.7
   * - c0, frozen alone against that a0
     - 9246c8f (a0 of cefcd29)
     - frozen, PASS (3 of 3)
     - -
     - -
     - -
     - -
     - -
     - -
   * - b0 on that a0
     - cefcd29
     - ECO stage, stopped on four pins over their slew or capacitance limit
     - -
     - -
     - -
     - -
     - -
     - -
   * - a0, shift hold repair covering the functional inputs
     - fb2c7d6
     - GDS; sign-off's timing checks alone (run ``tim-a0-hold``) pass
     - +37.9 / +32.7 (sign-off)
     - 0 / 0
     - +1.4 FF (sign-off)
     - -
     - 0 (router)
     - 21,119.5
   * - a0, run refx-a0, recorded
     - fb2c7d6
     - whole sign-off, recorded, SIGNOFF PASS (28 passed), 93 minutes
     - +37.9 / +32.7
     - 0 / 0
     - func +1.4 FF; shift +1.4 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 21,119.5
   * - b0 on that a0, edits drawn from every placed component
     - 4c25409
     - GDS; XOR equal below M1 and on M1, proved equal to the patched RTL
     - 0 / 0 (ECO stage)
     - 0 / 0
     - +3.1
     - -
     - 0 (router; 8 after the first pass)
     - -
   * - b0, run refx-b0, recorded
     - a78e362
     - whole sign-off, recorded, SIGNOFF PASS (29 passed, frozen included), 95 minutes
     - +37.9 / +32.7
     - 0 / 0
     - func +1.4 FF; shift +1.4 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 21,119.5
   * - c0, parallel picks and bank copies of the protection table (scratch checkout, 4 threads)
     - 009c283 and the change of 885f18d
     - GDS
     - 0 / 0 (ECO stage; -6.0 / -43.2 at global routes)
     - 0 / 0
     - +5.5
     - -
     - 0 (router)
     - 19,498.8
   * - d0, the same (scratch checkout, 4 threads)
     - 009c283 and the change of 885f18d
     - GDS
     - 0 / 0 (ECO stage; met at global routes)
     - 0 / 0
     - +11.9
     - -
     - 0 (router)
     - 19,820.7
   * - c0 of that RTL, built by the flow
     - 885f18d without the ECO stage's port buffering
     - GDS; sign-off's timing and electrical checks alone (run ``tim-c0-par``): slack passes, electrical fails on two core inputs with no port buffer
     - +4.5 on ``fab_clk`` (sign-off)
     - 0 / 0
     - +7.4 (sign-off)
     - -
     - 0 (router)
     - 19,521.3
   * - c0, port nets held through placement's repair
     - 885f18d with that hold
     - global route, stopped
     - -59.8 / -54.5
     - -4,344 / -497
     - +5.5
     - -
     - -
     - 19,694.2
   * - c0, bare ports buffered again after placement's repair
     - 885f18d with that buffering
     - global route, stopped
     - -38.6 / -51.1
     - -40 / -425
     - +8.3
     - -
     - -
     - 19,517.1
   * - c0, bare inputs buffered again at the ECO stage
     - 885f18d
     - GDS; sign-off's timing and electrical checks alone (run ``tim-c0-par2``) pass
     - +4.5 on ``fab_clk`` (sign-off)
     - 0 / 0
     - +7.4 (sign-off)
     - -
     - 0 (router)
     - 19,521.5
   * - c0, run refx-c0, recorded
     - b9addbf (layout of 885f18d)
     - whole sign-off, recorded, SIGNOFF PASS (29 passed, six goals and frozen included), 81 minutes
     - +15.6 / +4.5
     - 0 / 0
     - func +8.4 FF; shift +7.4 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 19,521.5
   * - d0 of that RTL
     - 885f18d
     - GDS; sign-off's timing and electrical checks alone (run ``tim-d0-par``) pass
     - +14.8 (sign-off)
     - 0 / 0
     - +7.8 (sign-off)
     - -
     - 0 (router)
     - 19,821.7
   * - d0, run refx-d0, recorded
     - e45a3f7 (layout of 885f18d)
     - whole sign-off, recorded, SIGNOFF PASS (29 passed, seven goals and frozen included), 81 minutes
     - +14.8 / +72.4
     - 0 / 0
     - func +10.2 FF; shift +7.8 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 19,821.7
   * - bench with ``protect_edge`` and ``detour_wait``, runs tb-a0 and tb-b0
     - 769ac16
     - sign-off's bench checks alone (``--only design,bench,coverage,mutants,gatesim``): the bench did not build, an internal error of sign-off's simulator on the cast ``int'()`` of a real in the fabric clock's phase
     - -
     - -
     - -
     - -
     - -
     - -
   * - the same, runs tb-a0, tb-b0, tb-c0 and tb-d0
     - 2e36d80
     - sign-off's bench checks alone: design, bench, coverage, gate-level simulation and mutants pass on all four layouts; mutants 29 of 30 and 20 of 20 in each
     - -
     - -
     - -
     - -
     - -
     - -
   * - a0 of the passed-over flag, first form: flag from the current cycle's grants (scratch checkout)
     - 68a944d
     - global route with repair; stopped
     - -52.3 (arbiters' line-gate enables)
     - -
     - -
     - -
     - -
     - -
   * - a0, c0 and d0 of the registered flag (scratch checkout)
     - e5074ff
     - GDS; sign-off's timing and electrical checks alone: a0 and c0 pass, d0 fails slack by 2.0 ps at SS (``cp1_wr_mark`` into a write intake's line-gate enable)
     - a0 +10.5, c0 +17.1, d0 -2.0 (sign-off)
     - 0 / 0
     - a0 +7.4, c0 +4.0, d0 +6.6 (sign-off)
     - -
     - 0 (router)
     - a0 21,122.4, c0 19,697.5, d0 19,526.4
   * - d0, ECO stage with 5 ps of setup margin, on that trial's routed database
     - 249b6fa
     - ECO stage
     - +6.5 (router)
     - 0 / 0
     - +10.3 (router)
     - -
     - -
     - 19,526.4
   * - a0 with ``u_miss.fill_unreferenced`` held ``dont_touch`` through the flow
     - 0c9710c and that hold
     - global route, stopped
     - -61.5
     - -
     - -
     - -
     - -
     - -
   * - a0, c0 and d0 of the flag, built by the flow
     - 249b6fa to d1bb206
     - GDS; a0 and c0 byte for byte as their trials; d0 as the margin's ECO stage
     - 0 / 0 (ECO stage)
     - 0 / 0
     - a0 +8.1, c0 +10.4, d0 +10.3 (router)
     - -
     - 0 (router)
     - a0 21,122.4, c0 19,697.5, d0 19,526.4
   * - d0 of the flag, run tim-d0
     - d1bb206
     - sign-off's timing and electrical checks alone (``--only parasitics,slack,electrical``) pass
     - +11.7 (sign-off)
     - 0 / 0
     - +6.8 FF (sign-off)
     - -
     - -
     - 19,526.4
   * - c0 of the flag, run tim-c0
     - 0a1cc16
     - sign-off's timing and electrical checks alone pass
     - +17.1 (sign-off)
     - 0 / 0
     - +4.0 FF (sign-off)
     - -
     - -
     - 19,697.5
   * - b0 on that a0, edits with the three-net unreferenced term
     - d1bb206
     - GDS; XOR equal below M1 and on M1, proved equal to the patched RTL, own checks pass
     - 0 / 0 (ECO stage)
     - 0 / 0
     - -
     - -
     - 0 (router)
     - -
   * - a0, run refx-a0, recorded
     - 244312f
     - whole sign-off, recorded, SIGNOFF FAIL (27 passed; clocks: port registers 59.4 ps past the mean of ``core_clk`` at SS and 52.7 at TT, limit 50), 88 minutes
     - +10.5 (sign-off)
     - 0 / 0
     - +7.4 (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 21,122
   * - a0 with the line gate of port 0's write intake entry 3 hung on the nearest core tree buffer
     - c891e05
     - GDS; on sign-off's extraction read with OpenSTA, the entry's line registers 363.8 to 391.1 ps against a mean of 402.7
     - 0 / 0 (ECO stage)
     - 0 / 0
     - +2.7 (router)
     - -
     - 0 (router)
     - 21,159.1
   * - b0 on that a0
     - 0c8fe39
     - GDS; XOR, equivalence, own checks and both bad cases pass; the same spares
     - 0 / 0 (ECO stage)
     - 0 / 0
     - -
     - -
     - 0 (router)
     - -
   * - a0, run refx-a0, recorded
     - 0c8fe39
     - whole sign-off, recorded, SIGNOFF PASS (28 passed), 89 minutes; port registers within 38.8 ps of the mean of ``core_clk`` at SS
     - +11.8 / +50.2
     - 0 / 0
     - func +2.3 FF; shift +2.3 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 21,159.1
   * - b0, run refx-b0, stopped
     - 5386b66
     - whole sign-off, stopped after 80 minutes with the slow-corner timing audits of both modes about half done: no verdict, nothing recorded; the 24 checks finished by then passed (frozen, slack, equivalence, RTL, gate-level simulation, mutants, DRC and LVS among them)
     - -
     - -
     - -
     - -
     - -
     - -
   * - bench with the pair rule's timing and 40,000-cycle rate windows, a0, run bench (``make bench``)
     - 53dfb51
     - sign-off's lock, design and bench checks alone: pass; 2,068 and 2,139 returned lines a kcycle with four and three ports reading, 1,000 written; without the three-port phase's pair setting (a scratch copy) seed 12 fails its check with 4,923 odd lines late on link 0
     - -
     - -
     - -
     - -
     - -
     - -
   * - workload at seeds 1 to 16, both depths, every stepping's RTL (``make bench-seeds-record``)
     - d4e5893
     - the simulator's 128 runs pass; lowest 2,057 with four ports and 2,095 with three (``d0``, depth 16, seed 6); runs/bench_seeds.rst
     - -
     - -
     - -
     - -
     - -
     - -
   * - hand-off views of the b0, c0 and d0 of the mend (``make handoff`` and ``make handoff-check``, ``STEPPING=c0``, ``d0`` and ``b0``)
     - 243cdfa
     - views built, one corner a session, and read back: LEF pins as the pin order, the bad LEF case fails as it must, and the model within +1.1 and -0.5 ps of flat timing for ``c0``, +0.9 and -0.6 for ``d0``, +1.0 and -0.6 for ``b0``; two minutes each
     - -
     - -
     - -
     - -
     - -
     - -
   * - b0, run refx-b0, recorded
     - 53dfb51
     - whole sign-off, recorded, SIGNOFF PASS (29 passed, frozen against the ``a0`` of the mend included), 92 minutes; port registers within 36.6 ps of the mean of ``core_clk`` at SS; 31 nets rerouted
     - +13.1 / +50.2
     - 0 / 0
     - func +2.3 FF; shift +2.3 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 21,159.1
   * - CI (``make ci``) from a fresh clone with an empty HOME
     - eacd6e6
     - 17 passed, 0 failed, 30 minutes; the bench with the 40,000-cycle windows in the function checks of ``a0``, ``c0`` and ``d0`` (392, 636 and 622 s) and in ``bench-depth``
     - -
     - -
     - -
     - -
     - -
     - -
   * - d0, run refx-d0, recorded
     - eacd6e6
     - whole sign-off, recorded, SIGNOFF PASS (29 passed, 7 of 7 goals and frozen included), 89 minutes; port registers within 19.8 ps of the mean of ``core_clk`` at SS (limit 41.7); control mutant 110 survives (19 of 20)
     - +11.7 / +78.9
     - 0 / 0
     - func +9.4 FF; shift +6.8 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 19,526.4
   * - d0 port comparison and layout tables (``make d0-compare``, ``make d0-measure``)
     - 6d81df3
     - 48 comparisons equal at every port but ``scan_out`` with the bench's 40,000-cycle windows, ``cfg_sts_valid`` unknown in ``d0`` alone up to cycle 3; 13,127 HB cells (897.2 um2)
     - -
     - -
     - -
     - -
     - -
     - -
   * - c0, run refx-c0, recorded
     - 6d81df3
     - whole sign-off, recorded, SIGNOFF PASS (29 passed, goals and frozen included), 89 minutes; port registers within 22.8 ps of the mean of ``core_clk`` at SS; control mutant 110 survives (19 of 20)
     - +28.8 / +17.1
     - 0 / 0
     - func +9.2 FF; shift +4.0 FF (sign-off)
     - -
     - 0 (deck, beyond stock)
     - 19,697.5
