# SCAN SHIFT SIMULATION
# The flops' outputs get a unit delay in the run-time copy of the cell
# models, because with zero delays a flop behind a deeper clock branch
# catches its neighbour's new value.
# $(call scan_sim,FILE_LIST,CHAINS,LOG,DEFINES)
scan_sim = $(POPPY) sim -f $(1) --top scan_shift_tb -nospecify --seed 1 $(4) +chains=$(2) > $(3) 2>&1 \
  || { grep -E 'scan_shift|rror' $(3) | tail -20; exit 1; }
