# ----------------------------------------------------------------------------
# eco_setup.tcl: setup by sizing on the extracted top
# ----------------------------------------------------------------------------

# Rerouted nets of the first round took the long test-mode clear paths
# 0.1 to 0.15 ns below what that round aimed at. Cells are sized, and the
# hold buffers stay.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
