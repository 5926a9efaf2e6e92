Protocol models
===============

Two Murphi models check the ordering and replay rules of ``refx`` before the RTL of the gate and the miss unit is trusted. The messages model follows the messages between the ports, the gate, one bank and the miss unit, one message a step, and checks ownership, data, order and deadlock. The bank pipeline model follows one bank cycle by cycle against the schedule of the Reference exchange plan (Bank occupancy and grants, Return slots) and checks the macros, the return links and the grant. Both are checked with Rumur, and both pass at the sizes below.

Running
-------

``make model`` generates each verifier, compiles it with ``-O2 -mcx16``, runs it with 4 threads and a limit of 300 s, and fails on any error, on an uncovered scenario or on the time limit. Logs are written to ``build/model``. The target is not part of CI. The times below were taken on a shared machine under load.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (4 threads)
   * - ``messages``
     - 3,102,028
     - 22,540,554
     - 138 to 166 s (38 s search, the rest proving liveness)
   * - ``bank_pipeline``
     - 1,277,420
     - 23,369,560
     - 180 to 209 s

Messages model
--------------

The model holds one slot, one bank with one set, the miss entries of that bank, two ports and the memory. Port 0 also writes the picture, so it owns the write intake and the marks. A step is one message: a line write or a pair write entering the intake, a write granted by the bank, a mark applied by the gate, a read issued, released, granted and looked up, a miss merged or given its reserved entry, an AXI read issued, a beat returned, a fill presented and granted, a description, a core reset, a fabric reset and its end. A bank operation is one step, because the bank grants a following operation only after the held cycles of the previous one. The miss report and the fill are separate steps, so a fill can be presented and granted between the lookup of a read and the arrival of its miss at the miss unit.

Memory holds, for each line, either the value of a picture or the value it had before the picture was written. The writing core writes a line to memory before it sends it on the write link. Idle fields of reads, entries, ways and intake slots are undefined, and reads and entries are scalarsets.

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - Ports
     - 2
     - a merge needs two ports
   * - Reads per port
     - 2
     - a second miss of one port on one pair is refused a merge
   * - Pairs and CTB rows
     - 2 and 2 (pair ``r`` in row ``r``)
     - a mark can release one pair and hold the other
   * - Ways in the set
     - 1
     - with two pairs, a write or fill evicts the other pair or is dropped, so reads miss
   * - Miss entries
     - 2
     - a duplicate fetch needs two entries of one bank
   * - Intake
     - 2 operations
     - a mark can wait behind a write
   * - Pictures
     - 2
     - one description or one core reset with a new description
   * - Slowest consumer row
     - fixed at 1, consumers live or not
     - row 1 is protected while a consumer is pending, row 0 is not

Properties:

.. list-table::
   :header-rows: 1

   * - Kind
     - Property
   * - Ownership
     - every valid line of the current generation equals memory and the current picture; a replaced way is never protected
   * - Data
     - every returned line is the current picture's value of that line
   * - Order
     - no line returns before the mark that releases its row; a mark is applied only after every earlier write of its link was granted
   * - Reservation
     - the reserved count equals the misses in flight and never exceeds the free entries, so a missed read always finds an entry
   * - Deadlock
     - from every state, a state with no read outstanding, no entry in use and an empty intake can be reached without further resets
   * - Scenarios
     - every one of the cover points below is reached

Resets and descriptions are only possible while a flag is set, and the flag can be cleared at any step. The liveness property is therefore proved from states in which no further reset can occur, so a reset never stands in for recovery.

.. list-table:: Covered scenarios
   :header-rows: 1

   * - Scenario
     - Cover point
   * - A miss reported after the fill of its pair was presented takes its reserved entry and reads the pair again
     - miss after its pair's fill was presented fetches again
   * - A second miss of one port on a pending pair takes its own entry
     - miss of a port that already waits on the entry fetches again
   * - A miss merges into a pending entry of another port
     - miss merged
   * - Core reset with reads outstanding, and a miss raised after the reset on an ID whose earlier read still owes beats
     - core reset with reads outstanding, miss after core reset waits for stale beats on its ID
   * - Fabric reset with reads outstanding, and reissue of every miss that had not received both beats
     - fabric reset with reads outstanding, fabric reset reissues a miss
   * - Protected way keeps a fill or write out, unprotected way replaced
     - protected ways leave a fill uncached, unprotected way replaced

Bank pipeline model
-------------------

The model holds one bank and its arbiter with five requesters in round-robin order: the read offers of ports 0 and 1, one write intake, the fill and the sweep. One rule is one clock cycle. The cycle checks the macro accesses of the operations in flight, grants, lets other banks grant, advances the edge, and loads the inputs for the next cycle. Port 0 offers one-line and two-line reads to this bank or to another bank, and a read granted by another bank stands also for a fill of another bank. Port 1 offers two-line reads to this bank only. A fill is presented to this bank with any line mask for port 0 and both lines or none for port 1. All operations use one set and the same data words, which is the worst case for stale reads.

The schedule is taken from the plan. With the grant at edge 0 (the end of cycle 3), the tag read is at edge 1, the tag write of a write, fill or sweep at edge 2, the data accesses at edges 2 and 3, and the lines reach the port 5 and 6 cycles after the grant. A one-line read holds the bank for its grant cycle, every other operation for two cycles. The macros give unknown data after any cycle that was not a read, as the kit models do. Only return slots 5 and 6 cycles ahead are kept, because a grant tests and sets only those two, and a claim nearer than 5 cycles is never tested again.

A limit of 4 grants fails for a read port. Port 0 waits while the write, the fill and the sweep are granted, and a fill that serves port 0 is then presented as the pointer reaches port 0, so the pointer passes it and the others are granted again. In the block a read can wait longer than this argument gives, because of the read turn. Once the pointer has passed every requester, the read turn grants the next port after the last read granted, so a read of port 0 can be passed in turn by ports 1, 2 and 3 if each of them offers only after the pointer has gone by it. Counted as in the Fairness property, a read of port 0 can then wait 27 grants to others, or 42 when a fill also holds the port back once, since the grants made during the hold can set the read turn back. Reads of the higher ports wait less. These figures are derived and not checked.

A port that offers to one bank cannot offer to another bank at the same time. A fill may serve a port only after that port had a read granted since its previous fill, so fills do not arrive without misses behind them.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Check
   * - One line a port a cycle
     - every line granted to a port takes a slot that no line from this bank or another bank holds
   * - Claims
     - every slot in use is claimed
   * - Macro ports
     - at most one tag access and one data access at each edge
   * - No stale read
     - no older operation still has a tag or data write pending at or after the edge of a read
   * - No unknown data
     - the tag compare and the bank output register take only data from a read at the previous edge
   * - Fill bus
     - line 1 of a granted fill is still on the bus in the cycle after the grant
   * - Fairness
     - while a read port, the fill or the sweep waits, at most 8 grants go to others, not counting grants made while a port holds back for a fill that serves it

What the models found
---------------------

Specification faults
~~~~~~~~~~~~~~~~~~~~

Description of a slot with reads in flight. The interface (Configuration stream) forbids a new description while a core "may still read" the slot. If a read counts as finished once it has been granted, the model fails: port 1 misses on pair 0, the AXI read is issued and beat 0 returns with the old picture, the slot is described again, port 0 writes pair 0 of the new picture to memory, and beat 1 returns the new line. The fill is correctly not cached, because its generation has moved on, but port 1 receives the even line of the old picture and the odd line of the new one. The rule must be read, and should be written, as "while a read of the slot that has been accepted still has a line to return". Setting ``LOOSE_FIRMWARE`` to true in the messages model gives this trace. With the stricter reading the model passes, and a fill for a generation that has moved on can no longer occur, so the generation test in the unreferenced signal only guards against firmware that breaks the rule.

Sweep length. The plan (Replacement and sweep) gives 2,048 cycles at one grant in 16 cycles per set, but 64 sets at 16 cycles are 1,024 cycles, and 16 cycles is not the worst case. With ten requesters served round robin and every other requester holding the bank for 2 cycles, a sweep that always requests waits at most 9 grants of 2 cycles, so a set takes at most 20 cycles and a sweep at most 1,280 cycles. The limit of three descriptions of a slot in any 2,048 cycles therefore still holds, and only the figures in the plan need correcting. The plan does not say whether a description during a sweep restarts it. If it does, descriptions of other slots can keep a sweep from finishing, so a description during a sweep must let the sweep finish and start one more pass afterwards.

Decisions taken
~~~~~~~~~~~~~~~

The specification leaves the following open. The models use the choice given, and the RTL must make the same one.

.. list-table::
   :header-rows: 1

   * - Question
     - Choice in the models
   * - A miss reported in the cycle in which the fill of its pair is presented
     - counts as after the presentation, so it is not merged and reads the pair again
   * - Merge condition
     - same pair and same generation, fill not presented, no waiter of the same port
   * - Fabric reset and beats already taken
     - an entry holding both beats on the core side is presented as usual; an entry holding only beat 0 drops it and is reissued with the others
   * - Core reset and the cores
     - every read outstanding at the reset is dropped, the slot table returns to generation 0 with no picture, and the slot must be described again
   * - Recent bit
     - written only by writes and fills, because a read has no tag write; the victim is the way least recently written
   * - Allocation of a fill
     - decided when the fill is presented, from the consumer count and generation of that cycle
   * - Claims of a fill
     - for each port served, the slot of each line in its mask (line 0 at grant + 5, line 1 at grant + 6); unrequested slots stay free
   * - Offer register
     - keeps its read until granted, and can take the next read in the grant cycle. The block also shows another one-line read for the one cycle in which the bank of the waiting read is held by another requester, which the models do not contain.
   * - Ports held back by a fill
     - from the cycle of presentation through the cycle of the grant
   * - Next fill after a grant
     - presented no earlier than 2 cycles after the grant, because the bus still carries line 1 in the cycle after the grant

The claim register needs less than the plan gives. A grant tests the slots 5 and 6 cycles ahead, and a grant in cycle ``G`` claims ``G + 5`` and ``G + 6``. At the start of a cycle, the slot 6 ahead is never claimed, because only a grant in the same cycle could claim it, and same-cycle grants to one port are excluded by the one-offer rule and by holding back the ports that a fill serves. A copy of the bank model that tests only the slot 5 ahead passes. One bit a port (the previous cycle's grant had a second line) is enough, and the 7-cycle register is not wrong, only larger than needed.

Rules shown to be needed
~~~~~~~~~~~~~~~~~~~~~~~~

A copy of a model with one rule removed gives these counterexamples. Each is a testbench case.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Model
     - Counterexample, and testbench case
   * - Dropping the beats of reads issued before a core reset
     - messages
     - Port 1 misses on pair 1, the read is issued on the AXI, the core reset is asserted and released, and the memory then returns beat 0, which lands in an entry that no longer has a read. Test: delay R for one read past a full core reset (16 cycles of each clock), raise a miss on the same ID right after the release, and check that the new read issues only after both old beats are dropped and returns its own pair.
   * - Reservation before a read grant
     - messages
     - Pair 1 is marked but not cached, because its write found the only way protected. Port 0 sends two reads of pair 1 and port 1 one, and all three are granted and miss while the bank has two entries, so one missed read finds no entry. Test: hold R low so that the four entries of one bank stay in use, offer a read to that bank and check that it is not granted (``read_allow`` low) while reads to the other banks still are.
   * - Holding back the ports that a fill serves
     - bank pipeline
     - Port 0 offers a one-line read to another bank while a fill serving port 0 (line 0) is presented here. In the cycle after presentation the other bank grants the read and this bank grants the fill, both claiming grant + 5, so two lines reach port 0 in one cycle. Test: present a fill for bank B with a port-0 waiter while port 0 has a hit ready for bank A, cycle by cycle as above, and check that ``cp0_ret_valid`` never carries two lines and that both lines arrive.
   * - Keeping the fill bus for one cycle after the grant
     - bank pipeline
     - A new fill is presented in the cycle after the grant of the previous one, so line 1 of the granted fill is replaced on the bus before the bank writes it. Test: fills of two different pairs to one bank with no gap, and check the cached line 1 of the first pair by a later hit.

The scenarios that the spec rules allow are testbench cases as well:

#. Duplicate fetch. Port 0 misses on pair P and its fill is presented in cycle ``F``. Port 1, not served by that fill, has a one-line read of P granted in cycle ``F`` in the same bank, and the fill is granted in ``F + 1``. The read finds no tag (the fill's tag write is at the end of ``F + 3``), reports its miss after the presentation, and takes a second entry and a second AXI read of P. The second fill finds P cached and writes the same data. Both ports get the written lines.
#. Second miss of one port. Port 0 sends two requests with different tags that both need pair P before P is cached. The second takes its own entry even though the first is pending, and P is read twice.
#. Fabric reset between beats. A miss receives beat 0, the fabric reset is asserted before beat 1 and held for 16 cycles of each clock, and the memory model resets its read path with it. After release the miss is reissued with both beats, and the line returned matches memory.
#. Fill for a moved generation. This needs firmware that breaks the description rule, so it belongs in a negative test: the fill must not be cached, and ``late_fill`` is set in ``b0``.

What the models leave out
-------------------------

The messages model:

* holds one slot, one plane and one set with one way, so the choice between two unprotected ways by the recent bit is not checked;
* writes from port 0 only, so marks from several ports and two ports writing one line are not checked;
* reads whole pairs only; partial hits come from lines written alone, and the block walker and the wait queue order are left out;
* has no AXI error responses, no ``late_fill`` and no ``b0`` carry, and the consumer table is reduced to a pending bit and a fixed protected row;
* treats a reset as one step with the crossing FIFOs cleared, so reset lengths, Gray pointers and synchronizers are left to simulation;
* describes a picture only while the write intake is empty, so the dropping of an earlier picture's lines and marks at the head of the intake is not checked;
* assumes the memory fabric resets its read path with the fabric reset, as the interface requires.

The bank pipeline model:

* serves two of the four ports, one write intake and five requesters in place of ten, with port 1 limited to two-line reads to this bank;
* has no read turn, so one round-robin pointer alone orders its five requesters;
* sends every fill to this bank and stands in for fills of other banks with reads of other banks;
* takes ``read_allow`` as always high and every line as a hit, the worst case for the return links;
* uses one set and the same data words for every operation and models no data values, only timing;
* checks the grant of the bank, not how a port picks among the four operations in its buffer, and leaves out the offer's one-cycle detour to a one-line read while its bank is held.
