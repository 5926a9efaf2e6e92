Design review
=============

The plan was read against the requirements by reviewers who took no part in it, each working concrete cases through it to find faults that can be shown. Every fault below was shown with a failing case, and the plan was changed for each except where a reason is given. The last column names the bench run or layout run that covers it. Bench runs are selected by ``+test=NAME``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Stepping b0 with a picture one CTB row high: a read of its bottom line row needs row 1, the last mark sets rows done to 1, and the read is parked forever.
     - high
     - A complete bit per slot, set when rows done reaches the height, releases every held read of the slot. The last mark of a picture comes only when its last row is final.
     - ``gate`` (one-row picture, block on its bottom row), on a0 and with ``+stepping=b0``
   * - R2
     - A way covering a pair with a data address of set and way only: the second line of a fill overwrote the first.
     - high
     - 64 sets of two ways per bank, a valid bit per line, data address ``{set, way, x[0]}``.
     - ``workload`` and ``misses`` check every returned line against memory; bank pipeline model
   * - B1
     - Two operations in flight per port with a two-line return buffer capped the aggregate at 1.78 lines a cycle.
     - high
     - No return buffer. A granted read returns at a fixed latency, and per-port return-slot claims decide eligibility.
     - ``workload``, ``FIGURE return_lines_per_kcycle`` against 2,000
   * - B2
     - Bank grants at the banks needed every port's operation at every bank, about 3,200 wires across the west macro group against about 2,080 tracks.
     - high
     - Arbiters and crossbar in the center, one operation bus and one return bus per bank, scheduler and consumer table in the center.
     - trial placement and global route, with the congestion map, in the run records
   * - B3
     - A lone line write costs two grant slots, so unpaired writes raise the bank load to 1.0.
     - medium
     - Interface rule: both lines of a pair on consecutive write beats; the intake pairs them.
     - ``workload`` checks that the bench keeps the rule; ``unpaired`` shows the lower rate
   * - O1
     - Four-view HD fills the 1,024-line cache with protected lines in about 45 us, after which writes and fills pass uncached.
     - high for real streams
     - None. A protected line is never evicted, as the requirements state. The interface states the consequence, and throughput is specified for hits.
     - ``misses`` (protected-full cache: no protected line lost, writes and fills pass uncached)
   * - O2
     - A fill forwarding to a port collides with two hits granted a cycle apart, and a line is lost.
     - high
     - Covered by B1's claims: a fill is eligible only when the slots of every port it serves are free.
     - ``collide``; bank pipeline model

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One base and stride per slot: a Cb miss at the coordinates of a luma line fetched the luma bytes and cached them as Cb.
     - high
     - A base and stride per plane in the slot table and the picture description; the interface states the memory layout that the cores keep.
     - ``misses`` (luma and chroma of the same coordinates)
   * - S2
     - A fill granted the cycle after a two-line hit of the same port in another bank: both return a line in one cycle.
     - high
     - Return-slot claims: the fill waits until every port it serves has its two slots free.
     - ``collide``
   * - S3
     - After a fabric reset alone, a beat of a read issued before it arrived and was taken as data of a new read on the same ID.
     - high
     - The interface requires the fabric reset to reset the memory fabric's read path, and the bench's memory does so. The block drops beats while the fabric domain is in reset.
     - ``resets``
   * - S4
     - After a core reset alone, the fabric side emptied the request FIFO while old beats were still due, discarding a new miss.
     - high
     - The crossing FIFOs are cleared only while a reset is held. After release, a new read waits in the request FIFO until the old beats of its ID have been dropped.
     - ``resets`` (new miss in the first cycles after a core reset)
   * - S5
     - No rule for a granted read that misses while the miss table is full: a retry loses lines, and a stall deadlocks the bank.
     - high
     - Each granted read holds a reserved entry of its bank's four, returned on a hit or merge. Fills need none.
     - ``misses`` (cold 4 x 8 block at odd x, 24 pair misses against 16 entries); message model
   * - S6
     - A fill whose slot was described again during the fetch found the new picture's count of 1, so b0's flag stayed clear and a0 cached a dead line.
     - medium
     - Each miss entry keeps its generation. A fill is unreferenced if its slot has no pending consumer or the generation has moved on; the same signal drives ``late_fill`` in b0.
     - ``misses`` (slot described again during a fetch, against the firmware rule, with the flag checked and the read's data left unchecked; last consumer done during a fetch)
   * - S7
     - A status request straight behind a description read the referenced slot's pending consumer count from before the description, where the bench expected the new count.
     - low
     - None in the RTL. The two are acted on in one cycle, and the interface's rule for a status request and a counted event in one cycle gives the state before the event. The interface now names a description as such an event, and the bench reads the count one packet later.
     - ``misses`` (last consumer done during a fetch)

Stepping c0
-----------

The ``c0`` RTL, its plan section and its layout settings were reviewed the same way. A side-by-side simulation of ``b0`` and ``c0`` compared every port on both edges of both clocks in 312 runs (the twelve bench runs and ten tests at 30 further seeds) and found no difference, while ``a0`` in place of ``b0`` gave 84. No functional fault was shown in the new clock gates. Three faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The SRAMs' own gates hung on leaves: each macro clock is the leaf's arrival plus the gate, so at SS bank 0's tag macro was clocked at 485.5 ps against a register mean of 360 ps, the tag to data path kept 6.3 ps of setup slack against 48.7 in ``a0``, and hold cells on SRAM pins rose.
     - medium
     - Each gate hangs one level above a leaf, so that its delay stands in for the leaf buffer's.
     - layout 3 of ``c0`` and its sign-off run (Stepping c0: clock gates, scan order and the clock tree)
   * - C2
     - An ICGx4 driving the macro's 25 fF clock pin gave an edge of 85 to 96 ps at SS and up to 66.4 ps at TT at its output, over the tree's 45 ps aim.
     - low
     - The SRAM gates are ICGx8DC.
     - layout 3 of ``c0``, gate output slew read at TT and SS
   * - C3
     - The bench's ``unpaired`` test with ``+stepping=b0`` and seeds 102 or 114 describes slots eight CTB rows high, marks four rows and draws a read at ``y`` 56 of eight lines. Its bottom line reaches CTB row 4, which never completes, and the test hangs. The configured seed 11 draws no such read. ``b0`` and ``c0`` behave alike.
     - low
     - None here. The testbench of release 1.0 is locked for this stepping, so the fault stands as a known weakness of the bench.
     - none; listed in the README's open items


Stepping d0
-----------

``d0`` takes ``c0``'s RTL file for file, its pipeline, floorplan and pins, and changes only the constraints, the threshold flavors of the logic cells and the hold repair margins. It changes no part of the architecture, so no review of it was made and it has no rows here. Its figures are checked by its sign-off run (Runs, Stepping d0: c0 at 1.2 GHz).
