Run 002: first placement at SS
==============================

The netlist of commit 69b2f80 (89,687 cells, 30,510 registers) was taken
through the floorplan, scan swap, global and detailed placement, and setup
repair under ideal clocks. The floorplan scripts of the time put hard
placement blockages over the pin channels, where the flow's end caps stand, so
detailed placement stopped (DPL-0033). This run used a copy of the macro
placement script, kept in the build folder, in which those blockages are soft.
The figures are therefore provisional.

.. list-table::
   :header-rows: 1

   * - figure
     - run 002
   * - WNS at SS, ideal clocks
     - -192.9 ps
   * - TNS
     - -220.5 ns (3,258 ends)
   * - hold, ideal clocks
     - +44.0 ps
   * - placed instances
     - 154,180 (10.4% SLVT)
   * - global placement overflow
     - 0.098
   * - utilization (flow's figure)
     - 61%

Most of the miss is wire, not logic. The worst paths, as the router's failing
path report splits them:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - logic / wire and buffers (ps)
     - cause
   * - ``u_core_rst.stage2`` to ``enc_src_data[112]``
     - -192.9
     - 152 / 386
     - the reset synchronizer sits mid-die; the payload is gated by it 290 um from the east pins
   * - ``fs_tid[1]`` to ``u_ref_fill.pending[126]``
     - -191.5
     - 162 / 291
     - ``ref_fill`` is placed south beside the scheduler, 450 um from its north pins
   * - ``fs_req_ready`` to ``u_ref_fill.slot_requested[94]``
     - -157.3
     - 179 / 243
     - the same
   * - ``sib_pic[7]`` to ``u_token_throttle.token_pic[7]``
     - -77.6
     - 42 / 296
     - the token registers are pulled south, 360 um from their pins
   * - ``u_win_sched.queue_y[7]`` to ``u_win_sched.seq_phase[2]``
     - -84.2
     - 597 / 99
     - 17 gates in one cycle
   * - ``u_src_ring.write_seq[2]`` to ``u_src_ring.row_free``
     - -89.1
     - 592 / 91
     - 17 gates
   * - ``u_src_ring.rel_pic[3]`` to ``u_src_ring.target_seq[8]``
     - -77.4
     - 615 / 49
     - 21 gates
   * - ``u_ref_fill.want_top[61]`` to ``u_ref_fill.need_count[41]``
     - -72.5
     - 593 / 65
     - 20 gates
   * - ``u_hint_unit.s1_y_high[1]`` to ``u_hint_unit.sum_y[26]``
     - -65.5
     - 604 / 29
     - 19 gates

The port paths need their registers at the pins: an input register for the
refill data and its tag, the token registers and the refill request outputs
at the north edge, and an output stage for the encoder payloads that does not
wait on the mid-die reset synchronizer. The deep paths need one more pipeline
stage or a precomputed term each. These were reported to the RTL authors.
