/^UNITS DISTANCE MICRONS/ { dbu = $4 }
/^NETS / { in_nets = 1 }
/^END NETS/ { in_nets = 0 }
in_nets && $1 == "-" { in_net = ($2 == net) }
# A segment of 20 um or more keeps most of its length beyond the pin access distance.
in_net && !lowered && match($0, /Metal4 \( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \)/) {
    split(substr($0, RSTART, RLENGTH), field, " ")
    span = (field[7] == "*" ? field[8] - field[4] : field[7] - field[3]) / dbu
    if (span < 0) span = -span
    if (span >= 20) {
        sub(/Metal4 \(/, "Metal2 (")
        lowered = 1
        print "segment of " span " um in " net " moved to Metal2" > "/dev/stderr"
    }
}
{ print }
END { if (!lowered) exit 1 }
