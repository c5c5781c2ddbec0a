# Global route adjustments at the top
# With 0.25 on M3 to M7 the trial route of the placed top left 42 overflow
# after 30 extra iterations of nearly three minutes each, in single GCells
# at the mouth of the tile channel between columns 1 and 2 and beside the
# splat buffers, while no layer was more than 49% used. A lighter cut
# leaves the router the room to finish in a few iterations.
foreach {layer adjustment} {M2 0.3 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
