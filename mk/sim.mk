# TOP-LEVEL BENCH
SIM_DIR := $(BUILD)/sim
SIM_RUNS := workload core_reset apb_reset reset_min afd_rotation heavy_flow evict_rate victim_order evict_hog evict_partition registers unlink_cases \
            free_supply_macro free_supply_fill credit_same_cycle free_supply_links free_supply_outage free_supply_empty
SIM_PERIOD_NS := 1.067
SIM_SECONDS := 60
SIM_RTL := rtl/qm_pkg.sv $(filter-out rtl/qm_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/macros/*.v)
SIM_BENCH := model/qm_model.sv tb/qm_tb.sv
SIM_CELLS := tb/cells/kit_cells.v
SIM_FLAGS := --binary --timing -j 2 --top-module qm_tb -Wno-fatal -Wno-lint -Wno-style \
             -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY

.PHONY: sim sim-build sim-cases

sim-build: $(SIM_DIR)/qm_tb

$(SIM_DIR)/qm_tb: $(SIM_RTL) $(SIM_BENCH) $(SIM_CELLS)
	mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) --Mdir $(SIM_DIR)/obj -o ../qm_tb $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build.log; exit 1; }

# A run passes only when it exits cleanly, prints no BENCH FAIL and its last own line is BENCH PASS.
sim: $(SIM_DIR)/qm_tb
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  timeout $(SIM_SECONDS) $(SIM_DIR)/qm_tb +test=$$run +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^[[:space:]]*$$' | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=1; \
	  fi; \
	  printf '%-18s %-4s %6d ms  %s\n' $$run $$verdict $$seconds "$$(grep -m1 'BENCH FAIL' $$log)"; \
	done; \
	grep -h '^FIGURE' $(SIM_DIR)/workload.log; \
	exit $$failed

# BAD RTL CASES
# Each patch breaks a copy of the RTL in a way that the run named before it must catch, so a case passes
# only when that run fails. A patch that no longer applies, or a copy that does not build, fails the case.
SIM_CASES := registers:registers_clamp_and_clear registers:registers_flow_column registers:registers_deep_occupancy victim_order:victim_order_name_pair
SIM_CASE_DIR := $(BUILD)/sim_cases

sim-cases:
	@failed=0; \
	for entry in $(SIM_CASES); do \
	  run=$${entry%%:*}; \
	  name=$${entry#*:}; \
	  dir=$(SIM_CASE_DIR)/$$name; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  cp -r rtl $$dir/rtl; \
	  if ! patch -s -d $$dir -p1 < tests/cases/$$name.patch; then \
	    echo "$$name: patch does not apply"; failed=1; continue; \
	  fi; \
	  if ! verilator $(SIM_FLAGS) --Mdir $$dir/obj -o ../qm_tb $(addprefix $$dir/,$(SIM_RTL)) $(SIM_CELLS) $(SIM_BENCH) > $$dir/build.log 2>&1; then \
	    echo "$$name: patched copy does not build"; failed=1; continue; \
	  fi; \
	  log=$$dir/$$run.log; \
	  timeout $(SIM_SECONDS) $$dir/qm_tb +test=$$run +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^[[:space:]]*$$' | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$$name: run $$run passes on the patched RTL"; failed=1; \
	  else \
	    echo "$$name: run $$run fails as it must: $$(grep -m1 'BENCH FAIL' $$log)"; \
	  fi; \
	done; \
	exit $$failed
