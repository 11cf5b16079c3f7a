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
# Each log's registers and count stay in its set's band. Its sequencer compares stand in the common
# column east of the band, level with it, and its result FIFO compares in that column west of the
# copy's own box, since the bands would pass half full with all of them (see the room report).
set compare_region {sequencer column result column}
set band_margin 0.5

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
