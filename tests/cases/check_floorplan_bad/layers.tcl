set_routing_layers -signal M1-M7
