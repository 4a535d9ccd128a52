# flat timing of the top with its routed partitions, and clock arrival at the port registers, in laypnr

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

FLAT_DIR ?= $(BUILD)/flat_timing
FLAT_TOP_LAYOUT ?= $(BUILD)/pnr/vcatrx
FLAT_LINE_LAYOUT ?= $(BUILD)/pnr/vcatrx_line
FLAT_TOP_NETLIST ?= $(FLAT_TOP_LAYOUT)/final.v
FLAT_LINE_NETLIST ?= $(FLAT_LINE_LAYOUT)/final.v
FLAT_SDC_func ?= constraints/vcatrx_func.sdc
FLAT_SDC_shift ?= constraints/vcatrx_shift.sdc
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
FLAT_THREADS ?= 2
FLAT_TIMEOUT ?= 1800

FLAT_TIMING_HEADER := mode   corner           setupWNS   setupTNS setupN   holdWNS    holdTNS   holdN unann. chkset pulse  verdict
PORT_SKEW_HEADER := mode   corner           clock    sinks  ports    mean  early   late  spread  p.mean  worst    bar over  worst register  verdict

.PHONY: flat-timing port-skew flat-sessions

# One laypnr session for each mode and corner. A session that can't finish fails here, while
# failing paths and misses are left to the two checks below.
flat-sessions:
	@command -v laypnr > /dev/null || { echo "FAIL flat timing: laypnr is not installed"; exit 1; }
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    here=$(FLAT_DIR)/$${mode}_$$corner; \
	    rm -rf $$here; mkdir -p $$here; \
	    case $$mode in func) sdc=$(FLAT_SDC_func) ;; shift) sdc=$(FLAT_SDC_shift) ;; *) sdc= ;; esac; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$$sdc FLAT_TOP=vcatrx FLAT_LINE=vcatrx_line \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LINE_NETLIST=$(FLAT_LINE_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_LAYOUT)/final_$$corner.spef FLAT_LINE_SPEF=$(FLAT_LINE_LAYOUT)/final_$$corner.spef \
	    FLAT_REPORTS=$$here FLAT_PORT_SKEW=1 PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(FLAT_THREADS) \
	      timeout --kill-after=30 $(FLAT_TIMEOUT) laypnr -exit -no_splash -threads $(FLAT_THREADS) \
	      scripts/flat_timing.tcl > $$here/session.log 2>&1; \
	    code=$$?; \
	    if [ $$code -eq 124 ] || [ $$code -eq 137 ]; then \
	      echo "FAIL flat session $$mode $$corner: timed out after $(FLAT_TIMEOUT) s"; status=1; \
	    elif [ $$code -ne 0 ] || [ ! -f $$here/complete ]; then \
	      grep -h '^FAIL\|^Error\|ERROR' $$here/session.log | head -5; \
	      echo "FAIL flat session $$mode $$corner: exit $$code, see $$here/session.log"; status=1; \
	    else \
	      echo "flat session $$mode $$corner: complete"; \
	    fi; \
	  done; \
	done; \
	exit $$status

# A summary must exist for every session, and each of its rows must parse, with pass or FAIL in
# the verdict column. Lines that start with "miss" name what failed, and "note" what the session
# did that the constraints alone would not.
define judge_rows
@status=0; \
echo "$(2)"; \
for mode in $(FLAT_MODES); do \
  for corner in $(FLAT_CORNERS); do \
    summary=$(FLAT_DIR)/$${mode}_$$corner/$(1); \
    if [ ! -s $$summary ]; then echo "FAIL $(3) $$mode $$corner: no summary"; status=1; continue; fi; \
    if awk -v fields=$(4) '$$1 != "miss" && $$1 != "note" && (NF != fields || ($$fields != "pass" && $$fields != "FAIL")) { bad = 1 } \
        END { exit !bad }' $$summary; then \
      echo "FAIL $(3) $$mode $$corner: unparsed summary $$summary"; status=1; continue; \
    fi; \
    awk '$$1 != "miss" && $$1 != "note"' $$summary; \
    if grep -q '^miss' $$summary; then status=1; fi; \
  done; \
done; \
for mode in $(FLAT_MODES); do \
  for corner in $(FLAT_CORNERS); do \
    summary=$(FLAT_DIR)/$${mode}_$$corner/$(1); \
    [ -s $$summary ] && sed -n -e 's/^miss /FAIL $(3) /p' -e 's/^note /note: /p' $$summary; \
  done; \
done; \
if [ $$status -eq 0 ]; then echo "$(3): pass"; else echo "$(3): FAIL"; fi; \
exit $$status
endef

flat-timing: flat-sessions
	$(call judge_rows,summary.txt,$(FLAT_TIMING_HEADER),flat timing,12)

port-skew: flat-sessions
	$(call judge_rows,skew_summary.txt,$(PORT_SKEW_HEADER),port skew,15)
