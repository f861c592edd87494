# Revision B0 of the slice as ECOs on routed databases: ECO 1 on the routed A0 slice, then
# ECO 2 on ECO 1's database. ECO 2 also runs alone on A0, for a B0 without ECO 1.

-include tools/eco.mk
-include eco/bench.mk

# Stages: build folder, ECO, start folder and the RTL patches of the folder's copy, in order
ECO_STAGES := b0-eco1 b0 a0-eco2

ECO_FOLDER_b0-eco1 := build/qm_slice_b0/eco1
ECO_NAME_b0-eco1 := eco1
ECO_START_b0-eco1 := build/qm_slice
ECO_PATCHES_b0-eco1 := eco/eco1/rtl.patch

ECO_FOLDER_b0 := build/qm_slice_b0
ECO_NAME_b0 := eco2
ECO_START_b0 := build/qm_slice_b0/eco1
ECO_PATCHES_b0 := eco/eco1/rtl.patch eco/eco2/rtl.patch

ECO_FOLDER_a0-eco2 := build/qm_slice_eco2
ECO_NAME_a0-eco2 := eco2
ECO_START_a0-eco2 := build/qm_slice
ECO_PATCHES_a0-eco2 := eco/eco2/rtl.patch

eco_sources = $(patsubst rtl/%,$(1)/rtl/%,$(RTL_qm_slice))

# Stage, folder, ECO, start folder, RTL patches
define eco_rules
.PHONY: eco-$(1) eco-$(1)-patch eco-$(1)-layout eco-$(1)-equiv eco-$(1)-scan eco-$(1)-views eco-$(1)-gds \
  eco-$(1)-patch-fault
eco-$(1)-patch-fault: $(2)/patch-fault/caught
eco-$(1): eco-$(1)-equiv eco-$(1)-scan
eco-$(1)-patch: $(2)/patch.tcl
eco-$(1)-layout: $(2)/final.odb
eco-$(1)-equiv: $(2)/equiv/final.pass
eco-$(1)-scan: $(2)/scan/shift.pass
eco-$(1)-views: $(foreach corner,SS FF TT,$(2)/views/qm_slice.$(corner).lib)
eco-$(1)-gds: $(2)/final.gds

# RTL: a copy of rtl/ with the patches applied in turn
$(2)/rtl/patched: $(RTL_qm_slice) $(5)
	rm -rf $(2)/rtl && mkdir -p $(2) && cp -r rtl $(2)/rtl
	for patch in $(5); do \
	  patch -d $(2)/rtl -p1 --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	touch $$@

# Functional patch on the start's routed netlist, from the cones of the new netlist
$(2)/patch.tcl: $(4)/final.v $(4)/final.def $(2)/synth/qm_slice.v eco/functional_patch.py
	mkdir -p $(2)/patch
	python3 eco/functional_patch.py --routed $(4)/final.v --def $(4)/final.def \
	  --new $(2)/synth/qm_slice.v $$(foreach lib,$$(CELL_LIBS) $$(MACRO_LIBS),--lib $$(lib)) \
	  --constant scan_en=0 --inserted 'scan_out\[\d+\]' --prefix $(3) --work $(2)/patch --out $$@ \
	  > $(2)/patch.log 2>&1 || { tail -20 $(2)/patch.log; exit 1; }
	grep -E "^(compared|mended|patch)" $(2)/patch.log

# The patch script's final comparison, seen to stop a patch with one gate of the wrong function
$(2)/patch-fault/caught: $(4)/final.v $(4)/final.def $(2)/synth/qm_slice.v eco/functional_patch.py \
  eco/plant_patch_fault.py
	python3 eco/plant_patch_fault.py --work $(2)/patch-fault -- --routed $(4)/final.v --def $(4)/final.def \
	  --new $(2)/synth/qm_slice.v $$(foreach lib,$$(CELL_LIBS) $$(MACRO_LIBS),--lib $$(lib)) \
	  --constant scan_en=0 --inserted 'scan_out\[\d+\]' --prefix $(3)
	touch $$@

# The patch on the start's database: placement of its cells, incremental routing, parasitics
$(2)/final.odb: $(4)/final.odb $(2)/patch.tcl flow/eco.tcl $(FLOW_COMMON) flow/settings/qm_slice.tcl
	LEVEL=qm_slice ECO_NAME=$(3) ECO_START=$(4)/final.odb ECO_BUILD=$(2) $$(LAYOUT) flow/eco.tcl \
	  > $(2)/layout.log 2>&1 || { tail -30 $(2)/layout.log; exit 1; }
	grep -E "^(repair|changes|clock tree|worst slack|tns)|DRT-0199" $(2)/layout.log | tail -9
$(2)/final.v $(2)/final.def $(2)/views/qm_slice.spef $(2)/views/qm_slice.sdc: $(2)/final.odb ;

# Scan shift through every chain of the patched netlist
$(2)/scan/chains.json: $(2)/final.v scripts/scan_chains.py
	mkdir -p $$(@D)
	python3 scripts/scan_chains.py $(2)/final.v --top qm_slice -o $$@

$(2)/scan/shift.pass: $(2)/final.v $(2)/scan/chains.json tests/scan/scan_bench.py $(CHECKS)/cells/models.f
	python3 tests/scan/scan_bench.py $(2)/scan/chains.json -o $(2)/scan/qm_scan_shift_tb.sv
	{ echo $(2)/final.v; for model in $(SCAN_MACROS); do echo $$$$model; done; cat $(CHECKS)/cells/models.f; \
	  echo $(2)/scan/qm_scan_shift_tb.sv; } > $(2)/scan/shift.f
	$$(call scan_simulation,$(2)/scan/shift.f,$(2)/scan/shift.log) \
	  || { grep -m 20 -E "ERROR|FATAL|error" $(2)/scan/shift.log; exit 1; }
	grep "^scan shift" $(2)/scan/shift.log
	touch $$@

# Views for the top, one corner a session: the abstract with the slow model first
$(2)/views/qm_slice.SS.lib: $(2)/views/qm_slice.spef flow/eco_views.tcl
	CORNER=SS LEVEL=qm_slice ECO_BUILD=$(2) $$(LAYOUT) flow/eco_views.tcl > $(2)/views.SS.log 2>&1 \
	  || { tail -30 $(2)/views.SS.log; exit 1; }
$(2)/views/qm_slice.%.lib: $(2)/views/qm_slice.SS.lib
	CORNER=$$* LEVEL=qm_slice ECO_BUILD=$(2) $$(LAYOUT) flow/eco_views.tcl > $(2)/views.$$*.log 2>&1 \
	  || { tail -30 $(2)/views.$$*.log; exit 1; }
$(2)/views/qm_slice.lef: $(2)/views/qm_slice.SS.lib ;

# GDS: the kit's cell layouts merged into the patched DEF
$(2)/final.gds: $(2)/final.def flow/gds.py
	$$(PYTHON_EXE) flow/gds.py --def $(2)/final.def --tech $$(KIT)/KLayout/asap7.lyt \
	  $$(foreach lef,$$(KIT_LEFS),--lef $$(lef)) $$(foreach gds,$$(KIT_GDS),--gds $$(gds)) \
	  --empty 'fakeram_*' --empty 'fakeregfile_*' --out $$@ > $(2)/gds.log 2>&1 \
	  || { tail -10 $(2)/gds.log; exit 1; }
	cat $(2)/gds.log
endef

$(foreach stage,$(ECO_STAGES),$(eval $(call eco_rules,$(stage),$(ECO_FOLDER_$(stage)),$(ECO_NAME_$(stage)),$(ECO_START_$(stage)),$(ECO_PATCHES_$(stage)))))
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_synthesis_rule,$(ECO_FOLDER_$(stage)),qm_slice,$(call eco_sources,$(ECO_FOLDER_$(stage))))))
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_equivalence_rule,$(ECO_FOLDER_$(stage)),qm_slice,final)))

# The patch script's final comparison on a planted fault, at each stage
.PHONY: eco-patch-faults
eco-patch-faults: $(foreach stage,$(ECO_STAGES),eco-$(stage)-patch-fault)

# Revision B0: both stages proved against their RTL and shifted, the slice's hand-off views
# and the top's GDS
.PHONY: b0-handoff
eco-b0: eco-b0-eco1-equiv eco-b0-eco1-scan
b0-handoff: eco-b0-views eco-b0-gds build/thika_qm_b0/final.gds

# The B0 top is A0's top database with the B0 slice merged in. That database was routed
# against A0's slice abstract, so the B0 abstract must be the same file.
TOP_B0 := build/thika_qm_b0
TOP_B0_LEFS := build/qm_slice_b0/views/qm_slice.lef build/qm_egress/views/qm_egress.lef
TOP_B0_GDS := build/qm_slice_b0/final.gds build/qm_egress/final.gds
$(TOP_B0)/final.gds: build/thika_qm/final.def $(TOP_B0_LEFS) $(TOP_B0_GDS) flow/gds.py
	cmp build/qm_slice/views/qm_slice.lef build/qm_slice_b0/views/qm_slice.lef
	mkdir -p $(TOP_B0)
	$(PYTHON_EXE) flow/gds.py --def build/thika_qm/final.def --tech $(KIT)/KLayout/asap7.lyt \
	  $(foreach lef,$(KIT_LEFS) $(TOP_B0_LEFS),--lef $(lef)) $(foreach gds,$(KIT_GDS) $(TOP_B0_GDS),--gds $(gds)) \
	  --empty 'fakeram_*' --empty 'fakeregfile_*' --out $@ > $(TOP_B0)/gds.log 2>&1 \
	  || { tail -10 $(TOP_B0)/gds.log; exit 1; }
	cat $(TOP_B0)/gds.log
