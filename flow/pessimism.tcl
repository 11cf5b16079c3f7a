# COMMON-PATH PESSIMISM REMOVAL
# The constraints derate every clock tree by 5% early and late, and both ends of a path share the
# tree down to the branch where they part. On the core tree that shared part holds the root delay
# of about 2.7 ns, which would cost about 0.27 ns on every core path without removal. It is turned
# on before the constraints are read and checked after them, since a constraint file can turn it off.
proc enable_pessimism_removal {} {
    set ::sta_crpr_enabled 1
    set ::sta_crpr_mode same_pin
}

proc pessimism_removal_on {} {
    expr {[sta::crpr_enabled] && $::sta_crpr_mode eq "same_pin"}
}
