# OWN CHECKS
# What the sign-off command does not measure. Every session writes a pass
# line, and a target fails without it, so a check that could not run fails.
CHECK_THREADS := 4
CHECK_CORNERS := SS FF
CHECK_MODES := func shift
CHECKS_mre_slice := $(B_mre_slice)/checks
CHECKS_mre_top := $(B_mre_top)/checks
check_libs = $(call kit_libs,$(1)) $(SRAM_LIBS)

include tools/scan_sim.mk

# TOP DATABASE
# Until the top is routed, TOP_STAGE names a placed stage (9_place or
# 10_cts). Its netlist is written from that database and its wires are
# estimated from the placement.
TOP_STAGE ?= final
ifeq ($(TOP_STAGE),final)
TOP_NETLIST := $(B_mre_top)/final.v
TOP_SPEF := $(B_mre_top)/final.spef
TOP_DEF := $(B_mre_top)/final.def
else
TOP_NETLIST := $(CHECKS_mre_top)/$(TOP_STAGE).v
TOP_SPEF := $(CHECKS_mre_top)/$(TOP_STAGE).spef
TOP_DEF := $(B_mre_top)/$(TOP_STAGE).def
# The stage is not a prerequisite, so that a check never starts the flow.
$(TOP_NETLIST) $(TOP_SPEF):
	@mkdir -p $(CHECKS_mre_top)
	$(call written,$(B_mre_top)/$(TOP_STAGE).odb)
	CHECK_STAGE=$(TOP_STAGE) $(call pnr,mre_top,scripts/stage_netlist.tcl,$(CHECKS_mre_top)/stage_netlist.log,$(call kit_libs,SS) $(SLICE_VIEWS)/mre_slice_SS.lib)
	$(call written,$(TOP_NETLIST) $(TOP_SPEF))
endif

flat_env = CHECK_LEVEL=mre_top CHECK_CORNER=$(1) SIGNOFF_MODE=$(2) CHECK_SDC=$(SDC_mre_top) \
  CHECK_SLICE_NETLIST=$(B_mre_slice)/final.v CHECK_SLICE_SPEF=$(B_mre_slice)/final.spef \
  CHECK_TOP_NETLIST=$(TOP_NETLIST) CHECK_TOP_SPEF=$(TOP_SPEF)

# FLAT TIMING
# One session for each corner and mode, one after another.
define flat_rules
.PHONY: flat-timing-$(1)-$(2) clock-tree-$(1)-$(2)
flat-timing-$(1)-$(2): $(TOP_NETLIST) $(TOP_SPEF)
	@mkdir -p $(CHECKS_mre_top)
	@rm -f $(CHECKS_mre_top)/flat_timing_$(1)_$(2).log
	$$(call flat_env,$(1),$(2)) $$(call pnr,mre_top,scripts/flat_timing.tcl,$(CHECKS_mre_top)/flat_timing_$(1)_$(2).log,$$(call check_libs,$(1)))
	@grep '^flat_timing:' $(CHECKS_mre_top)/flat_timing_$(1)_$(2).log
	$$(call passed,$(CHECKS_mre_top)/flat_timing_$(1)_$(2).log,flat_timing)
clock-tree-$(1)-$(2): $(TOP_NETLIST) $(TOP_SPEF)
	@mkdir -p $(CHECKS_mre_top)
	@rm -f $(CHECKS_mre_top)/clock_tree_$(1)_$(2).log
	$$(call flat_env,$(1),$(2)) $$(call pnr,mre_top,scripts/clock_tree.tcl,$(CHECKS_mre_top)/clock_tree_$(1)_$(2).log,$$(call check_libs,$(1)))
	@grep '^clock_tree:' $(CHECKS_mre_top)/clock_tree_$(1)_$(2).log
	$$(call passed,$(CHECKS_mre_top)/clock_tree_$(1)_$(2).log,clock_tree)
endef
$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(eval $(call flat_rules,$(corner),$(mode)))))

.PHONY: flat-timing clock-tree
flat-timing: $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),flat-timing-$(corner)-$(mode)))
# Insertion and skew are judged at SS in func mode, clock slew in every session.
clock-tree: $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),clock-tree-$(corner)-$(mode)))

# SLVT SHARE
.PHONY: slvt-share
slvt-share:
	@mkdir -p $(CHECKS_mre_top)
	tclsh scripts/slvt_share.tcl $(B_mre_slice)/final.def $(TOP_DEF) > $(CHECKS_mre_top)/slvt_share.log 2>&1 \
	  || { cat $(CHECKS_mre_top)/slvt_share.log; exit 1; }
	@cat $(CHECKS_mre_top)/slvt_share.log
	$(call passed,$(CHECKS_mre_top)/slvt_share.log,slvt_share)

# UTILIZATION AND CHANNELS
# The slice is judged on its scan netlist with taps, as the floorplan sizes
# it: in A0 after the flop swap, in B0, which starts from A0's stitched
# netlist, after the grid stage's taps.
UTIL_STAGE := $(if $(filter a0,$(REV)),6_scan_swap,5_grid)
UTIL_TARGET := $(if $(filter a0,$(REV)),50.0,52.0)
.PHONY: utilization
utilization:
	@mkdir -p $(CHECKS_mre_slice) $(CHECKS_mre_top)
	CHECK_DEF=$(B_mre_slice)/$(UTIL_STAGE).def CHECK_TARGET_UTIL=$(UTIL_TARGET) \
	  $(call pnr,mre_slice,scripts/utilization.tcl,$(CHECKS_mre_slice)/utilization.log)
	@grep '^utilization:' $(CHECKS_mre_slice)/utilization.log
	$(call passed,$(CHECKS_mre_slice)/utilization.log,utilization)
	CHECK_DEF=$(TOP_DEF) CHECK_TARGET_UTIL=$(UTIL_TARGET) $(call pnr,mre_top,scripts/utilization.tcl,$(CHECKS_mre_top)/utilization.log)
	@grep '^utilization:' $(CHECKS_mre_top)/utilization.log
	$(call passed,$(CHECKS_mre_top)/utilization.log,utilization)

# PIN FREEZE
# B0 against A0, at both levels.
PIN_A0_mre_slice ?= $(BUILD)/mre_slice/a0/final.def
PIN_B0_mre_slice ?= $(BUILD)/mre_slice/b0/final.def
PIN_A0_mre_top ?= $(BUILD)/mre_top/a0/final.def
PIN_B0_mre_top ?= $(BUILD)/mre_top/b0/final.def
.PHONY: pin-freeze
pin-freeze:
	@mkdir -p $(CHECKS_mre_slice) $(CHECKS_mre_top)
	@rm -f $(CHECKS_mre_slice)/pin_freeze.log $(CHECKS_mre_top)/pin_freeze.log
	$(foreach level,mre_slice mre_top,tclsh scripts/pin_freeze.tcl $(PIN_A0_$(level)) $(PIN_B0_$(level)) \
	  > $(CHECKS_$(level))/pin_freeze.log 2>&1 || { cat $(CHECKS_$(level))/pin_freeze.log; exit 1; }; \
	  tail -2 $(CHECKS_$(level))/pin_freeze.log;)
	$(call passed,$(CHECKS_mre_slice)/pin_freeze.log,pin_freeze)
	$(call passed,$(CHECKS_mre_top)/pin_freeze.log,pin_freeze)

# The check must fail on a pin moved by one track or taken to another layer.
.PHONY: pin-freeze-test
pin-freeze-test:
	@mkdir -p $(CHECKS_mre_slice) $(CHECKS_mre_top)
	bash scripts/pin_freeze_test.sh $(PIN_A0_mre_slice) > $(CHECKS_mre_slice)/pin_freeze_test.log 2>&1 \
	  || { cat $(CHECKS_mre_slice)/pin_freeze_test.log; exit 1; }
	bash scripts/pin_freeze_test.sh $(PIN_A0_mre_top) > $(CHECKS_mre_top)/pin_freeze_test.log 2>&1 \
	  || { cat $(CHECKS_mre_top)/pin_freeze_test.log; exit 1; }
	$(call passed,$(CHECKS_mre_slice)/pin_freeze_test.log,pin_freeze_test)
	$(call passed,$(CHECKS_mre_top)/pin_freeze_test.log,pin_freeze_test)

# SCAN SHIFT
# The chains are traced in each level's layout, then shifted in its netlist
# with the kit's cell models. The models hold the RVT cells alone, so the
# LVT ones are copied from them by name.
CELL_MODELS := $(CHECKS_mre_slice)/cells
$(CELL_MODELS)/done: $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)
	@mkdir -p $(@D)
	for file in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v; do \
	  name=$$(basename $$file .v); \
	  sed -e 's/buf (QN, int_fwire_IQN)/buf #1 (QN, int_fwire_IQN)/; s/buf (Q, int_fwire_IQ)/buf #1 (Q, int_fwire_IQ)/' \
	    $$file > $(@D)/$$name.v || exit 1; \
	  sed -e 's/_75t_R\b/_75t_L/g' $(@D)/$$name.v > $(@D)/$${name}_lvt.v || exit 1; \
	done
	touch $@

# $(call scan_files,LIST,NETLISTS)
scan_files = { for file in $(CELL_MODELS)/*.v sim/fakeram_256x128.v sim/fakeram_32x46.v; do echo "-v $$file"; done; \
  for file in $(2) scripts/scan_shift_tb.sv; do echo $$file; done; } > $(1)

.PHONY: scan-shift scan-shift-slice scan-shift-top
scan-shift: scan-shift-slice scan-shift-top
scan-shift-slice: $(CELL_MODELS)/done
	@mkdir -p $(CHECKS_mre_slice)
	@rm -f $(CHECKS_mre_slice)/scan_chains.txt
	CHECK_DEF=$(B_mre_slice)/final.def CHECK_CHAINS=$(CHECKS_mre_slice)/scan_chains.txt \
	  $(call pnr,mre_slice,scripts/scan_chains.tcl,$(CHECKS_mre_slice)/scan_chains.log)
	$(call passed,$(CHECKS_mre_slice)/scan_chains.log,scan_chains)
	@$(call scan_files,$(CHECKS_mre_slice)/scan_shift.f,$(B_mre_slice)/final.v)
	$(call scan_sim,$(CHECKS_mre_slice)/scan_shift.f,$(CHECKS_mre_slice)/scan_chains.txt,$(CHECKS_mre_slice)/scan_shift.log)
	@grep '^scan_shift:' $(CHECKS_mre_slice)/scan_shift.log
	$(call passed,$(CHECKS_mre_slice)/scan_shift.log,scan_shift)
scan-shift-top: scan-shift-slice $(TOP_NETLIST)
	@mkdir -p $(CHECKS_mre_top)
	@rm -f $(CHECKS_mre_top)/scan_chains.txt
	CHECK_DEF=$(TOP_DEF) CHECK_CHAINS=$(CHECKS_mre_top)/scan_chains.txt CHECK_SLICE_CHAINS=$(CHECKS_mre_slice)/scan_chains.txt \
	  $(call pnr,mre_top,scripts/scan_chains.tcl,$(CHECKS_mre_top)/scan_chains.log)
	$(call passed,$(CHECKS_mre_top)/scan_chains.log,scan_chains)
	@$(call scan_files,$(CHECKS_mre_top)/scan_shift.f,$(B_mre_slice)/final.v $(TOP_NETLIST))
	$(call scan_sim,$(CHECKS_mre_top)/scan_shift.f,$(CHECKS_mre_top)/scan_chains.txt,$(CHECKS_mre_top)/scan_shift.log,-DMRE_TOP)
	@grep '^scan_shift:' $(CHECKS_mre_top)/scan_shift.log
	$(call passed,$(CHECKS_mre_top)/scan_shift.log,scan_shift)

# EQUIVALENCE
# B0's final netlists against A0's, with scan_en low.
.PHONY: equivalence
equivalence:
	$(call prove_revisions,mre_slice,$(BUILD)/mre_slice/a0/final.v,$(B_mre_slice)/final.v,$(CHECKS_mre_slice)/equivalence,clk_core)
	$(call prove_revisions,mre_top,$(BUILD)/mre_top/a0/final.v,$(B_mre_top)/final.v,$(CHECKS_mre_top)/equivalence,clk_core clk_apb)

# FOUR-STATE RESET CHECK
# The script in tools/ runs the bench's reset sequence in a four-state
# simulator and fails on any unknown control output (tb/README.rst).
.PHONY: four-state
four-state:
	sh tools/xcheck.sh

# ALL
# Every check runs, so that one miss does not hide the others. The pin
# freeze and the equivalence compare B0 with A0, so they run with B0's
# checks.
OWN_CHECKS := flat-timing clock-tree slvt-share utilization scan-shift four-state \
  $(if $(filter a0,$(REV)),,pin-freeze pin-freeze-test equivalence)
.PHONY: own-checks
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; echo "own-checks: pass"

$(OWN_CHECKS) $(foreach check,flat-timing clock-tree,$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(check)-$(corner)-$(mode)))) \
  scan-shift-slice scan-shift-top utilization: THREADS := $(CHECK_THREADS)
