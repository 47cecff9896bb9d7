set clock_levels_max 11
