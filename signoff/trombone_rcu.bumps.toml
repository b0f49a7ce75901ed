# Supply bumps of trombone_rcu, written by flow/trombone_rcu/bumps.tcl
# for a die of 766.368 x 255.42 um. Do not edit.

[power]
sources.VDD = [["M9", 38.080, 28.080], ["M9", 38.080, 36.080], ["M9", 38.080, 44.080], ["M9", 38.080, 78.080], ["M9", 38.080, 86.080], ["M9", 38.080, 94.080], ["M9", 38.080, 128.080], ["M9", 38.080, 136.080], ["M9", 38.080, 144.080], ["M9", 38.080, 178.080], ["M9", 38.080, 186.080], ["M9", 38.080, 194.080], ["M9", 38.080, 228.080], ["M9", 38.080, 236.080], ["M9", 38.080, 244.080], ["M9", 88.080, 28.080], ["M9", 88.080, 36.080], ["M9", 88.080, 44.080], ["M9", 88.080, 78.080], ["M9", 88.080, 86.080], ["M9", 88.080, 94.080], ["M9", 88.080, 128.080], ["M9", 88.080, 136.080], ["M9", 88.080, 144.080], ["M9", 88.080, 178.080], ["M9", 88.080, 186.080], ["M9", 88.080, 194.080], ["M9", 88.080, 228.080], ["M9", 88.080, 236.080], ["M9", 88.080, 244.080], ["M9", 138.080, 28.080], ["M9", 138.080, 36.080], ["M9", 138.080, 44.080], ["M9", 138.080, 78.080], ["M9", 138.080, 86.080], ["M9", 138.080, 94.080], ["M9", 138.080, 128.080], ["M9", 138.080, 136.080], ["M9", 138.080, 144.080], ["M9", 138.080, 178.080], ["M9", 138.080, 186.080], ["M9", 138.080, 194.080], ["M9", 138.080, 228.080], ["M9", 138.080, 236.080], ["M9", 138.080, 244.080], ["M9", 188.080, 28.080], ["M9", 188.080, 36.080], ["M9", 188.080, 44.080], ["M9", 188.080, 78.080], ["M9", 188.080, 86.080], ["M9", 188.080, 94.080], ["M9", 188.080, 128.080], ["M9", 188.080, 136.080], ["M9", 188.080, 144.080], ["M9", 188.080, 178.080], ["M9", 188.080, 186.080], ["M9", 188.080, 194.080], ["M9", 188.080, 228.080], ["M9", 188.080, 236.080], ["M9", 188.080, 244.080], ["M9", 238.080, 28.080], ["M9", 238.080, 36.080], ["M9", 238.080, 44.080], ["M9", 238.080, 78.080], ["M9", 238.080, 86.080], ["M9", 238.080, 94.080], ["M9", 238.080, 128.080], ["M9", 238.080, 136.080], ["M9", 238.080, 144.080], ["M9", 238.080, 178.080], ["M9", 238.080, 186.080], ["M9", 238.080, 194.080], ["M9", 238.080, 228.080], ["M9", 238.080, 236.080], ["M9", 238.080, 244.080], ["M9", 288.080, 28.080], ["M9", 288.080, 36.080], ["M9", 288.080, 44.080], ["M9", 288.080, 78.080], ["M9", 288.080, 86.080], ["M9", 288.080, 94.080], ["M9", 288.080, 128.080], ["M9", 288.080, 136.080], ["M9", 288.080, 144.080], ["M9", 288.080, 178.080], ["M9", 288.080, 186.080], ["M9", 288.080, 194.080], ["M9", 288.080, 228.080], ["M9", 288.080, 236.080], ["M9", 288.080, 244.080], ["M9", 338.080, 28.080], ["M9", 338.080, 36.080], ["M9", 338.080, 44.080], ["M9", 338.080, 78.080], ["M9", 338.080, 86.080], ["M9", 338.080, 94.080], ["M9", 338.080, 128.080], ["M9", 338.080, 136.080], ["M9", 338.080, 144.080], ["M9", 338.080, 178.080], ["M9", 338.080, 186.080], ["M9", 338.080, 194.080], ["M9", 338.080, 228.080], ["M9", 338.080, 236.080], ["M9", 338.080, 244.080], ["M9", 388.080, 28.080], ["M9", 388.080, 36.080], ["M9", 388.080, 44.080], ["M9", 388.080, 78.080], ["M9", 388.080, 86.080], ["M9", 388.080, 94.080], ["M9", 388.080, 128.080], ["M9", 388.080, 136.080], ["M9", 388.080, 144.080], ["M9", 388.080, 178.080], ["M9", 388.080, 186.080], ["M9", 388.080, 194.080], ["M9", 388.080, 228.080], ["M9", 388.080, 236.080], ["M9", 388.080, 244.080], ["M9", 438.080, 28.080], ["M9", 438.080, 36.080], ["M9", 438.080, 44.080], ["M9", 438.080, 78.080], ["M9", 438.080, 86.080], ["M9", 438.080, 94.080], ["M9", 438.080, 128.080], ["M9", 438.080, 136.080], ["M9", 438.080, 144.080], ["M9", 438.080, 178.080], ["M9", 438.080, 186.080], ["M9", 438.080, 194.080], ["M9", 438.080, 228.080], ["M9", 438.080, 236.080], ["M9", 438.080, 244.080], ["M9", 488.080, 28.080], ["M9", 488.080, 36.080], ["M9", 488.080, 44.080], ["M9", 488.080, 78.080], ["M9", 488.080, 86.080], ["M9", 488.080, 94.080], ["M9", 488.080, 128.080], ["M9", 488.080, 136.080], ["M9", 488.080, 144.080], ["M9", 488.080, 178.080], ["M9", 488.080, 186.080], ["M9", 488.080, 194.080], ["M9", 488.080, 228.080], ["M9", 488.080, 236.080], ["M9", 488.080, 244.080], ["M9", 538.080, 28.080], ["M9", 538.080, 36.080], ["M9", 538.080, 44.080], ["M9", 538.080, 78.080], ["M9", 538.080, 86.080], ["M9", 538.080, 94.080], ["M9", 538.080, 128.080], ["M9", 538.080, 136.080], ["M9", 538.080, 144.080], ["M9", 538.080, 178.080], ["M9", 538.080, 186.080], ["M9", 538.080, 194.080], ["M9", 538.080, 228.080], ["M9", 538.080, 236.080], ["M9", 538.080, 244.080], ["M9", 588.080, 28.080], ["M9", 588.080, 36.080], ["M9", 588.080, 44.080], ["M9", 588.080, 78.080], ["M9", 588.080, 86.080], ["M9", 588.080, 94.080], ["M9", 588.080, 128.080], ["M9", 588.080, 136.080], ["M9", 588.080, 144.080], ["M9", 588.080, 178.080], ["M9", 588.080, 186.080], ["M9", 588.080, 194.080], ["M9", 588.080, 228.080], ["M9", 588.080, 236.080], ["M9", 588.080, 244.080], ["M9", 638.080, 28.080], ["M9", 638.080, 36.080], ["M9", 638.080, 44.080], ["M9", 638.080, 78.080], ["M9", 638.080, 86.080], ["M9", 638.080, 94.080], ["M9", 638.080, 128.080], ["M9", 638.080, 136.080], ["M9", 638.080, 144.080], ["M9", 638.080, 178.080], ["M9", 638.080, 186.080], ["M9", 638.080, 194.080], ["M9", 638.080, 228.080], ["M9", 638.080, 236.080], ["M9", 638.080, 244.080], ["M9", 688.080, 28.080], ["M9", 688.080, 36.080], ["M9", 688.080, 44.080], ["M9", 688.080, 78.080], ["M9", 688.080, 86.080], ["M9", 688.080, 94.080], ["M9", 688.080, 128.080], ["M9", 688.080, 136.080], ["M9", 688.080, 144.080], ["M9", 688.080, 178.080], ["M9", 688.080, 186.080], ["M9", 688.080, 194.080], ["M9", 688.080, 228.080], ["M9", 688.080, 236.080], ["M9", 688.080, 244.080], ["M9", 738.080, 28.080], ["M9", 738.080, 36.080], ["M9", 738.080, 44.080], ["M9", 738.080, 78.080], ["M9", 738.080, 86.080], ["M9", 738.080, 94.080], ["M9", 738.080, 128.080], ["M9", 738.080, 136.080], ["M9", 738.080, 144.080], ["M9", 738.080, 178.080], ["M9", 738.080, 186.080], ["M9", 738.080, 194.080], ["M9", 738.080, 228.080], ["M9", 738.080, 236.080], ["M9", 738.080, 244.080]]
sources.VSS = [["M9", 13.080, 3.080], ["M9", 13.080, 11.080], ["M9", 13.080, 19.080], ["M9", 13.080, 53.080], ["M9", 13.080, 61.080], ["M9", 13.080, 69.080], ["M9", 13.080, 103.080], ["M9", 13.080, 111.080], ["M9", 13.080, 119.080], ["M9", 13.080, 153.080], ["M9", 13.080, 161.080], ["M9", 13.080, 169.080], ["M9", 13.080, 203.080], ["M9", 13.080, 211.080], ["M9", 13.080, 219.080], ["M9", 63.080, 3.080], ["M9", 63.080, 11.080], ["M9", 63.080, 19.080], ["M9", 63.080, 53.080], ["M9", 63.080, 61.080], ["M9", 63.080, 69.080], ["M9", 63.080, 103.080], ["M9", 63.080, 111.080], ["M9", 63.080, 119.080], ["M9", 63.080, 153.080], ["M9", 63.080, 161.080], ["M9", 63.080, 169.080], ["M9", 63.080, 203.080], ["M9", 63.080, 211.080], ["M9", 63.080, 219.080], ["M9", 113.080, 3.080], ["M9", 113.080, 11.080], ["M9", 113.080, 19.080], ["M9", 113.080, 53.080], ["M9", 113.080, 61.080], ["M9", 113.080, 69.080], ["M9", 113.080, 103.080], ["M9", 113.080, 111.080], ["M9", 113.080, 119.080], ["M9", 113.080, 153.080], ["M9", 113.080, 161.080], ["M9", 113.080, 169.080], ["M9", 113.080, 203.080], ["M9", 113.080, 211.080], ["M9", 113.080, 219.080], ["M9", 163.080, 3.080], ["M9", 163.080, 11.080], ["M9", 163.080, 19.080], ["M9", 163.080, 53.080], ["M9", 163.080, 61.080], ["M9", 163.080, 69.080], ["M9", 163.080, 103.080], ["M9", 163.080, 111.080], ["M9", 163.080, 119.080], ["M9", 163.080, 153.080], ["M9", 163.080, 161.080], ["M9", 163.080, 169.080], ["M9", 163.080, 203.080], ["M9", 163.080, 211.080], ["M9", 163.080, 219.080], ["M9", 213.080, 3.080], ["M9", 213.080, 11.080], ["M9", 213.080, 19.080], ["M9", 213.080, 53.080], ["M9", 213.080, 61.080], ["M9", 213.080, 69.080], ["M9", 213.080, 103.080], ["M9", 213.080, 111.080], ["M9", 213.080, 119.080], ["M9", 213.080, 153.080], ["M9", 213.080, 161.080], ["M9", 213.080, 169.080], ["M9", 213.080, 203.080], ["M9", 213.080, 211.080], ["M9", 213.080, 219.080], ["M9", 263.080, 3.080], ["M9", 263.080, 11.080], ["M9", 263.080, 19.080], ["M9", 263.080, 53.080], ["M9", 263.080, 61.080], ["M9", 263.080, 69.080], ["M9", 263.080, 103.080], ["M9", 263.080, 111.080], ["M9", 263.080, 119.080], ["M9", 263.080, 153.080], ["M9", 263.080, 161.080], ["M9", 263.080, 169.080], ["M9", 263.080, 203.080], ["M9", 263.080, 211.080], ["M9", 263.080, 219.080], ["M9", 313.080, 3.080], ["M9", 313.080, 11.080], ["M9", 313.080, 19.080], ["M9", 313.080, 53.080], ["M9", 313.080, 61.080], ["M9", 313.080, 69.080], ["M9", 313.080, 103.080], ["M9", 313.080, 111.080], ["M9", 313.080, 119.080], ["M9", 313.080, 153.080], ["M9", 313.080, 161.080], ["M9", 313.080, 169.080], ["M9", 313.080, 203.080], ["M9", 313.080, 211.080], ["M9", 313.080, 219.080], ["M9", 363.080, 3.080], ["M9", 363.080, 11.080], ["M9", 363.080, 19.080], ["M9", 363.080, 53.080], ["M9", 363.080, 61.080], ["M9", 363.080, 69.080], ["M9", 363.080, 103.080], ["M9", 363.080, 111.080], ["M9", 363.080, 119.080], ["M9", 363.080, 153.080], ["M9", 363.080, 161.080], ["M9", 363.080, 169.080], ["M9", 363.080, 203.080], ["M9", 363.080, 211.080], ["M9", 363.080, 219.080], ["M9", 413.080, 3.080], ["M9", 413.080, 11.080], ["M9", 413.080, 19.080], ["M9", 413.080, 53.080], ["M9", 413.080, 61.080], ["M9", 413.080, 69.080], ["M9", 413.080, 103.080], ["M9", 413.080, 111.080], ["M9", 413.080, 119.080], ["M9", 413.080, 153.080], ["M9", 413.080, 161.080], ["M9", 413.080, 169.080], ["M9", 413.080, 203.080], ["M9", 413.080, 211.080], ["M9", 413.080, 219.080], ["M9", 463.080, 3.080], ["M9", 463.080, 11.080], ["M9", 463.080, 19.080], ["M9", 463.080, 53.080], ["M9", 463.080, 61.080], ["M9", 463.080, 69.080], ["M9", 463.080, 103.080], ["M9", 463.080, 111.080], ["M9", 463.080, 119.080], ["M9", 463.080, 153.080], ["M9", 463.080, 161.080], ["M9", 463.080, 169.080], ["M9", 463.080, 203.080], ["M9", 463.080, 211.080], ["M9", 463.080, 219.080], ["M9", 513.080, 3.080], ["M9", 513.080, 11.080], ["M9", 513.080, 19.080], ["M9", 513.080, 53.080], ["M9", 513.080, 61.080], ["M9", 513.080, 69.080], ["M9", 513.080, 103.080], ["M9", 513.080, 111.080], ["M9", 513.080, 119.080], ["M9", 513.080, 153.080], ["M9", 513.080, 161.080], ["M9", 513.080, 169.080], ["M9", 513.080, 203.080], ["M9", 513.080, 211.080], ["M9", 513.080, 219.080], ["M9", 563.080, 3.080], ["M9", 563.080, 11.080], ["M9", 563.080, 19.080], ["M9", 563.080, 53.080], ["M9", 563.080, 61.080], ["M9", 563.080, 69.080], ["M9", 563.080, 103.080], ["M9", 563.080, 111.080], ["M9", 563.080, 119.080], ["M9", 563.080, 153.080], ["M9", 563.080, 161.080], ["M9", 563.080, 169.080], ["M9", 563.080, 203.080], ["M9", 563.080, 211.080], ["M9", 563.080, 219.080], ["M9", 613.080, 3.080], ["M9", 613.080, 11.080], ["M9", 613.080, 19.080], ["M9", 613.080, 53.080], ["M9", 613.080, 61.080], ["M9", 613.080, 69.080], ["M9", 613.080, 103.080], ["M9", 613.080, 111.080], ["M9", 613.080, 119.080], ["M9", 613.080, 153.080], ["M9", 613.080, 161.080], ["M9", 613.080, 169.080], ["M9", 613.080, 203.080], ["M9", 613.080, 211.080], ["M9", 613.080, 219.080], ["M9", 663.080, 3.080], ["M9", 663.080, 11.080], ["M9", 663.080, 19.080], ["M9", 663.080, 53.080], ["M9", 663.080, 61.080], ["M9", 663.080, 69.080], ["M9", 663.080, 103.080], ["M9", 663.080, 111.080], ["M9", 663.080, 119.080], ["M9", 663.080, 153.080], ["M9", 663.080, 161.080], ["M9", 663.080, 169.080], ["M9", 663.080, 203.080], ["M9", 663.080, 211.080], ["M9", 663.080, 219.080], ["M9", 713.080, 3.080], ["M9", 713.080, 11.080], ["M9", 713.080, 19.080], ["M9", 713.080, 53.080], ["M9", 713.080, 61.080], ["M9", 713.080, 69.080], ["M9", 713.080, 103.080], ["M9", 713.080, 111.080], ["M9", 713.080, 119.080], ["M9", 713.080, 153.080], ["M9", 713.080, 161.080], ["M9", 713.080, 169.080], ["M9", 713.080, 203.080], ["M9", 713.080, 211.080], ["M9", 713.080, 219.080]]
