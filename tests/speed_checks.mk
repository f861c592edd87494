# Own checks of the 1 GHz speed grade, on its routed levels

# Flat timing of the speed grade's routed levels, in each mode at the slow and fast corners.
# Each level's views are named after its build folder.
FLAT_1GHZ := build/thika_qm_1ghz/flat
FLAT_1GHZ_INPUTS := $(foreach level,$(SPEED_LEVELS),build/$(level)/final.v build/$(level)/views/$(level).spef) \
  $(foreach mode,$(FLAT_MODES),constraints/thika_qm_1ghz/$(mode).sdc) flow/flat_timing.tcl
FLAT_1GHZ_FOLDERS := TOP_BUILD=build/thika_qm_1ghz TOP_VIEW=thika_qm_1ghz SLICE_BUILD=build/qm_slice_1ghz \
  SLICE_VIEW=qm_slice_1ghz EGRESS_BUILD=build/qm_egress_1ghz EGRESS_VIEW=qm_egress_1ghz

.PHONY: flat-timing-1ghz
flat-timing-1ghz: $(FLAT_1GHZ_INPUTS)
	mkdir -p $(FLAT_1GHZ)
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(FLAT_1GHZ_FOLDERS) CONSTRAINTS=constraints/thika_qm_1ghz FLAT_OUT=$(FLAT_1GHZ) MODE=$$mode CORNER=$$corner \
	      $(LAYOUT) flow/flat_timing.tcl > $(FLAT_1GHZ)/$$mode.$$corner.log 2>&1 || status=1; \
	    grep -E "^(clock at top|flat timing|Error)" $(FLAT_1GHZ)/$$mode.$$corner.log; \
	  done; \
	done; \
	exit $$status

# The plan's starting point: revision B0's 900 MHz layouts timed flat with the speed grade's
# functional constraints at the slow corner, which reports the worst slack of each class of
# path. Failing paths are its purpose, so it stops only where the timing run itself fails or
# reports no classes; its log is the input of the specification's table of path classes.
PLAN_1GHZ := build/thika_qm_b0/flat-at-1ghz
.PHONY: flat-timing-plan-1ghz
flat-timing-plan-1ghz: $(FLAT_B0_INPUTS) constraints/thika_qm_1ghz/func.sdc
	mkdir -p $(PLAN_1GHZ)
	SLICE_BUILD=build/qm_slice_b0 CONSTRAINTS=constraints/thika_qm_1ghz FLAT_OUT=$(PLAN_1GHZ) MODE=func CORNER=SS \
	  $(LAYOUT) flow/flat_timing.tcl > $(PLAN_1GHZ)/func.SS.log 2>&1 \
	  || grep -q "^Error: .*flat timing fails in func at SS" $(PLAN_1GHZ)/func.SS.log \
	  || { tail -20 $(PLAN_1GHZ)/func.SS.log; exit 1; }
	grep -q "^path class" $(PLAN_1GHZ)/func.SS.log || { echo "no path classes in $(PLAN_1GHZ)/func.SS.log"; exit 1; }
	grep -E "^(clock at top|flat timing|path class)" $(PLAN_1GHZ)/func.SS.log

# Reset check of the speed grade's netlists, the routed slice beside the engine's synthesized
# one. The RTL part is not repeated, because the speed grade is built from B0's RTL, which
# xcheck-b0 already runs on every slice (eco-bench-check finds B0's two RTL copies equal).
.PHONY: xcheck-1ghz
xcheck-1ghz: $(ECO_BENCH)/b0/patched build/qm_slice_1ghz/final.v build/qm_egress_1ghz/synth/qm_egress_1ghz.v \
  $(CHECKS)/cells/models.f
	mkdir -p $(CHECKS)/xcheck-1ghz
	{ echo build/qm_slice_1ghz/final.v; echo build/qm_egress_1ghz/synth/qm_egress_1ghz.v; cat $(CHECKS)/cells/models.f; \
	  sed -e "s|^rtl/|$(SPEED_RTL)/|" -e "s|^-y rtl/|-y $(SPEED_RTL)/|" tests/xcheck/files.f \
	    | grep -v -e "rtl/slice$$" -e "rtl/egress$$" -e "$(KIT_VERILOG)" -e "stdcell"; } > $(CHECKS)/xcheck-1ghz/netlist.f
	grep -q "^-y $(SPEED_RTL)/top$$" $(CHECKS)/xcheck-1ghz/netlist.f
	for slice in 0 3; do \
	  $(call xcheck_simulation,$(CHECKS)/xcheck-1ghz/netlist.f,1,$(CHECKS)/xcheck-1ghz/netlist_slice$$slice.log,+slice=$$slice) \
	    || { grep -m 20 -E "ERROR|FATAL|error" $(CHECKS)/xcheck-1ghz/netlist_slice$$slice.log; exit 1; }; \
	  grep "^xcheck: slice" $(CHECKS)/xcheck-1ghz/netlist_slice$$slice.log | sed "s/^xcheck:/xcheck 1 GHz netlists:/"; \
	done

# Scan shift of every level at each stage, through the chains traced from its globalplace
# netlist, and the broken-chain copy of each level
$(foreach level,$(SPEED_LEVELS),$(foreach stage,$(SCAN_STAGES),$(eval $(call scan_rule,$(level),$(stage)))))

.PHONY: scan-shift-1ghz
scan-shift-1ghz: $(foreach level,$(SPEED_LEVELS),$(foreach stage,$(SCAN_STAGES),$(CHECKS)/scan/$(level).$(stage).pass) \
  $(CHECKS)/scan/$(level).broken.pass)

# Own scripts on the speed grade's files. The scripts know a level by its module's name, which
# the speed grade keeps. The top's checks are given the speed grade's partition abstracts,
# because the 900 MHz abstracts in build/ bear the same names.
OWN_1GHZ := $(OWN)-1ghz
OWN_1GHZ_TARGETS := own-utilization-1ghz own-channels-1ghz own-vt-1ghz own-clocks-1ghz own-ir-1ghz
OWN_1GHZ_LEFS := $(foreach lef,$(PARTITION_LEFS_thika_qm_1ghz),--lef $(lef))

.PHONY: own-scripts-1ghz $(OWN_1GHZ_TARGETS)
own-scripts-1ghz:
	status=0; \
	for target in $(OWN_1GHZ_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

own-utilization-1ghz:
	status=0; \
	for level in qm_slice qm_egress; do \
	  python3 scripts/check_utilization.py --level $$level --def build/$${level}_1ghz/final.def || status=1; \
	done; \
	exit $$status

own-channels-1ghz:
	python3 scripts/check_channels.py --def build/thika_qm_1ghz/final.def $(OWN_1GHZ_LEFS)

# Each level against its own SLVT share (Thika-QM specification, Speed grade at 1 GHz,
# Thresholds), and the block against the requirement's 28%
SLVT_SHARES_1GHZ := qm_slice=12 qm_egress=25 thika_qm=20
own-vt-1ghz:
	python3 scripts/check_vt.py $(foreach level,$(OWN_LEVELS),--def $(level)=build/$(level)_1ghz/final.def) $(OWN_1GHZ_LEFS) \
	  $(foreach share,$(SLVT_SHARES_1GHZ),--share $(share))

# Clock figures of each level at each corner, logged under the module's name, then with the
# flat timing's arrivals
own-clocks-1ghz:
	mkdir -p $(OWN_1GHZ)
	status=0; \
	for level in $(OWN_LEVELS); do \
	  for corner in $(OWN_CORNERS); do \
	    LEVEL=$${level}_1ghz CORNER=$$corner $(LAYOUT) flow/clock_figures.tcl > $(OWN_1GHZ)/clocks.$$level.$$corner.log 2>&1 \
	      || { tail -5 $(OWN_1GHZ)/clocks.$$level.$$corner.log; status=1; }; \
	  done; \
	done; \
	python3 scripts/check_clocks.py --logs $(OWN_1GHZ) --flat $(FLAT_1GHZ) \
	  --databases $(foreach level,$(SPEED_LEVELS),build/$(level)/final.odb) || status=1; \
	exit $$status

# IR drop stacked from the speed grade's whole runs, or from the runs named as LEVEL=REPORT
OWN_1GHZ_REPORTS ?= $(foreach level,$(OWN_LEVELS),$(level)=build/signoff/$(level)_1ghz/report.json)
own-ir-1ghz:
	python3 scripts/check_ir.py $(foreach report,$(OWN_1GHZ_REPORTS),--report $(report))

# Each runs even when one before it fails. The scripts read the flat timing's logs, so they
# come last.
.PHONY: own-checks-1ghz
own-checks-1ghz:
	status=0; \
	for target in flat-timing-1ghz xcheck-1ghz scan-shift-1ghz own-scripts-1ghz; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
