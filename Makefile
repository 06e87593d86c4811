REV ?= a0
THREADS ?= 8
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
B_mre_slice := build/mre_slice/$(REV)
B_mre_top := build/mre_top/$(REV)
SDC_mre_slice := constraints/mre_slice.sdc
SDC_mre_top := constraints/mre_top.sdc
FILE_LISTS_mre_slice ?= $(wildcard rtl/common/files.f rtl/slice/files.f)
FILE_LISTS_mre_top ?= $(wildcard rtl/common/files.f rtl/top/files.f)
BLACKBOXES_mre_top := mre_slice
SLICE_VIEWS := build/mre_slice/$(REV)
SYNTH_LIBS_mre_slice = $(call kit_libs,SS) $(SRAM_LIBS)
SYNTH_LIBS_mre_top = $(call kit_libs,SS) $(SLICE_VIEWS)/mre_slice_SS.lib
LEFS_mre_slice = $(KIT_LEFS) $(SRAM_LEFS)
LEFS_mre_top = $(KIT_LEFS) $(SLICE_VIEWS)/mre_slice.lef
LIBS_mre_slice = $(call kit_libs,SS) $(SRAM_LIBS)
LIBS_mre_top = $(call kit_libs,SS) $(SLICE_VIEWS)/mre_slice_SS.lib

flow_env = FLOW_LEVEL=$(1) FLOW_REV=$(REV) FLOW_BUILD=$(B_$(1)) FLOW_PLATFORM=$(PLATFORM_DIR) \
  FLOW_SDC=$(SDC_$(1)) FLOW_THREADS=$(THREADS) FLOW_LEFS="$(LEFS_$(1))" FLOW_LIBS="$(or $(2),$(LIBS_$(1)))" \
  FLOW_DONT_USE="$(DONT_USE)"

# STAMPS
# A stage reruns when the hash of its inputs changes, not their dates.
# $(call stamp,STAMP,FILES,WORDS)
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

rtl_files = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(FILE_LISTS_$(1)) 2>/dev/null)
timed = @start=$$(date +%s); $(1); echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(dir $(2))times.txt

# SYNTHESIS
define synth_rule
$$(B_$(1))/synth.stamp: FORCE $(2)
	$$(call stamp,$$@,tools/synth.tcl tools/tools.mk $$(SDC_$(1)) $$(FILE_LISTS_$(1)) $$(call rtl_files,$(1)) $(2),$$(SYNTH_LIBS_$(1)) $$(DONT_USE))
$$(B_$(1))/synth.v: $$(B_$(1))/synth.stamp
	$$(call timed,$$(call synthesize,$(1),$$(B_$(1))),$$(B_$(1))/synth)
endef

# PLACEMENT STAGES
# $(1) level, $(2) stage, $(3) script, $(4) previous stage
define pnr_rule
$$(B_$(1))/$(2).stamp: $(if $(4),$$(B_$(1))/$(4).odb,$$(call first_netlist,$(1))) FORCE
	$$(call stamp,$$@,flow/$(3).tcl flow/settings.tcl $$(SDC_$(1)) $(if $(4),$$(B_$(1))/$(4).def,$$(call first_netlist,$(1))),$$(LEFS_$(1)) $$(LIBS_$(1)) $$(DONT_USE) $$(REV))
$$(B_$(1))/$(2).odb: $$(B_$(1))/$(2).stamp
	$$(call timed,$$(call pnr,$(1),flow/$(3).tcl,$$(B_$(1))/$(2).log),$$(B_$(1))/$(2))
endef

# B0 starts from A0's stitched netlist.
first_netlist = $(if $(filter a0,$(REV)),$(B_$(1))/synth.v,build/$(1)/a0/stitched.v)

# stage:script:previous
ifeq ($(REV),a0)
STAGES := 2_floorplan:floorplan:synth 3_macros:macros:2_floorplan 4_pins:pins:3_macros \
  5_grid:grid:4_pins 6_scan_swap:scan_swap:5_grid 7_global_place:global_place:6_scan_swap \
  8_scan_stitch:scan_stitch:7_global_place 9_place:place:8_scan_stitch
else
STAGES := 2_floorplan:floorplan:synth 3_macros:macros:2_floorplan 4_pins:pins:3_macros \
  5_grid:grid:4_pins 7_global_place:global_place:5_grid 9_place:place:7_global_place
endif
field = $(word $(2),$(subst :, ,$(1)))

define level_rules
$(eval $(call synth_rule,$(1),$(3)))
$(foreach s,$(STAGES),$(eval $(call pnr_rule,$(1),$(call field,$(s),1),$(call field,$(s),2),$(filter-out synth,$(call field,$(s),3)))))
$(eval .PHONY: $(2)-synth $(foreach s,$(STAGES),$(2)-$(call field,$(s),2)))
$(eval $(2)-synth: $(B_$(1))/synth.v)
$(foreach s,$(STAGES),$(eval $(2)-$(call field,$(s),2): $(B_$(1))/$(call field,$(s),1).odb))
endef

$(call level_rules,mre_slice,slice,)
$(call level_rules,mre_top,top,$(SLICE_VIEWS)/mre_slice_SS.lib $(SLICE_VIEWS)/mre_slice.lef)

# SLICE VIEWS
# LEF from the placed slice, and one Liberty view a corner, each written in a
# session of its own from the constraints without the driving cells.
VIEW_CORNERS := SS TT FF
$(SLICE_VIEWS)/view.sdc: $(SDC_mre_slice)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@
$(SLICE_VIEWS)/mre_slice.lef: $(B_mre_slice)/9_place.odb flow/abstract.tcl
	$(call timed,$(call pnr,mre_slice,flow/abstract.tcl,$(B_mre_slice)/abstract.log),$(B_mre_slice)/abstract)
$(SLICE_VIEWS)/mre_slice_%.lib: $(B_mre_slice)/9_place.odb $(SLICE_VIEWS)/view.sdc flow/timing_view.tcl
	$(call timed,FLOW_VIEW_CORNER=$* FLOW_VIEW_SDC=$(SLICE_VIEWS)/view.sdc \
	  $(call pnr,mre_slice,flow/timing_view.tcl,$(B_mre_slice)/view_$*.log,$(call kit_libs,$*) $(SRAM_LIBS)),$(B_mre_slice)/view_$*)
.PHONY: slice-views
slice-views: $(SLICE_VIEWS)/mre_slice.lef $(foreach c,$(VIEW_CORNERS),$(SLICE_VIEWS)/mre_slice_$(c).lib)

# PICTURES
# Drawn by OpenROAD from the DEF, since it cannot read the router's database.
doc/images/mre_slice_$(REV).png: $(B_mre_slice)/9_place.odb flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_LEFS="$(LEFS_mre_slice)" IMAGE_DEF=$(B_mre_slice)/9_place.def IMAGE_OUT=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(B_mre_slice)/image.log 2>&1
doc/images/mre_top_$(REV).png: $(B_mre_top)/9_place.odb flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_LEFS="$(LEFS_mre_top)" IMAGE_DEF=$(B_mre_top)/9_place.def IMAGE_OUT=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(B_mre_top)/image.log 2>&1
.PHONY: images
images: doc/images/mre_slice_$(REV).png doc/images/mre_top_$(REV).png

# CHECKS
.PHONY: slice-check top-check
slice-check: $(B_mre_slice)/9_place.odb
	$(call pnr,mre_slice,scripts/check_floorplan.tcl,$(B_mre_slice)/check_floorplan.log)
top-check: $(B_mre_top)/9_place.odb
	$(call pnr,mre_top,scripts/check_floorplan.tcl,$(B_mre_top)/check_floorplan.log)

# CI FLOW
# The slice from synthesis through global placement and the stitch, held to
# its constraints, macros and supplies, and proved equal to the RTL.
CI_B := $(B_mre_slice)
.PHONY: ci-flow ci-flow-checks ci-equivalence
ci-flow: ci-flow-checks ci-equivalence
ci-flow-checks: $(CI_B)/8_scan_stitch.odb
	@rm -f $(CI_B)/ci_checks.log
	FLOW_CHECK_STAGE=8_scan_stitch $(call pnr,mre_slice,flow/ci_checks.tcl,$(CI_B)/ci_checks.log)
	$(call check_constraint_log,$(CI_B)/ci_checks.log)
	FLOW_CHECK_STAGE=8_scan_stitch $(call pnr,mre_slice,scripts/check_floorplan.tcl,$(CI_B)/check_floorplan.log)
ci-equivalence: $(CI_B)/8_scan_stitch.odb
	$(call timed,$(call prove_placed,mre_slice,$(CI_B)/stitched.v,$(CI_B)/eqcheck),$(CI_B)/eqcheck)

# LEVELS
.PHONY: slice top
slice: slice-place slice-views doc/images/mre_slice_$(REV).png
top: top-place doc/images/mre_top_$(REV).png
