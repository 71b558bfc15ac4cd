# Global routing setup
# Lower layers are crowded by pins and rails, so they keep more room back than the upper ones.
source $::env(FLOW_REPO_DIR)/flow/scripts/padding.tcl

set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
if {$::env(MAX_ROUTING_LAYER) eq "met5"} {
    set_global_routing_layer_adjustment met5 0.15
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
