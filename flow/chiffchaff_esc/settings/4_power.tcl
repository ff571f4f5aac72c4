set rail_width 0.018
set m5_strap {width 0.120 spacing 0.072 pitch 10.8 offset 2.7}
set m6_strap {width 0.288 spacing 0.096 pitch 10.8 offset 5.4}
set m7_strap {width 0.544 spacing 0.512 pitch 21.6 offset 5.4}
set m8_strap {width 1.600 spacing 2.400 pitch 40.0 offset 10.0}
set m9_strap {width 1.600 spacing 2.400 pitch 40.0 offset 10.0}
# Via arrays above M6 at wider cut pitches, as the rule deck asks
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
