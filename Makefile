# Thika-QM build and checks

LEVELS := qm_slice qm_egress thika_qm
SIGNOFF_CORES ?= 4

-include tools/tools.mk
-include flow/flow.mk
-include flow/top.mk
-include model/model.mk
-include tests/checks.mk

.PHONY: all ci function early design-json

all: function

design-json:
	python3 scripts/design_json.py
	git diff --exit-code design.json designs/

# Testbench, design rules and the lock at every level
function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	    --out build/signoff/function/$$level || exit 1; \
	done

# Constraints and taps before routing: the slice on its placed DEF, the others on their netlists
early: build/qm_slice/globalplace.def build/qm_egress/synth/qm_egress.v build/thika_qm/synth/thika_qm.v
	signoff run signoff/qm_slice.toml --early build/qm_slice/globalplace.def -j $(SIGNOFF_CORES)
	signoff run signoff/qm_egress.toml --early build/qm_egress/synth/qm_egress.v -j $(SIGNOFF_CORES)
	signoff run signoff/thika_qm.toml --early build/thika_qm/synth/thika_qm.v -j $(SIGNOFF_CORES)

build/qm_slice/globalplace.def: build/qm_slice/globalplace.odb ;

# The continuous-integration run
ci: design-json function ci-layout early xcheck
