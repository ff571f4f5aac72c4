set rail_width 0.018
set m5_strap {width 0.120 spacing 0.072 pitch 10.8 offset 2.7}
set m6_strap {width 0.288 spacing 0.096 pitch 10.8 offset 5.4}
# M7 pitch and offset follow the partition columns
set m7_strap {width 0.544 spacing 0.512}
set m7_straps_per_column 10
# Net and offset from the column's middle of each M7 strap on a partition's centre line, at
# the wide-metal spacing of 0.072 um rounded up to the track
set m7_column {VDD 0.0 VSS -0.64 VSS 0.64 VDD -1.28 VDD 1.28 VSS -1.92 VSS 1.92}
set m7_column_spacing 0.096
set partition_pin_layer M6
# Half the partition's pin pitch, so every pin pair has a band of each net beside it
set m8_strap [list width 1.600 spacing 1.100 pitch $m8_pitch]
# M9 pitch is fitted to the partition columns
set m9_strap {width 1.600 spacing 1.050 pitch 5.4}
# Via arrays above M6 at wider cut pitches, as the rule deck asks
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
# Free tracks between a south pin and a strap of its layer, more beside the wide M7 straps
set pin_strap_tracks {M5 1 M7 4}
