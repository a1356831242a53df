.PHONY: unit crosscheck cases

unit:
	python3 tests/run_unit.py --simulator='$(UNIT_SIM)' --parameter='$(UNIT_SIM_PARAMETER)'

# TRACE is a tile bench trace printed with +trace on the workload files
crosscheck:
	@test -n "$(TRACE)" || (echo "crosscheck needs TRACE=FILE"; exit 1)
	python3 tests/crosscheck.py $(TRACE) tests/cases/workload/fe.hex

cases:
	python3 model/make_cases.py --out tests/cases/workload --seed 2
