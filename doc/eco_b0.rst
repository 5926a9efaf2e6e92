Second stepping b0
==================

Stepping ``b0`` is made from the routed ``a0`` database by a metal-only change. Spare cells placed in ``a0`` are rewired and the nets whose pins change are routed again on M2 to M7. No cell is added, moved or resized, and every layer below M1 stays as in ``a0``. The two functional changes are those of the Reference exchange plan, Second stepping:

* Each port's needed-row adder takes its carry input high, so that ``bottom = y + height + 1`` (Reference exchange interface, Progress gate).
* A sticky ``late_fill`` flag in bit 1 of status word 0 is set when a fill is granted while ``u_miss.fill_unreferenced`` is high, and is cleared by the same status request that clears ``read_error``. A set in the cycle of the clear wins (Reference exchange interface, Status words).

The RTL of ``b0`` is the frozen RTL with ``eco/b0.patch`` applied. It ties the adders' carry to 1 in ``core_port``, brings ``late_fill = fill_grant & fill_unreferenced`` out of ``miss_unit``, and adds ``late_fill_flag`` beside ``read_error_flag`` in ``status_regs``. The patched copy is the reference of the bench, of the ``b0`` synthesis and of the equivalence proof.

Edits
-----

The gate netlist of ``a0`` keeps register names but not the names of combinational nets, and every rebuild of ``a0`` renames them. The edit list is therefore drawn anew from each ``a0`` netlist by ``eco/b0_edits.py``. It simulates the netlist on random register states and finds the nets that the new logic needs by their function of named registers:

.. list-table::
   :header-rows: 1

   * - Net
     - Found as
   * - reset
     - a net equal to ``u_core_reset.third_n`` inverted, the copy nearest its spare group
   * - fill grant
     - a net equal to the D input of ``u_xbar.fill_second`` (``~rst & fill_grant``), or to ``fill_grant`` itself
   * - fill unreferenced
     - the kept net ``u_miss.fill_unreferenced``, or where repair has rebuilt its cone, one net or two nets whose OR equals it in the synthesized netlist under the same register states, or three nets behind the gate that it drove whose AND equals its inverse
   * - status clear bit
     - the output of ``u_parser.payload_low[8]``
   * - word 0 take
     - one net, or two nets of the word 0 mux whose AND equals ``status_valid & ~word_valid & (payload[7:0] == 0)``
   * - word bit 1
     - the net on the D pin of ``u_status.cfg_sts_data[1]``

Each change takes the free spares of the group nearest the nets that it joins, measured from each net's pin nearest the group. Repair can leave several copies of the fill grant across the block, so the copy and the flag's group are chosen together, for the shortest branches to the grant and to the unreferenced nets. Positions are read from every component of the ``a0`` DEF, those that repair added with ``+ SOURCE TIMING`` included, and the generator stops on a net none of whose pins is placed. The router then applies the list to ``a0``, destroys the wires of every net whose pins changed, routes in detail and writes the ``b0`` database, DEF and netlist. Only the change's own nets (``b0_*``) are created, and any other net that the list names must exist in ``a0``, so that a list written from an earlier ``a0`` stops the stage. The GDS is streamed by the same script as ``a0``.

Logic of the changes
--------------------

In ``a0`` each adder's two carry pins sit on a net of their own, driven by a tie-low placed at the adder. The change moves that net to a spare tie-high of the nearest group and leaves the tie-low unconnected. No logic gate is added. Synthesis keeps ``needed_row`` whole with its ports, so the adder already computes ``y + height + carry`` for either value of the carry.

The flag's flip-flop keeps the flag inverted on QN (``Fn``), and the logic is

.. code-block:: text

   take_n      = ~(take & index0)
   clear       = ~(take_n | ~payload[8])
   set_n       = ~(unref & grant)
   hold        = ~((Fn | clear) & set_n)            set, or flag held and not cleared
   D           = ~(rst | ~hold)
   word_bit1   = ~((take_n | Fn) & ~word_bit1_a0)    a0 mux, or flag read in word 0

Where repair has split the unreferenced net in two, the set gate is an OAI21 of both nets and the grant. Where repair has merged it with ``fill_error`` into one gate (``fill_alloc``), the generator takes the three nets whose AND is its inverse: a NAND2 of two of them and an inverter of the third give two nets whose OR it is, and an OAI21 of those and the grant is the set gate. The ``a0`` of the mended RTL is laid out so, and its ``b0`` takes two spares more of the flag's group than a kept net would (a NAND2, an inverter and an OAI21 in place of one NAND2).

The fill grant arrives late in the cycle, about 740 ps after the clock of its launching register at the slow corner. The flip-flop and the set logic therefore use the spares of the group nearest the grant, and the take, the clear and the word bit those of the group nearest the status register. Only two nets cross between the groups, the sticky clear (which comes from registers) and the flag, and each of them starts at a buffer. An inverter that reads an ``a0`` net is taken from the spare group nearest that net's pins, so that the ``a0`` net gains only a short branch and the inverter drives the long wire. The first build on layout 6f took the take's inverter from the status group, 89.5 um from its net, and sign-off found five pins of that net at 0.345 to 0.349 ns of slew at the slow corner, against 0.32.

The spare flip-flop is already clocked by a leaf of the core clock tree and stitched into its scan chain, so neither the tree nor the chains change.

.. include:: eco_b0_edits.rst

Make targets
------------

The targets are in ``eco/eco.mk`` and the tool commands in ``tools/eco.mk``. Every run is pinned to cores 12 to 14 with 3 threads.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``b0-rtl``
     - ``build/b0/rtl/``, the frozen RTL with ``eco/b0.patch``
   * - ``b0-bench``
     - every run of the design's bench on the patched copy with ``+stepping=b0``, logs in ``build/b0/bench/``
   * - ``b0-synth``
     - ``build/b0/synth/refx.v`` and its stages, the reference netlist of ``b0``
   * - ``b0-layout``
     - ``build/flow/b0/edits.tcl``, then ``refx.odb``, ``refx.def``, ``refx.v``, ``refx.gds`` and the route's reports in ``build/flow/b0/``
   * - ``b0-equiv``
     - the ``b0`` netlist proved against the patched RTL, in ``build/b0/equiv/b0/``
   * - ``b0-equiv-bad``
     - the same proof on a copy of the ``b0`` netlist with one gate of the flag changed, which must fail
   * - ``b0-electrical-bad``
     - the ECO stage on a copy of the edits with the take's inverter far from its net, which must stop on slew (Bad inputs of the check scripts)
   * - ``b0-xor``
     - ``build/flow/b0/xor.tsv``, the XOR of every layer of the ``b0`` GDS against ``a0``
   * - ``b0-doc``
     - ``doc/eco_b0_edits.rst``, the gate lists above, from the ``b0`` build as it stands

The ECO stage stops, and deletes its database, if the route leaves a violation, if any cell is added, moved or changed, or if any pin is over its slew or capacitance limit that is not over it in ``a0`` in the same session. ``b0-xor`` fails if any layer other than M1 to M9 and V1 to V9 differs. ``b0-doc`` has no prerequisite in the build, so that writing the document never starts a layout run. It fails on a missing input and on any line of the edit report or of the two DEFs that it cannot parse. Sign-off of ``b0`` runs as ``signoff run signoff/refx.toml -D stepping=b0``, with ``signoff/b0.toml`` giving its files and the frozen rules.

Results
-------

The results below are of the ``b0`` build on the final ``a0`` (``a0`` DEF built at commit fb2c7d6, sha256 prefix ``9a182ae0b4f9c66d``), from the reports of ``make b0-layout``, ``b0-xor``, ``b0-equiv``, ``b0-equiv-bad`` and ``b0-electrical-bad``. The ``a0`` timing is that of the last timing report of the ``a0`` flow, at its ECO step.

.. list-table::
   :header-rows: 1

   * - Item
     - a0
     - b0
   * - cells placed anew, moved, resized
     - none
     - 0, 0, 0
   * - nets rewired (wires destroyed)
     - none
     - 26 (15)
   * - nets whose routing differs from a0
     - none
     - 45 (19 beyond the rewired nets)
   * - DRC violations after the route
     - 0
     - 0 (8 after the first pass)
   * - antenna violations
     - 0
     - 0
   * - pins over their slew or capacitance limit in the stage's timing
     - 0
     - 0
   * - core_clk setup WNS (ps)
     - 0.0
     - 0.0
   * - fab_clk setup WNS (ps)
     - 0.0
     - 0.0
   * - hold WNS (ps)
     - 3.0
     - 3.1
   * - setup slack at the flag flip-flop (ps)
     - none
     - 89.2 (hold 38.7)
   * - setup slack at ``cfg_sts_data[1]`` through the new word bit (ps)
     - none
     - 313.0 (hold 60.1)

The route script stops with an error if any cell is added, moved or changed, and the generator of the gate lists finds the components of the two DEFs equal. The routing of every net was compared as written in the two DEFs. Besides the 26 rewired nets, the detailed route moved the wires of 19 signal nets: ``_036857_``, ``_037409_``, ``_043634_``, ``_044383_``, ``_044392_``, ``_044397_``, ``_044453_``, ``_044457_``, ``_044464_``, ``_044468_``, ``_044481_``, ``_056736_``, ``_056936_``, ``_056945_``, ``_057081_``, ``_069246_``, ``_069965_``, ``net2357`` and ``net2500``. None of them belongs to a clock tree, and none carries an SRAM pin. No M1 shape changes, because signals are routed from M2.

All twelve runs of the bench pass on the patched RTL with ``+stepping=b0``. On the unpatched RTL four of the runs fail. The gate test (seed 5) sees lines returned before the mark that releases them, and ``misses`` (seed 3), ``misses,read_turns`` (seed 4) and ``resets,redescribe`` (seed 12) read status word 0 without bit 1, so both changes are exercised.

``b0-equiv`` proves the routed ``b0`` netlist equivalent to the patched RTL (EQUIVALENT, exit 0, in 36 s on three cores). The flag's flip-flop keeps the name of its spare in the layout, so the checker's copy of the netlist first gives it the name of its RTL register. Note that the proof holds ``scan_en`` at 0. In ``b0-equiv-bad`` the OAI21 that drives ``b0_word_bit1`` becomes an OA21, and the checker finds the difference at ``cfg_sts_data[1]`` (NOT-EQUIVALENT, exit 1, after 89 s on this build). ``b0-electrical-bad`` takes the take's inverter from group 22, about 165 um from the nearest pin of its net, and stops the ECO stage on two pins, ``spare_g22_invx2_5/A`` at 342.2 ps and ``spare_g9_nand2x1_1/B`` at 327.9 ps of slew against 320 ps (Bad inputs of the check scripts). An edit list that names a net missing from ``a0`` (``net8419`` renamed in a copy) stops the stage with ``eco_b0: no net net8419_gone in a0``.

.. list-table:: Layer XOR of the b0 GDS against a0 (pieces of difference, cut at 40 um tiles)
   :header-rows: 1

   * - Layers
     - Class
     - Pieces
     - Area (um2)
   * - every layer under M1 (1/0, 1/251, 2/0, 3/251, 7/0, 10/0, 11/0, 12/0, 13/0, 16/0, 17/0, 18/0, 31/0, 32/0, 88/0, 98/0, 100/0, 235/0)
     - base
     - 0
     - 0
   * - M1 (19/0)
     - metal
     - 0
     - 0
   * - M2 (20/0)
     - metal
     - 215
     - 2.308
   * - V1 (21/0)
     - metal
     - 195
     - 0.063
   * - V2 (25/0)
     - metal
     - 328
     - 0.106
   * - M3 (30/0)
     - metal
     - 208
     - 2.042
   * - V3 (35/0)
     - metal
     - 146
     - 0.063
   * - M4 (40/0)
     - metal
     - 145
     - 7.574
   * - V4 (45/0)
     - metal
     - 136
     - 0.078
   * - M5 (50/0)
     - metal
     - 105
     - 1.753
   * - V5 (55/0)
     - metal
     - 67
     - 0.052
   * - M6 (60/0)
     - metal
     - 100
     - 34.107
   * - V6 (65/0)
     - metal
     - 106
     - 0.109
   * - M7 (70/0)
     - metal
     - 60
     - 18.870
   * - V7, M8, V8, M9 and all pin and label layers
     - metal
     - 0
     - 0

Sign-off's frozen check compares ``b0`` with the ``a0`` DEF. Placement, base layers, pins, pin order, outline and clock tree must be kept, and V7 to M9 must not change. On this build the whole run ``refx-b0`` said SIGNOFF PASS with 29 checks passed, the frozen check's 10 items among them.

Open items
----------

* The wires of untouched nets are not held, and the route of this build moved 19 of them. Routing only the rewired nets needs the held nets turned into special nets in a session read from the DEF, and the routed nets spliced back into the DEF of the edit.
* Before the generator read the components that repair adds (``+ SOURCE TIMING``), it placed their nets at the origin. On the ``a0`` laid out with the agreed pins it then chose a copy of the fill grant about 390 um from the flag's group, and the ECO stage stopped on four pins over their limits (``rebuffer14910/Y`` at 70.1 fF and 915.7 ps). The ``b0`` of the ``a0`` of commit 8121289 came from the same generator and passed the stage's limits there.
* The clear bit (``_009981_``, the QN of ``u_parser.payload_low[8]``) takes an 86.5 um branch to group 9, the longest tap on an ``a0`` net. It passes the stage's limits. On the slow corner's parasitics of run ``refx-b0``, ``scripts/net_slew.tcl`` (run by hand under OpenROAD) reads 207.0 ps of slew at the spare's pin against 320 ps, and 15.8 fF at the driver against 46.08 fF.
