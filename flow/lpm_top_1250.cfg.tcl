# Top settings, 1,250 MHz grade

# base settings
source $repo_dir/flow/lpm_top.cfg.tcl

# grade settings
# None yet: the grade places and routes the top as the base grade does.
