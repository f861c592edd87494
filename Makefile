# Thika-QM build and checks

LEVELS := qm_slice qm_egress thika_qm
SIGNOFF_CORES ?= 4

-include tools/tools.mk
-include flow/flow.mk
-include flow/top.mk
-include model/model.mk
-include tests/checks.mk
-include tests/own_checks.mk
-include eco/eco.mk
-include flow/handoff.mk

.PHONY: all ci function early design-json handoff own-checks signoff $(foreach level,$(LEVELS),function-$(level))

all: function

design-json:
	python3 scripts/design_json.py
	git diff --exit-code design.json designs/

# Testbench, mutants, coverage, design rules and the lock at every level. The levels run side by side
# under make -j, each with its own output folder.
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
function: $(foreach level,$(LEVELS),function-$(level))

define function_rule
function-$(1):
	signoff run signoff/$(1).toml --only $$(FUNCTION_CHECKS) -j $$(SIGNOFF_CORES) --out build/signoff/function/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call function_rule,$(level))))

# Constraints and taps before routing: the slice on its placed DEF, the others on their netlists
early: build/qm_slice/globalplace.def build/qm_egress/synth/qm_egress.v build/thika_qm/synth-boxes/thika_qm.v
	signoff run signoff/qm_slice.toml --early build/qm_slice/globalplace.def -j $(SIGNOFF_CORES)
	signoff run signoff/qm_egress.toml --early build/qm_egress/synth/qm_egress.v -j $(SIGNOFF_CORES)
	signoff run signoff/thika_qm.toml --early build/thika_qm/synth-boxes/thika_qm.v -j $(SIGNOFF_CORES)

build/qm_slice/globalplace.def: build/qm_slice/globalplace.odb ;

# The continuous-integration run
ci: design-json ci-layout early xcheck own-scripts-faults

# The project's own checks of what the sign-off command does not measure. The scripts read
# the flat timing's logs and the levels' sign-off reports, so they come last.
# Each runs even when one before it fails.
own-checks:
	status=0; \
	for target in flat-timing xcheck scan-shift own-scripts; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Every level from a clean checkout to GDS, the whole sign-off of each, one at a time, then
# the project's own checks and revision B0 on the routed slice. Every step runs even when one
# before it fails.
signoff: handoff
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j 8 || status=1; \
	done; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-b0 || status=1; \
	exit $$status
