# Router commands of the metal change

# Keep nets to a layer range, which the routers follow
proc eco_keep_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Route the free nets in detail around fixed wires, leaving antennas to the
# check after the taps are joined, within five minutes
proc eco_detailed_route {report} {
    detailed_route -no_timing -skip_antennas -droute_end_iter 8 -droute_time_limit 300 -output_drc $report -verbose 1
}

# List opens, dead ends and loops of the wiring; returns their count
proc eco_wiring_faults {} {
    return [check_wiring -verbose]
}
