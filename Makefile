# Thika-QM build and checks

LEVELS := qm_slice qm_egress thika_qm
SIGNOFF_CORES ?= 4

# The 1 GHz speed grade: revision B0's function on the 900 MHz outlines, as levels of their own
# whose modules keep the 900 MHz names
SPEED_LEVELS := qm_slice_1ghz qm_egress_1ghz thika_qm_1ghz
DESIGN_qm_slice_1ghz := qm_slice
DESIGN_qm_egress_1ghz := qm_egress
DESIGN_thika_qm_1ghz := thika_qm
# The engine keeps the 900 MHz outline with about 1% of area to spare, so it is synthesized for the
# 900 MHz clock, which maps it 127 um2 smaller, and layout closes 1 GHz.
SYNTH_CONSTRAINTS_qm_egress_1ghz := constraints/qm_egress/func.sdc
PARTITION_BUILDS_thika_qm := qm_slice qm_egress
PARTITION_BUILDS_thika_qm_1ghz := qm_slice_1ghz qm_egress_1ghz
design_of = $(or $(DESIGN_$(1)),$(1))

-include tools/tools.mk
-include flow/flow.mk
-include flow/top.mk
-include model/model.mk
-include tests/checks.mk
-include tests/own_checks.mk
-include eco/eco.mk
-include flow/handoff.mk
-include flow/speed.mk
-include tests/speed_checks.mk

.PHONY: all ci ci-checks function early design-json handoff own-checks signoff \
  $(foreach level,$(LEVELS),function-$(level) mutants-$(level) early-$(level))

all: function

design-json:
	python3 scripts/design_json.py
	git diff --exit-code design.json designs/

# Testbench, mutants, coverage, design rules and the lock at every level, each run with its own
# output folder and core count. The mutants run apart from the other checks, because they take
# longest (the top's most of all) and a shared run would queue their build behind the others.
FUNCTION_CHECKS ?= lock,design,bench,coverage
MUTANT_CORES_qm_slice ?= $(SIGNOFF_CORES)
MUTANT_CORES_qm_egress ?= $(SIGNOFF_CORES)
MUTANT_CORES_thika_qm ?= $(SIGNOFF_CORES)
function: $(foreach level,$(LEVELS),mutants-$(level) function-$(level))

define function_rule
function-$(1):
	signoff run signoff/$(1).toml --only $$(FUNCTION_CHECKS) -j $$(SIGNOFF_CORES) --out build/signoff/function/$(1)

mutants-$(1):
	signoff run signoff/$(1).toml --only mutants -j $$(MUTANT_CORES_$(1)) --out build/signoff/function/$(1)-mutants
endef
$(foreach level,$(LEVELS),$(eval $(call function_rule,$(level))))

# Constraints and taps before routing: the slice on its placed DEF, the others on their netlists
EARLY_CORES ?= $(SIGNOFF_CORES)
EARLY_qm_slice := build/qm_slice/globalplace.def
EARLY_qm_egress := build/qm_egress/synth/qm_egress.v
EARLY_thika_qm := build/thika_qm/synth-boxes/thika_qm.v
early: $(foreach level,$(LEVELS),early-$(level))

define early_rule
early-$(1): $$(EARLY_$(1))
	signoff run signoff/$(1).toml --early $$(EARLY_$(1)) -j $$(EARLY_CORES)
endef
$(foreach level,$(LEVELS) $(SPEED_LEVELS),$(eval $(call early_rule,$(level))))

build/qm_slice/globalplace.def: build/qm_slice/globalplace.odb ;

# The continuous-integration run. Its parts are independent, so CI runs them under make -j, the
# mutants first and the top's first of all. design.json is checked before any of them reads it.
ci: design-json
	$(MAKE) --no-print-directory ci-checks

ci-checks: mutants-thika_qm mutants-qm_slice mutants-qm_egress function ci-layout early xcheck own-scripts-faults \
  function-1ghz early-1ghz

# The project's own checks of what the sign-off command does not measure. The scripts read
# the flat timing's logs and the levels' sign-off reports, so they come last.
# Each runs even when one before it fails.
own-checks:
	status=0; \
	for target in flat-timing xcheck scan-shift own-scripts; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Every level of both revisions from a clean checkout to GDS, the whole sign-off of each, the
# project's own checks and the hand-off. The two partitions and B0's slice run side by side at
# 5 cores each. The tops then run one after the other on all 15 cores: a top's sign-off holds
# up to about 14 GB in its own process and as much again in its layout and timing tools, so two
# tops side by side can run out of the machine's 47 GiB. Every step runs even when one before
# it fails, and the target fails at the end if any did. Each step's peak memory goes to
# build/signoff/memory/. `make release` then repeats every configuration with the release bars
# in the same order, into build/release, comparing its figures with the record that `make
# signoff` wrote.
SIGNOFF_JOBS ?= 5
TOP_SIGNOFF_JOBS ?= 15
RELEASE_JOBS ?= 5
TOP_RELEASE_JOBS ?= 15
SIGNOFF_RUNS := qm_slice qm_egress thika_qm qm_slice_b0 thika_qm_b0
SIGNOFF_PARTITIONS := qm_slice qm_egress qm_slice_b0
signoff_jobs = $(if $(filter thika_qm%,$(1)),$(TOP_SIGNOFF_JOBS),$(SIGNOFF_JOBS))
release_jobs = $(if $(filter thika_qm%,$(1)),$(TOP_RELEASE_JOBS),$(RELEASE_JOBS))
measure = mkdir -p $(dir $(1)) && python3 scripts/peak_memory.py --out $(1) --trace $(basename $(1)).trace --

.PHONY: release $(foreach config,$(SIGNOFF_RUNS),signoff-$(config) release-$(config))
$(foreach config,$(SIGNOFF_RUNS),signoff-$(config)):
	mkdir -p build/signoff
	$(call measure,build/signoff/memory/$(@:signoff-%=%).txt) \
	  signoff run signoff/$(@:signoff-%=%).toml -j $(call signoff_jobs,$(@:signoff-%=%)) --record \
	  > build/signoff/$(@:signoff-%=%).log 2>&1; echo $$? > build/signoff/$(@:signoff-%=%).status
	tail -n 1 build/signoff/$(@:signoff-%=%).log
	grep "^peak" build/signoff/memory/$(@:signoff-%=%).txt
signoff-thika_qm: signoff-qm_slice signoff-qm_egress
signoff-qm_slice_b0: eco-bench-copies
signoff-thika_qm_b0: signoff-qm_slice_b0 signoff-qm_egress eco-bench-copies

# In make signoff and make release the tops wait for every partition, and for each other.
ifdef SIGNOFF_WAVES
signoff-thika_qm: signoff-qm_slice_b0
signoff-thika_qm_b0: signoff-thika_qm
release-thika_qm: $(foreach config,$(SIGNOFF_PARTITIONS),release-$(config))
release-thika_qm_b0: release-thika_qm
endif

signoff:
	status=0; \
	$(call measure,build/signoff/memory/build.txt) \
	  $(MAKE) --no-print-directory -j 3 $(foreach level,$(LEVELS),$(level)-handoff) eco-b0 || status=1; \
	$(call measure,build/signoff/memory/build-b0.txt) \
	  $(MAKE) --no-print-directory b0-handoff eco-bench-copies || status=1; \
	$(MAKE) --no-print-directory -j 3 SIGNOFF_WAVES=1 $(foreach config,$(SIGNOFF_RUNS),signoff-$(config)) || status=1; \
	for config in $(SIGNOFF_RUNS); do \
	  test "$$(cat build/signoff/$$config.status)" = 0 || status=1; \
	done; \
	$(call measure,build/signoff/memory/own-checks.txt) \
	  $(MAKE) --no-print-directory -k own-checks flat-timing-b0 xcheck-b0 own-scripts-b0 eco-bench-check eco-patch-faults || status=1; \
	$(call measure,build/signoff/memory/handoff.txt) \
	  $(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

$(foreach config,$(SIGNOFF_RUNS),release-$(config)):
	mkdir -p build/release
	$(call measure,build/release/memory/$(@:release-%=%).txt) \
	  signoff run signoff/$(@:release-%=%).toml -j $(call release_jobs,$(@:release-%=%)) --release --out build/release/$(@:release-%=%) \
	  > build/release/$(@:release-%=%).log 2>&1; echo $$? > build/release/$(@:release-%=%).status
	tail -n 1 build/release/$(@:release-%=%).log
	grep "^peak" build/release/memory/$(@:release-%=%).txt

release:
	status=0; \
	$(MAKE) --no-print-directory -j 3 SIGNOFF_WAVES=1 $(foreach config,$(SIGNOFF_RUNS),release-$(config)) || status=1; \
	for config in $(SIGNOFF_RUNS); do \
	  test "$$(cat build/release/$$config.status)" = 0 || status=1; \
	done; \
	exit $$status

# The 1 GHz speed grade from a clean checkout: every level to GDS with its views, the two
# partitions' whole sign-offs side by side at 7 cores each, then the top's on all 15, which
# reads their runs. Then the speed grade's own checks, the footprint check against the 900 MHz
# abstracts (which the build makes too) and its hand-off. Each step's peak memory goes to
# build/signoff/memory/. Every step runs even when one before it fails.
SIGNOFF_RUNS_1GHZ := qm_slice_1ghz qm_egress_1ghz thika_qm_1ghz
SIGNOFF_JOBS_1GHZ ?= 7
.PHONY: signoff-1ghz $(foreach config,$(SIGNOFF_RUNS_1GHZ),signoff-$(config))
$(foreach config,$(SIGNOFF_RUNS_1GHZ),signoff-$(config)):
	mkdir -p build/signoff
	$(call measure,build/signoff/memory/$(@:signoff-%=%).txt) \
	  signoff run signoff/$(@:signoff-%=%).toml -j $(if $(filter signoff-thika_qm%,$@),$(TOP_SIGNOFF_JOBS),$(SIGNOFF_JOBS_1GHZ)) --record \
	  > build/signoff/$(@:signoff-%=%).log 2>&1; echo $$? > build/signoff/$(@:signoff-%=%).status
	tail -n 1 build/signoff/$(@:signoff-%=%).log
	grep "^peak" build/signoff/memory/$(@:signoff-%=%).txt
signoff-thika_qm_1ghz: signoff-qm_slice_1ghz signoff-qm_egress_1ghz

signoff-1ghz:
	status=0; \
	$(call measure,build/signoff/memory/build-1ghz.txt) \
	  $(MAKE) --no-print-directory -j 3 $(foreach level,$(SPEED_LEVELS),$(level)-handoff) $(foreach level,$(LEVELS),build/$(level)/views/$(level).lef) || status=1; \
	$(MAKE) --no-print-directory -j 2 $(foreach config,$(SIGNOFF_RUNS_1GHZ),signoff-$(config)) || status=1; \
	for config in $(SIGNOFF_RUNS_1GHZ); do \
	  test "$$(cat build/signoff/$$config.status)" = 0 || status=1; \
	done; \
	$(call measure,build/signoff/memory/own-checks-1ghz.txt) \
	  $(MAKE) --no-print-directory -k own-checks-1ghz footprint-1ghz || status=1; \
	$(call measure,build/signoff/memory/handoff-1ghz.txt) \
	  $(MAKE) --no-print-directory handoff-1ghz || status=1; \
	exit $$status

# Release bars of the speed grade: `signoff run --release` on its three configurations in the
# order of make signoff-1ghz (the partitions side by side at 7 cores, then the top on 15), into
# build/release, after make signoff-1ghz and with its record committed. Each run's peak memory
# goes to build/release/memory/.
.PHONY: release-1ghz $(foreach config,$(SIGNOFF_RUNS_1GHZ),release-$(config))
$(foreach config,$(SIGNOFF_RUNS_1GHZ),release-$(config)):
	mkdir -p build/release
	$(call measure,build/release/memory/$(@:release-%=%).txt) \
	  signoff run signoff/$(@:release-%=%).toml -j $(if $(filter release-thika_qm%,$@),$(TOP_RELEASE_JOBS),$(SIGNOFF_JOBS_1GHZ)) --release --out build/release/$(@:release-%=%) \
	  > build/release/$(@:release-%=%).log 2>&1; echo $$? > build/release/$(@:release-%=%).status
	tail -n 1 build/release/$(@:release-%=%).log
	grep "^peak" build/release/memory/$(@:release-%=%).txt
release-thika_qm_1ghz: release-qm_slice_1ghz release-qm_egress_1ghz

release-1ghz:
	status=0; \
	$(MAKE) --no-print-directory -j 2 $(foreach config,$(SIGNOFF_RUNS_1GHZ),release-$(config)) || status=1; \
	for config in $(SIGNOFF_RUNS_1GHZ); do \
	  test "$$(cat build/release/$$config.status)" = 0 || status=1; \
	done; \
	exit $$status