# laypnr's repairs swap pins and rebuild cones unless told to keep the logic. Kept, every voter
# keeps one driver in each copy.
set_opt_config -keep_logic 1

# laypnr weighs the area that a repair adds against the slack that it gains, and at the top it left
# a register file write path at -0.015 ns with room to spare. A level that names a weight takes it.
if {[info exists ::repair_area_per_period]} { set_opt_config -area_per_period $::repair_area_per_period }
