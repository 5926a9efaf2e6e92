Release 1.1: the clean sign-off of the three steppings
======================================================

What ran
--------

``make signoff`` ran once, with no ``SIGNOFF_FLAGS``, in a fresh clone of commit 8ea3cb0 whose ``build/`` was an empty folder, on 2026-12-26 from 03:46 to 08:17 UTC, in one session on this machine. It built the three layouts from the RTL, checked the routed DEFs against release 1.0, ran the three whole sign-off runs one after the other at six jobs, then the own checks of every stepping, the ``b0`` XOR and equivalence and the proof of ``c0``'s routed netlist. Its last line was ``signoff: passed after 271 min``. The release run of ``c0`` (``--release``) had run before, from commit 246378b on the build of layout 3 made at commit 7cc10e7 (Sign-off of c0); the commits from 246378b to 8ea3cb0 change documents only.

The lines below are copied from the make log and from the logs and reports of the three runs under ``build/signoff``.

Layouts and the released DEFs
-----------------------------

::

    signoff: layouts built after 7 min
    sha256sum -c runs/release_1.0.sha256
    build/flow/a0/refx.def: OK
    build/flow/b0/refx.def: OK

The ``c0`` DEF of this build has the SHA-256 1d1415b0...d404e, the same file as layout 3 of commit 7cc10e7, whose recorded run and release run signed it off. The three hashes are in ``runs/release_1.1.sha256``.

Verdicts and run times
----------------------

::

    signoff: refx-a0 started after 7 min: signoff run signoff/refx.toml -D stepping=a0 -j 6
    signoff: refx-a0 ended after 101 min
    signoff: refx-b0 started after 101 min: signoff run signoff/refx.toml -D stepping=b0 -j 6
    signoff: refx-b0 ended after 190 min
    signoff: refx-c0 started after 190 min: signoff run signoff/refx-c0.toml -D stepping=c0 -j 6
    signoff: refx-c0 ended after 265 min
    signoff: passed after 271 min

    SIGNOFF PASS refx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS refx-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS refx-c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run's ``record`` check compared its 20 recorded figures with ``runs/signoff.csv`` and passed (20 of 20).

Figures against the earlier runs and the README
-----------------------------------------------

Each report was compared, figure by figure and check item by check item (the item's text with its build paths taken out), with the report of the run whose figures the README gives. The comparison was made with a short Python reading of the two ``report.json`` files; it is not committed, since it judges nothing that sign-off does not.

.. list-table::
   :header-rows: 1

   * - Stepping
     - Compared with
     - Figures equal
     - Check items equal
     - What differs
   * - a0
     - the release run of ``a0`` in ``make signoff`` from commit 44a1b53
     - 99 of 100
     - 309 of 311
     - the RTL simulation's run time (1.17 s, now 1.13 s); the lock check, which now finds seven locked files, not one, and has an item for the pending list
   * - b0
     - the release run of ``b0`` from commit 02f54df on the build of 44a1b53
     - 104 of 105
     - 319 of 321
     - the RTL simulation's run time; the lock check as for ``a0``
   * - c0
     - the release run of ``c0`` from commit 246378b on the build of layout 3
     - 104 of 105
     - 316 of 316
     - the RTL simulation's run time (1.96 s, now 1.82 s)

The README's figures of the three steppings were then read against these reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - a0
     - b0
     - c0
   * - worst setup slack, func, SS (ps)
     - +48.7
     - +48.7
     - +23.8
   * - worst hold slack at FF, func / shift (ps)
     - +8.2 / +4.1
     - +8.3 / +4.1
     - +7.0 / +3.6
   * - clock slew at the registers, TT (ps)
     - 53.7
     - 53.7
     - 33.6
   * - port registers from the mean at SS, ``core_clk`` / ``fab_clk`` (ps)
     - 18.8 / 10.0
     - 18.6 / 10.0
     - 40.2 / 9.2
   * - static IR drop, VDD / VSS
     - 1.55% / 1.54%
     - 1.55% / 1.54%
     - 1.21% / 1.19%
   * - power on the workload, TT (mW)
     - 104.8
     - 104.8
     - 86.56 (goal at most 97.0)
   * - cell area (um2)
     - 21,126
     - 21,126
     - 19,665 (goal at most 20,000)
   * - DRC markers beyond the stock classes; LVS opens and shorts
     - 0; 0 and 0
     - 0; 0 and 0
     - 0; 0 and 0
   * - mutants, control mutants; lines, branches
     - 29 of 30, 20 of 20; 100%, 98.8%
     - 29 of 30, 20 of 20; 100%, 98.9%
     - 29 of 30, 19 of 20; 100%, 98.8%

Every figure that the README gives for a stepping from sign-off equals the figure of this run at the README's rounding. The ``b0`` port-register figure (18.6 ps) is not in the README, whose row gives ``a0``'s.

Own checks, XOR and equivalence
-------------------------------

::

    scan_shift: PASS: 8 chains, 27690 flops, every pattern out intact at its traced length      (a0, and b0 the same)
    check_vt: PASS: SLVT is 0.0% of 140549 cells, limit 35%
    check_spares: PASS: 67 groups, 1.66% of the cell area, farthest site 22.9 um
    check_outline: PASS: core 498.1 x 128.0 um, aspect 3.89, starting utilization 46.00%
    scan_shift: PASS: 8 chains, 27659 flops, every pattern out intact at its traced length      (c0)
    xprop: PASS: every control output known in 200 cycles after the reset                       (each stepping)
    check_vt: PASS: SLVT is 0.0% of 117827 cells, limit 35%
    check_spares: PASS: 67 groups, 1.58% of the cell area, farthest site 23.2 um
    check_outline: PASS: core 498.1 x 128.0 um, aspect 3.89, starting utilization 46.00%
    xor: base layers equal, 12 metal layers differ

The ``b0`` equivalence against the patched RTL and the proof of ``c0``'s routed netlist against its RTL both ended equivalent; their verdict lines name the equivalence tool and stand in the make log only. The spare figures of ``b0`` are those of ``a0``'s check, which the ``b0`` check repeats on the ``b0`` DEF with the same result; the 16 spares that ``b0`` uses are counted in the gate lists of Second stepping b0, not by this check.
