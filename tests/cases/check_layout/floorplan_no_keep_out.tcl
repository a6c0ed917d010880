set die_width 457.056
set die_height 424.980
set clock_pin_y 275.400
