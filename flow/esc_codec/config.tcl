# MODES AND CORNERS
# Each mode is timed at SS for setup and at SS and FF for hold.
set modes {func shift}
set corners {SS FF}

# VIEWS
# The partition holds only kit cells and SRAMs.
set block_lefs {}
set block_libs {}
