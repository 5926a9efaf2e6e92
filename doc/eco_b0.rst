Second stepping b0
==================

Stepping ``b0`` is made from the routed ``a0`` database by a metal-only change. Spare cells placed in ``a0`` are rewired and the nets whose pins change are routed again on M1 to M7. No cell is added, moved or resized, and every layer below M1 stays as in ``a0``. The two functional changes are those of the Reference exchange plan, Second stepping:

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

A spare counts as free while its inputs are on its group's tie net and its output is unconnected. Each change takes the free spares of the group nearest the nets that it joins. The router then applies the list to ``a0``, destroys the wires of every net whose pins changed, routes in detail and writes the ``b0`` database, DEF and netlist. The GDS is streamed by the same script as ``a0``.

The tables below are the edit list of the ``a0`` database routed last (DEF sha256 ``8416e61a213d55e8``). The list of each run is in ``build/flow/b0/edits.txt``.

Needed-row carry
----------------

In ``a0`` each adder's two carry pins sit on a net of their own, driven by a tie-low placed at the adder. The change moves that net to the tie-high of the adder's own spare group and leaves the tie-low unconnected.

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Driver in a0
     - Driver in b0
     - Distance
   * - ``spare_carry_0``
     - ``g_port[0].u_port.u_needed_row/_29_`` A1 (AO21x1), ``/_30_`` A2 (OA332x1)
     - ``spare_carry_tie_0`` L
     - ``spare_g56_tiehix1_10`` H
     - 1.5 um
   * - ``spare_carry_1``
     - ``g_port[2].u_port.u_needed_row/_29_`` A1, ``/_30_`` A2
     - ``spare_carry_tie_1`` L
     - ``spare_g57_tiehix1_10`` H
     - 0.3 um
   * - ``spare_carry_2``
     - ``g_port[1].u_port.u_needed_row/_29_`` A1, ``/_30_`` A2
     - ``spare_carry_tie_2`` L
     - ``spare_g58_tiehix1_10`` H
     - 0.9 um
   * - ``spare_carry_3``
     - ``g_port[3].u_port.u_needed_row/_29_`` A1, ``/_30_`` A2
     - ``spare_carry_tie_3`` L
     - ``spare_g59_tiehix1_10`` H
     - 0.8 um

Note that the placement numbers the carry ties in the order of the adders' cells, so tie 1 serves port 2 in this database.

The change adds no logic gate. It uses 4 spare tie-highs, disconnects 4 tie-lows and moves 8 adder pins, 16 cells in all against the limit of 30. Synthesis keeps ``needed_row`` whole with its ports, so the adder already computes ``y + height + carry`` for either value of the carry.

late_fill flag
--------------

The flip-flop keeps the flag inverted on QN (``Fn``), and the logic is

.. code-block:: text

   take_n      = ~(take & index0)
   clear       = ~(take_n | ~payload[8])
   set_n       = ~((unref_a | unref_b) & grant)
   hold        = ~((Fn | clear) & set_n)            set, or flag held and not cleared
   D           = ~(rst | ~hold)
   word_bit1   = ~((take_n | Fn) & ~word_bit1_a0)    a0 mux, or flag read in word 0

The fill grant arrives late in the cycle (about 710 ps after the clock at the slow corner), so the flip-flop and the set logic sit beside the grant in group 18. The take, the clear and the word bit sit beside the status register in group 1. Only two nets cross between the groups, and both start at a buffer: the sticky clear, which comes from registers, and the flag.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Pins and nets in b0 (all inputs were on the group's tie net in a0)
   * - ``spare_g1_invx2_16``
     - INVx2
     - A ``_050434_`` (index not 0), Y ``b0__050434__n``
   * - ``spare_g1_nand2x1_1``
     - NAND2x1
     - A ``b0__050434__n``, B ``net14843`` (take), Y ``b0_word0_take_n``
   * - ``spare_g1_nor2x1_3``
     - NOR2x1
     - A ``b0_word0_take_n``, B ``_010165_`` (``payload_low[8]`` QN), Y ``b0_sticky_clear``
   * - ``spare_g1_bufx2_8``
     - BUFx2
     - A ``b0_sticky_clear``, Y ``b0_sticky_clear_far``
   * - ``spare_g18_oai21x1_7``
     - OAI21x1
     - A1 ``_076622_``, A2 ``net22009`` (unreferenced), B ``_089621_`` (grant), Y ``b0_late_fill_n``
   * - ``spare_g18_oai21x1_18``
     - OAI21x1
     - A1 ``spare_g18_sdfhx1_0_scan`` (Fn), A2 ``b0_sticky_clear_far``, B ``b0_late_fill_n``, Y ``b0_late_fill_hold``
   * - ``spare_g18_invx2_5``
     - INVx2
     - A ``b0_late_fill_hold``, Y ``b0_late_fill_hold_n``
   * - ``spare_g18_nor2x1_3``
     - NOR2x1
     - A ``_026781_`` (reset), B ``b0_late_fill_hold_n``, Y ``b0_late_fill_next``
   * - ``spare_g18_sdfhx1_0``
     - SDFHx1
     - D ``b0_late_fill_next``; CLK, SE, SI and QN (``spare_g18_sdfhx1_0_scan``, on scan chain) unchanged
   * - ``spare_g18_bufx2_8``
     - BUFx2
     - A ``spare_g18_sdfhx1_0_scan``, Y ``b0_late_fill_far_n``
   * - ``spare_g1_invx2_5``
     - INVx2
     - A ``_074436_`` (a0 word bit 1), Y ``b0_word_bit1_n``
   * - ``spare_g1_oai21x1_7``
     - OAI21x1
     - A1 ``b0_word0_take_n``, A2 ``b0_late_fill_far_n``, B ``b0_word_bit1_n``, Y ``b0_word_bit1``
   * - ``u_status.cfg_sts_data[1]$_DFFE_PP_``
     - SDFHx1
     - D moves from ``_074436_`` to ``b0_word_bit1``

The flag takes 11 spare gates and one spare scan flip-flop. The spare flip-flop was already clocked by a leaf of the core clock tree and stitched into its chain, so neither the tree nor the chains change.

Spare groups
------------

.. list-table::
   :header-rows: 1

   * - Group
     - Center (um)
     - Serves
     - Distance to what it joins
   * - 56 to 59
     - beside each needed-row adder
     - carry tie-high of one port each
     - 0.3 to 1.5 um from the tie-low
   * - 18
     - 160.8, 82.8
     - flag flip-flop, set and hold
     - 85.8 um from the grant driver, 29.6 um from the unreferenced driver
   * - 1
     - 19.7, 50.3
     - take, sticky clear, word bit 1
     - 39.5 um (clear bit), 84.3 and 54.0 um (take factors), 18.9 um (word bit 1 driver), 19.7 um (its flip-flop)

Groups 1 and 18 are 144.9 um apart.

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
   * - ``b0-xor``
     - ``build/flow/b0/xor.tsv``, the XOR of every layer of the ``b0`` GDS against ``a0``

``b0-xor`` fails if any layer other than M1 to M9 and V1 to V9 differs. Sign-off of ``b0`` runs as ``signoff run signoff/refx.toml -D stepping=b0``, with ``signoff/b0.toml`` giving its files and the frozen rules.

Results
-------

The results below are of the ``a0`` database named above.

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
     - 17,229 (3,391 beyond pin patches)
   * - DRC violations after the route
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - core_clk setup WNS (ps)
     - 0.0
     - 0.0
   * - hold WNS (ps)
     - 6.7
     - 6.7
   * - setup slack at the flag flip-flop (ps)
     - none
     - 112.1 (hold 33.0)
   * - setup slack at ``cfg_sts_data[1]`` through the flag (ps)
     - none
     - 56.7 (hold 65.5)

The routing of every net is compared as written in the two DEFs. The script destroys the wires of the rewired nets alone, but the detailed route makes a second pass over the whole block once the new nets are routed. That pass adds M1 patches at pins on about 13,800 nets and moves 3,391 nets beside the new wires. The metal-only rules allow it, and it keeps the route clean, but it is a larger change of the masks than the edit needs.

All twelve runs of the bench pass on the patched RTL with ``+stepping=b0``. The same runs on the unpatched RTL fail the gate test (seed 5) and the miss test (seed 3), so both changes are exercised.

The equivalence of the ``b0`` netlist with the patched RTL is not proved. The checker ended after 1,194 s with an inconclusive verdict (exit 2), so ``b0-equiv`` fails. The points that it could not settle lie at ``cfg_ready`` and ``cfg_sts_valid``, whose cones the edit only loads, and the checker asks for the reset (``core_rst_n=0``) to be named in the job.

.. list-table:: Layer XOR of the b0 GDS against a0 (pieces of difference, cut at 40 um tiles)
   :header-rows: 1

   * - Layers
     - Class
     - Pieces
   * - every layer under M1 (1/0, 1/251, 2/0, 3/251, 7/0, 10/0, 11/0, 12/0, 13/0, 16/0, 17/0, 18/0, 31/0, 32/0, 88/0, 98/0, 100/0, 235/0)
     - base
     - 0
   * - M1 (19/0)
     - metal
     - 2,967
   * - M2 (20/0)
     - metal
     - 7,674
   * - V1 (21/0)
     - metal
     - 4,669
   * - V2 (25/0)
     - metal
     - 8,075
   * - M3 (30/0)
     - metal
     - 5,395
   * - V3 (35/0)
     - metal
     - 4,030
   * - M4 (40/0)
     - metal
     - 2,885
   * - V4 (45/0)
     - metal
     - 1,886
   * - M5 (50/0)
     - metal
     - 1,306
   * - V5 (55/0)
     - metal
     - 871
   * - M6 (60/0)
     - metal
     - 560
   * - V6 (65/0)
     - metal
     - 320
   * - M7 (70/0)
     - metal
     - 136
   * - V7, M8, V8, M9 and all pin and label layers
     - metal
     - 0

Sign-off's frozen check of ``b0`` against the ``a0`` DEF passes on all ten items (placement, base layers, pins, pin order, outline, clock tree, and V7 to M9 unchanged), with no exception. It counts 4 cells added and 4 removed, which are the tie-highs that now drive the carry nets and the tie-lows that no longer do, and 17,236 nets rerouted.

Open items
----------

* The wires of untouched nets are not held. Routing only the rewired nets needs the held nets turned into special nets in a session read from the DEF, and the routed nets spliced back into the DEF of the edit.
* The equivalence proof is open (see Results). Until it passes, the nets of the edit rest on simulation on 5,120 random register states and on the bench of the RTL, and a wrong pick would not be seen.
* The ``rtl`` and ``gatesim`` checks of sign-off take the RTL and the bench runs from ``design.json``. For ``b0`` they would judge the ``b0`` netlist against the ``a0`` RTL and without ``+stepping=b0``, so they cannot pass until the configuration names the patched RTL and the stepping for ``b0``.
