# Scan flush

SCAN_SLICE_DB ?= build/cre_slice/results/asap7/cre_slice/base/6_final.odb
SCAN_SLICE_ORDER ?= $(dir $(SCAN_SLICE_DB))scan_order.txt
SCAN_TOP_DB ?= build/cre_top/results/asap7/cre_top/base/6_final.odb
SCAN_TOP_ORDER ?= $(dir $(SCAN_TOP_DB))scan_order.txt
SCAN_THREADS ?= 4
SCAN_WORK := build/scan

.PHONY: scan-flush-slice scan-flush-top scan-flush-test

# Shift through every chain of a level's netlist and check length and parity
scan-flush-slice:
	python3 scripts/scan_flush.py --db $(SCAN_SLICE_DB) --order $(SCAN_SLICE_ORDER) \
	  --top cre_slice --work $(SCAN_WORK)/flush_slice --threads $(SCAN_THREADS)

# The top runs with all eight slices as netlists
scan-flush-top:
	python3 scripts/scan_flush.py --db $(SCAN_TOP_DB) --db $(SCAN_SLICE_DB) --order $(SCAN_TOP_ORDER) \
	  --top cre_top --work $(SCAN_WORK)/flush_top --threads $(SCAN_THREADS)

# Show the flush refusing a slice with one flop cut out of a chain
scan-flush-test:
	mkdir -p $(SCAN_WORK)
	SCAN_SOURCE_DB=$(SCAN_SLICE_DB) SCAN_ORDER=$(SCAN_SLICE_ORDER) SCAN_BAD_DB=$(SCAN_WORK)/scan_bad_skip.odb \
	  openroad -python -exit -no_init tests/cases/scan_bad_skip.py
	if python3 scripts/scan_flush.py --db $(SCAN_WORK)/scan_bad_skip.odb --order $(SCAN_SLICE_ORDER) \
	  --top cre_slice --work $(SCAN_WORK)/flush_bad_skip --threads $(SCAN_THREADS); then \
	  echo "the scan flush accepted a broken chain"; exit 1; \
	else echo "the scan flush refused the broken chain, as it must"; fi
