# setup repair on the placement, with ideal clocks
# global placement runs without timing weights, so the placed netlist still has its synthesis sizes
# and no buffers on its long nets. The repair sizes, buffers and swaps Vt on the failing paths
# before detailed placement legalizes them, and the tree and route stages start from it
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
