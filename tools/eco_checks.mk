# DEF of the placed ECO level, written by laypnr for the open checks of eco/octets_good/checks.mk

.PHONY: eco-placed-def

# The ECO's placement stage keeps its result in the database alone, which openroad can't read,
# so the DEF is written again on every run. The stage is never rebuilt from here.
eco-placed-def:
	@test -s $(ECO_PNR)/$(ECO_PLACED_STAGE).odb || { echo "FAIL: $(ECO_PNR)/$(ECO_PLACED_STAGE).odb is missing"; exit 1; }
	@command -v laypnr > /dev/null || { echo "FAIL: laypnr is not installed"; exit 1; }
	@mkdir -p $(ECO_CHECK_DIR)
	@rm -f $(ECO_CHECK_DIR)/$(ECO_PLACED_STAGE).def
	STAGE_INPUT=$(abspath $(ECO_PNR)/$(ECO_PLACED_STAGE).odb) DEF_OUTPUT=$(abspath $(ECO_CHECK_DIR)/$(ECO_PLACED_STAGE).def.new) \
	  laypnr -exit -no_splash flow/write_def.tcl > $(ECO_CHECK_DIR)/$(ECO_PLACED_STAGE)_def.log 2>&1 \
	  || { tail -5 $(ECO_CHECK_DIR)/$(ECO_PLACED_STAGE)_def.log; echo "FAIL: no DEF from $(ECO_PLACED_STAGE).odb"; exit 1; }
	@mv -f $(ECO_CHECK_DIR)/$(ECO_PLACED_STAGE).def.new $(ECO_CHECK_DIR)/$(ECO_PLACED_STAGE).def

# registers of the logic that the ECO adds, from the synthesis report of that logic
ECO_REGISTERS = $(shell awk '$$1 == "registers" { print $$2 }' $(ECO_SYNTH)/octets_good_eco/results.txt 2> /dev/null)
