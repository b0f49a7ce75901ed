# Supply bumps of trombone_rcu, written by flow/trombone_rcu/bumps.tcl
# from flow/trombone_rcu/bump_table.txt for a die of 766.368 x 255.42 um. Do not edit.

[power]
sources.VDD = [["M9", 25.684, 35.420], ["M9", 25.684, 43.420], ["M9", 25.684, 51.420], ["M9", 35.684, 35.420], ["M9", 35.684, 43.420], ["M9", 35.684, 51.420], ["M9", 25.684, 135.420], ["M9", 25.684, 143.420], ["M9", 25.684, 151.420], ["M9", 35.684, 135.420], ["M9", 35.684, 143.420], ["M9", 35.684, 151.420], ["M9", 25.684, 235.420], ["M9", 25.684, 243.420], ["M9", 25.684, 251.420], ["M9", 35.684, 235.420], ["M9", 35.684, 243.420], ["M9", 35.684, 251.420], ["M9", 75.684, 85.420], ["M9", 75.684, 93.420], ["M9", 75.684, 101.420], ["M9", 85.684, 85.420], ["M9", 85.684, 93.420], ["M9", 85.684, 101.420], ["M9", 75.684, 185.420], ["M9", 75.684, 193.420], ["M9", 75.684, 201.420], ["M9", 85.684, 185.420], ["M9", 85.684, 193.420], ["M9", 85.684, 201.420], ["M9", 125.684, 35.420], ["M9", 125.684, 43.420], ["M9", 125.684, 51.420], ["M9", 135.684, 35.420], ["M9", 135.684, 43.420], ["M9", 135.684, 51.420], ["M9", 125.684, 135.420], ["M9", 125.684, 143.420], ["M9", 125.684, 151.420], ["M9", 135.684, 135.420], ["M9", 135.684, 143.420], ["M9", 135.684, 151.420], ["M9", 125.684, 235.420], ["M9", 125.684, 243.420], ["M9", 125.684, 251.420], ["M9", 135.684, 235.420], ["M9", 135.684, 243.420], ["M9", 135.684, 251.420], ["M9", 175.684, 85.420], ["M9", 175.684, 93.420], ["M9", 175.684, 101.420], ["M9", 185.684, 85.420], ["M9", 185.684, 93.420], ["M9", 185.684, 101.420], ["M9", 175.684, 185.420], ["M9", 175.684, 193.420], ["M9", 175.684, 201.420], ["M9", 185.684, 185.420], ["M9", 185.684, 193.420], ["M9", 185.684, 201.420], ["M9", 225.684, 35.420], ["M9", 225.684, 43.420], ["M9", 225.684, 51.420], ["M9", 235.684, 35.420], ["M9", 235.684, 43.420], ["M9", 235.684, 51.420], ["M9", 225.684, 135.420], ["M9", 225.684, 143.420], ["M9", 225.684, 151.420], ["M9", 235.684, 135.420], ["M9", 235.684, 143.420], ["M9", 235.684, 151.420], ["M9", 225.684, 235.420], ["M9", 225.684, 243.420], ["M9", 225.684, 251.420], ["M9", 235.684, 235.420], ["M9", 235.684, 243.420], ["M9", 235.684, 251.420], ["M9", 275.684, 85.420], ["M9", 275.684, 93.420], ["M9", 275.684, 101.420], ["M9", 285.684, 85.420], ["M9", 285.684, 93.420], ["M9", 285.684, 101.420], ["M9", 275.684, 185.420], ["M9", 275.684, 193.420], ["M9", 275.684, 201.420], ["M9", 285.684, 185.420], ["M9", 285.684, 193.420], ["M9", 285.684, 201.420], ["M9", 325.684, 35.420], ["M9", 325.684, 43.420], ["M9", 325.684, 51.420], ["M9", 335.684, 35.420], ["M9", 335.684, 43.420], ["M9", 335.684, 51.420], ["M9", 325.684, 135.420], ["M9", 325.684, 143.420], ["M9", 325.684, 151.420], ["M9", 335.684, 135.420], ["M9", 335.684, 143.420], ["M9", 335.684, 151.420], ["M9", 325.684, 235.420], ["M9", 325.684, 243.420], ["M9", 325.684, 251.420], ["M9", 335.684, 235.420], ["M9", 335.684, 243.420], ["M9", 335.684, 251.420], ["M9", 375.684, 85.420], ["M9", 375.684, 93.420], ["M9", 375.684, 101.420], ["M9", 385.684, 85.420], ["M9", 385.684, 93.420], ["M9", 385.684, 101.420], ["M9", 375.684, 185.420], ["M9", 375.684, 193.420], ["M9", 375.684, 201.420], ["M9", 385.684, 185.420], ["M9", 385.684, 193.420], ["M9", 385.684, 201.420], ["M9", 425.684, 35.420], ["M9", 425.684, 43.420], ["M9", 425.684, 51.420], ["M9", 435.684, 35.420], ["M9", 435.684, 43.420], ["M9", 435.684, 51.420], ["M9", 425.684, 135.420], ["M9", 425.684, 143.420], ["M9", 425.684, 151.420], ["M9", 435.684, 135.420], ["M9", 435.684, 143.420], ["M9", 435.684, 151.420], ["M9", 425.684, 235.420], ["M9", 425.684, 243.420], ["M9", 425.684, 251.420], ["M9", 435.684, 235.420], ["M9", 435.684, 243.420], ["M9", 435.684, 251.420], ["M9", 475.684, 85.420], ["M9", 475.684, 93.420], ["M9", 475.684, 101.420], ["M9", 485.684, 85.420], ["M9", 485.684, 93.420], ["M9", 485.684, 101.420], ["M9", 475.684, 185.420], ["M9", 475.684, 193.420], ["M9", 475.684, 201.420], ["M9", 485.684, 185.420], ["M9", 485.684, 193.420], ["M9", 485.684, 201.420], ["M9", 525.684, 35.420], ["M9", 525.684, 43.420], ["M9", 525.684, 51.420], ["M9", 535.684, 35.420], ["M9", 535.684, 43.420], ["M9", 535.684, 51.420], ["M9", 525.684, 135.420], ["M9", 525.684, 143.420], ["M9", 525.684, 151.420], ["M9", 535.684, 135.420], ["M9", 535.684, 143.420], ["M9", 535.684, 151.420], ["M9", 525.684, 235.420], ["M9", 525.684, 243.420], ["M9", 525.684, 251.420], ["M9", 535.684, 235.420], ["M9", 535.684, 243.420], ["M9", 535.684, 251.420], ["M9", 575.684, 85.420], ["M9", 575.684, 93.420], ["M9", 575.684, 101.420], ["M9", 585.684, 85.420], ["M9", 585.684, 93.420], ["M9", 585.684, 101.420], ["M9", 575.684, 185.420], ["M9", 575.684, 193.420], ["M9", 575.684, 201.420], ["M9", 585.684, 185.420], ["M9", 585.684, 193.420], ["M9", 585.684, 201.420], ["M9", 625.684, 35.420], ["M9", 625.684, 43.420], ["M9", 625.684, 51.420], ["M9", 635.684, 35.420], ["M9", 635.684, 43.420], ["M9", 635.684, 51.420], ["M9", 625.684, 135.420], ["M9", 625.684, 143.420], ["M9", 625.684, 151.420], ["M9", 635.684, 135.420], ["M9", 635.684, 143.420], ["M9", 635.684, 151.420], ["M9", 625.684, 235.420], ["M9", 625.684, 243.420], ["M9", 625.684, 251.420], ["M9", 635.684, 235.420], ["M9", 635.684, 243.420], ["M9", 635.684, 251.420], ["M9", 675.684, 85.420], ["M9", 675.684, 93.420], ["M9", 675.684, 101.420], ["M9", 685.684, 85.420], ["M9", 685.684, 93.420], ["M9", 685.684, 101.420], ["M9", 675.684, 185.420], ["M9", 675.684, 193.420], ["M9", 675.684, 201.420], ["M9", 685.684, 185.420], ["M9", 685.684, 193.420], ["M9", 685.684, 201.420], ["M9", 725.684, 35.420], ["M9", 725.684, 43.420], ["M9", 725.684, 51.420], ["M9", 735.684, 35.420], ["M9", 735.684, 43.420], ["M9", 735.684, 51.420], ["M9", 725.684, 135.420], ["M9", 725.684, 143.420], ["M9", 725.684, 151.420], ["M9", 735.684, 135.420], ["M9", 735.684, 143.420], ["M9", 735.684, 151.420], ["M9", 725.684, 235.420], ["M9", 725.684, 243.420], ["M9", 725.684, 251.420], ["M9", 735.684, 235.420], ["M9", 735.684, 243.420], ["M9", 735.684, 251.420]]
sources.VSS = [["M9", 30.684, 85.420], ["M9", 30.684, 93.420], ["M9", 30.684, 101.420], ["M9", 40.684, 85.420], ["M9", 40.684, 93.420], ["M9", 40.684, 101.420], ["M9", 30.684, 185.420], ["M9", 30.684, 193.420], ["M9", 30.684, 201.420], ["M9", 40.684, 185.420], ["M9", 40.684, 193.420], ["M9", 40.684, 201.420], ["M9", 80.684, 35.420], ["M9", 80.684, 43.420], ["M9", 80.684, 51.420], ["M9", 90.684, 35.420], ["M9", 90.684, 43.420], ["M9", 90.684, 51.420], ["M9", 80.684, 135.420], ["M9", 80.684, 143.420], ["M9", 80.684, 151.420], ["M9", 90.684, 135.420], ["M9", 90.684, 143.420], ["M9", 90.684, 151.420], ["M9", 80.684, 235.420], ["M9", 80.684, 243.420], ["M9", 80.684, 251.420], ["M9", 90.684, 235.420], ["M9", 90.684, 243.420], ["M9", 90.684, 251.420], ["M9", 130.684, 85.420], ["M9", 130.684, 93.420], ["M9", 130.684, 101.420], ["M9", 140.684, 85.420], ["M9", 140.684, 93.420], ["M9", 140.684, 101.420], ["M9", 130.684, 185.420], ["M9", 130.684, 193.420], ["M9", 130.684, 201.420], ["M9", 140.684, 185.420], ["M9", 140.684, 193.420], ["M9", 140.684, 201.420], ["M9", 180.684, 35.420], ["M9", 180.684, 43.420], ["M9", 180.684, 51.420], ["M9", 190.684, 35.420], ["M9", 190.684, 43.420], ["M9", 190.684, 51.420], ["M9", 180.684, 135.420], ["M9", 180.684, 143.420], ["M9", 180.684, 151.420], ["M9", 190.684, 135.420], ["M9", 190.684, 143.420], ["M9", 190.684, 151.420], ["M9", 180.684, 235.420], ["M9", 180.684, 243.420], ["M9", 180.684, 251.420], ["M9", 190.684, 235.420], ["M9", 190.684, 243.420], ["M9", 190.684, 251.420], ["M9", 230.684, 85.420], ["M9", 230.684, 93.420], ["M9", 230.684, 101.420], ["M9", 240.684, 85.420], ["M9", 240.684, 93.420], ["M9", 240.684, 101.420], ["M9", 230.684, 185.420], ["M9", 230.684, 193.420], ["M9", 230.684, 201.420], ["M9", 240.684, 185.420], ["M9", 240.684, 193.420], ["M9", 240.684, 201.420], ["M9", 280.684, 35.420], ["M9", 280.684, 43.420], ["M9", 280.684, 51.420], ["M9", 290.684, 35.420], ["M9", 290.684, 43.420], ["M9", 290.684, 51.420], ["M9", 280.684, 135.420], ["M9", 280.684, 143.420], ["M9", 280.684, 151.420], ["M9", 290.684, 135.420], ["M9", 290.684, 143.420], ["M9", 290.684, 151.420], ["M9", 280.684, 235.420], ["M9", 280.684, 243.420], ["M9", 280.684, 251.420], ["M9", 290.684, 235.420], ["M9", 290.684, 243.420], ["M9", 290.684, 251.420], ["M9", 330.684, 85.420], ["M9", 330.684, 93.420], ["M9", 330.684, 101.420], ["M9", 340.684, 85.420], ["M9", 340.684, 93.420], ["M9", 340.684, 101.420], ["M9", 330.684, 185.420], ["M9", 330.684, 193.420], ["M9", 330.684, 201.420], ["M9", 340.684, 185.420], ["M9", 340.684, 193.420], ["M9", 340.684, 201.420], ["M9", 380.684, 35.420], ["M9", 380.684, 43.420], ["M9", 380.684, 51.420], ["M9", 390.684, 35.420], ["M9", 390.684, 43.420], ["M9", 390.684, 51.420], ["M9", 380.684, 135.420], ["M9", 380.684, 143.420], ["M9", 380.684, 151.420], ["M9", 390.684, 135.420], ["M9", 390.684, 143.420], ["M9", 390.684, 151.420], ["M9", 380.684, 235.420], ["M9", 380.684, 243.420], ["M9", 380.684, 251.420], ["M9", 390.684, 235.420], ["M9", 390.684, 243.420], ["M9", 390.684, 251.420], ["M9", 430.684, 85.420], ["M9", 430.684, 93.420], ["M9", 430.684, 101.420], ["M9", 440.684, 85.420], ["M9", 440.684, 93.420], ["M9", 440.684, 101.420], ["M9", 430.684, 185.420], ["M9", 430.684, 193.420], ["M9", 430.684, 201.420], ["M9", 440.684, 185.420], ["M9", 440.684, 193.420], ["M9", 440.684, 201.420], ["M9", 480.684, 35.420], ["M9", 480.684, 43.420], ["M9", 480.684, 51.420], ["M9", 490.684, 35.420], ["M9", 490.684, 43.420], ["M9", 490.684, 51.420], ["M9", 480.684, 135.420], ["M9", 480.684, 143.420], ["M9", 480.684, 151.420], ["M9", 490.684, 135.420], ["M9", 490.684, 143.420], ["M9", 490.684, 151.420], ["M9", 480.684, 235.420], ["M9", 480.684, 243.420], ["M9", 480.684, 251.420], ["M9", 490.684, 235.420], ["M9", 490.684, 243.420], ["M9", 490.684, 251.420], ["M9", 530.684, 85.420], ["M9", 530.684, 93.420], ["M9", 530.684, 101.420], ["M9", 540.684, 85.420], ["M9", 540.684, 93.420], ["M9", 540.684, 101.420], ["M9", 530.684, 185.420], ["M9", 530.684, 193.420], ["M9", 530.684, 201.420], ["M9", 540.684, 185.420], ["M9", 540.684, 193.420], ["M9", 540.684, 201.420], ["M9", 580.684, 35.420], ["M9", 580.684, 43.420], ["M9", 580.684, 51.420], ["M9", 590.684, 35.420], ["M9", 590.684, 43.420], ["M9", 590.684, 51.420], ["M9", 580.684, 135.420], ["M9", 580.684, 143.420], ["M9", 580.684, 151.420], ["M9", 590.684, 135.420], ["M9", 590.684, 143.420], ["M9", 590.684, 151.420], ["M9", 580.684, 235.420], ["M9", 580.684, 243.420], ["M9", 580.684, 251.420], ["M9", 590.684, 235.420], ["M9", 590.684, 243.420], ["M9", 590.684, 251.420], ["M9", 630.684, 85.420], ["M9", 630.684, 93.420], ["M9", 630.684, 101.420], ["M9", 640.684, 85.420], ["M9", 640.684, 93.420], ["M9", 640.684, 101.420], ["M9", 630.684, 185.420], ["M9", 630.684, 193.420], ["M9", 630.684, 201.420], ["M9", 640.684, 185.420], ["M9", 640.684, 193.420], ["M9", 640.684, 201.420], ["M9", 680.684, 35.420], ["M9", 680.684, 43.420], ["M9", 680.684, 51.420], ["M9", 690.684, 35.420], ["M9", 690.684, 43.420], ["M9", 690.684, 51.420], ["M9", 680.684, 135.420], ["M9", 680.684, 143.420], ["M9", 680.684, 151.420], ["M9", 690.684, 135.420], ["M9", 690.684, 143.420], ["M9", 690.684, 151.420], ["M9", 680.684, 235.420], ["M9", 680.684, 243.420], ["M9", 680.684, 251.420], ["M9", 690.684, 235.420], ["M9", 690.684, 243.420], ["M9", 690.684, 251.420], ["M9", 730.684, 85.420], ["M9", 730.684, 93.420], ["M9", 730.684, 101.420], ["M9", 740.684, 85.420], ["M9", 740.684, 93.420], ["M9", 740.684, 101.420], ["M9", 730.684, 185.420], ["M9", 730.684, 193.420], ["M9", 730.684, 201.420], ["M9", 740.684, 185.420], ["M9", 740.684, 193.420], ["M9", 740.684, 201.420]]
