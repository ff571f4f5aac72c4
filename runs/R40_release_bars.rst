=========================================
R40: both levels under the release bars
=========================================

R40 ran ``signoff run signoff/LEVEL.toml --release`` on R39's build, each
into a folder of its own (``--out build/signoff_release/LEVEL``), the
partition in 14 minutes and the top in 23::

    SIGNOFF PASS esc_codec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL chiffchaff_esc (not signed off): 28 passed; failed: mutants, drc; not applicable: frozen, antenna, rebuilt, faults

The release bars take no item as open, so the two ``tool:`` rows of
``signoff/pending`` fail as checks there::

    FAIL  mutants      1 of 2 items passed, 977 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    FAIL  drc          3 of 4 items passed, 1402 s
            fail rule/M4.W.3: 4474 of 'M4 vertical width may not be an even integer multiple of its minimum width'

Every other check passed at both levels, ``record`` included, since R39 had
recorded the same figures. The partition is released; the top is released
with these two items open and is not signed off.
