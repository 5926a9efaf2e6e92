Protocol models
===============

Two Murphi models check the ordering and replay rules of ``refx`` before the RTL of the gate and the miss unit is trusted. The messages model follows the messages between the ports, the gate, one bank and the miss unit, one message a step, and checks ownership, data, order and deadlock. The bank pipeline model follows one bank cycle by cycle against the schedule of the Reference exchange plan (Bank occupancy and grants, Return slots) and checks the macros, the return links and the grant. Both are checked with Rumur, and both pass at the sizes below.

Running
-------

``make model`` generates each verifier, compiles it with ``-O3 -mcx16``, runs it with 4 threads and a limit of 300 s, and fails on any error, on an uncovered scenario or on the time limit. ``MODEL_THREADS`` sets the threads and ``MODEL_BUILD`` the folder of the verifiers and their logs (``build/model`` by default). ``make model-bad`` runs the bad cases (Bad cases, below), each of which must stop on its own error. ``make model-detour`` runs the detour model on one thread and passes only when its verifier stops on the wait limit and the trace holds a loop (What the models leave out), and ``make model-detour-bad`` shows it stopping on the model without the detour, where the limit is never reached. None of these targets is part of CI. The times below were taken on a shared machine under load, with each run pinned to four cores.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (4 threads)
   * - ``messages``
     - 3,110,308
     - 22,598,404
     - 103 s
   * - ``bank_pipeline``
     - 1,820,456
     - 33,299,236
     - 101 s

On one thread the bank pipeline model takes about 380 s, which is over the limit.

Messages model
--------------

The model holds one slot, one bank with one set, the miss entries of that bank, two ports and the memory. Port 0 also writes the picture, so it owns the write intake and the marks. A step is one message: a line write or a pair write entering the intake, a write granted by the bank, a mark applied by the gate, a stale operation dropped at the head of the intake, a read issued, released, granted and looked up, a miss merged or given its reserved entry, an AXI read issued, a beat returned, a fill presented and granted, a description, a core reset, a fabric reset and its end. A bank operation is one step, because the bank grants a following operation only after the held cycles of the previous one. The miss report and the fill are separate steps, so a fill can be presented and granted between the lookup of a read and the arrival of its miss at the miss unit.

Memory holds, for each line, either the value of a picture or the value it had before the picture was written. The writing core writes a line to memory before it sends it on the write link. Idle fields of reads, entries, ways and intake slots are undefined, and reads and entries are scalarsets.

Firmware describes the slot again once the writing core has sent every line and mark of the picture and no read of the slot is outstanding, so lines and marks of the earlier picture can still wait in the intake. The description sets the stale bit of every operation in the intake, as ``write_intake`` does for the entries of the described slot, and a stale operation is dropped when it reaches the head. Each intake operation also carries the picture that it was sent for, which only the checks read, and a granted write caches the value of that picture rather than of the current one.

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
   * - Picture
     - no line or mark sent for an earlier picture is granted or applied after a description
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
   * - A description while a line or a mark of the earlier picture waits in the intake, which is then dropped
     - stale line dropped, stale mark dropped

Bank pipeline model
-------------------

The model holds one bank and its arbiter with five requesters, in this order: the read offers of ports 0 and 1, one write intake, the fill and the sweep. One rule is one clock cycle. The cycle checks the macro accesses of the operations in flight, grants, lets other banks grant, advances the edge, and loads the inputs for the next cycle. Port 0 offers one-line and two-line reads to this bank or to another bank, and a read granted by another bank stands also for a fill of another bank. Port 1 offers two-line reads to this bank only. A fill is presented to this bank with any line mask for port 0 and both lines or none for port 1. All operations use one set and the same data words, which is the worst case for stale reads.

The schedule is taken from the plan. With the grant at edge 0 (the end of cycle 3), the tag read is at edge 1, the tag write of a write, fill or sweep at edge 2, the data accesses at edges 2 and 3, and the lines reach the port 5 and 6 cycles after the grant. A one-line read holds the bank for its grant cycle, every other operation for two cycles. The macros give unknown data after any cycle that was not a read, as the kit models do. Only return slots 5 and 6 cycles ahead are kept, because a grant tests and sets only those two, and a claim nearer than 5 cycles is never tested again.

The arbiter is the one of ``bank_arbiter``. It grants the first eligible requester at or after its pointer. When none is eligible there, it grants the first eligible read port at or after the read turn, and failing that the lowest eligible requester. A grant moves the pointer to the requester after it, and a read grant also moves the read turn to the port after it (``priority_mask`` and ``read_mask``). Both start at requester 0.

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
     - while a read port, the fill or the sweep waits, the grants to others stay within its limit in the table below, not counting grants made while a port holds back for a fill that serves it, and every limit is reached

The limits follow from the arbiter. A waiting read is passed over only by a requester at or after the pointer, or, when none of those is eligible, by a read port at or after the read turn. With ``R`` read ports and ``K`` other requesters, the read of port 0 can therefore wait ``K + (R - 1)(K + 1)`` grants. The others are granted as the pointer runs to the end, and then each higher port in turn takes the read turn, if it offered only after the pointer had passed it, and the others follow it again. A fill that holds port 0 back ends with the pointer at the sweep, and the ports granted during the hold can set the read turn back to port 1, which adds ``1 + (R - 2)(K + 1)`` grants. In the model a port is held back at most once in a wait, because a fill serves a port only after a read of that port was granted. Port 1, the last read port of the model, waits for the others and then at most once for port 0, whose grant leaves the pointer at port 1. That is ``K + 1`` grants, and one more after a fill hold. The read turn orders only reads, so the fill and the sweep wait as in plain round robin.

.. list-table:: Wait limits, in grants to others
   :header-rows: 1

   * - Requester
     - Model (``R`` = 2, ``K`` = 3)
     - Block (``R`` = 4, ``K`` = 6)
   * - Read of port 0
     - 8 (7 without a fill hold)
     - 42 (27 without a fill hold)
   * - Read of port 1
     - 5 (4 without a fill hold)
     - not derived
   * - Fill and sweep
     - 4
     - 9

The model checks the limits of its column, and its cover points show that each is reached, so a limit one lower fails. The limits of the block are derived and not checked. Port 0 reaches its limit of 8 as follows. Its previous read was granted here, so the pointer and the read turn are at port 1, which does not offer. The write, the fill and the sweep are granted, port 1 then offers and takes the read turn, and the three are granted again. A fill that serves port 0 is presented as the pointer runs past the end, and after its grant the sweep is granted once more.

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
     - from the cycle after the presentation through the cycle of the grant (``fill_hold`` is a register); the models hold them from the cycle of presentation, one cycle earlier, and in the block the return-slot claims keep a read granted in the presentation cycle from meeting the fill's lines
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
   * - Dropping the intake operations that wait when their slot is described
     - messages
     - Port 0 writes pairs 0 and 1 and sends the mark of both rows, pair 0 is granted, and the slot is described again. Pair 1 of the earlier picture is then granted with the new generation. Test: ``redescribe``, which describes a slot again while its lines and a mark are held in the intakes by the banks' clearing after a core reset.

The scenarios that the spec rules allow are testbench cases as well:

#. Duplicate fetch. Port 0 misses on pair P and its fill is presented in cycle ``F``. Port 1, not served by that fill, has a one-line read of P granted in cycle ``F`` in the same bank, and the fill is granted in ``F + 1``. The read finds no tag (the fill's tag write is at the end of ``F + 3``), reports its miss after the presentation, and takes a second entry and a second AXI read of P. The second fill finds P cached and writes the same data. Both ports get the written lines.
#. Second miss of one port. Port 0 sends two requests with different tags that both need pair P before P is cached. The second takes its own entry even though the first is pending, and P is read twice.
#. Fabric reset between beats. A miss receives beat 0, the fabric reset is asserted before beat 1 and held for 16 cycles of each clock, and the memory model resets its read path with it. After release the miss is reissued with both beats, and the line returned matches memory.
#. Fill for a moved generation. This needs firmware that breaks the description rule, so it belongs in a negative test: the fill must not be cached, and ``late_fill`` is set in ``b0``.

Bad cases
---------

Each folder below, under ``tests/cases``, holds a ``change.sed`` that alters one model in a single way. ``make model-bad`` applies each edit to a copy of its model and passes only when the verifier stops on the error given.

.. list-table::
   :header-rows: 1

   * - Folder
     - Model
     - Edit
     - Error
     - Run (4 threads)
   * - ``model_read_wait_short``
     - ``bank_pipeline``
     - the wait limit of port 0 lowered from 8 to 7
     - a requester is passed over too often
     - 1,793,408 states in 95 s, with the trace of 8 grants given above
   * - ``model_stale_kept``
     - ``messages``
     - a description leaves the stale bits clear
     - a line of an earlier picture is written into the new one
     - 3,182 states in under 1 s, with the trace given above

What the models leave out
-------------------------

The messages model:

* holds one slot, one plane and one set with one way, so the choice between two unprotected ways by the recent bit is not checked;
* writes from port 0 only, so marks from several ports and two ports writing one line are not checked;
* reads whole pairs only; partial hits come from lines written alone, and the block walker and the wait queue order are left out;
* has no AXI error responses, no ``late_fill`` and no ``b0`` carry, and the consumer table is reduced to a pending bit and a fixed protected row;
* treats a reset as one step with the crossing FIFOs cleared, so reset lengths, Gray pointers and synchronizers are left to simulation;
* takes a description only after the writing core has sent the whole picture, so a picture given up partway is not checked, and with one slot the slot compare of the stale bit is not checked;
* assumes the memory fabric resets its read path with the fabric reset, as the interface requires.

The bank pipeline model:

* serves two of the four ports, one write intake and five requesters in place of ten, with port 1 limited to two-line reads to this bank, so the read turn passes port 0 once in a wait and the longer waits of the block are not reached;
* sends every fill to this bank and stands in for fills of other banks with reads of other banks;
* takes ``read_allow`` as always high and every line as a hit, the worst case for the return links;
* uses one set and the same data words for every operation and models no data values, only timing;
* checks the grant of the bank, not how a port picks among the four operations in its buffer, and leaves out the offer's one-cycle detour to a one-line read while its bank is held.

The detour model (``model/bank_detour.m``, run by ``make model-detour``) follows the same bank and arbiter with the offer's detour and a memory round trip. Port 0 keeps a one-line read of another bank in its second offer register and shows it in the cycle after this bank closes on another requester while the read of port 0 waits. A read granted in that cycle may miss line 0 or line 1, and its fill is presented from one of two miss entries no earlier than three cycles after the grant. Another bank grants that fill in the cycle after its presentation or the one after, and from the cycle after its presentation through its grant the fill holds port 0 back in every bank, as ``fill_hold`` in ``bank_xbar`` does. A sweep, once started, requests again after every grant. The model has the block walker's passed-over flag (``MENDED``): once this bank grants another requester while port 0 is held back by its own fill or return slot, which the crossbar reports a cycle later, no detour is shown until the read of port 0 is granted, and a report that covers a cycle in which the detour was shown is ignored. The macro checks, misses of port 0 in this bank and its other reads of other banks are left out.

With the flag the wait of port 0 is bounded. ``make model-detour`` passes only when the verifier reaches the limit of 19 grants (its cover) and never passes it, and it explored 421,184 states in 23 s on 4 threads. On one thread the same model with limits of 20 to 24 left the cover unhit, and with 16 it stopped on the assertion, so 19 is the longest wait in the model. Runs with a round trip of 12 cycles or three miss entries were not made with the flag.

Without the flag no wait limit holds. ``make model-detour-unmended`` sets ``MENDED`` to 0 and the limit to 16, and passes only when the verifier stops on the limit and ``model/trace_loop.py`` finds in its trace a state that comes back with port 0 still waiting and more grants counted. On one thread, which keeps the order of search the same in every run, it stops after 510,656 states (104 s), and the state after cycle 5 comes back after cycle 13 with four more grants, so those eight cycles can repeat without end. On 4 threads the trace changed with the threads' order of search, and it held loops of four, eight and twelve cycles, or none. In the shortest loop, of four cycles, port 1's two-line read is granted at the wrap of the pointer while port 0 is kept out by the return slot that line 1 of its last fill claimed. In the held cycle after it port 0 shows its detour read, which another bank grants and which misses. The write intake is then granted, and in the held cycle after that the fill of an earlier miss holds port 0 back and is granted by its own bank, so that its line 1 claims the slot again. With a round trip of 12 cycles the verifier found a loop of eight cycles with two misses in flight (2,562,096 states, 127 s on 4 threads). ``make model-detour-bad`` takes the detour out of the model with the flag, and ``make model-detour`` must then stop with the cover of the limit unhit.

The same loop forms in the block without the flag, and the flag ends it there too. The bench's ``detour_wait`` test has port 1 read two-line hits of bank 3, port 3 write pairs into bank 3, and port 0 stream one-line misses at odd ``x`` through banks 0, 1 and 2, with 50 reads of bank 3 among them. The test runs the fabric clock at the core clock's period, so that the crossing keeps one phase, and the memory returns beat 1 of a miss only after port 1 receives a pair; the grants of bank 3 to others are counted at the ports. It runs in every design file behind ``busy_bank``, with a limit of 42 grants, and it also fails when no miss of port 0 reaches memory while a read of bank 3 waits, which is what happens without the detour. On the RTL without the flag the longest wait was 195 cycles (97 grants of bank 3), capped by the 40 misses between reads, with 25 of 50 reads over the limit, at core periods of 1.0, 0.8333 and 1.252 ns, in both the project's simulator and sign-off's. With ``+detour_misses=400`` it was 1,635 cycles (817 grants). With the flag it is 39 cycles (19 grants) in both, with 400 misses too, which is the model's limit. ``make bench-detour`` runs the test on the RTL of ``a0`` and ``c0`` with the project's simulator, at core periods of 1.0 and 1.252 ns, each with a control run without the misses.
