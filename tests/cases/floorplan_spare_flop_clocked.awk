# Floorplan fault: one spare flop's clock pin on a clock net

# usage: awk -f floorplan_spare_flop_clocked.awk LAYOUT.def > FAULT.def
# The clock net is the first that holds the clock pin of a cell other than a spare. Sed cannot do this,
# because that net may come before the spare in the file.

# Find the first spare clock pin and a clock net
BEGIN {
    layout = ARGV[1]
    while ((getline line < layout) > 0) {
        if (line ~ /^NETS /) {
            in_nets = 1
        } else if (line ~ /^END NETS/) {
            break
        }
        if (!in_nets) continue
        if (line ~ /^    - /) {
            split(line, words, " ")
            net = words[2]
        }
        if (spare_pin == "" && match(line, /\( spare_[^ ]* CLK \)/)) {
            spare_pin = substr(line, RSTART, RLENGTH)
            spare_net = net
        }
        if (clock_net == "" && match(line, /\( [^ ]+ CLK \)/) && line !~ /\( spare_[^ ]* CLK \)/) {
            clock_net = net
        }
        if (spare_pin != "" && clock_net != "") break
    }
    close(layout)
    if (spare_pin == "" || clock_net == "") {
        print "floorplan_spare_flop_clocked: no spare clock pin or no clock net in " layout > "/dev/stderr"
        exit 1
    }
    print "floorplan_spare_flop_clocked: " spare_pin " moved from " spare_net " to " clock_net > "/dev/stderr"
    in_nets = 0
}

# Take the pin off its tie net and put it on the clock net
/^NETS / {
    in_nets = 1
}
/^END NETS/ {
    in_nets = 0
}
in_nets && (at = index($0, spare_pin)) > 0 {
    $0 = substr($0, 1, at - 1) substr($0, at + length(spare_pin) + 1)
}
in_nets && index($0, "    - " clock_net " ") == 1 {
    $0 = "    - " clock_net " " spare_pin substr($0, length("    - " clock_net) + 1)
}
{
    print
}
