model/mre_model.sv
tb/mre_bench.sv
tb/mre_tb.sv
