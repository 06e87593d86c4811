rtl/common/clock_gate.sv
rtl/common/sram_tag.sv
rtl/common/sram_sum.sv
rtl/slice/mre_slice_pkg.sv
rtl/slice/mre_input_queue.sv
rtl/slice/mre_issue.sv
rtl/slice/mre_lookup.sv
rtl/slice/mre_status.sv
rtl/slice/mre_beat_pipe.sv
rtl/slice/mre_sum_store.sv
rtl/slice/mre_hazard.sv
rtl/slice/mre_adder_lane.sv
rtl/slice/mre_bf16_round.sv
rtl/slice/mre_output_queue.sv
rtl/slice/mre_slice.sv
