# release 1.2: spare groups added by laypnr on the routed partition of 1.0 and the routed top of 1.1

.PHONY: spares spares-line spares-top spares-views spares-handoff

SPARE_FLOW := flow/spares/settings.tcl flow/eco/settings.tcl flow/eco/netlist.tcl flow/eco/placement.tcl

# partition
$(eval $(call pnr_stage,$(SPARE_LINE_PNR),1_place,flow/spares/place.tcl,$(SPARE_FLOW) $(LINE_FLOW),$(LINE_DIR)/final.odb,$(LINE_ENV)))
$(eval $(call pnr_stage,$(SPARE_LINE_PNR),2_route,flow/spares/route.tcl,$(SPARE_FLOW) $(LINE_TIMED),$(SPARE_LINE_PNR)/1_place.odb,$(LINE_ENV)))
$(eval $(call pnr_stage,$(SPARE_LINE_PNR),final,flow/line/final.tcl,$(LINE_TIMED),$(SPARE_LINE_PNR)/2_route.odb,$(LINE_ENV)))

$(SPARE_LINE_PNR)/1_place.def: $(SPARE_LINE_PNR)/1_place.odb ;
$(SPARE_LINE_PNR)/final.def $(SPARE_LINE_PNR)/final.v $(foreach corner,$(LINE_CORNERS),$(SPARE_LINE_PNR)/final_$(corner).spef): $(SPARE_LINE_PNR)/final.odb ;

SPARE_LINE_VIEWS := $(SPARE_LINE_VIEW).lef $(foreach corner,$(LINE_CORNERS),$(SPARE_LINE_VIEW)_$(corner).lib)
SPARE_LINE_VIEW_INPUTS := $(LINE_FLOW) $(PNR_LINE_SDC) $(PNR_SDC_SOURCES) $(SPARE_LINE_PNR)/final.odb
$(eval $(call pnr_view,$(SPARE_LINE_PNR),view_abstract,flow/line/abstract.tcl,$(SPARE_LINE_VIEW).lef,$(LINE_ENV),,$(SPARE_LINE_VIEW_INPUTS),$(SPARE_LINE_VIEW)))
$(foreach corner,$(LINE_CORNERS),$(eval $(call pnr_view,$(SPARE_LINE_PNR),view_$(corner),flow/line/timing_view.tcl,$(SPARE_LINE_VIEW)_$(corner).lib,$(LINE_ENV) CORNER=$(corner),$(SPARE_LINE_PNR)/final_$(corner).spef,$(SPARE_LINE_VIEW_INPUTS),$(SPARE_LINE_VIEW))))

$(eval $(call stream_gds,$(SPARE_LINE_PNR),vcatrx_line,,))

# top, on the ECO top of 1.1, reading the partition by its spare views
SPARE_TOP_ENV := $(subst PARTITION_VIEW=$(abspath $(LINE_VIEW)),PARTITION_VIEW=$(abspath $(SPARE_LINE_VIEW)),$(TOP_ENV))
SPARE_TOP_FLOW := $(filter-out $(LINE_VIEWS),$(TOP_FLOW)) $(SPARE_LINE_VIEWS)
SPARE_TOP_TIMED := $(filter-out $(LINE_VIEWS),$(TOP_TIMED)) $(SPARE_LINE_VIEWS)

$(eval $(call pnr_stage,$(SPARE_TOP_PNR),1_place,flow/spares/place.tcl,$(SPARE_FLOW) $(SPARE_TOP_FLOW),$(ECO_PNR)/final.odb,$(SPARE_TOP_ENV)))
$(eval $(call pnr_stage,$(SPARE_TOP_PNR),2_route,flow/spares/route.tcl,$(SPARE_FLOW) $(SPARE_TOP_TIMED),$(SPARE_TOP_PNR)/1_place.odb,$(SPARE_TOP_ENV)))
$(eval $(call pnr_stage,$(SPARE_TOP_PNR),final,flow/top/final.tcl,$(SPARE_TOP_TIMED),$(SPARE_TOP_PNR)/2_route.odb,$(SPARE_TOP_ENV)))

$(SPARE_TOP_PNR)/1_place.def: $(SPARE_TOP_PNR)/1_place.odb ;
$(SPARE_TOP_PNR)/final.def $(SPARE_TOP_PNR)/final.v $(foreach corner,$(LINE_CORNERS),$(SPARE_TOP_PNR)/final_$(corner).spef): $(SPARE_TOP_PNR)/final.odb ;

SPARE_TOP_VIEWS := $(SPARE_TOP_VIEW).lef $(foreach corner,$(LINE_CORNERS),$(SPARE_TOP_VIEW)_$(corner).lib)
SPARE_TOP_VIEW_INPUTS := $(SPARE_TOP_FLOW) $(PNR_TOP_SDC) $(PNR_SDC_SOURCES) $(SPARE_TOP_PNR)/final.odb
$(eval $(call pnr_view,$(SPARE_TOP_PNR),view_abstract,flow/top/abstract.tcl,$(SPARE_TOP_VIEW).lef,$(SPARE_TOP_ENV),,$(SPARE_TOP_VIEW_INPUTS),$(SPARE_TOP_VIEW)))
$(foreach corner,$(LINE_CORNERS),$(eval $(call pnr_view,$(SPARE_TOP_PNR),view_$(corner),flow/top/timing_view.tcl,$(SPARE_TOP_VIEW)_$(corner).lib,$(SPARE_TOP_ENV) CORNER=$(corner),$(SPARE_TOP_PNR)/final_$(corner).spef,$(SPARE_TOP_VIEW_INPUTS),$(SPARE_TOP_VIEW))))

$(eval $(call stream_gds,$(SPARE_TOP_PNR),vcatrx,$(SPARE_LINE_VIEW).lef,$(SPARE_LINE_PNR)/final.gds))

spares-line: $(SPARE_LINE_PNR)/final.gds $(SPARE_LINE_VIEWS)
spares-top: $(SPARE_TOP_PNR)/final.gds $(SPARE_TOP_VIEWS)
spares-views: $(SPARE_LINE_VIEWS) $(SPARE_TOP_VIEWS)
spares: spares-line spares-top

# hand-off constraints, written like the released ones under the spare levels' folder
SPARE_HANDOFF := $(SPARE_BUILD)/handoff
HANDOFF_DIR := $(SPARE_HANDOFF)
$(eval $(call handoff_sdc,vcatrx_line,$(SPARE_LINE_PNR),func,$(PNR_LINE_SDC),flow/line/libraries.tcl,$(LINE_ENV)))
$(eval $(call handoff_sdc,vcatrx_line,$(SPARE_LINE_PNR),shift,$(PNR_LINE_SHIFT_SDC),flow/line/libraries.tcl,$(LINE_ENV)))
$(eval $(call handoff_sdc,vcatrx,$(SPARE_TOP_PNR),func,$(PNR_TOP_SDC),flow/top/libraries.tcl,$(SPARE_TOP_ENV)))
$(eval $(call handoff_sdc,vcatrx,$(SPARE_TOP_PNR),shift,$(PNR_TOP_SHIFT_SDC),flow/top/libraries.tcl,$(SPARE_TOP_ENV)))
HANDOFF_DIR := $(HANDOFF_DIR_RELEASED)
SPARE_HANDOFF_SDCS := $(foreach level,vcatrx_line vcatrx,$(foreach mode,func shift,$(SPARE_HANDOFF)/$(level)/$(level)_$(mode).sdc))

spares-handoff: spares $(SPARE_HANDOFF_SDCS)
	@set -e; for level in vcatrx_line vcatrx; do \
	  layout=$(SPARE_BUILD)/pnr/$$level; out=$(SPARE_HANDOFF)/$$level; mkdir -p $$out; \
	  cp $$layout/final.gds $$out/$$level.gds; \
	  cp $$layout/final.v $$out/$$level.v; \
	  cp $$layout/$$level.lef $$out/$$level.lef; \
	  for corner in $(LINE_CORNERS); do \
	    cp $$layout/$${level}_$$corner.lib $$out/$${level}_$$corner.lib; \
	    cp $$layout/final_$$corner.spef $$out/$${level}_$$corner.spef; \
	  done; \
	done
	cd $(SPARE_HANDOFF) && find vcatrx_line vcatrx -type f ! -name '*.log' ! -name '*.sum' | sort | xargs sha256sum > MANIFEST.sha256
	@cat $(SPARE_HANDOFF)/MANIFEST.sha256

# readiness trial: a practice metal-only change on each 1.2 level, never released
SPARE_TRIAL := $(SPARE_BUILD)/trial
SPARE_TRIAL_LINE := $(SPARE_TRIAL)/vcatrx_line
SPARE_TRIAL_TOP := $(SPARE_TRIAL)/vcatrx


$(eval $(call pnr_stage,$(SPARE_TRIAL_LINE),1_change,flow/spares/trial.tcl,$(SPARE_FLOW) $(LINE_TIMED),$(SPARE_LINE_PNR)/final.odb,$(LINE_ENV) TRIAL_REGISTERS='u_stage.*'))
$(eval $(call pnr_stage,$(SPARE_TRIAL_LINE),final,flow/line/final.tcl,$(LINE_TIMED),$(SPARE_TRIAL_LINE)/1_change.odb,$(LINE_ENV)))
$(SPARE_TRIAL_LINE)/final.def $(SPARE_TRIAL_LINE)/final.v: $(SPARE_TRIAL_LINE)/final.odb ;
$(eval $(call stream_gds,$(SPARE_TRIAL_LINE),vcatrx_line,,))

$(eval $(call pnr_stage,$(SPARE_TRIAL_TOP),1_change,flow/spares/trial.tcl,$(SPARE_FLOW) $(SPARE_TOP_TIMED),$(SPARE_TOP_PNR)/final.odb,$(SPARE_TOP_ENV) TRIAL_REGISTERS='u_reg_hub.*'))
$(eval $(call pnr_stage,$(SPARE_TRIAL_TOP),final,flow/top/final.tcl,$(SPARE_TOP_TIMED),$(SPARE_TRIAL_TOP)/1_change.odb,$(SPARE_TOP_ENV)))
$(SPARE_TRIAL_TOP)/final.def $(SPARE_TRIAL_TOP)/final.v: $(SPARE_TRIAL_TOP)/final.odb ;
$(eval $(call stream_gds,$(SPARE_TRIAL_TOP),vcatrx,$(SPARE_LINE_VIEW).lef,$(SPARE_LINE_PNR)/final.gds))

.PHONY: spares-trial
spares-trial: $(SPARE_TRIAL_LINE)/final.gds $(SPARE_TRIAL_TOP)/final.gds
