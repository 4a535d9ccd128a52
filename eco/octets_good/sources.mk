# patched copy of the released sources and its bench runs
ECO_TREES := rtl tb constraints designs

.PHONY: eco-sources eco-bench eco-bench-probe

# The copy is made again only when the hash of the patches and of every released source differs
# from the one stored in it, so that the bench and synthesis of the copy rebuild only then.
eco-sources:
	@set -e; \
	sum=$$(find $(ECO_TREES) $(ECO_PATCHES) -type f | sort | xargs sha256sum | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(ECO_SRC)/inputs.sum ] && [ "$$(cat $(ECO_SRC)/inputs.sum)" = "$$sum" ]; then \
	  echo "$(ECO_SRC) is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO_SRC); \
	mkdir -p $(ECO_SRC); \
	cp -R $(ECO_TREES) $(ECO_SRC)/; \
	for patch in $(ECO_PATCHES); do \
	  echo "patch -p1 < $$patch"; \
	  if ! patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; then \
	    echo "FAIL $$patch does not apply to the released sources"; rm -rf $(ECO_SRC); exit 1; \
	  fi; \
	done; \
	echo $$sum > $(ECO_SRC)/inputs.sum

# the rules of tb/tb.mk on the patched copy, with their pass rule
eco-bench: eco-sources
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_BUILD)/tb \
	  BENCH_RTL='$$(foreach level,common ihp line top,$$(sort $$(wildcard $(ECO_SRC)/rtl/$$(level)/*.sv)))' \
	  BENCH_SOURCES='$(addprefix $(ECO_SRC)/tb/,vcatrx_tb_pkg.sv vcatrx_tb_if.sv vcatrx_test_pkg.sv vcatrx_tb.sv)'

# The strict check of a clearing write in the cycle of an increment needs the cycle in which the
# hub performs the access, which only a probe bound into reg_hub shows, so it runs on the RTL alone.
eco-bench-probe: eco-sources
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_BUILD)/tb_probe BENCH_RUNS=hdlc \
	  BENCH_RTL='$$(foreach level,common ihp line top,$$(sort $$(wildcard $(ECO_SRC)/rtl/$$(level)/*.sv)))' \
	  BENCH_SOURCES='$(addprefix $(ECO_SRC)/tb/,vcatrx_tb_pkg.sv vcatrx_tb_if.sv vcatrx_test_pkg.sv vcatrx_tb.sv vcatrx_tb_hub_probe.sv)'
