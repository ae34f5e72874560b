include = "signoff/amc_status_block.toml"
name = "amc_status_idle"

# POWER WINDOW
# Idle power is taken with the stream's valid low and the configuration quiet, in the idle window
# of the workload run. Only the power check is run on this configuration.
[power]
workload = "test=workload,cases=cases"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
