# Supply bumps of trombone_rcu, written by flow/trombone_rcu/bumps.tcl
# for a die of 766.368 x 255.42 um. Do not edit.

[power]
sources.VDD = [["M9", 36.080, 28.080], ["M9", 36.080, 36.080], ["M9", 36.080, 44.080], ["M9", 36.080, 78.080], ["M9", 36.080, 86.080], ["M9", 36.080, 94.080], ["M9", 36.080, 128.080], ["M9", 36.080, 136.080], ["M9", 36.080, 144.080], ["M9", 36.080, 178.080], ["M9", 36.080, 186.080], ["M9", 36.080, 194.080], ["M9", 36.080, 228.080], ["M9", 36.080, 236.080], ["M9", 36.080, 244.080], ["M9", 86.080, 28.080], ["M9", 86.080, 36.080], ["M9", 86.080, 44.080], ["M9", 86.080, 78.080], ["M9", 86.080, 86.080], ["M9", 86.080, 94.080], ["M9", 86.080, 128.080], ["M9", 86.080, 136.080], ["M9", 86.080, 144.080], ["M9", 86.080, 178.080], ["M9", 86.080, 186.080], ["M9", 86.080, 194.080], ["M9", 86.080, 228.080], ["M9", 86.080, 236.080], ["M9", 86.080, 244.080], ["M9", 136.080, 28.080], ["M9", 136.080, 36.080], ["M9", 136.080, 44.080], ["M9", 136.080, 78.080], ["M9", 136.080, 86.080], ["M9", 136.080, 94.080], ["M9", 136.080, 128.080], ["M9", 136.080, 136.080], ["M9", 136.080, 144.080], ["M9", 136.080, 178.080], ["M9", 136.080, 186.080], ["M9", 136.080, 194.080], ["M9", 136.080, 228.080], ["M9", 136.080, 236.080], ["M9", 136.080, 244.080], ["M9", 186.080, 28.080], ["M9", 186.080, 36.080], ["M9", 186.080, 44.080], ["M9", 186.080, 78.080], ["M9", 186.080, 86.080], ["M9", 186.080, 94.080], ["M9", 186.080, 128.080], ["M9", 186.080, 136.080], ["M9", 186.080, 144.080], ["M9", 186.080, 178.080], ["M9", 186.080, 186.080], ["M9", 186.080, 194.080], ["M9", 186.080, 228.080], ["M9", 186.080, 236.080], ["M9", 186.080, 244.080], ["M9", 236.080, 28.080], ["M9", 236.080, 36.080], ["M9", 236.080, 44.080], ["M9", 236.080, 78.080], ["M9", 236.080, 86.080], ["M9", 236.080, 94.080], ["M9", 236.080, 128.080], ["M9", 236.080, 136.080], ["M9", 236.080, 144.080], ["M9", 236.080, 178.080], ["M9", 236.080, 186.080], ["M9", 236.080, 194.080], ["M9", 236.080, 228.080], ["M9", 236.080, 236.080], ["M9", 236.080, 244.080], ["M9", 286.080, 28.080], ["M9", 286.080, 36.080], ["M9", 286.080, 44.080], ["M9", 286.080, 78.080], ["M9", 286.080, 86.080], ["M9", 286.080, 94.080], ["M9", 286.080, 128.080], ["M9", 286.080, 136.080], ["M9", 286.080, 144.080], ["M9", 286.080, 178.080], ["M9", 286.080, 186.080], ["M9", 286.080, 194.080], ["M9", 286.080, 228.080], ["M9", 286.080, 236.080], ["M9", 286.080, 244.080], ["M9", 336.080, 28.080], ["M9", 336.080, 36.080], ["M9", 336.080, 44.080], ["M9", 336.080, 78.080], ["M9", 336.080, 86.080], ["M9", 336.080, 94.080], ["M9", 336.080, 128.080], ["M9", 336.080, 136.080], ["M9", 336.080, 144.080], ["M9", 336.080, 178.080], ["M9", 336.080, 186.080], ["M9", 336.080, 194.080], ["M9", 336.080, 228.080], ["M9", 336.080, 236.080], ["M9", 336.080, 244.080], ["M9", 386.080, 28.080], ["M9", 386.080, 36.080], ["M9", 386.080, 44.080], ["M9", 386.080, 78.080], ["M9", 386.080, 86.080], ["M9", 386.080, 94.080], ["M9", 386.080, 128.080], ["M9", 386.080, 136.080], ["M9", 386.080, 144.080], ["M9", 386.080, 178.080], ["M9", 386.080, 186.080], ["M9", 386.080, 194.080], ["M9", 386.080, 228.080], ["M9", 386.080, 236.080], ["M9", 386.080, 244.080], ["M9", 436.080, 28.080], ["M9", 436.080, 36.080], ["M9", 436.080, 44.080], ["M9", 436.080, 78.080], ["M9", 436.080, 86.080], ["M9", 436.080, 94.080], ["M9", 436.080, 128.080], ["M9", 436.080, 136.080], ["M9", 436.080, 144.080], ["M9", 436.080, 178.080], ["M9", 436.080, 186.080], ["M9", 436.080, 194.080], ["M9", 436.080, 228.080], ["M9", 436.080, 236.080], ["M9", 436.080, 244.080], ["M9", 486.080, 28.080], ["M9", 486.080, 36.080], ["M9", 486.080, 44.080], ["M9", 486.080, 78.080], ["M9", 486.080, 86.080], ["M9", 486.080, 94.080], ["M9", 486.080, 128.080], ["M9", 486.080, 136.080], ["M9", 486.080, 144.080], ["M9", 486.080, 178.080], ["M9", 486.080, 186.080], ["M9", 486.080, 194.080], ["M9", 486.080, 228.080], ["M9", 486.080, 236.080], ["M9", 486.080, 244.080], ["M9", 536.080, 28.080], ["M9", 536.080, 36.080], ["M9", 536.080, 44.080], ["M9", 536.080, 78.080], ["M9", 536.080, 86.080], ["M9", 536.080, 94.080], ["M9", 536.080, 128.080], ["M9", 536.080, 136.080], ["M9", 536.080, 144.080], ["M9", 536.080, 178.080], ["M9", 536.080, 186.080], ["M9", 536.080, 194.080], ["M9", 536.080, 228.080], ["M9", 536.080, 236.080], ["M9", 536.080, 244.080], ["M9", 586.080, 28.080], ["M9", 586.080, 36.080], ["M9", 586.080, 44.080], ["M9", 586.080, 78.080], ["M9", 586.080, 86.080], ["M9", 586.080, 94.080], ["M9", 586.080, 128.080], ["M9", 586.080, 136.080], ["M9", 586.080, 144.080], ["M9", 586.080, 178.080], ["M9", 586.080, 186.080], ["M9", 586.080, 194.080], ["M9", 586.080, 228.080], ["M9", 586.080, 236.080], ["M9", 586.080, 244.080], ["M9", 636.080, 28.080], ["M9", 636.080, 36.080], ["M9", 636.080, 44.080], ["M9", 636.080, 78.080], ["M9", 636.080, 86.080], ["M9", 636.080, 94.080], ["M9", 636.080, 128.080], ["M9", 636.080, 136.080], ["M9", 636.080, 144.080], ["M9", 636.080, 178.080], ["M9", 636.080, 186.080], ["M9", 636.080, 194.080], ["M9", 636.080, 228.080], ["M9", 636.080, 236.080], ["M9", 636.080, 244.080], ["M9", 686.080, 28.080], ["M9", 686.080, 36.080], ["M9", 686.080, 44.080], ["M9", 686.080, 78.080], ["M9", 686.080, 86.080], ["M9", 686.080, 94.080], ["M9", 686.080, 128.080], ["M9", 686.080, 136.080], ["M9", 686.080, 144.080], ["M9", 686.080, 178.080], ["M9", 686.080, 186.080], ["M9", 686.080, 194.080], ["M9", 686.080, 228.080], ["M9", 686.080, 236.080], ["M9", 686.080, 244.080], ["M9", 736.080, 28.080], ["M9", 736.080, 36.080], ["M9", 736.080, 44.080], ["M9", 736.080, 78.080], ["M9", 736.080, 86.080], ["M9", 736.080, 94.080], ["M9", 736.080, 128.080], ["M9", 736.080, 136.080], ["M9", 736.080, 144.080], ["M9", 736.080, 178.080], ["M9", 736.080, 186.080], ["M9", 736.080, 194.080], ["M9", 736.080, 228.080], ["M9", 736.080, 236.080], ["M9", 736.080, 244.080]]
sources.VSS = [["M9", 11.080, 11.080], ["M9", 11.080, 19.080], ["M9", 11.080, 27.080], ["M9", 11.080, 61.080], ["M9", 11.080, 69.080], ["M9", 11.080, 77.080], ["M9", 11.080, 111.080], ["M9", 11.080, 119.080], ["M9", 11.080, 127.080], ["M9", 11.080, 161.080], ["M9", 11.080, 169.080], ["M9", 11.080, 177.080], ["M9", 11.080, 211.080], ["M9", 11.080, 219.080], ["M9", 11.080, 227.080], ["M9", 61.080, 11.080], ["M9", 61.080, 19.080], ["M9", 61.080, 27.080], ["M9", 61.080, 61.080], ["M9", 61.080, 69.080], ["M9", 61.080, 77.080], ["M9", 61.080, 111.080], ["M9", 61.080, 119.080], ["M9", 61.080, 127.080], ["M9", 61.080, 161.080], ["M9", 61.080, 169.080], ["M9", 61.080, 177.080], ["M9", 61.080, 211.080], ["M9", 61.080, 219.080], ["M9", 61.080, 227.080], ["M9", 111.080, 11.080], ["M9", 111.080, 19.080], ["M9", 111.080, 27.080], ["M9", 111.080, 61.080], ["M9", 111.080, 69.080], ["M9", 111.080, 77.080], ["M9", 111.080, 111.080], ["M9", 111.080, 119.080], ["M9", 111.080, 127.080], ["M9", 111.080, 161.080], ["M9", 111.080, 169.080], ["M9", 111.080, 177.080], ["M9", 111.080, 211.080], ["M9", 111.080, 219.080], ["M9", 111.080, 227.080], ["M9", 161.080, 11.080], ["M9", 161.080, 19.080], ["M9", 161.080, 27.080], ["M9", 161.080, 61.080], ["M9", 161.080, 69.080], ["M9", 161.080, 77.080], ["M9", 161.080, 111.080], ["M9", 161.080, 119.080], ["M9", 161.080, 127.080], ["M9", 161.080, 161.080], ["M9", 161.080, 169.080], ["M9", 161.080, 177.080], ["M9", 161.080, 211.080], ["M9", 161.080, 219.080], ["M9", 161.080, 227.080], ["M9", 211.080, 11.080], ["M9", 211.080, 19.080], ["M9", 211.080, 27.080], ["M9", 211.080, 61.080], ["M9", 211.080, 69.080], ["M9", 211.080, 77.080], ["M9", 211.080, 111.080], ["M9", 211.080, 119.080], ["M9", 211.080, 127.080], ["M9", 211.080, 161.080], ["M9", 211.080, 169.080], ["M9", 211.080, 177.080], ["M9", 211.080, 211.080], ["M9", 211.080, 219.080], ["M9", 211.080, 227.080], ["M9", 261.080, 11.080], ["M9", 261.080, 19.080], ["M9", 261.080, 27.080], ["M9", 261.080, 61.080], ["M9", 261.080, 69.080], ["M9", 261.080, 77.080], ["M9", 261.080, 111.080], ["M9", 261.080, 119.080], ["M9", 261.080, 127.080], ["M9", 261.080, 161.080], ["M9", 261.080, 169.080], ["M9", 261.080, 177.080], ["M9", 261.080, 211.080], ["M9", 261.080, 219.080], ["M9", 261.080, 227.080], ["M9", 311.080, 11.080], ["M9", 311.080, 19.080], ["M9", 311.080, 27.080], ["M9", 311.080, 61.080], ["M9", 311.080, 69.080], ["M9", 311.080, 77.080], ["M9", 311.080, 111.080], ["M9", 311.080, 119.080], ["M9", 311.080, 127.080], ["M9", 311.080, 161.080], ["M9", 311.080, 169.080], ["M9", 311.080, 177.080], ["M9", 311.080, 211.080], ["M9", 311.080, 219.080], ["M9", 311.080, 227.080], ["M9", 361.080, 11.080], ["M9", 361.080, 19.080], ["M9", 361.080, 27.080], ["M9", 361.080, 61.080], ["M9", 361.080, 69.080], ["M9", 361.080, 77.080], ["M9", 361.080, 111.080], ["M9", 361.080, 119.080], ["M9", 361.080, 127.080], ["M9", 361.080, 161.080], ["M9", 361.080, 169.080], ["M9", 361.080, 177.080], ["M9", 361.080, 211.080], ["M9", 361.080, 219.080], ["M9", 361.080, 227.080], ["M9", 411.080, 11.080], ["M9", 411.080, 19.080], ["M9", 411.080, 27.080], ["M9", 411.080, 61.080], ["M9", 411.080, 69.080], ["M9", 411.080, 77.080], ["M9", 411.080, 111.080], ["M9", 411.080, 119.080], ["M9", 411.080, 127.080], ["M9", 411.080, 161.080], ["M9", 411.080, 169.080], ["M9", 411.080, 177.080], ["M9", 411.080, 211.080], ["M9", 411.080, 219.080], ["M9", 411.080, 227.080], ["M9", 461.080, 11.080], ["M9", 461.080, 19.080], ["M9", 461.080, 27.080], ["M9", 461.080, 61.080], ["M9", 461.080, 69.080], ["M9", 461.080, 77.080], ["M9", 461.080, 111.080], ["M9", 461.080, 119.080], ["M9", 461.080, 127.080], ["M9", 461.080, 161.080], ["M9", 461.080, 169.080], ["M9", 461.080, 177.080], ["M9", 461.080, 211.080], ["M9", 461.080, 219.080], ["M9", 461.080, 227.080], ["M9", 511.080, 11.080], ["M9", 511.080, 19.080], ["M9", 511.080, 27.080], ["M9", 511.080, 61.080], ["M9", 511.080, 69.080], ["M9", 511.080, 77.080], ["M9", 511.080, 111.080], ["M9", 511.080, 119.080], ["M9", 511.080, 127.080], ["M9", 511.080, 161.080], ["M9", 511.080, 169.080], ["M9", 511.080, 177.080], ["M9", 511.080, 211.080], ["M9", 511.080, 219.080], ["M9", 511.080, 227.080], ["M9", 561.080, 11.080], ["M9", 561.080, 19.080], ["M9", 561.080, 27.080], ["M9", 561.080, 61.080], ["M9", 561.080, 69.080], ["M9", 561.080, 77.080], ["M9", 561.080, 111.080], ["M9", 561.080, 119.080], ["M9", 561.080, 127.080], ["M9", 561.080, 161.080], ["M9", 561.080, 169.080], ["M9", 561.080, 177.080], ["M9", 561.080, 211.080], ["M9", 561.080, 219.080], ["M9", 561.080, 227.080], ["M9", 611.080, 11.080], ["M9", 611.080, 19.080], ["M9", 611.080, 27.080], ["M9", 611.080, 61.080], ["M9", 611.080, 69.080], ["M9", 611.080, 77.080], ["M9", 611.080, 111.080], ["M9", 611.080, 119.080], ["M9", 611.080, 127.080], ["M9", 611.080, 161.080], ["M9", 611.080, 169.080], ["M9", 611.080, 177.080], ["M9", 611.080, 211.080], ["M9", 611.080, 219.080], ["M9", 611.080, 227.080], ["M9", 661.080, 11.080], ["M9", 661.080, 19.080], ["M9", 661.080, 27.080], ["M9", 661.080, 61.080], ["M9", 661.080, 69.080], ["M9", 661.080, 77.080], ["M9", 661.080, 111.080], ["M9", 661.080, 119.080], ["M9", 661.080, 127.080], ["M9", 661.080, 161.080], ["M9", 661.080, 169.080], ["M9", 661.080, 177.080], ["M9", 661.080, 211.080], ["M9", 661.080, 219.080], ["M9", 661.080, 227.080], ["M9", 711.080, 11.080], ["M9", 711.080, 19.080], ["M9", 711.080, 27.080], ["M9", 711.080, 61.080], ["M9", 711.080, 69.080], ["M9", 711.080, 77.080], ["M9", 711.080, 111.080], ["M9", 711.080, 119.080], ["M9", 711.080, 127.080], ["M9", 711.080, 161.080], ["M9", 711.080, 169.080], ["M9", 711.080, 177.080], ["M9", 711.080, 211.080], ["M9", 711.080, 219.080], ["M9", 711.080, 227.080], ["M9", 761.080, 11.080], ["M9", 761.080, 19.080], ["M9", 761.080, 27.080], ["M9", 761.080, 61.080], ["M9", 761.080, 69.080], ["M9", 761.080, 77.080], ["M9", 761.080, 111.080], ["M9", 761.080, 119.080], ["M9", 761.080, 127.080], ["M9", 761.080, 161.080], ["M9", 761.080, 169.080], ["M9", 761.080, 177.080], ["M9", 761.080, 211.080], ["M9", 761.080, 219.080], ["M9", 761.080, 227.080]]
