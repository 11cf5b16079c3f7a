# PARTS
# The log of set k is instance u_vote_log<k>. Its copy and vote ports hold the sequencer's state in
# bits 0 to 142, the result FIFO control copy in bits 143 to 162 and busy in bit 163.
set log_instance u_vote_log%d
set log_state_bits 143
set log_result_bits 20
set log_busy_bit 163
set glue_prefix eco1_glue/
set glue_register_prefix u_reg_file.

# PLACES
# Each set's patch and sequencer compares go into its band, the compares at the votes that they
# read. The log's registers, count and last OR stand in the common column east of the band, level
# with it, and the result FIFO compares in the copy's own box (see the room report).
# Width of the columns in um along which the compares take their bits.
set compare_column_width 50.0
set band_margin 0.5
# Distance in um that the column's cells start inside its edges, and how far past an edge the
# floorplan check lets legalizing leave one.
set column_margin 12.0
set column_tolerance 10.0

# FANOUT
# The library's limit of 8 binds every net. A tapped net at the limit hands the new loads to a
# buffer of this kind, which takes one load on it.
set fanout_limit 8
set tap_buffer sg13g2_buf_2

# CLOCK, RESET AND SCAN ENABLE OF THE NEW REGISTERS
# Each new register joins the nearest leaf of the core tree in its region that has room under the
# limit, the nearest net of its reset's buffer tree and of the scan enable tree likewise. The reach
# bounds how far a leaf may lie, in um; beyond it a leaf buffer is added on the nearest branch.
set leaf_reach 60.0
set leaf_buffer sg13g2_buf_4
set enable_buffer sg13g2_buf_2
# Reach in um from a reset or scan enable pin to the driver of the tree net that it joins.
set tree_reach 150.0

# REPAIRS
# The longest new wire without a buffer before routing, in um, and the setup and hold slack that
# the repairs aim for on the new paths, in ns. The count and flag nets reach read data registers
# along the whole spine, and a shorter bound would buffer each of them several times.
set eco1_max_wire_length 700
set eco1_setup_margin 0.05
set eco1_hold_margin 0.05
# Rounds of repair on the extracted layout.
set timing_rounds 3

# ISOLATION
# A released net's new loads farther than this from its driver, in um, go behind a buffer of this
# kind beside the driver.
set isolation_distance 100.0
set isolation_buffer sg13g2_buf_4

# ROOM FOR THE ROUTE
# Trial global routes in the placement stage, and the margin in um around each overflowing gcell
# that new cells leave. The passes moved compares beyond 100 um of their votes and the logs' cores
# out of their column, against the specification's placement of the logs, and gained no overflow,
# so the release runs none.
set route_room_passes 0
set room_margin 7.2

# ROUTING
# Whether the ECO's routes hold every wire that they do not route. The attempts of release 1.2 held
# them; the release routes with every wire free (see the ECO's run record of release 1.2, Release
# layout).
set held_routes 0
# Iterations of each free detailed route, the router's own bound. A bound in seconds would make the
# layout depend on the machine's speed and load. In release 1.3 the first route ends by the router's
# own rule after 9 rounds and the later ones after 1 or 2; the stage fails where violations are left.
set route_iterations 64
# Layer adjustment of the ECO's global routes, which hold every wire that they do not route (see the
# ECO's run record, Route method).
set held_layer_adjustment 0.0
# Whether a route goes on to detailed routing when its global route leaves overflow. Held wires
# leave overflow in these bands whatever the placement (see the ECO's run record of release 1.2),
# and the release needs a routed layout, so the route goes on and reports the overflow.
set route_on_overflow 1
# Held nets with wire or vias on these layers within this margin in um of a new cell are released
# before each detailed route; the gcell in um sorts the search.
set pin_layers {Metal1 Metal2}
set pin_margin 0.1
set held_gcell 7.2
# Passes in which a route that rests with violations releases the held nets within this margin in
# um of them, and the largest margin that it grows to where none lies that near.
set neighbour_passes 10
set neighbour_margin 0.5
set neighbour_margin_limit 32.0
