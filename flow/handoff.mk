# Hand-off of both revisions to chip integration

HANDOFF := build/handoff
HANDOFF_LEVELS := qm_slice qm_egress thika_qm
HANDOFF_CORNERS := SS FF TT
HANDOFF_MODES := func shift

# B0 is built by the ECO rules: the slice as ECO 1 and then ECO 2 on the routed A0 slice, and
# the top as A0's database with that slice merged into its GDS. Of the top's files only the
# GDS differs from A0's, and the egress engine is A0's.
HANDOFF_B0_SLICE := build/qm_slice_b0
HANDOFF_B0_ECO1 := build/qm_slice_b0/eco1
HANDOFF_ECO2_ALONE := build/qm_slice_eco2
HANDOFF_B0_TOP := build/thika_qm_b0

.PHONY: handoff handoff-a0 handoff-b0
handoff: handoff-a0 handoff-b0
handoff-a0: $(HANDOFF)/A0/manifest.sha256
handoff-b0: eco-b0 $(HANDOFF)/B0/manifest.sha256

# Files copied into the hand-off, each as place=source. Views of one level: revision, level,
# folder of its routed layout, its GDS, and the build level whose views and constraints these
# are, where it is not the level itself. The routed SDC is the functional one as written after
# the clock tree, with each budget's reference register in place of the helper that finds it.
handoff_views = \
  $(HANDOFF)/$(1)/$(2)/$(2).gds=$(4) \
  $(HANDOFF)/$(1)/$(2)/$(2).lef=$(3)/views/$(or $(5),$(2)).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2).$(corner).lib=$(3)/views/$(or $(5),$(2)).$(corner).lib) \
  $(HANDOFF)/$(1)/$(2)/$(2).v=$(3)/final.v \
  $(HANDOFF)/$(1)/$(2)/$(2).spef=$(3)/views/$(or $(5),$(2)).spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(2)/$(2).$(mode).sdc=constraints/$(or $(5),$(2))/$(mode).sdc) \
  $(HANDOFF)/$(1)/$(2)/$(2).routed.sdc=$(3)/views/$(or $(5),$(2)).sdc

# An equivalence result: place in the hand-off, build folder of the ECO stage
handoff_equivalence = \
  $(HANDOFF)/B0/eco/$(1).equivalence.json=$(2)/equiv/final/report.json \
  $(HANDOFF)/B0/eco/$(1).equivalence.log=$(2)/equiv/final/equiv.log

HANDOFF_COPIES_A0 := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,A0,$(level),build/$(level),build/$(level)/final.gds))

HANDOFF_COPIES_B0 := \
  $(call handoff_views,B0,qm_slice,$(HANDOFF_B0_SLICE),$(HANDOFF_B0_SLICE)/final.gds) \
  $(call handoff_views,B0,qm_egress,build/qm_egress,build/qm_egress/final.gds) \
  $(call handoff_views,B0,thika_qm,build/thika_qm,$(HANDOFF_B0_TOP)/final.gds) \
  $(HANDOFF)/B0/eco/eco1.rtl.patch=eco/eco1/rtl.patch \
  $(HANDOFF)/B0/eco/eco2.rtl.patch=eco/eco2/rtl.patch \
  $(HANDOFF)/B0/eco/eco1.patch.tcl=$(HANDOFF_B0_ECO1)/patch.tcl \
  $(HANDOFF)/B0/eco/eco2.patch.tcl=$(HANDOFF_B0_SLICE)/patch.tcl \
  $(HANDOFF)/B0/eco/eco2_alone.patch.tcl=$(HANDOFF_ECO2_ALONE)/patch.tcl \
  $(call handoff_equivalence,eco1,$(HANDOFF_B0_ECO1)) \
  $(call handoff_equivalence,b0,$(HANDOFF_B0_SLICE)) \
  $(call handoff_equivalence,eco2_alone,$(HANDOFF_ECO2_ALONE))

handoff_places = $(foreach pair,$(1),$(firstword $(subst =, ,$(pair))))

# An equivalence result is taken only once its check has passed.
$(foreach stage,$(HANDOFF_B0_ECO1) $(HANDOFF_B0_SLICE) $(HANDOFF_ECO2_ALONE), \
  $(eval $(stage)/equiv/final/report.json $(stage)/equiv/final/equiv.log: $(stage)/equiv/final.pass ;))

define handoff_copy
$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach pair,$(HANDOFF_COPIES_A0) $(HANDOFF_COPIES_B0), \
  $(eval $(call handoff_copy,$(firstword $(subst =, ,$(pair))),$(lastword $(subst =, ,$(pair))))))

# Scan chain lists, traced through each routed netlist. The top's chains run on through the
# chain lists of its partitions in the same revision.
define handoff_chains
$(HANDOFF)/$(1)/$(2)/$(2).scan_chains.json: $(3) scripts/scan_chains.py $(4)
	mkdir -p $$(@D)
	python3 scripts/scan_chains.py $(3) --top $(2) $(foreach list,$(4),--partition $(list)) -o $$@
endef
$(foreach revision,A0 B0,$(eval $(call handoff_chains,$(revision),qm_egress,build/qm_egress/final.v)))
$(eval $(call handoff_chains,A0,qm_slice,build/qm_slice/final.v))
$(eval $(call handoff_chains,B0,qm_slice,$(HANDOFF_B0_SLICE)/final.v))
$(foreach revision,A0 B0,$(eval $(call handoff_chains,$(revision),thika_qm,build/thika_qm/final.v, \
  $(foreach level,qm_slice qm_egress,$(HANDOFF)/$(revision)/$(level)/$(level).scan_chains.json))))

handoff_chain_lists = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(1)/$(level)/$(level).scan_chains.json)

# Manifests. The script fails on a listed file that is missing and on one in the folder that
# is not listed.
HANDOFF_FILES_A0 := $(call handoff_places,$(HANDOFF_COPIES_A0)) $(call handoff_chain_lists,A0)
HANDOFF_FILES_B0 := $(call handoff_places,$(HANDOFF_COPIES_B0)) $(call handoff_chain_lists,B0)
$(foreach revision,A0 B0,$(eval $(HANDOFF)/$(revision)/manifest.sha256: $(HANDOFF_FILES_$(revision)) scripts/handoff_manifest.py))
$(HANDOFF)/%/manifest.sha256:
	python3 scripts/handoff_manifest.py $(HANDOFF)/$* $(HANDOFF_FILES_$*) -o $@

# The 1 GHz speed grade of revision B0: every level's views from its own build folder, under
# the module's name, in build/handoff/B0-1GHz. It is a new implementation, so it has no ECO
# files; its chain lists are traced through its own routed netlists.
.PHONY: handoff-1ghz
handoff-1ghz: $(HANDOFF)/B0-1GHz/manifest.sha256
HANDOFF_COPIES_B0-1GHz := $(foreach level,$(HANDOFF_LEVELS), \
  $(call handoff_views,B0-1GHz,$(level),build/$(level)_1ghz,build/$(level)_1ghz/final.gds,$(level)_1ghz))
$(foreach pair,$(HANDOFF_COPIES_B0-1GHz), \
  $(eval $(call handoff_copy,$(firstword $(subst =, ,$(pair))),$(lastword $(subst =, ,$(pair))))))
$(foreach level,qm_slice qm_egress,$(eval $(call handoff_chains,B0-1GHz,$(level),build/$(level)_1ghz/final.v)))
$(eval $(call handoff_chains,B0-1GHz,thika_qm,build/thika_qm_1ghz/final.v, \
  $(foreach level,qm_slice qm_egress,$(HANDOFF)/B0-1GHz/$(level)/$(level).scan_chains.json)))
HANDOFF_FILES_B0-1GHz := $(call handoff_places,$(HANDOFF_COPIES_B0-1GHz)) $(call handoff_chain_lists,B0-1GHz)
$(HANDOFF)/B0-1GHz/manifest.sha256: $(HANDOFF_FILES_B0-1GHz) scripts/handoff_manifest.py
