# Reset check in four states and scan shift simulation

include tools/checks.mk

CHECKS := build/checks
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: xcheck xcheck-rtl xcheck-netlist scan-shift

# Cell models. The kit has Verilog for the RVT cells only, so the LVT and SLVT cells get
# renamed copies, outside the repository.
$(CHECKS)/cells/models.f:
	mkdir -p $(@D)
	for group in AO INVBUF OA SEQ SIMPLE; do \
	  source=$$(ls $(KIT_VERILOG)/asap7sc7p5t_$${group}_RVT_TT_*.v) || exit 1; \
	  cp $$source $(@D)/$${group}_R.v; \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $(@D)/$${group}_$$vt.v; \
	  done; \
	done
	{ for vt in R L SL; do for group in AO INVBUF OA SEQ SIMPLE; do echo "-v $(@D)/$${group}_$$vt.v"; done; done; \
	  echo "-v $(KIT_VERILOG)/empty.v"; } > $@

# Reset check: four states on every slice, a random two-state start, and each planted fault
# (a counter memory left uncleared, or the ports' packet state left without its reset) caught by
# the bench alone; the packet state's fault also from a zero start, where only the core reset in
# mid-packet shows it
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	mkdir -p $(CHECKS)/xcheck
	for slice in 0 1 2 3; do \
	  $(call xcheck_simulation,tests/xcheck/files.f,1,$(CHECKS)/xcheck/rtl_slice$$slice.log,+slice=$$slice) \
	    || { grep -m 20 -E "ERROR|FATAL|error" $(CHECKS)/xcheck/rtl_slice$$slice.log; exit 1; }; \
	  grep "^xcheck: slice" $(CHECKS)/xcheck/rtl_slice$$slice.log; \
	done
	$(call xcheck_random_simulation,tests/xcheck/files.f,7,$(CHECKS)/xcheck/rtl_random.log,+slice=2) \
	  || { grep -m 20 -E "ERROR|FATAL|error" $(CHECKS)/xcheck/rtl_random.log; exit 1; }
	grep "^xcheck: slice" $(CHECKS)/xcheck/rtl_random.log
	python3 tests/xcheck/plant_faults.py --files tests/xcheck/files.f --out $(CHECKS)/xcheck/faults > /dev/null
	for fault in admissions_clear releases_clear packet_state_reset; do \
	  log=$(CHECKS)/xcheck/fault_$$fault.log; \
	  if $(call xcheck_bench_only_simulation,$(CHECKS)/xcheck/faults/$$fault/files.f,1,$$log); then \
	    echo "xcheck: fault $$fault was not caught"; exit 1; \
	  fi; \
	  grep -q "cycle [0-9]*: unknown" $$log || { echo "xcheck: fault $$fault failed for another reason"; tail -5 $$log; exit 1; }; \
	  echo "xcheck: fault $$fault caught: $$(grep -m 1 -o 'cycle [0-9]*: unknown [a-z_]*' $$log)"; \
	done
	log=$(CHECKS)/xcheck/fault_packet_state_reset_zero.log; \
	if $(call xcheck_zero_start_simulation,$(CHECKS)/xcheck/faults/packet_state_reset/files.f,1,$$log); then \
	  echo "xcheck: fault packet_state_reset from a zero start was not caught"; exit 1; \
	fi; \
	grep -q "after a core reset: [0-9]* of [0-9]* later cells without an open packet were written" $$log \
	  || { echo "xcheck: fault packet_state_reset from a zero start failed for another reason"; tail -5 $$log; exit 1; }; \
	echo "xcheck: fault packet_state_reset from a zero start caught: $$(grep -m 1 -o 'cycle [0-9]*: after a core reset: [0-9]* of [0-9]* later cells' $$log)"

# The same bench with both partitions as synthesized netlists
xcheck-netlist: build/qm_slice/synth/qm_slice.v build/qm_egress/synth/qm_egress.v $(CHECKS)/cells/models.f
	mkdir -p $(CHECKS)/xcheck
	{ echo build/qm_slice/synth/qm_slice.v; echo build/qm_egress/synth/qm_egress.v; cat $(CHECKS)/cells/models.f; \
	  grep -v -e "rtl/slice$$" -e "rtl/egress$$" -e "$(KIT_VERILOG)" -e "stdcell" tests/xcheck/files.f; } > $(CHECKS)/xcheck/netlist.f
	for slice in 0 3; do \
	  $(call xcheck_simulation,$(CHECKS)/xcheck/netlist.f,1,$(CHECKS)/xcheck/netlist_slice$$slice.log,+slice=$$slice) \
	    || { grep -m 20 -E "ERROR|FATAL|error" $(CHECKS)/xcheck/netlist_slice$$slice.log; exit 1; }; \
	  grep "^xcheck: slice" $(CHECKS)/xcheck/netlist_slice$$slice.log; \
	done

# Reset check of revision B0: the same bench on the ECO build's patched copy of the RTL (every
# slice, and a random two-state start), then on B0's routed slice netlist beside the engine's
# synthesized one. The bench is unchanged, so its planted faults are not repeated here.
B0_RTL := build/qm_slice_b0/rtl
.PHONY: xcheck-b0
xcheck-b0: $(B0_RTL)/patched build/qm_slice_b0/final.v build/qm_egress/synth/qm_egress.v $(CHECKS)/cells/models.f
	mkdir -p $(CHECKS)/xcheck-b0
	sed -e "s|^rtl/|$(B0_RTL)/|" -e "s|^-y rtl/|-y $(B0_RTL)/|" tests/xcheck/files.f > $(CHECKS)/xcheck-b0/rtl.f
	grep -q "$(B0_RTL)/slice" $(CHECKS)/xcheck-b0/rtl.f
	for slice in 0 1 2 3; do \
	  $(call xcheck_simulation,$(CHECKS)/xcheck-b0/rtl.f,1,$(CHECKS)/xcheck-b0/rtl_slice$$slice.log,+slice=$$slice) \
	    || { grep -m 20 -E "ERROR|FATAL|error" $(CHECKS)/xcheck-b0/rtl_slice$$slice.log; exit 1; }; \
	  grep "^xcheck: slice" $(CHECKS)/xcheck-b0/rtl_slice$$slice.log | sed "s/^xcheck:/xcheck B0 RTL:/"; \
	done
	$(call xcheck_random_simulation,$(CHECKS)/xcheck-b0/rtl.f,7,$(CHECKS)/xcheck-b0/rtl_random.log,+slice=2) \
	  || { grep -m 20 -E "ERROR|FATAL|error" $(CHECKS)/xcheck-b0/rtl_random.log; exit 1; }
	grep "^xcheck: slice" $(CHECKS)/xcheck-b0/rtl_random.log | sed "s/^xcheck:/xcheck B0 RTL, random start:/"
	{ echo build/qm_slice_b0/final.v; echo build/qm_egress/synth/qm_egress.v; cat $(CHECKS)/cells/models.f; \
	  grep -v -e "rtl/slice$$" -e "rtl/egress$$" -e "$(KIT_VERILOG)" -e "stdcell" $(CHECKS)/xcheck-b0/rtl.f; } > $(CHECKS)/xcheck-b0/netlist.f
	for slice in 0 3; do \
	  $(call xcheck_simulation,$(CHECKS)/xcheck-b0/netlist.f,1,$(CHECKS)/xcheck-b0/netlist_slice$$slice.log,+slice=$$slice) \
	    || { grep -m 20 -E "ERROR|FATAL|error" $(CHECKS)/xcheck-b0/netlist_slice$$slice.log; exit 1; }; \
	  grep "^xcheck: slice" $(CHECKS)/xcheck-b0/netlist_slice$$slice.log | sed "s/^xcheck:/xcheck B0 routed slice:/"; \
	done

# Scan shift. The chains are traced from the netlist written right after stitching, and each
# stage's netlist, the routed one included, must then shift through them. A copy with two scan
# inputs swapped must fail.
SCAN_LEVELS := qm_slice qm_egress thika_qm
SCAN_STAGES ?= globalplace place final
SCAN_MACROS := rtl/macros/fakeram_256x64.sv rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeregfile_64x64.sv

# A level is a build folder. A speed grade's level keeps its module's name (design_of), and its
# top holds the partitions of its own grade.
scan_partitions = $(PARTITION_BUILDS_$(1))

# Chains of every level of the Makefile: a partition's from its own netlist, a top's through
# its partitions' chain lists
SCAN_TOPS := $(foreach level,$(LEVELS) $(SPEED_LEVELS),$(if $(call scan_partitions,$(level)),$(level)))
SCAN_PARTITIONS := $(filter-out $(SCAN_TOPS),$(LEVELS) $(SPEED_LEVELS))
$(foreach level,$(SCAN_PARTITIONS),$(CHECKS)/scan/$(level).chains.json): $(CHECKS)/scan/%.chains.json: build/%/globalplace.odb scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py build/$*/globalplace.v --top $(call design_of,$*) -o $@
$(foreach level,$(SCAN_TOPS),$(CHECKS)/scan/$(level).chains.json): $(CHECKS)/scan/%.chains.json: build/%/globalplace.odb scripts/scan_chains.py \
    $$(foreach level,$$(call scan_partitions,$$*),$(CHECKS)/scan/$$(level).chains.json)
	python3 scripts/scan_chains.py build/$*/globalplace.v --top $(call design_of,$*) \
	  $(foreach level,$(call scan_partitions,$*),--partition $(CHECKS)/scan/$(level).chains.json) -o $@

$(CHECKS)/scan/%_tb.sv: $(CHECKS)/scan/%.chains.json tests/scan/scan_bench.py
	python3 tests/scan/scan_bench.py $< -o $@

# The bench prints the module's name, which a speed grade's level replaces with its own.
scan_name = $(if $(filter $(1),$(call design_of,$(1))),&,scan shift $(1))

# Level, stage
define scan_rule
$(CHECKS)/scan/$(1).$(2).pass: $(foreach level,$(1) $(call scan_partitions,$(1)),build/$(level)/$(2).odb) \
    $(CHECKS)/scan/$(1)_tb.sv $(CHECKS)/cells/models.f
	{ $$(foreach level,$(1) $(call scan_partitions,$(1)),echo build/$$(level)/$(2).v;) \
	  for model in $(SCAN_MACROS); do echo $$$$model; done; cat $(CHECKS)/cells/models.f; \
	  echo $(CHECKS)/scan/$(1)_tb.sv; } > $(CHECKS)/scan/$(1).$(2).f
	$$(call scan_simulation,$(CHECKS)/scan/$(1).$(2).f,$(CHECKS)/scan/$(1).$(2).log) \
	  || { grep -m 20 -E "ERROR|FATAL|error" $(CHECKS)/scan/$(1).$(2).log; exit 1; }
	grep "^scan shift $(call design_of,$(1))" $(CHECKS)/scan/$(1).$(2).log | sed "s/^scan shift $(call design_of,$(1))/$(call scan_name,$(1)) at $(2)/"
	touch $$@
endef
$(foreach level,$(SCAN_LEVELS),$(foreach stage,$(SCAN_STAGES),$(eval $(call scan_rule,$(level),$(stage)))))

$(CHECKS)/scan/%.broken.pass: $(CHECKS)/scan/%.globalplace.pass tests/scan/break_chain.py
	python3 tests/scan/break_chain.py build/$*/globalplace.v $(CHECKS)/scan/$*.chains.json -o $(CHECKS)/scan/$*.broken.v
	sed "s#^build/$*/globalplace.v#$(CHECKS)/scan/$*.broken.v#" $(CHECKS)/scan/$*.globalplace.f > $(CHECKS)/scan/$*.broken.f
	if $(call scan_simulation,$(CHECKS)/scan/$*.broken.f,$(CHECKS)/scan/$*.broken.log); then \
	  echo "scan shift $*: the broken chain was not caught"; exit 1; \
	fi
	grep -q "chain [0-9]* \(cycle\|flop\)" $(CHECKS)/scan/$*.broken.log \
	  || { echo "scan shift $*: the broken copy failed for another reason"; tail -5 $(CHECKS)/scan/$*.broken.log; exit 1; }
	echo "scan shift $*: broken chain caught, $$(grep -o "[0-9]* errors" $(CHECKS)/scan/$*.broken.log)"
	touch $@

scan-shift: $(foreach level,$(SCAN_LEVELS),$(foreach stage,$(SCAN_STAGES),$(CHECKS)/scan/$(level).$(stage).pass) \
  $(CHECKS)/scan/$(level).broken.pass)
