# Revision B0's testbench: patched copies of rtl/ and tb/ in build/eco-bench, and the bench run
# on them. Included by eco/eco.mk. tb/ stays A0's bench; each ECO's bench change is the patch
# eco/ecoN/tb.patch, applied like its RTL patch and in the same order.
#
#   make eco-bench-copies      the copies that designs/qm_slice_b0.json and designs/thika_qm_b0.json read
#   make eco-bench             the bench on B0 (ECO 1 and 2) and on A0 with ECO 2 alone: every run passes
#   make eco-bench-against     each bench on RTL that lacks its changes: the new scenarios fail
#   make eco-bench-top         B0's bench with the top's design description
#   make eco-bench-check       the committed B0 design descriptions and model cases are up to date, and
#                              the bench's RTL copy equals the one that B0's synthesis reads
#   make eco-b0-function       lock, design rules, bench, mutants and coverage of B0's slice

ECO_BENCH := build/eco-bench
ECO_BENCH_CORES ?= $(SIGNOFF_CORES)

# Variants: the ECOs whose RTL patch and whose bench patch the copy gets, in order
ECO_BENCH_RTL_b0 := eco1 eco2
ECO_BENCH_TB_b0 := eco1 eco2
ECO_BENCH_RTL_eco2 := eco2
ECO_BENCH_TB_eco2 := eco2

# Benches on RTL without their changes, where the new scenarios must fail: B0's bench on A0, on
# A0 with ECO 1 alone (ECO 2's scenarios) and with ECO 2 alone (ECO 1's), ECO 2's bench on A0
ECO_BENCH_RTL_a0-b0-bench :=
ECO_BENCH_TB_a0-b0-bench := eco1 eco2
ECO_BENCH_RTL_eco1-b0-bench := eco1
ECO_BENCH_TB_eco1-b0-bench := eco1 eco2
ECO_BENCH_RTL_eco2-b0-bench := eco2
ECO_BENCH_TB_eco2-b0-bench := eco1 eco2
ECO_BENCH_RTL_a0-eco2-bench :=
ECO_BENCH_TB_a0-eco2-bench := eco2

ECO_BENCH_PASS := b0 eco2
ECO_BENCH_AGAINST := a0-b0-bench eco1-b0-bench eco2-b0-bench a0-eco2-bench
ECO_BENCH_SOURCES := $(shell find rtl tb -type f 2>/dev/null)

.PHONY: eco-bench eco-bench-copies eco-bench-against eco-bench-top eco-bench-check eco-b0-function \
  $(foreach variant,$(ECO_BENCH_PASS) $(ECO_BENCH_AGAINST),eco-bench-$(variant))

eco-bench-copies: $(foreach variant,$(ECO_BENCH_PASS),$(ECO_BENCH)/$(variant)/patched)
eco-bench: $(foreach variant,$(ECO_BENCH_PASS),eco-bench-$(variant))
eco-bench-against: $(foreach variant,$(ECO_BENCH_AGAINST),eco-bench-$(variant))

# A design description of a copy, from the A0 one: its sources and the bench's runs come from the
# copy, the macro models and the model cases stay where they are
define ECO_BENCH_DESIGN_PY
import json, sys
source, copy, out = sys.argv[1:4]
def moved(path):
    if path.startswith("tb/") or (path.startswith("rtl/") and not path.startswith("rtl/macros/")):
        return copy + "/" + path
    return path
design = json.load(open(source))
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
with open(copy + "/tb/runs.txt") as runs:
    design["bench"]["plusargs"] = [line.strip() for line in runs if line.strip() and not line.startswith("#")]
with open(out, "w") as handle:
    handle.write(json.dumps(design, indent=2) + "\n")
endef
export ECO_BENCH_DESIGN_PY

# A configuration for a variant's bench: B0's, with the variant's design description
ECO_BENCH_CONFIG = sed -e '/^design = /c design = "$(ECO_BENCH)/$(1)/design.json"' \
  -e '1i name = "eco-bench-$(1)"' signoff/qm_slice_b0.toml > $(ECO_BENCH)/$(1)/signoff.toml

define eco_bench_rules
$(ECO_BENCH)/$(1)/patched: $(ECO_BENCH_SOURCES) $(foreach eco,$(ECO_BENCH_RTL_$(1)),eco/$(eco)/rtl.patch) \
  $(foreach eco,$(ECO_BENCH_TB_$(1)),eco/$(eco)/tb.patch)
	rm -rf $(ECO_BENCH)/$(1) && mkdir -p $(ECO_BENCH)/$(1)
	cp -r rtl tb $(ECO_BENCH)/$(1)/
	for eco in $(ECO_BENCH_RTL_$(1)); do \
	  patch -s -d $(ECO_BENCH)/$(1)/rtl -p1 --fuzz=0 --no-backup-if-mismatch < eco/$$$$eco/rtl.patch || exit 1; \
	done
	for eco in $(ECO_BENCH_TB_$(1)); do \
	  patch -s -d $(ECO_BENCH)/$(1)/tb -p1 --fuzz=0 --no-backup-if-mismatch < eco/$$$$eco/tb.patch || exit 1; \
	done
	python3 -c "$$$$ECO_BENCH_DESIGN_PY" designs/qm_slice.json $(ECO_BENCH)/$(1) $(ECO_BENCH)/$(1)/design.json
	touch $$@

eco-bench-$(1): $(ECO_BENCH)/$(1)/patched signoff/qm_slice_b0.toml
	$(call ECO_BENCH_CONFIG,$(1))
	$(if $(filter $(1),$(ECO_BENCH_AGAINST)),! )signoff run $(ECO_BENCH)/$(1)/signoff.toml --only design,bench \
	  -j $(ECO_BENCH_CORES) --out $(ECO_BENCH)/$(1)/signoff > $(ECO_BENCH)/$(1)/bench.log 2>&1 \
	  || { tail -20 $(ECO_BENCH)/$(1)/bench.log; exit 1; }
	for log in $(ECO_BENCH)/$(1)/signoff/bench/run.*.log; do \
	  echo "$$$$(basename $$$$log .log): $$$$(grep -E '^BENCH' $$$$log | tail -1)"; \
	  grep -m 3 '^ERROR' $$$$log | sed 's/^/  /'; \
	done
endef
$(foreach variant,$(ECO_BENCH_PASS) $(ECO_BENCH_AGAINST),$(eval $(call eco_bench_rules,$(variant))))

# The top's bench on B0, from the top's design description
eco-bench-top: $(ECO_BENCH)/b0/patched signoff/thika_qm_b0.toml
	mkdir -p $(ECO_BENCH)/top
	signoff run signoff/thika_qm_b0.toml --only design,bench -j $(ECO_BENCH_CORES) --out $(ECO_BENCH)/top/signoff \
	  > $(ECO_BENCH)/top/bench.log 2>&1 || { tail -20 $(ECO_BENCH)/top/bench.log; exit 1; }
	tail -3 $(ECO_BENCH)/top/bench.log

# The committed B0 design descriptions are those of the b0 copy, and tests/cases/b0 holds the
# reference model's cases for B0 that differ from A0's (only ECO 2 changes a case: the read of
# LOSSLESS_DROP in headroom_xoff). B0's design descriptions read the b0 copy while its synthesis
# reads the ECO build's copy (build/qm_slice_b0/rtl): both come from the same patches, and the
# check also finds them equal file by file.
ECO_BENCH_CASES := headroom_xoff
eco-bench-check: $(ECO_BENCH)/b0/patched build/qm_slice_b0/rtl/patched
	diff -r -x patched build/qm_slice_b0/rtl $(ECO_BENCH)/b0/rtl
	mkdir -p $(ECO_BENCH)/check/cases
	python3 -c "$$ECO_BENCH_DESIGN_PY" designs/qm_slice.json $(ECO_BENCH)/b0 $(ECO_BENCH)/check/qm_slice_b0.json
	python3 -c "$$ECO_BENCH_DESIGN_PY" design.json $(ECO_BENCH)/b0 $(ECO_BENCH)/check/thika_qm_b0.json
	diff designs/qm_slice_b0.json $(ECO_BENCH)/check/qm_slice_b0.json
	diff designs/thika_qm_b0.json $(ECO_BENCH)/check/thika_qm_b0.json
	python3 -c 'import sys; sys.path.insert(0, "model"); import gen_cases, qm_model; \
	  gen_cases.ThikaQM = lambda: qm_model.ThikaQM("B0"); \
	  [getattr(gen_cases, name)().save(sys.argv[1]) for name in sys.argv[2:]]' \
	  $(ECO_BENCH)/check/cases $(ECO_BENCH_CASES)
	for name in $(ECO_BENCH_CASES); do \
	  diff tests/cases/b0/$$name.stim $(ECO_BENCH)/check/cases/$$name.stim \
	    && diff tests/cases/b0/$$name.expect $(ECO_BENCH)/check/cases/$$name.expect || exit 1; \
	done
	echo "B0 design descriptions and model cases are up to date"

# B0's function checks at sign-off, as the function target runs them for A0
eco-b0-function: $(ECO_BENCH)/b0/patched
	signoff run signoff/qm_slice_b0.toml --only lock,design,bench,mutants,coverage -j $(ECO_BENCH_CORES) \
	  --out build/signoff/b0-function
