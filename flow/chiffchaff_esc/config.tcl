# MODES AND CORNERS
# Each mode is timed at SS for setup and at SS and FF for hold.
set modes {func shift}
set corners {SS FF}

# VIEWS
# The partitions come in as the abstract and one timing view a mode and corner, each written
# from the routed partition in a session of its own.
set views_dir $build_root/esc_codec/views
set block_lefs [list $views_dir/esc_codec.lef]
set block_libs [dict create \
    func [dict create SS $views_dir/esc_codec_slow.lib FF $views_dir/esc_codec_fast.lib] \
    shift [dict create SS $views_dir/esc_codec_shift_slow.lib FF $views_dir/esc_codec_shift_fast.lib]]
