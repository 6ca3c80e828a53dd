# setup repair on the global placement, with scan flops, clock gates and derates in
estimate_parasitics -placement
repair_timing_helper -setup
