# The tree builder spends skew on timing unless a limit bounds it.
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]
