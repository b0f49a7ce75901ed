# Top outline

# Four lanes of 182.952 um stand in a row with channels of 10.8 um, 764.208 um
# in all. A margin of 1.08 um on each side makes the die 766.368 um wide, and
# a third of that on the row grid is 255.42 um.
export DIE_AREA = 0 0 766.368 255.42
export CORE_AREA = 1.08 1.08 765.288 254.34
