# The grade keeps the 1.05 GHz grade's die, so its spine keeps the width that the 1.05 GHz
# spine's cells gave (run R45), whatever the grade's synthesis makes of them.
set spine_width_fixed 63.072
