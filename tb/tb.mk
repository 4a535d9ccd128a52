# testbench build and runs, with BENCH_DEFINES for +define+NAME=VALUE words
BENCH_DIR ?= $(BUILD)/tb
BENCH_DEFINES ?=
BENCH_PERIOD_NS ?= 9.645
BENCH_RUNS ?= workload caught_up core_reset lom_sq delay hdlc reset_edges

BENCH_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/ihp/*.sv)) \
	$(sort $(wildcard rtl/line/*.sv)) $(sort $(wildcard rtl/top/*.sv))
BENCH_SOURCES = tb/vcatrx_tb_pkg.sv tb/vcatrx_tb_if.sv tb/vcatrx_test_pkg.sv tb/vcatrx_tb.sv
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

BENCH_BIN = $(BENCH_DIR)/obj/vcatrx_tb
VERILATOR_WARNINGS = -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-ZERODLY

.PHONY: bench bench-build bench-model bench-probe

$(BENCH_DIR)/bench.f: $(BENCH_RTL) $(BENCH_SOURCES) tb/tb.mk
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@test -f rtl/top/vcatrx.sv || { echo "rtl/top/vcatrx.sv is missing"; exit 1; }
	mkdir -p $(BENCH_DIR)
	printf '%s\n' +define+FUNCTIONAL $(BENCH_DEFINES) $(BENCH_RTL) $(SRAM_MODELS) \
		$(addprefix -v ,$(CELL_MODELS)) $(BENCH_SOURCES) > $@

$(BENCH_BIN): $(BENCH_DIR)/bench.f
	verilator --binary --timing --assert -j 2 $(VERILATOR_WARNINGS) --top-module vcatrx_tb \
		-Mdir $(BENCH_DIR)/obj -o vcatrx_tb -f $(BENCH_DIR)/bench.f

bench-build: $(BENCH_BIN)

# a run passes when its last line of its own is BENCH PASS and nothing failed before it
bench: $(BENCH_BIN)
	@status=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$run.log; \
		start=$$(date +%s.%N); \
		$(BENCH_BIN) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
			printf '%-14s pass  %6.2f s\n' $$run $$seconds; \
		else \
			printf '%-14s FAIL  %6.2f s  (%s)\n' $$run $$seconds $$log; status=1; \
		fi; \
	done; \
	exit $$status

$(BENCH_DIR)/model/vcatrx_model_tb: tb/vcatrx_tb_pkg.sv tb/vcatrx_model_tb.sv
	verilator --binary --timing --assert -j 2 $(VERILATOR_WARNINGS) --top-module vcatrx_model_tb \
		-Mdir $(BENCH_DIR)/model -o vcatrx_model_tb tb/vcatrx_tb_pkg.sv tb/vcatrx_model_tb.sv

# the reference model decoding its own drop bus stimulus, without the design
bench-model: $(BENCH_DIR)/model/vcatrx_model_tb
	$(BENCH_DIR)/model/vcatrx_model_tb > $(BENCH_DIR)/model.log 2>&1; \
	tail -n 3 $(BENCH_DIR)/model.log; \
	test "$$(grep -v '^- ' $(BENCH_DIR)/model.log | tail -n 1)" = "BENCH PASS"

# The hdlc run with a probe bound into reg_hub, which times a clearing write in the cycle of an
# increment exactly. The probe reaches inside the design, so the sign-off bench leaves it out.
bench-probe:
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(BUILD)/tb_probe BENCH_RUNS=hdlc \
	  BENCH_SOURCES='$(BENCH_SOURCES) tb/vcatrx_tb_hub_probe.sv'
