# scan shift through every chain of the routed netlists, in poppy from an unknown start

SCAN_FLUSH_DIR ?= $(or $(BUILD),build)/scan_flush
SCAN_TOP_NETLIST ?= $(or $(BUILD),build)/pnr/vcatrx/final.v
SCAN_LINE_NETLIST ?= $(or $(BUILD),build)/pnr/vcatrx_line/final.v
SCAN_CELL_MODELS ?= $(CELL_MODELS)
SCAN_SRAM_MODELS ?= $(SRAM_MODELS)
SCAN_CHAINS ?= 10
SCAN_FLUSH_TIMEOUT ?= 1200

.PHONY: scan-flush

# The chain table comes from the netlists on every run, so the simulation never uses a length
# that was typed in.
scan-flush:
	@set -u; \
	fail() { echo "FAIL: scan flush: $$*"; exit 1; }; \
	dir=$(SCAN_FLUSH_DIR); \
	mkdir -p $$dir || fail "cannot make $$dir"; \
	rm -f $$dir/chains.svh $$dir/files.f $$dir/trace.log $$dir/sim.log; \
	for tool in python3 poppy timeout; do \
	    command -v $$tool > /dev/null || fail "$$tool is not installed"; \
	done; \
	[ -n "$(strip $(SCAN_CELL_MODELS))" ] || fail "no cell models given"; \
	[ -n "$(strip $(SCAN_SRAM_MODELS))" ] || fail "no SRAM models given"; \
	for file in $(SCAN_TOP_NETLIST) $(SCAN_LINE_NETLIST) $(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS); do \
	    [ -s $$file ] || fail "missing input $$file"; \
	done; \
	python3 scripts/scan_flush/trace_chains.py --top $(SCAN_TOP_NETLIST) --partition $(SCAN_LINE_NETLIST) \
	    --cells $(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS) --chains $(SCAN_CHAINS) \
	    --header $$dir/chains.svh > $$dir/trace.log 2>&1; code=$$?; \
	cat $$dir/trace.log; \
	[ $$code -eq 0 ] && [ -s $$dir/chains.svh ] || fail "chain trace failed (exit $$code), see $$dir/trace.log"; \
	printf '%s\n' +define+FUNCTIONAL +incdir+$$dir scripts/scan_flush/scan_flush_tb.sv \
	    $(SCAN_TOP_NETLIST) $(SCAN_LINE_NETLIST) $(SCAN_SRAM_MODELS) \
	    $(addprefix -v ,$(SCAN_CELL_MODELS)) > $$dir/files.f; \
	timeout $(SCAN_FLUSH_TIMEOUT) poppy sim -f $$dir/files.f --top scan_flush_tb -nospecify \
	    --timescale 1ns/10ps --threads 2 --build-threads 2 > $$dir/sim.log 2>&1; code=$$?; \
	grep -e '^scan flush:' -e '^chain ' -e 'FAIL' -e 'SCAN FLUSH' $$dir/sim.log; \
	[ $$code -ne 124 ] || fail "simulation timed out after $(SCAN_FLUSH_TIMEOUT) s, see $$dir/sim.log"; \
	[ $$code -eq 0 ] || fail "simulation exit $$code, see $$dir/sim.log"; \
	! grep -q -e 'FAIL' -e 'rror' $$dir/sim.log || fail "simulation reports a failure, see $$dir/sim.log"; \
	grep -qx 'SCAN FLUSH PASS' $$dir/sim.log || fail "no pass line in $$dir/sim.log"; \
	passed=$$(grep -c '^chain [0-9]*: .*, pass$$' $$dir/sim.log); \
	[ "$$passed" -eq $(SCAN_CHAINS) ] || fail "$$passed of $(SCAN_CHAINS) chains passed"; \
	echo "scan flush: PASS, $$passed chains"
