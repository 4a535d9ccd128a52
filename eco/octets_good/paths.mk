# release 1.1: the octet count, added by a functional ECO on the released top
ECO_BUILD := $(BUILD)/eco/octets_good
ECO_SRC := $(ECO_BUILD)/src
ECO_PNR := $(ECO_BUILD)/pnr
ECO_PATCHES := eco/octets_good/rtl.patch eco/octets_good/tb.patch
