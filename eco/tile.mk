.PHONY: eco-designs eco-views-part eco-tile eco-flat-timing eco-handoff

# The tile after the ECO is the frozen top around the changed partition: its
# netlist, placement, routing and parasitics stay those of the frozen build.
ET := $(ECO_BUILD)/$(TILE)

# design descriptions whose sources are the patched copy's
$(ECO_BUILD)/$(PART).json: $(ECO_BUILD)/src.ok eco/designs.py
	@$(PYTHON) eco/designs.py $(ECO_SRC)/designs/$(PART).json --prefix $(ECO_SRC) --out $@

$(ECO_BUILD)/$(TILE).json: $(ECO_BUILD)/src.ok eco/designs.py
	@$(PYTHON) eco/designs.py $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $@

# abstract and timing views of the changed partition, one session a corner
$(E)/views/$(PART)_%.lib: $(E)/final.odb flow/views.tcl constraints/$(PART).sdc constraints/$(PART).func.sdc
	@CLOCK_TREE=built DESIGN=$(PART) DATABASE=$(E)/final.odb CORNER=$* SPEF=$(E)/$(PART).@CORNER@.spef \
	    VIEWS=$(E)/views $(PNR_RUN) flow/views.tcl > $(E)/views.$*.log 2>&1 || (tail -20 $(E)/views.$*.log; exit 1)

$(E)/views/$(PART).lef: $(E)/views/$(PART)_SS.lib

ECO_PART_VIEWS := $(E)/views/$(PART).lef $(E)/views/$(PART)_SS.lib $(E)/views/$(PART)_TT.lib $(E)/views/$(PART)_FF.lib

# the frozen top's stream with the changed partition's layout
$(ET)/final.gds: $(T)/final.def $(E)/final.gds flow/gds_merge.py flow/gds_args.tcl
	@echo "layout stream of $(TILE) with the ECO"
	@mkdir -p $(ET)
	@$(PYTHON) flow/gds_merge.py $$(BLOCK_DIR=$(E) tclsh flow/gds_args.tcl $(TILE)) --def $(T)/final.def --out $@ \
	    > $(ET)/gds.log 2>&1 || (tail -20 $(ET)/gds.log; exit 1)

# the frozen top's timing views over the changed partition's
$(ET)/views/$(TILE)_%.lib: $(T)/final.odb $(ECO_PART_VIEWS) flow/views.tcl constraints/$(TILE).sdc \
    constraints/$(TILE).func.sdc
	@mkdir -p $(ET)
	@BLOCK_DIR=$(E) CLOCK_TREE=built DESIGN=$(TILE) DATABASE=$(T)/final.odb CORNER=$* \
	    SPEF=$(T)/$(TILE).@CORNER@.spef VIEWS=$(ET)/views \
	    $(PNR_RUN) flow/views.tcl > $(ET)/views.$*.log 2>&1 || (tail -20 $(ET)/views.$*.log; exit 1)

$(ET)/views/$(TILE).lef: $(ET)/views/$(TILE)_SS.lib

# flat timing of the tile with the changed partition, one session a mode
$(ET)/flat/flat.%.metrics: $(E)/final.odb $(T)/final.odb flow/flat_timing.tcl constraints/$(TILE).sdc \
    constraints/$(TILE).%.sdc
	@mkdir -p $(ET)/flat
	@echo "flat timing of $(TILE) with the ECO, $*"
	@MODE=$* PART_DIR=$(E) TILE_DIR=$(T) REPORT=$(ET)/flat/flat.$* \
	    $(PNR_RUN) flow/flat_timing.tcl > $(ET)/flat/flat.$*.log 2>&1 || (tail -20 $(ET)/flat/flat.$*.log; exit 1)

eco-designs: $(ECO_BUILD)/$(PART).json $(ECO_BUILD)/$(TILE).json
eco-views-part: $(ECO_PART_VIEWS)
eco-tile: $(ET)/final.gds $(ET)/views/$(TILE).lef $(ET)/views/$(TILE)_SS.lib $(ET)/views/$(TILE)_TT.lib \
    $(ET)/views/$(TILE)_FF.lib

eco-flat-timing: $(foreach mode,$(MODES),$(ET)/flat/flat.$(mode).metrics)
	@for mode in $(MODES); do echo "[$$mode]"; cat $(ET)/flat/flat.$$mode.metrics $(ET)/flat/flat.$$mode.boundary.rpt; done

# hand-off views of both levels after the ECO
ECO_HANDOFF := build/handoff/eco
HANDOFF_ECO := $(addprefix $(ECO_HANDOFF)/$(PART)/,$(PART).gds $(PART).lef $(PART)_SS.lib $(PART)_TT.lib \
    $(PART)_FF.lib $(PART).v $(PART).SS.spef $(PART).TT.spef $(PART).FF.spef $(PART).func.sdc $(PART).shift.sdc) \
    $(addprefix $(ECO_HANDOFF)/$(TILE)/,$(TILE).gds $(TILE).lef $(TILE)_SS.lib $(TILE)_TT.lib $(TILE)_FF.lib \
    $(TILE).v $(TILE).SS.spef $(TILE).TT.spef $(TILE).FF.spef $(TILE).func.sdc $(TILE).shift.sdc)

$(ECO_HANDOFF)/$(PART)/$(PART).gds: $(E)/final.gds
$(ECO_HANDOFF)/$(PART)/$(PART).v: $(E)/final.v
$(ECO_HANDOFF)/$(PART)/$(PART).lef: $(E)/views/$(PART).lef
$(ECO_HANDOFF)/$(TILE)/$(TILE).gds: $(ET)/final.gds
$(ECO_HANDOFF)/$(TILE)/$(TILE).v: $(T)/final.v
$(ECO_HANDOFF)/$(TILE)/$(TILE).lef: $(ET)/views/$(TILE).lef
$(foreach corner,SS TT FF,$(eval $(ECO_HANDOFF)/$(PART)/$(PART)_$(corner).lib: $(E)/views/$(PART)_$(corner).lib))
$(foreach corner,SS TT FF,$(eval $(ECO_HANDOFF)/$(PART)/$(PART).$(corner).spef: $(E)/$(PART).$(corner).spef))
$(foreach corner,SS TT FF,$(eval $(ECO_HANDOFF)/$(TILE)/$(TILE)_$(corner).lib: $(ET)/views/$(TILE)_$(corner).lib))
$(foreach corner,SS TT FF,$(eval $(ECO_HANDOFF)/$(TILE)/$(TILE).$(corner).spef: $(T)/$(TILE).$(corner).spef))
$(foreach mode,$(MODES),$(eval $(ECO_HANDOFF)/$(PART)/$(PART).$(mode).sdc: $(E)/reports/final.$(mode).metrics))
$(foreach mode,$(MODES),$(eval $(ECO_HANDOFF)/$(TILE)/$(TILE).$(mode).sdc: $(T)/$(TILE).$(mode).sdc))

# the partition's constraints by mode are written beside its timing report
$(filter %.sdc,$(HANDOFF_ECO)):
	@mkdir -p $(@D)
	@cp $(if $(findstring /$(PART)/,$@),$(E)/$(notdir $@),$<) $@

$(filter-out %.sdc,$(HANDOFF_ECO)):
	@mkdir -p $(@D)
	@cp $< $@

eco-handoff: $(HANDOFF_ECO)
