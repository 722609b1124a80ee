# Deliberate bad input for check_views: the SS timing model names hreadyout differently from the other views.
s/pin("hreadyout")/pin("hready_out")/
