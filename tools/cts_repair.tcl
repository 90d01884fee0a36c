# Setup repair after the clock tree

# Before detailed routing the router's setup repair sizes every cell together, paths that meet as well
# (RSZ-9969): in a trial on run R76's placement it resized 35,793 cells and added 13,829 buffers from a worst
# slack of +0.011 ns. Only the steps that change a few cells of failing paths run here. Sourced by
# flow/cts.tcl.
repair_timing -setup -setup_margin $::tree_setup_margin -few_cells
