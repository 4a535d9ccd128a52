# release 1.1: synthesis of the patched RTL and of the logic that the ECO adds, by gatesyn, and the
# ECO stages on the released routed top, by laypnr

ECO_SYNTH := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/octets_good_eco/octets_good_eco.v
ECO_LOGIC_SOURCES := $(ECO_SRC)/rtl/top/octet_count.sv eco/octets_good/octets_good_eco.sv
ECO_TOP_NETLIST := $(ECO_SYNTH)/vcatrx/vcatrx.v
ECO_SKY130_NETLIST := $(ECO_SYNTH)/sky130/vcatrx/vcatrx.v

.PHONY: eco eco-synth eco-route eco-views eco-handoff

# The patched copy is made first, so the hashes below read its files.
$(ECO_SYNTH)/octets_good_eco/inputs.sum: synth-force eco-sources tools/synth_eco.tcl constraints/octets_good_eco.sdc constraints/environment.sdc
	@mkdir -p $(dir $@)
	@sha256sum tools/synth_eco.tcl constraints/octets_good_eco.sdc constraints/environment.sdc $(ECO_LOGIC_SOURCES) \
	  | sed 's| .*||' | sha256sum > $@.new.$$$$; \
	  cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@

$(ECO_NETLIST): $(ECO_SYNTH)/octets_good_eco/inputs.sum
	$(GATESYN) tools/synth_eco.tcl $(dir $@) $(ECO_LOGIC_SOURCES) > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }
	@grep -e '^cells' -e '^registers' $(dir $@)results.txt

# The whole patched RTL, by the release's own synthesis script run inside the patched copy: the
# equivalence reference of the ECO level, and the sky130 reference of 1.1.
# $(1) kit, $(2) output folder
define eco_synth_rule
$(2)/inputs.sum: synth-force eco-sources tools/synth.tcl
	@mkdir -p $(2)
	@{ sha256sum tools/synth.tcl | sed 's| .*||'; cd $(ECO_SRC) && find rtl constraints -type f | sort | xargs sha256sum; echo "$(1)"; } \
	  | sha256sum > $$@.new.$$$$$$$$; \
	  cmp -s $$@.new.$$$$$$$$ $$@ && rm -f $$@.new.$$$$$$$$ || mv -f $$@.new.$$$$$$$$ $$@

$(2)/vcatrx.v: $(2)/inputs.sum
	@rm -f $$@ $(2)/counts.txt
	cd $(ECO_SRC) && $(GATESYN) $(CURDIR)/tools/synth.tcl vcatrx $(1) $(abspath $(2)) > $(abspath $(2))/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	$$(call count_cells,$(2))
endef

$(eval $(call eco_synth_rule,ihp,$(ECO_SYNTH)/vcatrx))
$(eval $(call eco_synth_rule,sky130,$(ECO_SYNTH)/sky130/vcatrx))

eco-synth: $(ECO_NETLIST) $(ECO_TOP_NETLIST) $(ECO_SKY130_NETLIST)
	@printf 'patched top: '; paste -sd' ' $(ECO_SYNTH)/vcatrx/counts.txt
	@printf 'patched top, sky130: '; paste -sd' ' $(ECO_SYNTH)/sky130/vcatrx/counts.txt

# ECO stages, on the released top's final database
ECO_FLOW := flow/eco/settings.tcl flow/eco/netlist.tcl flow/eco/placement.tcl flow/top/settings.tcl flow/top/libraries.tcl $(LINE_VIEWS)
ECO_ENV := $(TOP_ENV) ECO_NETLIST=$(abspath $(ECO_NETLIST))

$(eval $(call pnr_stage,$(ECO_PNR),1_merge,flow/eco/merge.tcl,$(ECO_FLOW) $(ECO_NETLIST),$(TOP_DIR)/final.odb,$(ECO_ENV)))
$(eval $(call pnr_stage,$(ECO_PNR),2_place,flow/eco/place.tcl,$(ECO_FLOW),$(ECO_PNR)/1_merge.odb,$(ECO_ENV)))
$(eval $(call pnr_stage,$(ECO_PNR),3_route,flow/eco/route.tcl,$(ECO_FLOW) $(TOP_TIMED),$(ECO_PNR)/2_place.odb,$(ECO_ENV)))
$(eval $(call pnr_stage,$(ECO_PNR),final,flow/top/final.tcl,$(TOP_TIMED),$(ECO_PNR)/3_route.odb,$(ECO_ENV)))

$(ECO_PNR)/final.def $(ECO_PNR)/final.v $(foreach corner,$(LINE_CORNERS),$(ECO_PNR)/final_$(corner).spef): $(ECO_PNR)/final.odb ;

# views of the ECO level, written like the released top's
ECO_VIEW := $(ECO_PNR)/vcatrx
ECO_VIEWS := $(ECO_VIEW).lef $(foreach corner,$(LINE_CORNERS),$(ECO_VIEW)_$(corner).lib)
ECO_VIEW_INPUTS := $(TOP_FLOW) $(PNR_TOP_SDC) $(PNR_SDC_SOURCES) $(ECO_PNR)/final.odb
$(eval $(call pnr_view,$(ECO_PNR),view_abstract,flow/top/abstract.tcl,$(ECO_VIEW).lef,$(TOP_ENV),,$(ECO_VIEW_INPUTS),$(ECO_VIEW)))
$(foreach corner,$(LINE_CORNERS),$(eval $(call pnr_view,$(ECO_PNR),view_$(corner),flow/top/timing_view.tcl,$(ECO_VIEW)_$(corner).lib,$(TOP_ENV) CORNER=$(corner),$(ECO_PNR)/final_$(corner).spef,$(ECO_VIEW_INPUTS),$(ECO_VIEW))))

$(eval $(call stream_gds,$(ECO_PNR),vcatrx,$(LINE_VIEW).lef,$(LINE_DIR)/final.gds))

# The hand-off constraints rule writes under HANDOFF_DIR when it is expanded, so it is expanded
# here with the ECO's folder.
ECO_HANDOFF := $(ECO_BUILD)/handoff
HANDOFF_DIR_RELEASED := $(HANDOFF_DIR)
HANDOFF_DIR := $(ECO_HANDOFF)
$(eval $(call handoff_sdc,vcatrx,$(ECO_PNR),func,$(PNR_TOP_SDC),flow/top/libraries.tcl,$(TOP_ENV)))
$(eval $(call handoff_sdc,vcatrx,$(ECO_PNR),shift,$(PNR_TOP_SHIFT_SDC),flow/top/libraries.tcl,$(TOP_ENV)))
HANDOFF_DIR := $(HANDOFF_DIR_RELEASED)
ECO_HANDOFF_SDCS := $(foreach mode,func shift,$(ECO_HANDOFF)/vcatrx/vcatrx_$(mode).sdc)

eco-route: $(ECO_PNR)/final.gds
eco-views: $(ECO_VIEWS)
eco: eco-synth eco-route eco-views

eco-handoff: eco $(ECO_HANDOFF_SDCS)
	@set -e; out=$(ECO_HANDOFF)/vcatrx; mkdir -p $$out; \
	  cp $(ECO_PNR)/final.gds $$out/vcatrx.gds; \
	  cp $(ECO_PNR)/final.v $$out/vcatrx.v; \
	  cp $(ECO_VIEW).lef $$out/vcatrx.lef; \
	  for corner in $(LINE_CORNERS); do \
	    cp $(ECO_VIEW)_$$corner.lib $$out/vcatrx_$$corner.lib; \
	    cp $(ECO_PNR)/final_$$corner.spef $$out/vcatrx_$$corner.spef; \
	  done
	cd $(ECO_HANDOFF) && find vcatrx -type f ! -name '*.log' ! -name '*.sum' | sort | xargs sha256sum > MANIFEST.sha256
	@cat $(ECO_HANDOFF)/MANIFEST.sha256

# The ECO's routed netlist against the patched RTL, in functional mode. The netlist keeps the
# released synthesis's structure outside the new logic, so that run's stages are the hints.
# scan_out is taken off the reference and off a copy of the netlist, as in eq-line-placed.
ECO_RTL = $(foreach level,common ihp line top,$(sort $(wildcard $(ECO_SRC)/rtl/$(level)/*.sv)))

.PHONY: eq-eco
eq-eco: eco-sources
	@set -e; \
	test -s $(ECO_PNR)/final.v || { echo "FAIL eq-eco: $(ECO_PNR)/final.v is missing"; exit 1; }; \
	here=$$(realpath $(EQ) 2>/dev/null || { mkdir -p $(EQ); realpath $(EQ); })/vcatrx_octets_good; \
	rm -rf $$here; mkdir -p $$here/in; \
	perl -0pe 's/,\s*scan_out\s*\);/);/; s/\boutput\s+\[9:0\]\s+scan_out;/wire [9:0] scan_out;/' \
	  $(ECO_PNR)/final.v > $$here/in/final.v; \
	$(GATESYN) ref --top vcatrx --blackbox vcatrx_line --remove-port scan_out \
	  --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
	  -o $$here/in/reference_noscan.v $(ECO_RTL) > $$here/reference.log 2>&1; \
	cp -r $(SYNTH)/vcatrx/stages $$here/in/; \
	sed "s|@PDK_ROOT@|$(PDK_ROOT)|g" tools/eqcheck/vcatrx_octets_good.yaml > $$here/job.yaml; \
	cd $$here; \
	if $(EQCHECK) --config job.yaml > run.log 2>&1; then grep 'Verdict' run.log; else \
	    code=$$?; grep 'Verdict' run.log || tail -5 run.log; echo "eqcheck vcatrx_octets_good: exit $$code"; exit 1; fi
