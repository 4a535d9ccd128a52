# readiness trial of release 1.2: sign-off of the practice change and the own scan and reset-tree
# checks on it; the change is never released

SPARE_TRIAL_CHECK_DIR := $(SPARE_BUILD)/trial/checks
TRIAL_MUST_PASS := frozen clocks slack antenna

.PHONY: spares-trial-checks spares-trial-signoff spares-trial-scan-flush spares-trial-reset-tree

# The change adds function that neither the RTL nor the synthesized netlist has, so the logic
# group's equivalence items are expected to fail; the trial stands on the checks listed above.
spares-trial-signoff:
	$(call spare_inputs,trial sign-off,$(SPARE_TRIAL)/vcatrx_line/final.gds $(SPARE_TRIAL)/vcatrx/final.gds)
	@status=0; \
	for level in vcatrx_line vcatrx; do \
	  config=signoff/$${level}_spares_trial.toml; log=$(SPARE_TRIAL_CHECK_DIR)/$${level}_signoff.log; \
	  mkdir -p $(SPARE_TRIAL_CHECK_DIR); \
	  $(SIGNOFF) run $$config --only logic,timing,layout --out $(BUILD)/signoff/$${level}_spares_trial > $$log 2>&1; \
	  grep -E '^(PASS|FAIL|ERROR) ' $$log; grep '^SIGNOFF ' $$log || { echo "FAIL $$level trial: no verdict, see $$log"; status=1; }; \
	  for check in $(TRIAL_MUST_PASS); do \
	    grep -qE "^PASS +$$check " $$log || { echo "FAIL $$level trial: $$check did not pass"; status=1; }; \
	  done; \
	done; \
	exit $$status

# Each chain keeps its 1.2 length or gains the two trial flops, once in each partition and once at
# the top, and every chain shifts.
spares-trial-scan-flush:
	$(call spare_inputs,trial scan flush,$(SPARE_TRIAL)/vcatrx/final.v $(SPARE_TRIAL)/vcatrx_line/final.v $(SPARE_TOP_PNR)/final.v $(SPARE_LINE_PNR)/final.v)
	@$(MAKE) --no-print-directory scan-flush SCAN_TOP_NETLIST=$(SPARE_TRIAL)/vcatrx/final.v \
	  SCAN_LINE_NETLIST=$(SPARE_TRIAL)/vcatrx_line/final.v SCAN_FLUSH_DIR=$(SPARE_TRIAL_CHECK_DIR)/scan_flush
	@mkdir -p $(SPARE_TRIAL_CHECK_DIR)/scan_flush/spares
	@python3 scripts/scan_flush/trace_chains.py --top $(SPARE_TOP_PNR)/final.v --partition $(SPARE_LINE_PNR)/final.v \
	  --cells $(CELL_MODELS) $(SRAM_MODELS) --chains $(SCAN_CHAINS) --header $(SPARE_TRIAL_CHECK_DIR)/scan_flush/spares/chains.svh \
	  > $(SPARE_TRIAL_CHECK_DIR)/scan_flush/spares/trace.log 2>&1 \
	  || { echo "FAIL trial scan flush: no trace of the 1.2 netlists"; exit 1; }
	@awk 'FNR == 1 { file++ } \
	   /^chain [0-9]+: / { number = $$2 + 0; if (number > last) last = number; \
	     for (i = 1; i < NF; i++) if ($$(i + 1) ~ /^flops,?$$/) flops[file, number] = $$i } \
	   END { for (c = 0; c <= last; c++) { \
	       gain = flops[2, c] - flops[1, c]; total += gain; \
	       verdict = (flops[1, c] != "" && (gain == 0 || gain == 2)) ? "pass" : "FAIL"; \
	       if (verdict != "pass") bad = 1; \
	       printf "chain %d: %s flops in release 1.2, %s with the trial, %s\n", c, flops[1, c], flops[2, c], verdict } \
	     printf "%d flops gained, 10 expected\n", total; \
	     exit bad || total != 10 }' $(SPARE_TRIAL_CHECK_DIR)/scan_flush/spares/trace.log $(SPARE_TRIAL_CHECK_DIR)/scan_flush/trace.log \
	  || { echo "FAIL trial scan flush: chains differ from release 1.2 by more than the trial flops"; exit 1; }

spares-trial-reset-tree:
	$(call spare_inputs,trial reset tree,$(SPARE_TRIAL)/vcatrx_line/final.def $(SPARE_TRIAL)/vcatrx/final.def $(SPARE_LINE_VIEW).lef)
	CHECK_DEF=$(SPARE_TRIAL)/vcatrx_line/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_splash scripts/check_reset_tree.tcl
	CHECK_DEF=$(SPARE_TRIAL)/vcatrx/final.def CHECK_LEFS=$(SPARE_LINE_VIEW).lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit -no_splash scripts/check_reset_tree.tcl

spares-trial-checks:
	@status=0; \
	for step in spares-trial-signoff spares-trial-scan-flush spares-trial-reset-tree; do \
	  $(MAKE) --no-print-directory $$step > $(SPARE_BUILD)/$$step.log 2>&1 && verdict=pass || { verdict=FAIL; status=1; }; \
	  printf '%-26s %s\n' $$step $$verdict; \
	done; \
	exit $$status
