# Second repair on global-route parasitics
#
# The stock repair mended the slew of 15 nets before its hold buffers. A fresh
# estimate of the saved database then found 112 nets over the limit, among them
# a gain register driving 60 fF at 780 ps of slew and missing setup by 300 ps
# (run top-route b). Slew and capacitance are repaired once more, then timing,
# and the changed nets are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
