# POWER REPORTS
# The busy window comes from the full sign-off run when it has written its report, otherwise from a
# power-only run of its own. Either folder can be given on the command line.
POWER_OUT      := build/power
POWER_BUSY_RUN ?= $(if $(wildcard $(SIGNOFF)/report.json),$(SIGNOFF),build/signoff/power_busy)
POWER_IDLE_RUN ?= build/signoff/power_idle

.PHONY: power-reports

power-reports: $(POWER_OUT)/busy.txt $(POWER_OUT)/idle.txt

$(POWER_OUT)/busy.txt $(POWER_OUT)/idle.txt &: scripts/power_report.py $(POWER_BUSY_RUN)/report.json \
                                               $(POWER_IDLE_RUN)/report.json
	python3 scripts/power_report.py $(POWER_BUSY_RUN) $(POWER_IDLE_RUN) $(POWER_OUT) \
	  --database $(patsubst $(abspath .)/%,%,$(abspath $(FINAL_DB)))

build/signoff/power_busy/report.json: $(FINAL_DB) $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) --only power -j $(NUM_CORES) $(WORK_VAR) --out build/signoff/power_busy

build/signoff/power_idle/report.json: $(FINAL_DB) $(IDLE_CONFIG)
	signoff run $(IDLE_CONFIG) --only power -j $(NUM_CORES) $(WORK_VAR) --out build/signoff/power_idle
