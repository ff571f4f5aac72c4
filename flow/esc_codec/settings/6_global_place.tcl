set place_density 0.70
set place_flags {}
# Seed boxes as shares of the core from its south-west corner (R0 view, spine to the west):
# west x, south y, east x, north y. The first pattern that names a cell wins. Lanes of banks 0
# and 1 start toward the spine end, those of banks 2 and 3 toward the channel end, and each
# table register file at the centre of its eight lanes. Bank control starts at its pair's
# channel mouth, channel ports at their pins, table-store control at the table bank's pins.
set unit_seeds {
    encoder_near    {u_encoder.gen_lane?[0145]?.*}  0.25 0.55 0.50 1.00
    encoder_far     {u_encoder.gen_lane?[2367]?.*}  0.50 0.55 0.76 1.00
    decoder_near    {u_decoder.gen_lane?[0145]?.*}  0.24 0.00 0.50 0.52
    decoder_far     {u_decoder.gen_lane?[2367]?.*}  0.50 0.00 0.77 0.52
    encoder_shared  {u_encoder.*}                   0.44 0.60 0.56 0.70
    decoder_shared  {u_decoder.*}                   0.44 0.30 0.56 0.40
    encode_table    {u_enc_table.*}                 0.46 0.72 0.54 0.82
    decode_table    {u_dec_table.*}                 0.46 0.18 0.54 0.28
    table_store     {u_table_store.*}               0.34 0.82 0.40 0.96
    encode_near     {gen_enc_bank?[01]?.*}          0.08 0.60 0.14 0.66
    encode_far      {gen_enc_bank?[23]?.*}          0.86 0.60 0.92 0.66
    decode_near     {gen_dec_bank?[01]?.*}          0.08 0.34 0.14 0.40
    decode_far      {gen_dec_bank?[23]?.*}          0.86 0.34 0.92 0.40
    ingress         {u_ingress.* u_ing_port.*}      0.00 0.50 0.12 0.66
    egress          {u_egress.* u_egr_port.*}       0.00 0.34 0.12 0.50
    packer          {u_packer.*}                    0.80 0.50 0.92 0.66
    unpacker        {u_unpacker.*}                  0.80 0.34 0.92 0.50
    channel_tx0     {gen_tx_port?0?.*}              0.94 0.62 1.00 0.66
    channel_rx0     {gen_rx_port?0?.*}              0.94 0.58 1.00 0.62
    channel_tx1     {gen_tx_port?1?.*}              0.94 0.54 1.00 0.58
    channel_rx1     {gen_rx_port?1?.*}              0.94 0.50 1.00 0.54
    channel_tx2     {gen_tx_port?2?.*}              0.94 0.46 1.00 0.50
    channel_rx2     {gen_rx_port?2?.*}              0.94 0.42 1.00 0.46
    channel_tx3     {gen_tx_port?3?.*}              0.94 0.38 1.00 0.42
    channel_rx3     {gen_rx_port?3?.*}              0.94 0.34 1.00 0.38
}
