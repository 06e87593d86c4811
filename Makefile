REV ?= a0
THREADS ?= 8
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

-include model/model.mk
include tools/tools.mk

.PHONY: FORCE
FORCE:

# KIT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VT_TAGS := RVT LVT
kit_libs = $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_32x46.lib
KIT_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
SRAM_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram_32x46.lef
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# LEVELS
B_mre_slice := $(BUILD)/mre_slice/$(REV)
B_mre_top := $(BUILD)/mre_top/$(REV)
SDC_mre_slice := constraints/mre_slice.sdc
SDC_mre_top := constraints/mre_top.sdc
FILE_LISTS_mre_slice ?= $(wildcard rtl/common/files.f rtl/slice/files.f)
FILE_LISTS_mre_top ?= $(wildcard rtl/common/files.f rtl/top/files.f)
BLACKBOXES_mre_top := mre_slice
SLICE_VIEWS := $(BUILD)/mre_slice/$(REV)
SYNTH_LIBS_mre_slice = $(call kit_libs,SS) $(SRAM_LIBS)
SYNTH_LIBS_mre_top = $(call kit_libs,SS) $(SLICE_VIEWS)/mre_slice_SS.lib
LEFS_mre_slice = $(KIT_LEFS) $(SRAM_LEFS)
LEFS_mre_top = $(KIT_LEFS) $(SLICE_VIEWS)/mre_slice.lef
LIBS_mre_slice = $(call kit_libs,SS) $(SRAM_LIBS)
LIBS_mre_top = $(call kit_libs,SS) $(SLICE_VIEWS)/mre_slice_SS.lib
FAST_LIBS_mre_slice = $(call kit_libs,FF) $(SRAM_LIBS)
FAST_LIBS_mre_top = $(call kit_libs,FF) $(SLICE_VIEWS)/mre_slice_FF.lib

# The views of the hardened blocks that a level's stages read, by content:
# a stage reruns when a slice view changes, though its netlist may not.
BLOCK_VIEWS_mre_top = $(SLICE_VIEWS)/mre_slice_SS.lib $(SLICE_VIEWS)/mre_slice_FF.lib $(SLICE_VIEWS)/mre_slice.lef \
  $(SLICE_VIEWS)/mre_slice_SS.insertion

flow_env = FLOW_LEVEL=$(1) FLOW_REV=$(REV) FLOW_BUILD=$(B_$(1)) FLOW_PLATFORM=$(PLATFORM_DIR) \
  FLOW_SDC=$(SDC_$(1)) FLOW_THREADS=$(THREADS) FLOW_LEFS="$(LEFS_$(1))" FLOW_LIBS="$(or $(2),$(LIBS_$(1)))" \
  FLOW_FAST_LIBS="$(if $(2),,$(FAST_LIBS_$(1)))" \
  FLOW_DONT_USE="$(DONT_USE)" FLOW_NETLIST=$(call first_netlist,$(1))

# STAMPS
# A stage reruns when the hash of its inputs changes, not their dates.
# $(call stamp,STAMP,FILES,WORDS)
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# A step that exits cleanly but leaves a file out still fails.
written = @for file in $(1); do test -s $$file || { echo "$$file was not written"; exit 1; }; done

rtl_files = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(FILE_LISTS_$(1)) 2>/dev/null)
timed = @start=$$(date +%s); $(1); echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(dir $(2))times.txt

# SYNTHESIS
define synth_rule
$$(B_$(1))/synth.stamp: FORCE $(2)
	$$(call stamp,$$@,tools/synth.tcl tools/tools.mk $$(SDC_$(1)) $$(FILE_LISTS_$(1)) $$(call rtl_files,$(1)) $(2),$$(SYNTH_LIBS_$(1)) $$(DONT_USE))
$$(B_$(1))/synth.v: $$(B_$(1))/synth.stamp
	$$(call timed,$$(call synthesize,$(1),$$(B_$(1))),$$(B_$(1))/synth)
	$$(call written,$$@)
endef

# PLACEMENT STAGES
# $(1) level, $(2) stage, $(3) script, $(4) previous stage
define pnr_rule
$$(B_$(1))/$(2).stamp: $(if $(4),$$(B_$(1))/$(4).odb,$$(call first_netlist,$(1))) $$(BLOCK_VIEWS_$(1)) FORCE
	$$(call stamp,$$@,flow/$(3).tcl flow/settings.tcl tools/pnr_procs.tcl $$(SDC_$(1)) $(if $(4),$$(B_$(1))/$(4).def,$$(call first_netlist,$(1))) $$(BLOCK_VIEWS_$(1)),$$(LEFS_$(1)) $$(LIBS_$(1)) $$(FAST_LIBS_$(1)) $$(DONT_USE) $$(REV))
$$(B_$(1))/$(2).odb: $$(B_$(1))/$(2).stamp
	$$(call timed,$$(call pnr,$(1),flow/$(3).tcl,$$(B_$(1))/$(2).log),$$(B_$(1))/$(2))
	$$(call written,$$@ $$(B_$(1))/$(2).def)
endef

# B0's slice starts from A0's stitched netlist, B0's top from A0's finished
# netlist without its layout cells (flow/b0_netlist.tcl).
b0_start_mre_slice := stitched
b0_start_mre_top := rebuilt
first_netlist = $(if $(filter a0,$(REV)),$(B_$(1))/synth.v,$(BUILD)/$(1)/a0/$(b0_start_$(1)).v)

# stage:script:previous
ifeq ($(REV),a0)
STAGES := 2_floorplan:floorplan:synth 3_macros:macros:2_floorplan 4_pins:pins:3_macros \
  5_grid:grid:4_pins 6_scan_swap:scan_swap:5_grid 7_global_place:global_place:6_scan_swap \
  8_scan_stitch:scan_stitch:7_global_place 9_place:place:8_scan_stitch
else
STAGES := 2_floorplan:floorplan:synth 3_macros:macros:2_floorplan 4_pins:pins:3_macros \
  5_grid:grid:4_pins 7_global_place:global_place:5_grid 9_place:place:7_global_place
endif
STAGES += 10_cts:cts:9_place 11_global_route:global_route:10_cts 12_route:route:11_global_route \
  13_finish:finish:12_route
field = $(word $(2),$(subst :, ,$(1)))

# The top builds its long wires ahead of the first placement.
placed_after := $(call field,$(filter 7_global_place:%,$(STAGES)),3)
STAGES_mre_slice := $(STAGES)
STAGES_mre_top := $(subst 7_global_place:global_place:$(placed_after),6_wires:wires:$(placed_after) \
  7_global_place:global_place:6_wires,$(STAGES))

define level_rules
$(eval $(call synth_rule,$(1),$(3)))
$(foreach s,$(STAGES_$(1)),$(eval $(call pnr_rule,$(1),$(call field,$(s),1),$(call field,$(s),2),$(filter-out synth,$(call field,$(s),3)))))
$(eval .PHONY: $(2)-synth $(foreach s,$(STAGES_$(1)),$(2)-$(call field,$(s),2)))
$(eval $(2)-synth: $(B_$(1))/synth.v)
$(foreach s,$(STAGES_$(1)),$(eval $(2)-$(call field,$(s),2): $(B_$(1))/$(call field,$(s),1).odb))
endef

$(call level_rules,mre_slice,slice,)
$(call level_rules,mre_top,top,$(SLICE_VIEWS)/mre_slice_SS.lib $(SLICE_VIEWS)/mre_slice_FF.lib $(SLICE_VIEWS)/mre_slice.lef)

# HAND-OFF VIEWS
# LEF and one Liberty view a corner of each level, each written in a session
# of its own from the constraints without the driving cells. CI takes the
# slice's views from placement (VIEW_STAGE=9_place), the hand-off from the
# finished layout.
VIEW_STAGE ?= 13_finish
VIEW_CORNERS := SS TT FF
view_libs_mre_slice = $(call kit_libs,$(1)) $(SRAM_LIBS)
view_libs_mre_top = $(call kit_libs,$(1)) $(SLICE_VIEWS)/mre_slice_$(1).lib
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# $(1) level, $(2) short name, $(3) extra views for the Liberty pattern, $(4) extra layouts
define view_rules
$$(B_$(1))/view.sdc: $$(SDC_$(1))
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@
$$(B_$(1))/$(1).lef: $$(B_$(1))/$$(VIEW_STAGE).odb flow/abstract.tcl
	$$(call timed,FLOW_VIEW_STAGE=$$(VIEW_STAGE) $$(call pnr,$(1),flow/abstract.tcl,$$(B_$(1))/abstract.log),$$(B_$(1))/abstract)
	$$(call written,$$@)
$$(B_$(1))/$(1)_%.lib: $$(B_$(1))/$$(VIEW_STAGE).odb $$(B_$(1))/view.sdc flow/timing_view.tcl $(3)
	$$(call timed,FLOW_VIEW_STAGE=$$(VIEW_STAGE) FLOW_VIEW_CORNER=$$* FLOW_VIEW_SDC=$$(B_$(1))/view.sdc \
	  $$(call pnr,$(1),flow/timing_view.tcl,$$(B_$(1))/view_$$*.log,$$(call view_libs_$(1),$$*)),$$(B_$(1))/view_$$*)
	$$(call written,$$@)
$$(B_$(1))/final.gds: $$(B_$(1))/13_finish.odb flow/gds.py $(4)
	$$(call timed,klayout -zz -r flow/gds.py -rd tech=$$(LAYER_TECH) -rd design=$$(B_$(1))/final.def \
	  -rd lefs="$$(LEFS_$(1))" -rd layouts="$$(KIT_GDS) $(4)" -rd out=$$@ > $$(B_$(1))/gds.log 2>&1 \
	  || { tail -20 $$(B_$(1))/gds.log; exit 1; },$$(B_$(1))/gds)
	$$(call written,$$@)
.PHONY: $(2)-views $(2)-gds $(2)-handoff
$(2)-views: $$(B_$(1))/$(1).lef $$(foreach c,$$(VIEW_CORNERS),$$(B_$(1))/$(1)_$$(c).lib)
$(2)-gds: $$(B_$(1))/final.gds
$(2)-handoff: $(2)-views $(2)-gds
	$$(call written,$$(addprefix $$(B_$(1))/final.,v spef sdc def))
endef

# The slice's clock insertion comes from the session that writes its SS view.
$(SLICE_VIEWS)/mre_slice_SS.insertion: $(SLICE_VIEWS)/mre_slice_SS.lib
	$(call written,$@)

$(eval $(call view_rules,mre_slice,slice,,))
$(eval $(call view_rules,mre_top,top,$(SLICE_VIEWS)/mre_slice_%.lib,$(SLICE_VIEWS)/final.gds))

# PICTURES
# Drawn by OpenROAD from the DEF, since it cannot read the router's database.
IMAGE_STAGE ?= 13_finish
define image_rule
doc/images/$(1)_$(REV).png: $$(B_$(1))/$$(IMAGE_STAGE).odb flow/image.tcl
	@mkdir -p $$(@D)
	IMAGE_LEFS="$$(LEFS_$(1))" IMAGE_DEF=$$(B_$(1))/$$(IMAGE_STAGE).def IMAGE_OUT=$$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $$(B_$(1))/image.log 2>&1 \
	  || { tail -20 $$(B_$(1))/image.log; exit 1; }
	$$(call written,$$@)
endef
$(eval $(call image_rule,mre_slice))
$(eval $(call image_rule,mre_top))
.PHONY: images
images: doc/images/mre_slice_$(REV).png doc/images/mre_top_$(REV).png

# CHECKS
# Each session must end on its own pass line, so a log cut short fails.
# $(call passed,LOG,WORD)
passed = @grep -q "^$(2): pass$$" $(1) || { echo "$(1) has no pass line"; exit 1; }

.PHONY: slice-check top-check
slice-check: $(B_mre_slice)/9_place.odb
	$(call pnr,mre_slice,scripts/check_floorplan.tcl,$(B_mre_slice)/check_floorplan.log)
	$(call passed,$(B_mre_slice)/check_floorplan.log,check_floorplan)
top-check: $(B_mre_top)/9_place.odb
	$(call pnr,mre_top,scripts/check_floorplan.tcl,$(B_mre_top)/check_floorplan.log)
	$(call passed,$(B_mre_top)/check_floorplan.log,check_floorplan)

# CI FLOW
# The slice from synthesis through global placement and the stitch, held to
# its constraints, macros and supplies, and proved equal to the RTL.
CI_B := $(B_mre_slice)
.PHONY: ci-flow ci-flow-checks ci-equivalence
ci-flow: ci-flow-checks ci-equivalence
ci-flow-checks: $(CI_B)/8_scan_stitch.odb
	@rm -f $(CI_B)/ci_checks.log $(CI_B)/check_stitch.log
	FLOW_CHECK_STAGE=8_scan_stitch $(call pnr,mre_slice,flow/ci_checks.tcl,$(CI_B)/ci_checks.log)
	$(call check_constraint_log,$(CI_B)/ci_checks.log)
	$(call passed,$(CI_B)/ci_checks.log,ci_checks)
	FLOW_CHECK_STAGE=8_scan_stitch $(call pnr,mre_slice,scripts/check_floorplan.tcl,$(CI_B)/check_stitch.log)
	$(call passed,$(CI_B)/check_stitch.log,check_floorplan)
ci-equivalence: $(CI_B)/8_scan_stitch.odb
	$(call timed,$(call prove_placed,mre_slice,$(CI_B)/stitched.v,$(CI_B)/equivalence),$(CI_B)/equivalence)

# SIGN-OFF RUNS
# Only the checks that CI can afford. The integrator widens the list as the
# testbench and the mutants land.
CI_SIGNOFF_CHECKS ?= lock,design,bench
# The top's RTL holds the slice's, so mutants are drawn over both levels there.
CI_SIGNOFF_CHECKS_TOP ?= $(CI_SIGNOFF_CHECKS),mutants,coverage
SIGNOFF_JOBS ?= 7
SIGNOFF_OUT := $(BUILD)/signoff

# $(call signoff_run,LEVEL,OUT,ARGS)
define signoff_run
@mkdir -p $(dir $(2))
@echo "signoff run signoff/$(1).toml $(3) --out $(2)"
@signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) -D rev=$(REV) --out $(2) $(3) > $(2).log 2>&1; \
  status=$$?; tail -3 $(2).log; \
  if [ $$status -ne 0 ] || [ ! -s $(2)/report.json ] || ! tail -1 $(2).log | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'; then \
    echo "signoff run on $(1) failed (exit $$status), see $(2).log"; exit 1; fi
endef

.PHONY: ci-signoff ci-early
ci-signoff:
	$(call signoff_run,mre_slice,$(SIGNOFF_OUT)/ci_mre_slice,--only $(CI_SIGNOFF_CHECKS))
	$(call signoff_run,mre_top,$(SIGNOFF_OUT)/ci_mre_top,--only $(CI_SIGNOFF_CHECKS_TOP))
ci-early: $(B_mre_slice)/9_place.odb $(B_mre_top)/9_place.odb
	$(call signoff_run,mre_slice,$(SIGNOFF_OUT)/ci_mre_slice.early,--early $(B_mre_slice)/9_place.def)
	$(call signoff_run,mre_top,$(SIGNOFF_OUT)/ci_mre_top.early,--early $(B_mre_top)/9_place.def)

# CI
# The steps run one after another, and the first that fails stops the target.
# Thread counts are fixed, so that CI times compare from run to run.
CI_THREADS := 8
CI_TIMES := $(BUILD)/ci_times.txt
ci_step = @start=$$(date +%s); $(MAKE) --no-print-directory THREADS=$(CI_THREADS) SIGNOFF_JOBS=$(CI_THREADS) \
  VIEW_STAGE=9_place $(1) || exit 1; \
  echo "ci $(1): $$(( $$(date +%s) - start )) s" | tee -a $(CI_TIMES)

.PHONY: ci
ci:
	@mkdir -p $(BUILD)
	@rm -f $(CI_TIMES)
	$(call ci_step,ci-signoff)
	$(call ci_step,ci-flow)
	$(call ci_step,slice-views)
	$(call ci_step,top-place)
	$(call ci_step,ci-early)
	$(call ci_step,slice-check top-check)
	@echo "ci: pass"

# LEVELS
.PHONY: slice top
slice: slice-handoff doc/images/mre_slice_$(REV).png
top: top-handoff doc/images/mre_top_$(REV).png

# B0'S TOP NETLIST
# Written from A0's finished top, for B0's top to start from.
ifeq ($(REV),a0)
$(B_mre_top)/rebuilt.stamp: $(B_mre_top)/13_finish.odb FORCE
	$(call stamp,$@,flow/b0_netlist.tcl flow/settings.tcl tools/pnr_procs.tcl $(SDC_mre_top) $(B_mre_top)/13_finish.def $(BLOCK_VIEWS_mre_top),$(LEFS_mre_top) $(LIBS_mre_top) $(FAST_LIBS_mre_top))
$(B_mre_top)/rebuilt.v: $(B_mre_top)/rebuilt.stamp
	$(call timed,$(call pnr,mre_top,flow/b0_netlist.tcl,$(B_mre_top)/b0_netlist.log),$(B_mre_top)/b0_netlist)
	$(call written,$@ $(B_mre_top)/rebuilt.def)
.PHONY: top-b0-start
top-b0-start: $(B_mre_top)/rebuilt.v
top: top-b0-start
endif

include scripts/checks.mk

# SIGN-OFF
# Every level of A0 and then of B0 from its sources to GDS with its hand-off
# views (B0 starts from A0's netlists and pins), then the sign-off
# runs: both slices side by side, then both tops, whose levels checks read
# the slices' reports, beside the project's own checks of each revision.
# SIGNOFF_FLAGS goes to every run: --release for the release, --record to
# renew runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff_config = $(if $(filter a0,$(1)),$(2),$(2)-$(1))
.PHONY: signoff signoff-build signoff-slices signoff-tops
signoff: signoff-build
	$(MAKE) --no-print-directory -j 2 signoff-slices
	@status=0; $(MAKE) --no-print-directory -k -j 4 signoff-tops own-checks-a0 own-checks-b0 || status=1; \
	  for run in $(foreach rev,a0 b0,$(foreach level,mre_slice mre_top,$(call signoff_config,$(rev),$(level)))); do \
	    tail -1 $(SIGNOFF_OUT)/$$run.log; done; exit $$status
signoff-build:
	$(MAKE) --no-print-directory REV=a0 slice top handoff
	$(MAKE) --no-print-directory REV=b0 slice top handoff
signoff-slices: signoff-a0-mre_slice signoff-b0-mre_slice
signoff-tops: signoff-a0-mre_top signoff-b0-mre_top
define signoff_rule
.PHONY: signoff-$(1)-$(2)
signoff-$(1)-$(2): REV := $(1)
signoff-$(1)-$(2):
	$$(call signoff_run,$(call signoff_config,$(1),$(2)),$(SIGNOFF_OUT)/$(call signoff_config,$(1),$(2)),$(SIGNOFF_FLAGS))
endef
$(foreach rev,a0 b0,$(foreach level,mre_slice mre_top,$(eval $(call signoff_rule,$(rev),$(level)))))
.PHONY: own-checks-a0 own-checks-b0
own-checks-a0 own-checks-b0:
	$(MAKE) --no-print-directory REV=$(subst own-checks-,,$@) own-checks
include scripts/handoff.mk
