include = "signoff/amc_status_block.toml"
name = "amc_status"

# POWER WINDOW
# Power is taken over the sustained stream of the workload run.
[power]
workload = "test=workload,cases=cases"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
