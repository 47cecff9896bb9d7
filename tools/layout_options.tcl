# Options of laypnr's own that the layout stages add to OpenROAD's commands, as {*}$layout_options(STEP)

# CLOCK TREE
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it
set layout_options(clock_tree) [list -max_skew $clock_max_skew]
