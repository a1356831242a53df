include tools/tools.mk
include tests/tests.mk

BUILD := build/flow
PART := mbf_part
TILE := mbf_tile
PART_JSON ?= designs/mbf_part.json
TILE_JSON ?= design.json
STAMP := python3 flow/stamp.py
PYTHON := python3
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_init -exit
MODES := func shift

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: FORCE all synth-part floorplan-part grid-part gplace-part place-part views-part \
        cts-part groute-part route-part final-part \
        synth-tile floorplan-tile grid-tile gplace-tile place-tile views-tile \
        cts-tile groute-tile route-tile final-tile handoff flat-timing signoff \
        check-part check-tile equiv-part ci ci-function ci-flow ci-early test-check-floorplan test-hold-classes clean-flow

all: place-tile

# $(1) design, $(2) build folder, $(3) design description, $(4) files that the level's views add,
# $(5) layouts of its blocks, $(6) its blocks' clock reports, which its clock tree aims by
define level_rules

$(2)/files.txt: FORCE
	@mkdir -p $(2)
	@$(PYTHON) flow/files.py $(3) > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

# synthesis
$(2)/1_synth.stamp: FORCE $(2)/files.txt $(4)
	@$(STAMP) $$@ @$(2)/files.txt tools/synth.tcl flow/settings/common.tcl flow/settings/$(1).tcl \
	    constraints/$(1).sdc $(wildcard constraints/$(1).cells.sdc) constraints/$(1).func.sdc $(4)

$(2)/1_synth.v: $(2)/1_synth.stamp
	@echo "synthesis of $(1)"
	@rm -rf $(2)/synth
	@$(SYNTH_RUN) $(1) $(2)/files.txt $(2)/synth > $(2)/1_synth.log 2>&1 || (tail -20 $(2)/1_synth.log; exit 1)
	@cp $(2)/synth/$(1).v $$@

# floorplan with the scan swap
$(2)/2_floorplan.stamp: FORCE $(2)/1_synth.v $(4)
	@$(STAMP) $$@ $(2)/1_synth.v flow/open.tcl flow/$(1)/floorplan.tcl flow/scan_swap.tcl \
	    flow/settings/common.tcl flow/settings/$(1).tcl constraints/$(1).sdc $(wildcard constraints/$(1).cells.sdc) constraints/$(1).func.sdc $(4)

$(2)/2_floorplan.odb: $(2)/2_floorplan.stamp
	@echo "floorplan of $(1)"
	@DESIGN=$(1) NETLIST=$(2)/1_synth.v OUTPUT=$(2)/2_floorplan \
	    $(PNR_RUN) flow/$(1)/floorplan.tcl > $(2)/2_floorplan.log 2>&1 || (tail -20 $(2)/2_floorplan.log; exit 1)

# power grid
$(2)/3_grid.stamp: FORCE $(2)/2_floorplan.odb
	@$(STAMP) $$@ $(2)/2_floorplan.odb flow/open.tcl flow/$(1)/pdn.tcl flow/settings/common.tcl flow/settings/$(1).tcl

$(2)/3_grid.odb: $(2)/3_grid.stamp
	@echo "power grid of $(1)"
	@DESIGN=$(1) DATABASE=$(2)/2_floorplan.odb OUTPUT=$(2)/3_grid \
	    $(PNR_RUN) flow/$(1)/pdn.tcl > $(2)/3_grid.log 2>&1 || (tail -20 $(2)/3_grid.log; exit 1)

# global placement with the scan chains
$(2)/4_place.stamp: FORCE $(2)/3_grid.odb
	@$(STAMP) $$@ $(2)/3_grid.odb flow/open.tcl flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl \
	    flow/settings/common.tcl flow/settings/$(1).tcl

$(2)/4_place.odb: $(2)/4_place.stamp
	@echo "global placement of $(1)"
	@DESIGN=$(1) DATABASE=$(2)/3_grid.odb OUTPUT=$(2)/4_place \
	    $(PNR_RUN) flow/place.tcl > $(2)/4_place.log 2>&1 || (tail -20 $(2)/4_place.log; exit 1)

# placement repair
$(2)/5_repair.stamp: FORCE $(2)/4_place.odb
	@$(STAMP) $$@ $(2)/4_place.odb flow/open.tcl flow/repair.tcl flow/settings/common.tcl flow/settings/$(1).tcl

$(2)/5_repair.odb: $(2)/5_repair.stamp
	@echo "placement repair of $(1)"
	@DESIGN=$(1) DATABASE=$(2)/4_place.odb OUTPUT=$(2)/5_repair \
	    $(PNR_RUN) flow/repair.tcl > $(2)/5_repair.log 2>&1 || (tail -20 $(2)/5_repair.log; exit 1)

# placed timing, area and cells, in each mode
$(2)/reports/placed.%.metrics: $(2)/5_repair.odb flow/report.tcl constraints/$(1).%.sdc
	@mkdir -p $(2)/reports
	@DESIGN=$(1) DATABASE=$(2)/5_repair.odb MODE=$$* REPORT=$(2)/reports/placed.$$* \
	    $(PNR_RUN) flow/report.tcl > $(2)/reports/placed.$$*.log 2>&1 || (tail -20 $(2)/reports/placed.$$*.log; exit 1)

$(2)/reports/placed.png: $(2)/5_repair.odb flow/picture.tcl flow/png_palette.py
	@DESIGN=$(1) DEF=$(2)/5_repair.def IMAGE=$(abspath $(2))/reports/placed.full.png \
	    $(VIEWER) flow/picture.tcl > $(2)/reports/picture.log 2>&1 || (tail -20 $(2)/reports/picture.log; exit 1)
	@$(PYTHON) flow/png_palette.py $(2)/reports/placed.full.png $$@

$(2)/reports/summary.txt: $(foreach mode,$(MODES),$(2)/reports/placed.$(mode).metrics) $(2)/reports/placed.png
	@for mode in $(MODES); do echo "[$$$$mode]"; cat $(2)/reports/placed.$$$$mode.metrics; done > $$@
	@cat $$@

# clock tree, with timing and hold repaired against the tree
$(2)/6_cts.stamp: FORCE $(2)/5_repair.odb $(6)
	@$(STAMP) $$@ $(2)/5_repair.odb flow/open.tcl flow/cts.tcl flow/scan_leaf.tcl $(wildcard flow/$(1)/trunk.tcl) tools/pnr_hooks.tcl \
	    flow/settings/common.tcl flow/settings/$(1).tcl constraints/$(1).sdc $(wildcard constraints/$(1).cells.sdc) constraints/$(1).func.sdc $(6)

$(2)/6_cts.odb: $(2)/6_cts.stamp
	@echo "clock tree of $(1)"
	@DESIGN=$(1) DATABASE=$(2)/5_repair.odb OUTPUT=$(2)/6_cts \
	    $(PNR_RUN) flow/cts.tcl > $(2)/6_cts.log 2>&1 || (tail -20 $(2)/6_cts.log; exit 1)

# global route with repair on its parasitics
$(2)/7_groute.stamp: FORCE $(2)/6_cts.odb
	@$(STAMP) $$@ $(2)/6_cts.odb flow/open.tcl flow/global_route.tcl flow/settings/common.tcl flow/settings/$(1).tcl

$(2)/7_groute.odb: $(2)/7_groute.stamp
	@echo "global route of $(1)"
	@CLOCK_TREE=built DESIGN=$(1) DATABASE=$(2)/6_cts.odb OUTPUT=$(2)/7_groute \
	    $(PNR_RUN) flow/global_route.tcl > $(2)/7_groute.log 2>&1 || (tail -20 $(2)/7_groute.log; exit 1)

# detailed route, repair on extracted wires, fill
$(2)/8_route.stamp: FORCE $(2)/7_groute.odb $(6)
	@$(STAMP) $$@ $(2)/7_groute.odb flow/open.tcl flow/route.tcl tools/pnr_hooks.tcl flow/settings/common.tcl flow/settings/$(1).tcl $(6)

$(2)/8_route.odb: $(2)/8_route.stamp
	@echo "detailed route of $(1)"
	@CLOCK_TREE=built DESIGN=$(1) DATABASE=$(2)/7_groute.odb OUTPUT=$(2)/8_route \
	    $(PNR_RUN) flow/route.tcl > $(2)/8_route.log 2>&1 || (tail -20 $(2)/8_route.log; exit 1)

# final database, DEF, netlist and parasitics by corner
$(2)/final.stamp: FORCE $(2)/8_route.odb
	@$(STAMP) $$@ $(2)/8_route.odb flow/open.tcl flow/final.tcl flow/settings/common.tcl flow/settings/$(1).tcl

$(2)/final.odb: $(2)/final.stamp
	@echo "final views of $(1)"
	@CLOCK_TREE=built DESIGN=$(1) DATABASE=$(2)/8_route.odb OUTPUT=$(2) \
	    $(PNR_RUN) flow/final.tcl > $(2)/final.log 2>&1 || (tail -20 $(2)/final.log; exit 1)

$(2)/final.def $(2)/final.v $(2)/$(1).SS.spef $(2)/$(1).TT.spef $(2)/$(1).FF.spef: $(2)/final.odb

$(2)/final.gds: $(2)/final.odb flow/gds_merge.py flow/gds_args.tcl $(5)
	@echo "layout stream of $(1)"
	@$(PYTHON) flow/gds_merge.py $$$$(tclsh flow/gds_args.tcl $(1)) --def $(2)/final.def --out $$@ \
	    > $(2)/gds.log 2>&1 || (tail -20 $(2)/gds.log; exit 1)

# routed timing with extracted parasitics, in each mode, and the clock
$(2)/reports/final.%.metrics: $(2)/final.odb flow/report.tcl constraints/$(1).sdc $(wildcard constraints/$(1).cells.sdc) constraints/$(1).%.sdc
	@mkdir -p $(2)/reports
	@CLOCK_TREE=built DESIGN=$(1) DATABASE=$(2)/final.odb MODE=$$* SPEF=$(2)/$(1).@CORNER@.spef \
	    REPORT=$(2)/reports/final.$$* SDC_OUT=$(2)/$(1).$$*.sdc \
	    $(PNR_RUN) flow/report.tcl > $(2)/reports/final.$$*.log 2>&1 || (tail -20 $(2)/reports/final.$$*.log; exit 1)

$(2)/$(1).%.sdc: $(2)/reports/final.%.metrics ;

$(2)/reports/clock.rpt: $(2)/final.odb flow/clock_report.tcl
	@mkdir -p $(2)/reports
	@CLOCK_TREE=built DESIGN=$(1) DATABASE=$(2)/final.odb SPEF=$(2)/$(1).@CORNER@.spef REPORT=$(2)/reports/clock \
	    $(PNR_RUN) flow/clock_report.tcl > $(2)/reports/clock.log 2>&1 || (tail -20 $(2)/reports/clock.log; exit 1)

$(2)/reports/routed.png: $(2)/final.odb flow/picture.tcl flow/png_palette.py
	@mkdir -p $(2)/reports
	@DESIGN=$(1) DEF=$(2)/final.def IMAGE=$(abspath $(2))/reports/routed.full.png \
	    $(VIEWER) flow/picture.tcl > $(2)/reports/routed_picture.log 2>&1 || (tail -20 $(2)/reports/routed_picture.log; exit 1)
	@$(PYTHON) flow/png_palette.py $(2)/reports/routed.full.png $$@

$(2)/reports/clock.metrics: $(2)/reports/clock.rpt ;

# every scan hop between clock leaves, with its arrivals and shift hold
$(2)/reports/scan_hops.rpt: $(2)/final.odb flow/scan_hop_report.tcl
	@mkdir -p $$(@D)
	@CLOCK_TREE=built DESIGN=$(1) DATABASE=$(2)/final.odb SPEF=$(2)/$(1).@CORNER@.spef MODE=shift REPORT=$(2)/reports/scan_hops \
	    $(PNR_RUN) flow/scan_hop_report.tcl > $(2)/reports/scan_hops.log 2>&1 || (tail -5 $(2)/reports/scan_hops.log; exit 1)

# hold buffers of the routed netlist by the class of pin they feed
$(2)/reports/hold_classes.txt: $(2)/final.v flow/hold_classes.py
	@mkdir -p $$(@D)
	@$(PYTHON) flow/hold_classes.py $(2)/final.v --block $(PART) --out $$@ > /dev/null

$(2)/reports/final.txt: $(foreach mode,$(MODES),$(2)/reports/final.$(mode).metrics) $(2)/reports/clock.rpt $(2)/reports/routed.png \
    $(2)/reports/hold_classes.txt
	@for mode in $(MODES); do echo "[$$$$mode]"; cat $(2)/reports/final.$$$$mode.metrics; done > $$@
	@cat $(2)/reports/clock.rpt >> $$@
	@sed -n '/^class/,/^$$$$/p' $(2)/reports/hold_classes.txt >> $$@
	@cat $$@

# abstract and timing views of the routed level, one session a corner
$(2)/views/$(1)_%.lib: $(2)/final.odb flow/views.tcl constraints/$(1).sdc $(wildcard constraints/$(1).cells.sdc) constraints/$(1).func.sdc
	@CLOCK_TREE=built DESIGN=$(1) DATABASE=$(2)/final.odb CORNER=$$* SPEF=$(2)/$(1).@CORNER@.spef VIEWS=$(2)/views \
	    $(PNR_RUN) flow/views.tcl > $(2)/views.$$*.log 2>&1 || (tail -20 $(2)/views.$$*.log; exit 1)

$(2)/views/$(1).lef: $(2)/views/$(1)_SS.lib

# hand-off views
HANDOFF_$(1) := $(addprefix build/handoff/$(1)/,$(1).gds $(1).lef $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib $(1).v \
    $(1).SS.spef $(1).TT.spef $(1).FF.spef $(1).func.sdc $(1).shift.sdc)

build/handoff/$(1)/$(1).gds: $(2)/final.gds
build/handoff/$(1)/$(1).v: $(2)/final.v
build/handoff/$(1)/$(1).lef: $(2)/views/$(1).lef
build/handoff/$(1)/$(1)_SS.lib: $(2)/views/$(1)_SS.lib
build/handoff/$(1)/$(1)_TT.lib: $(2)/views/$(1)_TT.lib
build/handoff/$(1)/$(1)_FF.lib: $(2)/views/$(1)_FF.lib
build/handoff/$(1)/$(1).SS.spef: $(2)/$(1).SS.spef
build/handoff/$(1)/$(1).TT.spef: $(2)/$(1).TT.spef
build/handoff/$(1)/$(1).FF.spef: $(2)/$(1).FF.spef
build/handoff/$(1)/$(1).func.sdc: $(2)/$(1).func.sdc
build/handoff/$(1)/$(1).shift.sdc: $(2)/$(1).shift.sdc

$$(HANDOFF_$(1)):
	@mkdir -p $$(@D)
	@cp $$< $$@

# placed-design checks of CI
$(2)/reports/checks.ok: $(2)/4_place.odb flow/check.tcl tools/pnr_log_check.py
	@mkdir -p $(2)/reports
	@DESIGN=$(1) DATABASE=$(2)/4_place.odb REPORT=$(2)/reports/checks \
	    $(PNR_RUN) flow/check.tcl > $(2)/reports/checks.log 2>&1 || (grep -E "FAULT|rror" $(2)/reports/checks.log; exit 1)
	@$(PNR_LOG_CHECK) $(2)/2_floorplan.log $(2)/3_grid.log $(2)/4_place.log $(2)/reports/checks.log
	@$(PYTHON) flow/check_floorplan.py --design $(1) --def $(2)/4_place.def --settings flow/settings/$(1).tcl
	@touch $$@

endef

P := $(BUILD)/$(PART)
T := $(BUILD)/$(TILE)
PART_VIEWS := $(P)/views/$(PART).lef $(P)/views/$(PART)_SS.lib $(P)/views/$(PART)_TT.lib $(P)/views/$(PART)_FF.lib

$(eval $(call level_rules,$(PART),$(P),$(PART_JSON),,))
$(eval $(call level_rules,$(TILE),$(T),$(TILE_JSON),$(PART_VIEWS),$(P)/final.gds,$(P)/reports/clock.metrics))

# level targets
synth-part: $(P)/1_synth.v
floorplan-part: $(P)/2_floorplan.odb
grid-part: $(P)/3_grid.odb
gplace-part: $(P)/4_place.odb
place-part: $(P)/reports/summary.txt
cts-part: $(P)/6_cts.odb
groute-part: $(P)/7_groute.odb
route-part: $(P)/8_route.odb
final-part: $(P)/final.gds $(P)/reports/final.txt $(P)/reports/scan_hops.rpt
views-part: $(PART_VIEWS)
check-part: $(P)/reports/checks.ok

synth-tile: $(T)/1_synth.v
floorplan-tile: $(T)/2_floorplan.odb
grid-tile: $(T)/3_grid.odb
gplace-tile: $(T)/4_place.odb
place-tile: $(T)/reports/summary.txt
cts-tile: $(T)/6_cts.odb
groute-tile: $(T)/7_groute.odb
route-tile: $(T)/8_route.odb
final-tile: $(T)/final.gds $(T)/reports/final.txt $(T)/reports/trunk.rpt $(T)/reports/macro.rpt $(T)/reports/scan_hops.rpt
views-tile: $(T)/views/$(TILE).lef $(T)/views/$(TILE)_SS.lib $(T)/views/$(TILE)_TT.lib $(T)/views/$(TILE)_FF.lib
check-tile: $(T)/reports/checks.ok

handoff: $(HANDOFF_$(PART)) $(HANDOFF_$(TILE)) flat-timing

# focus-macro clock leads, setup and hold at the macro inputs, partition
# pins, link register offsets and the top's register skew
$(T)/reports/macro.rpt: $(T)/final.odb flow/macro_report.tcl
	@mkdir -p $(@D)
	@CLOCK_TREE=built DESIGN=$(TILE) DATABASE=$(T)/final.odb SPEF=$(T)/$(TILE).@CORNER@.spef REPORT=$(T)/reports/macro \
	    $(PNR_RUN) flow/macro_report.tcl > $(T)/reports/macro.log 2>&1 || (tail -5 $(T)/reports/macro.log; exit 1)

# the top's clock trunk at both corners on extracted wires, failing on a
# partition pin window missed at either
$(T)/reports/trunk.rpt: $(T)/final.odb flow/mbf_tile/trunk_report.tcl $(P)/reports/clock.metrics
	@mkdir -p $(@D)
	@CLOCK_TREE=built DESIGN=$(TILE) DATABASE=$(T)/final.odb SPEF=$(T)/$(TILE).@CORNER@.spef REPORT=$(T)/reports/trunk \
	    $(PNR_RUN) flow/mbf_tile/trunk_report.tcl > $(T)/reports/trunk.log 2>&1 || (tail -5 $(T)/reports/trunk.log; exit 1)
	@sed -n '/^corner/,$$p' $@

# flat timing of the tile, both levels as netlists with their own
# parasitics, one session a mode
$(T)/flat/flat.%.metrics: $(P)/final.odb $(T)/final.odb flow/flat_timing.tcl constraints/$(TILE).sdc constraints/$(TILE).%.sdc \
    constraints/$(PART).cells.sdc
	@mkdir -p $(T)/flat
	@echo "flat timing of $(TILE), $*"
	@MODE=$* PART_DIR=$(P) TILE_DIR=$(T) REPORT=$(T)/flat/flat.$* \
	    $(PNR_RUN) flow/flat_timing.tcl > $(T)/flat/flat.$*.log 2>&1 || (tail -20 $(T)/flat/flat.$*.log; exit 1)

flat-timing: $(foreach mode,$(MODES),$(T)/flat/flat.$(mode).metrics)
	@for mode in $(MODES); do echo "[$$mode]"; cat $(T)/flat/flat.$$mode.metrics $(T)/flat/flat.$$mode.boundary.rpt; done

# Sign-off rebuilds both levels from the sources, judges the partition,
# then the tile, which takes the partition's run, and ends with the
# project's own checks. A run of the tile takes up to 15 GB. Every step
# after the builds runs even when an earlier one fails, and the target
# fails at the end if any did. SIGNOFF_FLAGS = --release applies the
# release bars.
SIGNOFF_RUN = signoff run
SIGNOFF_JOBS = 6
SIGNOFF_FLAGS =
SIGNOFF_CONFIGS := $(PART) $(TILE)
.PHONY: $(addprefix signoff-,$(SIGNOFF_CONFIGS)) spare-report
signoff:
	rm -rf $(P) $(T) build/handoff
	$(MAKE) --no-print-directory final-part final-tile handoff flat-timing spare-report
	@status=0; \
	$(MAKE) --no-print-directory signoff-$(PART) || status=1; \
	$(MAKE) --no-print-directory signoff-$(TILE) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory test-flat-ir || status=1; \
	exit $$status

$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	$(SIGNOFF_RUN) signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# CI on every landing: the function checks and coverage of both levels, the partition
# through global placement with its checks and equivalence, the early
# constraint checks of both levels, and the project's own tests
ci: ci-function ci-flow ci-early test-check-floorplan test-hold-classes unit test-unit-mutants test-own-checks

ci-function:
	$(SIGNOFF_RUN) signoff/$(PART).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_$(PART)
	$(SIGNOFF_RUN) signoff/$(TILE).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_$(TILE)

ci-early: $(P)/4_place.def $(T)/1_synth.v
	$(SIGNOFF_RUN) signoff/$(PART).toml --early $(P)/4_place.def --out build/signoff/early_$(PART)
	$(SIGNOFF_RUN) signoff/$(TILE).toml --early $(T)/1_synth.v --out build/signoff/early_$(TILE)

# equivalence of the partition's placed netlist with its RTL, in the real
# folder, since the checker refuses paths through links
EQUIV_DIR = $(realpath $(P))/equiv
equiv-part: $(P)/4_place.odb
	@echo "equivalence of $(PART)"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/netlist
	@$(SYNTH_REF) --top $(PART) $(addprefix --lib ,$(shell tclsh flow/print_libs.tcl SS)) \
	    --remove-port scan_out -o $(EQUIV_DIR)/ref/reference.v $(shell cat $(P)/files.txt) > $(P)/equiv.log 2>&1
	@DESIGN=$(PART) DATABASE=$(P)/4_place.odb OUTPUT=$(EQUIV_DIR)/netlist/netlist.v \
	    $(PNR_RUN) flow/equiv_netlist.tcl >> $(P)/equiv.log 2>&1
	@cp -r $(P)/synth/stages $(EQUIV_DIR)/stages
	@sed -e "s|@TOP@|$(PART)|" \
	    -e "s|@LIBERTY@|$(shell tclsh flow/print_libs.tcl SS | sed "s/.*/'&'/" | paste -sd, -)|" \
	    $(EQUIV_TEMPLATE) > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || (tail -20 run.log; exit 1)
	@tail -3 $(EQUIV_DIR)/run.log

# CI: the partition through global placement, its checks and equivalence
ci-flow: check-part
	@$(MAKE) --no-print-directory equiv-part

# The floorplan check must fail on this case: a turned macro, a pin on the
# wrong edge, a cell in a keep-out and unbalanced chains.
test-check-floorplan:
	@if $(PYTHON) flow/check_floorplan.py --design $(PART) --def tests/cases/check_floorplan/bad_part.def \
	    --settings flow/settings/$(PART).tcl > $(BUILD)/test-check-floorplan.log 2>&1; \
	then echo "floorplan check passed a bad floorplan"; exit 1; \
	else cat $(BUILD)/test-check-floorplan.log; echo "floorplan check failed as expected"; fi

# The hold-buffer count must give the known answer on a small netlist and
# fail on an unknown cell and on a line it cannot parse.
HOLD_CASES := tests/cases/hold_classes
test-hold-classes:
	@mkdir -p $(BUILD)
	@$(PYTHON) flow/hold_classes.py $(HOLD_CASES)/good.v > $(BUILD)/test-hold-classes.txt
	@diff $(HOLD_CASES)/good.expected $(BUILD)/test-hold-classes.txt
	@for case in unknown_cell unparsed_line; do \
	    if $(PYTHON) flow/hold_classes.py $(HOLD_CASES)/$$case.v > /dev/null; \
	    then echo "hold-buffer count passed $$case.v"; exit 1; fi; \
	done
	@echo "hold-buffer count failed as expected"

clean-flow:
	rm -rf $(BUILD)

include checks/checks.mk
include flow/power.mk

# power estimates of both levels after placement and after the clock tree
.PHONY: power-estimates
power-estimates: power-part-placed power-part-cts power-tile-placed power-tile-cts

# pictures of the routed levels for the documents, drawn by flow/picture.tcl,
# and the top's clock trunk over its floorplan
$(T)/reports/trunk.png: $(T)/final.odb flow/picture.tcl flow/png_palette.py
	@HIGHLIGHT='clktrunk_*' DESIGN=$(TILE) DEF=$(T)/final.def IMAGE=$(abspath $(T))/reports/trunk.full.png \
	    $(VIEWER) flow/picture.tcl > $(T)/reports/trunk_picture.log 2>&1 || (tail -20 $(T)/reports/trunk_picture.log; exit 1)
	@$(PYTHON) flow/png_palette.py $(T)/reports/trunk.full.png $@

doc-images: $(P)/reports/routed.png $(T)/reports/routed.png $(T)/reports/trunk.png
	cp $(P)/reports/routed.png doc/images/mbf_part.png
	cp $(T)/reports/routed.png doc/images/mbf_tile.png
	cp $(T)/reports/trunk.png doc/images/mbf_tile_trunk.png

# count, area and leakage of the spare cells of each level
build/flow/%/reports/spares.txt: build/flow/%/final.odb flow/spare_report.tcl
	@mkdir -p $(@D)
	@CORNER=TT DESIGN=$* DATABASE=$< REPORT=$@ $(PNR_RUN) flow/spare_report.tcl > $(@D)/spares.log 2>&1 \
	    || (tail -20 $(@D)/spares.log; exit 1)
	@cat $@

spare-report: build/flow/mbf_part/reports/spares.txt build/flow/mbf_tile/reports/spares.txt
