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
     - the kept net ``u_miss.fill_unreferenced``, or where repair has rebuilt its cone, one net or two nets whose OR equals it in the synthesized netlist under the same register states
   * - status clear bit
     - the output of ``u_parser.payload_low[8]``
   * - word 0 take
     - one net, or two nets of the word 0 mux whose AND equals ``status_valid & ~word_valid & (payload[7:0] == 0)``
   * - word bit 1
     - the net on the D pin of ``u_status.cfg_sts_data[1]``

Each change takes the free spares of the group nearest the nets that it joins. The router then applies the list to ``a0``, destroys the wires of every net whose pins changed, routes in detail and writes the ``b0`` database, DEF and netlist. The GDS is streamed by the same script as ``a0``.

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

Where repair has split the unreferenced net in two, the set gate is an OAI21 of both nets and the grant.

The fill grant arrives late in the cycle, about 680 ps after the clock of its launching register at the slow corner. The flip-flop and the set logic therefore use the spares of the group nearest the grant, and the take, the clear and the word bit those of the group nearest the status register. Only two nets cross between the groups, the sticky clear (which comes from registers) and the flag, and each of them starts at a buffer.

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
   * - ``b0-xor``
     - ``build/flow/b0/xor.tsv``, the XOR of every layer of the ``b0`` GDS against ``a0``
   * - ``b0-doc``
     - ``doc/eco_b0_edits.rst``, the gate lists above, from the ``b0`` build as it stands

``b0-xor`` fails if any layer other than M1 to M9 and V1 to V9 differs. ``b0-doc`` has no prerequisite in the build, so that writing the document never starts a layout run. It fails on a missing input and on any line of the edit report or of the two DEFs that it cannot parse. Sign-off of ``b0`` runs as ``signoff run signoff/refx.toml -D stepping=b0``, with ``signoff/b0.toml`` giving its files and the frozen rules.

Results
-------

The results below are of the ``b0`` build made from the ``a0`` DEF with sha256 prefix ``d48d149239cd4606`` (layout 6e). The ``a0`` timing is that of the last timing report of the ``a0`` flow, at its ECO step. On layout 6f, whose ECO stage only drives the twelve SRAM clock leaves with a larger buffer, the ``b0`` ECO was built again with the gate lists above: its layer XOR is again equal below M2, ``b0-equiv`` proves it in 43 s, and ``b0-equiv-bad`` finds the changed gate (NOT-EQUIVALENT after 106 s). The table was not measured again on 6f.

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
     - 25 (14)
   * - nets whose routing differs from a0
     - none
     - 33 (8 beyond the rewired nets)
   * - DRC violations after the route
     - 0
     - 0 (8 after the first pass)
   * - antenna violations
     - 0
     - 0
   * - core_clk setup WNS (ps)
     - 0.0
     - 0.0
   * - fab_clk setup WNS (ps)
     - 0.0
     - 0.0
   * - hold WNS (ps)
     - 9.2
     - 9.1
   * - setup slack at the flag flip-flop (ps)
     - none
     - 141.5 (hold 32.7)
   * - setup slack at ``cfg_sts_data[1]`` through the new word bit (ps)
     - none
     - 105.9 (hold 78.4)

The route script stops with an error if any cell is added, moved or changed, and the generator of the gate lists finds the 406,875 components of the two DEFs equal. The routing of every net is compared as written in the two DEFs. Besides the 25 rewired nets, the detailed route moved the wires of eight signal nets: ``_028447_``, ``_040748_``, ``_048151_``, ``_076885_``, ``net13665``, ``net19374``, ``net19490`` and ``net19546``. None of them belongs to a clock tree, and one of them (``_048151_``) carries address bit 0 to the two SRAMs of bank 1. No M1 shape changes, because signals are routed from M2.

All twelve runs of the bench pass on the patched RTL with ``+stepping=b0``. The same runs on the unpatched RTL fail the gate test (seed 5) and the miss test (seed 3), so both changes are exercised.

``b0-equiv`` proves the routed ``b0`` netlist equivalent to the patched RTL (EQUIVALENT, exit 0, after 46 s). The flag's flip-flop keeps the name of its spare in the layout, so the checker's copy of the netlist first gives it the name of its RTL register. Note that the proof holds ``scan_en`` at 0. In ``b0-equiv-bad`` the OAI21 that drives ``b0_word_bit1`` becomes an OA21, and the checker finds the difference at ``cfg_sts_data[1]`` (NOT-EQUIVALENT, exit 1, after 87 s).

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
     - 147
     - 2.785
   * - V1 (21/0)
     - metal
     - 127
     - 0.041
   * - V2 (25/0)
     - metal
     - 227
     - 0.074
   * - M3 (30/0)
     - metal
     - 133
     - 1.576
   * - V3 (35/0)
     - metal
     - 86
     - 0.037
   * - M4 (40/0)
     - metal
     - 92
     - 6.059
   * - V4 (45/0)
     - metal
     - 82
     - 0.047
   * - M5 (50/0)
     - metal
     - 80
     - 4.215
   * - V5 (55/0)
     - metal
     - 68
     - 0.052
   * - M6 (60/0)
     - metal
     - 94
     - 40.159
   * - V6 (65/0)
     - metal
     - 86
     - 0.088
   * - M7 (70/0)
     - metal
     - 52
     - 15.871
   * - V7, M8, V8, M9 and all pin and label layers
     - metal
     - 0
     - 0

Sign-off's frozen check compares ``b0`` with the ``a0`` DEF. Placement, base layers, pins, pin order, outline and clock tree must be kept, and V7 to M9 must not change.

Open items
----------

* The wires of untouched nets are not held, and the route of this build moved eight of them. Routing only the rewired nets needs the held nets turned into special nets in a session read from the DEF, and the routed nets spliced back into the DEF of the edit.
* The result of sign-off on this build is not recorded here.
