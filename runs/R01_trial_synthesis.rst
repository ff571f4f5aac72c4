=========================
R01: trial synthesis
=========================

Both levels were synthesized at LANES = 8 with the slow corner, LVT before
SLVT, registers kept by name (``make synth``).

========================  ========  =========  =======================
level                     cells     registers  note
========================  ========  =========  =======================
esc_codec                 70,948    13,041     met by the synthesis estimate
chiffchaff_esc (spine)    66,484    19,737     enable flops in the FIFOs
chiffchaff_esc (spine)    33,475    19,737     after gating the FIFO entries
========================  ========  =========  =======================

The decoder lanes are about 4,540 cells each and the encoder lanes about
2,480, against 3,000 each in the plan; the decoder's two 64-bit word
assemblers are the difference. Four partitions and the gated spine come to
318,267 cells. At LANES = 4 the partition would be about 46,000 cells and the
subsystem about 218,000, which is further from the 280,000 of the plan
(38,000 over at 8 against 62,000 under at 4), so LANES = 8 is kept.

The spine's 17,680 FIFO flops were enable flops with a feedback mux each. One
clock gate per 130-bit entry halved the spine's cells and cut its area from
10,328 to 7,484 um2 (the gated run in the table). The spine still needs a
49.7 um column at 66%, against 30 um in the first floorplan, so the die grew
to 471.10 x 272.16 um.
