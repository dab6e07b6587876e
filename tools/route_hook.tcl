# Router hook, sourced before global routing
# Clock trunks keep to the clock layers; the router takes set_routing_layers -clock only as a preference
set_net_routing -layers $clock_layers [get_nets [lmap net [[ord::get_db_block] getNets] {
  expr {[$net getNonDefaultRule] ne "NULL" ? [$net getName] : [continue]} }]]
