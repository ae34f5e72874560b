# HAND-OFF VIEWS
# The views for chip integration, from the final database and the sign-off extraction. Build
# scratch and logs go to $(HANDOFF)/work, the read-back check's to $(HANDOFF)/check.
FINAL_DB        ?= build/flow/results/ihp-sg13g2/amc/base/6_final.odb
FINAL_GDS       ?= $(patsubst %.odb,%.gds,$(FINAL_DB))
FINAL_NET       ?= $(WORK)/6_final.v
SIGNOFF         ?= build/signoff/amc
HANDOFF         ?= build/handoff
HANDOFF_VARS    ?= $(VARS)
HANDOFF_THREADS ?= 2
FLOW_HOME       ?= /opt/orfs/flow
export FLOW_HOME

HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_SPEF    := $(SIGNOFF)/parasitics
HANDOFF_CORNERS := slow typ fast
HANDOFF_ENV     := scripts/handoff_env.tcl
HANDOFF_VIEWS   := $(addprefix $(HANDOFF)/,amc.gds amc.lef amc.v amc_pg.v amc_func.sdc amc_shift.sdc \
                   $(foreach corner,$(HANDOFF_CORNERS),amc_$(corner).lib amc_$(corner).spef))

# Sessions run from the flow's directory with the flow's settings, as the CHECK macro does. A
# session writes to a temporary name, so that a failed run leaves no view behind.
HANDOFF_RUN = cd $(FLOW_HOME) && AMC_VARS=$(abspath $(HANDOFF_VARS)) AMC_HANDOFF_DB=$(abspath $(FINAL_DB)) \
              AMC_HANDOFF_PARASITICS=$(abspath $(HANDOFF_SPEF)) AMC_HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) $(2) \
              openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(abspath scripts/$(1).tcl) \
              </dev/null > $(abspath $(HANDOFF_WORK))/$(3).log 2>&1 \
              || (tail -20 $(abspath $(HANDOFF_WORK))/$(3).log; false)

.PHONY: handoff handoff-check

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_WORK):
	mkdir -p $@

$(HANDOFF)/amc.gds: $(FINAL_GDS) | $(HANDOFF_WORK)
	cp $< $@

$(HANDOFF)/amc.v $(HANDOFF)/amc_pg.v $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/layout.json &: \
    $(FINAL_DB) scripts/handoff_views.tcl $(HANDOFF_ENV) | $(HANDOFF_WORK)
	$(call HANDOFF_RUN,handoff_views,AMC_HANDOFF_OUT=$(abspath $(HANDOFF)),views)

$(HANDOFF)/amc.lef: $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/layout.json $(FINAL_GDS) scripts/handoff_lef.py
	python3 scripts/handoff_lef.py --abstract $(HANDOFF_WORK)/abstract.lef --layout $(HANDOFF_WORK)/layout.json \
	  --gds $(FINAL_GDS) --out $@.tmp > $(HANDOFF_WORK)/lef.log
	mv $@.tmp $@

# One SDC per mode, resolved against all three corners.
$(HANDOFF)/amc_%.sdc: constraints/amc_%.sdc $(FINAL_DB) $(wildcard $(HANDOFF_SPEF)/*.spef) scripts/handoff_sdc.tcl \
    $(HANDOFF_ENV) | $(HANDOFF_WORK)
	$(call HANDOFF_RUN,handoff_sdc,AMC_HANDOFF_SDC=$(abspath $<) AMC_HANDOFF_OUT=$(abspath $@).tmp \
	  AMC_HANDOFF_LIVE=$(abspath $(HANDOFF_WORK))/amc_$*.live.sdc,sdc_$*)
	mv $@.tmp $@

# Each corner's extraction is the one SPEF of the sign-off run whose name starts with the corner.
define HANDOFF_CORNER
$(HANDOFF)/amc_$(1).spef: $(wildcard $(HANDOFF_SPEF)/$(1)_*.spef) | $(HANDOFF_WORK)
	test $$(words $$^) -eq 1
	cp $$< $$@

$(HANDOFF)/amc_$(1).lib: $(FINAL_DB) $(wildcard $(HANDOFF_SPEF)/$(1)_*.spef) $(HANDOFF)/amc_func.sdc \
    scripts/handoff_liberty.tcl $(HANDOFF_ENV) | $(HANDOFF_WORK)
	$$(call HANDOFF_RUN,handoff_liberty,AMC_HANDOFF_CORNER=$(1) AMC_HANDOFF_SDC=$(abspath $(HANDOFF))/amc_func.sdc \
	  AMC_HANDOFF_OUT=$$(abspath $$@).tmp,liberty_$(1))
	mv $$@.tmp $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_CORNER,$(corner))))

handoff-check: handoff lef-pins
	python3 scripts/check_views.py --views $(HANDOFF) --db $(FINAL_DB) --gds $(FINAL_GDS) --netlist $(FINAL_NET) \
	  --signoff $(SIGNOFF) --sdc-dir constraints --vars $(HANDOFF_VARS) --work $(HANDOFF)/check \
	  --threads $(HANDOFF_THREADS)

# The LEF's pins and outline against release 1.2's, which chip integration already holds.
.PHONY: lef-pins spare-list
lef-pins: $(HANDOFF)/amc.lef
	python3 scripts/lef_pins.py $< --compare tests/cases/amc_lef_pins.txt

# The spare cells, for the next metal-only change.
spare-list: $(HANDOFF)/amc_spares.txt

$(HANDOFF)/amc_spares.txt: $(FINAL_DB) scripts/spare_list.tcl | $(HANDOFF_WORK)
	AMC_DB=$(abspath $(FINAL_DB)) AMC_SPARE_LIST=$(abspath $@) openroad -exit -no_init -no_splash \
	  -threads $(HANDOFF_THREADS) scripts/spare_list.tcl </dev/null > $(HANDOFF_WORK)/spare_list.log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/spare_list.log; false)

# The clock tree's per-clock and per-branch report on the final database with the sign-off
# extraction at the slow corner (the tree stage's report uses placement parasitics).
.PHONY: clock-final
clock-final: $(HANDOFF)/clock_branches.txt

$(HANDOFF)/clock_branches.txt: $(FINAL_DB) $(wildcard $(HANDOFF_SPEF)/slow_*.spef) $(HANDOFF)/amc_func.sdc \
    scripts/clock_final.tcl flow/clock_report.tcl $(HANDOFF_ENV) | $(HANDOFF_WORK)
	$(call HANDOFF_RUN,clock_final,AMC_CLOCK_SDC=$(abspath $(HANDOFF))/amc_func.sdc AMC_CLOCK_OUT=$(abspath $@).tmp,clock_final)
	mv $@.tmp $@
	head -4 $@
