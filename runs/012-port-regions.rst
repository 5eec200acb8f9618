Run 012: port registers held at their pins
==========================================

Run 011 showed the port paths failing on wire: the placer pulled the refill
request buffer, the refill beat capture, the sibling capture registers and
the reset copies for port gating toward the logic that reads them, 300 to
450 um from their pins. Moving them after global placement (runs 007 and
008) had lost timing, because the logic around them stayed behind. This run
puts them in regions before global placement instead (``flow/port_regions.tcl``,
run after the scan swap): a 12 um strip along the north pins for the refill
and sibling port registers and the north reset copy (240 instances), and a
12 um strip along the east pins of the source, hint, release, request and
done ports for their registers and the east reset copy (411 instances). The
netlist is run 011's (91,416 cells), unchanged.

.. list-table::
   :header-rows: 1

   * - figure at SS, placed, ideal clocks
     - run 011
     - run 012
   * - WNS
     - -175.0 ps
     - -58.0 ps
   * - TNS
     - -29.8 ns
     - -2.2 ns
   * - hold
     - +20.7 ps
     - +23.4 ps
   * - placed instances
     - 150,719
     - 151,086

The port paths have left the list. The worst path is now deep logic in the
refill unit, 20 gates in one cycle from the slot targets to the need flags:

.. code-block:: text

   u_ref_fill.want_top[87]/QN          62.2
   ... OA22 OA331 OA332 OA332 OA331 AO21 OA21 ... two FAx1 ...
   ... OA222 AO332 OA332 OA331 NOR2
   u_ref_fill.need_other[7]/D         693.1   slack -37.9

Of the 189 failing ends, most are ``u_ref_fill.want_limit`` and the need flags
behind it, then the source ring's capture registers and the output buffer's
read groups. The next change is RTL: one more register stage between the slot
targets and the need computation of the refill unit, as the timing list of
run 002 (item 10) asked. The layout check passes on this placement. Not run:
clock tree and routing.
