# setup repair on the placement, with ideal clocks
# global placement runs without timing weights (config.mk), so the placed netlist still has its
# synthesis sizes and no buffers on the long nets; this repair sizes, buffers and swaps Vt on the
# paths that miss before the detailed placement legalizes them, so that the placed timing is the
# netlist's and the tree and route stages start from a repaired design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
