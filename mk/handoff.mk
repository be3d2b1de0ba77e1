# Hand-off views of both levels

# Final layouts and the runs that made them
HANDOFF_SLICE_RESULTS ?= $(SLICE_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_SLICE_RUN ?= cre_slice-route-7
HANDOFF_TOP_RUN ?= cre_top-route-13

# Constraints from this commit, so that edits not yet committed stay out of
# the hand-off. Give it empty to read the checkout's.
HANDOFF_CONSTRAINTS ?= HEAD

HANDOFF_OUT ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_THREADS ?= 2

# The flat check's last run, and the corners timed again against it. The
# flat check prints slack to 0.1 ps and the hand-off constraints hold
# 0.001 ps, over the same cells and parasitics.
HANDOFF_FLAT ?= build/sta/final
HANDOFF_FLAT_CORNERS ?= SS TT FF
HANDOFF_FLAT_TOLERANCE_PS ?= 2
HANDOFF_LEVEL_TOLERANCE_PS ?= 0.5

handoff_args = --slice-results $(HANDOFF_SLICE_RESULTS) --top-results $(HANDOFF_TOP_RESULTS) \
  --out $(HANDOFF_OUT) --work $(HANDOFF_WORK) --threads $(HANDOFF_THREADS)
handoff_check = python3 scripts/handoff/handoff.py check $(handoff_args) --flat $(HANDOFF_FLAT) \
  --flat-corners $(HANDOFF_FLAT_CORNERS) --flat-tolerance $(HANDOFF_FLAT_TOLERANCE_PS) \
  --level-tolerance $(HANDOFF_LEVEL_TOLERANCE_PS)

.PHONY: handoff handoff-views handoff-check handoff-test

handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-views && $(MAKE) --no-print-directory handoff-check; status=$$?; \
	echo "handoff: $$(( ($$(date +%s) - start) / 60 )) min"; exit $$status

handoff-views:
	python3 scripts/handoff/handoff.py build $(handoff_args) \
	  --slice-run $(HANDOFF_SLICE_RUN) --top-run $(HANDOFF_TOP_RUN) --constraints '$(HANDOFF_CONSTRAINTS)'
	@if grep -n -E 'source|\$$::env|signoff|build/' $(HANDOFF_OUT)/*/*.sdc | head -3 | grep .; then \
	  echo "handoff: a hand-off SDC still reads the project's environment"; exit 1; \
	else echo "handoff: no hand-off SDC holds source, \$$::env, signoff or build/"; fi

# Time the views as an integrator reads them
handoff-check:
	$(handoff_check) --report $(HANDOFF_WORK)/check.rpt

# Run the check on a bad case and demand its refusal: $(1) case, $(2)
# arguments, $(3) pattern of the refusal in its output
HANDOFF_CASES := $(HANDOFF_WORK)/cases
handoff_refuses = if $(handoff_check) --tests views --levels cre_top --corners SS --modes func \
    --report $(HANDOFF_CASES)/$(1).rpt $(2) > $(HANDOFF_CASES)/$(1).log 2>&1; then \
    echo "handoff-test: $(1) was accepted"; exit 1; \
  elif ! grep -Eq '$(3)' $(HANDOFF_CASES)/$(1).log; then \
    tail -5 $(HANDOFF_CASES)/$(1).log; echo "handoff-test: $(1) failed, but not for the reason tested"; exit 1; \
  else grep -E '$(3)' $(HANDOFF_CASES)/$(1).log | head -2 | cut -c1-200; \
    echo "handoff-test: $(1) refused, as it must"; fi

# Show the check refusing the slice's views with tx_valid cut from the
# Liberty and from the abstract, and the top's constraints with core_clk at
# 500 ps
handoff_lib_refusal := port tx_valid not found
handoff_lef_refusal := tx_valid is in the timing view and not in the abstract
handoff-test:
	@mkdir -p $(HANDOFF_CASES)
	@for view in lib lef; do \
	  echo "handoff-test: the slice's views without tx_valid in the $$view view"; \
	  python3 tests/cases/handoff_pin_removed.py --views $(HANDOFF_OUT)/cre_slice \
	    --out $(HANDOFF_CASES)/handoff_pin_removed_$$view --pin tx_valid --view $$view || exit 1; \
	done
	@$(call handoff_refuses,handoff_pin_removed_lib,--slice-views $(HANDOFF_CASES)/handoff_pin_removed_lib,$(handoff_lib_refusal))
	@$(call handoff_refuses,handoff_pin_removed_lef,--slice-views $(HANDOFF_CASES)/handoff_pin_removed_lef,$(handoff_lef_refusal))
	@echo "handoff-test: the top's constraints with core_clk at 500 ps"
	@$(call handoff_refuses,handoff_tight_period,--extra-sdc tests/cases/handoff_tight_period.sdc,setup slack -)
	@echo "handoff-test: PASS, every bad case refused"
