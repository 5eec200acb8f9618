Run 001: first full-size synthesis
==================================

The RTL of the working tree just before commit 1a53bc0, which added the
window side, was synthesized
at SS with ``LANES`` = 6 against ``constraints/flow.sdc``. It elaborated
cleanly and the netlist holds 87,884 cells, 30,067 of them registers, with an
estimated cell area of 63,757 um2 (memories included).

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - run 001
   * - cells
     - 81,000 to 82,000
     - 87,884
   * - registers
     - 30,500
     - 30,067

The count is 7% over the planned 82,000 at six lanes, so no lane count
nearer the plan lies above six. Fewer lanes would bring it closer, but that is
a decision on the architecture and was not made here. The limits file allows
164,000 cells.

The synthesis estimate missed the 709.2 ps clock by 108 ps with ideal clocks.
A first try that charged the clock tree's depth to port paths read 213 ps; the
port budgets count from the registers' mean clock arrival, so synthesis now
takes the clocks with no latency.

The synthesis log also warned that ``u_cfg_regs.free_ptr`` and 93 other bits
with no reset reach the vector store's macro pins as x in a four-state run
from power-up. This was left to the RTL authors.
