# Supply bumps of trombone_rcu, written by flow/trombone_rcu/bumps.tcl
# for a die of 766.368 x 255.42 um. Do not edit.

[power]
sources.VDD = [["M9", 36.080, 36.080], ["M9", 36.080, 86.080], ["M9", 36.080, 136.080], ["M9", 36.080, 186.080], ["M9", 36.080, 236.080], ["M9", 86.080, 36.080], ["M9", 86.080, 86.080], ["M9", 86.080, 136.080], ["M9", 86.080, 186.080], ["M9", 86.080, 236.080], ["M9", 136.080, 36.080], ["M9", 136.080, 86.080], ["M9", 136.080, 136.080], ["M9", 136.080, 186.080], ["M9", 136.080, 236.080], ["M9", 186.080, 36.080], ["M9", 186.080, 86.080], ["M9", 186.080, 136.080], ["M9", 186.080, 186.080], ["M9", 186.080, 236.080], ["M9", 236.080, 36.080], ["M9", 236.080, 86.080], ["M9", 236.080, 136.080], ["M9", 236.080, 186.080], ["M9", 236.080, 236.080], ["M9", 286.080, 36.080], ["M9", 286.080, 86.080], ["M9", 286.080, 136.080], ["M9", 286.080, 186.080], ["M9", 286.080, 236.080], ["M9", 336.080, 36.080], ["M9", 336.080, 86.080], ["M9", 336.080, 136.080], ["M9", 336.080, 186.080], ["M9", 336.080, 236.080], ["M9", 386.080, 36.080], ["M9", 386.080, 86.080], ["M9", 386.080, 136.080], ["M9", 386.080, 186.080], ["M9", 386.080, 236.080], ["M9", 436.080, 36.080], ["M9", 436.080, 86.080], ["M9", 436.080, 136.080], ["M9", 436.080, 186.080], ["M9", 436.080, 236.080], ["M9", 486.080, 36.080], ["M9", 486.080, 86.080], ["M9", 486.080, 136.080], ["M9", 486.080, 186.080], ["M9", 486.080, 236.080], ["M9", 536.080, 36.080], ["M9", 536.080, 86.080], ["M9", 536.080, 136.080], ["M9", 536.080, 186.080], ["M9", 536.080, 236.080], ["M9", 586.080, 36.080], ["M9", 586.080, 86.080], ["M9", 586.080, 136.080], ["M9", 586.080, 186.080], ["M9", 586.080, 236.080], ["M9", 636.080, 36.080], ["M9", 636.080, 86.080], ["M9", 636.080, 136.080], ["M9", 636.080, 186.080], ["M9", 636.080, 236.080], ["M9", 686.080, 36.080], ["M9", 686.080, 86.080], ["M9", 686.080, 136.080], ["M9", 686.080, 186.080], ["M9", 686.080, 236.080], ["M9", 736.080, 36.080], ["M9", 736.080, 86.080], ["M9", 736.080, 136.080], ["M9", 736.080, 186.080], ["M9", 736.080, 236.080]]
sources.VSS = [["M9", 11.080, 11.080], ["M9", 11.080, 61.080], ["M9", 11.080, 111.080], ["M9", 11.080, 161.080], ["M9", 11.080, 211.080], ["M9", 61.080, 11.080], ["M9", 61.080, 61.080], ["M9", 61.080, 111.080], ["M9", 61.080, 161.080], ["M9", 61.080, 211.080], ["M9", 111.080, 11.080], ["M9", 111.080, 61.080], ["M9", 111.080, 111.080], ["M9", 111.080, 161.080], ["M9", 111.080, 211.080], ["M9", 161.080, 11.080], ["M9", 161.080, 61.080], ["M9", 161.080, 111.080], ["M9", 161.080, 161.080], ["M9", 161.080, 211.080], ["M9", 211.080, 11.080], ["M9", 211.080, 61.080], ["M9", 211.080, 111.080], ["M9", 211.080, 161.080], ["M9", 211.080, 211.080], ["M9", 261.080, 11.080], ["M9", 261.080, 61.080], ["M9", 261.080, 111.080], ["M9", 261.080, 161.080], ["M9", 261.080, 211.080], ["M9", 311.080, 11.080], ["M9", 311.080, 61.080], ["M9", 311.080, 111.080], ["M9", 311.080, 161.080], ["M9", 311.080, 211.080], ["M9", 361.080, 11.080], ["M9", 361.080, 61.080], ["M9", 361.080, 111.080], ["M9", 361.080, 161.080], ["M9", 361.080, 211.080], ["M9", 411.080, 11.080], ["M9", 411.080, 61.080], ["M9", 411.080, 111.080], ["M9", 411.080, 161.080], ["M9", 411.080, 211.080], ["M9", 461.080, 11.080], ["M9", 461.080, 61.080], ["M9", 461.080, 111.080], ["M9", 461.080, 161.080], ["M9", 461.080, 211.080], ["M9", 511.080, 11.080], ["M9", 511.080, 61.080], ["M9", 511.080, 111.080], ["M9", 511.080, 161.080], ["M9", 511.080, 211.080], ["M9", 561.080, 11.080], ["M9", 561.080, 61.080], ["M9", 561.080, 111.080], ["M9", 561.080, 161.080], ["M9", 561.080, 211.080], ["M9", 611.080, 11.080], ["M9", 611.080, 61.080], ["M9", 611.080, 111.080], ["M9", 611.080, 161.080], ["M9", 611.080, 211.080], ["M9", 661.080, 11.080], ["M9", 661.080, 61.080], ["M9", 661.080, 111.080], ["M9", 661.080, 161.080], ["M9", 661.080, 211.080], ["M9", 711.080, 11.080], ["M9", 711.080, 61.080], ["M9", 711.080, 111.080], ["M9", 711.080, 161.080], ["M9", 711.080, 211.080], ["M9", 761.080, 11.080], ["M9", 761.080, 61.080], ["M9", 761.080, 111.080], ["M9", 761.080, 161.080], ["M9", 761.080, 211.080]]
