# Formal proofs of the slot table

FORMAL_BUILD := build/formal
FORMAL_SECONDS ?= 300

.PHONY: proof proof-test proof-slice

# Run one task of a proof and require its verdict
# An optional fourth argument gives the task's own time limit in seconds.
# A verdict other than the one named, a missing status or a timeout fails.
# Remove the last run first, so that a status left from it is never read.
# A PASS also needs sby's line for a finished induction, so a bounded check
# that someone sets up later never counts as a proof.
define formal_run
	@mkdir -p $(FORMAL_BUILD)
	@rm -rf $(FORMAL_BUILD)/$(1)_$(2)
	@echo "formal: $(1) $(2), expecting $(3)"
	@start=$$(date +%s); \
	timeout $(or $(4),$(FORMAL_SECONDS)) sby -f -d $(FORMAL_BUILD)/$(1)_$(2) formal/$(1).sby $(2) > $(FORMAL_BUILD)/$(1)_$(2).log 2>&1; \
	verdict=$$(cut -d ' ' -f 1 $(FORMAL_BUILD)/$(1)_$(2)/status 2>/dev/null); \
	echo "formal: $(1) $(2): $${verdict:-no verdict} after $$(( $$(date +%s) - start )) s"; \
	if [ "$$verdict" != "$(3)" ]; then \
	  tail -n 8 $(FORMAL_BUILD)/$(1)_$(2).log; \
	  echo "formal: $(1) $(2) did not report $(3); see $(FORMAL_BUILD)/$(1)_$(2).log"; \
	  exit 1; \
	fi; \
	if [ "$(3)" = PASS ] && ! grep -q "successful proof by k-induction" $(FORMAL_BUILD)/$(1)_$(2).log; then \
	  echo "formal: $(1) $(2) passed without a k-induction proof"; \
	  exit 1; \
	fi
endef

proof:
	$(call formal_run,slot_state_range,prove,PASS)
	$(call formal_run,slot_complete_fail,prove,PASS)
	@echo "formal: all proofs passed"

# Each proof refusing a claim that is false
proof-test:
	$(call formal_run,slot_state_range,wrong,FAIL)
	$(call formal_run,slot_complete_fail,unguarded,FAIL)
	@echo "formal: every wrong claim failed"

# The slice-level proof of the same claim, which takes 10 to 15 minutes
proof-slice:
	$(call formal_run,slice_complete_fail,prove,PASS,3600)
	@echo "formal: slice proof passed"
