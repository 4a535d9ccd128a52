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

.PHONY: synth synth-depth synth-sky130 synth-counts synth-kits eq eq-line eq-top

synth: $(SYNTH)/vcatrx_line/vcatrx_line.v $(SYNTH)/vcatrx/vcatrx.v synth-counts synth-kits

# cells, and logic cells without buffers and ties, from the flat cell report
define count_cells
awk '$$3 == "cells" { total = $$1 } \
     NF == 3 && $$1 ~ /^[0-9]+$$/ && $$3 ~ /_(buf|clkbuf)_[0-9]+$$|_tiehi$$|_tielo$$|__conb_1$$/ { support += $$1 } \
     END { if (total == "") exit 1; printf "cells %d\nlogic_cells %d\n", total, total - support }' $(1)/cells.txt > $(1)/counts.txt
endef

$(SYNTH)/vcatrx_line/vcatrx_line.v: tools/synth.tcl $(LINE_RTL) $(LINE_SDC)
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/counts.txt
	$(GATESYN) tools/synth.tcl vcatrx_line ihp $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(call count_cells,$(@D))

$(SYNTH)/vcatrx/vcatrx.v: tools/synth.tcl $(TOP_RTL) $(TOP_SDC)
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/counts.txt
	$(GATESYN) tools/synth.tcl vcatrx ihp $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(call count_cells,$(@D))

# STAGE_DEPTH study of the partition
synth-depth: $(foreach depth,$(STAGE_DEPTHS),$(SYNTH)/depth$(depth)/vcatrx_line.v)
	@for depth in $(STAGE_DEPTHS); do printf 'STAGE_DEPTH %s: ' $$depth; paste -sd' ' $(SYNTH)/depth$$depth/counts.txt; done

$(SYNTH)/depth%/vcatrx_line.v: tools/synth.tcl $(LINE_RTL) $(LINE_SDC)
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/counts.txt
	$(GATESYN) tools/synth.tcl vcatrx_line ihp $(@D) $* > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(call count_cells,$(@D))

# sky130 reference netlists
synth-sky130: $(SYNTH)/sky130/vcatrx_line/vcatrx_line.v $(SYNTH)/sky130/vcatrx/vcatrx.v

$(SYNTH)/sky130/vcatrx_line/vcatrx_line.v: tools/synth.tcl $(SKY130_RTL) $(LINE_SDC)
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/counts.txt
	$(GATESYN) tools/synth.tcl vcatrx_line sky130 $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(call count_cells,$(@D))

$(SYNTH)/sky130/vcatrx/vcatrx.v: tools/synth.tcl $(SKY130_RTL) $(TOP_SDC)
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/counts.txt
	$(GATESYN) tools/synth.tcl vcatrx sky130 $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(call count_cells,$(@D))

synth-counts: $(SYNTH)/vcatrx_line/vcatrx_line.v $(SYNTH)/vcatrx/vcatrx.v
	@for level in vcatrx_line vcatrx; do printf '%s: ' $$level; paste -sd' ' $(SYNTH)/$$level/counts.txt; done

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
