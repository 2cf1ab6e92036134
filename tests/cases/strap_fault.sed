# deliberate test bug: the frame check must fail on a DEF with VDD's
# westmost TopMetal1 strap one routing pitch (2.28 um) east.
/^    - VDD ( PIN VDD )/,/;$/s/\(TopMetal1 5000 + SHAPE STRIPE \)( 45880 7340 ) ( 45880 1436620 )/\1( 48160 7340 ) ( 48160 1436620 )/
