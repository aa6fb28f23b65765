# Delaine-TKX build and check targets

SHELL := /bin/bash
THREADS ?= 8
export NUM_CORES := $(THREADS)

.PHONY: all ci test bench unit formal signoff-func signoff-early placecheck signoff clean-signoff

all: ci

# Checks run on every landing
ci:
	bash scripts/ci_checks.sh

test: ci

# Top-level bench on the RTL, every run
bench:
	bash scripts/run_bench.sh

# Unit benches of the heap, the partition, the AHB slave and the split counter
unit:
	bash scripts/run_heap_unit.sh
	bash scripts/run_part_unit.sh
	bash scripts/run_ahb_unit.sh
	bash scripts/run_counter_unit.sh

# Slot-table proof of the heap, and the proofs behind mutants that no run can catch
formal:
	bash scripts/run_heap_formal.sh
	bash scripts/run_segment_end_proof.sh
	bash scripts/run_survivor_slots_proof.sh
	bash scripts/run_heap_mutant_proof.sh
	bash scripts/run_control_mutant_proof.sh

# Both levels rebuilt, signoff in full and the project's own checks
signoff:
	bash scripts/signoff_checks.sh

# signoff on the sources alone, both levels
signoff-func:
	signoff run signoff/tkx_part.toml --only lock,design,bench --out build/signoff/tkx_part.func
	signoff run signoff/tkx_top.toml --only lock,design,bench --out build/signoff/tkx_top.func

-include flow/flow.mk
