# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
lappend clock_tree_options -max_skew $clock_max_skew
# Its leaves aim at the libraries' pace (84 ps) unless -max_slew names a slower edge, and that pace
# takes eight-drive leaves for eight sinks.
if {[info exists clock_leaf_slew]} { lappend clock_tree_options -max_slew $clock_leaf_slew }
