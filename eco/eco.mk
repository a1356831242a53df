include tools/eco.mk

.PHONY: eco-src eco-synth-part eco-target-part eco-part eco-equiv-part

# The ECO starts from the frozen routed partition. Its parasitics are read
# from beside it for the figures before the change.
ECO_START ?= $(P)/final.odb
ECO_START_SPEF ?= $(dir $(ECO_START))$(PART).@CORNER@.spef
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_SOURCES := $(shell find rtl tb tests model designs checks -type f -not -name '*.pyc') design.json
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
E := $(ECO_BUILD)/$(PART)

# patched copy of the sources
$(ECO_BUILD)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_SOURCES)

$(ECO_BUILD)/src.ok: $(ECO_BUILD)/src.stamp
	@echo "patched sources"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb tests model designs checks design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

$(E)/files.txt: FORCE $(ECO_BUILD)/src.ok
	@mkdir -p $(E)
	@$(PYTHON) flow/files.py $(ECO_SRC)/designs/$(PART).json | sed 's|^|$(ECO_SRC)/|' > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Synthesis of the patched RTL, with the frozen design's script and
# settings. Its stages guide the equivalence checks.
$(E)/1_synth.stamp: FORCE $(E)/files.txt
	@$(STAMP) $@ @$(E)/files.txt tools/synth.tcl flow/settings/common.tcl flow/settings/$(PART).tcl \
	    constraints/$(PART).sdc constraints/$(PART).func.sdc

$(E)/1_synth.v: $(E)/1_synth.stamp
	@echo "synthesis of $(PART) with the ECO"
	@rm -rf $(E)/synth
	@$(SYNTH_RUN) $(PART) $(E)/files.txt $(E)/synth > $(E)/1_synth.log 2>&1 || (tail -20 $(E)/1_synth.log; exit 1)
	@cp $(E)/synth/$(PART).v $@

# Equivalence with the patched RTL, in the real folder with the inputs one
# folder below, since the checker refuses paths through links. Arguments:
# folder, log, netlist source, script that writes the netlist copy.
define eco_equiv
	@rm -rf $(1) && mkdir -p $(1)/ref $(1)/netlist
	@$(SYNTH_REF) --top $(PART) $(addprefix --lib ,$(shell tclsh flow/print_libs.tcl SS)) \
	    --remove-port scan_out -o $(1)/ref/reference.v $$(cat $(E)/files.txt) > $(2) 2>&1
	@DESIGN=$(PART) $(3) OUTPUT=$(1)/netlist/netlist.v $(PNR_RUN) $(4) >> $(2) 2>&1 || (tail -20 $(2); exit 1)
	@cp -r $(E)/synth/stages $(1)/stages
	@sed -e "s|@TOP@|$(PART)|" \
	    -e "s|@LIBERTY@|$(shell tclsh flow/print_libs.tcl SS | sed "s/.*/'&'/" | paste -sd, -)|" \
	    $(EQUIV_TEMPLATE) > $(1)/job.yaml
	@echo "$(EQUIV_ECO_THREADS)" >> $(1)/job.yaml
	@cd $(1) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || (tail -20 run.log; exit 1)
	@tail -1 $(1)/run.log
endef

# The target is the frozen routed netlist with the mask registers and the
# elements' clear gates written in. It is proved equal to the patched RTL
# before the routed partition takes on the same edits.
$(E)/target.stamp: FORCE $(ECO_START)
	@mkdir -p $(E)
	@$(STAMP) $@ $(ECO_START) eco/target.tcl eco/target_edits.tcl flow/open.tcl flow/settings/common.tcl flow/settings/$(PART).tcl \
	    constraints/$(PART).sdc constraints/$(PART).func.sdc

$(E)/target.v: $(E)/target.stamp
	@echo "ECO target of $(PART) from $(ECO_START)"
	@DESIGN=$(PART) DATABASE=$(ECO_START) OUTPUT=$@ \
	    $(PNR_RUN) eco/target.tcl > $(E)/target.log 2>&1 || (tail -20 $(E)/target.log; exit 1)
	@grep "^target:" $(E)/target.log

ECO_TARGET_EQUIV_DIR = $(realpath $(E))/target_equiv
$(E)/target.proved: $(E)/target.v $(E)/1_synth.v eco/target_check.tcl flow/equiv_netlist.tcl
	@echo "equivalence of the ECO target of $(PART)"
	$(call eco_equiv,$(ECO_TARGET_EQUIV_DIR),$(E)/target_equiv.log,NETLIST=$(E)/target.v,eco/target_check.tcl)
	@touch $@

# The routed partition takes on the target's edits, placed, routed and checked.
$(E)/eco.stamp: FORCE $(ECO_START) $(E)/target.proved
	@$(STAMP) $@ $(ECO_START) $(E)/target.v eco/target_edits.tcl eco/scan_source.tcl eco/eco.tcl \
	    flow/open.tcl tools/eco_hooks.tcl tools/pnr_hooks.tcl flow/settings/common.tcl \
	    flow/settings/$(PART).tcl constraints/$(PART).sdc constraints/$(PART).func.sdc

$(E)/eco.odb $(E)/eco.chains: $(E)/eco.stamp
	@echo "ECO of $(PART) on $(ECO_START)"
	@CLOCK_TREE=built DESIGN=$(PART) DATABASE=$(ECO_START) TARGET=$(E)/target.v OUTPUT=$(E)/eco \
	    $(PNR_ECO_RUN) eco/eco.tcl > $(E)/eco.log 2>&1 || (tail -20 $(E)/eco.log; exit 1)
	@grep -E "^(eco|scan chains|router violations|antenna violations|wiring faults):" $(E)/eco.log

# final views as the frozen flow writes them
$(E)/final.stamp: FORCE $(E)/eco.odb
	@$(STAMP) $@ $(E)/eco.odb flow/open.tcl flow/final.tcl flow/settings/common.tcl flow/settings/$(PART).tcl

$(E)/final.odb: $(E)/final.stamp
	@echo "final views of $(PART) with the ECO"
	@CLOCK_TREE=built DESIGN=$(PART) DATABASE=$(E)/eco.odb OUTPUT=$(E) \
	    $(PNR_RUN) flow/final.tcl > $(E)/final.log 2>&1 || (tail -20 $(E)/final.log; exit 1)

$(E)/final.def $(E)/final.v $(E)/$(PART).SS.spef $(E)/$(PART).TT.spef $(E)/$(PART).FF.spef: $(E)/final.odb

$(E)/final.gds: $(E)/final.odb flow/gds_merge.py flow/gds_args.tcl
	@echo "layout stream of $(PART) with the ECO"
	@$(PYTHON) flow/gds_merge.py $$(tclsh flow/gds_args.tcl $(PART)) --def $(E)/final.def --out $@ \
	    > $(E)/gds.log 2>&1 || (tail -20 $(E)/gds.log; exit 1)

# timing, area and cells before and after, in each mode, with extracted
# parasitics at both corners
$(E)/reports/before.%.metrics: $(ECO_START) flow/report.tcl constraints/$(PART).sdc constraints/$(PART).%.sdc
	@mkdir -p $(E)/reports
	@CLOCK_TREE=built DESIGN=$(PART) DATABASE=$(ECO_START) MODE=$* SPEF=$(ECO_START_SPEF) \
	    REPORT=$(E)/reports/before.$* \
	    $(PNR_RUN) flow/report.tcl > $(E)/reports/before.$*.log 2>&1 || (tail -20 $(E)/reports/before.$*.log; exit 1)

$(E)/reports/final.%.metrics: $(E)/final.odb flow/report.tcl constraints/$(PART).sdc constraints/$(PART).%.sdc
	@mkdir -p $(E)/reports
	@CLOCK_TREE=built DESIGN=$(PART) DATABASE=$(E)/final.odb MODE=$* SPEF=$(E)/$(PART).@CORNER@.spef \
	    REPORT=$(E)/reports/final.$* SDC_OUT=$(E)/$(PART).$*.sdc \
	    $(PNR_RUN) flow/report.tcl > $(E)/reports/final.$*.log 2>&1 || (tail -20 $(E)/reports/final.$*.log; exit 1)

$(E)/reports/eco.txt: $(foreach mode,$(MODES),$(E)/reports/before.$(mode).metrics $(E)/reports/final.$(mode).metrics) \
    $(E)/eco.odb eco/compare.py
	@$(PYTHON) eco/compare.py --log $(E)/eco.log \
	    $(foreach mode,$(MODES),--mode $(mode) $(E)/reports/before.$(mode).metrics $(E)/reports/final.$(mode).metrics) > $@
	@cat $@

eco-src: $(ECO_BUILD)/src.ok
eco-synth-part: $(E)/1_synth.v
eco-target-part: $(E)/target.proved
eco-part: $(E)/final.gds $(E)/reports/eco.txt $(E)/reports/clock.rpt

# equivalence of the routed ECO netlist with the patched RTL
ECO_EQUIV_DIR = $(realpath $(E))/equiv
eco-equiv-part: $(E)/final.odb $(E)/1_synth.v
	@echo "equivalence of $(PART) with the ECO"
	$(call eco_equiv,$(ECO_EQUIV_DIR),$(E)/equiv.log,DATABASE=$(E)/final.odb,flow/equiv_netlist.tcl)

# clock arrivals at the registers after the ECO, beside the frozen report
$(E)/reports/clock.rpt: $(E)/final.odb flow/clock_report.tcl
	@mkdir -p $(E)/reports
	@CLOCK_TREE=built DESIGN=$(PART) DATABASE=$(E)/final.odb SPEF=$(E)/$(PART).@CORNER@.spef REPORT=$(E)/reports/clock \
	    $(PNR_RUN) flow/clock_report.tcl > $(E)/reports/clock.log 2>&1 || (tail -20 $(E)/reports/clock.log; exit 1)
