# Routing tracks, layers and the global router's derating of each, shared by
# the congestion estimate after placement and the routing stages.
#
# Metal4 carries vertical routes only, with no cell pins on it, so its tracks
# move from the cell grid of 0.48 um to 0.42 um, above its minimum pitch of
# 0.41 um. On run2's placement that took the estimate's overflow from 71,175
# to 36,059 with the same adjustments. Metal2, where the pins are reached,
# stays on the cell grid.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set metal4 [$tech findLayer Metal4]
set grid [$block findTrackGrid $metal4]
if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
}
make_tracks Metal4 -x_offset 0 -x_pitch 0.42 -y_offset 0 -y_pitch 0.42

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15
