# sustained workload on the RTL, the IHP netlists and the sky130 reference netlists, in Verilator,
# with the delivered packets of the three runs compared byte for byte

BUILD ?= build
COMPARE_DIR ?= $(BUILD)/sky130_compare
COMPARE_TEST ?= workload
COMPARE_SEED ?= 1
COMPARE_TIMEOUT ?= 900
COMPARE_BUILD_TIMEOUT ?= 1800
COMPARE_THREADS ?= 3
COMPARE_VARIANTS ?= rtl ihp sky130
COMPARE_DEFINES ?=

IHP_LINE_NETLIST ?= $(BUILD)/synth/vcatrx_line/vcatrx_line.v
IHP_TOP_NETLIST ?= $(BUILD)/synth/vcatrx/vcatrx.v
SKY130_LINE_NETLIST ?= $(BUILD)/synth/sky130/vcatrx_line/vcatrx_line.v
SKY130_TOP_NETLIST ?= $(BUILD)/synth/sky130/vcatrx/vcatrx.v

IHP_CELL_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SKY130_CELL_LIBERTY ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SKY130_SRAM_MODEL ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

CAPTURE := scripts/sky130_compare/axis_capture.sv
CLOCK_GATES := scripts/sky130_compare/clock_gates.sv

# sources of each run, with the bench files and the IHP SRAM model as tb/tb.mk lists them
COMPARE_SOURCES_rtl = +define+FUNCTIONAL $(COMPARE_DEFINES) $(BENCH_RTL) $(SRAM_MODELS) $(addprefix -v ,$(CELL_MODELS))
COMPARE_SOURCES_ihp = +define+FUNCTIONAL $(IHP_TOP_NETLIST) $(IHP_LINE_NETLIST) $(SRAM_MODELS) $(CLOCK_GATES) \
	-v $(COMPARE_DIR)/cells/ihp_cells.v
COMPARE_SOURCES_sky130 = $(SKY130_TOP_NETLIST) $(SKY130_LINE_NETLIST) $(COMPARE_DIR)/sky130_sram_quiet.v $(CLOCK_GATES) \
	-v $(COMPARE_DIR)/cells/sky130_cells.v
COMPARE_MODELS_ihp = $(COMPARE_DIR)/cells/ihp_cells.v
COMPARE_MODELS_sky130 = $(COMPARE_DIR)/cells/sky130_cells.v $(COMPARE_DIR)/sky130_sram_quiet.v

# The C++ of a gate-level model is compiled without optimization. At the default level one
# netlist took over 40 minutes to compile, far longer than the run that it saves.
COMPARE_VERILATOR_OPTIONS = --binary --timing --assert $(VERILATOR_WARNINGS) \
	-Wno-UNOPTFLAT -Wno-COMBDLY -Wno-IMPLICIT -Wno-PINMISSING \
	--x-initial unique --x-assign unique --top-module vcatrx_tb -MAKEFLAGS OPT_FAST=-O0

.PHONY: sky130-compare $(addprefix sky130-compare-run-,rtl ihp sky130)

sky130-compare:
	@mkdir -p $(COMPARE_DIR)
	@status=0; \
	for variant in $(COMPARE_VARIANTS); do \
		$(MAKE) --no-print-directory sky130-compare-run-$$variant || status=1; \
	done; \
	python3 scripts/sky130_compare/compare_dumps.py --dir $(COMPARE_DIR) $(COMPARE_VARIANTS) || status=1; \
	exit $$status

# The kits' Verilog cells model each flop as a primitive, and in Verilator such a flop can see
# the new output of the flop ahead of it in the same clock edge. The cells are therefore taken
# from the Liberty functions, which become edge-triggered blocks with nonblocking assignments.
$(COMPARE_DIR)/cells/%_cells.v:
	@mkdir -p $(@D)
	@test -f "$(LIBERTY)" || { echo "FAIL: cell Liberty $(LIBERTY) is missing"; exit 1; }
	@command -v yosys > /dev/null || { echo "FAIL: yosys is not installed"; exit 1; }
	TMPDIR=/tmp yosys -q -p 'read_liberty -ignore_miss_func $(LIBERTY); write_verilog -noattr $@.new' > $(@D)/$*.log 2>&1 \
		|| { echo "FAIL: no cell models from $(LIBERTY), see $(@D)/$*.log"; exit 1; }
	mv $@.new $@

$(COMPARE_DIR)/cells/ihp_cells.v: LIBERTY = $(IHP_CELL_LIBERTY)
$(COMPARE_DIR)/cells/sky130_cells.v: LIBERTY = $(SKY130_CELL_LIBERTY)

# The macro model prints every access unless VERBOSE is 0, which would flood the log with
# millions of lines, so a copy with VERBOSE set to 0 is simulated.
$(COMPARE_DIR)/sky130_sram_quiet.v:
	@mkdir -p $(COMPARE_DIR)
	@test -f $(SKY130_SRAM_MODEL) || { echo "FAIL: sky130 SRAM model $(SKY130_SRAM_MODEL) is missing"; exit 1; }
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $(SKY130_SRAM_MODEL) > $@.new
	@grep -q 'parameter VERBOSE = 0 ;' $@.new || { echo "FAIL: VERBOSE not found in $(SKY130_SRAM_MODEL)"; rm -f $@.new; exit 1; }
	mv $@.new $@

COMPARE_NETLISTS_ihp = $(IHP_TOP_NETLIST) $(IHP_LINE_NETLIST)
COMPARE_NETLISTS_sky130 = $(SKY130_TOP_NETLIST) $(SKY130_LINE_NETLIST)
COMPARE_RTL_ihp = $(TOP_RTL)
COMPARE_RTL_sky130 = $(SKY130_RTL)

# The simulator is built again only when the content of an input changes. Verilator's own make
# must not inherit this one's flags. A netlist older than
# an RTL source is reported but not failed, since the packet comparison finds a change of function.
# $(1) variant
define compare_run_rule
sky130-compare-run-$(1): $$(COMPARE_MODELS_$(1))
	@command -v verilator > /dev/null || { echo "FAIL: verilator is not installed"; exit 1; }
	@test -n "$$(PDK_ROOT)" || { echo "FAIL: PDK_ROOT is not set"; exit 1; }
	@test -n "$$(BENCH_SOURCES)" || { echo "FAIL: no bench sources, tb/tb.mk is not included"; exit 1; }
	@for file in $$(filter-out -v +define+%,$$(COMPARE_SOURCES_$(1))) $$(BENCH_SOURCES) $$(CAPTURE); do \
		test -f $$$$file || { echo "FAIL: $(1): $$$$file is missing"; exit 1; }; \
	done
	@for netlist in $$(COMPARE_NETLISTS_$(1)); do \
		newer=$$$$(find $$(COMPARE_RTL_$(1)) -newer $$$$netlist | head -n 1); \
		test -z "$$$$newer" || echo "note: $(1): $$$$netlist is older than $$$$newer"; \
	done
	@rm -f $$(COMPARE_DIR)/$(1)/delivered.txt $$(COMPARE_DIR)/$(1)/run.log $$(COMPARE_DIR)/$(1)/run.code
	@mkdir -p $$(COMPARE_DIR)/$(1)
	@printf '%s\n' $$(COMPARE_SOURCES_$(1)) $$(BENCH_SOURCES) $$(CAPTURE) > $$(COMPARE_DIR)/$(1)/sources.f
	@sum=$$$$({ echo "$$(COMPARE_VERILATOR_OPTIONS)"; cat $$(COMPARE_DIR)/$(1)/sources.f \
		$$$$(sed -e '/^+/d' -e 's/^-v //' $$(COMPARE_DIR)/$(1)/sources.f); } | sha256sum); \
	if [ -x $$(COMPARE_DIR)/$(1)/obj/vcatrx_tb ] && [ "$$$$sum" = "$$$$(cat $$(COMPARE_DIR)/$(1)/inputs.sum 2> /dev/null)" ]; then \
		echo "$(1): simulator up to date"; \
	else \
		echo "$(1): building the simulator"; rm -f $$(COMPARE_DIR)/$(1)/inputs.sum; \
		MAKEFLAGS= timeout $$(COMPARE_BUILD_TIMEOUT) verilator $$(COMPARE_VERILATOR_OPTIONS) -j $$(COMPARE_THREADS) \
			-Mdir $$(COMPARE_DIR)/$(1)/obj -o vcatrx_tb -f $$(COMPARE_DIR)/$(1)/sources.f \
			> $$(COMPARE_DIR)/$(1)/build.log 2>&1 \
			|| { echo "FAIL: $(1): build failed or timed out, see $$(COMPARE_DIR)/$(1)/build.log"; exit 1; }; \
		echo "$$$$sum" > $$(COMPARE_DIR)/$(1)/inputs.sum; \
	fi
	@echo "$(1): running +test=$$(COMPARE_TEST)"
	@cd $$(COMPARE_DIR)/$(1) && start=$$$$(date +%s); \
	timeout $$(COMPARE_TIMEOUT) obj/vcatrx_tb +test=$$(COMPARE_TEST) +period_ns=$$(BENCH_PERIOD_NS) \
		+capture=delivered.txt +verilator+rand+reset+2 +verilator+seed+$$(COMPARE_SEED) > run.log 2>&1; \
	code=$$$$?; echo $$$$code > run.code; \
	echo "$(1): exit $$$$code after $$$$(( $$$$(date +%s) - start )) s"; \
	test $$$$code -eq 0 || { echo "FAIL: $(1): the run exited with $$$$code (124 is the time-out), see $$(COMPARE_DIR)/$(1)/run.log"; exit 1; }
endef

$(foreach variant,rtl ihp sky130,$(eval $(call compare_run_rule,$(variant))))
