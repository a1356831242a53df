.PHONY: eco-src eco-design eco-synth eco-tile eco-flat-timing eco-handoff

# The metal-only change starts from the base tile's routed database. The
# partition is not touched, so the changed tile reads the base partition's
# views and stream.
ECO_START ?= $(T)/final.odb
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell find rtl tb tests model designs -type f -not -name '*.pyc') design.json
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ET := $(ECO_BUILD)/$(TILE)

# patched copy of the sources
$(ECO_BUILD)/src.stamp: FORCE
	@mkdir -p $(ECO_BUILD)
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_SOURCES)

$(ECO_BUILD)/src.ok: $(ECO_BUILD)/src.stamp
	@echo "patched sources"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb tests model designs design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

# design description whose sources are the patched copy's
$(ECO_BUILD)/$(TILE).json: $(ECO_BUILD)/src.ok eco/designs.py
	@$(PYTHON) eco/designs.py $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $@

eco-src: $(ECO_BUILD)/src.ok
eco-design: $(ECO_BUILD)/$(TILE).json

$(ET)/files.txt: FORCE $(ECO_BUILD)/src.ok
	@mkdir -p $(ET)
	@$(PYTHON) flow/files.py $(ECO_SRC)/design.json | sed 's|^|$(ECO_SRC)/|' > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# synthesis of the patched RTL with the base's script and settings, the
# reference of the equivalence check
$(ET)/1_synth.stamp: FORCE $(ET)/files.txt $(PART_VIEWS)
	@$(STAMP) $@ @$(ET)/files.txt tools/synth.tcl flow/settings/common.tcl flow/settings/$(TILE).tcl \
	    constraints/$(TILE).sdc constraints/$(TILE).func.sdc $(PART_VIEWS)

$(ET)/1_synth.v: $(ET)/1_synth.stamp
	@echo "synthesis of $(TILE) with the frame sequence bit"
	@rm -rf $(ET)/synth
	@$(SYNTH_RUN) $(TILE) $(ET)/files.txt $(ET)/synth > $(ET)/1_synth.log 2>&1 || (tail -20 $(ET)/1_synth.log; exit 1)
	@cp $(ET)/synth/$(TILE).v $@

# the metal-only change on the base tile's routed database
$(ET)/eco.stamp: FORCE $(ECO_START)
	@mkdir -p $(ET)
	@$(STAMP) $@ $(ECO_START) $(dir $(ECO_START))$(TILE).SS.spef $(T)/synth/registers.txt eco/eco.tcl flow/open.tcl tools/pnr_hooks.tcl \
	    flow/settings/common.tcl flow/settings/$(TILE).tcl constraints/$(TILE).sdc constraints/$(TILE).func.sdc

$(ET)/eco.odb: $(ET)/eco.stamp
	@echo "metal-only change of $(TILE) on $(ECO_START)"
	@CLOCK_TREE=built DESIGN=$(TILE) DATABASE=$(ECO_START) REGISTERS=$(T)/synth/registers.txt \
	    SPEF=$(dir $(ECO_START))$(TILE).@CORNER@.spef OUTPUT=$(ET)/eco \
	    $(PNR_RUN) eco/eco.tcl > $(ET)/eco.log 2>&1 || (tail -20 $(ET)/eco.log; exit 1)
	@grep -E "^(eco|router violations|antenna violations|wiring faults|slew)" $(ET)/eco.log

# final views as the base flow writes them
$(ET)/final.stamp: FORCE $(ET)/eco.odb
	@$(STAMP) $@ $(ET)/eco.odb flow/open.tcl flow/final.tcl flow/settings/common.tcl flow/settings/$(TILE).tcl

$(ET)/final.odb: $(ET)/final.stamp
	@echo "final views of $(TILE) with the change"
	@CLOCK_TREE=built DESIGN=$(TILE) DATABASE=$(ET)/eco.odb OUTPUT=$(ET) \
	    $(PNR_RUN) flow/final.tcl > $(ET)/final.log 2>&1 || (tail -20 $(ET)/final.log; exit 1)

$(ET)/final.def $(ET)/final.v $(ET)/$(TILE).SS.spef $(ET)/$(TILE).TT.spef $(ET)/$(TILE).FF.spef: $(ET)/final.odb

$(ET)/final.gds: $(ET)/final.odb flow/gds_merge.py flow/gds_args.tcl $(P)/final.gds
	@echo "layout stream of $(TILE) with the change"
	@$(PYTHON) flow/gds_merge.py $$(tclsh flow/gds_args.tcl $(TILE)) --def $(ET)/final.def --out $@ \
	    > $(ET)/gds.log 2>&1 || (tail -20 $(ET)/gds.log; exit 1)

# routed timing, clock and timing views, as for the base
$(ET)/reports/final.%.metrics: $(ET)/final.odb flow/report.tcl constraints/$(TILE).sdc constraints/$(TILE).%.sdc
	@mkdir -p $(ET)/reports
	@CLOCK_TREE=built DESIGN=$(TILE) DATABASE=$(ET)/final.odb MODE=$* SPEF=$(ET)/$(TILE).@CORNER@.spef \
	    REPORT=$(ET)/reports/final.$* SDC_OUT=$(ET)/$(TILE).$*.sdc \
	    $(PNR_RUN) flow/report.tcl > $(ET)/reports/final.$*.log 2>&1 || (tail -20 $(ET)/reports/final.$*.log; exit 1)

$(ET)/$(TILE).%.sdc: $(ET)/reports/final.%.metrics ;

$(ET)/reports/clock.rpt: $(ET)/final.odb flow/clock_report.tcl
	@mkdir -p $(ET)/reports
	@CLOCK_TREE=built DESIGN=$(TILE) DATABASE=$(ET)/final.odb SPEF=$(ET)/$(TILE).@CORNER@.spef REPORT=$(ET)/reports/clock \
	    $(PNR_RUN) flow/clock_report.tcl > $(ET)/reports/clock.log 2>&1 || (tail -20 $(ET)/reports/clock.log; exit 1)

$(ET)/views/$(TILE)_%.lib: $(ET)/final.odb flow/views.tcl constraints/$(TILE).sdc constraints/$(TILE).func.sdc
	@CLOCK_TREE=built DESIGN=$(TILE) DATABASE=$(ET)/final.odb CORNER=$* SPEF=$(ET)/$(TILE).@CORNER@.spef \
	    VIEWS=$(ET)/views $(PNR_RUN) flow/views.tcl > $(ET)/views.$*.log 2>&1 || (tail -20 $(ET)/views.$*.log; exit 1)

$(ET)/views/$(TILE).lef: $(ET)/views/$(TILE)_SS.lib

# flat timing of the changed tile, one session a mode
$(ET)/flat/flat.%.metrics: $(P)/final.odb $(ET)/final.odb flow/flat_timing.tcl constraints/$(TILE).sdc \
    constraints/$(TILE).%.sdc
	@mkdir -p $(ET)/flat
	@echo "flat timing of $(TILE) with the change, $*"
	@MODE=$* PART_DIR=$(P) TILE_DIR=$(ET) REPORT=$(ET)/flat/flat.$* \
	    $(PNR_RUN) flow/flat_timing.tcl > $(ET)/flat/flat.$*.log 2>&1 || (tail -20 $(ET)/flat/flat.$*.log; exit 1)

# cells and nets that the change altered, against the base layout
$(ET)/reports/eco.txt: $(ET)/final.def $(T)/final.def eco/eco_report.py
	@mkdir -p $(@D)
	@$(PYTHON) eco/eco_report.py --base $(T)/final.def --changed $(ET)/final.def > $@ || (cat $@; exit 1)
	@cat $@

eco-synth: $(ET)/1_synth.v
eco-tile: $(ET)/final.gds $(foreach mode,$(MODES),$(ET)/reports/final.$(mode).metrics) $(ET)/reports/clock.rpt \
    $(ET)/reports/eco.txt \
    $(ET)/views/$(TILE).lef $(ET)/views/$(TILE)_SS.lib $(ET)/views/$(TILE)_TT.lib $(ET)/views/$(TILE)_FF.lib \
    $(ET)/1_synth.v $(ECO_BUILD)/$(TILE).json

eco-flat-timing: $(foreach mode,$(MODES),$(ET)/flat/flat.$(mode).metrics)
	@for mode in $(MODES); do echo "[$$mode]"; cat $(ET)/flat/flat.$$mode.metrics $(ET)/flat/flat.$$mode.boundary.rpt; done

# hand-off views of the changed tile; its partition is the base's
HANDOFF_ECO := $(addprefix build/handoff/eco/$(TILE)/,$(TILE).gds $(TILE).lef $(TILE)_SS.lib $(TILE)_TT.lib \
    $(TILE)_FF.lib $(TILE).v $(TILE).SS.spef $(TILE).TT.spef $(TILE).FF.spef $(TILE).func.sdc $(TILE).shift.sdc)

build/handoff/eco/$(TILE)/$(TILE).gds: $(ET)/final.gds
build/handoff/eco/$(TILE)/$(TILE).v: $(ET)/final.v
build/handoff/eco/$(TILE)/$(TILE).lef: $(ET)/views/$(TILE).lef
$(foreach corner,SS TT FF,$(eval build/handoff/eco/$(TILE)/$(TILE)_$(corner).lib: $(ET)/views/$(TILE)_$(corner).lib))
$(foreach corner,SS TT FF,$(eval build/handoff/eco/$(TILE)/$(TILE).$(corner).spef: $(ET)/$(TILE).$(corner).spef))
$(foreach mode,$(MODES),$(eval build/handoff/eco/$(TILE)/$(TILE).$(mode).sdc: $(ET)/$(TILE).$(mode).sdc))

$(HANDOFF_ECO):
	@mkdir -p $(@D)
	@cp $< $@

eco-handoff: $(HANDOFF_ECO)

# make handoff writes the changed tile's views and both flat timings too
handoff: eco-handoff eco-flat-timing flat-timing
