Runs 005 to 008: first tree, committed floorplan, port registers
================================================================

Run 005 took the placement of run 003 through the clock tree and the post-tree
hook, which reads the constraints again with ``clock_tree_built`` set, so that
port delays count from the register nearest the mean clock arrival (4,012
``-reference_pin`` delays in ``4_cts.sdc``), and then repairs setup and hold.

.. list-table::
   :header-rows: 1

   * - figure
     - run 003 (placed)
     - run 005 (tree)
   * - WNS at SS
     - -84.6 ps
     - -214.8 ps
   * - TNS
     - -18.9 ns
     - -307.5 ns
   * - hold
     - +40.3 ps (ideal)
     - +21.7 ps, 1,146 hold buffers
   * - ``clk`` insertion
     -
     - 380 to 398 ps, skew 18 ps
   * - SLVT share
     - 9.9%
     - 14.8%

The refill registers have their clock 55 ps before the mean, so the north port
paths lost that much on top of the placed figure. The clock gates of
``u_win_out`` sit near the root, 238 ps before the mean, and their enables come
from ``enc_win_ready``: those checks miss by up to 150 ps. Insertion is over
the specification's 380 ps. The tree was built with the flow's defaults; the
memories' clock pins were not taken off the tree.

Run 006 used the committed floorplan (macros stacked on the placement grid,
no hard blockage over the end caps) and the RTL working tree after commit
63463e9, which had grown to 86,759 cells and 31,434 registers. It placed with
WNS -164.6 ps and TNS -161.6 ns. The refill port paths are again the worst
(``fs_tid`` to ``u_ref_fill.pending``, -164.6 ps, 5 gates, 397 um), and the new
sibling capture registers, with no logic in front, still lie 343 to 351 um
from their pins (``sib_rows`` to ``u_token_throttle.capture_rows``, -124 ps).

Runs 007 and 008 tried a hook after global placement that moved each register
that a port reads or drives next to its pin. Through buffers only (run 007) it
moved 1,329 registers and changed little (WNS -181.5 ps). Through one gate as
well (run 008) it also moved shared valid and reset registers to the mean of
many pins and made things much worse (WNS -451.2 ps). The hook was dropped.
Keeping these registers at the north edge needs either RTL input and output
stages or placement regions for the port registers.

Run 009 repeated run 006 without the hook, on the RTL working tree after
commit 0c44e55 (88,256 cells, 31,999 registers): WNS -201.4 ps, TNS -205.4 ns,
hold +32.0 ps under ideal clocks, 7.3% SLVT. All of the 20 worst groups are
``u_ref_fill`` registers fed from ``fs_tid``, ``fs_tvalid`` and
``fs_req_ready`` 400 to 460 um away. In run 003, with the earlier macro
arrangement, the same registers lay within 30 to 90 um of their pins
(``fs_req_ready`` to ``u_ref_fill.pick_row``, -42.2 ps), so the refill logic's
place under the committed floorplan is now the largest single cause. A clock
tree was not built for runs 006 to 009.
