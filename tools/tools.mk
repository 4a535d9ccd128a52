# synthesis with gatesyn and equivalence with eqcheck, included by the top Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH := $(BUILD)/synth
EQ := $(BUILD)/eq

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LINE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/ihp/*.sv)) $(sort $(wildcard rtl/line/*.sv))
TOP_RTL := $(LINE_RTL) $(sort $(wildcard rtl/top/*.sv))
SKY130_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/sky130/*.sv)) $(sort $(wildcard rtl/line/*.sv)) $(sort $(wildcard rtl/top/*.sv))
LINE_SDC := constraints/vcatrx_line_func.sdc constraints/environment.sdc
TOP_SDC := constraints/vcatrx_func.sdc constraints/environment.sdc
STAGE_DEPTHS := 1 2 3

.PHONY: synth synth-depth synth-sky130 synth-counts synth-kits synth-units eq eq-line eq-top

synth: $(SYNTH)/vcatrx_line/vcatrx_line.v $(SYNTH)/vcatrx/vcatrx.v synth-counts synth-kits

# cells, and logic cells without buffers and ties, from the flat cell report
define count_cells
awk '$$3 == "cells" { total = $$1 } \
     NF == 3 && $$1 ~ /^[0-9]+$$/ && $$3 ~ /_(buf|clkbuf)_[0-9]+$$|_tiehi$$|_tielo$$|__conb_1$$/ { support += $$1 } \
     END { if (total == "") exit 1; printf "cells %d\nlogic_cells %d\n", total, total - support }' $(1)/cells.txt > $(1)/counts.txt
endef

# A netlist is made again only when the content of one of its inputs changes: the .sum file beside
# it is rewritten only when the hash of the inputs differs from the one it holds.
# $(1) folder, $(2) level, $(3) kit, $(4) inputs, $(5) STAGE_DEPTH or empty
define synth_rule
$(1)/inputs.sum: synth-force tools/synth.tcl $(4)
	@mkdir -p $(1)
	@{ sha256sum tools/synth.tcl $(4) | sed 's| .*||'; echo "$(2) $(3) $(5)"; } | sha256sum > $$@.new.$$$$$$$$; \
	  cmp -s $$@.new.$$$$$$$$ $$@ && rm -f $$@.new.$$$$$$$$ || mv -f $$@.new.$$$$$$$$ $$@

$(1)/$(2).v: $(1)/inputs.sum
	@rm -f $$@ $(1)/counts.txt
	$(GATESYN) tools/synth.tcl $(2) $(3) $(1) $(5) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	$$(call count_cells,$(1))
endef

.PHONY: synth-force
synth-force:

$(eval $(call synth_rule,$(SYNTH)/vcatrx_line,vcatrx_line,ihp,$(LINE_RTL) $(LINE_SDC),))
$(eval $(call synth_rule,$(SYNTH)/vcatrx,vcatrx,ihp,$(TOP_RTL) $(TOP_SDC),))
$(foreach depth,$(STAGE_DEPTHS),$(eval $(call synth_rule,$(SYNTH)/depth$(depth),vcatrx_line,ihp,$(LINE_RTL) $(LINE_SDC),$(depth))))
$(eval $(call synth_rule,$(SYNTH)/sky130/vcatrx_line,vcatrx_line,sky130,$(SKY130_RTL) $(LINE_SDC),))
$(eval $(call synth_rule,$(SYNTH)/sky130/vcatrx,vcatrx,sky130,$(SKY130_RTL) $(TOP_SDC),))

# STAGE_DEPTH study of the partition
synth-depth: $(foreach depth,$(STAGE_DEPTHS),$(SYNTH)/depth$(depth)/vcatrx_line.v)
	@for depth in $(STAGE_DEPTHS); do printf 'STAGE_DEPTH %s: ' $$depth; paste -sd' ' $(SYNTH)/depth$$depth/counts.txt; done

# sky130 reference netlists
synth-sky130: $(SYNTH)/sky130/vcatrx_line/vcatrx_line.v $(SYNTH)/sky130/vcatrx/vcatrx.v

synth-counts: $(SYNTH)/vcatrx_line/vcatrx_line.v $(SYNTH)/vcatrx/vcatrx.v
	@for level in vcatrx_line vcatrx; do printf '%s: ' $$level; paste -sd' ' $(SYNTH)/$$level/counts.txt; done

# cells and registers of each unit, with the units kept as modules
UNITS := $(SYNTH)/units

$(UNITS)/%.txt: tools/synth_units.tcl scripts/unit_size.py $(TOP_RTL) $(TOP_SDC) $(LINE_SDC)
	@mkdir -p $(UNITS)/$*
	$(GATESYN) tools/synth_units.tcl $* $(UNITS)/$* > $(UNITS)/$*/synth.log 2>&1 || { tail -20 $(UNITS)/$*/synth.log; exit 1; }
	python3 scripts/unit_size.py --top $* --results $(UNITS)/$*/results.txt $(UNITS)/$*/cells.txt $(UNITS)/$*/$*.v > $@.new
	@mv -f $@.new $@

synth-units: $(UNITS)/vcatrx_line.txt $(UNITS)/vcatrx.txt
	@for level in vcatrx_line vcatrx; do echo "$$level"; cat $(UNITS)/$$level.txt; echo; done

# Every netlist must exist, hold cells of its own kit and none of the other.
synth-kits: $(SYNTH)/vcatrx_line/vcatrx_line.v $(SYNTH)/vcatrx/vcatrx.v synth-sky130
	@status=0; \
	for netlist in $(SYNTH)/vcatrx_line/vcatrx_line.v $(SYNTH)/vcatrx/vcatrx.v; do \
	    grep -q 'sg13g2_' $$netlist || { echo "$$netlist: no IHP cell"; status=1; }; \
	    if grep -q 'sky130_' $$netlist; then echo "$$netlist: holds sky130 cells"; status=1; fi; \
	done; \
	for netlist in $(SYNTH)/sky130/vcatrx_line/vcatrx_line.v $(SYNTH)/sky130/vcatrx/vcatrx.v; do \
	    grep -q 'sky130_fd_sc_hd__' $$netlist || { echo "$$netlist: no sky130 cell"; status=1; }; \
	    if grep -q 'sg13g2_\|RM_IHPSG13' $$netlist; then echo "$$netlist: holds IHP cells"; status=1; fi; \
	done; \
	[ $$status -eq 0 ] && echo "kit check passed: no IHP netlist holds a sky130 cell, and no sky130 netlist an IHP cell"; \
	exit $$status

# Equivalence runs in the resolved build folder, because eqcheck refuses paths through a link, with
# its inputs one folder below the folder it runs in. Only exit code 0 counts as a pass.
eq: eq-line eq-top

eq-line: $(SYNTH)/vcatrx_line/vcatrx_line.v
	$(call run_eqcheck,vcatrx_line)

eq-top: $(SYNTH)/vcatrx/vcatrx.v
	$(call run_eqcheck,vcatrx)

define run_eqcheck
@set -e; \
here=$$(realpath $(EQ) 2>/dev/null || { mkdir -p $(EQ); realpath $(EQ); })/$(1); \
rm -rf $$here; mkdir -p $$here/in; \
cp -r $(SYNTH)/$(1)/$(1).v $(SYNTH)/$(1)/reference.v $(SYNTH)/$(1)/reference.v.boxes $(SYNTH)/$(1)/stages $$here/in/; \
sed "s|@PDK_ROOT@|$(PDK_ROOT)|g" tools/eqcheck/$(1).yaml > $$here/job.yaml; \
cd $$here; \
if $(EQCHECK) --config job.yaml > run.log 2>&1; then grep 'Verdict' run.log; else \
    code=$$?; grep 'Verdict' run.log || tail -5 run.log; echo "eqcheck $(1): exit $$code"; exit 1; fi
endef

# The netlist after global placement holds the scan flops and chains. It is compared in functional
# mode (scan_en and scan_mode at 0), with scan_out taken off both the reference and a copy of the
# netlist, since the chains drive it only in shift mode.
PLACED_LINE_DB ?= $(BUILD)/pnr/vcatrx_line/3_gplace.odb

.PHONY: eq-line-placed
eq-line-placed: $(PLACED_LINE_DB) $(SYNTH)/vcatrx_line/vcatrx_line.v
	@set -e; \
	here=$$(realpath $(EQ) 2>/dev/null || { mkdir -p $(EQ); realpath $(EQ); })/vcatrx_line_placed; \
	rm -rf $$here; mkdir -p $$here/in; \
	STAGE_INPUT=$(abspath $(PLACED_LINE_DB)) NETLIST_OUTPUT=$$here/in/placed_full.v \
	  laypnr -exit -no_splash flow/write_netlist.tcl > $$here/write_netlist.log 2>&1; \
	sed -e 's/^\( *output *\[1:0\] *\)scan_out;/  wire [1:0] scan_out;/' \
	    -e '/^module vcatrx_line/,/);/s/\bscan_out\b,\? *//' $$here/in/placed_full.v > $$here/in/placed.v; \
	rm $$here/in/placed_full.v; \
	$(GATESYN) ref --top vcatrx_line --remove-port scan_out \
	  --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
	  -o $$here/in/reference_noscan.v $(LINE_RTL) > $$here/reference.log 2>&1; \
	cp -r $(SYNTH)/vcatrx_line/stages $$here/in/; \
	sed "s|@PDK_ROOT@|$(PDK_ROOT)|g" tools/eqcheck/vcatrx_line_placed.yaml > $$here/job.yaml; \
	cd $$here; \
	if $(EQCHECK) --config job.yaml > run.log 2>&1; then grep 'Verdict' run.log; else \
	    code=$$?; grep 'Verdict' run.log || tail -5 run.log; echo "eqcheck vcatrx_line_placed: exit $$code"; exit 1; fi

# every tool of the flow must be installed; a missing one fails the build
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) laypnr $(EQCHECK) poppy; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
