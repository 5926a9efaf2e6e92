Hand-off views
==============

``make handoff`` and ``make handoff-check`` were run for both steppings on layout 6d (commit 12d23f4 for the layout, 87fe927 for the views), with two threads on two cores. The views are built, not committed.

The first version of the target wrote its timing models without reading the extraction back, so the timer saw no wires and the SS model gave a clock-to-output of 11 ps. Each corner's session now writes the SPEF, reads it back, measures the mean clock arrival at the registers and writes that corner's Liberty, with one corner loaded. The models are written from the block's constraints without the ``set_driving_cell`` lines. The hand-off constraints load without the sign-off helper, with the mean arrival of their corner folded into every port delay.

.. code-block:: text

   check_handoff lef: 3248 LEF pins, 3246 signal pins compared with the DEF and build/handoff/a0/refx_pins.csv
   check_handoff lef: SIZE 502.416 BY 132.300, DIEAREA 502.416 x 132.300
   check_handoff lef: signal pins by layer: M4 533, M5 1554, M7 1159
   check_handoff timing SS func: setup: 1684 ports, largest difference +2.5 ps at axi_arready, worst flat slack 57.7 ps
   check_handoff timing SS func: hold: 1684 ports, largest difference +1.0 ps at cp2_wr_valid, worst flat slack 18.9 ps
   check_handoff timing SS func: clock-to-out max: 1234 ports, largest difference +1.0 ps at cp1_ret_data[245], worst flat slack 116.8 ps
   check_handoff timing FF func: setup: 1684 ports, largest difference +4.7 ps at axi_arready, worst flat slack 262.0 ps
   check_handoff timing FF func: hold: 1684 ports, largest difference +0.2 ps at axi_arready, worst flat slack 9.8 ps
   handoff-check: tests/cases/handoff_lef_pin_layer fails as it must: check_handoff lef: scan_in[7]: M5 502.374 4.044 in the LEF, M4 502.374 4.044 in the DEF
   handoff-check: PASS

.. list-table::
   :header-rows: 1

   * - Stepping
     - LEF against pin order and DEF
     - Model against flat timing, six corner and mode pairs
     - Largest difference (model pessimistic)
   * - a0
     - pass, 3,246 pins
     - pass, 5,836 figures each
     - +4.7 ps (setup of ``axi_arready`` at FF)
   * - b0
     - pass, 3,246 pins
     - pass, 5,836 figures each
     - +4.7 ps (the same)

A model may be 2 ps optimistic and 10 ps pessimistic against the flat timing. No figure was optimistic by more than 1.0 ps. The clocks, resets, ``scan_en``, the 96 unread inputs and the 227 constant outputs are not compared. The reset ports' ``set_max_delay`` reaches the models only as a setup arc, since the model writer leaves out exceptions with ``-to``, and the check does not cover it.

The committed pin order ``doc/refx_pins.csv`` had not been written again after the outline went to 3.9:1, and the LEF check found 3,229 of its pins moved. It was written again from the floorplan of layout 6d (commit 3b2a4c6).

On layout 6e (commit 9dcee11) the views of ``a0`` were built and read back again. The LEF check passes, and the model is at most 4.1 ps pessimistic (setup of ``axi_arready`` at FF) and at most 0.6 ps optimistic (clock-to-output minimum of ``cp3_job_data[0]`` at SS). The worst flat hold slack at a port is 16.2 ps at FF. The ``b0`` views on 6e pass the same read-back with the same extremes (+4.1 and -0.6 ps). 
On layout 6f (commit 36c34b1) the views of both steppings were built and read back once more, with the same extremes (+4.1 and -0.6 ps) and a worst flat hold slack at a port of 16.3 ps at FF.

The ``b0`` views were built and read back again on the second ``b0`` build of layout 6f (commit 9ddd496, the take's inverter in group 16): the LEF check passes, the extremes are the same (+4.1 and -0.6 ps), and the worst flat hold slack at a port is 16.3 ps at FF.
