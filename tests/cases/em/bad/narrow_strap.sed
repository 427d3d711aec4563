# The vssd1 met5 strap at y = 1,657.40 um, which carries the most current
# of any met5 piece, narrowed to 0.20 um over its last 58 um to the east feed
s/^\( *\)NEW met5 1600 + SHAPE STRIPE ( 41860 1657400 ) ( 2538280 1657400 )$/\1NEW met5 1600 + SHAPE STRIPE ( 41860 1657400 ) ( 2480000 1657400 )\n\1NEW met5 200 + SHAPE STRIPE ( 2480000 1657400 ) ( 2538280 1657400 )/
