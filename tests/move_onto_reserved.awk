/^UNITS DISTANCE MICRONS/ { dbu = $4 }
/^NETS / { in_nets = 1 }
/^END NETS/ { in_nets = 0 }
# First horizontal Metal5 segment onto its nearest reserved track (period in um)
in_nets && !moved && match($0, /Metal5 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/) {
    split(substr($0, RSTART, RLENGTH), field, " ")
    step = period * dbu
    track = int(field[4] / step + 0.5) * step
    segment = "Metal5 ( " field[3] " " track " ) ( " field[7] " * )"
    $0 = substr($0, 1, RSTART - 1) segment substr($0, RSTART + RLENGTH)
    moved = 1
    print "segment at y " field[4] " moved to the track at " track > "/dev/stderr"
}
{ print }
END { if (!moved) exit 1 }
