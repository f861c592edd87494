# Revision B0 of the slice, made on the routed A0 slice in build/qm_slice_b0

-include tools/eco.mk

B0 := build/qm_slice_b0
B0_SOURCES = $(patsubst rtl/%,$(B0)/rtl/%,$(RTL_qm_slice))

.PHONY: eco-b0 eco-b0-patch eco-b0-layout eco-b0-equiv eco-b0-scan

eco-b0: eco-b0-equiv eco-b0-scan
eco-b0-patch: $(B0)/patch.tcl
eco-b0-layout: $(B0)/final.odb
eco-b0-equiv: $(B0)/equiv/final.pass
eco-b0-scan: $(B0)/scan/shift.pass

# RTL: a copy of rtl/ with ECO 1 (the XON rule) and then ECO 2 (the lossless-drop flag)
$(B0)/rtl/patched: $(RTL_qm_slice) eco/eco1/rtl.patch eco/eco2/rtl.patch
	rm -rf $(B0)/rtl && mkdir -p $(B0) && cp -r rtl $(B0)/rtl
	patch -d $(B0)/rtl -p1 --no-backup-if-mismatch < eco/eco1/rtl.patch
	patch -d $(B0)/rtl -p1 --no-backup-if-mismatch < eco/eco2/rtl.patch
	touch $@

$(eval $(call eco_synthesis_rule,$(B0),qm_slice,$(B0_SOURCES)))

# Functional patch on the routed A0 netlist, from the cones of the new netlist
$(B0)/patch.tcl: build/qm_slice/final.v build/qm_slice/final.def $(B0)/synth/qm_slice.v eco/functional_patch.py
	mkdir -p $(B0)/patch
	python3 eco/functional_patch.py --routed build/qm_slice/final.v --def build/qm_slice/final.def \
	  --new $(B0)/synth/qm_slice.v $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --constant scan_en=0 --inserted 'scan_out\[\d+\]' --work $(B0)/patch --out $@ > $(B0)/patch.log 2>&1 \
	  || { tail -20 $(B0)/patch.log; exit 1; }
	grep -E "^(compared|mended|patch)" $(B0)/patch.log

# The patch on the routed database: placement of its cells, incremental routing, timing
$(B0)/final.odb: build/qm_slice/final.odb $(B0)/patch.tcl flow/eco_b0.tcl $(FLOW_COMMON) flow/settings/qm_slice.tcl
	LEVEL=qm_slice ECO_BUILD=$(B0) $(LAYOUT) flow/eco_b0.tcl > $(B0)/layout.log 2>&1 \
	  || { tail -30 $(B0)/layout.log; exit 1; }
	grep -E "^(changes|clock tree sinks|worst slack|tns)|DRT-0199" $(B0)/layout.log | tail -8
$(B0)/final.v $(B0)/final.def: $(B0)/final.odb ;

# The patched netlist against the patched RTL
$(eval $(call eco_equivalence_rule,$(B0),qm_slice,final))

# Scan shift through every chain of the patched netlist, the chain with the new registers
# among them
$(B0)/scan/chains.json: $(B0)/final.v scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py $(B0)/final.v --top qm_slice -o $@

$(B0)/scan/shift.pass: $(B0)/final.v $(B0)/scan/chains.json tests/scan/scan_bench.py $(CHECKS)/cells/models.f
	python3 tests/scan/scan_bench.py $(B0)/scan/chains.json -o $(B0)/scan/qm_scan_shift_tb.sv
	{ echo $(B0)/final.v; for model in $(SCAN_MACROS); do echo $$model; done; cat $(CHECKS)/cells/models.f; \
	  echo $(B0)/scan/qm_scan_shift_tb.sv; } > $(B0)/scan/shift.f
	$(call scan_simulation,$(B0)/scan/shift.f,$(B0)/scan/shift.log) \
	  || { grep -m 20 -E "ERROR|FATAL|error" $(B0)/scan/shift.log; exit 1; }
	grep "^scan shift" $(B0)/scan/shift.log
	touch $@
