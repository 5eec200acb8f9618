rtl/rse_pkg.sv
rtl/reset_sync.sv
rtl/sync_cell.sv
rtl/clock_gate.sv
rtl/sram_256x256.sv
rtl/sram_256x128.sv
rtl/sram_64x256.sv
rtl/cdc_fifo.sv
rtl/dec_ingress.sv
rtl/src_ring.sv
rtl/cfg_regs.sv
rtl/mv_store.sv
rtl/hint_unit.sv
rtl/token_throttle.sv
rtl/ref_fill.sv
rtl/win_sched.sv
rtl/win_lane.sv
rtl/win_out.sv
rtl/rse.sv
