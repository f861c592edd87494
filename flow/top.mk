# Stages of the top after placement. These recipes take the place of the partitions' clock
# tree and routing stages for thika_qm, since the top has no SRAM tree and joins partitions.

TOP_COMMON := flow/top_common.tcl $(FLOW_COMMON)

define top_rules
# Clock tree and repair at both corners
build/$(1)/cts.odb: build/$(1)/place.odb flow/top_cts.tcl $(TOP_COMMON) flow/settings/$(1).tcl
	LEVEL=$(1) $$(LAYOUT) flow/top_cts.tcl > build/$(1)/cts.log 2>&1 \
	  || { tail -30 build/$(1)/cts.log; exit 1; }
	grep -E "^(partition clock|cells added|worst slack|tns|thresholds|Design area)" build/$(1)/cts.log

# Global and detailed route, fill
build/$(1)/routed.odb: build/$(1)/cts.odb flow/top_route.tcl $(TOP_COMMON) flow/settings/$(1).tcl
	LEVEL=$(1) $$(LAYOUT) flow/top_route.tcl > build/$(1)/route.log 2>&1 \
	  || { tail -30 build/$(1)/route.log; exit 1; }
	grep -E "^(partition clock|input launch|cells added|worst slack|tns|thresholds|Design area)|DRT-0199" build/$(1)/route.log | tail -20

# Hold at the fast corner alone, mended on the routed database
build/$(1)/final.odb: build/$(1)/routed.odb flow/top_hold_eco.tcl $(TOP_COMMON) flow/settings/$(1).tcl
	LEVEL=$(1) $$(LAYOUT) flow/top_hold_eco.tcl > build/$(1)/hold_eco.log 2>&1 \
	  || { tail -30 build/$(1)/hold_eco.log; exit 1; }
	grep -E "^(worst slack|hold cells|thresholds|Design area)|DRT-0199" build/$(1)/hold_eco.log | tail -12
endef
$(eval $(call top_rules,thika_qm))

# Flat timing of the routed levels, in each mode at the slow and fast corners
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_INPUTS := $(foreach level,thika_qm qm_slice qm_egress,build/$(level)/final.v build/$(level)/views/$(level).spef) \
  $(foreach mode,$(FLAT_MODES),constraints/thika_qm/$(mode).sdc) flow/flat_timing.tcl

.PHONY: flat-timing
# Every mode and corner runs, and the target fails at the end if any of them failed.
flat-timing: $(FLAT_INPUTS)
	mkdir -p build/thika_qm/flat
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    MODE=$$mode CORNER=$$corner $(LAYOUT) flow/flat_timing.tcl > build/thika_qm/flat/$$mode.$$corner.log 2>&1 \
	      || status=1; \
	    grep -E "^(clock at top|flat timing|Error)" build/thika_qm/flat/$$mode.$$corner.log; \
	  done; \
	done; \
	exit $$status

# The same for revision B0, with the slice of its ECO build
FLAT_B0_INPUTS := $(subst build/qm_slice/,build/qm_slice_b0/,$(FLAT_INPUTS))

.PHONY: flat-timing-b0
flat-timing-b0: $(FLAT_B0_INPUTS)
	mkdir -p build/thika_qm_b0/flat
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    SLICE_BUILD=build/qm_slice_b0 FLAT_OUT=build/thika_qm_b0/flat MODE=$$mode CORNER=$$corner \
	      $(LAYOUT) flow/flat_timing.tcl > build/thika_qm_b0/flat/$$mode.$$corner.log 2>&1 || status=1; \
	    grep -E "^(clock at top|flat timing|Error)" build/thika_qm_b0/flat/$$mode.$$corner.log; \
	  done; \
	done; \
	exit $$status
