# Routing layers and global-route capacity of the sar_slice stages

# Signals and clocks stay on Metal2 to Metal5. TopMetal1 and TopMetal2 carry
# the grid. Metal2 holds the cells' pin access and is derated most. The
# derating of a flat block (0.65 on Metal2, 0.5 on Metal3) overflows here,
# because every bus of the slice runs up the 420 um spine on the two upright
# layers. Where the north band meets the spine's middle, the receive beats
# going down and the transmit beats coming up fill every column of the spine,
# which overflowed at 0.3 on Metal2 and 0.05 on Metal4. Metal4 is left whole.
# At 0.25 on Metal2 the router sent spine nets of slice-final-15 round the
# partitions through the channels above and between them, where repair put
# 168 repeaters on the detours. At 0.2 the spine holds them.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.0

# Detailed routing reaches up to TopMetal1 for the scan_clk trunk, whose guides
# alone use it. The router takes its range from the global router's setting.
# Once the trunk has TopMetal1 wires, every later global route must know the
# layer too: with Metal5 as its top, antenna repair on the routed top stopped
# in the global router's wire accounting (an index past its layers). So
# from detailed routing on the range stays up to TopMetal1.
proc route_detailed {args} {
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
    detailed_route {*}$args
}
set ::detail_route_command route_detailed
if {$::slice_stage in {detail_route eco trunk trim finish close}} {
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
}
