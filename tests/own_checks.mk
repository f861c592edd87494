# Own checks of the targets that the sign-off command does not measure, on the routed levels

OWN := build/checks/own
OWN_LEVELS := qm_slice qm_egress thika_qm
OWN_CORNERS := SS FF
OWN_TARGETS := own-utilization own-channels own-vt own-clocks own-ir

.PHONY: own-scripts own-scripts-faults $(OWN_TARGETS)

# Every check runs, and the target fails at the end if any of them failed.
own-scripts:
	status=0; \
	for target in $(OWN_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

own-utilization:
	status=0; \
	for level in $(OWN_LEVELS); do \
	  python3 scripts/check_utilization.py --level $$level --def build/$$level/final.def || status=1; \
	done; \
	exit $$status

own-channels:
	python3 scripts/check_channels.py --def build/thika_qm/final.def

own-vt:
	python3 scripts/check_vt.py $(foreach level,$(OWN_LEVELS),--def $(level)=build/$(level)/final.def)

# Clock figures of each level at each corner, then with the flat timing's arrivals, which
# make flat-timing writes
OWN_FLAT ?= build/thika_qm/flat
own-clocks:
	mkdir -p $(OWN)
	status=0; \
	for level in $(OWN_LEVELS); do \
	  for corner in $(OWN_CORNERS); do \
	    LEVEL=$$level CORNER=$$corner $(LAYOUT) flow/clock_figures.tcl > $(OWN)/clocks.$$level.$$corner.log 2>&1 \
	      || { tail -5 $(OWN)/clocks.$$level.$$corner.log; status=1; }; \
	  done; \
	done; \
	python3 scripts/check_clocks.py --logs $(OWN) --flat $(OWN_FLAT) || status=1; \
	exit $$status

# IR drop from the reports of the last whole sign-off of each level, or of the runs named as
# LEVEL=REPORT
OWN_REPORTS ?= $(foreach level,$(OWN_LEVELS),$(level)=build/signoff/$(level)/report.json)
own-ir:
	python3 scripts/check_ir.py $(foreach report,$(OWN_REPORTS),--report $(report))

# Revision B0 changes the slice alone: utilization and threshold mix of its routed slice, and
# the IR drop of its slice and top stacked on A0's engine, from B0's whole runs. Channels and
# clock figures of the unchanged top are A0's.
.PHONY: own-scripts-b0
own-scripts-b0:
	status=0; \
	python3 scripts/check_utilization.py --level qm_slice --def build/qm_slice_b0/final.def || status=1; \
	python3 scripts/check_vt.py --def qm_slice=build/qm_slice_b0/final.def --def qm_egress=build/qm_egress/final.def \
	  --def thika_qm=build/thika_qm/final.def || status=1; \
	python3 scripts/check_ir.py --report qm_slice=build/signoff/qm_slice_b0/report.json \
	  --report qm_egress=build/signoff/qm_egress/report.json --report thika_qm=build/signoff/thika_qm_b0/report.json || status=1; \
	exit $$status

# Each check on clean inputs, where it must pass, and on planted faults, where it must fail
own-scripts-faults:
	python3 tests/own_faults.py --out $(OWN)/faults
