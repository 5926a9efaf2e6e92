Release 1.2: the clean sign-off of the four steppings
=====================================================

What ran
--------

``make signoff`` started once, with no ``SIGNOFF_FLAGS``, in a fresh clone of commit dec21ef whose ``build/`` was an empty folder, on 2026-12-26 at 14:43 UTC, on this machine. It built the four layouts from the RTL in 12 minutes, found the ``a0`` and ``b0`` DEFs equal to release 1.0's and the ``a0``, ``b0`` and ``c0`` DEFs equal to release 1.1's, and started the ``a0`` run. That commit's target started each whole run 45 minutes after the one before, once 28 GB of memory were free. The ``b0`` run started 96 minutes in, with 30 GB free, while the ``a0`` run's driver still held 13.7 GB for its timing audits; eight minutes later the kernel killed the ``b0`` run's driver (17 GB) for want of memory. The target's shell and make were then stopped by hand, which left the ``a0`` run to finish; it said SIGNOFF PASS. Commit 4460fb8 put the target back to one run after the other, as in release 1.1, and changes the Makefile only.

The rest of the target then ran on the same build, in the same checkout of dec21ef, by hand and with the target's own lines: the own checks of the four steppings, the ``b0`` XOR and equivalence and the proofs of the ``c0`` and ``d0`` routed netlists (``make checks STEPPING=a0 CHECK_DEF=build/flow/a0/refx.def``, the same for ``b0``, ``make c0-checks d0-checks``, ``make b0-xor b0-equiv c0-equiv-final d0-equiv-final``), while the ``a0`` run finished its audits and the ``b0`` run began; then the whole runs of ``b0`` and ``c0`` one after the other, each ``signoff run CONFIG -D stepping=S -j 6 --out build/signoff/refx-S``, written to start once the ``a0`` run's driver had ended.

The whole run of ``d0`` on this build and ``make d0-measure``, which reads it, ran after the ``c0`` run, on 2026-12-26 from 20:08 UTC, in the same checkout of dec21ef with no file changed: ``signoff run signoff/refx-d0.toml -D stepping=d0 -j 6 --out build/signoff/refx-d0``, the target's command line for ``d0``, and then ``make d0-measure``, the target's own line. Beside the run, and before its heavy checks, only ``make handoff STEPPING=d0`` and ``make handoff-check STEPPING=d0`` ran on this build (4 minutes, on four cores). The target's whole runs, own checks, proofs and layout tables have thus all run on the one build of dec21ef, in three parts: the target itself, the by-hand steps up to the ``c0`` run, and the ``d0`` run with its tables.

The release run of ``d0`` (``--release``) had run before, from commit 36f56ef on the build of layout 2 (Sign-off of d0). That build's ``d0`` DEF and routed netlist are the same files as this build's (SHA-256 45e0df79...c44993 for the DEF); the two GDS files differ only in the dates that each cell's record carries (1,410 bytes in the first 3.3 MB), and KLayout's layout comparison finds their 236 cells equal.

The release run of ``d0`` then ran on this build too, in the same checkout: ``signoff run signoff/refx-d0.toml -D stepping=d0 -j 6 --release --out build/signoff/refx-d0-release``. Its first start, at 21:42 UTC, was killed by the kernel for want of memory at about 22:05, 23 minutes in, with 18 checks passed and none failed: a second whole sign-off run had been started beside it on the same machine, against the rule of one whole run at a time, by a dry run of ``make signoff`` in another checkout (``make -n`` still runs a recipe line that calls ``$(MAKE)``, and the target's loop, which starts the runs, is such a line). That second run was stopped, the first start's two orphaned timing audits were ended, and the release run started again from an empty folder at 22:30:58 UTC, alone; it said SIGNOFF PASS at 00:02:23 UTC on 2026-12-27, after 91 minutes.

The lines below are copied from the make log, the logs of the by-hand steps and the logs and reports of the runs under ``build/signoff``.

Layouts and the released DEFs
-----------------------------

::

    signoff: layouts built after 12 min
    sha256sum -c runs/release_1.0.sha256 runs/release_1.1.sha256
    build/flow/a0/refx.def: OK
    build/flow/b0/refx.def: OK
    build/flow/a0/refx.def: OK
    build/flow/b0/refx.def: OK
    build/c0/flow/c0/refx.def: OK

The four DEF hashes of this build are in ``runs/release_1.2.sha256``, which ``make released-check`` and ``make signoff`` now read too. With one digit of the ``d0`` hash changed in a copy, ``sha256sum -c`` said ``FAILED`` for that line, warned that one computed checksum did not match, and exited 1; the file as committed passes on this build.

Verdicts and run times
----------------------

::

    signoff: refx-a0 started after 12 min with 46 GB free: signoff run signoff/refx.toml -D stepping=a0 -j 6
    signoff: refx-b0 started after 96 min with 30 GB free: signoff run signoff/refx.toml -D stepping=b0 -j 6
    signoff: refx-b0 ended after 104 min          (driver killed by the kernel, out of memory)
    signoff: refx-a0 ended after 114 min
    rest: refx-a0 driver ended at 16:38:37: SIGNOFF PASS refx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rest: refx-b0 started at 16:38:37: signoff run signoff/refx.toml -D stepping=b0 -j 6
    rest: refx-b0 ended at 18:14:38: SIGNOFF PASS refx-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    rest: refx-c0 started at 18:14:38: signoff run signoff/refx-c0.toml -D stepping=c0 -j 6
    SIGNOFF PASS refx-c0: 30 passed; not applicable: antenna, rebuilt, levels, faults        (report written at 19:30:37)
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS refx-d0: 30 passed; not applicable: antenna, rebuilt, levels, faults        (started at 20:08:20, report written at 21:37:27)
    SIGNOFF PASS refx-d0: 30 passed; not applicable: antenna, rebuilt, levels, faults        (--release, started at 22:30:58, report written at 00:02:23)

Each run's ``record`` check compared its 20 recorded figures with ``runs/signoff.csv`` and passed (20 of 20). The ``a0`` run took 102 minutes, against 94 in release 1.1, since the ``b0`` run's start took memory and cores from it; ``b0`` took 96, ``c0`` 76 and ``d0`` 89 minutes, and the release run of ``d0`` 91, each its record check with 20 of 20 items passed.

Figures against the earlier runs and the README
-----------------------------------------------

Each report was compared, figure by figure and check item by check item (the item's text with its build paths and run folder taken out), with the report of the same stepping from release 1.1's ``make signoff``, which equalled the runs whose figures the README gives (Release 1.1: the clean sign-off of the three steppings). The comparison was made with a short Python reading of the two ``report.json`` files; it is not committed, since it judges nothing that sign-off does not.

.. list-table::
   :header-rows: 1

   * - Stepping
     - Compared with
     - Figures equal
     - Check items equal
     - What differs
   * - a0
     - run ``refx-a0`` of release 1.1's ``make signoff`` (commit 8ea3cb0)
     - 99 of 100
     - 276 of 277
     - the RTL simulation's run time (1.13 s, now 1.19 s); the lock check, which now finds eight locked files, not seven
   * - b0
     - run ``refx-b0`` of release 1.1's ``make signoff``
     - 104 of 105
     - 286 of 287
     - the RTL simulation's run time (1.13 s, now 1.21 s); the lock check as for ``a0``
   * - c0
     - run ``refx-c0`` of release 1.1's ``make signoff``
     - 104 of 105
     - 281 of 282
     - the RTL simulation's run time (1.82 s, now 1.83 s); the lock check as for ``a0``
   * - d0
     - the release run of ``d0`` on the build of layout 2 (commit 36f56ef, Sign-off of d0)
     - 104 of 105
     - 283 of 283
     - the RTL simulation's run time (1.90 s, now 1.73 s). Against the recorded run ``refx-d0`` (commit 47d755b) the figures are the same 104 of 105 (1.72 s there), and the check items differ only in the 20 items of the ``record`` check, which that run wrote rather than compared
   * - d0, release run
     - the release run of ``d0`` on the build of layout 2 (commit 36f56ef), and this build's ``d0`` run
     - 104 of 105, against each
     - 283 of 283, against each
     - the RTL simulation's run time (1.90 s and 1.73 s, now 1.69 s)

The check items are counted here by check and item name, so the counts differ from release 1.1's, which counted them with their texts. Every figure that the README gives for ``a0``, ``b0`` and ``c0`` from sign-off (setup and hold slack, clock slew, port registers, IR drop, power, cell area, DRC and LVS, mutants and coverage) is therefore that of these runs, at the README's rounding, as the table of Release 1.1: the clean sign-off of the three steppings gives it, and every figure that it gives for ``d0`` from sign-off is that of this build's ``d0`` run, whose seven goals pass with the recorded figures (104.92 mW, 20,064 um2 of cells, hold +7.1 ps, die 66,470 um2, 2,109 and 1,000 lines per kcycle, hit latency 8 cycles).

Own checks, XOR and equivalence
-------------------------------

::

    checks: started at 16:33:45
    scan_shift: PASS: 8 chains, 27690 flops, every pattern out intact at its traced length      (a0, and b0 the same)
    xprop: PASS: every control output known in 200 cycles after the reset                       (each stepping)
    check_vt: PASS: SLVT is 0.0% of 140549 cells, limit 35%                                     (a0, b0)
    check_spares: PASS: 67 groups, 1.66% of the cell area, farthest site 22.9 um                (a0, b0)
    check_outline: PASS: core 498.1 x 128.0 um, aspect 3.89, starting utilization 46.00%        (each stepping)
    scan_shift: PASS: 8 chains, 27659 flops, every pattern out intact at its traced length      (c0)
    check_vt: PASS: SLVT is 0.0% of 117827 cells, limit 35%
    check_spares: PASS: 67 groups, 1.58% of the cell area, farthest site 23.2 um
    scan_shift: PASS: 8 chains, 27660 flops, every pattern out intact at its traced length      (d0)
    check_vt: PASS: SLVT is 10.5% of 124068 cells, limit 35%
    check_spares: PASS: 67 groups, 1.55% of the cell area, farthest site 23.2 um
    xor: base layers equal, 12 metal layers differ
    checks: passed at 16:40:49

The ``b0`` equivalence against the patched RTL and the proofs of the ``c0`` and ``d0`` routed netlists against their RTL all ended equivalent with exit 0; their verdict lines are the equivalence tool's own messages and stand in the make log only. Every figure of the own checks equals release 1.1's for ``a0``, ``b0`` and ``c0`` and the figures of Sign-off of d0 for ``d0``.

Layout tables of d0
-------------------

::

    make --no-print-directory layout-tables STEPPING=d0
    layout-tables: tables of d0 in build/tables/d0

``make d0-measure`` read this build's routed ``d0`` stages and the power report of its ``d0`` run and exited 0. Its nine outputs (hold cells, hold chains, clock tree, clock timing, insertion delay, SLVT cells by region, power by group, wire length and the input hashes) are byte for byte those made on the build of layout 2, from which the tables of Stepping d0: d0 against c0 were taken.

Hand-off of d0
--------------

::

    check_handoff timing SS func: clock-to-out max: 1234 ports, largest difference +1.1 ps at cp1_req_ready, worst flat slack 52.9 ps
    check_handoff timing FF func: hold: 1684 ports, largest difference +0.0 ps at cfg_data[64], worst flat slack 18.7 ps
    handoff-check: PASS

``make handoff STEPPING=d0`` and ``make handoff-check STEPPING=d0`` ran on this build and exited 0, each corner's views written in a timing session of their own. The LEF abstract, the netlist, the three Liberty models, the three SPEF files and the twelve constraint files are byte for byte those handed off from layout 2; the GDS differs from that one only in the cells' dates, as above. The model stays within +1.1 and -0.6 ps of flat timing at every port, in both modes and at the three corners.
