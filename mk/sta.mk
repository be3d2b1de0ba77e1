# Flat timing across the hierarchy

STA_SLICE_DB ?= build/cre_slice/results/asap7/cre_slice/base/6_final.odb
STA_TOP_DB ?= build/cre_top/results/asap7/cre_top/base/6_final.odb
STA_CORNERS ?= SS TT FF
STA_MODES ?= func shift
STA_INSERTION_PS ?= 600
STA_SKEW_PS ?= 100
STA_TRANSITION_PS ?= 60
STA_THREADS ?= 4
STA_JOBS ?= 2

# Constraints in place of constraints/cre_top/MODE.sdc, as MODE=FILE
STA_SDC ?=

# Parasitics in place of extraction: a folder holding CORNER.spef for each
# corner, such as sign-off's own parasitics folder of a level
STA_SLICE_SPEF ?=
STA_TOP_SPEF ?=

# Development only, never for sign-off. STA_DEV_ESTIMATE names the levels
# (cre_slice, cre_top) whose parasitics are estimated from placement in place
# of extracted, and STA_DEV_IDEAL=1 leaves the clocks ideal, as a placed
# database needs. Such runs go to build/sta/dev.
STA_DEV_ESTIMATE ?=
STA_DEV_IDEAL ?= 0
STA_OUT ?= build/sta/$(if $(strip $(STA_DEV_ESTIMATE))$(filter 1,$(STA_DEV_IDEAL)),dev,final)
STA_INPUTS ?= $(STA_OUT)/inputs
STA_TIMING_REPORT ?= $(STA_OUT)/timing.rpt
STA_CLOCKS_REPORT ?= $(STA_OUT)/clocks.rpt

sta_args = --slice-db $(STA_SLICE_DB) --top-db $(STA_TOP_DB) --out $(STA_OUT) --inputs $(STA_INPUTS) \
  --corners $(STA_CORNERS) --modes $(STA_MODES) --threads $(STA_THREADS) --jobs $(STA_JOBS) \
  --insertion-limit $(STA_INSERTION_PS) --skew-limit $(STA_SKEW_PS) --transition-limit $(STA_TRANSITION_PS) \
  $(addprefix --sdc ,$(STA_SDC)) $(if $(STA_SLICE_SPEF),--slice-spef $(STA_SLICE_SPEF)) \
  $(if $(STA_TOP_SPEF),--top-spef $(STA_TOP_SPEF)) $(if $(strip $(STA_DEV_ESTIMATE)),--estimate $(STA_DEV_ESTIMATE)) \
  $(if $(filter 1,$(STA_DEV_IDEAL)),--ideal-clocks)

.PHONY: sta-flat sta-clocks sta-test

# Setup and hold of every corner and mode, both levels flat
sta-flat:
	python3 scripts/sta/flat.py timing $(sta_args) --report $(STA_TIMING_REPORT)

# Insertion, skew and transition of the clock trees, from the same timing runs
sta-clocks:
	python3 scripts/sta/flat.py clocks $(sta_args) --report $(STA_CLOCKS_REPORT)

# Show each check refusing a bad input, at SS in the functional mode. The
# clock cases need a tree, so under ideal clocks they get timing runs of
# their own with the clocks propagated.
STA_TEST := build/sta/test
sta_test = $(MAKE) --no-print-directory STA_CORNERS=SS STA_MODES=func STA_INPUTS=$(STA_INPUTS)
sta_test_shift = $(MAKE) --no-print-directory STA_CORNERS=SS STA_MODES=shift STA_INPUTS=$(STA_INPUTS)
sta_test_clocks = $(sta_test) $(if $(filter 1,$(STA_DEV_IDEAL)),STA_DEV_IDEAL=0 STA_OUT=$(STA_TEST)/clocks)

# Run a case that must fail: $(1) command, $(2) case, $(3) the reason to find in its log
sta_refused = if $(1) > $(STA_TEST)/$(2).log 2>&1; then \
    echo "sta-test: $(2) was accepted"; exit 1; \
  elif ! grep -q "$(3)" $(STA_TEST)/$(2).log; then \
    tail -3 $(STA_TEST)/$(2).log; echo "sta-test: $(2) failed, but not for the reason tested"; exit 1; \
  else grep "$(3)" $(STA_TEST)/$(2).log | head -2 | cut -c1-200; \
    echo "sta-test: $(2) refused, as it must"; fi

sta-test:
	mkdir -p $(STA_TEST)/no_spef
	@echo "sta-test: functional constraints with core_clk at 500 ps"
	@$(call sta_refused,$(sta_test) sta-flat STA_OUT=$(STA_TEST)/period STA_SDC=func=tests/cases/sta_tight_period.sdc,sta_tight_period,setup slack -)
	@echo "sta-test: shift constraints with scan_en held at 1"
	@$(call sta_refused,$(sta_test_shift) sta-flat STA_OUT=$(STA_TEST)/scan_en STA_SDC=shift=tests/cases/sta_scan_en_held.sdc,sta_scan_en_held,scan enables have no setup path from scan_en)
	@echo "sta-test: a folder of given slice parasitics without the SS file"
	@$(call sta_refused,$(sta_test) sta-flat STA_OUT=$(STA_TEST)/no_spef STA_INPUTS=$(STA_TEST)/no_spef/inputs STA_SLICE_SPEF=$(STA_TEST)/no_spef,missing_spef,no SS parasitics for cre_slice)
	@echo "sta-test: clock limits of 1 ps, below every measured figure"
	@$(call sta_refused,$(sta_test_clocks) sta-clocks STA_INSERTION_PS=1 STA_CLOCKS_REPORT=$(STA_TEST)/insertion.rpt,insertion_limit,insertion .* over the 1 ps limit)
	@$(call sta_refused,$(sta_test_clocks) sta-clocks STA_SKEW_PS=1 STA_CLOCKS_REPORT=$(STA_TEST)/skew.rpt,skew_limit,skew .* over the 1 ps limit)
	@$(call sta_refused,$(sta_test_clocks) sta-clocks STA_TRANSITION_PS=1 STA_CLOCKS_REPORT=$(STA_TEST)/transition.rpt,transition_limit,over the 1 ps transition limit)
	@echo "sta-test: PASS, every check refused its bad input"
