# SRAM PIN DIODES AND DECAP
source [file join [file dirname [info script]] sram_diodes.tcl]
detailed_placement
source [file join [file dirname [info script]] decap.tcl]
check_placement -verbose

# GLOBAL ROUTING LAYERS
# Lighter adjustments on the upper layers than on crowded Metal2 and Metal3 keep detailed routing
# short at this size. Clock nets above the leaves, the trunk included, stay on Metal4 and Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
