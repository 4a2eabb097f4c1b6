# layers and capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# sram obstructions on M4
# The descriptor RAM's LEF leaves M4 open for 0.1 um inside its pin edge, and the router dropped vias into its pins
# there whose M4 ends stood too close to the macro's own supply stripes. The router's copy of each SRAM master is
# closed on M4 up to the pin edge, as the fakeram LEFs are. The LEF files stay as they are, and wires clean against
# the wider obstruction are clean against them too.
set m4 [[ord::get_db_tech] findLayer M4]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $::env(SRAM_MASTERS) {
      if {[string match $pattern [$master getName]]} {
        odb::dbBox_create $master $m4 0 0 [$master getWidth] [$master getHeight]
        break
      }
    }
  }
}

# settings of the router in use
# The repair after the first global route may buffer every net that runs over a hardened block against its
# neighbours, which no limit asks for. At the top that was some 15,000 buffers, piled where the crossbar's nets
# leave the north row for the egress strip and along the spine, and the route overflowed there. The setting
# that stops it belongs to the tool and is named by MCR_ROUTER_TCL.
if {[info exists ::env(MCR_ROUTER_TCL)]} {
  source $::env(MCR_ROUTER_TCL)
}
