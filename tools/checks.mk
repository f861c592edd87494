# Simulator command lines of the reset check and the scan shift simulation

# Reset check: file list, seed, log, plusargs
xcheck_simulation = $(SIMULATE) sim -f $(1) --top qm_xcheck_tb --seed $(2) -nospecify --threads 4 $(4) > $(3) 2>&1

# The same from a random two-state start of the design instead of unknowns
xcheck_random_simulation = $(SIMULATE) sim -f $(1) --top qm_xcheck_tb --seed $(2) -nospecify --threads 4 \
  --two-state=random:$(2) --two-state-module thika_qm $(4) > $(3) 2>&1

# With the design's own assertions off, so that a planted fault must fail the bench's checks
xcheck_bench_only_simulation = $(SIMULATE) sim -f $(1) --top qm_xcheck_tb --seed $(2) -nospecify --threads 4 \
  --no-assert $(4) > $(3) 2>&1

# The same with every register starting at zero instead of unknown, so that a state left without
# its reset starts at its reset value and only a later core reset can show the fault
xcheck_zero_start_simulation = $(SIMULATE) sim -f $(1) --top qm_xcheck_tb --seed $(2) -nospecify --threads 4 \
  --no-assert --x-initial 0 $(4) > $(3) 2>&1

# Scan shift: file list, log
scan_simulation = $(SIMULATE) sim -f $(1) --top qm_scan_shift_tb --seed 1 -nospecify --threads 4 > $(2) 2>&1
