CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

include tools/checks.mk

CHECKS ?= build/checks
CHECK_PART ?= build/flow/mbf_part
CHECK_TILE ?= build/flow/mbf_tile
CHECK_FLAT ?= $(CHECK_TILE)/flat
CHECK_CASES := tests/cases/checks
CHECK_PYTHON := python3

.PHONY: prefetch-mutants test-prefetch-mutants prefetch-induction test-prefetch-induction own-checks scan-shift scan-shift-part scan-shift-tile xprop xprop-netlist targets flat-check flat-ir \
        spare-check test-own-checks test-scan-shift test-xprop test-targets test-flat-check test-flat-ir test-spare-check

# Every check runs even when an earlier one fails.
own-checks:
	@status=0; \
	for check in scan-shift xprop targets flat-check flat-ir spare-check; do \
	    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || status=1; \
	done; \
	exit $$status

# scan shift through every chain of both levels
scan-shift: scan-shift-part scan-shift-tile

scan-shift-part:
	@$(CHECK_PYTHON) checks/scan_shift.py --level part --part-dir $(CHECK_PART) --tile-dir $(CHECK_TILE) \
	    --out $(CHECKS)/scan_shift/part --simulator '$(CHECK_NETLIST_SIM)'

scan-shift-tile:
	@$(CHECK_PYTHON) checks/scan_shift.py --level tile --part-dir $(CHECK_PART) --tile-dir $(CHECK_TILE) \
	    --out $(CHECKS)/scan_shift/tile --simulator '$(CHECK_NETLIST_SIM)'

# four-state reset simulation of the fill run
xprop:
	@$(CHECK_PYTHON) checks/xprop.py --plusargs +test=fill --out $(CHECKS)/xprop --simulator '$(CHECK_BENCH_SIM)'

# The same run on the routed netlists. Not part of own-checks, because the
# chain ends on scan_out are functional flops without reset.
xprop-netlist:
	@$(CHECK_PYTHON) checks/xprop.py --plusargs +test=fill --out $(CHECKS)/xprop_netlist \
	    --netlist $(CHECK_PART)/final.v --netlist $(CHECK_TILE)/final.v --simulator '$(CHECK_NETLIST_BENCH_SIM)'

# targets that sign-off does not measure
TARGETS_DESIGN ?= design.json
targets:
	@$(CHECK_PYTHON) checks/bench_run.py --design $(TARGETS_DESIGN) --plusargs +test=workload \
	    --log $(CHECKS)/bench/workload.log --simulator '$(CHECK_BENCH_SIM)'
	@$(CHECK_PYTHON) checks/bench_run.py --design $(TARGETS_DESIGN) --plusargs +test=latency \
	    --log $(CHECKS)/bench/latency.log --simulator '$(CHECK_BENCH_SIM)'
	@mkdir -p $(CHECKS)
	@$(CHECK_PYTHON) tests/run_unit.py --only partition --simulator='$(UNIT_SIM)' --parameter='$(UNIT_SIM_PARAMETER)' > $(CHECKS)/unit.log 2>&1 \
	    || (tail -5 $(CHECKS)/unit.log; echo "unit test of the partition failed"; exit 1)
	@$(CHECK_PYTHON) checks/targets.py --part-dir $(CHECK_PART) --tile-dir $(CHECK_TILE) \
	    --workload-log $(CHECKS)/bench/workload.log --latency-log $(CHECKS)/bench/latency.log \
	    --unit-log $(CHECKS)/unit.log > $(CHECKS)/targets.txt; \
	    status=$$?; cat $(CHECKS)/targets.txt; exit $$status

# flat timing of the tile, as left by make flat-timing
flat-check:
	@$(CHECK_PYTHON) checks/flat_check.py --part-dir $(CHECK_PART) --tile-dir $(CHECK_TILE) --flat-dir $(CHECK_FLAT)

# static IR drop of the tile with the partitions flat, from the routed
# layouts and the power reports of both levels' sign-off runs
FLAT_IR_FEED ?= straps
FLAT_IR_MACROS ?= specification
FLAT_IR_PART_SIGNOFF ?= build/signoff/mbf_part
FLAT_IR_TILE_SIGNOFF ?= build/signoff/mbf_tile
FLAT_IR_REPORT = $(CHECKS)/flat_ir.$(FLAT_IR_FEED)_$(FLAT_IR_MACROS).txt
flat-ir:
	@mkdir -p $(CHECKS)
	@$(CHECK_PYTHON) checks/flat_ir.py --part-dir $(CHECK_PART) --tile-dir $(CHECK_TILE) --feed $(FLAT_IR_FEED) \
	    --part-signoff $(FLAT_IR_PART_SIGNOFF) --tile-signoff $(FLAT_IR_TILE_SIGNOFF) --macro-load $(FLAT_IR_MACROS) --out $(CHECKS)/flat_ir --pnr '$(CHECK_PNR)' > $(FLAT_IR_REPORT); \
	    status=$$?; cat $(FLAT_IR_REPORT); exit $$status

# spare groups and output port buffers of both routed levels
spare-check:
	@mkdir -p $(CHECKS)/spares
	@status=0; \
	for level in mbf_part:$(CHECK_PART) mbf_tile:$(CHECK_TILE); do \
	    design=$${level%%:*}; \
	    $(CHECK_PYTHON) checks/spare_check.py --level $$design --def $${level#*:}/final.def \
	        > $(CHECKS)/spares/$$design.txt || status=1; \
	    cat $(CHECKS)/spares/$$design.txt; \
	done; \
	exit $$status

# Each check must fail on its bad case. The cases are copied so that every
# netlist is newer than its stitch record and every timing report newer
# than the netlists, whatever times the checkout gave them.
test-own-checks: test-scan-shift test-xprop test-targets test-flat-check test-spare-check

test-scan-shift:
	@rm -rf $(CHECKS)/cases/scan_shift && mkdir -p $(CHECKS)/cases/scan_shift/mbf_part
	@cp $(CHECK_CASES)/scan_shift/4_place.log $(CHECKS)/cases/scan_shift/mbf_part/
	@touch -d '-1 minute' $(CHECKS)/cases/scan_shift/mbf_part/4_place.log
	@cp $(CHECK_CASES)/scan_shift/final.v $(CHECKS)/cases/scan_shift/mbf_part/
	@if $(CHECK_PYTHON) checks/scan_shift.py --level part --part-dir $(CHECKS)/cases/scan_shift/mbf_part \
	    --out $(CHECKS)/cases/scan_shift/run --simulator '$(CHECK_NETLIST_SIM)'; \
	then echo "scan shift check passed a bad netlist"; exit 1; \
	else echo "scan shift check failed as expected"; fi

test-xprop:
	@if $(CHECK_PYTHON) checks/xprop.py --plusargs +test=fill --out $(CHECKS)/cases/xprop \
	    --extra $(CHECK_CASES)/xprop/unknown_output.sv --simulator '$(CHECK_BENCH_SIM)'; \
	then echo "four-state check passed unknown outputs"; exit 1; \
	else echo "four-state check failed as expected"; fi
	@if $(CHECK_PYTHON) checks/xprop.py --plusargs +test=fill --out $(CHECKS)/cases/xprop_timeout \
	    --timeout 0.1 --simulator '$(CHECK_BENCH_SIM)'; \
	then echo "four-state check passed a run that timed out"; exit 1; \
	else echo "four-state check failed as expected"; fi

test-targets:
	@if $(CHECK_PYTHON) checks/targets.py --part-dir $(CHECK_CASES)/targets/mbf_part \
	    --tile-dir $(CHECK_CASES)/targets/mbf_tile --workload-log $(CHECK_CASES)/targets/workload.log \
	    --latency-log $(CHECK_CASES)/targets/latency.log --unit-log $(CHECK_CASES)/targets/unit.log; \
	then echo "targets check passed missed targets"; exit 1; \
	else echo "targets check failed as expected"; fi

test-flat-check:
	@rm -rf $(CHECKS)/cases/flat_timing && mkdir -p $(CHECKS)/cases/flat_timing/mbf_part $(CHECKS)/cases/flat_timing/mbf_tile
	@touch -d '-1 minute' $(CHECKS)/cases/flat_timing/mbf_part/final.v $(CHECKS)/cases/flat_timing/mbf_tile/final.v
	@cp -r $(CHECK_CASES)/flat_timing/mbf_tile/flat $(CHECKS)/cases/flat_timing/mbf_tile/
	@touch $(CHECKS)/cases/flat_timing/mbf_tile/flat/*
	@if $(CHECK_PYTHON) checks/flat_check.py --part-dir $(CHECKS)/cases/flat_timing/mbf_part \
	    --tile-dir $(CHECKS)/cases/flat_timing/mbf_tile; \
	then echo "flat timing check passed negative slack"; exit 1; \
	else echo "flat timing check failed as expected"; fi

# The spare check must pass the partition's layout and fail three copies of
# it, one without the group at the south pins, one with a spare flop on a
# clock gate's output and one without the three groups nearest its south-west
# corner, each for that reason. The placed layout is the one
# that CI builds, and it has no port buffers yet.
SPARE_CASE_DEF ?= $(CHECK_PART)/4_place.def
SPARE_CASE_FLAGS ?= --placed
SPARE_CASES := $(CHECKS)/cases/spares
test-spare-check:
	@rm -rf $(SPARE_CASES) && mkdir -p $(SPARE_CASES)
	@$(CHECK_PYTHON) checks/spare_check.py --level mbf_part --def $(SPARE_CASE_DEF) $(SPARE_CASE_FLAGS) > $(SPARE_CASES)/good.txt \
	    || (cat $(SPARE_CASES)/good.txt; echo "spare check failed the good layout"; exit 1)
	@$(CHECK_PYTHON) $(CHECK_CASES)/spares/bad_layouts.py --def $(SPARE_CASE_DEF) --group south \
	    --flop spare_r0c00_flop0 --corner r0c00 r0c01 r1c00 --out $(SPARE_CASES)
	@for case in missing_group:groups gated_flop:clock missing_corner:reach; do \
	    name=$${case%%:*}; \
	    if $(CHECK_PYTHON) checks/spare_check.py --level mbf_part --def $(SPARE_CASES)/$$name.def $(SPARE_CASE_FLAGS) \
	        > $(SPARE_CASES)/$$name.txt; \
	    then echo "spare check passed $$name.def"; exit 1; fi; \
	    grep "^FAIL" $(SPARE_CASES)/$$name.txt; \
	    grep -q "^FAIL $${case#*:}:" $(SPARE_CASES)/$$name.txt \
	        || { echo "spare check failed $$name.def for another reason"; exit 1; }; \
	done; \
	echo "spare check failed as expected"

# A tile fed only at the ends of its M9 straps must fail. This case needs
# the routed layouts and both sign-off runs, so it runs after make signoff
# and not in CI.
test-flat-ir:
	@if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) flat-ir FLAT_IR_FEED=ends; \
	then echo "flat IR check passed a tile fed at its edges alone"; exit 1; \
	else echo "flat IR check failed as expected"; fi

# The two surviving prefetch mutants against the unmutated design, from reset
# with the partition's own control logic in front of one delay line
prefetch-mutants:
	@$(CHECK_PYTHON) checks/prefetch_mutants.py --out build/mutant_proof --reference '$(PREFETCH_REF)' \
	    --synthesis '$(PREFETCH_SYNTH)' --equiv '$(PREFETCH_EQUIV)' --template $(PREFETCH_EQUIV_TEMPLATE)

# A mutant that changes the sums must not pass
test-prefetch-mutants:
	@if $(CHECK_PYTHON) checks/prefetch_mutants.py --out build/mutant_proof --mutant line86 \
	    --reference '$(PREFETCH_REF)' --synthesis '$(PREFETCH_SYNTH)' --equiv '$(PREFETCH_EQUIV)' \
	    --template $(PREFETCH_EQUIV_TEMPLATE) --equiv-budget 300; \
	then echo "prefetch mutant check passed a mutant that changes the sums"; exit 1; \
	else echo "prefetch mutant check failed as expected"; fi

# The same two mutants by k-induction, with the held next word as invariant
prefetch-induction:
	@$(CHECK_PYTHON) checks/prefetch_induction.py --out build/mutant_induction

# A mutant that changes the sums must give a counterexample, not an error
test-prefetch-induction:
	@$(CHECK_PYTHON) checks/prefetch_induction.py --out build/mutant_induction --mutant line86; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "prefetch induction failed as expected"; \
	else echo "prefetch induction ended with exit $$status on a mutant that changes the sums"; exit 1; fi
