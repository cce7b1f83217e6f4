# Equal routes for two clock nets, for the router

set_net_routing -match_length 0.5 $match_nets
