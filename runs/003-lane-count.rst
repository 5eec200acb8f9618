Run 003: lane count from the cell count
=======================================

The plan sets ``LANES`` after the first synthesis, within 2 to 6, to the value
whose cell count comes nearest 82,000. Run 001 gave 87,884 cells at six lanes.
Both counts below come from the same synthesis script and constraints, on the
RTL of commit 7e1c9d9, with only ``LANES`` changed in the package.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area (um2, memories included)
     - from 82,000
   * - 6
     - 89,687
     - 30,510
     - 63,979
     - +7,687
   * - 5
     - 81,464
     - 27,935
     - 62,567
     - -536

Five lanes come nearest, so ``LANES`` is 5. A window then takes
ceil(32 / 5) = 7 beats (five rows on each of six beats and two on the last),
and the output buffer holds 7 + 6 = 13 beats of 1,280 bits. The throughput
goal, lanes times cycles per window at most 36, becomes 5 x 7 = 35.

Not run here: placement at five lanes. The RTL changes that the timing of
run 002 calls for will add registers, so the count is taken again at the next
synthesis and recorded in the run table.
