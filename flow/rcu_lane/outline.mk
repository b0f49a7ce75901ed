# Lane outline

# The first synthesis gave 43,528 cells in 6,216 um2. Scan flops add 645 um2,
# taps about 110 and placement repair about 5% more, so the cells take about
# 7,320 um2 beside 4,448 um2 of SRAMs. At 54% the core needs 21,800 um2,
# which at 3:2 is 180.8 x 120.4 um on the site and row grid. The die adds a
# margin of 1.08 um all round.
export DIE_AREA = 0 0 182.952 122.58
export CORE_AREA = 1.08 1.08 181.872 121.5
