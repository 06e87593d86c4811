# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# SYNTHESIS
# $(call synthesize,LEVEL,OUT)
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS="$(SYNTH_LIBS_$(1))" SYNTH_DONT_USE="$(DONT_USE)" \
  SYNTH_FILE_LISTS="$(FILE_LISTS_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
  SYNTH_SDC=$(SDC_$(1)) \
  $(GATESYN) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# PLACE AND ROUTE
# The flow takes the router's own commands from pnr_procs.tcl.
# $(call pnr,LEVEL,SCRIPT,LOG)
pnr = $(call flow_env,$(1),$(4)) FLOW_TOOL_PROCS=tools/pnr_procs.tcl $(LAYPNR) -threads $(THREADS) -no_splash -log $(3) -exit $(2) > /dev/null 2>&1 \
  || { tail -30 $(3); exit 1; }

# LOG CHECKS
# A constraint that names nothing is a warning of the timer, so the flow
# fails on it here.
# $(call check_constraint_log,LOG)
check_constraint_log = ! grep -E "STA-(0138|0349|0363|0366|0367|0368|0471|0472|0473)|not found\." $(1)


# B0's final netlist of a level against A0's, register by register.
# $(call prove_revisions,LEVEL,A0 NETLIST,B0 NETLIST,WORK,CLOCKS)
prove_revisions = tools/prove_revisions.sh $(1) $(2) $(3) $(4) "$(call kit_libs,SS) $(SRAM_LIBS) \
  $(if $(BLACKBOXES_$(1)),$(SLICE_VIEWS)/mre_slice_SS.lib)" "$(5)" || { tail -20 $(4)/run.log; exit 1; }

# $(call prove_placed,LEVEL,NETLIST,WORK)
prove_placed = tools/eqcheck.sh $(1) $(2) $(B_$(1))/stages $(3) "$(call kit_libs,SS) $(SRAM_LIBS)" "$(FILE_LISTS_$(1))" \
  || { tail -20 $(3)/run.log; exit 1; }
