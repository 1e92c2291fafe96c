# Tile settings with a deliberate test bug: the die is 80 um wide, which is
# off the 0.576 um grid that the top's tracks need
export DIE_AREA = 0 0 80.000 90.048
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
