# build results live under build/, a link to a cache folder that is never committed
BUILD ?= build

.PHONY: all test model rtl bench synth place signoff clean

all: test

-include tools/tools.mk
-include tools/pnr.mk
-include tools/sim.mk
-include tools/reset_check.mk
-include tools/scan_flush.mk
-include tools/flat_timing.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include scripts/scripts.mk
-include scripts/sky130_compare/compare.mk

clean:
	rm -rf $(BUILD)/*

# hand-off views of both levels, copied from the routed layouts under one folder with their hashes
.PHONY: handoff
handoff: route $(LINE_VIEWS) $(TOP_VIEWS) $(HANDOFF_SDCS)
	@set -e; for level in vcatrx_line vcatrx; do \
	  layout=$(BUILD)/pnr/$$level; out=$(HANDOFF_DIR)/$$level; mkdir -p $$out; \
	  cp $$layout/final.gds $$out/$$level.gds; \
	  cp $$layout/final.v $$out/$$level.v; \
	  cp $$layout/$$level.lef $$out/$$level.lef; \
	  for corner in $(LINE_CORNERS); do \
	    cp $$layout/$${level}_$$corner.lib $$out/$${level}_$$corner.lib; \
	    cp $$layout/final_$$corner.spef $$out/$${level}_$$corner.spef; \
	  done; \
	done
	cd $(HANDOFF_DIR) && find vcatrx_line vcatrx -type f ! -name '*.log' ! -name '*.sum' | sort | xargs sha256sum > MANIFEST.sha256
	@cat $(HANDOFF_DIR)/MANIFEST.sha256

# continuous integration: function, layout through placement, equivalence and early sign-off
CI_OUT := $(BUILD)/ci
SIGNOFF ?= signoff
PLACEMENT_CHECK = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 CHECK_REPORTS=$(CI_OUT) openroad -exit -no_splash scripts/placement_checks.tcl

.PHONY: ci ci-function ci-function-top ci-function-line ci-layout ci-early

ci: tools-present ci-function ci-layout ci-early

# The function checks of the two levels and the layout steps are independent, so .ci/run
# runs them side by side.
ci-function: ci-function-top ci-function-line

ci-function-top:
	@mkdir -p $(CI_OUT)
	$(SIGNOFF) run signoff/vcatrx.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/vcatrx-function

ci-function-line:
	@mkdir -p $(CI_OUT)
	$(SIGNOFF) run signoff/vcatrx_line.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/vcatrx_line-function

ci-layout: synth place-line placement-check-line floorplan-check-line
	$(MAKE) eq-line-placed

# The top is placed only against the routed partition's views, which CI does not build: its
# early run reads the synthesized netlist, and make signoff checks its placement.
ci-early: ci-layout
	$(SIGNOFF) run signoff/vcatrx_line.toml --early $(BUILD)/pnr/vcatrx_line/3_gplace.def --out $(CI_OUT)/vcatrx_line-early
	$(SIGNOFF) run signoff/vcatrx.toml --early $(BUILD)/synth/vcatrx/vcatrx.v -D line_views=$(BUILD)/ci/no_views \
	  --out $(CI_OUT)/vcatrx-early

# placement checks of the flow's settings and the placed levels
.PHONY: placement-check-line placement-check-top
placement-check-line: $(BUILD)/pnr/vcatrx_line/3_gplace.odb
	@mkdir -p $(CI_OUT)
	CHECK_DEF=$(BUILD)/pnr/vcatrx_line/3_gplace.def CHECK_SDC=constraints/vcatrx_line_func.sdc CHECK_TOP=vcatrx_line \
	  $(PLACEMENT_CHECK)

placement-check-top: $(BUILD)/pnr/vcatrx/3_gplace.odb
	@mkdir -p $(CI_OUT)
	CHECK_DEF=$(BUILD)/pnr/vcatrx/3_gplace.def CHECK_SDC=constraints/vcatrx_func.sdc CHECK_TOP=vcatrx \
	  CHECK_LEFS=$(BUILD)/pnr/vcatrx_line/vcatrx_line.lef CHECK_LIBS=$(BUILD)/pnr/vcatrx_line/vcatrx_line_slow_1p08V_125C.lib \
	  $(PLACEMENT_CHECK)

# every level from a clean checkout to GDS and the hand-off views, then the sign-off of each
# level, the rate check and the project's own checks; every step runs, side by side under make -j,
# each into its own log, and the target fails if any of them failed
SIGNOFF_STEPS := signoff-line signoff-top rate-check flat-timing ir scan-flush reset-check sky130-compare kits \
  drop-buffers reset-tree floorplan
STEP_DIR := $(BUILD)/signoff/steps
step_targets_flat-timing := flat-timing port-skew
step_targets_ir := ir-sum current-density
step_targets_kits := synth-kits layout-kits
step_targets_floorplan := placement-check-line placement-check-top floorplan-check floorplan-check-routed

.PHONY: signoff signoff-build signoff-steps signoff-line signoff-top rate-check $(addprefix step-,$(SIGNOFF_STEPS))

signoff:
	@rm -rf $(STEP_DIR)
	@mkdir -p $(STEP_DIR)
	@$(MAKE) --no-print-directory signoff-build > $(STEP_DIR)/build.log 2>&1 \
	  || { tail -20 $(STEP_DIR)/build.log; echo "FAIL build, see $(STEP_DIR)/build.log"; exit 1; }
	@echo "build: pass"
	@$(MAKE) --no-print-directory signoff-steps
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  verdict=$$(cat $(STEP_DIR)/$$step 2>/dev/null || echo "FAIL (no verdict)"); \
	  printf '%-16s %s\n' $$step "$$verdict"; \
	  case "$$verdict" in pass) ;; *) status=1 ;; esac; \
	done; \
	grep -H '^SIGNOFF ' $(STEP_DIR)/signoff-line.log $(STEP_DIR)/signoff-top.log; \
	exit $$status

signoff-build: synth synth-sky130 route handoff

signoff-steps: $(addprefix step-,$(SIGNOFF_STEPS))

# The top's levels and power items read the partition's whole run, so that run must end first.
step-signoff-top: step-signoff-line

$(addprefix step-,$(SIGNOFF_STEPS)): step-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(or $(step_targets_$*),$*) > $(STEP_DIR)/$*.log 2>&1; \
	then verdict=pass; else verdict=FAIL; fi; \
	echo $$verdict > $(STEP_DIR)/$*; \
	echo "$*: $$verdict in $$(( $$(date +%s) - start )) s, see $(STEP_DIR)/$*.log"

# SIGNOFF OPEN, with every failure on the pending list, exits 0 like SIGNOFF PASS: the summary
# prints each level's verdict line.
signoff-line:
	$(SIGNOFF) run signoff/vcatrx_line.toml --out $(BUILD)/signoff/vcatrx_line-full

signoff-top:
	$(SIGNOFF) run signoff/vcatrx.toml --out $(BUILD)/signoff/vcatrx-full

rate-check:
	scripts/rate_check.sh
