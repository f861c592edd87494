# The 1 GHz speed grade: revision B0's RTL, from the bench's patched copy that its design
# descriptions also read, built as levels of their own on the 900 MHz outlines

SPEED_RTL := $(ECO_BENCH)/b0/rtl
speed_sources = $(patsubst rtl/%,$(SPEED_RTL)/%,$(1))
RTL_qm_slice_1ghz := $(call speed_sources,$(RTL_qm_slice))
RTL_qm_egress_1ghz := $(call speed_sources,$(RTL_qm_egress))
RTL_thika_qm_1ghz := $(call speed_sources,$(RTL_thika_qm))
$(sort $(RTL_qm_slice_1ghz) $(RTL_qm_egress_1ghz) $(RTL_thika_qm_1ghz)): | $(ECO_BENCH)/b0/patched ;

# Partitions: the 900 MHz stages, with each level's settings on top of its 900 MHz ones
$(foreach level,qm_slice qm_egress,$(eval $(call layout_rules,$(level)_1ghz,floorplan)))
$(foreach level,qm_slice qm_egress,$(eval $(call backend_rules,$(level)_1ghz)))
$(foreach level,qm_slice qm_egress,$(foreach stage,floorplan globalplace place cts final,\
  $(eval build/$(level)_1ghz/$(stage).odb: flow/settings/$(level).tcl)))
$(foreach level,qm_slice qm_egress,$(eval build/$(level)_1ghz/floorplan.odb: build/$(level)/globalplace.odb))

# Top: its own logic on the speed grade's partitions, with the 900 MHz die and pins
PARTITION_LEFS_thika_qm_1ghz := build/qm_slice_1ghz/views/qm_slice_1ghz.lef build/qm_egress_1ghz/views/qm_egress_1ghz.lef
PARTITION_GDS_thika_qm_1ghz := build/qm_slice_1ghz/final.gds build/qm_egress_1ghz/final.gds
$(eval $(call layout_rules,thika_qm_1ghz,top_floorplan))
$(eval $(call top_rules,thika_qm_1ghz))
SPEED_PARTITION_VIEWS := $(foreach level,qm_slice_1ghz qm_egress_1ghz,build/$(level)/views/$(level).lef \
  $(foreach corner,SS FF TT,build/$(level)/views/$(level).$(corner).lib))
build/thika_qm_1ghz/synth/thika_qm_1ghz.v: $(SPEED_PARTITION_VIEWS)
build/thika_qm_1ghz/floorplan.odb: flow/top_floorplan.tcl flow/top_pins.tcl flow/top_power_grid.tcl build/thika_qm/globalplace.odb
$(foreach stage,floorplan globalplace place cts routed final,$(eval build/thika_qm_1ghz/$(stage).odb: flow/settings/thika_qm.tcl))

# Footprint: each 1 GHz abstract equals its 900 MHz one in outline and pins, supply pins too
.PHONY: footprint-1ghz
footprint-1ghz: $(foreach level,qm_slice qm_egress thika_qm,build/$(level)/views/$(level).lef build/$(level)_1ghz/views/$(level)_1ghz.lef)
	status=0; \
	for level in qm_slice qm_egress thika_qm; do \
	  python3 scripts/check_lef_footprint.py --reference build/$$level/views/$$level.lef \
	    --lef build/$${level}_1ghz/views/$${level}_1ghz.lef || status=1; \
	done; \
	exit $$status

# Checks of CI: the lock and design rules of the speed grade's configurations, and the early
# constraint and tap checks of each level, the slice on its placed DEF and the others on
# their netlists
EARLY_qm_slice_1ghz := build/qm_slice_1ghz/globalplace.def
EARLY_qm_egress_1ghz := build/qm_egress_1ghz/synth/qm_egress_1ghz.v
EARLY_thika_qm_1ghz := build/thika_qm_1ghz/synth-boxes/thika_qm_1ghz.v
build/qm_slice_1ghz/globalplace.def: build/qm_slice_1ghz/globalplace.odb ;

.PHONY: early-1ghz function-1ghz
early-1ghz: $(foreach level,$(SPEED_LEVELS),early-$(level))
function-1ghz: $(ECO_BENCH)/b0/patched
	status=0; \
	for level in $(SPEED_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design -j $(SIGNOFF_CORES) --out build/signoff/function/$$level \
	    || status=1; \
	done; \
	exit $$status
