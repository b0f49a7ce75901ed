# Supply bumps of trombone_rcu, written by flow/trombone_rcu/bumps.tcl
# for a die of 766.368 x 255.42 um. Do not edit.

[power]
sources.VDD = [["M9", 10.000, 10.000], ["M9", 10.000, 60.000], ["M9", 10.000, 110.000], ["M9", 10.000, 160.000], ["M9", 10.000, 210.000], ["M9", 60.000, 10.000], ["M9", 60.000, 60.000], ["M9", 60.000, 110.000], ["M9", 60.000, 160.000], ["M9", 60.000, 210.000], ["M9", 110.000, 10.000], ["M9", 110.000, 60.000], ["M9", 110.000, 110.000], ["M9", 110.000, 160.000], ["M9", 110.000, 210.000], ["M9", 160.000, 10.000], ["M9", 160.000, 60.000], ["M9", 160.000, 110.000], ["M9", 160.000, 160.000], ["M9", 160.000, 210.000], ["M9", 210.000, 10.000], ["M9", 210.000, 60.000], ["M9", 210.000, 110.000], ["M9", 210.000, 160.000], ["M9", 210.000, 210.000], ["M9", 260.000, 10.000], ["M9", 260.000, 60.000], ["M9", 260.000, 110.000], ["M9", 260.000, 160.000], ["M9", 260.000, 210.000], ["M9", 310.000, 10.000], ["M9", 310.000, 60.000], ["M9", 310.000, 110.000], ["M9", 310.000, 160.000], ["M9", 310.000, 210.000], ["M9", 360.000, 10.000], ["M9", 360.000, 60.000], ["M9", 360.000, 110.000], ["M9", 360.000, 160.000], ["M9", 360.000, 210.000], ["M9", 410.000, 10.000], ["M9", 410.000, 60.000], ["M9", 410.000, 110.000], ["M9", 410.000, 160.000], ["M9", 410.000, 210.000], ["M9", 460.000, 10.000], ["M9", 460.000, 60.000], ["M9", 460.000, 110.000], ["M9", 460.000, 160.000], ["M9", 460.000, 210.000], ["M9", 510.000, 10.000], ["M9", 510.000, 60.000], ["M9", 510.000, 110.000], ["M9", 510.000, 160.000], ["M9", 510.000, 210.000], ["M9", 560.000, 10.000], ["M9", 560.000, 60.000], ["M9", 560.000, 110.000], ["M9", 560.000, 160.000], ["M9", 560.000, 210.000], ["M9", 610.000, 10.000], ["M9", 610.000, 60.000], ["M9", 610.000, 110.000], ["M9", 610.000, 160.000], ["M9", 610.000, 210.000], ["M9", 660.000, 10.000], ["M9", 660.000, 60.000], ["M9", 660.000, 110.000], ["M9", 660.000, 160.000], ["M9", 660.000, 210.000], ["M9", 710.000, 10.000], ["M9", 710.000, 60.000], ["M9", 710.000, 110.000], ["M9", 710.000, 160.000], ["M9", 710.000, 210.000], ["M9", 760.000, 10.000], ["M9", 760.000, 60.000], ["M9", 760.000, 110.000], ["M9", 760.000, 160.000], ["M9", 760.000, 210.000]]
sources.VSS = [["M9", 35.000, 35.000], ["M9", 35.000, 85.000], ["M9", 35.000, 135.000], ["M9", 35.000, 185.000], ["M9", 35.000, 235.000], ["M9", 85.000, 35.000], ["M9", 85.000, 85.000], ["M9", 85.000, 135.000], ["M9", 85.000, 185.000], ["M9", 85.000, 235.000], ["M9", 135.000, 35.000], ["M9", 135.000, 85.000], ["M9", 135.000, 135.000], ["M9", 135.000, 185.000], ["M9", 135.000, 235.000], ["M9", 185.000, 35.000], ["M9", 185.000, 85.000], ["M9", 185.000, 135.000], ["M9", 185.000, 185.000], ["M9", 185.000, 235.000], ["M9", 235.000, 35.000], ["M9", 235.000, 85.000], ["M9", 235.000, 135.000], ["M9", 235.000, 185.000], ["M9", 235.000, 235.000], ["M9", 285.000, 35.000], ["M9", 285.000, 85.000], ["M9", 285.000, 135.000], ["M9", 285.000, 185.000], ["M9", 285.000, 235.000], ["M9", 335.000, 35.000], ["M9", 335.000, 85.000], ["M9", 335.000, 135.000], ["M9", 335.000, 185.000], ["M9", 335.000, 235.000], ["M9", 385.000, 35.000], ["M9", 385.000, 85.000], ["M9", 385.000, 135.000], ["M9", 385.000, 185.000], ["M9", 385.000, 235.000], ["M9", 435.000, 35.000], ["M9", 435.000, 85.000], ["M9", 435.000, 135.000], ["M9", 435.000, 185.000], ["M9", 435.000, 235.000], ["M9", 485.000, 35.000], ["M9", 485.000, 85.000], ["M9", 485.000, 135.000], ["M9", 485.000, 185.000], ["M9", 485.000, 235.000], ["M9", 535.000, 35.000], ["M9", 535.000, 85.000], ["M9", 535.000, 135.000], ["M9", 535.000, 185.000], ["M9", 535.000, 235.000], ["M9", 585.000, 35.000], ["M9", 585.000, 85.000], ["M9", 585.000, 135.000], ["M9", 585.000, 185.000], ["M9", 585.000, 235.000], ["M9", 635.000, 35.000], ["M9", 635.000, 85.000], ["M9", 635.000, 135.000], ["M9", 635.000, 185.000], ["M9", 635.000, 235.000], ["M9", 685.000, 35.000], ["M9", 685.000, 85.000], ["M9", 685.000, 135.000], ["M9", 685.000, 185.000], ["M9", 685.000, 235.000], ["M9", 735.000, 35.000], ["M9", 735.000, 85.000], ["M9", 735.000, 135.000], ["M9", 735.000, 185.000], ["M9", 735.000, 235.000]]
