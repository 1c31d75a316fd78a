# Options of the place-and-route program's own tree builder
# Its builder trades skew for timing unless a bound is given, so the level's skew target is
# passed as one.
lappend clock_tree_options -max_skew $clock_max_skew
