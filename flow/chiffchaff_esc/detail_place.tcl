set unit_seeds [anchor_seeds $unit_anchors $south_seed_height $anchor_margin]
source $flow_dir/stages/detail_place.tcl
