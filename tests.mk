# TESTS AND CONTINUOUS INTEGRATION
SIGNOFF_JOBS ?= 6

.PHONY: lock bench bench-part bench-tile bench-a1 mutants mutants-part mutants-tile early early-part early-tile ci \
  model unit-tests unit-part model-tests formal

lock:
	signoff lock

# The bench with coverage at each level.
BENCH_CHECKS := lock,design,bench,coverage

bench-part:
	signoff run signoff/lbm_part.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lbm_part.bench

bench-tile:
	signoff run signoff/lbm_tile.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lbm_tile.bench

# Revision A1's partition bench on the patched copies of rtl/ and tb/. A change of A0 that breaks the patch
# or A1's behaviour fails here.
bench-a1: a1-rtl
	signoff run signoff/lbm_part_a1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lbm_part_a1.bench

bench: bench-part bench-tile

# The mutant draw at each level. It took 48 minutes at the partition and 94 at the tile in their last whole
# sign-off runs (eight jobs), so it runs here and in every whole run (make signoff), not in CI.
MUTANT_CHECKS := lock,design,bench,mutants

mutants-part:
	signoff run signoff/lbm_part.toml --only $(MUTANT_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lbm_part.mutants

mutants-tile:
	signoff run signoff/lbm_tile.toml --only $(MUTANT_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lbm_tile.mutants

mutants: mutants-part mutants-tile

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

# The partition's unit bench, at its ports with one FMA: the bench plays the switch, the sequencer and the
# other partitions, and holds a request credit at the end of each step (tests/unit/part/tb_part.sv).
unit-part:
	BUILD=$(abspath $(BUILD))/unit_part bash tests/unit/part/run.sh

model-tests:
	$(PYTHON) model/test_model.py

# Proofs that two surviving partition mutants change no output (SymbiYosys).
formal:
	bash tests/formal/run.sh $(BUILD)/formal

# The README's test command. The benches, the placement of the partition, the early checks and the
# partition's unit bench run side by side.
ci: lock
	$(MAKE) -j 4 bench-part bench-tile bench-a1 early unit-part

# Murphi models of the exchange and the merge buffer (rumur from Debian's packages).
model:
	$(MAKE) -f model/Makefile.model model
