# SIGN-OFF
# Both levels from the sources to GDS, the sign-off command on each, the cluster first, the
# project's own checks and the hand-off views. A level whose verdict is OPEN passes here; FAIL
# and ERROR stop.
SIGNOFF_OUT := $(BUILD)/signoff
# SIGNOFF_FLAGS=--record writes a new layout's main figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-cluster signoff-top

# The own checks and the hand-off views all run, whatever one of them gives, and any failure
# fails the target at the end.
signoff: signoff-top
	status=0; \
	$(MAKE) -k checks scan-sim xprop mutant-traces || status=1; \
	$(MAKE) handoff || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: both levels judged; an own check or the hand-off failed"; exit 1; fi
	@echo "signoff: both levels judged, own checks passed, hand-off views written"

signoff-cluster: $(BUILD)/cor_cluster/final.gds views
	signoff run signoff/cor_cluster.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/cor_cluster

signoff-top: signoff-cluster $(BUILD)/stibnite_cor/final.gds
	signoff run signoff/stibnite_cor.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/stibnite_cor
