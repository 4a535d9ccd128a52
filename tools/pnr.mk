# layout stages of both levels, run by laypnr, streamed to GDS by KLayout

PNR_DIR := $(BUILD)/pnr
PNR_THREADS := 8
PNR := laypnr -exit -no_splash -threads $(PNR_THREADS)
KLAYOUT ?= klayout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELL := RM_IHPSG13_1P_1024x32_c2_bm_bist

PNR_LINE_NETLIST ?= $(BUILD)/synth/vcatrx_line/vcatrx_line.v
PNR_LINE_SDC ?= constraints/vcatrx_line_func.sdc
PNR_LINE_SHIFT_SDC ?= constraints/vcatrx_line_shift.sdc
PNR_TOP_NETLIST ?= $(BUILD)/synth/vcatrx/vcatrx.v
PNR_TOP_SDC ?= constraints/vcatrx_func.sdc
PNR_TOP_SHIFT_SDC ?= constraints/vcatrx_shift.sdc
PNR_SDC_SOURCES := constraints/environment.sdc

LINE_DIR := $(PNR_DIR)/vcatrx_line
TOP_DIR := $(PNR_DIR)/vcatrx
LINE_VIEW := $(LINE_DIR)/vcatrx_line
LINE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LINE_VIEWS := $(LINE_VIEW).lef $(foreach corner,$(LINE_CORNERS),$(LINE_VIEW)_$(corner).lib)
TOP_VIEW := $(TOP_DIR)/vcatrx
TOP_VIEWS := $(TOP_VIEW).lef $(foreach corner,$(LINE_CORNERS),$(TOP_VIEW)_$(corner).lib)
LINE_FLOW := flow/line/settings.tcl flow/line/libraries.tcl flow/line/modes.tcl flow/line/load.tcl flow/line/parasitics.tcl
TOP_FLOW := flow/top/settings.tcl flow/top/libraries.tcl flow/line/modes.tcl flow/line/parasitics.tcl flow/top/load.tcl $(LINE_VIEWS)

export PLATFORM_DIR
export NUM_CORES := $(PNR_THREADS)

.PHONY: place place-line place-top route route-line route-top line-views top-views gds handoff \
  floorplan-check floorplan-check-line floorplan-check-top \
  floorplan-check-routed floorplan-check-line-routed floorplan-check-top-routed drop-buffers layout-kits layout-pictures pnr-force

place: place-line place-top
place-line: $(LINE_DIR)/4_dplace.odb
place-top: $(TOP_DIR)/4_dplace.odb
route: route-line route-top
route-line: $(LINE_DIR)/final.gds $(LINE_VIEWS)
route-top: $(TOP_DIR)/final.gds
line-views: $(LINE_VIEWS)
top-views: $(TOP_VIEWS)
gds: $(LINE_DIR)/final.gds $(TOP_DIR)/final.gds

# A stage runs again only when the content of one of its inputs or its environment changes: the
# .sum file is rewritten only when the hash of these differs from the one it holds.
# Every input is also a prerequisite, so a missing one stops make.
# $(1) folder, $(2) stage, $(3) script, $(4) inputs, $(5) input database, $(6) environment
define pnr_stage
$(1)/$(2).sum: pnr-force $(3) $(4) $(5)
	@mkdir -p $(1)
	@{ sha256sum $(3) $(4) $(5); echo "$(subst $(CURDIR)/,,$(6))" | sha256sum; } | sed 's| .*||' > $$@.new.$$$$$$$$; \
	  cmp -s $$@.new.$$$$$$$$ $$@ && rm -f $$@.new.$$$$$$$$ || mv -f $$@.new.$$$$$$$$ $$@

$(1)/$(2).odb: $(1)/$(2).sum
	$(6) STAGE_INPUT=$(abspath $(5)) STAGE_OUTPUT=$(abspath $(1)/$(2)) REPORTS_DIR=$(abspath $(1)) \
	  $(PNR) -log $(1)/$(2).log $(3)
endef

# Options of laypnr's own. Its tree builder spends skew on timing unless -max_skew bounds it, and
# its repair_design leaves the nets of ports under case analysis (the scan controls in functional
# mode) unbuffered unless -case_ports is given.
LINE_TOOL_OPTIONS := CTS_OPTIONS='-max_skew 0.15' REPAIR_DESIGN_OPTIONS=-case_ports
TOP_TOOL_OPTIONS := CTS_OPTIONS='-max_skew 0.2' REPAIR_DESIGN_OPTIONS=-case_ports

LINE_ENV := DESIGN_NAME=vcatrx_line SYNTH_NETLIST=$(abspath $(PNR_LINE_NETLIST)) SDC_FILE=$(abspath $(PNR_LINE_SDC)) \
  SHIFT_SDC_FILE=$(abspath $(PNR_LINE_SHIFT_SDC)) $(LINE_TOOL_OPTIONS)
TOP_ENV := DESIGN_NAME=vcatrx SYNTH_NETLIST=$(abspath $(PNR_TOP_NETLIST)) SDC_FILE=$(abspath $(PNR_TOP_SDC)) \
  SHIFT_SDC_FILE=$(abspath $(PNR_TOP_SHIFT_SDC)) PARTITION_VIEW=$(abspath $(LINE_VIEW)) $(TOP_TOOL_OPTIONS)
LINE_TIMED := $(LINE_FLOW) flow/line/reports.tcl flow/line/repair.tcl $(PNR_LINE_SDC) $(PNR_LINE_SHIFT_SDC) $(PNR_SDC_SOURCES)
TOP_TIMED := $(TOP_FLOW) flow/line/reports.tcl $(PNR_TOP_SDC) $(PNR_TOP_SHIFT_SDC) $(PNR_SDC_SOURCES)

$(eval $(call pnr_stage,$(LINE_DIR),1_floorplan,flow/line/floorplan.tcl,$(LINE_FLOW) flow/line/scan.tcl $(PNR_LINE_NETLIST),,$(LINE_ENV)))
$(eval $(call pnr_stage,$(LINE_DIR),2_pdn,flow/line/pdn.tcl,$(LINE_FLOW) flow/line/supply_pins.tcl $(PNR_LINE_SDC) $(PNR_SDC_SOURCES),$(LINE_DIR)/1_floorplan.odb,$(LINE_ENV)))
$(eval $(call pnr_stage,$(LINE_DIR),3_gplace,flow/line/global_place.tcl,$(LINE_FLOW) flow/line/scan.tcl $(PNR_LINE_SDC) $(PNR_SDC_SOURCES),$(LINE_DIR)/2_pdn.odb,$(LINE_ENV)))
$(eval $(call pnr_stage,$(LINE_DIR),4_dplace,flow/line/detail_place.tcl,$(LINE_FLOW) flow/line/paths.tcl flow/line/detail_place_steps.tcl flow/line/reset_tree.tcl $(PNR_LINE_SDC) $(PNR_SDC_SOURCES),$(LINE_DIR)/3_gplace.odb,$(LINE_ENV)))
$(eval $(call pnr_stage,$(LINE_DIR),5_cts,flow/line/clock_tree.tcl,$(LINE_TIMED),$(LINE_DIR)/4_dplace.odb,$(LINE_ENV)))
$(eval $(call pnr_stage,$(LINE_DIR),6_groute,flow/line/global_route.tcl,$(LINE_TIMED),$(LINE_DIR)/5_cts.odb,$(LINE_ENV)))
$(eval $(call pnr_stage,$(LINE_DIR),7_route,flow/line/detail_route.tcl,$(LINE_TIMED),$(LINE_DIR)/6_groute.odb,$(LINE_ENV)))
$(eval $(call pnr_stage,$(LINE_DIR),final,flow/line/final.tcl,$(LINE_TIMED),$(LINE_DIR)/7_route.odb,$(LINE_ENV)))

# The final stage writes its DEF, netlist and parasitics beside the database, the parasitics also
# for each corner.
$(LINE_DIR)/final.def $(LINE_DIR)/final.v $(foreach corner,$(LINE_CORNERS),$(LINE_DIR)/final_$(corner).spef): $(LINE_DIR)/final.odb ;
$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(foreach corner,$(LINE_CORNERS),$(TOP_DIR)/final_$(corner).spef): $(TOP_DIR)/final.odb ;

# Views of the routed partition for the top: the abstract, and a timing view for each corner
# from its extracted parasitics, each written in a session of its own.
LINE_VIEW_INPUTS := $(LINE_FLOW) $(PNR_LINE_SDC) $(PNR_SDC_SOURCES) $(LINE_DIR)/final.odb

# $(1) folder, $(2) name, $(3) script, $(4) output, $(5) environment, $(6) parasitics, $(7) inputs,
# $(8) output stem
define pnr_view
$(1)/$(2).sum: pnr-force $(3) $(7) $(6)
	@sha256sum $(3) $(7) $(6) | sed 's| .*||' > $$@.new.$$$$$$$$; \
	  cmp -s $$@.new.$$$$$$$$ $$@ && rm -f $$@.new.$$$$$$$$ || mv -f $$@.new.$$$$$$$$ $$@

$(4): $(1)/$(2).sum
	$(5) STAGE_INPUT=$(abspath $(1)/final.odb) STAGE_OUTPUT=$(abspath $(8)) \
	  PARASITICS=$(abspath $(6)) $(PNR) -log $(1)/$(2).log $(3)
endef

$(eval $(call pnr_view,$(LINE_DIR),view_abstract,flow/line/abstract.tcl,$(LINE_VIEW).lef,$(LINE_ENV),,$(LINE_VIEW_INPUTS),$(LINE_VIEW)))
$(foreach corner,$(LINE_CORNERS),$(eval $(call pnr_view,$(LINE_DIR),view_$(corner),flow/line/timing_view.tcl,$(LINE_VIEW)_$(corner).lib,$(LINE_ENV) CORNER=$(corner),$(LINE_DIR)/final_$(corner).spef,$(LINE_VIEW_INPUTS),$(LINE_VIEW))))

# top, against the partition's views
$(eval $(call pnr_stage,$(TOP_DIR),1_floorplan,flow/top/floorplan.tcl,$(TOP_FLOW) flow/line/scan.tcl $(PNR_TOP_NETLIST),,$(TOP_ENV)))
$(eval $(call pnr_stage,$(TOP_DIR),2_pdn,flow/top/pdn.tcl,$(TOP_FLOW) flow/line/supply_pins.tcl $(PNR_TOP_SDC) $(PNR_SDC_SOURCES),$(TOP_DIR)/1_floorplan.odb,$(TOP_ENV)))
$(eval $(call pnr_stage,$(TOP_DIR),3_gplace,flow/top/global_place.tcl,$(TOP_FLOW) flow/line/scan.tcl $(PNR_TOP_SDC) $(PNR_SDC_SOURCES),$(TOP_DIR)/2_pdn.odb,$(TOP_ENV)))
$(eval $(call pnr_stage,$(TOP_DIR),4_dplace,flow/top/detail_place.tcl,$(TOP_FLOW) flow/line/paths.tcl flow/line/detail_place_steps.tcl flow/line/reset_tree.tcl $(PNR_TOP_SDC) $(PNR_SDC_SOURCES),$(TOP_DIR)/3_gplace.odb,$(TOP_ENV)))
$(eval $(call pnr_stage,$(TOP_DIR),5_cts,flow/top/clock_tree.tcl,$(TOP_TIMED),$(TOP_DIR)/4_dplace.odb,$(TOP_ENV)))
$(eval $(call pnr_stage,$(TOP_DIR),6_groute,flow/top/global_route.tcl,$(TOP_TIMED),$(TOP_DIR)/5_cts.odb,$(TOP_ENV)))
$(eval $(call pnr_stage,$(TOP_DIR),7_route,flow/top/detail_route.tcl,$(TOP_TIMED),$(TOP_DIR)/6_groute.odb,$(TOP_ENV)))
$(eval $(call pnr_stage,$(TOP_DIR),7_repair,flow/top/routed_repair.tcl,$(TOP_TIMED) flow/eco/placement.tcl,$(TOP_DIR)/7_route.odb,$(TOP_ENV)))
$(eval $(call pnr_stage,$(TOP_DIR),final,flow/top/final.tcl,$(TOP_TIMED),$(TOP_DIR)/7_repair.odb,$(TOP_ENV)))

# views of the routed top for chip integration, written like the partition's
TOP_VIEW_INPUTS := $(TOP_FLOW) $(PNR_TOP_SDC) $(PNR_SDC_SOURCES) $(TOP_DIR)/final.odb
$(eval $(call pnr_view,$(TOP_DIR),view_abstract,flow/top/abstract.tcl,$(TOP_VIEW).lef,$(TOP_ENV),,$(TOP_VIEW_INPUTS),$(TOP_VIEW)))
$(foreach corner,$(LINE_CORNERS),$(eval $(call pnr_view,$(TOP_DIR),view_$(corner),flow/top/timing_view.tcl,$(TOP_VIEW)_$(corner).lib,$(TOP_ENV) CORNER=$(corner),$(TOP_DIR)/final_$(corner).spef,$(TOP_VIEW_INPUTS),$(TOP_VIEW))))

# Hand-off constraints of each level and mode, resolved at the slow corner in a session of their own
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNER := slow_1p08V_125C

# $(1) level, $(2) folder, $(3) mode, $(4) SDC, $(5) libraries script, $(6) environment
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(3).sum: pnr-force flow/line/handoff_sdc.tcl $(4) $(PNR_SDC_SOURCES) $(2)/final.odb $(2)/final_$(HANDOFF_CORNER).spef $(5)
	@mkdir -p $$(dir $$@)
	@sha256sum $$(filter-out pnr-force,$$^) | sed 's| .*||' > $$@.new.$$$$$$$$; \
	  cmp -s $$@.new.$$$$$$$$ $$@ && rm -f $$@.new.$$$$$$$$ || mv -f $$@.new.$$$$$$$$ $$@

$(HANDOFF_DIR)/$(1)/$(1)_$(3).sdc: $(HANDOFF_DIR)/$(1)/$(1)_$(3).sum
	$(6) CORNER=$(HANDOFF_CORNER) LEVEL_LIBRARIES=$(abspath $(5)) STAGE_INPUT=$(abspath $(2)/final.odb) \
	  PARASITICS=$(abspath $(2)/final_$(HANDOFF_CORNER).spef) MODE_SDC=$(abspath $(4)) STAGE_OUTPUT=$(abspath $$@) \
	  $(PNR) -log $(HANDOFF_DIR)/$(1)/$(1)_$(3)_sdc.log flow/line/handoff_sdc.tcl
endef

$(eval $(call handoff_sdc,vcatrx_line,$(LINE_DIR),func,$(PNR_LINE_SDC),flow/line/libraries.tcl,$(LINE_ENV)))
$(eval $(call handoff_sdc,vcatrx_line,$(LINE_DIR),shift,$(PNR_LINE_SHIFT_SDC),flow/line/libraries.tcl,$(LINE_ENV)))
$(eval $(call handoff_sdc,vcatrx,$(TOP_DIR),func,$(PNR_TOP_SDC),flow/top/libraries.tcl,$(TOP_ENV)))
$(eval $(call handoff_sdc,vcatrx,$(TOP_DIR),shift,$(PNR_TOP_SHIFT_SDC),flow/top/libraries.tcl,$(TOP_ENV)))

HANDOFF_SDCS := $(foreach level,vcatrx_line vcatrx,$(foreach mode,func shift,$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc))

# GDS from the final DEF and the GDS of the kit's cells, the SRAM and, at the top, the partition
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_CELL).lef
STREAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_CELL).gds

# $(1) folder, $(2) design, $(3) extra LEF files, $(4) extra GDS files
define stream_gds
$(1)/final_gds.sum: pnr-force $(1)/final.def flow/line/stream_gds.py $(4)
	@sha256sum $(1)/final.def flow/line/stream_gds.py $(4) | sed 's| .*||' > $$@.new.$$$$$$$$; \
	  cmp -s $$@.new.$$$$$$$$ $$@ && rm -f $$@.new.$$$$$$$$ || mv -f $$@.new.$$$$$$$$ $$@

$(1)/final.gds: $(1)/final_gds.sum
	$(KLAYOUT) -zz -r flow/line/stream_gds.py -rd design=$(2) -rd def_file=$(1)/final.def -rd out_file=$(1)/final_new.gds \
	  -rd "lef_files=$(STREAM_LEFS) $(3)" -rd "gds_files=$(STREAM_GDS) $(4)" \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map > $(1)/final_gds.log 2>&1 || { tail -5 $(1)/final_gds.log; exit 1; }
	@mv -f $(1)/final_new.gds $$@
	@tail -1 $(1)/final_gds.log
endef

$(eval $(call stream_gds,$(LINE_DIR),vcatrx_line,,))
$(eval $(call stream_gds,$(TOP_DIR),vcatrx,$(LINE_VIEW).lef,$(LINE_DIR)/final.gds))

# Floorplan and scan targets, read by the open OpenROAD from the placed DEF, and again from the
# routed one, whose wires the layer check then sees as well.
floorplan-check: floorplan-check-line floorplan-check-top
floorplan-check-routed: floorplan-check-line-routed floorplan-check-top-routed

floorplan-check-line: $(LINE_DIR)/4_dplace.odb
	CHECK_LEVEL=line CHECK_DEF=$(LINE_DIR)/4_dplace.def \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

floorplan-check-top: $(TOP_DIR)/4_dplace.odb
	CHECK_LEVEL=top CHECK_DEF=$(TOP_DIR)/4_dplace.def CHECK_LEFS=$(LINE_VIEW).lef \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

floorplan-check-line-routed: $(LINE_DIR)/final.def
	CHECK_LEVEL=line CHECK_DEF=$(LINE_DIR)/final.def \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

floorplan-check-top-routed: $(TOP_DIR)/final.def
	CHECK_LEVEL=top CHECK_DEF=$(TOP_DIR)/final.def CHECK_LEFS=$(LINE_VIEW).lef \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# the drop ports' buffers, which sign-off can't see inside the partition's timing view
drop-buffers: $(LINE_DIR)/final.def $(TOP_DIR)/final.def
	CHECK_LEVEL=line CHECK_DEF=$(LINE_DIR)/final.def openroad -exit -no_splash scripts/check_drop_buffers.tcl
	CHECK_LEVEL=top CHECK_DEF=$(TOP_DIR)/final.def CHECK_LINE_LEF=$(LINE_VIEW).lef \
	  openroad -exit -no_splash scripts/check_drop_buffers.tcl

# the routed netlists hold IHP cells alone, like the synthesized ones (make synth-kits)
layout-kits: $(LINE_DIR)/final.v $(TOP_DIR)/final.v
	scripts/check_kits.sh $^

# pictures of the routed levels
layout-pictures: $(LINE_DIR)/final.png $(TOP_DIR)/final.png

$(LINE_DIR)/final.png: $(LINE_DIR)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LINE_DIR)/final.def PICTURE_PNG=$@ \
	  openroad -exit -no_splash scripts/layout_picture.tcl

$(TOP_DIR)/final.png: $(TOP_DIR)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_PNG=$@ PICTURE_LEFS=$(LINE_VIEW).lef PICTURE_WIDTH=2800 \
	  openroad -exit -no_splash scripts/layout_picture.tcl
