# ----------------------------------------------------------------------------
# eco_setup.tcl: setup by sizing on the extracted top
# ----------------------------------------------------------------------------

# Rerouted nets of the first round took the long test-mode clear paths
# 0.1 to 0.15 ns below what that round aimed at. Cells are sized, and the
# hold buffers stay.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal

# Cells that the extracted layout leaves with more setup slack than the
# recovery margin are sized down, as on the global routes. Sizes that the
# earlier repairs took on estimated wires cost 10,000 um2 of buffers in
# vgm_top and 12,800 um2 in the derivative (run 042).
repair_timing -recover_power 100 -setup_margin $recover_margin -skip_buffer_removal
