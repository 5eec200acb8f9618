Runs 013 to 019: the last RTL changes for the clock, and the fixed outline
==========================================================================

Each run is ``make place place-report`` from synthesis, at SS with ideal
clocks, on the committed floorplan; runs 015 to 019 are in the fixed outline
(die 290.412 by 406.62 um). Run 012 is the reference.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells after synthesis
     - WNS
     - TNS
     - failing ends listed
     - worst path after the change
   * - 012
     - (reference, provisional outline)
     - 91,416
     - -58.0 ps
     - -2.2 ns
     - 189
     - refill slot targets to need flags, 20 gates
   * - 013
     - refill: both limit comparisons and counts beside the choice of the
       first row, not after it
     - 91,605
     - -44.9 ps
     - -0.80 ns
     - n/a
     - window credits after the grant; east ready outputs behind the east
       reset copy
   * - 014
     - window credits formed for each grant outcome ahead of the grant; rows
       present taken by the refill unit from a register; east payload outputs
       on their own reset copy
     - 91,574
     - -70.1 ps
     - -5.9 ns
     - n/a
     - east reset copy to ``enc_done_ready`` (its tree still drove the window
       payload); encoder ready into the output groups
   * - 015
     - outline fixed (core 286.308 by 402.3 um); last pair and block row as
       flags a cycle ahead
     - 91,119
     - -64.4 ps
     - -3.2 ns
     - n/a
     - configuration queue pointer to the block-row flag; encoder ready into
       the output groups
   * - 016
     - block-row and pair flags from the new configuration without the
       subtraction; each output group holds both next selects and takes one by
       the port's outcome a cycle later; window payload on the payload reset
       copy
     - 92,170
     - -70.3 ps
     - -0.49 ns
     - 75
     - east reset copy to ``enc_req_ready`` and ``enc_done_ready`` (wire from
       the scheduler to the pins)
   * - 017
     - (layout only) ready registers of the scheduler in the east port region
     - 92,170
     - -74.5 ps
     - -1.6 ns
     - 94
     - the scheduler's logic pulled toward the pins; dropped
   * - 019
     - window-side valid and ready outputs on a reset copy of their own, left
       free
     - 91,675
     - -66.2 ps
     - -0.87 ns
     - 82
     - scheduler to ``enc_req_ready`` (wire from the scheduler to the pin);
       encoder ready into the output buffer's count

Run 018 repeated run 016's layout exactly (-70.3 ps, -0.49 ns), which shows
that the flow repeats at a fixed thread count. The figures of run 019 are
those of the frozen RTL. The placed WNS stays above the aim of about -35 ps on
two kinds of path: the scheduler's ready outputs, whose gate sits with the
scheduler about 250 um from the east pins, and the encoder's window ready into
the output buffer's count and flags. Both are port paths, whose budgets count
from the mean clock arrival once the tree is built; the clock-tree, routing
and ECO stages repair them further. The RTL fixes that would remove them (a
registered ready with one more queue place, a skid register on the window
port) change the interface and were not made.

The bench passed after every RTL change with unchanged figures
(first_row_cycles 7, window_cycles 7.000, lanes 5), and the four-state reset
test passed on the RTL of run 016.
