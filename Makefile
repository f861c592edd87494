# Thika-QM build and checks

LEVELS := qm_slice qm_egress thika_qm
SIGNOFF_CORES ?= 4

-include tools/tools.mk
-include flow/flow.mk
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
