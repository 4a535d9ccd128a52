# spare cell groups of release 1.2, added to both levels by ECO

SPARE_PNR ?= $(BUILD)/spares/pnr
SPARE_STAGE ?= final
SPARE_LINE_DEF ?= $(SPARE_PNR)/vcatrx_line/$(SPARE_STAGE).def
SPARE_TOP_DEF ?= $(SPARE_PNR)/vcatrx/$(SPARE_STAGE).def
SPARE_LINE_NETLIST ?= $(SPARE_PNR)/vcatrx_line/final.v
SPARE_TOP_NETLIST ?= $(SPARE_PNR)/vcatrx/final.v
SPARE_LINE_LEF ?= $(SPARE_PNR)/vcatrx_line/vcatrx_line.lef
SPARE_DIR ?= $(BUILD)/spare_checks
SPARE_MAX_DISTANCE ?= 200
SPARE_CHAINS ?= 10
SPARE_BAD_FLOP ?=
SPARE_BAD_REGION ?=
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SPARE_OPENROAD = PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_splash

.PHONY: spare-checks spare-trace spare-floorplan spare-reset-tree spare-distance spare-distance-line \
  spare-distance-top spare-hookup spare-hookup-line spare-hookup-top spare-bad-checks spare-bad-checks-line \
  spare-bad-checks-top spare-bad-distance spare-bad-distance-line spare-bad-distance-top

spare_inputs = @for file in $(2); do test -s $$file || { echo "FAIL $(1): $$file is missing"; exit 1; }; done

# checks of the levels with spares
spare-checks: spare-trace spare-floorplan spare-reset-tree spare-distance spare-hookup

spare-trace:
	$(call spare_inputs,spare trace,$(SPARE_TOP_NETLIST) $(SPARE_LINE_NETLIST))
	@mkdir -p $(SPARE_DIR)
	python3 scripts/scan_flush/trace_chains.py --top $(SPARE_TOP_NETLIST) --partition $(SPARE_LINE_NETLIST) \
	  --cells $(CELL_MODELS) $(SRAM_MODELS) --chains $(SPARE_CHAINS) --header $(SPARE_DIR)/chains.svh

spare-floorplan:
	$(call spare_inputs,spare floorplan,$(SPARE_LINE_DEF) $(SPARE_TOP_DEF) $(SPARE_LINE_LEF))
	CHECK_LEVEL=line CHECK_DEF=$(SPARE_LINE_DEF) $(SPARE_OPENROAD) scripts/check_floorplan.tcl
	CHECK_LEVEL=top CHECK_DEF=$(SPARE_TOP_DEF) CHECK_LEFS=$(SPARE_LINE_LEF) $(SPARE_OPENROAD) scripts/check_floorplan.tcl

spare-reset-tree:
	$(call spare_inputs,spare reset tree,$(SPARE_LINE_DEF) $(SPARE_TOP_DEF) $(SPARE_LINE_LEF))
	CHECK_DEF=$(SPARE_LINE_DEF) $(SPARE_OPENROAD) scripts/check_reset_tree.tcl
	CHECK_DEF=$(SPARE_TOP_DEF) CHECK_LEFS=$(SPARE_LINE_LEF) $(SPARE_OPENROAD) scripts/check_reset_tree.tcl

# distance from every logic cell to the nearest group
spare-distance: spare-distance-line spare-distance-top

spare-distance-line:
	$(call spare_inputs,spare distance,$(SPARE_LINE_DEF))
	CHECK_DEF=$(SPARE_LINE_DEF) SPARE_MAX_DISTANCE=$(SPARE_MAX_DISTANCE) $(SPARE_OPENROAD) scripts/spare_distance.tcl

spare-distance-top:
	$(call spare_inputs,spare distance,$(SPARE_TOP_DEF) $(SPARE_LINE_LEF))
	CHECK_DEF=$(SPARE_TOP_DEF) CHECK_LEFS=$(SPARE_LINE_LEF) SPARE_MAX_DISTANCE=$(SPARE_MAX_DISTANCE) \
	  $(SPARE_OPENROAD) scripts/spare_distance.tcl

# clock, reset and scan enable leaves with a free load next to each group
spare-hookup: spare-hookup-line spare-hookup-top

spare-hookup-line:
	$(call spare_inputs,spare hookup,$(SPARE_LINE_DEF))
	@mkdir -p $(SPARE_DIR)
	CHECK_DEF=$(SPARE_LINE_DEF) SPARE_HOOKUP_TABLE=$(SPARE_DIR)/hookup_vcatrx_line.csv \
	  $(SPARE_OPENROAD) scripts/spare_hookup.tcl

spare-hookup-top:
	$(call spare_inputs,spare hookup,$(SPARE_TOP_DEF) $(SPARE_LINE_LEF))
	@mkdir -p $(SPARE_DIR)
	CHECK_DEF=$(SPARE_TOP_DEF) CHECK_LEFS=$(SPARE_LINE_LEF) SPARE_HOOKUP_TABLE=$(SPARE_DIR)/hookup_vcatrx.csv \
	  $(SPARE_OPENROAD) scripts/spare_hookup.tcl

# Bad copies. Each target passes only when every check fails on its copy, and fails in a way that
# names the broken spare, so that a copy that cannot be read does not count.
# $(1) check, $(2) log, $(3) text the failure must name, $(4) command
spare_expect_failure = \
	if $(4) > $(2) 2>&1; then echo "FAIL $(1) passed the bad copy, see $(2)"; status=1; \
	elif ! grep FAIL $(2) | grep -qF "$(3)"; then echo "FAIL $(1) failed for another reason, see $(2)"; status=1; \
	else echo "$(1) failed on the bad copy:"; grep -e FAIL -e 'judged as a flop in use' $(2) | sed 's/^/  /'; fi

# $(1) level, $(2) its DEF, $(3) its extra LEFs, $(4) top netlist, $(5) partition netlist
define spare_bad_level
spare-bad-checks-$(1):
	$$(call spare_inputs,spare bad copy,$(2) $(3) $(4) $(5))
	@set -u; dir=$(SPARE_DIR)/bad_clock_$(1); rm -rf $$$$dir; mkdir -p $$$$dir; \
	CHECK_DEF=$(2) CHECK_LEFS='$(3)' SPARE_BAD_FLOP='$(SPARE_BAD_FLOP)' SPARE_BAD_DEF=$$$$dir/bad.def \
	  SPARE_BAD_DB=$$$$dir/bad.odb $(SPARE_OPENROAD) scripts/spare_bad_clock.tcl > $$$$dir/copy.log 2>&1 \
	  || { grep FAIL $$$$dir/copy.log; echo "FAIL spare bad copy: see $$$$dir/copy.log"; exit 1; }; \
	STAGE_INPUT=$$$$dir/bad.odb NETLIST_OUTPUT=$$$$dir/bad.v $(SPARE_OPENROAD) flow/write_netlist.tcl \
	  > $$$$dir/netlist.log 2>&1 || { echo "FAIL spare bad copy: no netlist, see $$$$dir/netlist.log"; exit 1; }; \
	grep '^moved the clock' $$$$dir/copy.log; \
	flop=$$$$(sed -n 's/^moved the clock of \([^ ]*\) .*/\1/p' $$$$dir/copy.log); \
	top=$(if $(filter top,$(1)),$$$$dir/bad.v,$(4)); line=$(if $(filter line,$(1)),$$$$dir/bad.v,$(5)); \
	status=0; \
	$(call spare_expect_failure,chain trace,$$$$dir/trace.log,$$$$flop,python3 scripts/scan_flush/trace_chains.py \
	  --top $$$$top --partition $$$$line --cells $(CELL_MODELS) $(SRAM_MODELS) --chains $(SPARE_CHAINS) \
	  --header $$$$dir/chains.svh); \
	$(call spare_expect_failure,floorplan check,$$$$dir/floorplan.log,$$$$flop,CHECK_LEVEL=$(1) \
	  CHECK_DEF=$$$$dir/bad.def CHECK_LEFS='$(3)' $(SPARE_OPENROAD) scripts/check_floorplan.tcl); \
	$(call spare_expect_failure,reset tree check,$$$$dir/reset_tree.log,$$$$flop,CHECK_DEF=$$$$dir/bad.def \
	  CHECK_LEFS='$(3)' $(SPARE_OPENROAD) scripts/check_reset_tree.tcl); \
	[ $$$$status -eq 0 ] && echo "spare bad copy of the $(1) level: every check fails on $$$$flop"; \
	exit $$$$status

spare-bad-distance-$(1):
	$$(call spare_inputs,spare bad copy,$(2) $(3))
	@set -u; dir=$(SPARE_DIR)/bad_region_$(1); rm -rf $$$$dir; mkdir -p $$$$dir; \
	CHECK_DEF=$(2) CHECK_LEFS='$(3)' SPARE_REGION='$(SPARE_BAD_REGION)' SPARE_BAD_DEF=$$$$dir/bad.def \
	  $(SPARE_OPENROAD) scripts/spare_bad_region.tcl > $$$$dir/copy.log 2>&1 \
	  || { grep FAIL $$$$dir/copy.log; echo "FAIL spare bad copy: see $$$$dir/copy.log"; exit 1; }; \
	grep '^removed' $$$$dir/copy.log; \
	status=0; \
	$(call spare_expect_failure,spare distance,$$$$dir/distance.log,distance,CHECK_DEF=$$$$dir/bad.def \
	  CHECK_LEFS='$(3)' SPARE_MAX_DISTANCE=$(SPARE_MAX_DISTANCE) $(SPARE_OPENROAD) scripts/spare_distance.tcl); \
	exit $$$$status
endef

$(eval $(call spare_bad_level,line,$(SPARE_LINE_DEF),,$(SPARE_TOP_NETLIST),$(SPARE_LINE_NETLIST)))
$(eval $(call spare_bad_level,top,$(SPARE_TOP_DEF),$(SPARE_LINE_LEF),$(SPARE_TOP_NETLIST),$(SPARE_LINE_NETLIST)))

spare-bad-checks: spare-bad-checks-line spare-bad-checks-top
spare-bad-distance: spare-bad-distance-line spare-bad-distance-top
