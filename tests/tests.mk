.PHONY: unit crosscheck cases test-bench-seq test-unit-mutants

unit:
	python3 tests/run_unit.py --simulator='$(UNIT_SIM)' --parameter='$(UNIT_SIM_PARAMETER)'

# surviving mutants of the sign-off draws, each on a patched copy of the RTL in build/unit_mutants:
# the target fails unless every one fails its unit test
test-unit-mutants:
	python3 tests/run_unit.py --simulator='$(UNIT_SIM)' --parameter='$(UNIT_SIM_PARAMETER)' --mutants build/unit_mutants

# TRACE is a tile bench trace printed with +trace on the workload files, and BASE=1 marks one
# of the base function
crosscheck:
	@test -n "$(TRACE)" || (echo "crosscheck needs TRACE=FILE"; exit 1)
	python3 tests/crosscheck.py $(TRACE) tests/cases/workload/fe.hex $(if $(BASE),--base)

cases:
	python3 model/make_cases.py --out tests/cases/workload --seed 2

# deliberate test bugs of the frame sequence bit, each on a scratch copy in build/bench_seq:
# the target fails unless every one fails its bench run
test-bench-seq:
	python3 tests/bench_bugs.py --build build/bench_seq
