Run 011: placement after the port and pipeline changes
======================================================

The RTL of commit 595767c adds capture registers at every input port, output
registers and spares at every output port, a bank register stage in the
window path, a two-entry request buffer in the refill unit, and one more
stage in the ring bookkeeping and the hint scaling. Synthesis gives 91,416
cells and 32,943 registers (run 003 had 81,464), and estimates the clock
missed by 55 ps with ideal clocks. The netlist was taken through the
committed floorplan, the scan swap, global and detailed placement and setup
repair, and timed at SS with ideal clocks (``make place place-report``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 009
     - run 011
   * - cells after synthesis
     - 88,256
     - 91,416
   * - WNS at SS
     - -201.4 ps
     - -175.0 ps
   * - TNS
     - -205.4 ns
     - -29.8 ns
   * - hold, ideal clocks
     - +32.0 ps
     - +20.7 ps
   * - placed instances
     - 146,212
     - 150,719

The deep paths of run 009 are gone from the list. What is left is wire
between north and east pins and the registers meant to sit beside them:

.. code-block:: text

   fs_req_ready (in)                          400.1
   load_slew70551/Y (BUFx12f)                 454.4
   remap80286/Y (AND2x4)      43 fF wire      655.8
   ...
   u_ref_fill.out_head[28]/D                  840.5   slack -175.0

Of the 200 worst ends, 39 are the refill request buffer (``out_head``), 22 are
``enc_src_data`` from the east copy of the reset synchronizer, and 18 are the
sibling capture registers, which have no logic in front of them but lie about
350 um from their pins. The placer pulls these registers toward the logic that
reads them. The next change is to hold each port's registers and its reset
copy in a region at its pins before global placement, rather than moving them
afterwards (runs 007 and 008, which moved them after global placement, lost
timing because the logic around them stayed where it was).

The layout check passes on this placement (every macro at its planned place
and orientation, pins on their edges, keep-outs clear, 32,933 scan flops and
the 10 reset synchronizer flops left out). Not run: the clock tree, routing.
