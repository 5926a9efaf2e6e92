Reference exchange interface
============================

The reference exchange (``refx``) holds the reconstructed reference lines of four decoder cores. Each core reads reference blocks through its request and return links, sends its reconstructed lines and row-progress marks on its write link, and takes row jobs from its job link. Firmware configures the block through a byte-qualified packet stream, and the block reads missing lines from memory over an AXI4 read manager. This page gives everything that is seen at the ports, with the rules that the neighbors must keep and the outcome wherever two requests meet on one address or resource.

Units of data
-------------

A line is a block of 8 x 4 samples of one plane, 8 bits a sample, 32 bytes. Byte ``k`` of a line is sample ``(k mod 8, k div 8)``, and it lies in bits ``8k+7`` to ``8k`` of a 256-bit word. Line coordinates count lines, not samples: ``X`` is the column of lines and ``Y`` the row of lines. A pair is two lines with the same ``Y`` whose ``X`` differ only in bit 0.

Planes are numbered 0 (luma), 1 (Cb) and 2 (Cr). Chroma is 4:2:0. Plane value 3 is reserved. The block handles it as a fourth plane with the Cr base and stride, and it must not be used.

A CTB is 64 x 64 luma samples, so a CTB row holds 16 line rows of luma and 8 line rows of each chroma plane. The CTB row of a line is ``Y >> 4`` for luma and ``Y >> 3`` for chroma.

Memory layout
-------------

Each of the 16 picture slots has its own base address and stride for each plane, set by the picture description. The byte address of a line is

.. code-block:: text

   address = base[slot][plane] + (Y * stride[slot][plane]) * 64 + X * 32

with the stride counted in pairs (64 bytes). Bases are 64-byte aligned (bits 5 to 0 are ignored). The cores write every reconstructed line to memory at this address themselves, so the planes of one picture, and the pictures of different slots, must lie at separate addresses. A block that reaches past the right or bottom edge of a picture is read at the addresses that the formula gives, with ``X`` and ``Y`` taken modulo 1,024 and 2,048. The cores pad pictures themselves.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``core_clk``
     - Core clock, 1.0 GHz. Every core, configuration and status port is timed to it.
   * - ``fab_clk``
     - Fabric clock, 800 MHz, asynchronous to ``core_clk``. The AXI ports are timed to it.
   * - ``core_rst_n``
     - Core-domain reset, active low, asynchronous at the pin.
   * - ``fab_rst_n``
     - Fabric-domain reset, active low, asynchronous at the pin.
   * - ``scan_en``
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Scan chains. Chains 0 to 6 hold core-domain flip-flops, chain 7 the fabric domain.

Each reset is synchronized in its own domain with three flip-flops, so the logic enters reset three clock edges after the pin falls and leaves it three edges after the pin rises. While a domain is in reset, every ready and valid output of that domain is low, so no port accepts or offers a transfer. The core domain drives ``cpN_req_ready``, ``cpN_wr_ready``, ``cpN_ret_valid``, ``cpN_job_valid``, ``cfg_ready`` and ``cfg_sts_valid``. The fabric domain drives ``axi_arvalid`` and ``axi_rready``.

A core reset alone clears every table, queue, tag valid bit and pending request of the core domain, and the cache restarts empty. For the first 128 cycles after a core reset each bank empties its tags, and reads and writes accepted meanwhile wait for it. The fabric side keeps its state, but it drops the beats of every read that it issued before the core reset, and it issues no new read on an AXI ID until the beats of the earlier read on that ID have been dropped. The crossing FIFOs are cleared while the core reset is held. A miss that the core side raises after the reset ends waits in the request FIFO, and is never discarded.

A fabric reset alone clears the fabric side and the crossing FIFOs. The core side keeps its cache and tables, and reissues every miss that was not yet filled, once the fabric side is out of reset. The fabric reset must also reset the memory fabric's read path, so that no beat of a read issued before the reset arrives after it ends. The block drops beats while the fabric domain is in reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum time low
     - Reason
   * - ``core_rst_n``
     - 16 cycles of ``core_clk`` and 16 cycles of ``fab_clk``, whichever is longer
     - three stages to enter reset, two to carry it to the fabric side, and enough overlap for both sides of each crossing FIFO to be cleared together
   * - ``fab_rst_n``
     - 16 cycles of ``fab_clk`` and 16 cycles of ``core_clk``, whichever is longer
     - the same, from the other side

Both resets may be asserted together. After a reset ends, a port may be used in the first cycle in which its ready output is high.

In scan shift mode ``scan_en`` is 1 and the tester drives a 100 MHz test clock on both ``core_clk`` and ``fab_clk``. Every flip-flop is a scan flip-flop, and every clock gate is open while ``scan_en`` is 1.

Core ports
----------

There are four core ports, ``cp0_`` to ``cp3_``, all in the ``core_clk`` domain. Core N decodes view N. Every link uses a valid and ready handshake: a transfer takes place in a cycle in which both are high, and a sender holds valid and its data unchanged until the transfer. The return link has no ready.

.. list-table:: Core port signals (N = 0 to 3)
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Function
   * - ``cpN_req_valid``, ``cpN_req_ready``
     - in, out
     - 1, 1
     - block read request handshake
   * - ``cpN_req_data``
     - in
     - 48
     - block read request, fields below
   * - ``cpN_ret_valid``
     - out
     - 1
     - a returned line is on the link this cycle
   * - ``cpN_ret_tag``
     - out
     - 4
     - request tag of the line
   * - ``cpN_ret_index``
     - out
     - 5
     - line index within the block
   * - ``cpN_ret_last``
     - out
     - 1
     - this is the last line of its request to be returned
   * - ``cpN_ret_data``
     - out
     - 256
     - the line
   * - ``cpN_wr_valid``, ``cpN_wr_ready``
     - in, out
     - 1, 1
     - write link handshake
   * - ``cpN_wr_mark``
     - in
     - 1
     - 0 for a line write, 1 for a row-progress mark
   * - ``cpN_wr_addr``
     - in
     - 32
     - line address or mark, fields below
   * - ``cpN_wr_data``
     - in
     - 256
     - the line (ignored for a mark)
   * - ``cpN_job_valid``, ``cpN_job_ready``
     - out, in
     - 1, 1
     - job link handshake
   * - ``cpN_job_data``
     - out
     - 64
     - row job, fields below

Read requests
~~~~~~~~~~~~~

.. list-table:: ``cpN_req_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``x``
     - column of the top-left line
   * - 20:10
     - ``y``
     - row of the top-left line
   * - 22:21
     - ``plane``
     - plane
   * - 26:23
     - ``slot``
     - picture slot
   * - 28:27
     - ``width``
     - block width in lines, less one (1 to 4 lines)
   * - 31:29
     - ``height``
     - block height in lines, less one (1 to 8 lines)
   * - 35:32
     - ``tag``
     - request tag, returned with every line
   * - 47:36
     - reserved
     - ignored; send zero

A request asks for every line of the block. The line at column offset ``c`` and row offset ``r`` has index ``r * (width + 1) + c``. Each line is returned exactly once, with the request's tag and the line's index. Lines of one request return in any order, and requests complete in any order. ``cpN_ret_last`` is 1 on the line that completes its request, whichever index it has.

A core must not reuse a tag until the last line of the earlier request with that tag has been returned. A request is accepted only when the port's wait queue has room, and ``cpN_req_ready`` is low while it is full. The queue holds ``WAIT_DEPTH`` requests, 8 in this build.

Progress gate
~~~~~~~~~~~~~

A read is held until the rows that it needs are done. The block keeps, for each slot, the number of CTB rows finished (rows done) and a complete bit, which is set when rows done reaches the picture's height. A slot with no picture reads height 0 and complete 0, and a read of it is held. The needed CTB row of a request is computed from its bottom line:

.. code-block:: text

   bottom = y + height            (the height field, one less than the lines)
   needed = bottom >> 4 for luma, bottom >> 3 for chroma

A request may proceed once its slot is complete or rows done is greater than its needed row. Held requests wait in the port's wait queue and do not block later requests of the same port that may proceed. A mark can release held requests on all four ports in the same cycle. The port takes one released request a cycle into its block walk, the oldest first.

In steppings b0 and c0 the bottom line counts one further (``bottom = y + height + 1``), so that a read reaching into the last line row of a CTB row, which holds its last four luma sample rows, waits for one more CTB row. The complete bit releases such a read at the bottom of the picture.

Hit latency
~~~~~~~~~~~

A one-line read whose gate is open, with an empty wait queue and no other traffic, returns its line 8 cycles after the request transfer: a transfer in cycle 0 puts the line on ``cpN_ret_data`` in cycle 8. Contention for a bank, the return link or the walk adds cycles, and a miss adds the memory read.

Line writes and marks
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``cpN_wr_addr`` for a line write (``cpN_wr_mark`` = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - ``x``
   * - 20:10
     - ``y``
   * - 22:21
     - ``plane``
   * - 26:23
     - ``slot``
   * - 31:27
     - reserved, send zero

.. list-table:: ``cpN_wr_addr`` for a mark (``cpN_wr_mark`` = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - ``rows``: CTB rows of the slot that are finished and in memory
   * - 22:7
     - reserved, send zero
   * - 26:23
     - ``slot``
   * - 31:27
     - reserved, send zero

A line write offers the line to the cache. It is written there if a way can take it (see Replacement), and dropped otherwise. The memory copy is the core's own. The cores must keep three rules:

* Pair rule. Both lines of a pair are sent on consecutive transfers of one write link, the line with even ``x`` first and the odd line valid from the cycle after the even line's transfer. The block then writes them as one operation. An odd line that comes later is written alone, and a line written alone costs the bank as much as a pair, so a stream of single lines gets half the write rate.
* Write-before-mark rule. A mark for rows 0 to ``rows - 1`` is sent only after every line of those rows has been written to memory and sent on the write link. The block applies a mark only after every earlier line write of the same link has been granted by its bank or dropped, so a read that the mark releases sees those lines.
* Marks of a slot only increase, and a line is not written again after its rows are marked. A mark whose ``rows`` is not greater than the slot's rows done has no effect. Rows done is clamped to the height.

Row jobs
~~~~~~~~

.. list-table:: ``cpN_job_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - ``slot`` of the picture
   * - 10:4
     - ``row``: the CTB row to decode
   * - 11
     - ``last``: the picture's last row
   * - 63:12
     - reserved, zero

Core N receives the jobs of the pictures described for view N, one CTB row a job, rows in order. Row ``r`` of a picture goes out only after row ``r`` of each picture that it references and that is still issuing jobs on another view. A reference that is not the current picture of another view, or whose jobs have all gone out, holds nothing back.

Configuration stream
--------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Function
   * - ``cfg_valid``, ``cfg_ready``
     - in, out
     - 1, 1
     - handshake
   * - ``cfg_data``
     - in
     - 128
     - 16 bytes, byte 0 in bits 7:0
   * - ``cfg_keep``
     - in
     - 16
     - bit ``k`` is 1 when byte ``k`` belongs to the packet
   * - ``cfg_last``
     - in
     - 1
     - last beat of a packet
   * - ``cfg_sts_valid``, ``cfg_sts_ready``
     - out, in
     - 1, 1
     - status word handshake
   * - ``cfg_sts_data``
     - out
     - 64
     - status word

A packet is a sequence of beats ending with ``cfg_last``. Every beat but the last carries 16 bytes. The last carries 1 to 16 bytes, as a prefix (``cfg_keep`` is ``2^n - 1``). A packet starts with a 6-byte header, so the payload begins at byte 6 of the first beat.

.. list-table:: Header
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - packet type
   * - 5:1
     - reserved, ignored

A packet with fewer than 6 bytes (truncated) or with no payload (header only) is dropped. A packet whose payload is shorter than its type needs is dropped too, and bytes past the needed length are ignored. A packet is acted on only after its last beat, so a dropped packet changes nothing. A packet of an unknown type is read and ignored. Packets take effect in order.

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Packet
     - Payload bytes
   * - 0x01
     - picture description
     - 26
   * - 0x02
     - settings
     - 1
   * - 0x03
     - status request
     - 2

Payload bits that the tables do not list are reserved: send zero, and the block ignores them.

.. list-table:: Picture description payload (little-endian fields)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0, bits 3:0
     - slot
   * - 0, bits 5:4
     - view (the core that decodes it)
   * - 1, bits 6:0
     - height in CTB rows, 1 to 127
   * - 2 to 5
     - references: byte ``2 + k``, bits 3:0 a slot, bit 7 valid
   * - 7:6
     - reserved
   * - 11:8, 15:12, 19:16
     - base addresses of luma, Cb and Cr
   * - 21:20, 23:22, 25:24
     - strides of luma, Cb and Cr in pairs, bits 9:0

A description starts a new picture in its slot. The slot's generation advances by one (modulo 4), so no line of the slot's earlier picture hits again, and its rows done and complete bit are cleared. Each bank then sweeps its 64 sets and empties every way whose generation is not its slot's current one, within 2,048 cycles, so a slot must not be described more than three times in any 2,048 cycles. The picture is then a pending consumer of each valid reference (a slot listed twice counts once) until its own slot is complete or is described again. Its view's jobs start at row 0. A description for a view whose current picture still has jobs to issue waits, and ``cfg_ready`` stays low meanwhile. Firmware must not describe a new picture in a slot while a pending consumer still references the slot, while an accepted read of the slot still has a line to return, or while a core may still send a line or mark of the slot's earlier picture.

.. list-table:: Settings payload
   :header-rows: 1

   * - Byte
     - Field
     - Reset value
   * - 0, bits 3:0
     - vertical search margin in CTB rows
     - 1

.. list-table:: Status request payload
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - status word index
   * - 1, bit 0
     - clear the sticky flags of word 0 after reading them

Each status request returns one word on ``cfg_sts_data``, in packet order. A word that is not taken is held unchanged on the link, and further packets wait behind it. Reserved bits and unknown indexes read zero.

.. list-table:: Status words
   :header-rows: 1

   * - Index
     - Bits
     - Field
   * - 0x00
     - 0
     - ``read_error``: sticky, an AXI read returned a response other than OKAY
   * - 0x00
     - 1
     - ``late_fill`` (steppings b0 and c0; reserved in a0): sticky, a fill returned for a picture whose consumer count had reached zero
   * - 0x00
     - 12:8
     - miss table entries in use, 0 to 16
   * - 0x10 + s
     - 6:0
     - rows done of slot ``s``
   * - 0x10 + s
     - 7
     - complete bit of slot ``s``
   * - 0x10 + s
     - 9:8
     - generation of slot ``s``
   * - 0x10 + s
     - 14:10
     - pending consumers of slot ``s``, 0 to 16
   * - 0x10 + s
     - 21:15
     - rows done of the slowest pending consumer of slot ``s`` (0 with none)
   * - 0x10 + s
     - 28:22
     - height of slot ``s``

A consumer's row counts as its own slot's rows done. Both sticky flags clear at core reset and on a status request for word 0 with bit 0 of byte 1 set, after the word is read. A flag set in the same cycle as the clear stays set.

Memory reads
------------

.. list-table:: AXI4 read manager, ``fab_clk`` domain
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Value
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - address handshake
   * - ``axi_arid``
     - out
     - 4
     - miss table entry
   * - ``axi_araddr``
     - out
     - 32
     - address of the pair, 64-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - 1 (two beats)
   * - ``axi_arsize``
     - out
     - 3
     - 5 (32 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - 1 (INCR)
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - data handshake
   * - ``axi_rid``
     - in
     - 4
     - ID of the read
   * - ``axi_rdata``
     - in
     - 256
     - beat 0 is the line with even ``x``, beat 1 the odd one
   * - ``axi_rresp``
     - in
     - 2
     - response
   * - ``axi_rlast``
     - in
     - 1
     - set on beat 1

Each miss reads one pair as one two-beat INCR burst. At most one read is outstanding on each ID, and beats of different IDs may interleave. The block may hold ``axi_rready`` low. A read whose response is not OKAY on either beat still delivers both lines to its requesters as received, allocates nothing in the cache, and sets ``read_error``.

Cache behaviour
---------------

Lines are cached in pairs, in four banks of 64 sets with two ways. A read hits when its slot, generation, plane and pair match a way and the line's valid bit is set. A hit returns the cached line. A miss is merged into a pending memory read of the same pair when its fill has not started and no request of the same port already waits on it, and otherwise starts a memory read of its own. The fill writes the pair into the cache (if it may allocate) and returns the lines to every request merged into it.

Replacement
~~~~~~~~~~~

A line write or a fill places its pair in this order:

#. A way that already holds the pair (same slot, generation, plane and address) takes the lines.
#. Otherwise an empty way takes them, way 0 first.
#. Otherwise an unprotected way is replaced, the less recently written one (a read does not count) if both are unprotected.
#. Otherwise the pair is not cached. A write is then dropped from the cache, and a fill only returns its lines.

A way is protected while the slot of its line has at least one pending consumer, its generation is the slot's current one, and its CTB row is not less than the slowest consumer's rows done less the vertical search margin. A fill is not cached at all when its own picture is unreferenced: its slot has no pending consumer, or the slot's generation has moved on since the miss. In steppings b0 and c0 such a fill also sets ``late_fill``.

Because the cache holds 1,024 lines, far fewer than a CTB row of a view, it fills with protected lines on real streams, and later lines then pass uncached. Reads still return correct data, through memory.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests for one bank in one cycle (reads, writes of any port, a fill)
     - One is granted a cycle, in round-robin order; the order between ports is free.
   * - Two ports write the same line
     - The later grant leaves its data; the order between ports is free.
   * - A read and a write of the same pair, with the rules above kept
     - The gate holds the read until the mark, which follows the write's grant, so the read returns the written line.
   * - A read of a pair whose memory read is pending
     - Merged into that read if its fill has not started and no request of the same port already waits on it; otherwise a new memory read, with the same data.
   * - A line or mark of a slot accepted before a description of the slot is taken, and not yet granted or applied
     - Dropped at the head of its write intake, so it writes no line and raises no rows done. One accepted in the cycle of the description or later acts on the new picture.
   * - A fill and a write of the same pair
     - Whichever the bank takes later leaves its data; both are the memory's content under the write-before-mark rule.
   * - Marks of one slot from several ports
     - Rows done takes the largest.
   * - Several requests of one port released in one cycle
     - Taken one a cycle, oldest first.
   * - A status request and a counted event in one cycle
     - The word shows the state before the event. A description that changes a slot's pending consumers is such an event, so a status request sent straight behind it may show the count from before it. One other packet, or one idle cycle, between the two is enough.

Throughput
~~~~~~~~~~

With hits spread evenly over the banks and writes that keep the pair rule, the block returns two lines a cycle in aggregate over the four return links while it takes one written line a cycle spread over two or more write links, at any ``WAIT_DEPTH`` from 8 to 16. A return link carries at most one line a cycle, so the figure needs at least three ports reading. The figure is the average over 40,000 cycles of such traffic. Over a few thousand cycles it can be a few percent lower.
