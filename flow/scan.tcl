# Scan flops go in before the power grid, because scan_replace stops the tool once a grid exists.
# Stitching follows after global placement.
set_dft_config -max_length 700 -clock_mixing no_mix
scan_replace

# scan_replace builds new instances, which leaves the exceptions that named the old flops empty.
# Those are dropped and the constraints are read again on the new instances.
unset_path_exceptions -from [all_clocks]
unset_path_exceptions -to [all_clocks]
source $::env(AMC_SDC)
