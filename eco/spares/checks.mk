# the project's own checks on the release 1.2 levels, each with its own folder under $(SPARE_BUILD)

SPARE_CHECK_DIR := $(SPARE_BUILD)/checks
SPARE_LINE_CONFIG := signoff/vcatrx_line_spares.toml
SPARE_TOP_CONFIG := signoff/vcatrx_spares.toml

# The checks never build a level, since the stages' rules hash their inputs and could start a
# layout run. A missing layout fails the check.
spare_inputs = @for file in $(2); do test -s $$file || { echo "FAIL $(1): $$file is missing"; exit 1; }; done

.PHONY: spares-checks spares-check-steps spares-scan-flush spares-reset-check spares-flat-sessions \
  spares-flat-timing spares-port-skew spares-ir-runs spares-ir-sum spares-current-density spares-reset-tree \
  spares-drop-buffers spares-floorplan spares-layout-kits spares-sky130-compare

# scan flush
# Spares join no chain, so every chain must keep the length of the release it was added to.
SPARE_SCAN_DIR := $(SPARE_BUILD)/scan_flush

spares-scan-flush:
	$(call spare_inputs,scan flush,$(SPARE_TOP_PNR)/final.v $(SPARE_LINE_PNR)/final.v $(ECO_PNR)/final.v $(LINE_DIR)/final.v)
	@$(MAKE) --no-print-directory scan-flush SCAN_TOP_NETLIST=$(SPARE_TOP_PNR)/final.v \
	  SCAN_LINE_NETLIST=$(SPARE_LINE_PNR)/final.v SCAN_FLUSH_DIR=$(SPARE_SCAN_DIR)
	@mkdir -p $(SPARE_SCAN_DIR)/released
	@python3 scripts/scan_flush/trace_chains.py --top $(ECO_PNR)/final.v --partition $(LINE_DIR)/final.v \
	  --cells $(CELL_MODELS) $(SRAM_MODELS) --chains $(SCAN_CHAINS) --header $(SPARE_SCAN_DIR)/released/chains.svh \
	  > $(SPARE_SCAN_DIR)/released/trace.log 2>&1 \
	  || { echo "FAIL scan flush: no trace of the release 1.1 netlists, see $(SPARE_SCAN_DIR)/released/trace.log"; exit 1; }
	@awk 'FNR == 1 { file++ } \
	   /^chain [0-9]+: / { number = $$2 + 0; if (number > last) last = number; \
	     for (i = 1; i < NF; i++) if ($$(i + 1) ~ /^flops,?$$/) flops[file, number] = $$i } \
	   END { for (c = 0; c <= last; c++) { \
	       verdict = (flops[1, c] != "" && flops[2, c] == flops[1, c]) ? "pass" : "FAIL"; \
	       if (verdict != "pass") bad = 1; \
	       printf "chain %d: %s flops in release 1.1, %s now, %s\n", c, flops[1, c], flops[2, c], verdict } \
	     exit bad }' $(SPARE_SCAN_DIR)/released/trace.log $(SPARE_SCAN_DIR)/trace.log \
	  && echo "scan flush: every chain keeps its release 1.1 length" \
	  || { echo "FAIL scan flush: chain lengths differ from release 1.1"; exit 1; }

# reset check on both routed netlists; the RTL is that of release 1.1, whose runs stand
spares-reset-check:
	$(call spare_inputs,reset check,$(ECO_SRC)/inputs.sum $(SPARE_TOP_PNR)/final.v $(SPARE_LINE_PNR)/final.v)
	@$(MAKE) --no-print-directory reset-check RESET_CHECK_DIR=$(SPARE_BUILD)/reset_check \
	  RESET_CHECK_RUNS='line-netlist top-netlist' RESET_LINE_NETLIST=$(SPARE_LINE_PNR)/final.v \
	  RESET_TOP_RTL='$(ECO_TOP_RTL)' RESET_TOP_NETLIST=$(SPARE_TOP_PNR)/final.v

# flat timing and port skew, from one set of sessions
SPARE_FLAT = FLAT_DIR=$(SPARE_BUILD)/flat_timing FLAT_TOP_LAYOUT=$(SPARE_TOP_PNR) FLAT_LINE_LAYOUT=$(SPARE_LINE_PNR)

spares-flat-sessions:
	$(call spare_inputs,flat timing,$(foreach level,$(SPARE_TOP_PNR) $(SPARE_LINE_PNR),$(level)/final.v $(foreach corner,$(LINE_CORNERS),$(level)/final_$(corner).spef)))
	@$(MAKE) --no-print-directory flat-sessions $(SPARE_FLAT)

spares-flat-timing: spares-flat-sessions
	@$(MAKE) --no-print-directory -o flat-sessions flat-timing $(SPARE_FLAT)

spares-port-skew: spares-flat-sessions
	@$(MAKE) --no-print-directory -o flat-sessions port-skew $(SPARE_FLAT)

# IR drop and current density of both levels against their common budget
SPARE_IR = IR_DIR=$(SPARE_BUILD)/ir IR_LINE_LAYOUT=$(SPARE_LINE_PNR) IR_TOP_LAYOUT=$(SPARE_TOP_PNR) \
  IR_TOP_CONFIG=$(SPARE_TOP_CONFIG) \
  IR_TOP_INPUTS='$(SPARE_TOP_PNR)/final.def $(SPARE_LINE_VIEW).lef $(wildcard $(SPARE_LINE_VIEW)_*.lib) $(SPARE_TOP_CONFIG) \
  signoff/vcatrx.limits.toml eco/octets_good/vcatrx.json constraints/vcatrx_func.sdc \
  $(ECO_SRC)/constraints/vcatrx_func.sdc $(wildcard $(ECO_SRC)/tb/*.sv)'

spares-ir-runs:
	$(call spare_inputs,ir,$(ECO_SRC)/inputs.sum $(SPARE_TOP_PNR)/final.def $(SPARE_LINE_PNR)/final.def)
	@$(MAKE) --no-print-directory ir-runs $(SPARE_IR)

spares-ir-sum: spares-ir-runs
	@$(MAKE) --no-print-directory ir-sum $(SPARE_IR)

spares-current-density: spares-ir-runs
	@$(MAKE) --no-print-directory current-density $(SPARE_IR)

# reset trees and drop buffers of both routed levels
spares-reset-tree:
	$(call spare_inputs,reset tree,$(SPARE_LINE_PNR)/final.def $(SPARE_TOP_PNR)/final.def $(SPARE_LINE_VIEW).lef)
	CHECK_DEF=$(SPARE_LINE_PNR)/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_splash scripts/check_reset_tree.tcl
	CHECK_DEF=$(SPARE_TOP_PNR)/final.def CHECK_LEFS=$(SPARE_LINE_VIEW).lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_splash scripts/check_reset_tree.tcl

spares-drop-buffers:
	$(call spare_inputs,drop buffers,$(SPARE_LINE_PNR)/final.def $(SPARE_TOP_PNR)/final.def $(SPARE_LINE_VIEW).lef)
	CHECK_LEVEL=line CHECK_DEF=$(SPARE_LINE_PNR)/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_splash scripts/check_drop_buffers.tcl
	CHECK_LEVEL=top CHECK_DEF=$(SPARE_TOP_PNR)/final.def CHECK_LINE_LEF=$(SPARE_LINE_VIEW).lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_splash scripts/check_drop_buffers.tcl

# placement and floorplan of both levels, placed and routed
spares-floorplan:
	$(call spare_inputs,floorplan,$(foreach level,$(SPARE_LINE_PNR) $(SPARE_TOP_PNR),$(level)/1_place.def $(level)/final.def) $(SPARE_LINE_VIEW).lef $(SPARE_LINE_VIEW)_slow_1p08V_125C.lib)
	@status=0; \
	for def in $(SPARE_LINE_PNR)/1_place.def $(SPARE_LINE_PNR)/final.def; do \
	  reports=$(SPARE_CHECK_DIR)/placement/vcatrx_line_$$(basename $$def .def); mkdir -p $$reports; \
	  echo "placement and floorplan of $$def"; \
	  CHECK_DEF=$$def CHECK_SDC=$(PNR_LINE_SDC) CHECK_TOP=vcatrx_line CHECK_REPORTS=$$reports PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -exit -no_splash scripts/placement_checks.tcl || status=1; \
	  CHECK_LEVEL=line CHECK_DEF=$$def PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -exit -no_splash scripts/check_floorplan.tcl || status=1; \
	done; \
	for def in $(SPARE_TOP_PNR)/1_place.def $(SPARE_TOP_PNR)/final.def; do \
	  reports=$(SPARE_CHECK_DIR)/placement/vcatrx_$$(basename $$def .def); mkdir -p $$reports; \
	  echo "placement and floorplan of $$def"; \
	  CHECK_DEF=$$def CHECK_SDC=$(PNR_TOP_SDC) CHECK_TOP=vcatrx CHECK_REPORTS=$$reports \
	    CHECK_LEFS=$(SPARE_LINE_VIEW).lef CHECK_LIBS=$(SPARE_LINE_VIEW)_slow_1p08V_125C.lib PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -exit -no_splash scripts/placement_checks.tcl || status=1; \
	  CHECK_LEVEL=top CHECK_DEF=$$def CHECK_LEFS=$(SPARE_LINE_VIEW).lef PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -exit -no_splash scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

spares-layout-kits:
	scripts/check_kits.sh $(SPARE_LINE_PNR)/final.v $(SPARE_TOP_PNR)/final.v

# sky130 comparison of the patched RTL, the routed 1.2 netlists and the 1.1 sky130 reference
spares-sky130-compare:
	$(call spare_inputs,sky130 compare,$(ECO_SRC)/inputs.sum $(SPARE_TOP_PNR)/final.v $(SPARE_LINE_PNR)/final.v $(ECO_SKY130_NETLIST))
	@$(MAKE) --no-print-directory sky130-compare COMPARE_DIR=$(SPARE_BUILD)/sky130_compare \
	  BENCH_RTL='$(ECO_TOP_RTL)' BENCH_SOURCES='$(ECO_BENCH_SOURCES)' \
	  IHP_TOP_NETLIST=$(SPARE_TOP_PNR)/final.v IHP_LINE_NETLIST=$(SPARE_LINE_PNR)/final.v \
	  SKY130_TOP_NETLIST=$(ECO_SKY130_NETLIST) \
	  COMPARE_RTL_ihp='$(ECO_TOP_RTL)' COMPARE_RTL_sky130='$(ECO_SKY130_RTL)'

# steps, grouped like the released ones
SPARE_SIGNOFF_STEPS := spares-scan-flush spares-reset-check spares-flat-timing spares-ir spares-reset-tree \
  spares-drop-buffers spares-floorplan spares-layout-kits spares-sky130-compare spares-distance spares-hookup
step_targets_spares-flat-timing := spares-flat-timing spares-port-skew
step_targets_spares-ir := spares-ir-sum spares-current-density
step_targets_spares-distance := spare-distance
step_targets_spares-hookup := spare-hookup

SPARE_STEP_DIR := $(SPARE_CHECK_DIR)/steps

spares-checks:
	@rm -rf $(SPARE_STEP_DIR)
	@mkdir -p $(SPARE_STEP_DIR)
	@$(MAKE) --no-print-directory spares-check-steps
	@status=0; for step in $(SPARE_SIGNOFF_STEPS); do \
	  verdict=$$(cat $(SPARE_STEP_DIR)/$$step 2>/dev/null || echo "FAIL (no verdict)"); \
	  printf '%-22s %s\n' $$step "$$verdict"; \
	  case "$$verdict" in pass) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

spares-check-steps: $(SPARE_SIGNOFF_STEPS:spares-%=spares-step-%)

$(SPARE_SIGNOFF_STEPS:spares-%=spares-step-%): spares-step-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(or $(step_targets_spares-$*),spares-$*) > $(SPARE_STEP_DIR)/spares-$*.log 2>&1; \
	then verdict=pass; else verdict=FAIL; fi; \
	echo $$verdict > $(SPARE_STEP_DIR)/spares-$*; \
	echo "spares-$*: $$verdict in $$(( $$(date +%s) - start )) s, see $(SPARE_STEP_DIR)/spares-$*.log"

# routed DEF files of releases 1.0 and 1.1 against the hashes recorded when they were released
RELEASE_DEFS := runs/release_defs.sha256
RELEASE_DEF_ROOT ?= $(BUILD)

.PHONY: release-defs release-defs-bad
release-defs:
	@test -s $(RELEASE_DEFS) || { echo "FAIL release DEFs: $(RELEASE_DEFS) is missing"; exit 1; }
	@cd $(RELEASE_DEF_ROOT) && sha256sum --check --strict $(CURDIR)/$(RELEASE_DEFS) \
	  || { echo "FAIL release DEFs: a routed DEF of release 1.0 or 1.1 differs from its recorded hash"; exit 1; }

# The check must fail on a copy in which one DEF has a changed line.
release-defs-bad:
	@rm -rf $(SPARE_CHECK_DIR)/release_defs_bad
	@mkdir -p $(SPARE_CHECK_DIR)/release_defs_bad
	@cd $(SPARE_CHECK_DIR)/release_defs_bad && awk '{ print $$2 }' $(CURDIR)/$(RELEASE_DEFS) | while read def; do \
	  mkdir -p $$(dirname $$def); cp $(abspath $(BUILD))/$$def $$def; done
	@sed -i '0,/^DESIGN /s/^DESIGN \(.*\) ;/DESIGN \1_copy ;/' $(SPARE_CHECK_DIR)/release_defs_bad/pnr/vcatrx/final.def
	@if $(MAKE) --no-print-directory release-defs RELEASE_DEF_ROOT=$(abspath $(SPARE_CHECK_DIR)/release_defs_bad); then \
	  echo "FAIL release DEFs: the check passed a changed DEF"; exit 1; \
	else echo "release DEFs: the check failed on the changed copy, as it must"; fi

# The flat check leaves out an unclocked spare flop only while it is idle. It must fail on a copy
# of the partition netlist in which one spare flop's D is on a released net.
SPARE_FLAT_BAD := $(SPARE_CHECK_DIR)/flat_bad

.PHONY: spares-flat-bad
spares-flat-bad:
	$(call spare_inputs,flat timing bad copy,$(SPARE_LINE_PNR)/final.v $(SPARE_TOP_PNR)/final.v)
	@rm -rf $(SPARE_FLAT_BAD)
	@mkdir -p $(SPARE_FLAT_BAD)
	@perl -0pe 's/(sg13g2_sdfrbp_1 spare_00_flop_0 \([^;]*?)\.D\(spare_00_tielo_net_0\)/$$1.D(scan_en)/s' \
	  $(SPARE_LINE_PNR)/final.v > $(SPARE_FLAT_BAD)/vcatrx_line.v
	@! cmp -s $(SPARE_LINE_PNR)/final.v $(SPARE_FLAT_BAD)/vcatrx_line.v || { echo "FAIL flat timing bad copy: no change made"; exit 1; }
	@if $(MAKE) --no-print-directory flat-timing $(SPARE_FLAT) FLAT_DIR=$(SPARE_FLAT_BAD)/run FLAT_MODES=func \
	    FLAT_CORNERS=slow_1p08V_125C FLAT_LINE_NETLIST=$(SPARE_FLAT_BAD)/vcatrx_line.v > $(SPARE_FLAT_BAD)/run.log 2>&1; then \
	  echo "FAIL flat timing passed the bad copy, see $(SPARE_FLAT_BAD)/run.log"; exit 1; \
	elif ! grep -q 'spare_00_flop_0/CLK' $(SPARE_FLAT_BAD)/run/func_slow_1p08V_125C/check_setup_findings.txt; then \
	  echo "FAIL flat timing failed the bad copy for another reason, see $(SPARE_FLAT_BAD)/run.log"; exit 1; \
	else echo "flat timing failed on the bad copy:"; grep -e FAIL -e exempted $(SPARE_FLAT_BAD)/run.log | sed 's/^/  /'; fi

# the free-load lists of release 1.2, kept in doc/spares/ for metal-only changes
.PHONY: spares-hookup-doc
spares-hookup-doc: spare-hookup
	@mkdir -p doc/spares
	@for level in vcatrx_line vcatrx; do \
	  { echo "# generated by scripts/spare_hookup.tcl (make spare-hookup) from the routed release 1.2 $$level"; \
	    cat $(SPARE_DIR)/hookup_$$level.csv; } > doc/spares/hookup_$$level.csv; \
	done
	@wc -l doc/spares/hookup_*.csv
