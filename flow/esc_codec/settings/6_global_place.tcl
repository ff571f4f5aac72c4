set place_density 0.58
set place_flags {}
# Seed boxes as shares of the core from its south-west corner (R0 view, spine to the west):
# west x, south y, east x, north y. Table register files start at the centroid of their lanes,
# channel ports at their pins, table-store control below the table bank's channel.
set unit_seeds {
    encoder_lanes   {u_encoder.*}                  0.46 0.50 0.92 1.00
    decoder_lanes   {u_decoder.*}                  0.46 0.00 0.92 0.50
    encode_table    {u_enc_table.*}                0.64 0.70 0.74 0.80
    decode_table    {u_dec_table.*}                0.64 0.20 0.74 0.30
    packer          {u_packer.*}                   0.90 0.50 0.98 0.90
    unpacker        {u_unpacker.*}                 0.90 0.10 0.98 0.50
    channel_tx0     {gen_tx_port?0?.*}             0.96 0.88 1.00 1.00
    channel_rx0     {gen_rx_port?0?.*}             0.96 0.75 1.00 0.88
    channel_tx1     {gen_tx_port?1?.*}             0.96 0.63 1.00 0.75
    channel_rx1     {gen_rx_port?1?.*}             0.96 0.50 1.00 0.63
    channel_tx2     {gen_tx_port?2?.*}             0.96 0.38 1.00 0.50
    channel_rx2     {gen_rx_port?2?.*}             0.96 0.25 1.00 0.38
    channel_tx3     {gen_tx_port?3?.*}             0.96 0.13 1.00 0.25
    channel_rx3     {gen_rx_port?3?.*}             0.96 0.00 1.00 0.13
    ingress         {u_ingress.* u_ing_port.*}     0.00 0.50 0.25 0.66
    egress          {u_egress.* u_egr_port.*}      0.00 0.34 0.25 0.50
    table_store     {u_table_store.*}              0.46 0.70 0.56 0.82
    encode_banks    {gen_enc_bank*}                0.20 0.56 0.36 0.66
    decode_banks    {gen_dec_bank*}                0.20 0.34 0.36 0.44
}
