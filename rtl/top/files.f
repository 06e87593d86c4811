rtl/common/sync_2ff.sv
rtl/common/reset_bypass.sv
rtl/common/clock_gate.sv
rtl/top/mre_reset.sv
rtl/top/mre_ingress.sv
rtl/top/mre_arbiter.sv
rtl/top/mre_link_mux.sv
rtl/top/mre_tracker.sv
rtl/top/mre_egress.sv
rtl/top/mre_window_copy.sv
rtl/top/mre_regs.sv
rtl/top/mre_apb.sv
rtl/top/mre_top.sv
