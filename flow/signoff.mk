# ============================================================================
# signoff.mk
# Both levels to GDS, sign-off and the own checks
# ============================================================================

SIGNOFF_OUT     ?= build/signoff
OWN_CHECKS      := xsim mbist-sim scan-sim-slice scan-sim-top flat-sta targets-slice targets-top ir-summary
SIGNOFF_STEPS   := signoff-slice signoff-top $(OWN_CHECKS)

.PHONY: signoff signoff-slice signoff-top

# Every step runs, even after one fails, so that one run gives every
# result. The target fails if any step did.
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The slice runs whole before the top, whose levels check reads its result.
signoff-slice: build/hz_slice/6_final.gds $(SLICE_HANDOFF_VIEWS)
	signoff run signoff/hz_slice.toml -j $(THREADS) --out $(SIGNOFF_OUT)/hz_slice

signoff-top: build/hz_top/6_final.gds
	signoff run signoff/hz_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/hz_top
