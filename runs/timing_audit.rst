Timing audit of the whole block
===============================

The checks clocks, sdc, constrained and exceptions of a whole sign-off run rest on one audit session for each mode at the slow corner. In run ``final-a0`` (layout 6) it had not finished after the default time-out of 60 minutes.

Where the time goes
-------------------

The audit's script and its output table lie in the run's folder under ``timing/func/SS``. After loading the layout, it lists the data pins (55,112), reads the constraints and checks for unconstrained endpoints. It then traces every port alone, once before and once after the path exceptions are applied, with one timing query from or to that port. Only the early run traces the bits of a bus together. When the run of ``final-a0`` was stopped, the table held the rows of all ports before the exceptions and of 127 ports after them, written over 53 minutes.

A session of its own on the same database, parasitics and constraints, on one thread like the audit, measured the parts:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - reading the SPEF (290 MB)
     - 35 s
   * - reading the constraints (the mean-arrival budgets time the design)
     - 89 s
   * - first full timing of the block
     - 48 s
   * - one port traced alone, with or without paths (88 ports sampled)
     - 1.12 to 1.37 s, 1.19 s on average
   * - one port, with the four clock-to-clock exceptions left out (17 ports)
     - 1.03 s on average
   * - every port of core port 0 in one query
     - 1.3 s

The block has 3,248 ports, so each pass over them takes about an hour, and the audit as a whole about two. The time of a query does not depend on the port's paths, so it is the timer's cost of one filtered search over a block of 132,000 cells, paid once for each port in each pass. The constraints add about 15% through the clock-to-clock exceptions, which bound the crossings and cannot go. No constraint makes the timer enumerate paths beyond the design's, no net or clock structure stood out, and the parasitics are read once. Nothing in the design, the constraints or the database was found to change, so the configuration keeps ``patience = 3``, which gives the audit three hours.

Measured time
-------------

In run ``refx-a0`` (layout 6d, commit e8f0001, six jobs, with a b0 run beside it for ten minutes and a CI run for eight) both audits started 21 minutes into the run. The function mode's took 95 minutes (08:52 to 10:27) and the shift mode's 76. With ``patience = 3`` the time-out is 180 minutes, so both finished, and sdc, constrained and exceptions passed. The audit sets the length of a whole run, which took 116 minutes. In run ``refx-a0`` of layout 6f (commit 36c34b1), which had the machine to itself apart from short own checks and one CI run, the audits again took 95 minutes, and the whole run took 114.
