# Clock nets of a placed mha_top routed alone (ODB and SEGMENTS in the environment)

source [file join [file dirname [info script]] top_clock_route.tcl]
read_db $::env(ODB)

# Pin access as the stage's session has it, since the router places each pin by its
# access points and a route from the pin's shape alone missed one (GRT-0263).
pin_access

foreach net [top_clock_nets] {
    grt::add_net_to_route $net
}
set_routing_layers -clock $::env(CLOCK_ROUTE_LAYERS)
set_routing_layers -signal $::env(SIGNAL_ROUTE_LAYERS)
global_route -congestion_iterations 10 -allow_congestion
write_global_route_segments $::env(SEGMENTS)
