include tools/power.mk

# Power before detailed routing, from the bench's workload run on the
# stage's own netlist. Databases are read from POWER_PART_DB and
# POWER_TILE_DB, so that a kept build can be estimated without writing
# into it.
POWER_PART_DB ?= $(P)
POWER_TILE_DB ?= $(T)
POWER_PART_OUT ?= $(P)/power
POWER_TILE_OUT ?= $(T)/power
POWER_RTL := $(wildcard rtl/*/*.sv tb/*.sv)

.PHONY: power-part-placed power-part-cts power-tile-placed power-tile-cts

# $(1) level, $(2) design, $(3) database folder, $(4) output folder, $(5) stage,
# $(6) database, $(7) settings of the router session, $(8) files that the
# estimate also reads
define power_rules

$(4)/$(5).v: $(3)/$(6).odb flow/power.tcl
	@mkdir -p $(4)
	@DESIGN=$(2) DATABASE=$(3)/$(6).odb NETLIST=$$@.new $(7) \
	    $(PNR_RUN) flow/power.tcl > $(4)/$(5).netlist.log 2>&1 || (tail -20 $(4)/$(5).netlist.log; exit 1)
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

$(4)/$(5)/activity.saif: $(4)/$(5).v flow/power_activity.py checks/simulation.py tools/power.mk $(POWER_RTL) \
    $(TILE_JSON) $(PART_JSON)
	@echo "workload activity of $(2), $(5)"
	@$(PYTHON) flow/power_activity.py --level $(1) --netlist $(4)/$(5).v --out $(4)/$(5) \
	    --build '$(POWER_SIM_BUILD)' --run '$(POWER_SIM_RUN)'

$(4)/$(5).metrics: $(4)/$(5)/activity.saif $(3)/$(6).odb flow/power.tcl constraints/$(2).func.sdc $(8)
	@echo "power of $(2), $(5)"
	@DESIGN=$(2) DATABASE=$(3)/$(6).odb SAIF=$(4)/$(5)/activity.saif REPORT=$(4)/$(5) $(7) \
	    $(PNR_RUN) flow/power.tcl > $(4)/$(5).log 2>&1 || (tail -20 $(4)/$(5).log; exit 1)
	@cat $$@

endef

$(eval $(call power_rules,part,$(PART),$(POWER_PART_DB),$(POWER_PART_OUT),placed,5_repair,,))
$(eval $(call power_rules,part,$(PART),$(POWER_PART_DB),$(POWER_PART_OUT),cts,6_cts,CLOCK_TREE=built,))
# the tile's total takes the partition's estimate of the same stage
$(eval $(call power_rules,tile,$(TILE),$(POWER_TILE_DB),$(POWER_TILE_OUT),placed,5_repair,\
    BLOCK_DIR=$(POWER_PART_DB) PART_METRICS=$(POWER_PART_OUT)/placed.metrics,$(POWER_PART_OUT)/placed.metrics))
$(eval $(call power_rules,tile,$(TILE),$(POWER_TILE_DB),$(POWER_TILE_OUT),cts,6_cts,\
    CLOCK_TREE=built BLOCK_DIR=$(POWER_PART_DB) PART_METRICS=$(POWER_PART_OUT)/cts.metrics,$(POWER_PART_OUT)/cts.metrics))

power-part-placed: $(POWER_PART_OUT)/placed.metrics
power-part-cts: $(POWER_PART_OUT)/cts.metrics
power-tile-placed: $(POWER_TILE_OUT)/placed.metrics
power-tile-cts: $(POWER_TILE_OUT)/cts.metrics
