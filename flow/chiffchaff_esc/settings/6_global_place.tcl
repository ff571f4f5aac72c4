set place_density 0.70
set place_flags {}
# Each spine unit starts beside the partition pins that it serves, in the half of the spine on
# that partition's side. The host ports' logic starts at the south end of the spine.
set unit_anchors {
    host_in         {u_host_in.*}               south    {}
    host_out        {u_host_out.*}              south    {}
    reset           {u_reset.*}                 south    {}
    ingress_0       {g_lane?0?.u_ingress.*}     u_codec0 {ing_*}
    egress_0        {g_lane?0?.u_egress.*}      u_codec0 {egr_*}
    ingress_1       {g_lane?1?.u_ingress.*}     u_codec1 {ing_*}
    egress_1        {g_lane?1?.u_egress.*}      u_codec1 {egr_*}
    ingress_2       {g_lane?2?.u_ingress.*}     u_codec2 {ing_*}
    egress_2        {g_lane?2?.u_egress.*}      u_codec2 {egr_*}
    ingress_3       {g_lane?3?.u_ingress.*}     u_codec3 {ing_*}
    egress_3        {g_lane?3?.u_egress.*}      u_codec3 {egr_*}
}
# Height of the south seed box, and the margin around a pin group: the boxes hold their units
# at about the spine's density
set south_seed_height 30.0
set anchor_margin 40.0
