FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

ROOT      := $(abspath .)
WORK      ?= $(ROOT)/build/flow
INPUTS    := $(WORK)/inputs
RESULTS   := $(WORK)/results/ihp-sg13g2/amc/base
STAMPS    := $(WORK)/stamps
NUM_CORES ?= 4
# The base flow's thread count is pinned, since the router's result depends on it: route-4's base
# was routed with six threads, and the same inputs at the same count give the same database.
FLOW_CORES ?= 6

# The platform bars the clock gating cell that the RTL instantiates, so the list is given here.
DONT_USE  := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
       WORK_HOME=$(WORK) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(DONT_USE)" AMC_SCAN_FREE=1

# INPUT MIRROR
# Each input is copied only when its content differs, so ORFS and the stamps below see a new
# time stamp only on a real change.
MIRRORED := $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) $(wildcard flow/*.tcl) $(wildcard flow/*.py)

ifneq ($(filter synth floorplan place cts global-route route final eco flow-ci signoff-early count test early-ci,$(MAKECMDGOALS)),)
  $(shell mkdir -p $(INPUTS)/rtl $(INPUTS)/constraints $(INPUTS)/flow $(STAMPS))
  $(foreach file,$(MIRRORED),$(shell cmp -s $(file) $(INPUTS)/$(file) || cp $(file) $(INPUTS)/$(file)))
  $(foreach file,$(filter-out $(MIRRORED),$(patsubst $(INPUTS)/%,%,$(wildcard $(INPUTS)/rtl/*.sv))),$(shell rm -f $(INPUTS)/$(file)))
  $(shell test -f $(INPUTS)/flow.sdc || echo 'source $$::env(AMC_SDC)' > $(INPUTS)/flow.sdc)
endif

# STAGE INVALIDATION
# ORFS tracks its own inputs, but not the SDC behind the wrapper nor the hook scripts. A change to
# one of those removes the first result that reads it, and ORFS redoes that stage and the later ones.
$(STAMPS)/sdc: $(INPUTS)/constraints/amc_func.sdc
	rm -f $(RESULTS)/1_synth.odb
	touch $@

$(STAMPS)/synth: $(INPUTS)/flow/synth.tcl
	rm -f $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.odb
	touch $@

$(STAMPS)/floorplan: $(addprefix $(INPUTS)/flow/,outline.tcl floorplan.tcl scan.tcl tracks.tcl fastroute.tcl)
	rm -f $(RESULTS)/2_1_floorplan.odb
	touch $@

$(STAMPS)/grid: $(addprefix $(INPUTS)/flow/,tapcell.tcl pdn.tcl rail_stacks.tcl rules.tcl)
	rm -f $(RESULTS)/2_3_floorplan_tapcell.odb
	touch $@

$(STAMPS)/place: $(addprefix $(INPUTS)/flow/,rules.tcl supplies.tcl)
	rm -f $(RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

$(STAMPS)/stitch: $(addprefix $(INPUTS)/flow/,pre_global_place.tcl io_pins.tcl global_place.tcl stitch.tcl spares.tcl)
	rm -f $(RESULTS)/3_3_place_gp.odb
	touch $@

$(STAMPS)/repair: $(INPUTS)/flow/place_repair.tcl
	rm -f $(RESULTS)/3_5_place_dp.odb
	touch $@

$(STAMPS)/cts: $(addprefix $(INPUTS)/flow/,clock_tree.tcl post_cts.tcl clock_skew.tcl clock_report.tcl trunk_place.tcl)
	rm -f $(RESULTS)/4_1_cts.odb
	touch $@

$(STAMPS)/route: $(addprefix $(INPUTS)/flow/,route.tcl padding.tcl trunk_place.tcl)
	rm -f $(RESULTS)/5_1_grt.odb
	touch $@

$(STAMPS)/detail-route: $(addprefix $(INPUTS)/flow/,pre_route.tcl decap.tcl trunk_route.tcl signal_route.tcl trunk_restore.tcl eco_route.tcl eco_wiring.tcl)
	rm -f $(RESULTS)/5_2_route.odb
	touch $@

$(STAMPS)/finish: $(INPUTS)/flow/extraction.tcl
	rm -f $(RESULTS)/6_final.odb
	touch $@

# CHECKS
# The checks run in the flow's own environment (libraries, corners, layers) and fail when they
# cannot run.
VARS  := $(WORK)/objects/ihp-sg13g2/amc/base/vars.tcl
REPORTS := $(WORK)/reports/ihp-sg13g2/amc/base
CHECK  = cd $(FLOW_HOME) && AMC_VARS=$(VARS) AMC_CHECK_DB=$(2) $(3) openroad -exit -no_init -no_splash \
         -threads $(NUM_CORES) $(ROOT)/scripts/$(1).tcl

$(VARS): flow/config.mk
	$(ORFS) vars

# STAGES
.PHONY: synth floorplan place cts global-route route final flow-ci signoff-early clean

synth: $(STAMPS)/sdc $(STAMPS)/synth
	$(ORFS) synth

floorplan: synth $(STAMPS)/floorplan $(STAMPS)/grid
	$(ORFS) floorplan

place: floorplan $(STAMPS)/place $(STAMPS)/stitch $(STAMPS)/repair $(VARS)
	$(ORFS) place
	$(call CHECK,check_flow,$(RESULTS)/3_place.odb,AMC_CHECK_SDC=$(ROOT)/constraints/amc_func.sdc AMC_CHECK_LEGAL=1)
	$(call CHECK,check_rules,$(RESULTS)/3_place.odb)
	$(call CHECK,check_floorplan,$(RESULTS)/3_place.odb)
	$(call CHECK,check_size,$(RESULTS)/3_place.odb)

# CI runs the flow through global placement and fails on any flow check.
flow-ci: floorplan $(STAMPS)/place $(STAMPS)/stitch $(VARS)
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(call CHECK,check_flow,$(RESULTS)/3_3_place_gp.odb,AMC_CHECK_SDC=$(ROOT)/constraints/amc_func.sdc)
	$(call CHECK,check_flow,$(RESULTS)/3_3_place_gp.odb,AMC_CHECK_SDC=$(ROOT)/constraints/amc_shift.sdc)
	$(call CHECK,check_rules,$(RESULTS)/3_3_place_gp.odb)
	$(call CHECK,check_floorplan,$(RESULTS)/3_3_place_gp.odb)
	$(call CHECK,check_size,$(RESULTS)/3_3_place_gp.odb)
	$(call SPARE_CHECK,$(RESULTS)/3_3_place_gp.odb,placed)
	$(MAKE) --no-print-directory spares-test SPARES_DB=$(RESULTS)/3_3_place_gp.odb
	$(call CHECK,check_pins,$(RESULTS)/3_3_place_gp.odb,AMC_PINS=$(PINS))
	$(MAKE) --no-print-directory pins-test

# PINS
# Release 1.2's signal pins are placed before global placement (flow/pre_global_place.tcl) from
# flow/io_pins.tcl, which scripts/io_pins.py writes from the summary of release 1.2's LEF. The pin
# check compares a database with that summary; it must fail on the I/O placer's own pins of the
# previous step, which this netlist places elsewhere (run route-13: 128 of 198 shapes moved).
PINS := $(ROOT)/tests/cases/amc_lef_pins.txt

.PHONY: io-pins pins-test
io-pins:
	python3 scripts/io_pins.py tests/cases/amc_lef_pins.txt flow/io_pins.tcl

pins-test: $(VARS)
	python3 scripts/io_pins.py tests/cases/amc_lef_pins.txt build/io_pins.tcl
	cmp build/io_pins.tcl flow/io_pins.tcl
	if ($(call CHECK,check_pins,$(RESULTS)/3_2_place_iop.odb,AMC_PINS=$(PINS))) > build/pins_test.log 2>&1; then \
	  echo "FAIL: the pin check passes on the I/O placer's pins"; exit 1; fi
	grep -q '^FAIL: pin ' build/pins_test.log
	@echo "pins-test: the pin check fails on the I/O placer's pins ($$(grep -c '^FAIL: pin ' build/pins_test.log) pins)"

# SPARE CELLS
# The spare check reads the clusters from the database and measures their spread in Python. The
# radius is the plan's.
SPARES        := $(ROOT)/build/spares
SPARES_RADIUS := 150
SPARES_DB     ?= $(RESULTS)/3_3_place_gp.odb
SPARE_DAMAGE  := removed rewired tie-fanout flop-clock flop-chain dont-touch
SPARE_CHECK    = mkdir -p $(SPARES) && ($(call CHECK,check_spares,$(1),AMC_SPARE_DUMP=$(SPARES)/$(2).txt)) && \
                 python3 $(ROOT)/scripts/check_spares.py $(SPARES)/$(2).txt --radius $(SPARES_RADIUS)

.PHONY: spares-test

# Each fault of tests/damage_spares.tcl must fail the check on a line of its own, and so must the
# spread with the central cluster left out. A crash does not count as a failure seen.
spares-test:
	mkdir -p $(SPARES)
	for damage in $(SPARE_DAMAGE); do \
	  if ($(call CHECK,check_spares,$(SPARES_DB),AMC_SPARE_DUMP=$(SPARES)/damage.txt AMC_SPARES_DAMAGE=$$damage)) \
	    > $(SPARES)/damage_$$damage.log 2>&1; then echo "check_spares passed the fault $$damage"; exit 1; fi; \
	  grep -q '^damage: ' $(SPARES)/damage_$$damage.log && grep -q '^FAIL: ' $(SPARES)/damage_$$damage.log \
	    || { echo "check_spares did not judge the fault $$damage"; tail -5 $(SPARES)/damage_$$damage.log; exit 1; }; \
	  echo "spare fault $$damage: $$(grep -c '^FAIL: ' $(SPARES)/damage_$$damage.log) failures"; \
	done
	$(call CHECK,check_spares,$(SPARES_DB),AMC_SPARE_DUMP=$(SPARES)/intact.txt) > $(SPARES)/intact.log
	if python3 $(ROOT)/scripts/check_spares.py $(SPARES)/intact.txt --radius $(SPARES_RADIUS) --remove-cluster 45 \
	  > $(SPARES)/removed_cluster.log; then echo "the spread passed without cluster 45"; exit 1; fi
	grep '^FAIL: a row site' $(SPARES)/removed_cluster.log | head -1

# Both modes are reported after each stage from the clock tree on, since the flow repairs func
# with scan_en free and shift would otherwise first be timed at sign-off.
MODES = $(call CHECK,report_mode,$(1),AMC_CHECK_SDC=$(ROOT)/constraints/amc_func.sdc \
          AMC_MODE_REPORT=$(REPORTS)/func_$(2).txt) && \
        $(call CHECK,report_mode,$(1),AMC_CHECK_SDC=$(ROOT)/constraints/amc_shift.sdc \
          AMC_MODE_REPORT=$(REPORTS)/shift_$(2).txt)

cts: place $(STAMPS)/cts
	$(ORFS) cts
	$(call CHECK,check_floorplan,$(RESULTS)/4_cts.odb)
	$(call MODES,$(RESULTS)/4_cts.odb,cts)

global-route: cts $(STAMPS)/route
	$(ORFS) $(RESULTS)/5_1_grt.odb
	$(call MODES,$(RESULTS)/5_1_grt.odb,grt)

route: global-route $(STAMPS)/detail-route
	$(ORFS) route

final: route $(STAMPS)/finish
	$(ORFS) finish
	$(call MODES,$(RESULTS)/6_final.odb,final)
	AMC_DB=$(RESULTS)/6_final.odb AMC_NETLIST=$(WORK)/6_final.v \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/write_netlist.tcl </dev/null

# ECO
# The last repairs run on the routed database as a stage of their own, in the flow variant eco,
# which then writes the final views and the GDS. Nets that a pass changes are timed on placement
# estimates until they are extracted again, so each pass repairs with the extraction of the one
# before (on route-4 the first pass left a clock-gate enable at -0.35 ns behind a 0.18 pF net that
# its own buffers had already split). The third and fourth passes first check their input with its
# extraction and pass it on unchanged when it is clean (route-15's second pass, the last then, left
# -0.464 ns and a 323.6 fF buffer output where it had estimated +0.102 ns); the fourth is skipped
# when the third found its input clean.
ECO         := $(WORK)/results/ihp-sg13g2/amc/eco
ECO1        := $(WORK)/results/ihp-sg13g2/amc/eco1
ECO2        := $(WORK)/results/ihp-sg13g2/amc/eco2
ECO3        := $(WORK)/results/ihp-sg13g2/amc/eco3
ECO_LOGS    := $(WORK)/logs/ihp-sg13g2/amc/eco

.PHONY: eco

ECO_INPUTS  := $(addprefix $(INPUTS)/flow/,eco.tcl eco_diodes.tcl eco_wiring.tcl eco_route.tcl eco_opens.tcl spef_opens.py rules.tcl route.tcl extraction.tcl clock_report.tcl)

# The first pass's trunk routing through pin windows (rule 1) is on by default: on route-8's base
# (run trunk-2) it took rule 1 from 337 to 70 trunks, and the stage's database passed routing,
# antenna, electrical, clocks and slack at sign-off, at 0.12 ns more register skew. ECO_TRUNKS=0
# turns it off (route-8, release 1.0, ran without it).
ECO_TRUNKS ?= 1

# One pass: $(1) input folder (6_final.odb and .sdc), $(2) its sign-off variant, $(3) output folder,
# $(4) 1 where the pass routes the trunks that break rule 1 again, else 0, $(5) 1 where the pass
# first checks its input and passes it on when it is clean, else 0. The extraction's folder
# is emptied first: the sign-off command refuses a folder that holds files it did not write, and
# the test below then passed on an older database's SPEF files (run route-7's first try).
define ECO_PASS
	mkdir -p $(3) $(3)/reports $(ECO_LOGS)
	rm -rf build/signoff/$(2)
	signoff run signoff/amc.toml --only parasitics -D variant=$(2) $(WORK_VAR) -j $(NUM_CORES) \
	  --out build/signoff/$(2) || true
	test -f build/signoff/$(2)/parasitics/slow_1p08V_125C.spef -a -f build/signoff/$(2)/parasitics/fast_1p32V_m40C.spef
	rm -f $(3)/reports/eco_check.txt
	cd $(FLOW_HOME) && AMC_VARS=$(VARS) AMC_ECO_IN=$(1) AMC_ECO_OUT=$(3) AMC_ECO_REPORTS=$(3)/reports AMC_ECO_TRUNKS=$(4) AMC_ECO_CHECK=$(5) \
	  AMC_ECO_SPEF=$(ROOT)/build/signoff/$(2)/parasitics \
	  AMC_FLOW=$(INPUTS)/flow openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(ROOT)/flow/eco.tcl \
	  </dev/null > $(ECO_LOGS)/6_0_eco_$(2).log 2>&1
endef

$(ECO1)/6_final.odb: $(RESULTS)/6_final.odb $(ECO_INPUTS)
	$(call ECO_PASS,$(RESULTS),base,$(ECO1),$(ECO_TRUNKS),0)
	cp $(ECO1)/6_1_fill.sdc $(ECO1)/6_final.sdc
	mv $(ECO1)/6_1_fill.odb $@

$(ECO2)/6_final.odb: $(ECO1)/6_final.odb $(ECO_INPUTS)
	$(call ECO_PASS,$(ECO1),eco1,$(ECO2),0,0)
	cp $(ECO2)/6_1_fill.sdc $(ECO2)/6_final.sdc
	mv $(ECO2)/6_1_fill.odb $@

$(ECO3)/6_final.odb: $(ECO2)/6_final.odb $(ECO_INPUTS)
	$(call ECO_PASS,$(ECO2),eco2,$(ECO3),0,1)
	cp $(ECO3)/6_1_fill.sdc $(ECO3)/6_final.sdc
	mv $(ECO3)/6_1_fill.odb $@

# The fourth pass: where the third found its input clean, the third's output is that input and
# needs no second check.
$(ECO)/6_1_fill.odb: $(ECO3)/6_final.odb $(ECO_INPUTS)
	mkdir -p $(ECO) $(ECO)/reports
	rm -f $(ECO)/reports/eco_check.txt
	if grep -q ': converged$$' $(ECO3)/reports/eco_check.txt; then \
	  cp $(ECO3)/6_final.odb $@ && cp $(ECO3)/6_final.sdc $(ECO)/6_1_fill.sdc && \
	  cp $(ECO3)/route_leftover.txt $(ECO)/route_leftover.txt && \
	  echo "ECO check: the third pass found its input clean" > $(ECO)/reports/eco_check.txt; \
	else \
	  $(MAKE) --no-print-directory eco-last-pass; \
	fi

.PHONY: eco-last-pass
eco-last-pass:
	$(call ECO_PASS,$(ECO3),eco3,$(ECO),0,1)

# LEGAL PLACES
# The last pass's database is read for cells that overlap a placement blockage, which sign-off's
# legality check reads as hard; such a cell is legalized and its nets routed again, in place
# (flow/eco_legal.tcl; route-16: one far diode 0.74 um inside a partial blockage).
$(ECO)/legal.done: $(ECO)/6_1_fill.odb $(INPUTS)/flow/eco_legal.tcl $(ECO_INPUTS)
	rm -f $@
	cd $(FLOW_HOME) && AMC_VARS=$(VARS) AMC_ECO_OUT=$(ECO) AMC_ECO_REPORTS=$(ECO)/reports AMC_FLOW=$(INPUTS)/flow \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(ROOT)/flow/eco_legal.tcl \
	  </dev/null > $(ECO_LOGS)/6_0_eco_legal.log 2>&1
	touch $@

eco: final $(ECO)/legal.done
	cp $(ECO)/6_1_fill.sdc $(ECO)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	AMC_DB=$(ECO)/6_final.odb AMC_NETLIST=$(WORK)/6_eco.v \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/write_netlist.tcl </dev/null

# SIGN-OFF
# The whole sign-off from a clean work area, then the project's own checks on the final database.
# It takes hours and runs outside CI. The final database is the ECO stage's (variant eco).
SIGNOFF        := build/signoff/amc
SIGNOFF_CONFIG := signoff/amc.toml
IDLE_CONFIG    := signoff/amc_idle.toml
FINAL_DB       := $(ECO)/6_final.odb
FINAL_NET      := $(WORK)/6_eco.v

.PHONY: signoff signoff-run own-checks rules-routed floorplan-routed size spares pins scan-shift x-check current idle-power

# The hand-off views pick the sign-off run's SPEF files by name when make reads its rules, so they
# are built by a make of their own once the sign-off run has written them (route-3 stopped there).
signoff:
	$(MAKE) clean
	$(MAKE) eco
	$(MAKE) -k signoff-run own-checks; status=$$?; \
	  $(MAKE) -k handoff handoff-check spare-list power-reports clock-final || status=1; exit $$status

WORK_VAR := -D work=$(patsubst $(ROOT)/%,%,$(WORK))

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(WORK_VAR) --record --out $(SIGNOFF)

# The checks that read the sign-off run's outputs follow it.
# Each check is a target of its own, so that one that fails does not keep the next from running
# under make -k (route-6: the floorplan check followed the failing rule check in one target).
own-checks: rules-routed floorplan-routed size spares pins scan-shift x-check current idle-power

rules-routed: $(VARS)
	$(call CHECK,check_rules,$(FINAL_DB))

floorplan-routed: $(VARS)
	$(call CHECK,check_floorplan,$(FINAL_DB))

size: $(VARS)
	$(call CHECK,check_size,$(FINAL_DB))

spares: $(VARS)
	$(call SPARE_CHECK,$(FINAL_DB),final)

pins: $(VARS)
	$(call CHECK,check_pins,$(FINAL_DB),AMC_PINS=$(PINS))

scan-shift:
	python3 scripts/scan_shift.py $(FINAL_NET) $(REPORTS)/scan_chains.txt

x-check: x-check-rtl
	python3 scripts/x_check.py $(FINAL_NET)

# The ECO stage's wiring copy, seen to pass on its own first routing and to fail on it tampered.
.PHONY: eco-wiring-test
eco-wiring-test:
	AMC_DB=$(ECO)/6_final.odb AMC_WIRING=$(ECO)/route_repair_1/wiring.txt \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/test_eco_wiring.tcl </dev/null

current:
	python3 scripts/check_current.py $(SIGNOFF) $(FINAL_DB)

idle-power:
	signoff run $(IDLE_CONFIG) --only power -j $(NUM_CORES) $(WORK_VAR) --out build/signoff/amc_idle
	python3 scripts/check_idle_power.py $(SIGNOFF)/report.json build/signoff/amc_idle/report.json

signoff-early: place
	signoff run signoff/amc.toml --early $(RESULTS)/3_place.odb --out build/signoff-early

clean:
	rm -rf $(WORK)

# LAYOUT PICTURE
.PHONY: image

image: eco
	AMC_DEF=$(ECO)/6_final.def AMC_PNG=doc/amc_routed.png klayout -zz -r scripts/layout_image.py

# CELL COUNT
# The lane count is set from the synthesized size, so both candidate counts are synthesized.
.PHONY: count

count: synth
	$(ORFS) FLOW_VARIANT=lanes3 VERILOG_TOP_PARAMS="LANES 3" synth
	python3 scripts/count_cells.py $(WORK)/reports/ihp-sg13g2/amc/base/synth_stat.txt \
	  $(WORK)/reports/ihp-sg13g2/amc/lanes3/synth_stat.txt

# TESTS
# The test command of the repository: the model's self-test, the committed cases, the sign-off
# tool's function checks on the RTL, the four-state check on the RTL, the flow through global
# placement with its checks, and the sign-off tool's early timing checks on the placed database.
.PHONY: test model-test cases-check function mutant-cancel x-check-rtl early-ci

test: model-test cases-check function mutant-cancel x-check-rtl early-ci

model-test:
	python3 model/amc_model.py --selftest

cases-check:
	python3 tests/gen_cases.py --check

function:
	signoff run signoff/amc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-function

# A framing error counted twice in one status packet and lost in another must fail the bench.
mutant-cancel:
	python3 tests/mutant_cancel.py -j 4 build/mutant-cancel

x-check-rtl:
	python3 scripts/x_check.py

early-ci: flow-ci
	signoff run signoff/amc.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff-early-ci
include mk/power.mk
include mk/handoff.mk

# MUTANT PROOFS
# The two surviving mutants of amc_prune and amc_buffer are shown equivalent on their units.
.PHONY: prove-mutants

prove-mutants:
	python3 scripts/prove_mutant.py

# LONG BENCH RUN
# The decision counter's carry at 65,536 needs 65,538 full blocks, about two hours, so the run stays
# out of design.json and CI.
LONG        := build/bench-long
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x48_c2_bm_bist.v \
               RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: bench-long

bench-long:
	mkdir -p $(LONG)
	printf '%s\n' 'module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, GATE, SCE);' '  logic open_q;' \
	  '  always_latch if (!CLK) open_q = GATE | SCE;' '  assign GCLK = CLK & open_q;' 'endmodule' > $(LONG)/gate_model.sv
	verilator --binary --timing --timescale 1ns/1ps -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $(LONG)/obj --top-module amc_tb -o bench -j $(NUM_CORES) \
	  $(SRAM_MODELS) $(LONG)/gate_model.sv $(wildcard rtl/*.sv) tb/amc_tb.sv > $(LONG)/build.log
	$(LONG)/obj/bench +test=decision_wrap +period_ns=7.3 > $(LONG)/decision_wrap.log
	test "$$(grep -v '^-' $(LONG)/decision_wrap.log | tail -n 1)" = "BENCH PASS"

# The no-signal counter saturates after 65,535 no-signal blocks, about 70 minutes, so that case
# runs here, outside design.json and CI.
STATUS_LONG := build/status-bench-long

.PHONY: status-bench-long

status-bench-long:
	mkdir -p $(STATUS_LONG)
	printf '%s\n' 'module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, GATE, SCE);' '  logic open_q;' \
	  '  always_latch if (!CLK) open_q = GATE | SCE;' '  assign GCLK = CLK & open_q;' 'endmodule' > $(STATUS_LONG)/gate_model.sv
	verilator --binary --timing --timescale 1ns/1ps -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $(STATUS_LONG)/obj --top-module amc_tb -o bench -j $(NUM_CORES) \
	  $(SRAM_MODELS) $(STATUS_LONG)/gate_model.sv $(wildcard rtl/*.sv) tb/amc_tb.sv > $(STATUS_LONG)/build.log
	$(STATUS_LONG)/obj/bench +test=nosig_saturation +period_ns=7.3 > $(STATUS_LONG)/nosig_saturation.log
	test "$$(grep -v '^-' $(STATUS_LONG)/nosig_saturation.log | tail -n 1)" = "BENCH PASS"
