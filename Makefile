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

# continuous integration: function, layout through placement, equivalence and early sign-off
CI_OUT := $(BUILD)/ci
SIGNOFF ?= signoff
PLACEMENT_CHECK = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 CHECK_REPORTS=$(CI_OUT) openroad -exit -no_splash scripts/placement_checks.tcl

.PHONY: ci ci-function ci-layout ci-early

ci: tools-present ci-function ci-layout ci-early

ci-function:
	@mkdir -p $(CI_OUT)
	$(SIGNOFF) run signoff/vcatrx.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/vcatrx-function
	$(SIGNOFF) run signoff/vcatrx_line.toml --only lock,design,bench --out $(CI_OUT)/vcatrx_line-function

ci-layout: synth place
	@mkdir -p $(CI_OUT)
	CHECK_DEF=$(BUILD)/pnr/vcatrx_line/3_gplace.def CHECK_SDC=constraints/vcatrx_line_func.sdc CHECK_TOP=vcatrx_line \
	  $(PLACEMENT_CHECK)
	CHECK_DEF=$(BUILD)/pnr/vcatrx/3_gplace.def CHECK_SDC=constraints/vcatrx_func.sdc CHECK_TOP=vcatrx \
	  CHECK_LEFS=$(BUILD)/pnr/vcatrx_line/vcatrx_line.lef CHECK_LIBS=$(BUILD)/pnr/vcatrx_line/vcatrx_line_slow_1p08V_125C.lib \
	  $(PLACEMENT_CHECK)
	$(MAKE) floorplan-check
	$(MAKE) eq-line-placed

ci-early: ci-layout
	$(SIGNOFF) run signoff/vcatrx_line.toml --early $(BUILD)/pnr/vcatrx_line/3_gplace.def --out $(CI_OUT)/vcatrx_line-early
	$(SIGNOFF) run signoff/vcatrx.toml --early $(BUILD)/pnr/vcatrx/3_gplace.def --out $(CI_OUT)/vcatrx-early

# every level from a clean checkout to GDS, then the sign-off of each level and the project's own
# checks; every step runs, and the target fails if any of them failed
OWN_CHECKS := synth-kits layout-kits scan-flush reset-check drop-buffers flat-timing port-skew \
  ir-sum current-density sky130-compare

.PHONY: signoff
signoff: synth synth-sky130 route
	@status=0; \
	scripts/rate_check.sh || status=1; \
	$(SIGNOFF) run signoff/vcatrx_line.toml --out $(BUILD)/signoff/vcatrx_line-full || status=1; \
	$(SIGNOFF) run signoff/vcatrx.toml --out $(BUILD)/signoff/vcatrx-full || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status
