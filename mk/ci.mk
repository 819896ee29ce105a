# CONTINUOUS INTEGRATION
# The checks that run on every landing. The full sign-off of both levels is `make signoff`.
CI_OUT := $(BUILD)/ci
PYTEST := python3 -m pytest -q

.PHONY: ci ci-signoff ci-early ci-floorplan ci-python

ci: ci-python ci-signoff ci-flow ci-floorplan ci-early
	@echo "ci: all steps passed"

ci-python:
	$(PYTEST) model/test_model.py tests

ci-signoff:
	signoff run signoff/stibnite_cor.toml --only lock,design,bench,mutants,coverage -j $(NUM_THREADS) --out $(CI_OUT)/signoff_top
	signoff run signoff/cor_cluster.toml --only lock,design,coverage -j $(NUM_THREADS) --out $(CI_OUT)/signoff_cluster

ci-floorplan: $(BUILD)/cor_cluster/global_place.odb
	openroad -python -exit scripts/check_floorplan.py $(BUILD)/cor_cluster/global_place.odb

# The cluster is judged on its placed database, the top on its synthesized netlist.
ci-early: $(BUILD)/cor_cluster/global_place.odb $(BUILD)/stibnite_cor/synth.v
	signoff run signoff/cor_cluster.toml --early $(BUILD)/cor_cluster/global_place.odb -j $(NUM_THREADS)
	signoff run signoff/stibnite_cor.toml --early $(BUILD)/stibnite_cor/synth.v -j $(NUM_THREADS)
