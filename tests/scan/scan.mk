# Scan flush of the placed netlist, or of SCAN_DEF: make -f tests/scan/scan.mk scan-flush

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
VARIANT ?= base
PLACED := $(ROOT)/build/linosa_mee-$(VARIANT)
SCAN_BUILD := $(ROOT)/build/scan
SCAN_THREADS := 4

SCAN_DEF ?= $(PLACED)/8_detail_place.def
SCAN_FLUSH = python3 $(ROOT)/scripts/scan_flush.py --def $(SCAN_DEF) \
	--chains $(PLACED)/scan_chains.rpt --threads $(SCAN_THREADS)

.PHONY: scan-flush scan-flush-bad

scan-flush:
	$(SCAN_FLUSH) --out $(SCAN_BUILD)/$(VARIANT)

# A ring chain and a core chain trade outputs in a copy of the netlist, and the flush must fail
# on those two chains and no other.
scan-flush-bad:
	$(SCAN_FLUSH) --out $(SCAN_BUILD)/$(VARIANT)-bad --swap-outputs 3 15 --expect-failure
