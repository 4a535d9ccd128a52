# static IR drop of both levels against their common budget, and DC current density of the grids

SIGNOFF ?= signoff
IR_DIR ?= $(BUILD)/ir
IR_LINE_LAYOUT ?= $(BUILD)/pnr/vcatrx_line
IR_TOP_LAYOUT ?= $(BUILD)/pnr/vcatrx
IR_BUDGET_MV ?= 36
IR_SUPPLY_MV ?= 1200
IR_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
IR_CELL_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
IR_SRAM_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
IR_LINE_LEF ?= $(IR_LINE_LAYOUT)/vcatrx_line.lef
IR_TOP_CONFIG ?= signoff/vcatrx.toml

IR_LINE_INPUTS = $(IR_LINE_LAYOUT)/final.def signoff/vcatrx_line.toml signoff/vcatrx_line.limits.toml \
  designs/vcatrx_line.json constraints/vcatrx_line_func.sdc $(wildcard tb/*.sv)
IR_TOP_INPUTS = $(IR_TOP_LAYOUT)/final.def $(IR_LINE_LEF) $(wildcard $(IR_LINE_LAYOUT)/vcatrx_line_*.lib) \
  $(IR_TOP_CONFIG) signoff/vcatrx.limits.toml designs/vcatrx.json constraints/vcatrx_func.sdc $(wildcard tb/*.sv)

.PHONY: ir-runs ir-sum current-density ir-force

# A run states the DEF it read only when its path lies in the checkout, so a layout given from
# elsewhere is read through a link under the IR folder.
ir_local = $(if $(filter $(CURDIR)/%,$(abspath $(1))),$(patsubst $(CURDIR)/%,%,$(abspath $(1))),$(IR_DIR)/layouts/$(2))
IR_LINE_RUN := $(call ir_local,$(IR_LINE_LAYOUT),vcatrx_line)
IR_TOP_RUN := $(call ir_local,$(IR_TOP_LAYOUT),vcatrx)

# $(1) layout, $(2) path the run reads
define ir_link
	@if [ "$(2)" != "$(patsubst $(CURDIR)/%,%,$(abspath $(1)))" ]; then \
	  mkdir -p $(dir $(2)) && ln -sfn $(abspath $(1)) $(2); fi
endef

ir-force:

# A run is made again only when the content of one of its inputs changes. The layouts are hashed
# rather than named as prerequisites, so that these targets never rebuild a layout.
# $(1) level, $(2) inputs
define ir_inputs
$(IR_DIR)/$(1).sum: ir-force
	@mkdir -p $(IR_DIR)
	@for file in $(2); do test -f $$$$file || { echo "FAIL ir: $$$$file is missing"; exit 1; }; done
	@sha256sum $(2) | sha256sum > $$@.new.$$$$$$$$; \
	  cmp -s $$@.new.$$$$$$$$ $$@ && rm -f $$@.new.$$$$$$$$ || mv -f $$@.new.$$$$$$$$ $$@
endef

$(eval $(call ir_inputs,vcatrx_line,$(IR_LINE_INPUTS)))
$(eval $(call ir_inputs,vcatrx,$(IR_TOP_INPUTS)))

# The run exits 1 when a level misses its own share of the budget; ir_sum.py still reads its
# results, and fails on a run that stopped before the drop was known.
$(IR_DIR)/vcatrx_line/report.json: $(IR_DIR)/vcatrx_line.sum
	@command -v $(SIGNOFF) > /dev/null || { echo "FAIL ir: $(SIGNOFF) is not installed"; exit 1; }
	rm -f $@
	$(call ir_link,$(IR_LINE_LAYOUT),$(IR_LINE_RUN))
	$(SIGNOFF) run signoff/vcatrx_line.toml --only power,ir -D layout=$(IR_LINE_RUN) --out $(IR_DIR)/vcatrx_line \
	  || test -s $@ || { echo "FAIL ir: the run of the partition wrote no report"; exit 1; }

# A run limited to power and ir states no GDS, so the top cannot find the partition's power in it
# and would count each partition at zero. Its power is passed on explicitly.
$(IR_DIR)/vcatrx.toml: $(IR_DIR)/vcatrx_line/report.json
	@python3 -c 'import json, sys; power = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
	  print(f"include = \"$(IR_TOP_CONFIG)\"\n\n[power]\nmacro_mw.vcatrx_line = {power:.4f}")' $< > $@.new \
	  || { rm -f $@.new; echo "FAIL ir: $< gives no power of the partition"; exit 1; }
	@mv -f $@.new $@
	@cat $@

$(IR_DIR)/vcatrx/report.json: $(IR_DIR)/vcatrx.sum $(IR_DIR)/vcatrx.toml
	@command -v $(SIGNOFF) > /dev/null || { echo "FAIL ir: $(SIGNOFF) is not installed"; exit 1; }
	rm -f $@
	$(call ir_link,$(IR_LINE_LAYOUT),$(IR_LINE_RUN))
	$(call ir_link,$(IR_TOP_LAYOUT),$(IR_TOP_RUN))
	$(SIGNOFF) run $(IR_DIR)/vcatrx.toml --only power,ir -D layout=$(IR_TOP_RUN) -D line_views=$(IR_LINE_RUN) \
	  --out $(IR_DIR)/vcatrx || test -s $@ || { echo "FAIL ir: the run of the top wrote no report"; exit 1; }

ir-runs: $(IR_DIR)/vcatrx_line/report.json $(IR_DIR)/vcatrx/report.json

ir-sum: ir-runs
	python3 scripts/ir_sum.py --limit-mv $(IR_BUDGET_MV) --supply-mv $(IR_SUPPLY_MV) \
	  --level $(IR_DIR)/vcatrx_line $(IR_LINE_LAYOUT)/final.def --level $(IR_DIR)/vcatrx $(IR_TOP_LAYOUT)/final.def

current-density: ir-runs
	python3 scripts/current_density.py --technology $(IR_TECH_LEF) --cells $(IR_CELL_LEF) \
	  --macro $(IR_SRAM_LEF) --macro $(IR_LINE_LEF) \
	  --level $(IR_DIR)/vcatrx_line $(IR_LINE_LAYOUT)/final.def --level $(IR_DIR)/vcatrx $(IR_TOP_LAYOUT)/final.def

# the routed levels' resets: trees of buffers with no chain after a branch, and tie cells
.PHONY: reset-tree
reset-tree: $(BUILD)/pnr/vcatrx_line/final.def $(BUILD)/pnr/vcatrx/final.def
	CHECK_DEF=$(BUILD)/pnr/vcatrx_line/final.def PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  openroad -exit -no_splash scripts/check_reset_tree.tcl
	CHECK_DEF=$(BUILD)/pnr/vcatrx/final.def CHECK_LEFS=$(BUILD)/pnr/vcatrx_line/vcatrx_line.lef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 openroad -exit -no_splash scripts/check_reset_tree.tcl
