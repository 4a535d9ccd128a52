# four-state reset check in poppy, RTL and routed netlists of both levels, every register from X
BUILD ?= build
POPPY ?= poppy
RESET_CHECK_DIR ?= $(BUILD)/reset_check
RESET_CHECK_TIMEOUT ?= 300
RESET_CHECK_RUNS ?= line-rtl line-netlist top-rtl top-netlist

RESET_LINE_NETLIST ?= $(BUILD)/pnr/vcatrx_line/final.v
RESET_TOP_NETLIST ?= $(BUILD)/pnr/vcatrx/final.v
RESET_LINE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/ihp/*.sv)) \
	$(sort $(wildcard rtl/line/*.sv))
RESET_TOP_RTL ?= $(RESET_LINE_RTL) $(sort $(wildcard rtl/top/*.sv))
RESET_CHECK_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
RESET_CHECK_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# design sources of each run, netlist runs without specify blocks
reset_check_sources_line-rtl = $(RESET_LINE_RTL)
reset_check_sources_line-netlist = -nospecify $(RESET_LINE_NETLIST)
reset_check_sources_top-rtl = $(RESET_TOP_RTL)
reset_check_sources_top-netlist = -nospecify $(RESET_TOP_NETLIST) $(RESET_LINE_NETLIST)

.PHONY: reset-check

# A run passes only when poppy exits 0, reports no error and the bench's last line is RESET CHECK
# PASS. No option sets a start value, so every register and memory cell starts at X.
reset-check:
	@status=0; \
	command -v $(POPPY) > /dev/null || { echo "FAIL reset-check: $(POPPY) is not installed"; exit 1; }; \
	test -n "$(PDK_ROOT)" || { echo "FAIL reset-check: PDK_ROOT is not set"; exit 1; }; \
	mkdir -p $(RESET_CHECK_DIR); \
	$(foreach run,$(RESET_CHECK_RUNS), \
	printf '%s\n' +define+FUNCTIONAL $(reset_check_sources_$(run)) $(RESET_CHECK_SRAM) \
		$(addprefix -v ,$(RESET_CHECK_CELLS)) scripts/reset_check/reset_check_pkg.sv \
		scripts/reset_check/reset_check_$(firstword $(subst -, ,$(run))).sv > $(RESET_CHECK_DIR)/$(run).f;) \
	for run in $(RESET_CHECK_RUNS); do \
		list=$(RESET_CHECK_DIR)/$$run.f; \
		log=$(RESET_CHECK_DIR)/$$run.log; \
		rm -f $$log; \
		missing=$$(grep -v -e '^+' -e '^-' $$list | while read -r file; do test -f "$$file" || echo "$$file"; done); \
		if [ -n "$$missing" ]; then \
			echo "FAIL reset-check $$run: missing input $$missing"; status=1; continue; \
		fi; \
		start=$$(date +%s.%N); \
		timeout $(RESET_CHECK_TIMEOUT) $(POPPY) sim -f $$list --top reset_check_$${run%%-*} --threads 2 --build-threads 2 \
			> $$log 2>&1; code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		grep -e '^release ' -e 'FAIL' -e '^checked ' $$log; \
		last=$$(tail -n 1 $$log); \
		if [ $$code -eq 124 ]; then \
			echo "FAIL reset-check $$run: timed out after $(RESET_CHECK_TIMEOUT) s ($$log)"; status=1; \
		elif [ $$code -eq 0 ] && [ "$$last" = "RESET CHECK PASS" ] && ! grep -qi -e '^error' -e ': error' $$log; then \
			printf 'reset-check %-13s pass  %6.2f s\n' $$run $$seconds; \
		else \
			grep -i -e '^error' -e ': error' $$log | head -n 20; \
			echo "FAIL reset-check $$run: exit $$code, last line '$$last' ($$log)"; status=1; \
		fi; \
	done; \
	exit $$status
