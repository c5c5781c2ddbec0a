# lane_tile settings of the routed repair (flow/repair.tcl)
# Kept apart from flow/lane_tile/settings.tcl, which every stage reads, so
# that a change here reruns the tile from its routed repair on.
#
# No buffering or hold repair on the routed database (repair_on_route 0 in
# the settings): in run tile-20 the resizer's repair there estimated +6.4 ps
# and read -43.5 ps once routed, since legalization moved its wider cells up
# to 20 um from where it had timed them. Setup is repaired there by
# threshold swaps and by sizing cells where they stand, their row
# neighbours slid aside (flow/size_in_place.tcl), to a margin (ps) that
# leaves room for the route of the changed nets.
set size_on_route 1
set size_margin 10
