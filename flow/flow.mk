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

build/$(1)/globalplace.odb: build/$(1)/floorplan.odb flow/globalplace.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_COMMON) flow/settings/$(1).tcl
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

build/$(1)/final.def build/$(1)/final.v: build/$(1)/final.odb ;

# GDS: the kit's cell layouts, and a top's partitions' GDS, merged into the routed DEF. The SRAM
# models have no layout.
build/$(1)/final.gds: build/$(1)/final.def flow/gds.py $$(PARTITION_GDS_$(1))
	$$(PYTHON_EXE) flow/gds.py --def build/$(1)/final.def --tech $$(KIT)/KLayout/asap7.lyt \
	  $$(foreach lef,$$(KIT_LEFS) $$(PARTITION_LEFS_$(1)),--lef $$(lef)) \
	  $$(foreach gds,$$(KIT_GDS) $$(PARTITION_GDS_$(1)),--gds $$(gds)) \
	  --empty 'fakeram_*' --empty 'fakeregfile_*' --out $$@ > build/$(1)/gds.log 2>&1 \
	  || { tail -10 build/$(1)/gds.log; exit 1; }
	cat build/$(1)/gds.log

# Parasitics and constraints of the routed level, with its timing at both corners
build/$(1)/views/$(1).spef: build/$(1)/final.odb flow/extract.tcl $(FLOW_COMMON)
	LEVEL=$(1) $$(LAYOUT) flow/extract.tcl > build/$(1)/extract.log 2>&1 \
	  || { tail -30 build/$(1)/extract.log; exit 1; }
	grep -E "^(worst slack|tns)" build/$(1)/extract.log
build/$(1)/views/$(1).sdc: build/$(1)/views/$(1).spef ;

# Views for the top: the abstract with the slow model, then the fast and typical ones. The
# abstract is the die's box; lef_outline.py cuts its obstructions to a die that is not a
# rectangle (the top's notch) and leaves a rectangular one as it is.
build/$(1)/views/$(1).SS.lib: build/$(1)/views/$(1).spef flow/abstract.tcl scripts/lef_outline.py
	CORNER=SS LEVEL=$(1) $$(LAYOUT) flow/abstract.tcl > build/$(1)/abstract.SS.log 2>&1 \
	  || { tail -30 build/$(1)/abstract.SS.log; exit 1; }
	python3 scripts/lef_outline.py --def build/$(1)/final.def --lef build/$(1)/views/$(1).lef
build/$(1)/views/$(1).%.lib: build/$(1)/views/$(1).SS.lib
	CORNER=$$* LEVEL=$(1) $$(LAYOUT) flow/abstract.tcl > build/$(1)/abstract.$$*.log 2>&1 \
	  || { tail -30 build/$(1)/abstract.$$*.log; exit 1; }
build/$(1)/views/$(1).lef: build/$(1)/views/$(1).SS.lib ;

# Pictures of the placed and the routed level, with a palette to keep them small
doc/images/$(1).png: build/$(1)/place.odb flow/image.tcl scripts/png_palette.py
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) PARTITION_BUILDS="$(PARTITION_BUILDS_$(1))" STAGE=place IMAGE=$$@ WIDTH=800 openroad -exit -no_splash flow/image.tcl > build/$(1)/image.log 2>&1 \
	  || { tail -10 build/$(1)/image.log; exit 1; }
	python3 scripts/png_palette.py $$@
doc/images/$(1)-routed.png: build/$(1)/final.odb flow/image.tcl scripts/png_palette.py
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) PARTITION_BUILDS="$(PARTITION_BUILDS_$(1))" STAGE=final IMAGE=$$@ WIDTH=800 openroad -exit -no_splash flow/image.tcl > build/$(1)/image.log 2>&1 \
	  || { tail -10 build/$(1)/image.log; exit 1; }
	python3 scripts/png_palette.py $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-globalplace $(1)-place $(1)-cts $(1)-route $(1)-views $(1)-handoff
$(1)-synth: build/$(1)/synth/$(1).v
$(1)-floorplan: build/$(1)/floorplan.odb
$(1)-globalplace: build/$(1)/globalplace.odb
$(1)-place: build/$(1)/place.odb build/$(1)/place.checked doc/images/$(1).png
$(1)-cts: build/$(1)/cts.odb
$(1)-route: build/$(1)/final.odb doc/images/$(1)-routed.png
$(1)-views: $(foreach corner,SS FF TT,build/$(1)/views/$(1).$(corner).lib)

# What the level hands over: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC
$(1)-handoff: build/$(1)/final.gds build/$(1)/views/$(1).lef $(foreach corner,SS FF TT,build/$(1)/views/$(1).$(corner).lib) \
  build/$(1)/final.v build/$(1)/views/$(1).spef build/$(1)/views/$(1).sdc
endef

KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,$(KIT)/lef/$(macro).lef)
KIT_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_LEFS_thika_qm := build/qm_slice/views/qm_slice.lef build/qm_egress/views/qm_egress.lef
PARTITION_GDS_thika_qm := build/qm_slice/final.gds build/qm_egress/final.gds
$(foreach level,qm_slice qm_egress,$(eval $(call layout_rules,$(level),floorplan)))
$(eval $(call layout_rules,thika_qm,top_floorplan))

# The partitions' clock tree and routing; the top has stages of its own (top.mk).
define backend_rules
# Clock tree and repair at both corners
build/$(1)/cts.odb: build/$(1)/place.odb flow/cts.tcl flow/sram_clocks.tcl $(FLOW_COMMON) flow/settings/$(1).tcl
	LEVEL=$(1) $$(LAYOUT) flow/cts.tcl > build/$(1)/cts.log 2>&1 \
	  || { tail -30 build/$(1)/cts.log; exit 1; }
	grep -E "^(sram clocks|cells added|worst slack|tns|thresholds|Design area)" build/$(1)/cts.log

# Global and detailed route, fill
build/$(1)/final.odb: build/$(1)/cts.odb flow/route.tcl $(FLOW_COMMON) flow/settings/$(1).tcl
	LEVEL=$(1) $$(LAYOUT) flow/route.tcl > build/$(1)/route.log 2>&1 \
	  || { tail -30 build/$(1)/route.log; exit 1; }
	grep -E "^(cells added|worst slack|tns|thresholds|Design area)|DRT-0199" build/$(1)/route.log | tail -12
endef
$(foreach level,qm_slice qm_egress,$(eval $(call backend_rules,$(level))))

# The top starts from the partitions' placed views.
PARTITION_VIEWS := $(foreach level,qm_slice qm_egress,build/$(level)/views/$(level).lef \
  $(foreach corner,SS FF TT,build/$(level)/views/$(level).$(corner).lib))
build/thika_qm/synth/thika_qm.v: $(PARTITION_VIEWS)
build/thika_qm/floorplan.odb: flow/top_floorplan.tcl flow/top_pins.tcl flow/top_power_grid.tcl

# Through global placement of the slice, held to the floorplan targets and proved equal to
# the RTL. It fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply.
.PHONY: ci-layout
ci-layout: build/qm_slice/globalplace.checked build/qm_slice/equiv/globalplace.pass
