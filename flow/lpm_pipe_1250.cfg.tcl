# Partition settings, 1,250 MHz grade

# base settings
source $repo_dir/flow/lpm_pipe.cfg.tcl

# grade settings
# None yet: the grade places and routes the partition as the base grade does.
