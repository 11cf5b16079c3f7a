# The router's setup repair on a routed layout, limited to sizing and pin swaps. A full repair of the
# top rebuffered 435 nets for one path 2 ps inside the margin, and legalization then moved cells up to
# 660 um from their nets.
repair_timing -setup -setup_margin $::eco_setup_margin -sequence size,swap
