# FOUR-STATE SIMULATION
# Every entry of tb/runs.txt through Poppy, one compile kept in its cache.

SIM4_DIR := $(BUILD)/sim4
SIM4_SEED ?= 1
SIM4_PERIOD_NS ?= 1.176
SIM4_TIMEOUT ?= 900

.PHONY: sim-4state

sim-4state: $(BUILD)/sim/files.f
	@mkdir -p $(SIM4_DIR)/logs
	@passed=0; failed=0; \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM4_DIR)/logs/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(SIM4_TIMEOUT) poppy sim -f $(BUILD)/sim/files.f --top gairdner_l1d_tb --seed $(SIM4_SEED) \
	    --threads 1 --build-threads 4 --cache $(SIM4_DIR)/cache \
	    $$args +period_ns=$(SIM4_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  last=$$(grep -v -E '^(FIGURE |\s*$$)' $$log | tail -1); \
	  if [ $$code = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%(Error|Fatal)' $$log; then \
	    printf 'PASS %-24s %4d s\n' "$$name" $$(( $$(date +%s) - start )); passed=$$((passed + 1)); \
	  else \
	    printf 'FAIL %-24s %4d s  exit %s, %s\n' "$$name" $$(( $$(date +%s) - start )) $$code \
	      "$$(grep -m1 -E 'ERROR|BENCH FAIL|rror' $$log || echo "last line: $$last")"; failed=$$((failed + 1)); \
	  fi; \
	done < tb/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
