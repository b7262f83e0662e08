# ROUTING LAYERS AND CAPACITY
# Both global routers of the route stage read this file, so that they judge the same capacity. Signals and
# clocks route on met1 to met4 (the requirements; met5 carries only the grid). The layer adjustments keep
# tracks in hand for the detailed router. They belong to global routing and not to placement, where the
# placer reads them too and swells the cells between the SRAMs. met1 keeps the platform's 0.2: at 0.45
# the lanes' datapaths overflowed its horizontal tracks, with met3 already nearly full.
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
