name,figure,value
chiffchaff_esc,bench_dec_lane_rate,0.9944
chiffchaff_esc,bench_enc_lane_rate,0.9951
chiffchaff_esc,cell_area_um2,9890.56
chiffchaff_esc,core_area_um2,132240
chiffchaff_esc,die_area_um2,132240
chiffchaff_esc,excepted_endpoints,0
chiffchaff_esc,exceptions,2
chiffchaff_esc,hold_slack_ns,0.008323
chiffchaff_esc,period_ns,0.952
chiffchaff_esc,power_mw,212.733
chiffchaff_esc,setup_slack_ns,0.034937
chiffchaff_esc,synth_cells,33442
chiffchaff_esc,timed_endpoints,82476
chiffchaff_esc,wire_length_um,516232
chiffchaff_esc_1200,bench_dec_lane_rate,0.9944
chiffchaff_esc_1200,bench_enc_lane_rate,0.9951
chiffchaff_esc_1200,cell_area_um2,9896.23
chiffchaff_esc_1200,core_area_um2,132240
chiffchaff_esc_1200,die_area_um2,132240
chiffchaff_esc_1200,excepted_endpoints,0
chiffchaff_esc_1200,exceptions,2
chiffchaff_esc_1200,hold_slack_ns,0.00771
chiffchaff_esc_1200,period_ns,0.833
chiffchaff_esc_1200,power_mw,234.335
chiffchaff_esc_1200,setup_slack_ns,0.015059
chiffchaff_esc_1200,synth_cells,33688
chiffchaff_esc_1200,timed_endpoints,82476
chiffchaff_esc_1200,wire_length_um,492941
esc_codec,bench_dec_lane_rate,0.9939
esc_codec,bench_enc_lane_rate,0.9941
esc_codec,cell_area_um2,11700
esc_codec,core_area_um2,25531.2
esc_codec,die_area_um2,25742.2
esc_codec,excepted_endpoints,0
esc_codec,exceptions,2
esc_codec,hold_slack_ns,0.007846
esc_codec,period_ns,0.952
esc_codec,power_mw,50.8301
esc_codec,setup_slack_ns,0.026235
esc_codec,synth_cells,71566
esc_codec,timed_endpoints,54844
esc_codec,wire_length_um,534825
esc_codec_1200,bench_dec_lane_rate,0.9939
esc_codec_1200,bench_enc_lane_rate,0.9941
esc_codec_1200,cell_area_um2,11770.8
esc_codec_1200,core_area_um2,25531.2
esc_codec_1200,die_area_um2,25742.2
esc_codec_1200,excepted_endpoints,0
esc_codec_1200,exceptions,2
esc_codec_1200,hold_slack_ns,0.005932
esc_codec_1200,period_ns,0.833
esc_codec_1200,power_mw,55.9455
esc_codec_1200,setup_slack_ns,0.01968
esc_codec_1200,synth_cells,71797
esc_codec_1200,timed_endpoints,54844
esc_codec_1200,wire_length_um,554334
