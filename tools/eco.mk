# Synthesis and equivalence of a revision whose RTL is a patched copy in its own build folder

# Folder, level, sources: the netlist and the reference without the scan outputs
define eco_synthesis_rule
$(1)/synth/$(2).v: tools/synth.tcl constraints/$(2)/func.sdc $(1)/rtl/patched
	mkdir -p $(1)/synth
	$$(SYNTH) tools/synth.tcl $(2) $(1)/synth $(3) > $(1)/synth/synth.log 2>&1 \
	  || { tail -20 $(1)/synth/synth.log; exit 1; }
	$$(SYNTH) ref --top $(2) $$(foreach lib,$$(filter %SEQ_RVT_SS_nldm_220123.lib,$$(CELL_LIBS)) $$(MACRO_LIBS),--lib $$(lib)) \
	  --remove-port scan_out -o $(1)/synth/reference.v $(3) > $(1)/synth/reference.log 2>&1 \
	  || { tail -20 $(1)/synth/reference.log; exit 1; }
	grep -h FLOW-040 $(1)/synth/synth.log
endef

# Folder, level, netlist stage: the revision's layout netlist against its own RTL, as the
# level's own equivalence rule does it
define eco_equivalence_rule
$(1)/equiv/$(3).pass: $(1)/$(3).v $(1)/synth/$(2).v tools/drop_port.py
	rm -rf $(1)/equiv/$(3) && mkdir -p $(1)/equiv/$(3)/inputs
	cp $(1)/synth/reference.v $(1)/synth/reference.v.boxes $(1)/equiv/$(3)/inputs/
	python3 tools/drop_port.py $(1)/$(3).v $(1)/equiv/$(3)/inputs/$(3).v scan_out
	cp -r $(1)/synth/stages $(1)/equiv/$(3)/inputs/
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/$(3).v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$$(subst $$(space),$$(comma) ,$$(CELL_LIBS) $$(MACRO_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "report_json: report.json"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: 4"; \
	} > $(1)/equiv/$(3)/job.yaml
	cd $$$$(realpath $(1)/equiv/$(3)) && $$(EQUIV) --config job.yaml > equiv.log 2>&1 \
	  || { tail -30 equiv.log; exit 1; }
	tail -3 $(1)/equiv/$(3)/equiv.log
	touch $$@
endef
