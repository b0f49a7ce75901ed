# Supply bumps of trombone_rcu, written by flow/trombone_rcu/bumps.tcl
# from flow/trombone_rcu/bump_table.txt for a die of 766.368 x 255.42 um. Do not edit.

[power]
sources.VDD = [["M9", 25.684, 19.710], ["M9", 25.684, 27.710], ["M9", 25.684, 35.710], ["M9", 35.684, 19.710], ["M9", 35.684, 27.710], ["M9", 35.684, 35.710], ["M9", 25.684, 119.710], ["M9", 25.684, 127.710], ["M9", 25.684, 135.710], ["M9", 35.684, 119.710], ["M9", 35.684, 127.710], ["M9", 35.684, 135.710], ["M9", 25.684, 219.710], ["M9", 25.684, 227.710], ["M9", 25.684, 235.710], ["M9", 35.684, 219.710], ["M9", 35.684, 227.710], ["M9", 35.684, 235.710], ["M9", 75.684, 69.710], ["M9", 75.684, 77.710], ["M9", 75.684, 85.710], ["M9", 85.684, 69.710], ["M9", 85.684, 77.710], ["M9", 85.684, 85.710], ["M9", 75.684, 169.710], ["M9", 75.684, 177.710], ["M9", 75.684, 185.710], ["M9", 85.684, 169.710], ["M9", 85.684, 177.710], ["M9", 85.684, 185.710], ["M9", 125.684, 19.710], ["M9", 125.684, 27.710], ["M9", 125.684, 35.710], ["M9", 135.684, 19.710], ["M9", 135.684, 27.710], ["M9", 135.684, 35.710], ["M9", 125.684, 119.710], ["M9", 125.684, 127.710], ["M9", 125.684, 135.710], ["M9", 135.684, 119.710], ["M9", 135.684, 127.710], ["M9", 135.684, 135.710], ["M9", 125.684, 219.710], ["M9", 125.684, 227.710], ["M9", 125.684, 235.710], ["M9", 135.684, 219.710], ["M9", 135.684, 227.710], ["M9", 135.684, 235.710], ["M9", 175.684, 69.710], ["M9", 175.684, 77.710], ["M9", 175.684, 85.710], ["M9", 185.684, 69.710], ["M9", 185.684, 77.710], ["M9", 185.684, 85.710], ["M9", 175.684, 169.710], ["M9", 175.684, 177.710], ["M9", 175.684, 185.710], ["M9", 185.684, 169.710], ["M9", 185.684, 177.710], ["M9", 185.684, 185.710], ["M9", 225.684, 19.710], ["M9", 225.684, 27.710], ["M9", 225.684, 35.710], ["M9", 235.684, 19.710], ["M9", 235.684, 27.710], ["M9", 235.684, 35.710], ["M9", 225.684, 119.710], ["M9", 225.684, 127.710], ["M9", 225.684, 135.710], ["M9", 235.684, 119.710], ["M9", 235.684, 127.710], ["M9", 235.684, 135.710], ["M9", 225.684, 219.710], ["M9", 225.684, 227.710], ["M9", 225.684, 235.710], ["M9", 235.684, 219.710], ["M9", 235.684, 227.710], ["M9", 235.684, 235.710], ["M9", 275.684, 69.710], ["M9", 275.684, 77.710], ["M9", 275.684, 85.710], ["M9", 285.684, 69.710], ["M9", 285.684, 77.710], ["M9", 285.684, 85.710], ["M9", 275.684, 169.710], ["M9", 275.684, 177.710], ["M9", 275.684, 185.710], ["M9", 285.684, 169.710], ["M9", 285.684, 177.710], ["M9", 285.684, 185.710], ["M9", 325.684, 19.710], ["M9", 325.684, 27.710], ["M9", 325.684, 35.710], ["M9", 335.684, 19.710], ["M9", 335.684, 27.710], ["M9", 335.684, 35.710], ["M9", 325.684, 119.710], ["M9", 325.684, 127.710], ["M9", 325.684, 135.710], ["M9", 335.684, 119.710], ["M9", 335.684, 127.710], ["M9", 335.684, 135.710], ["M9", 325.684, 219.710], ["M9", 325.684, 227.710], ["M9", 325.684, 235.710], ["M9", 335.684, 219.710], ["M9", 335.684, 227.710], ["M9", 335.684, 235.710], ["M9", 375.684, 69.710], ["M9", 375.684, 77.710], ["M9", 375.684, 85.710], ["M9", 385.684, 69.710], ["M9", 385.684, 77.710], ["M9", 385.684, 85.710], ["M9", 375.684, 169.710], ["M9", 375.684, 177.710], ["M9", 375.684, 185.710], ["M9", 385.684, 169.710], ["M9", 385.684, 177.710], ["M9", 385.684, 185.710], ["M9", 425.684, 19.710], ["M9", 425.684, 27.710], ["M9", 425.684, 35.710], ["M9", 435.684, 19.710], ["M9", 435.684, 27.710], ["M9", 435.684, 35.710], ["M9", 425.684, 119.710], ["M9", 425.684, 127.710], ["M9", 425.684, 135.710], ["M9", 435.684, 119.710], ["M9", 435.684, 127.710], ["M9", 435.684, 135.710], ["M9", 425.684, 219.710], ["M9", 425.684, 227.710], ["M9", 425.684, 235.710], ["M9", 435.684, 219.710], ["M9", 435.684, 227.710], ["M9", 435.684, 235.710], ["M9", 475.684, 69.710], ["M9", 475.684, 77.710], ["M9", 475.684, 85.710], ["M9", 485.684, 69.710], ["M9", 485.684, 77.710], ["M9", 485.684, 85.710], ["M9", 475.684, 169.710], ["M9", 475.684, 177.710], ["M9", 475.684, 185.710], ["M9", 485.684, 169.710], ["M9", 485.684, 177.710], ["M9", 485.684, 185.710], ["M9", 525.684, 19.710], ["M9", 525.684, 27.710], ["M9", 525.684, 35.710], ["M9", 535.684, 19.710], ["M9", 535.684, 27.710], ["M9", 535.684, 35.710], ["M9", 525.684, 119.710], ["M9", 525.684, 127.710], ["M9", 525.684, 135.710], ["M9", 535.684, 119.710], ["M9", 535.684, 127.710], ["M9", 535.684, 135.710], ["M9", 525.684, 219.710], ["M9", 525.684, 227.710], ["M9", 525.684, 235.710], ["M9", 535.684, 219.710], ["M9", 535.684, 227.710], ["M9", 535.684, 235.710], ["M9", 575.684, 69.710], ["M9", 575.684, 77.710], ["M9", 575.684, 85.710], ["M9", 585.684, 69.710], ["M9", 585.684, 77.710], ["M9", 585.684, 85.710], ["M9", 575.684, 169.710], ["M9", 575.684, 177.710], ["M9", 575.684, 185.710], ["M9", 585.684, 169.710], ["M9", 585.684, 177.710], ["M9", 585.684, 185.710], ["M9", 625.684, 19.710], ["M9", 625.684, 27.710], ["M9", 625.684, 35.710], ["M9", 635.684, 19.710], ["M9", 635.684, 27.710], ["M9", 635.684, 35.710], ["M9", 625.684, 119.710], ["M9", 625.684, 127.710], ["M9", 625.684, 135.710], ["M9", 635.684, 119.710], ["M9", 635.684, 127.710], ["M9", 635.684, 135.710], ["M9", 625.684, 219.710], ["M9", 625.684, 227.710], ["M9", 625.684, 235.710], ["M9", 635.684, 219.710], ["M9", 635.684, 227.710], ["M9", 635.684, 235.710], ["M9", 675.684, 69.710], ["M9", 675.684, 77.710], ["M9", 675.684, 85.710], ["M9", 685.684, 69.710], ["M9", 685.684, 77.710], ["M9", 685.684, 85.710], ["M9", 675.684, 169.710], ["M9", 675.684, 177.710], ["M9", 675.684, 185.710], ["M9", 685.684, 169.710], ["M9", 685.684, 177.710], ["M9", 685.684, 185.710], ["M9", 725.684, 19.710], ["M9", 725.684, 27.710], ["M9", 725.684, 35.710], ["M9", 735.684, 19.710], ["M9", 735.684, 27.710], ["M9", 735.684, 35.710], ["M9", 725.684, 119.710], ["M9", 725.684, 127.710], ["M9", 725.684, 135.710], ["M9", 735.684, 119.710], ["M9", 735.684, 127.710], ["M9", 735.684, 135.710], ["M9", 725.684, 219.710], ["M9", 725.684, 227.710], ["M9", 725.684, 235.710], ["M9", 735.684, 219.710], ["M9", 735.684, 227.710], ["M9", 735.684, 235.710]]
sources.VSS = [["M9", 30.684, 69.710], ["M9", 30.684, 77.710], ["M9", 30.684, 85.710], ["M9", 40.684, 69.710], ["M9", 40.684, 77.710], ["M9", 40.684, 85.710], ["M9", 30.684, 169.710], ["M9", 30.684, 177.710], ["M9", 30.684, 185.710], ["M9", 40.684, 169.710], ["M9", 40.684, 177.710], ["M9", 40.684, 185.710], ["M9", 80.684, 19.710], ["M9", 80.684, 27.710], ["M9", 80.684, 35.710], ["M9", 90.684, 19.710], ["M9", 90.684, 27.710], ["M9", 90.684, 35.710], ["M9", 80.684, 119.710], ["M9", 80.684, 127.710], ["M9", 80.684, 135.710], ["M9", 90.684, 119.710], ["M9", 90.684, 127.710], ["M9", 90.684, 135.710], ["M9", 80.684, 219.710], ["M9", 80.684, 227.710], ["M9", 80.684, 235.710], ["M9", 90.684, 219.710], ["M9", 90.684, 227.710], ["M9", 90.684, 235.710], ["M9", 130.684, 69.710], ["M9", 130.684, 77.710], ["M9", 130.684, 85.710], ["M9", 140.684, 69.710], ["M9", 140.684, 77.710], ["M9", 140.684, 85.710], ["M9", 130.684, 169.710], ["M9", 130.684, 177.710], ["M9", 130.684, 185.710], ["M9", 140.684, 169.710], ["M9", 140.684, 177.710], ["M9", 140.684, 185.710], ["M9", 180.684, 19.710], ["M9", 180.684, 27.710], ["M9", 180.684, 35.710], ["M9", 190.684, 19.710], ["M9", 190.684, 27.710], ["M9", 190.684, 35.710], ["M9", 180.684, 119.710], ["M9", 180.684, 127.710], ["M9", 180.684, 135.710], ["M9", 190.684, 119.710], ["M9", 190.684, 127.710], ["M9", 190.684, 135.710], ["M9", 180.684, 219.710], ["M9", 180.684, 227.710], ["M9", 180.684, 235.710], ["M9", 190.684, 219.710], ["M9", 190.684, 227.710], ["M9", 190.684, 235.710], ["M9", 230.684, 69.710], ["M9", 230.684, 77.710], ["M9", 230.684, 85.710], ["M9", 240.684, 69.710], ["M9", 240.684, 77.710], ["M9", 240.684, 85.710], ["M9", 230.684, 169.710], ["M9", 230.684, 177.710], ["M9", 230.684, 185.710], ["M9", 240.684, 169.710], ["M9", 240.684, 177.710], ["M9", 240.684, 185.710], ["M9", 280.684, 19.710], ["M9", 280.684, 27.710], ["M9", 280.684, 35.710], ["M9", 290.684, 19.710], ["M9", 290.684, 27.710], ["M9", 290.684, 35.710], ["M9", 280.684, 119.710], ["M9", 280.684, 127.710], ["M9", 280.684, 135.710], ["M9", 290.684, 119.710], ["M9", 290.684, 127.710], ["M9", 290.684, 135.710], ["M9", 280.684, 219.710], ["M9", 280.684, 227.710], ["M9", 280.684, 235.710], ["M9", 290.684, 219.710], ["M9", 290.684, 227.710], ["M9", 290.684, 235.710], ["M9", 330.684, 69.710], ["M9", 330.684, 77.710], ["M9", 330.684, 85.710], ["M9", 340.684, 69.710], ["M9", 340.684, 77.710], ["M9", 340.684, 85.710], ["M9", 330.684, 169.710], ["M9", 330.684, 177.710], ["M9", 330.684, 185.710], ["M9", 340.684, 169.710], ["M9", 340.684, 177.710], ["M9", 340.684, 185.710], ["M9", 380.684, 19.710], ["M9", 380.684, 27.710], ["M9", 380.684, 35.710], ["M9", 390.684, 19.710], ["M9", 390.684, 27.710], ["M9", 390.684, 35.710], ["M9", 380.684, 119.710], ["M9", 380.684, 127.710], ["M9", 380.684, 135.710], ["M9", 390.684, 119.710], ["M9", 390.684, 127.710], ["M9", 390.684, 135.710], ["M9", 380.684, 219.710], ["M9", 380.684, 227.710], ["M9", 380.684, 235.710], ["M9", 390.684, 219.710], ["M9", 390.684, 227.710], ["M9", 390.684, 235.710], ["M9", 430.684, 69.710], ["M9", 430.684, 77.710], ["M9", 430.684, 85.710], ["M9", 440.684, 69.710], ["M9", 440.684, 77.710], ["M9", 440.684, 85.710], ["M9", 430.684, 169.710], ["M9", 430.684, 177.710], ["M9", 430.684, 185.710], ["M9", 440.684, 169.710], ["M9", 440.684, 177.710], ["M9", 440.684, 185.710], ["M9", 480.684, 19.710], ["M9", 480.684, 27.710], ["M9", 480.684, 35.710], ["M9", 490.684, 19.710], ["M9", 490.684, 27.710], ["M9", 490.684, 35.710], ["M9", 480.684, 119.710], ["M9", 480.684, 127.710], ["M9", 480.684, 135.710], ["M9", 490.684, 119.710], ["M9", 490.684, 127.710], ["M9", 490.684, 135.710], ["M9", 480.684, 219.710], ["M9", 480.684, 227.710], ["M9", 480.684, 235.710], ["M9", 490.684, 219.710], ["M9", 490.684, 227.710], ["M9", 490.684, 235.710], ["M9", 530.684, 69.710], ["M9", 530.684, 77.710], ["M9", 530.684, 85.710], ["M9", 540.684, 69.710], ["M9", 540.684, 77.710], ["M9", 540.684, 85.710], ["M9", 530.684, 169.710], ["M9", 530.684, 177.710], ["M9", 530.684, 185.710], ["M9", 540.684, 169.710], ["M9", 540.684, 177.710], ["M9", 540.684, 185.710], ["M9", 580.684, 19.710], ["M9", 580.684, 27.710], ["M9", 580.684, 35.710], ["M9", 590.684, 19.710], ["M9", 590.684, 27.710], ["M9", 590.684, 35.710], ["M9", 580.684, 119.710], ["M9", 580.684, 127.710], ["M9", 580.684, 135.710], ["M9", 590.684, 119.710], ["M9", 590.684, 127.710], ["M9", 590.684, 135.710], ["M9", 580.684, 219.710], ["M9", 580.684, 227.710], ["M9", 580.684, 235.710], ["M9", 590.684, 219.710], ["M9", 590.684, 227.710], ["M9", 590.684, 235.710], ["M9", 630.684, 69.710], ["M9", 630.684, 77.710], ["M9", 630.684, 85.710], ["M9", 640.684, 69.710], ["M9", 640.684, 77.710], ["M9", 640.684, 85.710], ["M9", 630.684, 169.710], ["M9", 630.684, 177.710], ["M9", 630.684, 185.710], ["M9", 640.684, 169.710], ["M9", 640.684, 177.710], ["M9", 640.684, 185.710], ["M9", 680.684, 19.710], ["M9", 680.684, 27.710], ["M9", 680.684, 35.710], ["M9", 690.684, 19.710], ["M9", 690.684, 27.710], ["M9", 690.684, 35.710], ["M9", 680.684, 119.710], ["M9", 680.684, 127.710], ["M9", 680.684, 135.710], ["M9", 690.684, 119.710], ["M9", 690.684, 127.710], ["M9", 690.684, 135.710], ["M9", 680.684, 219.710], ["M9", 680.684, 227.710], ["M9", 680.684, 235.710], ["M9", 690.684, 219.710], ["M9", 690.684, 227.710], ["M9", 690.684, 235.710], ["M9", 730.684, 69.710], ["M9", 730.684, 77.710], ["M9", 730.684, 85.710], ["M9", 740.684, 69.710], ["M9", 740.684, 77.710], ["M9", 740.684, 85.710], ["M9", 730.684, 169.710], ["M9", 730.684, 177.710], ["M9", 730.684, 185.710], ["M9", 740.684, 169.710], ["M9", 740.684, 177.710], ["M9", 740.684, 185.710]]
