# laypnr's repairs swap pins and rebuild cones unless told to keep the logic. Kept, every voter
# keeps one driver in each copy.
set_opt_config -keep_logic 1
