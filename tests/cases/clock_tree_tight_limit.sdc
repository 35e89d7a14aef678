# ----------------------------------------------------------------------------
# clock_tree_tight_limit.sdc    Bad input: clock-path transition limit of 30 ps
# ----------------------------------------------------------------------------

# Sourced after the mode's constraints, in place of their 60 ps, so the check
# must take the limit from the constraints as loaded.
set_max_transition -clock_path 30 [all_clocks]
puts "Bad input: clock-path transition limit 30 ps on [llength [all_clocks]] clocks"
