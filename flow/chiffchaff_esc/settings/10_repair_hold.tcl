set hold_margin 8
set hold_buffer_percent 12
