# Formal proofs of the slot table

FORMAL_BUILD := build/formal
FORMAL_SECONDS ?= 300

.PHONY: proof proof-test proof-slice proof-owner proof-owner-test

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

# Descriptor ownership, the slice half and every task of the top half
# The tasks are independent, so make -j3 runs three at a time.
OWNER_TASKS := segment $(foreach rail,0 1 2 3 4 5 6 7,stage_$(rail) share_$(rail) \
                 $(foreach group,0 1 2 3 4 5 6 7 8,count_$(rail)_$(group)))
OWNER_SECONDS ?= 2400

# Allow the slice half four hours, because it took an hour with the
# registered drain events
OWNER_SLICE_SECONDS ?= 14400

.PHONY: proof-owner-slice $(addprefix proof-owner-,$(OWNER_TASKS))

proof-owner: proof-owner-slice $(addprefix proof-owner-,$(OWNER_TASKS))
	@echo "formal: ownership proof passed"

proof-owner-slice:
	$(call formal_run,slice_owner,prove,PASS,$(OWNER_SLICE_SECONDS))

$(addprefix proof-owner-,$(OWNER_TASKS)): proof-owner-%:
	$(call formal_run,top_owner,$*,PASS,$(OWNER_SECONDS))

# Each half of the ownership proof refusing a claim that is false
proof-owner-test:
	$(call formal_run,slice_owner,unguarded,FAIL)
	$(call formal_run,top_owner,free_release,FAIL)
	@echo "formal: every ownership wrong claim failed"
