# Layout stages. Each writes build/LEVEL/STAGE.odb and a DEF, and starts from the database
# of the stage before it.

RTL_COMMON := rtl/qm_pkg.sv $(wildcard rtl/common/*.sv)
RTL_qm_slice := $(RTL_COMMON) $(wildcard rtl/slice/*.sv)
RTL_qm_egress := $(RTL_COMMON) $(wildcard rtl/egress/*.sv)
# The partitions are black boxes at the top, declared by their own top files.
RTL_thika_qm := $(RTL_COMMON) $(wildcard rtl/top/*.sv) rtl/slice/qm_slice.sv rtl/egress/qm_egress.sv

FLOW_COMMON := flow/common.tcl flow/checks.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power_grid.tcl flow/scan_swap.tcl flow/scan_stitch.tcl

define layout_rules
build/$(1)/floorplan.odb: build/$(1)/synth/$(1).v $(FLOORPLAN_SCRIPTS) $(FLOW_COMMON) flow/settings/$(1).tcl constraints/$(1)/func.sdc
	LEVEL=$(1) $$(LAYOUT) flow/$(2).tcl > build/$(1)/floorplan.log 2>&1 \
	  || { tail -30 build/$(1)/floorplan.log; exit 1; }

build/$(1)/globalplace.odb: build/$(1)/floorplan.odb flow/globalplace.tcl flow/scan_stitch.tcl $(FLOW_COMMON) flow/settings/$(1).tcl
	LEVEL=$(1) $$(LAYOUT) flow/globalplace.tcl > build/$(1)/globalplace.log 2>&1 \
	  || { tail -30 build/$(1)/globalplace.log; exit 1; }

build/$(1)/place.odb: build/$(1)/globalplace.odb flow/place.tcl $(FLOW_COMMON) flow/settings/$(1).tcl
	LEVEL=$(1) $$(LAYOUT) flow/place.tcl > build/$(1)/place.log 2>&1 \
	  || { tail -30 build/$(1)/place.log; exit 1; }
	grep -E "^(worst slack|tns|thresholds|Design area)" build/$(1)/place.log

build/$(1)/globalplace.v: build/$(1)/globalplace.odb ;
build/$(1)/place.def: build/$(1)/place.odb ;

# Floorplan and scan targets of the placed design, and the same check on planted faults
build/$(1)/%.checked: build/$(1)/%.odb scripts/check_floorplan.py tests/check_floorplan_faults.py
	python3 scripts/check_floorplan.py --level $(1) --def build/$(1)/$$*.def $$(if $$(filter place,$$*),--legal)
	python3 tests/check_floorplan_faults.py --level $(1) --def build/$(1)/$$*.def
	touch $$@

# Clock tree and repair at both corners
build/$(1)/cts.odb: build/$(1)/place.odb flow/cts.tcl flow/sram_clocks.tcl $(FLOW_COMMON) flow/settings/$(1).tcl
	LEVEL=$(1) $$(LAYOUT) flow/cts.tcl > build/$(1)/cts.log 2>&1 \
	  || { tail -30 build/$(1)/cts.log; exit 1; }
	grep -E "^(sram clocks|cells added|worst slack|tns|thresholds|Design area)" build/$(1)/cts.log

# Views for the top: the abstract with the slow model, then the fast and typical ones
build/$(1)/views/$(1).SS.lib: build/$(1)/place.odb flow/abstract.tcl
	CORNER=SS LEVEL=$(1) $$(LAYOUT) flow/abstract.tcl > build/$(1)/abstract.SS.log 2>&1 \
	  || { tail -30 build/$(1)/abstract.SS.log; exit 1; }
build/$(1)/views/$(1).%.lib: build/$(1)/views/$(1).SS.lib
	CORNER=$$* LEVEL=$(1) $$(LAYOUT) flow/abstract.tcl > build/$(1)/abstract.$$*.log 2>&1 \
	  || { tail -30 build/$(1)/abstract.$$*.log; exit 1; }
build/$(1)/views/$(1).lef: build/$(1)/views/$(1).SS.lib ;

# Picture of the placed level, with a palette to keep it small
doc/images/$(1).png: build/$(1)/place.odb flow/image.tcl scripts/png_palette.py
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) IMAGE=$$@ WIDTH=800 openroad -exit -no_splash flow/image.tcl > build/$(1)/image.log 2>&1 \
	  || { tail -10 build/$(1)/image.log; exit 1; }
	python3 scripts/png_palette.py $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-globalplace $(1)-place $(1)-cts $(1)-views
$(1)-synth: build/$(1)/synth/$(1).v
$(1)-floorplan: build/$(1)/floorplan.odb
$(1)-globalplace: build/$(1)/globalplace.odb
$(1)-place: build/$(1)/place.odb build/$(1)/place.checked doc/images/$(1).png
$(1)-cts: build/$(1)/cts.odb
$(1)-views: $(foreach corner,SS FF TT,build/$(1)/views/$(1).$(corner).lib)
endef
$(foreach level,qm_slice qm_egress,$(eval $(call layout_rules,$(level),floorplan)))
$(eval $(call layout_rules,thika_qm,top_floorplan))

# The top starts from the partitions' placed views.
PARTITION_VIEWS := $(foreach level,qm_slice qm_egress,build/$(level)/views/$(level).lef \
  $(foreach corner,SS FF TT,build/$(level)/views/$(level).$(corner).lib))
build/thika_qm/synth/thika_qm.v: $(PARTITION_VIEWS)
build/thika_qm/floorplan.odb: flow/top_floorplan.tcl flow/top_power_grid.tcl

# Through global placement of the slice, held to the floorplan targets and proved equal to
# the RTL. It fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply.
.PHONY: ci-layout
ci-layout: build/qm_slice/globalplace.checked build/qm_slice/equiv/globalplace.pass
