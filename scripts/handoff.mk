# HAND-OFF
# Gathered from a finished build (make slice top). The rules name only the
# files that the finishing stage writes, never a stage or a view rule, so
# that gathering starts no step of the flow. A view older than its layout
# fails instead. CI writes the slice's views from placement under the same
# names, so after make ci they must be deleted and written again before a
# hand-off.
HANDOFF ?= $(BUILD)/handoff/$(REV)
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_MODES := func shift
H_mre_slice := $(HANDOFF)/mre_slice
H_mre_top := $(HANDOFF)/mre_top

# The top's sessions read the slice's marked views, as the integrator will.
handoff_libs_mre_slice = $(call kit_libs,$(1)) $(SRAM_LIBS)
handoff_libs_mre_top = $(call kit_libs,$(1)) $(H_mre_slice)/mre_slice_$(1).lib

# The kit's SRAM views are typical only, and every corner's view of either
# level takes its SRAM timing from them.
SRAM_NOTE := The SRAMs inside are timed from the typical-only fakeram views of the kit at every corner, so paths through them are estimates.
mark_sram = awk -v note="$(SRAM_NOTE)" '{ print } !done && /^library *\(/ { \
  print "  /* " note " */"; print "  define (sram_corner, library, string);"; \
  print "  sram_corner : \"typical\";"; done = 1 } END { if (!done) exit 1 }' $(1) > $(2)

# $(call current,FILES,LAYOUT)
current = @for file in $(1); do \
  test -s $$file || { echo "$$file was not written"; exit 1; }; \
  test ! $$file -ot $(2) || { echo "$$file is older than $(2)"; exit 1; }; done

# $(1) level, $(2) short name, $(3) insertion corners
define handoff_rules
$$(addprefix $$(H_$(1))/$(1).,odb def v): $$(H_$(1))/$(1).%: $$(B_$(1))/final.%
	@mkdir -p $$(@D)
	cp $$< $$@

# One extraction from the kit's only rule set, written under each corner's name.
$$(H_$(1))/$(1)_%.spef: $$(B_$(1))/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$$(H_$(1))/$(1).gds: $$(B_$(1))/final.odb
	$$(call current,$$(B_$(1))/final.gds,$$<)
	@mkdir -p $$(@D)
	cp $$(B_$(1))/final.gds $$@
$$(H_$(1))/$(1).lef: $$(B_$(1))/final.odb
	$$(call current,$$(B_$(1))/$(1).lef,$$<)
	@mkdir -p $$(@D)
	cp $$(B_$(1))/$(1).lef $$@
$$(H_$(1))/$(1)_%.insertion: $$(B_$(1))/final.odb
	$$(call current,$$(B_$(1))/$(1)_$$*.insertion,$$<)
	@mkdir -p $$(@D)
	cp $$(B_$(1))/$(1)_$$*.insertion $$@

$$(H_$(1))/$(1)_%.lib: $$(B_$(1))/final.odb flow/handoff.tcl
	$$(call current,$$(B_$(1))/$(1)_$$*.lib,$$<)
	@mkdir -p $$(@D) $$(HANDOFF_LOGS)
	$$(call mark_sram,$$(B_$(1))/$(1)_$$*.lib,$$@.new)
	FLOW_HANDOFF_STEP=views FLOW_HANDOFF_DIR=$$(@D) FLOW_HANDOFF_VIEWS=$$@.new \
	  $$(call pnr,$(1),flow/handoff.tcl,$$(HANDOFF_LOGS)/$(1)_$$*_lib.log)
	$$(call passed,$$(HANDOFF_LOGS)/$(1)_$$*_lib.log,handoff)
	mv $$@.new $$@

$$(H_$(1))/$(1)_pins.csv: $$(B_$(1))/final.odb flow/handoff.tcl
	@mkdir -p $$(@D) $$(HANDOFF_LOGS)
	FLOW_HANDOFF_STEP=pins FLOW_HANDOFF_DIR=$$(@D) $$(call pnr,$(1),flow/handoff.tcl,$$(HANDOFF_LOGS)/$(1)_pins.log)
	$$(call passed,$$(HANDOFF_LOGS)/$(1)_pins.log,handoff)
	$$(call written,$$@)

$$(addprefix $$(H_$(1))/$(1)_,$$(addsuffix .sdc,$$(HANDOFF_MODES))): $$(H_$(1))/$(1)_%.sdc: $$(B_$(1))/final.odb \
  $$(B_$(1))/final.spef $$(SDC_$(1)) flow/handoff.tcl $$(call handoff_libs_$(1),SS) $$(call handoff_libs_$(1),FF)
	@mkdir -p $$(@D) $$(HANDOFF_LOGS)
	FLOW_HANDOFF_STEP=$$* FLOW_HANDOFF_DIR=$$(@D) FLOW_HANDOFF_FAST_LIBS="$$(call handoff_libs_$(1),FF)" \
	  $$(call pnr,$(1),flow/handoff.tcl,$$(HANDOFF_LOGS)/$(1)_$$*_sdc.log,$$(call handoff_libs_$(1),SS))
	$$(call check_constraint_log,$$(HANDOFF_LOGS)/$(1)_$$*_sdc.log)
	$$(call passed,$$(HANDOFF_LOGS)/$(1)_$$*_sdc.log,handoff)
	$$(call written,$$@)

HANDOFF_FILES_$(1) := $$(addprefix $$(H_$(1))/$(1),.odb .def .gds .lef .v _pins.csv \
  $$(foreach corner,$$(VIEW_CORNERS),_$$(corner).lib _$$(corner).spef) \
  $$(foreach mode,$$(HANDOFF_MODES),_$$(mode).sdc) $$(foreach corner,$(3),_$$(corner).insertion))
.PHONY: $(2)-handoff-views
$(2)-handoff-views: $$(HANDOFF_FILES_$(1))
endef

$(eval $(call handoff_rules,mre_slice,slice,$(VIEW_CORNERS)))
$(eval $(call handoff_rules,mre_top,top,))

.PHONY: handoff
handoff: slice-handoff-views top-handoff-views
	@cd $(HANDOFF) && ls -l $(notdir $(H_mre_slice))/ $(notdir $(H_mre_top))/
