# Options of laypnr's own that the layout stages add to OpenROAD's commands, as {*}$layout_options(STEP)

# CLOCK TREE
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it, and it holds the slew at register
# clock pins to -max_sink_slew
set layout_options(clock_tree) [list -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew]
