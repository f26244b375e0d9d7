# Router hooks of the metal-fix stage

# detailed route of the change's own nets
# They are routed first and give way last, so that the router moves as few wires of
# other nets as it can.
proc route_change_first {report time_limit nets} {
    detailed_route -output_drc $report -droute_time_limit $time_limit -verbose 1 -first_nets $nets
}
