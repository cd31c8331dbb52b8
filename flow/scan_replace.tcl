# Scan flops
# Flops are swapped for their scan twins here, because scan_replace crashes on IHP once the power grid exists.
# The chains are stitched by location after placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
