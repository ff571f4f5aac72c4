# Hold repair aims past zero, because the partition's hold reads a few ps worse inside the top
# than on its own.
set hold_margin 8
set hold_buffer_percent 12
