# Partition settings, 1,250 MHz grade

# base settings
source $repo_dir/flow/lpm_pipe.cfg.tcl

# grade settings
# Repair aims at 10 ps at the clock tree and on global routes. Setup
# repair gives slack above its margin back for area: at 5 ps the cones that
# the SLVT swap had taken to 15 ps came back to 5 to 6 ps.
set setup_margin 10

# Hold: 9 ps kept inside the partition at the clock tree and on global
# routes. With the base grade's 7 ps the final layout held 4.6 ps at FF in
# a session of one corner, and flat timing reads 4 to 6 ps worse.
set hold_margin 9

# SLVT by endpoint (flow/vt_swap.tcl, clock-tree stage)
# Endpoint classes: the data pins of each level's correct and compare
# registers, whose cones the memory reads and the root flops feed.
set vt_swap_classes {
  l1   u_l1.*/D
  l2   u_l2.*/D
  l3   u_l3.*/D
  root u_root.*/D
}
set vt_swap_setup_target 15
# Each round swaps the cells within 5 ps of the worst slack; one round of
# every cell under the target took about 10 % more cells.
set vt_swap_band 5
set vt_swap_rounds 40
# Flat FF hold reads 4 to 6 ps worse than the partition alone, so the 20 ps
# floor of flat timing stands at 26 ps here: the guard after hold repair
# and after routing puts a cell back to LVT below it. The swap reads hold
# before the second setup repair, hold repair and the routed tree, which
# took ends that swapped cells reach to 24.9 ps, so it keeps 4 ps in hand.
set vt_swap_hold_guard 26
set vt_swap_hold_floor 30
# the specification's 35 % of the released partition's 22,725 cells
set vt_swap_cap 7954
