set bank_master fakeram_256x64
set table_master fakeram7_128x64
set encode_banks {*enc*}
set decode_banks {*dec*}
set pin_channel 10.0
set macro_halo 2.0
# Row pieces shorter than this beside a macro get no tap, so they are removed
set shortest_row 14.0
set pin_track_pitch 0.048
