# Top-level testbench on Verilator: 'make sim' runs every run, 'make sim RUN=drain' one of them

SIM_DIR := build/sim
SIM_TOP := dpe_tb
SIM_BIN := $(SIM_DIR)/V$(SIM_TOP)
SIM_PERIOD ?= 1.176
SIM_SEED ?= 1
# The sign-off bench takes at most twelve runs, so literal_page and drain_stress run here alone
SIM_RUNS := workload long_match drain merged race cases errors core_reset ctl_reset backpressure resources axil literal_page drain_stress
RUN ?= $(SIM_RUNS)

# The probe package comes before the window model that calls it
SIM_PACKAGES := rtl/dpe_pkg.sv tb/dpe_probe.sv tb/dpe_tb_pkg.sv
SIM_SOURCES := $(SIM_PACKAGES) \
  $(wildcard rtl/models/*.sv) \
  $(filter-out $(SIM_PACKAGES),$(wildcard rtl/*.sv)) \
  $(filter-out $(SIM_PACKAGES),$(wildcard tb/*.sv))

$(SIM_BIN): $(SIM_SOURCES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(SIM_TOP) --Mdir $(SIM_DIR) -j 2 $(SIM_SOURCES) > $(SIM_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(SIM_DIR)/build.log; exit 1)

# A run passes when its last line before the simulator's own report is BENCH PASS and no line says BENCH FAIL
.PHONY: sim
sim: $(SIM_BIN)
	@failed=0; \
	for run in $(RUN); do \
	  log=$(SIM_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_BIN) +test=$$run +seed=$(SIM_SEED) $(SIM_ARGS) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^ *$$' | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-14s PASS %6.1f s  %s\n' $$run $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf '%-14s FAIL %6.1f s  %s\n' $$run $$seconds "$$(grep -m 1 'BENCH FAIL' $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
