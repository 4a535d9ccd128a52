# build results live under build/, a link to a cache folder that is never committed
BUILD ?= build

.PHONY: all test model rtl bench synth place signoff clean

all: test

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include scripts/scripts.mk

clean:
	rm -rf $(BUILD)/*
