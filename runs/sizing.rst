Sizing by lane count
====================

The lane count was set from the first synthesis of the whole block at each
allowed value, with the synthesis script of the flow (slow corner, registers
kept, 13.333 ns) and only ``LANES`` changed. The RTL was that of commit
418d1ec.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Macros
     - Cells
     - Registers
     - Cell area (µm²)
     - Distance from 37,000
   * - 4
     - 7
     - 31,046
     - 12,420
     - 417,565
     - -5,954
   * - 5
     - 8
     - 36,041
     - 14,942
     - 489,388
     - -959
   * - 6
     - 9
     - 43,765
     - 17,478
     - 586,121
     - +6,765
   * - 7
     - 10
     - 48,060
     - 20,000
     - 650,264
     - +11,060

Cell area is the reported area less the macros' (284,538 µm² each).

Five lanes come nearest 37,000 cells, so ``LANES`` is 5. The block then has
eight macros, three for the capture and five for the lanes, where the
requirements name nine. This is the case that the design review raised as R4.
The sizing rule was kept there, and the floorplan places 3 + ``LANES`` macros
by query, so the rows change and the method does not. A lane adds 4,300 to
7,700 cells (5,700 on average) against the plan's 4,800, mostly its 2,064
history flops and the ten complex products.

Five bins at -30, -15, 0, +15 and +30 kHz keep the detection margins of the
reference model: 0.95, 0.84 and 0.77 of the aligned metric at timing offsets
of 0, 0.25 and 0.5 sample, and the nearest bin wins at -30, -18, +18 and
+30 kHz.
