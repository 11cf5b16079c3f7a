# laypnr keeps a net to a layer range only by set_net_routing; set_routing_layers -clock alone
# does not hold the detailed router. The setting is kept in the database.
foreach net $trunks { set_net_routing -layers $trunk_layers [$net getName] }
