Trial synthesis and the wait-queue depth
========================================

The full RTL at commit 8aa6a17 was synthesized flat with the project's script at the slow corner (SS, LVT, 1.0 GHz), once for each end of the allowed range of ``WAIT_DEPTH`` and once at the planned 12, and once with every module kept whole to count cells by unit. Cell counts include the twelve macros and exclude the scan flops that the floorplan adds later.

.. list-table:: Flat synthesis against the depth
   :header-rows: 1

   * - ``WAIT_DEPTH``
     - Cells
     - Registers
     - Area with macros (um2)
   * - 8
     - 90,913
     - 27,422
     - 27,029
   * - 12
     - 95,707
     - 28,142
     - 27,641
   * - 16
     - 100,582
     - 28,862
     - 28,301

Each entry costs about 1,200 cells over the four ports, so no depth in the range comes near the specification's estimate of about 50,000 cells. Depth 8 comes nearest and was set. The throughput requirement holds at that depth (bench run ``workload``: 2,114 returned and 1,000 written lines per kcycle).

.. list-table:: Cells by unit, depth 8, hierarchy kept (94,192 in all)
   :header-rows: 1

   * - Unit
     - Cells
     - Largest part
   * - Core ports (four)
     - 38,233
     - write intakes, 14,835 (four lines of 256 bits each)
   * - Crossbar and banks
     - 22,690
     - arbiters, 12,471 (operation bus registers and the write-line mux)
   * - Miss unit
     - 18,808
     - beat-0 buffers of the 16 entries and the fill register, 14,924 with the table
   * - Scheduler and consumer table
     - 7,687
     - consumer table, 6,814 (minimum over 16 consumers for 16 slots)
   * - Configuration (parser, slot table, status)
     - 4,091
     - slot table, 3,214 (bases and strides of three planes for 16 slots)
   * - Progress gate
     - 2,276
     -
   * - Top and wrappers
     - 255
     -

The estimate of 50,000 cells was made before the line buffers were sized. About 10,000 registers hold whole lines: the write intakes (4,096), the beat-0 buffers that AXI read interleaving needs (4,096), the fill register, the operation buses and the return registers. None of them can go without losing a stated function or the throughput, so the count stands at about 91,000 and the gap is reported rather than closed. The planned size in the sign-off limits, 100,000 cells, is not exceeded, and the size check allows 1.5 times that.
