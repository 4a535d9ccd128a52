# the project's own checks on the ECO level, each with its own folder under $(ECO_BUILD)

ECO_CHECK_DIR := $(ECO_BUILD)/checks
ECO_SIGNOFF_CONFIG := signoff/vcatrx_octets_good.toml
ECO_PLACED_STAGE := 2_place

# The checks never build the ECO level, because the stages' rules hash their inputs and could
# start a layout run. The layout, the netlists and the patched copy are read as they are, and a
# missing one fails the check.
# $(1) check, $(2) files
eco_inputs = @for file in $(2); do test -s $$file || { echo "FAIL $(1): $$file is missing"; exit 1; }; done

# patched sources, listed like tb/tb.mk and tools/tools.mk list the released ones
ECO_LINE_RTL = $(foreach level,common ihp line,$(sort $(wildcard $(ECO_SRC)/rtl/$(level)/*.sv)))
ECO_TOP_RTL = $(ECO_LINE_RTL) $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))
ECO_SKY130_RTL = $(foreach level,common sky130 line top,$(sort $(wildcard $(ECO_SRC)/rtl/$(level)/*.sv)))
ECO_BENCH_SOURCES = $(addprefix $(ECO_SRC)/tb/,vcatrx_tb_pkg.sv vcatrx_tb_if.sv vcatrx_test_pkg.sv vcatrx_tb.sv)

include tools/eco_checks.mk

.PHONY: eco-checks eco-check-steps eco-scan-flush eco-reset-check eco-flat-sessions eco-flat-timing eco-port-skew \
  eco-ir-runs eco-ir-sum eco-current-density eco-reset-tree eco-drop-buffers eco-floorplan eco-layout-kits \
  eco-synth-kits eco-sky130-compare

# scan flush
# The chains are also compared with the released netlist's. The chain that the ECO lengthens must
# gain as many flops as the ECO's logic has registers, and the others none, so that a flop lost or
# stitched twice fails even when every chain still shifts.
ECO_SCAN_DIR := $(ECO_BUILD)/scan_flush
ECO_SCAN_CHAIN := 8
ECO_SCAN_FLOPS = $(ECO_REGISTERS)

eco-scan-flush:
	@test -n "$(ECO_SCAN_FLOPS)" || { echo "FAIL scan flush: no register count of the ECO's logic"; exit 1; }
	@$(MAKE) --no-print-directory scan-flush SCAN_TOP_NETLIST=$(ECO_PNR)/final.v SCAN_FLUSH_DIR=$(ECO_SCAN_DIR)
	@mkdir -p $(ECO_SCAN_DIR)/released
	@python3 scripts/scan_flush/trace_chains.py --top $(TOP_DIR)/final.v --partition $(LINE_DIR)/final.v \
	  --cells $(CELL_MODELS) $(SRAM_MODELS) --chains $(SCAN_CHAINS) --header $(ECO_SCAN_DIR)/released/chains.svh \
	  > $(ECO_SCAN_DIR)/released/trace.log 2>&1 \
	  || { echo "FAIL scan flush: no trace of the released netlists, see $(ECO_SCAN_DIR)/released/trace.log"; exit 1; }
	@awk -v chain=$(ECO_SCAN_CHAIN) -v added=$(ECO_SCAN_FLOPS) \
	  'FNR == 1 { file++ } \
	   /^chain [0-9]+: / { number = $$2 + 0; if (number > last) last = number; \
	     for (i = 1; i < NF; i++) if ($$(i + 1) ~ /^flops,?$$/) flops[file, number] = $$i } \
	   END { for (c = 0; c <= last; c++) { \
	       want = flops[1, c] + (c == chain ? added : 0); \
	       verdict = (flops[1, c] != "" && flops[2, c] == want) ? "pass" : "FAIL"; \
	       if (verdict != "pass") bad = 1; \
	       printf "chain %d: %s flops released, %s now, %s expected, %s\n", c, flops[1, c], flops[2, c], want, verdict } \
	     exit bad }' $(ECO_SCAN_DIR)/released/trace.log $(ECO_SCAN_DIR)/trace.log \
	  && echo "scan flush: chain $(ECO_SCAN_CHAIN) holds $(ECO_SCAN_FLOPS) more flops, the others are unchanged" \
	  || { echo "FAIL scan flush: chain lengths differ from the released ones"; exit 1; }

# reset check
# Only the top's runs are made, on the patched RTL and the ECO netlist. The partition is not
# changed by the ECO, so its RTL and netlist runs of release 1.0 stand.
eco-reset-check:
	$(call eco_inputs,reset check,$(ECO_SRC)/inputs.sum $(ECO_PNR)/final.v)
	@$(MAKE) --no-print-directory reset-check RESET_CHECK_DIR=$(ECO_BUILD)/reset_check \
	  RESET_CHECK_RUNS='top-rtl top-netlist' RESET_TOP_RTL='$(ECO_TOP_RTL)' RESET_TOP_NETLIST=$(ECO_PNR)/final.v

# flat timing and port skew
# Both checks read one set of sessions. The sessions target is phony, so the judging makes are
# told to take it as made.
ECO_FLAT = FLAT_DIR=$(ECO_BUILD)/flat_timing FLAT_TOP_LAYOUT=$(ECO_PNR)

eco-flat-sessions:
	$(call eco_inputs,flat timing,$(ECO_PNR)/final.v $(foreach corner,$(LINE_CORNERS),$(ECO_PNR)/final_$(corner).spef))
	@$(MAKE) --no-print-directory flat-sessions $(ECO_FLAT)

eco-flat-timing: eco-flat-sessions
	@$(MAKE) --no-print-directory -o flat-sessions flat-timing $(ECO_FLAT)

eco-port-skew: eco-flat-sessions
	@$(MAKE) --no-print-directory -o flat-sessions port-skew $(ECO_FLAT)

# IR drop and current density
# The top's run reads the ECO's configuration, whose design runs the patched testbench for the
# workload. The partition's run is made again in the ECO's folder, because the budget is shared.
ECO_IR = IR_DIR=$(ECO_BUILD)/ir IR_TOP_LAYOUT=$(ECO_PNR) IR_TOP_CONFIG=$(ECO_SIGNOFF_CONFIG) \
  IR_TOP_INPUTS='$(ECO_PNR)/final.def $(LINE_VIEW).lef $(wildcard $(LINE_VIEW)_*.lib) $(ECO_SIGNOFF_CONFIG) \
  signoff/vcatrx.limits.toml eco/octets_good/vcatrx.json constraints/vcatrx_func.sdc \
  $(ECO_SRC)/constraints/vcatrx_func.sdc $(wildcard $(ECO_SRC)/tb/*.sv)'

eco-ir-runs:
	$(call eco_inputs,ir,$(ECO_SRC)/inputs.sum $(ECO_PNR)/final.def)
	@$(MAKE) --no-print-directory ir-runs $(ECO_IR)

eco-ir-sum: eco-ir-runs
	@$(MAKE) --no-print-directory ir-sum $(ECO_IR)

eco-current-density: eco-ir-runs
	@$(MAKE) --no-print-directory current-density $(ECO_IR)

# reset tree and drop buffers of the routed top
eco-reset-tree:
	$(call eco_inputs,reset tree,$(ECO_PNR)/final.def $(LINE_VIEW).lef)
	CHECK_DEF=$(ECO_PNR)/final.def CHECK_LEFS=$(LINE_VIEW).lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_splash scripts/check_reset_tree.tcl

eco-drop-buffers:
	$(call eco_inputs,drop buffers,$(ECO_PNR)/final.def $(LINE_VIEW).lef)
	CHECK_LEVEL=top CHECK_DEF=$(ECO_PNR)/final.def CHECK_LINE_LEF=$(LINE_VIEW).lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_splash scripts/check_drop_buffers.tcl

# placement and floorplan of the placed and the routed top
ECO_PLACED_DEF = $(or $(wildcard $(ECO_PNR)/$(ECO_PLACED_STAGE).def),$(ECO_CHECK_DIR)/$(ECO_PLACED_STAGE).def)

eco-floorplan: $(if $(wildcard $(ECO_PNR)/$(ECO_PLACED_STAGE).def),,eco-placed-def)
	$(call eco_inputs,floorplan,$(ECO_PLACED_DEF) $(ECO_PNR)/final.def $(LINE_VIEW).lef $(LINE_VIEW)_slow_1p08V_125C.lib)
	@status=0; \
	for def in $(ECO_PLACED_DEF) $(ECO_PNR)/final.def; do \
	  reports=$(ECO_CHECK_DIR)/placement/$$(basename $$def .def); \
	  mkdir -p $$reports; \
	  echo "placement and floorplan of $$def"; \
	  CHECK_DEF=$$def CHECK_SDC=$(PNR_TOP_SDC) CHECK_TOP=vcatrx CHECK_REPORTS=$$reports \
	    CHECK_LEFS=$(LINE_VIEW).lef CHECK_LIBS=$(LINE_VIEW)_slow_1p08V_125C.lib PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -exit -no_splash scripts/placement_checks.tcl || status=1; \
	  CHECK_LEVEL=top CHECK_DEF=$$def CHECK_LEFS=$(LINE_VIEW).lef PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -exit -no_splash scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

# kits of the routed and the synthesized netlists
eco-layout-kits:
	scripts/check_kits.sh $(ECO_PNR)/final.v

eco-synth-kits:
	@status=0; \
	scripts/check_kits.sh $(ECO_TOP_NETLIST) || status=1; \
	netlist=$(ECO_SKY130_NETLIST); \
	if [ ! -s $$netlist ]; then echo "FAIL $$netlist: missing or empty"; status=1; else \
	  grep -q 'sky130_fd_sc_hd__' $$netlist || { echo "FAIL $$netlist: no sky130 cell"; status=1; }; \
	  if grep -q 'sg13g2_\|RM_IHPSG13' $$netlist; then echo "FAIL $$netlist: holds IHP cells"; status=1; fi; \
	fi; \
	[ $$status -eq 0 ] && echo "kit check passed: $$netlist holds sky130 cells and no IHP cell"; \
	exit $$status

# sky130 comparison of the patched RTL, the patched IHP top and its sky130 reference, each with
# the released partition
eco-sky130-compare:
	$(call eco_inputs,sky130 compare,$(ECO_SRC)/inputs.sum $(ECO_TOP_NETLIST) $(ECO_SKY130_NETLIST))
	@$(MAKE) --no-print-directory sky130-compare COMPARE_DIR=$(ECO_BUILD)/sky130_compare \
	  BENCH_RTL='$(ECO_TOP_RTL)' BENCH_SOURCES='$(ECO_BENCH_SOURCES)' \
	  IHP_TOP_NETLIST=$(ECO_TOP_NETLIST) SKY130_TOP_NETLIST=$(ECO_SKY130_NETLIST) \
	  COMPARE_RTL_ihp='$(ECO_TOP_RTL)' COMPARE_RTL_sky130='$(ECO_SKY130_RTL)'

# steps of the sign-off, grouped like the released ones
ECO_SIGNOFF_STEPS := eco-scan-flush eco-reset-check eco-flat-timing eco-ir eco-kits eco-reset-tree \
  eco-drop-buffers eco-floorplan eco-sky130-compare
step_targets_eco-flat-timing := eco-flat-timing eco-port-skew
step_targets_eco-ir := eco-ir-sum eco-current-density
step_targets_eco-kits := eco-synth-kits eco-layout-kits

# Every step runs, each into its own log, and the target fails if any of them failed. Under
# make -j the steps run side by side.
ECO_STEP_DIR := $(ECO_CHECK_DIR)/steps

eco-checks:
	@rm -rf $(ECO_STEP_DIR)
	@mkdir -p $(ECO_STEP_DIR)
	@$(MAKE) --no-print-directory eco-check-steps
	@status=0; for step in $(ECO_SIGNOFF_STEPS); do \
	  verdict=$$(cat $(ECO_STEP_DIR)/$$step 2>/dev/null || echo "FAIL (no verdict)"); \
	  printf '%-20s %s\n' $$step "$$verdict"; \
	  case "$$verdict" in pass) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

eco-check-steps: $(ECO_SIGNOFF_STEPS:eco-%=eco-step-%)

$(ECO_SIGNOFF_STEPS:eco-%=eco-step-%): eco-step-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(or $(step_targets_eco-$*),eco-$*) > $(ECO_STEP_DIR)/eco-$*.log 2>&1; \
	then verdict=pass; else verdict=FAIL; fi; \
	echo $$verdict > $(ECO_STEP_DIR)/eco-$*; \
	echo "eco-$*: $$verdict in $$(( $$(date +%s) - start )) s, see $(ECO_STEP_DIR)/eco-$*.log"
