# Sign-off of both levels, outside CI

SIGNOFF_OWN_CHECKS := sta-flat sta-clocks clock-layers slvt-share utilization \
  xcheck-slice xcheck-top scan-flush-slice scan-flush-top

.PHONY: signoff signoff-slice signoff-top signoff-checks signoff-checks-test

# Rebuild each level to GDS, run the signoff command on both, then the
# project's own checks. Every step runs even when an earlier one fails, and
# the target fails if any did.
signoff:
	$(MAKE) -k signoff-slice signoff-top signoff-checks

signoff-slice: slice-eco slice-views
	signoff run signoff/cre_slice.toml -j $(NUM_CORES) --out build/signoff/cre_slice

signoff-top: top-eco top-bumps
	signoff run signoff/cre_top.toml -j $(NUM_CORES) --out build/signoff/cre_top

signoff-checks:
	$(MAKE) -k $(SIGNOFF_OWN_CHECKS)

# Each own check refusing a bad input
signoff-checks-test:
	$(MAKE) -k sta-test layout-checks-test scan-flush-test
