# four-state runs of the testbench in Poppy, from the file list of the Verilator build
POPPY_DIR ?= $(BUILD)/tb/poppy
POPPY_RUNS ?= $(BENCH_RUNS)

.PHONY: bench-poppy

bench-poppy: $(BENCH_DIR)/bench.f
	@command -v poppy > /dev/null || { echo "poppy is not installed"; exit 1; }
	@mkdir -p $(POPPY_DIR); \
	status=0; \
	for run in $(POPPY_RUNS); do \
		log=$(POPPY_DIR)/$$run.log; \
		start=$$(date +%s.%N); \
		poppy sim -f $(BENCH_DIR)/bench.f --top vcatrx_tb --threads 2 --build-threads 2 \
			+test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e 'Error' -e 'Assertion failed' $$log; then \
			printf '%-14s pass  %6.2f s\n' $$run $$seconds; \
		else \
			printf '%-14s FAIL  %6.2f s  (%s)\n' $$run $$seconds $$log; status=1; \
		fi; \
	done; \
	exit $$status
