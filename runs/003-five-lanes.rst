Run 003: five lanes, registered refill outputs
==============================================

After run 001 the lane count was set to 5 (commit 5866607), the count nearest
the planned 82,000 cells, and the refill targets and request outputs had been
registered (commit 69b2f80). Synthesis gave 81,464 cells, 27,935 of them
registers. The flow was the same as in run 002, again with the soft channel
blockages of the build folder's copy of the macro placement script.

.. list-table::
   :header-rows: 1

   * - figure
     - run 002
     - run 003
   * - synthesized cells
     - 89,687
     - 81,464
   * - WNS at SS, ideal clocks
     - -192.9 ps
     - -84.6 ps
   * - TNS
     - -220.5 ns
     - -18.9 ns
   * - registers or ports that miss
     - 128 groups, 3,258 ends
     - 47 groups
   * - hold, ideal clocks
     - +44.0 ps
     - +40.3 ps
   * - placed instances, SLVT share
     - 154,180, 10.4%
     - 138,923, 9.9%
   * - utilization (flow's figure)
     - 61%
     - 60%

The refill paths from the north pins fell from -190 ps to -42 ps. What
remains, by the router's failing path report:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - logic / wire and buffers (ps)
     - gates
   * - ``u_core_rst.stage2`` to ``enc_src_data[127]`` (128 ends)
     - -84.6
     - 151 / 288
     - 7
   * - ``u_win_sched.queue_y[2]`` to ``u_win_sched.credits[3]``
     - -60.0
     - 470 / 201
     - 18
   * - ``enc_done_valid`` to ``u_win_sched.col_first[0]``
     - -58.8
     - 223 / 205
     - 7
   * - ``u_core_rst.stage2`` to ``fs_tready``
     - -56.4
     - 61 / 244
     - 3
   * - ``u_win_sched.queue_y[6]`` to ``u_win_sched.seq_phase[2]``
     - -54.9
     - 529 / 141
     - 17
   * - ``sib_valid`` to ``u_token_throttle.token_pic[2]``
     - -52.9
     - 76 / 242
     - 3
   * - ``g_ring[6]`` macro read data to ``u_src_ring.queue_data[3]``
     - -42.6
     - 178 / 281
     - 4

The aim of about -35 ps is not reached. The largest share of TNS (-7.0 ns) is
the encoder payload gated by the mid-die core reset synchronizer; the next is
the ring read data (-7.8 ns over about 420 ends). Both, and the deep paths of
the window scheduler, need RTL changes, which were reported to the RTL authors.
The soft channel blockages of this run are not the committed floorplan, whose
hard blockages still stop detailed placement.
