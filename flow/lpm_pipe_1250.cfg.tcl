# Partition settings, 1,250 MHz grade

source $repo_dir/flow/lpm_pipe.cfg.tcl

# Repair aims at 10 ps at the clock tree and on global routes. Setup
# repair gives slack above its margin back for area: at 5 ps the cones that
# the SLVT swap had taken to 15 ps came back to 5 to 6 ps.
set setup_margin 10

# Hold: 9 ps kept inside the partition at the clock tree and on global
# routes. With the base grade's 7 ps the final layout held 4.6 ps at FF in
# a session of one corner, and flat timing reads 4 to 6 ps worse.
set hold_margin 9
