# Tool commands and the rules that run them

SYNTH := gatesyn
LAYOUT := laypnr -exit -no_splash
EQUIV := eqcheck
SIMULATE := poppy

# Every program that the build and CI call, and the kit
TOOLS := signoff $(SYNTH) $(firstword $(LAYOUT)) $(EQUIV) $(SIMULATE) verilator openroad

.PHONY: tools-check
tools-check:
	@status=0; \
	for tool in $(TOOLS); do \
	  if path=$$(command -v $$tool); then echo "$$tool: $$path"; else echo "missing tool: $$tool"; status=1; fi; \
	done; \
	if [ -d "$(FLOW_HOME)/platforms/asap7" ]; then echo "kit: $(FLOW_HOME)/platforms/asap7"; \
	else echo "missing kit: FLOW_HOME is '$(FLOW_HOME)', without platforms/asap7"; status=1; fi; \
	exit $$status

KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(KIT_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,$(KIT_LIBS)/$(macro).lib)

# Synthesis, one script for every level. The sources are listed by the flow's make include.
# The reference for the equivalence checks is read from the same sources right after, without
# the scan outputs, which the RTL ties low until layout stitches the chains.
define synthesis_rule
build/$(1)/synth/$(1).v: tools/synth.tcl $(or $(SYNTH_CONSTRAINTS_$(1)),constraints/$(1)/func.sdc) $$$$(RTL_$(1))
	mkdir -p build/$(1)/synth
	DESIGN=$(call design_of,$(1)) PARTITION_BUILDS="$(PARTITION_BUILDS_$(1))" SYNTH_CONSTRAINTS=$(SYNTH_CONSTRAINTS_$(1)) \
	  $$(SYNTH) tools/synth.tcl $(1) build/$(1)/synth $$(RTL_$(1)) > build/$(1)/synth/synth.log 2>&1 \
	  || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	$$(SYNTH) ref --top $(call design_of,$(1)) $$(foreach lib,$$(filter %SEQ_RVT_SS_nldm_220123.lib,$$(CELL_LIBS)) $$(MACRO_LIBS),--lib $$(lib)) \
	  $(if $(filter thika_qm,$(call design_of,$(1))),--blackbox qm_slice --blackbox qm_egress) \
	  --remove-port scan_out -o build/$(1)/synth/reference.v $$(RTL_$(1)) > build/$(1)/synth/reference.log 2>&1 \
	  || { tail -20 build/$(1)/synth/reference.log; exit 1; }
	grep -h FLOW-040 build/$(1)/synth/synth.log
endef
.SECONDEXPANSION:
$(foreach level,$(LEVELS) $(SPEED_LEVELS),$(eval $(call synthesis_rule,$(level))))

# The top with its partitions as black boxes, for the early constraint check before any
# partition is routed
define boxes_rule
build/$(1)/synth-boxes/$(1).v: tools/synth.tcl constraints/$(1)/func.sdc $$$$(RTL_$(1))
	mkdir -p build/$(1)/synth-boxes
	DESIGN=$(call design_of,$(1)) PARTITIONS_AS_BOXES=1 $$(SYNTH) tools/synth.tcl $(1) build/$(1)/synth-boxes $$(RTL_$(1)) \
	  > build/$(1)/synth-boxes/synth.log 2>&1 || { tail -20 build/$(1)/synth-boxes/synth.log; exit 1; }
endef
$(foreach level,thika_qm $(filter thika_qm%,$(SPEED_LEVELS)),$(eval $(call boxes_rule,$(level))))

# Equivalence of a layout's netlist with the RTL, at the pins of the macros. The checker wants
# its inputs one folder below its own, on a path without links. Scan shift is held off, and the
# scan outputs, which the RTL ties low until the chains are stitched, are left out of both.
empty :=
space := $(empty) $(empty)
comma := ,
define equivalence_rule
build/$(1)/equiv/$(2).pass: build/$(1)/$(2).v build/$(1)/synth/$(1).v tools/drop_port.py
	rm -rf build/$(1)/equiv/$(2) && mkdir -p build/$(1)/equiv/$(2)/inputs
	cp build/$(1)/synth/reference.v build/$(1)/synth/reference.v.boxes build/$(1)/equiv/$(2)/inputs/
	python3 tools/drop_port.py build/$(1)/$(2).v build/$(1)/equiv/$(2)/inputs/$(2).v scan_out
	cp -r build/$(1)/synth/stages build/$(1)/equiv/$(2)/inputs/
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/$(2).v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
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
	} > build/$(1)/equiv/$(2)/job.yaml
	cd $$$$(realpath build/$(1)/equiv/$(2)) && $$(EQUIV) --config job.yaml > equiv.log 2>&1 \
	  || { tail -30 equiv.log; exit 1; }
	tail -3 build/$(1)/equiv/$(2)/equiv.log
	touch $$@
endef
$(foreach level,qm_slice qm_egress,$(eval $(call equivalence_rule,$(level),globalplace)))
