# TESTS AND CONTINUOUS INTEGRATION
SIGNOFF_JOBS ?= 6

.PHONY: lock bench bench-part bench-tile early early-part early-tile ci model unit-tests model-tests

lock:
	signoff lock

# The bench with coverage and the mutant draw at each level.
BENCH_CHECKS := lock,design,bench,coverage,mutants

bench-part:
	signoff run signoff/lbm_part.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lbm_part.bench

bench-tile:
	signoff run signoff/lbm_tile.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lbm_tile.bench

bench: bench-part bench-tile

# The flow's ci-place target places the partition and runs the early check on it.
early-part: ci-place

early-tile: $(BUILD)/lbm_tile/synth.v
	signoff run signoff/lbm_tile.toml --early $(BUILD)/lbm_tile/synth.v --out $(BUILD)/signoff/lbm_tile.early

early: early-part early-tile

unit-tests:
	bash tests/unit/fp/run.sh
	bash tests/unit/lane/run.sh
	bash tests/unit/walker/run.sh
	bash tests/unit/part/run.sh
	bash tests/unit/top/run.sh

model-tests:
	$(PYTHON) model/test_model.py

# The README's test command.
ci: lock
	$(MAKE) -j 2 bench-part bench-tile
	$(MAKE) early

# Murphi models of the exchange and the merge buffer (rumur from Debian's packages).
model:
	$(MAKE) -f model/Makefile.model model
