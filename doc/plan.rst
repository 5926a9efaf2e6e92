Reference exchange plan
=======================

The reference exchange (``refx``) is one flat block in ASAP7 with a core clock of 1.0 GHz, a fabric clock of 800 MHz and twelve SRAM macros in four banks. It holds the reconstructed reference lines of the four decoder cores of a multiview decoder, returns hits at a fixed latency, holds reads whose rows are not finished, fetches misses over AXI4 and issues row jobs in view-dependency order. The ports, fields and rules are in the Reference exchange interface. This page gives the units, their pipeline, the hazards and how each is closed, the clocks and the floorplan. Stepping ``a0`` is the base; stepping ``b0`` is made from the routed ``a0`` by a metal-only change (see Second stepping), and stepping ``c0`` is an all-layer respin of the ``b0`` function that can stand in for either (see Third stepping).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Job
   * - Core port (four)
     - ``core_port``, ``block_walker``, ``return_path``, ``write_intake``
     - takes block reads, walks them into pair operations, returns lines, pairs line writes and orders marks behind them
   * - Progress gate
     - ``progress_gate``, ``wait_queue`` (four)
     - keeps rows done and the complete bit of each slot, parks reads, wakes them
   * - Crossbar and banks
     - ``bank_xbar``, ``bank_arbiter`` (four), ``bank`` (four), ``sram_data``, ``sram_tag``
     - grants one operation a bank a cycle, carries it to the bank, looks up and replaces, returns data
   * - Miss unit
     - ``miss_unit``, ``axi_reader``, ``cdc_fifo``
     - merges misses, fetches pairs over AXI4, presents fills
   * - Scheduler
     - ``scheduler``, ``consumer_table``
     - issues row jobs, counts pending consumers and their slowest row
   * - Configuration
     - ``config_parser``, ``slot_table``, ``status_regs``
     - strips headers, drops short packets, keeps the slot table and settings, answers status requests
   * - Wrappers
     - ``clock_gate``, ``sync_bit``, ``reset_sync``, ``sram_data``, ``sram_tag``
     - the only modules that name kit cells, macros or synchronizer flip-flops

``slot_table`` is split out of the parser because four units read it. Each module is in its own file under ``rtl/``.

Address map inside the cache
----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Bits
   * - bank
     - ``{x[1] ^ y[1] ^ y[2] ^ slot[0] ^ plane[1], y[0] ^ slot[1] ^ plane[0]}``
   * - set (6 bits)
     - ``{x[4:2] ^ x[7:5] ^ slot[2:0], y[3:1] ^ y[6:4] ^ {plane, slot[3]}}``
   * - data word address (8 bits)
     - ``{set, way, x[0]}``; the two data macros hold the low and high 128 bits of every line
   * - tag word
     - set ``s`` at word ``s`` of the tag macro (words 64 to 127 unused); way 0 in bits 31:0, way 1 in bits 63:32

The bank bit that varies along a row of pairs (``x[1]``) is XOR-ed only with row bits, and the bit that varies down a column (``y[0]``) only with slot and plane. Every window of two pairs by two line rows then covers the four banks, wherever it starts.

.. list-table:: Way format (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - valid bit of the even and the odd line
   * - 3:2
     - generation
   * - 7:4
     - slot
   * - 9:8
     - plane
   * - 17:10
     - ``x[9:2]``
   * - 28:18
     - ``y``
   * - 29
     - recent (way 0 only: 1 when way 1 was written last by a write or fill; unused in way 1)
   * - 31:30
     - unused, written 0

Hit pipeline
------------

Cycle 0 is the request transfer. A stage's logic evaluates in its cycle and is registered at its end.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Place
   * - 1
     - request register; first pair; bottom line adder and needed CTB row
     - port
   * - 2
     - gate check against the slot's rows done and complete bit; park in the wait queue, or load the offer register
     - port and gate
   * - 3
     - bank grant among reads, writes, the fill and the sweep; round-robin update; operation bus register
     - center
   * - 4
     - operation bus to the bank; tag macro address
     - crossbar
   * - 5
     - tag read, two-way compare, victim choice, data macro address; tag write for a write or fill
     - bank
   * - 6
     - data read of the first line; bank output register
     - bank
   * - 7
     - return bus to the center; return select; return register
     - crossbar and port
   * - 8
     - line on ``cpN_ret_data``
     - port

The hit latency is 8 cycles, 2 inside the requirement of 10. The return register sits in the port's quadrant next to its pins, because the output budget leaves 600 ps of the cycle for clock-to-output and the wire to the pin.

Bank occupancy and grants
~~~~~~~~~~~~~~~~~~~~~~~~~

An operation names one pair and a line mask. It holds its bank for one cycle per line, and a write, fill or sweep holds it for two cycles whatever its mask, because the tag read-modify-write needs the tag port twice. In each held cycle the bank uses at most one tag access and one data access, with the data access one cycle behind the tag access. A following operation is granted no earlier than the cycle after the held ones, so no bypass is needed: a tag write at the end of cycle 5 is always ahead of the next tag read (end of cycle 6 at the earliest), and a line written at the end of cycle 6 is ahead of the next data read.

.. list-table:: Bank resources, operation granted in cycle 3
   :header-rows: 1

   * - Operation
     - Held cycles
     - Tag macro
     - Data macros
     - Operation bus
   * - read, one line
     - 3
     - read at end of 4
     - read at end of 5
     - address in 3
   * - read, two lines
     - 3, 4
     - read at end of 4
     - read at end of 5 and 6
     - address in 3
   * - write, fill (one or two lines)
     - 3, 4
     - read at end of 4, write at end of 5
     - write at end of 5 and 6
     - address and line 0 in 3, line 1 in 4
   * - sweep
     - 3, 4
     - read at end of 4, write at end of 5
     - none
     - set in 3

Each bank has one arbiter in the center. Its requesters are the four ports' read offers, the four write intakes' head operations, the fill and the bank's sweep, served round robin by one pointer. Beside the pointer a read turn, moved only by read grants, orders the four reads once the pointer has passed every requester. The reads from the port after the last read granted are then tried first, and if none of them requests, the lowest requester is granted. A read that becomes eligible only in the cycle after a fill's grant, when ``read_allow`` rises as an entry is freed, therefore goes to the next port in turn. The pointer reaches a waiting fill or sweep before any other requester is granted twice, so either waits at most 9 grants to others. A request is eligible when the bank is not held, and:

* a read when the miss unit holds a free entry for this bank (``read_allow``), and when its port's return slots are free;
* a fill when the return slots of every port that it serves are free.

Return slots
~~~~~~~~~~~~

A granted read returns its lines 5 and 6 cycles after its grant, and a fill forwards its lines at the same offsets, with no buffer on the way. A grant in cycle ``G`` claims slot ``G + 5`` for the first line and ``G + 6`` for the second, and a request is eligible only if its slots are free. Since a port gets at most one grant a cycle, the only slot that a new grant can find taken is the second line of the previous cycle's grant, so each port keeps a single claim bit. A port thus never gets two lines in one cycle. A port offers at most one read a cycle. A fill is presented one cycle before it can be granted, and the ports that it serves offer nothing while it is presented, so it is granted as soon as the bank and the claims allow. A missed line keeps its claimed slot and leaves it empty.

The claim check closes the case in which a hit to one bank and a fill to another serve one port in adjacent cycles: the second grant finds its slot taken and waits.

Core port
~~~~~~~~~

Every accepted request enters the wait queue with its needed row. The queue issues the oldest entry that may proceed to the block walker, one a cycle. An entry that may proceed in the cycle of its arrival bypasses the queue, which gives the 8-cycle latency. The walker turns a request into pair operations, row by row, each with its line mask and the indexes of its lines, into an operation buffer of four entries. The walker has two offer registers that take turns. The one shown keeps its operation until the bank grants it, while the other is loaded with the next valid entry of the buffer after it, or with the walker's new operation if there is none, so a grant only switches which register is shown. The one exception follows a cycle in which the bank of the held operation grants a two-cycle operation to another requester (the arbiter's ``closing`` output). The bank grants nothing in the next cycle, so for that cycle the other register is shown if it holds a one-line operation, and then the held one again. A one-line operation claims no return slot that the held one needs, and the bank's round robin therefore sees the held operation in every cycle in which the bank can grant. A port is not eligible while a fill that serves it is held or a return slot that it needs is claimed, and a detour that misses brings another such fill, so detours could keep the held operation out without end. Once the bank grants another requester while the port is held back for such a reason, which the crossbar reports a cycle later from the bank's registered grant, the walker shows no detour until the held operation is granted; a report that covers a cycle in which the detour was shown is ignored. The return path keeps, for each of the 16 tags, the number of lines still due, and sets ``last`` on the line that brings it to zero.

The write intake holds four lines and marks in arrival order. Two lines at its head that form a pair become one two-line write operation; a lone line becomes a one-line write operation. Operations of one intake are granted in order. A mark at the head goes to the gate once every earlier entry has been granted or dropped, and is then removed. Each entry has a stale bit, which is set at the clock edge at which a description of its slot is taken, the same edge at which the slot table takes the new generation. An entry taken in the cycle of the description belongs to the new picture. A stale line is removed at the head without a write operation, and a stale mark without reaching the gate.

Progress gate
~~~~~~~~~~~~~

The gate keeps, for each slot, rows done (7 bits) and the complete bit, which is set when rows done reaches the height. A description clears both for its slot. Up to four marks a cycle are applied, each taking the larger of its rows and the present value. Every wait queue entry compares its needed row with its slot's rows done every cycle, so one mark can release entries on all four ports at once. An entry proceeds when its slot is complete or rows done is greater than its needed row.

The needed row is formed by one adder, ``y + height + carry``, with the carry tied low in ``a0``. The adder is its own cell group, kept whole in synthesis so that ``b0`` can tie the carry high by a metal change.

Misses and fills
~~~~~~~~~~~~~~~~

The miss table has 16 entries, four for each bank, and entry ``4b + k`` reads on AXI ID ``4b + k``. A pair maps to one bank, so every merge stays within that bank's four entries. Before a read is granted it must have a free entry reserved for it. The reservation returns when the read hits or merges, and becomes the read's entry when it misses. A granted read therefore always finds an entry, and no read is retried or stalls its bank. A fill needs no reservation, so it can always free an entry.

An entry records the pair, its generation, and one waiter for each port (tag, line mask and the two line indexes). A miss merges into an entry for the same pair whose fill has not yet been presented and that has no waiter for the same port; otherwise it takes its reserved entry, even if another entry already reads the same pair. Such a duplicate fill finds the pair cached and writes the same data again.

The fabric side issues each entry's read as a two-beat burst, and the beats return through a crossing FIFO. Beat 0 waits in a buffer of the entry until beat 1 arrives, because beats of different IDs may interleave. The fill is then presented with both lines. It is marked not to allocate when its response was not OKAY, when its slot has no pending consumer, or when the slot's generation differs from the entry's. The last two conditions form the unreferenced signal, which also drives ``late_fill`` in ``b0`` and ``c0``.

Replacement and sweep
~~~~~~~~~~~~~~~~~~~~~

A write or fill takes the way that holds its pair, or else an empty way, or else an unprotected way, the less recently written one (a read does not count) if both are unprotected. Failing all three it is not cached (Reference exchange interface, Replacement). Protection needs, for each slot, whether it has pending consumers, its current generation, and the slowest consumer's rows done less the search margin. The consumer table computes these, and they are broadcast to the four banks as a 160-bit table. A stale value may only protect more: a new consumer sets its references' rows to 0 in the same cycle as its description. In ``c0`` and ``d0`` the tables send the table's next value instead (``slot_gen_next``, ``prot_live_next``, ``prot_row_next``), and each bank loads its own copy of the 160 bits from it on every edge, so that the copy equals the table in every cycle and the victim choice reads registers placed beside the bank.

A description of any slot starts a sweep in every bank. The sweep reads each of the bank's 64 sets and empties each way whose generation is not its slot's current one, one set per grant. A description that arrives during a sweep extends it to 64 more sets from where it stands, so every set is visited within 64 sweep grants of each description. The 2-bit generation therefore never wraps onto a live line, as long as a slot is not described four times within one sweep. A sweep takes 1,280 cycles at worst (64 sets, each waiting for ten requesters that hold the bank for up to two cycles), inside the interface's limit of three descriptions in 2,048 cycles.

Scheduler and consumer table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each view has a current picture: its slot, height, references and the next row to issue. Row ``r`` goes out when each reference that is the current picture of another view has already issued row ``r``, or has issued all its rows. A description for a view waits until the view's current picture has issued its last row. The consumer table keeps, for each slot, the set of pending consumers that reference it. A consumer is pending from its description until its own slot is complete or is described again. The count and the minimum rows done over the pending consumers of each slot are recomputed every cycle, registered.

Configuration parser
~~~~~~~~~~~~~~~~~~~~

The parser counts bytes through the 6-byte header and shifts the payload down by 6 bytes, carrying 6 bytes from each beat into the next, so the payload words are aligned whatever beat the header ends in. The payload, at most 26 bytes, is gathered in a register and acted on at ``cfg_last`` if it is long enough for its type. A shorter packet leaves no trace. A status word waits in the output register of ``status_regs``, which holds it unchanged until it is taken, and the parser takes no further beat while a packet's action cannot complete.

Seam between the units
----------------------

These signals join the hit path (ports, gate, arbiters, banks) to the miss unit, scheduler and configuration. All are in the core domain. A pulse is high for one cycle.

.. list-table:: From configuration, scheduler and miss unit to the hit path
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``slot_gen``
     - 32
     - current generation of each slot, slot ``s`` in bits ``2s+1:2s``
   * - ``slot_height``
     - 112
     - height in CTB rows of each slot, slot ``s`` in bits ``7s+6:7s``
   * - ``slot_desc``, ``slot_desc_slot``
     - 1, 4
     - pulse: a description takes effect this cycle, for this slot
   * - ``prot_live``
     - 16
     - slot has a pending consumer
   * - ``prot_row``
     - 112
     - slowest consumer's rows done less the margin, floored at 0
   * - ``read_allow``
     - 4
     - bank ``b`` may grant a read this cycle
   * - ``fill_valid``
     - 1
     - a fill is presented
   * - ``fill_bank``, ``fill_slot``, ``fill_gen``, ``fill_plane``, ``fill_x``, ``fill_y``
     - 2, 4, 2, 2, 9, 11
     - its bank and pair (``fill_x`` is ``x[9:1]``)
   * - ``fill_alloc``
     - 1
     - the fill may be cached
   * - ``fill_line0``, ``fill_line1``
     - 256, 256
     - the even and the odd line; ``fill_line1`` stays valid in the cycle after the grant
   * - ``fill_wait_valid``, ``fill_wait_tag``, ``fill_wait_mask``, ``fill_wait_index0``, ``fill_wait_index1``
     - 4, 16, 8, 20, 20
     - the waiter of each port, port ``p`` in the ``p``-th field

.. list-table:: From the hit path
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``fill_grant``
     - 1
     - pulse: the presented fill is granted; it is withdrawn in the next cycle
   * - ``read_grant``
     - 4
     - pulse per bank: a read was granted and took a reservation
   * - ``read_done``
     - 4
     - pulse per bank: a read hit on all its lines, and its reservation returns
   * - ``miss_valid``
     - 4
     - pulse per bank: a read missed on at least one line; its reservation goes to the miss unit
   * - ``miss_slot``, ``miss_gen``, ``miss_plane``, ``miss_x``, ``miss_y``
     - 16, 8, 8, 36, 44
     - the missed pair, per bank
   * - ``miss_mask``, ``miss_port``, ``miss_tag``, ``miss_index0``, ``miss_index1``
     - 8, 8, 16, 20, 20
     - missed lines and their requester, per bank
   * - ``rows_done``, ``slot_complete``
     - 112, 16
     - the gate's state

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Reaches
   * - ``core_clk``
     - func
     - 1.0 ns
     - everything but the fabric side of the miss unit
   * - ``fab_clk``
     - func
     - 1.25 ns
     - ``axi_reader`` and the fabric side of each ``cdc_fifo``
   * - ``test_clk``
     - shift
     - 10.0 ns
     - both clock ports

The domains meet only in ``cdc_fifo`` (Gray pointers through ``sync_bit``), in ``sync_bit`` copies of the other domain's reset, and in ``reset_sync``. Flip-flops have synchronous resets, since no ASAP7 scan flip-flop has an asynchronous one. Wide registers loaded by an enable (write intake lines, fill buffers, return registers) are clocked through ``clock_gate`` instances whose test enable is ``scan_en``. Every flip-flop becomes a scan flip-flop after the floorplan. Chains 0 to 6 are in the core domain and chain 7 in the fabric domain, stitched by location after a first placement, and no chain ends on the first stage of a synchronizer.

Floorplan
---------

The block sits between two pairs of cores: cores 0 and 1 on the north long edge, cores 2 and 3 on the south, the configuration stream on the west edge and AXI on the east. The outline is about 4:1, long axis east-west, set at RTL freeze from a starting utilization of 46% (synthesized cell area with scan flip-flops, plus macro area, over core area).

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Holds
   * - west end
     - parser, slot table, status; configuration pins
   * - west macro group
     - banks 0 and 1
   * - center
     - the four core ports by quadrant (0 north-west, 1 north-east, 2 south-west, 3 south-east), the gate, the arbiters and crossbar, the scheduler and consumer table, the miss table
   * - east macro group
     - banks 2 and 3
   * - east end
     - fabric side of the miss unit; AXI pins

The regions are not fenced, and the placer keeps the table's order only in part. In the routed layout each core port lies near its pins, but the consumer table sits at the west end beside the slot table, the progress gate above banks 0 and 1, and port 2's write intake along the south edge under the west macro group. The picture of the floorplan (``make floorplan-picture``) shows the placement coloured by unit.

Each bank is a tile of its two data macros (16.72 x 84 um) facing each other across a channel that holds the bank logic, with the tag macro (16.72 x 21.6 um) in the middle of the channel and a lane of 8 um for cells on each side of it. Every macro pin is on its west edge on M4, so macros stay upright, turned R0 or MY to face the channel. Each bank has one operation bus of about 290 wires and one return bus of about 300 from the center, plus the 160-bit protection table. Signal routing uses M1 to M7, and M8 and M9 carry power.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - From
   * - cells at the start, with scan flip-flops
     - 16,644 um2
     - synthesis at ``WAIT_DEPTH`` 8, each flip-flop counted as its scan twin
   * - macros
     - 12,680 um2
     - eight data macros of 1,404.5 um2 and four tag macros of 361.2 um2
   * - core area
     - 63,750 um2
     - (16,644 + 12,680) / 0.46
   * - core
     - 498.1 x 128.0 um
     - aspect 3.9:1 on whole rows, within 3% of 4:1
   * - die
     - 502.4 x 132.3 um
     - core with a 2.16 um margin
   * - bank tile
     - 72.16 um wide
     - two data macros, the tag macro, two 8 um lanes and four 1.5 um halos
   * - macro group
     - 147.3 um wide
     - two tiles and their halos
   * - rows above and below the macros
     - about 20 um each
     - core height less the 84 um macros and halos

Planned size
~~~~~~~~~~~~

The first estimate of about 50,000 cells was made before the line buffers were sized. Trial synthesis (Runs, Trial synthesis and the wait-queue depth) gave 90,913 cells at ``WAIT_DEPTH`` 8, the depth nearest that estimate, and 95,707 and 100,582 at 12 and 16; each wait-queue entry costs about 1,200 cells over the four ports. The planned size is therefore corrected to about 91,000 cells at ``WAIT_DEPTH`` 8, against the sign-off limits' planned size of 100,000. About 10,000 registers hold whole lines (the write intakes, the beat-0 buffers that AXI read interleaving needs, the fill register, the operation buses and the return registers), and none can go without losing a stated function or the throughput. By unit, from the same synthesis with every module kept whole (94,192 cells, twelve macros included, scan flip-flops not yet swapped in):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Largest part
   * - core ports (four)
     - 38,233
     - write intakes, 14,835 (four lines of 256 bits each)
   * - crossbar and banks
     - 22,690
     - arbiters, 12,471 (operation bus registers and the write-line mux)
   * - miss unit
     - 18,808
     - beat-0 buffers of the 16 entries and the fill register, 14,924 with the table
   * - scheduler and consumer table
     - 7,687
     - consumer table, 6,814 (minimum over 16 consumers for 16 slots)
   * - configuration (parser, slot table, status)
     - 4,091
     - slot table, 3,214 (bases and strides of three planes for 16 slots)
   * - progress gate
     - 2,276
     -
   * - top and wrappers
     - 255
     -

The flat synthesis that the layout starts from has 90,901 cells; placement, the clock trees, repair and spares bring the routed block to about 132,000.

The outline is 3.9:1 rather than 4:1 because a lower ratio gives the rows beside the macro groups, which carry most of the bus crossings, more room. The supply straps from M6 to M9 stand 10.8 um apart, half a tag macro's height, so every tag macro is crossed by two straps of each net on each layer.

Second stepping
---------------

``b0`` makes two changes from spares and metal alone.

* The needed-row adder of each port takes its carry high, so a read that reaches into the last line row of a CTB row waits for the next row (a tie change on four adders, no gates).
* A sticky ``late_fill`` bit in status word 0 is set by the fill's unreferenced signal when the fill is granted, and cleared by a status request with the clear bit. It takes one spare scan flip-flop and a few spare gates beside ``status_regs``.

Third stepping
--------------

``c0`` is laid out anew from its own RTL and takes the place of ``a0`` or ``b0`` at the top level. It has the function of ``b0``, with both changes written into its RTL, and ``a0``'s outline, pins and pin order, clocks, modes and port budgets. Its purpose is to recover the power and cell area that ``a0`` spends on ungated clocks and on hold repair.

The RTL of ``c0`` is ``a0``'s, with a full copy in ``rtl/c0/`` of each module that differs. ``designs/refx_c0.json`` lists the files, taking every other module from ``rtl/``. ``a0`` and ``b0`` are therefore built from exactly the files of release 1.0, while ``c0`` reads as plain RTL, one module per file, rather than as a second patch on top of ``eco/b0.patch``. A change to a module that ``c0`` overrides does not reach ``c0``, so such a change must be made in both copies.

.. list-table::
   :header-rows: 1

   * - Module
     - Change in ``c0``
     - Figure that it moves
   * - ``core_port``, ``miss_unit``, ``status_regs``, ``refx``
     - the two ``b0`` changes (carry tied high, sticky ``late_fill``)
     - function of ``b0``
   * - ``sram_data``, ``sram_tag``
     - each macro's clock behind its own ``clock_gate``, enabled by its chip enable
     - macro power: the macro's Liberty charges 1.345 pJ at each clock edge whatever ``ce_in`` is
   * - ``bank_arbiter``
     - gates on the operation bus (any request of a write or the fill, or any grant), on each stage of the return context and on the lookup context (the stage's valid); the first requester at or after the pointer, the first read at or after the read turn and the lowest requester are found side by side, and the grant picks among them
     - flip-flop clock power; the grant path at 1.2 GHz
   * - ``bank``
     - gates on the lookup stage (``op_valid``) and on the second-access registers (``look_valid``); the bank's own copy of the slot generations and the protection table
     - flip-flop clock power; the protection paths into the east banks
   * - ``consumer_table``
     - ``prot_live_next`` and ``prot_row_next`` for the banks' copies, in place of the registered ``prot_row``
     - the protection paths into the east banks
   * - ``wait_queue``, ``block_walker``, ``write_intake``, ``slot_table``, ``scheduler``
     - a gate on each entry or field that loads on a condition, in place of its hold mux; ``slot_table`` also gives ``slot_gen_next`` for the banks' copies
     - flip-flop clock power and cell area (3,352 hold muxes fewer)
   * - ``return_path``, ``progress_gate``
     - gates on the line counts and on the staged marks
     - flip-flop clock power

Every enable is the register's own load condition, or the valid bit that every reader of the register masks it with, so no port sees a change in any cycle. Registers whose value reaches a port while its valid is low (``ret_tag``, ``ret_index``, ``ret_last``) stay ungated. The arbiter's line register (``op_line``) is the one exception to the load condition. Its gate opens on any request of a write or the fill, which is known earlier in the cycle than the grant, and in a cycle without such a grant it loads zeros, which the bank masks with ``op_line_valid``. ``c0`` has 236 clock gates against 83 in ``a0``, with 85% of its flip-flops behind one.

The layout differs from ``a0``'s in settings alone (``flow/c0.tcl`` over ``flow/settings.tcl``):

* The core keeps ``a0``'s size, which ``c0``'s smaller netlist would otherwise shrink, and every pin is placed where the agreed pin order (``doc/refx_pins.csv``) puts it.
* The scan chains are stitched again once the clock tree stands, leaf by leaf, so that neighbours on a chain share a leaf. A link between two flops on different leaves has almost no logic delay, and the derate on the clock path that the two do not share (about 13 ps at FF) made it miss hold.
* Leaves take up to 40 pins over 60 um, which takes a level out of the branches behind clock gates.
* Each SRAM's gate is an ICGx8DC, which drives the macro's 25 fF clock pin with a sharp edge, and is hung on the finished tree one level above the nearest free leaf, so that its delay stands in for the leaf buffer's and the SRAM is clocked with the registers around it.
* Spares are laid out anew at 1.8% of the cell area at global placement, spread unit by unit over the same grid of groups.
* Setup is repaired once more behind the shift hold repair of the ECO stage, with every delay cell held, where function mode then misses, because the shift repair judges setup against the test clock's 10 ns and can put delay cells on a net that a functional path shares.


Fourth stepping
---------------

``d0`` is the 1.2 GHz speed grade of ``c0``. Its core clock has a period of 833.3 ps, while the fabric clock stays at 800 MHz and the test clock at 100 MHz. It has ``c0``'s function and interface cycle for cycle, with the hit latency of 8 cycles, and ``a0``'s outline, pins and pin order, so the top level can take it in place of any earlier stepping. The core ports keep 40% of the core period as their budget (333 ps) and the configuration stream 45% (375 ps), as at 1.0 GHz, and AXI keeps 690 ps on the fabric clock. The constraints are ``constraints/refx_d0_func.sdc`` in function mode and the shared shift constraints.

No module of ``d0`` differs from ``c0``. ``designs/refx_d0.json`` lists exactly the files of ``c0``, so the pipeline, the one-cycle bank grant, the hit latency and the floorplan are those of ``c0``, and the stepping adds no rows to the design review. The time comes from the cells. Synthesis and timing repair may take SLVT logic cells, while flip-flops, clock gates and the clock tree stay LVT. Built from ``c0``'s RTL and settings at 833.3 ps with LVT alone, the block missed setup by 147 ps on global routes, and with SLVT allowed it met setup at sign-off with 10.8% of its cells in SLVT (Runs, Stepping d0).

The layout differs from ``c0``'s in settings alone (``flow/d0.tcl`` over ``flow/settings.tcl``):

* The 1.2 GHz constraints, and the SLVT libraries at every stage, with fill cells of each implant.
* Hold repair on the extracted route aims at 9 ps in function mode and 14 ps in shift, so that every mode and corner keeps the 6 ps of hold that flat timing at the top takes from a block.
