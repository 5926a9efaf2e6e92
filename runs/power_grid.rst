Power grid, port buffers and spares
===================================

The first sign-off run read a static drop of 8.07% on VDD and 7.54% on VSS against the limit of 3%, both at the tag macro of bank 3. The check's own voltage file showed the four tag macros as the four worst nodes on VDD (643.5 to 652.4 mV). The straps from M6 to M9 stood 21.6 um apart, exactly the height of a tag macro, so each net had one M6 strap over each tag macro, fed by three vias from 0.12 um M5 straps along which the current ran up to 13 um. The standard cells alone dropped 16 to 28 mV, because each net's M8 and M9 straps covered 7% of the layer and were fed at small points, and the feed points stopped 52 um short of the east edge of the core.

The grid now runs M6 to M9 at 10.8 um, M5 at 2.7 um over the macros, and each tag macro has a grid of its own with four M6 straps a net joined to the core's M7. The feed points are written from the built grid by ``flow/bump_sources.py`` on a 50 um bump pitch over the whole core, VSS 25 um east of VDD, with 16 um pads (180 VDD and 195 VSS points). Over an 84 um data macro M6 now carries 16 power straps in place of 8, about 7% of its tracks, and global route shows no overflow on M6.

.. list-table::
   :header-rows: 1

   * - Net
     - First sign-off run, old grid
     - Run flow2-ir, new grid
   * - VDD
     - 8.07% (56.5 mV) at bank 3's tag macro
     - 1.63% (11.4 mV) at bank 1's tag macro
   * - VSS
     - 7.54% (52.8 mV) at bank 3's tag macro
     - 1.56% (10.9 mV) at bank 0's tag macro

The same run read 104.2 mW on the sign-off workload, 64.3 mW of it in the macros.

The sign-off run also found 209 ports that met logic with no buffer. ``buffer_ports`` now puts 1,128 input and 1,234 output buffers on every switching port before the first legalization, and the stage stops if a switching port still meets logic. The spare check found sites up to 35.1 um from a spare group in the west lanes of two bank channels, because a grid point that fell on a tag macro's keep-out had moved to the east lane. Grid points on keep-outs are now dropped and each lane of every bank channel gets its own groups. On the final layout 67 groups hold 1.71% of the cell area and no site lies more than 22.9 um from one.

The flow2-ir run read the first layout of these changes, whose back end still routed on M1; the final layout has the same grid and is judged by the final sign-off run.
