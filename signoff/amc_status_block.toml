include = "signoff/amc_common.toml"
design = "build/eco/src/design.json"

# RELEASE 1.2
# The status counters' ECO on release 1.1's final database (variant eco). make applies the patch in
# eco/ to a copy of the source under build/eco/src, whose design.json names the patched RTL, bench
# and cases; files.synth is that copy resynthesized.
[vars]
work = "build/flow"

[files]
synth = "$work/results/ihp-sg13g2/amc/status_synth/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/amc/status/6_final.odb"
gds = "$work/results/ihp-sg13g2/amc/status/6_final.gds"

[frozen]
start = "$work/results/ihp-sg13g2/amc/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# TARGETS
# Derived in the plan (status counters ECO) from the patch's gate count before the run.
[[goal]]
figure = "cells_added"
max = 92

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 480
