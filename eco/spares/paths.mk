# release 1.2: spare cells on both levels, added on the released routed databases
SPARE_BUILD := $(BUILD)/spares
SPARE_LINE_PNR := $(SPARE_BUILD)/pnr/vcatrx_line
SPARE_TOP_PNR := $(SPARE_BUILD)/pnr/vcatrx
SPARE_LINE_VIEW := $(SPARE_LINE_PNR)/vcatrx_line
SPARE_TOP_VIEW := $(SPARE_TOP_PNR)/vcatrx
