include = "signoff/amc_block.toml"
name = "amc"

# POWER WINDOW
# Power is taken over the sustained stream of the workload run.
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
