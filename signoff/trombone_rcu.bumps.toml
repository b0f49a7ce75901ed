# Supply bumps of trombone_rcu, written by flow/trombone_rcu/bumps.tcl
# for a die of 766.368 x 255.42 um. Do not edit.

[power]
sources.VDD = [["M9", 19.580, 28.080], ["M9", 19.580, 36.080], ["M9", 19.580, 44.080], ["M9", 24.580, 28.080], ["M9", 24.580, 36.080], ["M9", 24.580, 44.080], ["M9", 29.580, 28.080], ["M9", 29.580, 36.080], ["M9", 29.580, 44.080], ["M9", 19.580, 78.080], ["M9", 19.580, 86.080], ["M9", 19.580, 94.080], ["M9", 24.580, 78.080], ["M9", 24.580, 86.080], ["M9", 24.580, 94.080], ["M9", 29.580, 78.080], ["M9", 29.580, 86.080], ["M9", 29.580, 94.080], ["M9", 19.580, 128.080], ["M9", 19.580, 136.080], ["M9", 19.580, 144.080], ["M9", 24.580, 128.080], ["M9", 24.580, 136.080], ["M9", 24.580, 144.080], ["M9", 29.580, 128.080], ["M9", 29.580, 136.080], ["M9", 29.580, 144.080], ["M9", 19.580, 178.080], ["M9", 19.580, 186.080], ["M9", 19.580, 194.080], ["M9", 24.580, 178.080], ["M9", 24.580, 186.080], ["M9", 24.580, 194.080], ["M9", 29.580, 178.080], ["M9", 29.580, 186.080], ["M9", 29.580, 194.080], ["M9", 19.580, 228.080], ["M9", 19.580, 236.080], ["M9", 19.580, 244.080], ["M9", 24.580, 228.080], ["M9", 24.580, 236.080], ["M9", 24.580, 244.080], ["M9", 29.580, 228.080], ["M9", 29.580, 236.080], ["M9", 29.580, 244.080], ["M9", 69.580, 28.080], ["M9", 69.580, 36.080], ["M9", 69.580, 44.080], ["M9", 74.580, 28.080], ["M9", 74.580, 36.080], ["M9", 74.580, 44.080], ["M9", 79.580, 28.080], ["M9", 79.580, 36.080], ["M9", 79.580, 44.080], ["M9", 69.580, 78.080], ["M9", 69.580, 86.080], ["M9", 69.580, 94.080], ["M9", 74.580, 78.080], ["M9", 74.580, 86.080], ["M9", 74.580, 94.080], ["M9", 79.580, 78.080], ["M9", 79.580, 86.080], ["M9", 79.580, 94.080], ["M9", 69.580, 128.080], ["M9", 69.580, 136.080], ["M9", 69.580, 144.080], ["M9", 74.580, 128.080], ["M9", 74.580, 136.080], ["M9", 74.580, 144.080], ["M9", 79.580, 128.080], ["M9", 79.580, 136.080], ["M9", 79.580, 144.080], ["M9", 69.580, 178.080], ["M9", 69.580, 186.080], ["M9", 69.580, 194.080], ["M9", 74.580, 178.080], ["M9", 74.580, 186.080], ["M9", 74.580, 194.080], ["M9", 79.580, 178.080], ["M9", 79.580, 186.080], ["M9", 79.580, 194.080], ["M9", 69.580, 228.080], ["M9", 69.580, 236.080], ["M9", 69.580, 244.080], ["M9", 74.580, 228.080], ["M9", 74.580, 236.080], ["M9", 74.580, 244.080], ["M9", 79.580, 228.080], ["M9", 79.580, 236.080], ["M9", 79.580, 244.080], ["M9", 119.580, 28.080], ["M9", 119.580, 36.080], ["M9", 119.580, 44.080], ["M9", 124.580, 28.080], ["M9", 124.580, 36.080], ["M9", 124.580, 44.080], ["M9", 129.580, 28.080], ["M9", 129.580, 36.080], ["M9", 129.580, 44.080], ["M9", 119.580, 78.080], ["M9", 119.580, 86.080], ["M9", 119.580, 94.080], ["M9", 124.580, 78.080], ["M9", 124.580, 86.080], ["M9", 124.580, 94.080], ["M9", 129.580, 78.080], ["M9", 129.580, 86.080], ["M9", 129.580, 94.080], ["M9", 119.580, 128.080], ["M9", 119.580, 136.080], ["M9", 119.580, 144.080], ["M9", 124.580, 128.080], ["M9", 124.580, 136.080], ["M9", 124.580, 144.080], ["M9", 129.580, 128.080], ["M9", 129.580, 136.080], ["M9", 129.580, 144.080], ["M9", 119.580, 178.080], ["M9", 119.580, 186.080], ["M9", 119.580, 194.080], ["M9", 124.580, 178.080], ["M9", 124.580, 186.080], ["M9", 124.580, 194.080], ["M9", 129.580, 178.080], ["M9", 129.580, 186.080], ["M9", 129.580, 194.080], ["M9", 119.580, 228.080], ["M9", 119.580, 236.080], ["M9", 119.580, 244.080], ["M9", 124.580, 228.080], ["M9", 124.580, 236.080], ["M9", 124.580, 244.080], ["M9", 129.580, 228.080], ["M9", 129.580, 236.080], ["M9", 129.580, 244.080], ["M9", 169.580, 28.080], ["M9", 169.580, 36.080], ["M9", 169.580, 44.080], ["M9", 174.580, 28.080], ["M9", 174.580, 36.080], ["M9", 174.580, 44.080], ["M9", 179.580, 28.080], ["M9", 179.580, 36.080], ["M9", 179.580, 44.080], ["M9", 169.580, 78.080], ["M9", 169.580, 86.080], ["M9", 169.580, 94.080], ["M9", 174.580, 78.080], ["M9", 174.580, 86.080], ["M9", 174.580, 94.080], ["M9", 179.580, 78.080], ["M9", 179.580, 86.080], ["M9", 179.580, 94.080], ["M9", 169.580, 128.080], ["M9", 169.580, 136.080], ["M9", 169.580, 144.080], ["M9", 174.580, 128.080], ["M9", 174.580, 136.080], ["M9", 174.580, 144.080], ["M9", 179.580, 128.080], ["M9", 179.580, 136.080], ["M9", 179.580, 144.080], ["M9", 169.580, 178.080], ["M9", 169.580, 186.080], ["M9", 169.580, 194.080], ["M9", 174.580, 178.080], ["M9", 174.580, 186.080], ["M9", 174.580, 194.080], ["M9", 179.580, 178.080], ["M9", 179.580, 186.080], ["M9", 179.580, 194.080], ["M9", 169.580, 228.080], ["M9", 169.580, 236.080], ["M9", 169.580, 244.080], ["M9", 174.580, 228.080], ["M9", 174.580, 236.080], ["M9", 174.580, 244.080], ["M9", 179.580, 228.080], ["M9", 179.580, 236.080], ["M9", 179.580, 244.080], ["M9", 219.580, 28.080], ["M9", 219.580, 36.080], ["M9", 219.580, 44.080], ["M9", 224.580, 28.080], ["M9", 224.580, 36.080], ["M9", 224.580, 44.080], ["M9", 229.580, 28.080], ["M9", 229.580, 36.080], ["M9", 229.580, 44.080], ["M9", 219.580, 78.080], ["M9", 219.580, 86.080], ["M9", 219.580, 94.080], ["M9", 224.580, 78.080], ["M9", 224.580, 86.080], ["M9", 224.580, 94.080], ["M9", 229.580, 78.080], ["M9", 229.580, 86.080], ["M9", 229.580, 94.080], ["M9", 219.580, 128.080], ["M9", 219.580, 136.080], ["M9", 219.580, 144.080], ["M9", 224.580, 128.080], ["M9", 224.580, 136.080], ["M9", 224.580, 144.080], ["M9", 229.580, 128.080], ["M9", 229.580, 136.080], ["M9", 229.580, 144.080], ["M9", 219.580, 178.080], ["M9", 219.580, 186.080], ["M9", 219.580, 194.080], ["M9", 224.580, 178.080], ["M9", 224.580, 186.080], ["M9", 224.580, 194.080], ["M9", 229.580, 178.080], ["M9", 229.580, 186.080], ["M9", 229.580, 194.080], ["M9", 219.580, 228.080], ["M9", 219.580, 236.080], ["M9", 219.580, 244.080], ["M9", 224.580, 228.080], ["M9", 224.580, 236.080], ["M9", 224.580, 244.080], ["M9", 229.580, 228.080], ["M9", 229.580, 236.080], ["M9", 229.580, 244.080], ["M9", 269.580, 28.080], ["M9", 269.580, 36.080], ["M9", 269.580, 44.080], ["M9", 274.580, 28.080], ["M9", 274.580, 36.080], ["M9", 274.580, 44.080], ["M9", 279.580, 28.080], ["M9", 279.580, 36.080], ["M9", 279.580, 44.080], ["M9", 269.580, 78.080], ["M9", 269.580, 86.080], ["M9", 269.580, 94.080], ["M9", 274.580, 78.080], ["M9", 274.580, 86.080], ["M9", 274.580, 94.080], ["M9", 279.580, 78.080], ["M9", 279.580, 86.080], ["M9", 279.580, 94.080], ["M9", 269.580, 128.080], ["M9", 269.580, 136.080], ["M9", 269.580, 144.080], ["M9", 274.580, 128.080], ["M9", 274.580, 136.080], ["M9", 274.580, 144.080], ["M9", 279.580, 128.080], ["M9", 279.580, 136.080], ["M9", 279.580, 144.080], ["M9", 269.580, 178.080], ["M9", 269.580, 186.080], ["M9", 269.580, 194.080], ["M9", 274.580, 178.080], ["M9", 274.580, 186.080], ["M9", 274.580, 194.080], ["M9", 279.580, 178.080], ["M9", 279.580, 186.080], ["M9", 279.580, 194.080], ["M9", 269.580, 228.080], ["M9", 269.580, 236.080], ["M9", 269.580, 244.080], ["M9", 274.580, 228.080], ["M9", 274.580, 236.080], ["M9", 274.580, 244.080], ["M9", 279.580, 228.080], ["M9", 279.580, 236.080], ["M9", 279.580, 244.080], ["M9", 319.580, 28.080], ["M9", 319.580, 36.080], ["M9", 319.580, 44.080], ["M9", 324.580, 28.080], ["M9", 324.580, 36.080], ["M9", 324.580, 44.080], ["M9", 329.580, 28.080], ["M9", 329.580, 36.080], ["M9", 329.580, 44.080], ["M9", 319.580, 78.080], ["M9", 319.580, 86.080], ["M9", 319.580, 94.080], ["M9", 324.580, 78.080], ["M9", 324.580, 86.080], ["M9", 324.580, 94.080], ["M9", 329.580, 78.080], ["M9", 329.580, 86.080], ["M9", 329.580, 94.080], ["M9", 319.580, 128.080], ["M9", 319.580, 136.080], ["M9", 319.580, 144.080], ["M9", 324.580, 128.080], ["M9", 324.580, 136.080], ["M9", 324.580, 144.080], ["M9", 329.580, 128.080], ["M9", 329.580, 136.080], ["M9", 329.580, 144.080], ["M9", 319.580, 178.080], ["M9", 319.580, 186.080], ["M9", 319.580, 194.080], ["M9", 324.580, 178.080], ["M9", 324.580, 186.080], ["M9", 324.580, 194.080], ["M9", 329.580, 178.080], ["M9", 329.580, 186.080], ["M9", 329.580, 194.080], ["M9", 319.580, 228.080], ["M9", 319.580, 236.080], ["M9", 319.580, 244.080], ["M9", 324.580, 228.080], ["M9", 324.580, 236.080], ["M9", 324.580, 244.080], ["M9", 329.580, 228.080], ["M9", 329.580, 236.080], ["M9", 329.580, 244.080], ["M9", 369.580, 28.080], ["M9", 369.580, 36.080], ["M9", 369.580, 44.080], ["M9", 374.580, 28.080], ["M9", 374.580, 36.080], ["M9", 374.580, 44.080], ["M9", 379.580, 28.080], ["M9", 379.580, 36.080], ["M9", 379.580, 44.080], ["M9", 369.580, 78.080], ["M9", 369.580, 86.080], ["M9", 369.580, 94.080], ["M9", 374.580, 78.080], ["M9", 374.580, 86.080], ["M9", 374.580, 94.080], ["M9", 379.580, 78.080], ["M9", 379.580, 86.080], ["M9", 379.580, 94.080], ["M9", 369.580, 128.080], ["M9", 369.580, 136.080], ["M9", 369.580, 144.080], ["M9", 374.580, 128.080], ["M9", 374.580, 136.080], ["M9", 374.580, 144.080], ["M9", 379.580, 128.080], ["M9", 379.580, 136.080], ["M9", 379.580, 144.080], ["M9", 369.580, 178.080], ["M9", 369.580, 186.080], ["M9", 369.580, 194.080], ["M9", 374.580, 178.080], ["M9", 374.580, 186.080], ["M9", 374.580, 194.080], ["M9", 379.580, 178.080], ["M9", 379.580, 186.080], ["M9", 379.580, 194.080], ["M9", 369.580, 228.080], ["M9", 369.580, 236.080], ["M9", 369.580, 244.080], ["M9", 374.580, 228.080], ["M9", 374.580, 236.080], ["M9", 374.580, 244.080], ["M9", 379.580, 228.080], ["M9", 379.580, 236.080], ["M9", 379.580, 244.080], ["M9", 419.580, 28.080], ["M9", 419.580, 36.080], ["M9", 419.580, 44.080], ["M9", 424.580, 28.080], ["M9", 424.580, 36.080], ["M9", 424.580, 44.080], ["M9", 429.580, 28.080], ["M9", 429.580, 36.080], ["M9", 429.580, 44.080], ["M9", 419.580, 78.080], ["M9", 419.580, 86.080], ["M9", 419.580, 94.080], ["M9", 424.580, 78.080], ["M9", 424.580, 86.080], ["M9", 424.580, 94.080], ["M9", 429.580, 78.080], ["M9", 429.580, 86.080], ["M9", 429.580, 94.080], ["M9", 419.580, 128.080], ["M9", 419.580, 136.080], ["M9", 419.580, 144.080], ["M9", 424.580, 128.080], ["M9", 424.580, 136.080], ["M9", 424.580, 144.080], ["M9", 429.580, 128.080], ["M9", 429.580, 136.080], ["M9", 429.580, 144.080], ["M9", 419.580, 178.080], ["M9", 419.580, 186.080], ["M9", 419.580, 194.080], ["M9", 424.580, 178.080], ["M9", 424.580, 186.080], ["M9", 424.580, 194.080], ["M9", 429.580, 178.080], ["M9", 429.580, 186.080], ["M9", 429.580, 194.080], ["M9", 419.580, 228.080], ["M9", 419.580, 236.080], ["M9", 419.580, 244.080], ["M9", 424.580, 228.080], ["M9", 424.580, 236.080], ["M9", 424.580, 244.080], ["M9", 429.580, 228.080], ["M9", 429.580, 236.080], ["M9", 429.580, 244.080], ["M9", 469.580, 28.080], ["M9", 469.580, 36.080], ["M9", 469.580, 44.080], ["M9", 474.580, 28.080], ["M9", 474.580, 36.080], ["M9", 474.580, 44.080], ["M9", 479.580, 28.080], ["M9", 479.580, 36.080], ["M9", 479.580, 44.080], ["M9", 469.580, 78.080], ["M9", 469.580, 86.080], ["M9", 469.580, 94.080], ["M9", 474.580, 78.080], ["M9", 474.580, 86.080], ["M9", 474.580, 94.080], ["M9", 479.580, 78.080], ["M9", 479.580, 86.080], ["M9", 479.580, 94.080], ["M9", 469.580, 128.080], ["M9", 469.580, 136.080], ["M9", 469.580, 144.080], ["M9", 474.580, 128.080], ["M9", 474.580, 136.080], ["M9", 474.580, 144.080], ["M9", 479.580, 128.080], ["M9", 479.580, 136.080], ["M9", 479.580, 144.080], ["M9", 469.580, 178.080], ["M9", 469.580, 186.080], ["M9", 469.580, 194.080], ["M9", 474.580, 178.080], ["M9", 474.580, 186.080], ["M9", 474.580, 194.080], ["M9", 479.580, 178.080], ["M9", 479.580, 186.080], ["M9", 479.580, 194.080], ["M9", 469.580, 228.080], ["M9", 469.580, 236.080], ["M9", 469.580, 244.080], ["M9", 474.580, 228.080], ["M9", 474.580, 236.080], ["M9", 474.580, 244.080], ["M9", 479.580, 228.080], ["M9", 479.580, 236.080], ["M9", 479.580, 244.080], ["M9", 519.580, 28.080], ["M9", 519.580, 36.080], ["M9", 519.580, 44.080], ["M9", 524.580, 28.080], ["M9", 524.580, 36.080], ["M9", 524.580, 44.080], ["M9", 529.580, 28.080], ["M9", 529.580, 36.080], ["M9", 529.580, 44.080], ["M9", 519.580, 78.080], ["M9", 519.580, 86.080], ["M9", 519.580, 94.080], ["M9", 524.580, 78.080], ["M9", 524.580, 86.080], ["M9", 524.580, 94.080], ["M9", 529.580, 78.080], ["M9", 529.580, 86.080], ["M9", 529.580, 94.080], ["M9", 519.580, 128.080], ["M9", 519.580, 136.080], ["M9", 519.580, 144.080], ["M9", 524.580, 128.080], ["M9", 524.580, 136.080], ["M9", 524.580, 144.080], ["M9", 529.580, 128.080], ["M9", 529.580, 136.080], ["M9", 529.580, 144.080], ["M9", 519.580, 178.080], ["M9", 519.580, 186.080], ["M9", 519.580, 194.080], ["M9", 524.580, 178.080], ["M9", 524.580, 186.080], ["M9", 524.580, 194.080], ["M9", 529.580, 178.080], ["M9", 529.580, 186.080], ["M9", 529.580, 194.080], ["M9", 519.580, 228.080], ["M9", 519.580, 236.080], ["M9", 519.580, 244.080], ["M9", 524.580, 228.080], ["M9", 524.580, 236.080], ["M9", 524.580, 244.080], ["M9", 529.580, 228.080], ["M9", 529.580, 236.080], ["M9", 529.580, 244.080], ["M9", 569.580, 28.080], ["M9", 569.580, 36.080], ["M9", 569.580, 44.080], ["M9", 574.580, 28.080], ["M9", 574.580, 36.080], ["M9", 574.580, 44.080], ["M9", 579.580, 28.080], ["M9", 579.580, 36.080], ["M9", 579.580, 44.080], ["M9", 569.580, 78.080], ["M9", 569.580, 86.080], ["M9", 569.580, 94.080], ["M9", 574.580, 78.080], ["M9", 574.580, 86.080], ["M9", 574.580, 94.080], ["M9", 579.580, 78.080], ["M9", 579.580, 86.080], ["M9", 579.580, 94.080], ["M9", 569.580, 128.080], ["M9", 569.580, 136.080], ["M9", 569.580, 144.080], ["M9", 574.580, 128.080], ["M9", 574.580, 136.080], ["M9", 574.580, 144.080], ["M9", 579.580, 128.080], ["M9", 579.580, 136.080], ["M9", 579.580, 144.080], ["M9", 569.580, 178.080], ["M9", 569.580, 186.080], ["M9", 569.580, 194.080], ["M9", 574.580, 178.080], ["M9", 574.580, 186.080], ["M9", 574.580, 194.080], ["M9", 579.580, 178.080], ["M9", 579.580, 186.080], ["M9", 579.580, 194.080], ["M9", 569.580, 228.080], ["M9", 569.580, 236.080], ["M9", 569.580, 244.080], ["M9", 574.580, 228.080], ["M9", 574.580, 236.080], ["M9", 574.580, 244.080], ["M9", 579.580, 228.080], ["M9", 579.580, 236.080], ["M9", 579.580, 244.080], ["M9", 619.580, 28.080], ["M9", 619.580, 36.080], ["M9", 619.580, 44.080], ["M9", 624.580, 28.080], ["M9", 624.580, 36.080], ["M9", 624.580, 44.080], ["M9", 629.580, 28.080], ["M9", 629.580, 36.080], ["M9", 629.580, 44.080], ["M9", 619.580, 78.080], ["M9", 619.580, 86.080], ["M9", 619.580, 94.080], ["M9", 624.580, 78.080], ["M9", 624.580, 86.080], ["M9", 624.580, 94.080], ["M9", 629.580, 78.080], ["M9", 629.580, 86.080], ["M9", 629.580, 94.080], ["M9", 619.580, 128.080], ["M9", 619.580, 136.080], ["M9", 619.580, 144.080], ["M9", 624.580, 128.080], ["M9", 624.580, 136.080], ["M9", 624.580, 144.080], ["M9", 629.580, 128.080], ["M9", 629.580, 136.080], ["M9", 629.580, 144.080], ["M9", 619.580, 178.080], ["M9", 619.580, 186.080], ["M9", 619.580, 194.080], ["M9", 624.580, 178.080], ["M9", 624.580, 186.080], ["M9", 624.580, 194.080], ["M9", 629.580, 178.080], ["M9", 629.580, 186.080], ["M9", 629.580, 194.080], ["M9", 619.580, 228.080], ["M9", 619.580, 236.080], ["M9", 619.580, 244.080], ["M9", 624.580, 228.080], ["M9", 624.580, 236.080], ["M9", 624.580, 244.080], ["M9", 629.580, 228.080], ["M9", 629.580, 236.080], ["M9", 629.580, 244.080], ["M9", 669.580, 28.080], ["M9", 669.580, 36.080], ["M9", 669.580, 44.080], ["M9", 674.580, 28.080], ["M9", 674.580, 36.080], ["M9", 674.580, 44.080], ["M9", 679.580, 28.080], ["M9", 679.580, 36.080], ["M9", 679.580, 44.080], ["M9", 669.580, 78.080], ["M9", 669.580, 86.080], ["M9", 669.580, 94.080], ["M9", 674.580, 78.080], ["M9", 674.580, 86.080], ["M9", 674.580, 94.080], ["M9", 679.580, 78.080], ["M9", 679.580, 86.080], ["M9", 679.580, 94.080], ["M9", 669.580, 128.080], ["M9", 669.580, 136.080], ["M9", 669.580, 144.080], ["M9", 674.580, 128.080], ["M9", 674.580, 136.080], ["M9", 674.580, 144.080], ["M9", 679.580, 128.080], ["M9", 679.580, 136.080], ["M9", 679.580, 144.080], ["M9", 669.580, 178.080], ["M9", 669.580, 186.080], ["M9", 669.580, 194.080], ["M9", 674.580, 178.080], ["M9", 674.580, 186.080], ["M9", 674.580, 194.080], ["M9", 679.580, 178.080], ["M9", 679.580, 186.080], ["M9", 679.580, 194.080], ["M9", 669.580, 228.080], ["M9", 669.580, 236.080], ["M9", 669.580, 244.080], ["M9", 674.580, 228.080], ["M9", 674.580, 236.080], ["M9", 674.580, 244.080], ["M9", 679.580, 228.080], ["M9", 679.580, 236.080], ["M9", 679.580, 244.080], ["M9", 719.580, 28.080], ["M9", 719.580, 36.080], ["M9", 719.580, 44.080], ["M9", 724.580, 28.080], ["M9", 724.580, 36.080], ["M9", 724.580, 44.080], ["M9", 729.580, 28.080], ["M9", 729.580, 36.080], ["M9", 729.580, 44.080], ["M9", 719.580, 78.080], ["M9", 719.580, 86.080], ["M9", 719.580, 94.080], ["M9", 724.580, 78.080], ["M9", 724.580, 86.080], ["M9", 724.580, 94.080], ["M9", 729.580, 78.080], ["M9", 729.580, 86.080], ["M9", 729.580, 94.080], ["M9", 719.580, 128.080], ["M9", 719.580, 136.080], ["M9", 719.580, 144.080], ["M9", 724.580, 128.080], ["M9", 724.580, 136.080], ["M9", 724.580, 144.080], ["M9", 729.580, 128.080], ["M9", 729.580, 136.080], ["M9", 729.580, 144.080], ["M9", 719.580, 178.080], ["M9", 719.580, 186.080], ["M9", 719.580, 194.080], ["M9", 724.580, 178.080], ["M9", 724.580, 186.080], ["M9", 724.580, 194.080], ["M9", 729.580, 178.080], ["M9", 729.580, 186.080], ["M9", 729.580, 194.080], ["M9", 719.580, 228.080], ["M9", 719.580, 236.080], ["M9", 719.580, 244.080], ["M9", 724.580, 228.080], ["M9", 724.580, 236.080], ["M9", 724.580, 244.080], ["M9", 729.580, 228.080], ["M9", 729.580, 236.080], ["M9", 729.580, 244.080]]
sources.VSS = [["M9", 36.580, 11.080], ["M9", 36.580, 19.080], ["M9", 36.580, 27.080], ["M9", 41.580, 11.080], ["M9", 41.580, 19.080], ["M9", 41.580, 27.080], ["M9", 46.580, 11.080], ["M9", 46.580, 19.080], ["M9", 46.580, 27.080], ["M9", 36.580, 61.080], ["M9", 36.580, 69.080], ["M9", 36.580, 77.080], ["M9", 41.580, 61.080], ["M9", 41.580, 69.080], ["M9", 41.580, 77.080], ["M9", 46.580, 61.080], ["M9", 46.580, 69.080], ["M9", 46.580, 77.080], ["M9", 36.580, 111.080], ["M9", 36.580, 119.080], ["M9", 36.580, 127.080], ["M9", 41.580, 111.080], ["M9", 41.580, 119.080], ["M9", 41.580, 127.080], ["M9", 46.580, 111.080], ["M9", 46.580, 119.080], ["M9", 46.580, 127.080], ["M9", 36.580, 161.080], ["M9", 36.580, 169.080], ["M9", 36.580, 177.080], ["M9", 41.580, 161.080], ["M9", 41.580, 169.080], ["M9", 41.580, 177.080], ["M9", 46.580, 161.080], ["M9", 46.580, 169.080], ["M9", 46.580, 177.080], ["M9", 36.580, 211.080], ["M9", 36.580, 219.080], ["M9", 36.580, 227.080], ["M9", 41.580, 211.080], ["M9", 41.580, 219.080], ["M9", 41.580, 227.080], ["M9", 46.580, 211.080], ["M9", 46.580, 219.080], ["M9", 46.580, 227.080], ["M9", 86.580, 11.080], ["M9", 86.580, 19.080], ["M9", 86.580, 27.080], ["M9", 91.580, 11.080], ["M9", 91.580, 19.080], ["M9", 91.580, 27.080], ["M9", 96.580, 11.080], ["M9", 96.580, 19.080], ["M9", 96.580, 27.080], ["M9", 86.580, 61.080], ["M9", 86.580, 69.080], ["M9", 86.580, 77.080], ["M9", 91.580, 61.080], ["M9", 91.580, 69.080], ["M9", 91.580, 77.080], ["M9", 96.580, 61.080], ["M9", 96.580, 69.080], ["M9", 96.580, 77.080], ["M9", 86.580, 111.080], ["M9", 86.580, 119.080], ["M9", 86.580, 127.080], ["M9", 91.580, 111.080], ["M9", 91.580, 119.080], ["M9", 91.580, 127.080], ["M9", 96.580, 111.080], ["M9", 96.580, 119.080], ["M9", 96.580, 127.080], ["M9", 86.580, 161.080], ["M9", 86.580, 169.080], ["M9", 86.580, 177.080], ["M9", 91.580, 161.080], ["M9", 91.580, 169.080], ["M9", 91.580, 177.080], ["M9", 96.580, 161.080], ["M9", 96.580, 169.080], ["M9", 96.580, 177.080], ["M9", 86.580, 211.080], ["M9", 86.580, 219.080], ["M9", 86.580, 227.080], ["M9", 91.580, 211.080], ["M9", 91.580, 219.080], ["M9", 91.580, 227.080], ["M9", 96.580, 211.080], ["M9", 96.580, 219.080], ["M9", 96.580, 227.080], ["M9", 136.580, 11.080], ["M9", 136.580, 19.080], ["M9", 136.580, 27.080], ["M9", 141.580, 11.080], ["M9", 141.580, 19.080], ["M9", 141.580, 27.080], ["M9", 146.580, 11.080], ["M9", 146.580, 19.080], ["M9", 146.580, 27.080], ["M9", 136.580, 61.080], ["M9", 136.580, 69.080], ["M9", 136.580, 77.080], ["M9", 141.580, 61.080], ["M9", 141.580, 69.080], ["M9", 141.580, 77.080], ["M9", 146.580, 61.080], ["M9", 146.580, 69.080], ["M9", 146.580, 77.080], ["M9", 136.580, 111.080], ["M9", 136.580, 119.080], ["M9", 136.580, 127.080], ["M9", 141.580, 111.080], ["M9", 141.580, 119.080], ["M9", 141.580, 127.080], ["M9", 146.580, 111.080], ["M9", 146.580, 119.080], ["M9", 146.580, 127.080], ["M9", 136.580, 161.080], ["M9", 136.580, 169.080], ["M9", 136.580, 177.080], ["M9", 141.580, 161.080], ["M9", 141.580, 169.080], ["M9", 141.580, 177.080], ["M9", 146.580, 161.080], ["M9", 146.580, 169.080], ["M9", 146.580, 177.080], ["M9", 136.580, 211.080], ["M9", 136.580, 219.080], ["M9", 136.580, 227.080], ["M9", 141.580, 211.080], ["M9", 141.580, 219.080], ["M9", 141.580, 227.080], ["M9", 146.580, 211.080], ["M9", 146.580, 219.080], ["M9", 146.580, 227.080], ["M9", 186.580, 11.080], ["M9", 186.580, 19.080], ["M9", 186.580, 27.080], ["M9", 191.580, 11.080], ["M9", 191.580, 19.080], ["M9", 191.580, 27.080], ["M9", 196.580, 11.080], ["M9", 196.580, 19.080], ["M9", 196.580, 27.080], ["M9", 186.580, 61.080], ["M9", 186.580, 69.080], ["M9", 186.580, 77.080], ["M9", 191.580, 61.080], ["M9", 191.580, 69.080], ["M9", 191.580, 77.080], ["M9", 196.580, 61.080], ["M9", 196.580, 69.080], ["M9", 196.580, 77.080], ["M9", 186.580, 111.080], ["M9", 186.580, 119.080], ["M9", 186.580, 127.080], ["M9", 191.580, 111.080], ["M9", 191.580, 119.080], ["M9", 191.580, 127.080], ["M9", 196.580, 111.080], ["M9", 196.580, 119.080], ["M9", 196.580, 127.080], ["M9", 186.580, 161.080], ["M9", 186.580, 169.080], ["M9", 186.580, 177.080], ["M9", 191.580, 161.080], ["M9", 191.580, 169.080], ["M9", 191.580, 177.080], ["M9", 196.580, 161.080], ["M9", 196.580, 169.080], ["M9", 196.580, 177.080], ["M9", 186.580, 211.080], ["M9", 186.580, 219.080], ["M9", 186.580, 227.080], ["M9", 191.580, 211.080], ["M9", 191.580, 219.080], ["M9", 191.580, 227.080], ["M9", 196.580, 211.080], ["M9", 196.580, 219.080], ["M9", 196.580, 227.080], ["M9", 236.580, 11.080], ["M9", 236.580, 19.080], ["M9", 236.580, 27.080], ["M9", 241.580, 11.080], ["M9", 241.580, 19.080], ["M9", 241.580, 27.080], ["M9", 246.580, 11.080], ["M9", 246.580, 19.080], ["M9", 246.580, 27.080], ["M9", 236.580, 61.080], ["M9", 236.580, 69.080], ["M9", 236.580, 77.080], ["M9", 241.580, 61.080], ["M9", 241.580, 69.080], ["M9", 241.580, 77.080], ["M9", 246.580, 61.080], ["M9", 246.580, 69.080], ["M9", 246.580, 77.080], ["M9", 236.580, 111.080], ["M9", 236.580, 119.080], ["M9", 236.580, 127.080], ["M9", 241.580, 111.080], ["M9", 241.580, 119.080], ["M9", 241.580, 127.080], ["M9", 246.580, 111.080], ["M9", 246.580, 119.080], ["M9", 246.580, 127.080], ["M9", 236.580, 161.080], ["M9", 236.580, 169.080], ["M9", 236.580, 177.080], ["M9", 241.580, 161.080], ["M9", 241.580, 169.080], ["M9", 241.580, 177.080], ["M9", 246.580, 161.080], ["M9", 246.580, 169.080], ["M9", 246.580, 177.080], ["M9", 236.580, 211.080], ["M9", 236.580, 219.080], ["M9", 236.580, 227.080], ["M9", 241.580, 211.080], ["M9", 241.580, 219.080], ["M9", 241.580, 227.080], ["M9", 246.580, 211.080], ["M9", 246.580, 219.080], ["M9", 246.580, 227.080], ["M9", 286.580, 11.080], ["M9", 286.580, 19.080], ["M9", 286.580, 27.080], ["M9", 291.580, 11.080], ["M9", 291.580, 19.080], ["M9", 291.580, 27.080], ["M9", 296.580, 11.080], ["M9", 296.580, 19.080], ["M9", 296.580, 27.080], ["M9", 286.580, 61.080], ["M9", 286.580, 69.080], ["M9", 286.580, 77.080], ["M9", 291.580, 61.080], ["M9", 291.580, 69.080], ["M9", 291.580, 77.080], ["M9", 296.580, 61.080], ["M9", 296.580, 69.080], ["M9", 296.580, 77.080], ["M9", 286.580, 111.080], ["M9", 286.580, 119.080], ["M9", 286.580, 127.080], ["M9", 291.580, 111.080], ["M9", 291.580, 119.080], ["M9", 291.580, 127.080], ["M9", 296.580, 111.080], ["M9", 296.580, 119.080], ["M9", 296.580, 127.080], ["M9", 286.580, 161.080], ["M9", 286.580, 169.080], ["M9", 286.580, 177.080], ["M9", 291.580, 161.080], ["M9", 291.580, 169.080], ["M9", 291.580, 177.080], ["M9", 296.580, 161.080], ["M9", 296.580, 169.080], ["M9", 296.580, 177.080], ["M9", 286.580, 211.080], ["M9", 286.580, 219.080], ["M9", 286.580, 227.080], ["M9", 291.580, 211.080], ["M9", 291.580, 219.080], ["M9", 291.580, 227.080], ["M9", 296.580, 211.080], ["M9", 296.580, 219.080], ["M9", 296.580, 227.080], ["M9", 336.580, 11.080], ["M9", 336.580, 19.080], ["M9", 336.580, 27.080], ["M9", 341.580, 11.080], ["M9", 341.580, 19.080], ["M9", 341.580, 27.080], ["M9", 346.580, 11.080], ["M9", 346.580, 19.080], ["M9", 346.580, 27.080], ["M9", 336.580, 61.080], ["M9", 336.580, 69.080], ["M9", 336.580, 77.080], ["M9", 341.580, 61.080], ["M9", 341.580, 69.080], ["M9", 341.580, 77.080], ["M9", 346.580, 61.080], ["M9", 346.580, 69.080], ["M9", 346.580, 77.080], ["M9", 336.580, 111.080], ["M9", 336.580, 119.080], ["M9", 336.580, 127.080], ["M9", 341.580, 111.080], ["M9", 341.580, 119.080], ["M9", 341.580, 127.080], ["M9", 346.580, 111.080], ["M9", 346.580, 119.080], ["M9", 346.580, 127.080], ["M9", 336.580, 161.080], ["M9", 336.580, 169.080], ["M9", 336.580, 177.080], ["M9", 341.580, 161.080], ["M9", 341.580, 169.080], ["M9", 341.580, 177.080], ["M9", 346.580, 161.080], ["M9", 346.580, 169.080], ["M9", 346.580, 177.080], ["M9", 336.580, 211.080], ["M9", 336.580, 219.080], ["M9", 336.580, 227.080], ["M9", 341.580, 211.080], ["M9", 341.580, 219.080], ["M9", 341.580, 227.080], ["M9", 346.580, 211.080], ["M9", 346.580, 219.080], ["M9", 346.580, 227.080], ["M9", 386.580, 11.080], ["M9", 386.580, 19.080], ["M9", 386.580, 27.080], ["M9", 391.580, 11.080], ["M9", 391.580, 19.080], ["M9", 391.580, 27.080], ["M9", 396.580, 11.080], ["M9", 396.580, 19.080], ["M9", 396.580, 27.080], ["M9", 386.580, 61.080], ["M9", 386.580, 69.080], ["M9", 386.580, 77.080], ["M9", 391.580, 61.080], ["M9", 391.580, 69.080], ["M9", 391.580, 77.080], ["M9", 396.580, 61.080], ["M9", 396.580, 69.080], ["M9", 396.580, 77.080], ["M9", 386.580, 111.080], ["M9", 386.580, 119.080], ["M9", 386.580, 127.080], ["M9", 391.580, 111.080], ["M9", 391.580, 119.080], ["M9", 391.580, 127.080], ["M9", 396.580, 111.080], ["M9", 396.580, 119.080], ["M9", 396.580, 127.080], ["M9", 386.580, 161.080], ["M9", 386.580, 169.080], ["M9", 386.580, 177.080], ["M9", 391.580, 161.080], ["M9", 391.580, 169.080], ["M9", 391.580, 177.080], ["M9", 396.580, 161.080], ["M9", 396.580, 169.080], ["M9", 396.580, 177.080], ["M9", 386.580, 211.080], ["M9", 386.580, 219.080], ["M9", 386.580, 227.080], ["M9", 391.580, 211.080], ["M9", 391.580, 219.080], ["M9", 391.580, 227.080], ["M9", 396.580, 211.080], ["M9", 396.580, 219.080], ["M9", 396.580, 227.080], ["M9", 436.580, 11.080], ["M9", 436.580, 19.080], ["M9", 436.580, 27.080], ["M9", 441.580, 11.080], ["M9", 441.580, 19.080], ["M9", 441.580, 27.080], ["M9", 446.580, 11.080], ["M9", 446.580, 19.080], ["M9", 446.580, 27.080], ["M9", 436.580, 61.080], ["M9", 436.580, 69.080], ["M9", 436.580, 77.080], ["M9", 441.580, 61.080], ["M9", 441.580, 69.080], ["M9", 441.580, 77.080], ["M9", 446.580, 61.080], ["M9", 446.580, 69.080], ["M9", 446.580, 77.080], ["M9", 436.580, 111.080], ["M9", 436.580, 119.080], ["M9", 436.580, 127.080], ["M9", 441.580, 111.080], ["M9", 441.580, 119.080], ["M9", 441.580, 127.080], ["M9", 446.580, 111.080], ["M9", 446.580, 119.080], ["M9", 446.580, 127.080], ["M9", 436.580, 161.080], ["M9", 436.580, 169.080], ["M9", 436.580, 177.080], ["M9", 441.580, 161.080], ["M9", 441.580, 169.080], ["M9", 441.580, 177.080], ["M9", 446.580, 161.080], ["M9", 446.580, 169.080], ["M9", 446.580, 177.080], ["M9", 436.580, 211.080], ["M9", 436.580, 219.080], ["M9", 436.580, 227.080], ["M9", 441.580, 211.080], ["M9", 441.580, 219.080], ["M9", 441.580, 227.080], ["M9", 446.580, 211.080], ["M9", 446.580, 219.080], ["M9", 446.580, 227.080], ["M9", 486.580, 11.080], ["M9", 486.580, 19.080], ["M9", 486.580, 27.080], ["M9", 491.580, 11.080], ["M9", 491.580, 19.080], ["M9", 491.580, 27.080], ["M9", 496.580, 11.080], ["M9", 496.580, 19.080], ["M9", 496.580, 27.080], ["M9", 486.580, 61.080], ["M9", 486.580, 69.080], ["M9", 486.580, 77.080], ["M9", 491.580, 61.080], ["M9", 491.580, 69.080], ["M9", 491.580, 77.080], ["M9", 496.580, 61.080], ["M9", 496.580, 69.080], ["M9", 496.580, 77.080], ["M9", 486.580, 111.080], ["M9", 486.580, 119.080], ["M9", 486.580, 127.080], ["M9", 491.580, 111.080], ["M9", 491.580, 119.080], ["M9", 491.580, 127.080], ["M9", 496.580, 111.080], ["M9", 496.580, 119.080], ["M9", 496.580, 127.080], ["M9", 486.580, 161.080], ["M9", 486.580, 169.080], ["M9", 486.580, 177.080], ["M9", 491.580, 161.080], ["M9", 491.580, 169.080], ["M9", 491.580, 177.080], ["M9", 496.580, 161.080], ["M9", 496.580, 169.080], ["M9", 496.580, 177.080], ["M9", 486.580, 211.080], ["M9", 486.580, 219.080], ["M9", 486.580, 227.080], ["M9", 491.580, 211.080], ["M9", 491.580, 219.080], ["M9", 491.580, 227.080], ["M9", 496.580, 211.080], ["M9", 496.580, 219.080], ["M9", 496.580, 227.080], ["M9", 536.580, 11.080], ["M9", 536.580, 19.080], ["M9", 536.580, 27.080], ["M9", 541.580, 11.080], ["M9", 541.580, 19.080], ["M9", 541.580, 27.080], ["M9", 546.580, 11.080], ["M9", 546.580, 19.080], ["M9", 546.580, 27.080], ["M9", 536.580, 61.080], ["M9", 536.580, 69.080], ["M9", 536.580, 77.080], ["M9", 541.580, 61.080], ["M9", 541.580, 69.080], ["M9", 541.580, 77.080], ["M9", 546.580, 61.080], ["M9", 546.580, 69.080], ["M9", 546.580, 77.080], ["M9", 536.580, 111.080], ["M9", 536.580, 119.080], ["M9", 536.580, 127.080], ["M9", 541.580, 111.080], ["M9", 541.580, 119.080], ["M9", 541.580, 127.080], ["M9", 546.580, 111.080], ["M9", 546.580, 119.080], ["M9", 546.580, 127.080], ["M9", 536.580, 161.080], ["M9", 536.580, 169.080], ["M9", 536.580, 177.080], ["M9", 541.580, 161.080], ["M9", 541.580, 169.080], ["M9", 541.580, 177.080], ["M9", 546.580, 161.080], ["M9", 546.580, 169.080], ["M9", 546.580, 177.080], ["M9", 536.580, 211.080], ["M9", 536.580, 219.080], ["M9", 536.580, 227.080], ["M9", 541.580, 211.080], ["M9", 541.580, 219.080], ["M9", 541.580, 227.080], ["M9", 546.580, 211.080], ["M9", 546.580, 219.080], ["M9", 546.580, 227.080], ["M9", 586.580, 11.080], ["M9", 586.580, 19.080], ["M9", 586.580, 27.080], ["M9", 591.580, 11.080], ["M9", 591.580, 19.080], ["M9", 591.580, 27.080], ["M9", 596.580, 11.080], ["M9", 596.580, 19.080], ["M9", 596.580, 27.080], ["M9", 586.580, 61.080], ["M9", 586.580, 69.080], ["M9", 586.580, 77.080], ["M9", 591.580, 61.080], ["M9", 591.580, 69.080], ["M9", 591.580, 77.080], ["M9", 596.580, 61.080], ["M9", 596.580, 69.080], ["M9", 596.580, 77.080], ["M9", 586.580, 111.080], ["M9", 586.580, 119.080], ["M9", 586.580, 127.080], ["M9", 591.580, 111.080], ["M9", 591.580, 119.080], ["M9", 591.580, 127.080], ["M9", 596.580, 111.080], ["M9", 596.580, 119.080], ["M9", 596.580, 127.080], ["M9", 586.580, 161.080], ["M9", 586.580, 169.080], ["M9", 586.580, 177.080], ["M9", 591.580, 161.080], ["M9", 591.580, 169.080], ["M9", 591.580, 177.080], ["M9", 596.580, 161.080], ["M9", 596.580, 169.080], ["M9", 596.580, 177.080], ["M9", 586.580, 211.080], ["M9", 586.580, 219.080], ["M9", 586.580, 227.080], ["M9", 591.580, 211.080], ["M9", 591.580, 219.080], ["M9", 591.580, 227.080], ["M9", 596.580, 211.080], ["M9", 596.580, 219.080], ["M9", 596.580, 227.080], ["M9", 636.580, 11.080], ["M9", 636.580, 19.080], ["M9", 636.580, 27.080], ["M9", 641.580, 11.080], ["M9", 641.580, 19.080], ["M9", 641.580, 27.080], ["M9", 646.580, 11.080], ["M9", 646.580, 19.080], ["M9", 646.580, 27.080], ["M9", 636.580, 61.080], ["M9", 636.580, 69.080], ["M9", 636.580, 77.080], ["M9", 641.580, 61.080], ["M9", 641.580, 69.080], ["M9", 641.580, 77.080], ["M9", 646.580, 61.080], ["M9", 646.580, 69.080], ["M9", 646.580, 77.080], ["M9", 636.580, 111.080], ["M9", 636.580, 119.080], ["M9", 636.580, 127.080], ["M9", 641.580, 111.080], ["M9", 641.580, 119.080], ["M9", 641.580, 127.080], ["M9", 646.580, 111.080], ["M9", 646.580, 119.080], ["M9", 646.580, 127.080], ["M9", 636.580, 161.080], ["M9", 636.580, 169.080], ["M9", 636.580, 177.080], ["M9", 641.580, 161.080], ["M9", 641.580, 169.080], ["M9", 641.580, 177.080], ["M9", 646.580, 161.080], ["M9", 646.580, 169.080], ["M9", 646.580, 177.080], ["M9", 636.580, 211.080], ["M9", 636.580, 219.080], ["M9", 636.580, 227.080], ["M9", 641.580, 211.080], ["M9", 641.580, 219.080], ["M9", 641.580, 227.080], ["M9", 646.580, 211.080], ["M9", 646.580, 219.080], ["M9", 646.580, 227.080], ["M9", 686.580, 11.080], ["M9", 686.580, 19.080], ["M9", 686.580, 27.080], ["M9", 691.580, 11.080], ["M9", 691.580, 19.080], ["M9", 691.580, 27.080], ["M9", 696.580, 11.080], ["M9", 696.580, 19.080], ["M9", 696.580, 27.080], ["M9", 686.580, 61.080], ["M9", 686.580, 69.080], ["M9", 686.580, 77.080], ["M9", 691.580, 61.080], ["M9", 691.580, 69.080], ["M9", 691.580, 77.080], ["M9", 696.580, 61.080], ["M9", 696.580, 69.080], ["M9", 696.580, 77.080], ["M9", 686.580, 111.080], ["M9", 686.580, 119.080], ["M9", 686.580, 127.080], ["M9", 691.580, 111.080], ["M9", 691.580, 119.080], ["M9", 691.580, 127.080], ["M9", 696.580, 111.080], ["M9", 696.580, 119.080], ["M9", 696.580, 127.080], ["M9", 686.580, 161.080], ["M9", 686.580, 169.080], ["M9", 686.580, 177.080], ["M9", 691.580, 161.080], ["M9", 691.580, 169.080], ["M9", 691.580, 177.080], ["M9", 696.580, 161.080], ["M9", 696.580, 169.080], ["M9", 696.580, 177.080], ["M9", 686.580, 211.080], ["M9", 686.580, 219.080], ["M9", 686.580, 227.080], ["M9", 691.580, 211.080], ["M9", 691.580, 219.080], ["M9", 691.580, 227.080], ["M9", 696.580, 211.080], ["M9", 696.580, 219.080], ["M9", 696.580, 227.080], ["M9", 736.580, 11.080], ["M9", 736.580, 19.080], ["M9", 736.580, 27.080], ["M9", 741.580, 11.080], ["M9", 741.580, 19.080], ["M9", 741.580, 27.080], ["M9", 746.580, 11.080], ["M9", 746.580, 19.080], ["M9", 746.580, 27.080], ["M9", 736.580, 61.080], ["M9", 736.580, 69.080], ["M9", 736.580, 77.080], ["M9", 741.580, 61.080], ["M9", 741.580, 69.080], ["M9", 741.580, 77.080], ["M9", 746.580, 61.080], ["M9", 746.580, 69.080], ["M9", 746.580, 77.080], ["M9", 736.580, 111.080], ["M9", 736.580, 119.080], ["M9", 736.580, 127.080], ["M9", 741.580, 111.080], ["M9", 741.580, 119.080], ["M9", 741.580, 127.080], ["M9", 746.580, 111.080], ["M9", 746.580, 119.080], ["M9", 746.580, 127.080], ["M9", 736.580, 161.080], ["M9", 736.580, 169.080], ["M9", 736.580, 177.080], ["M9", 741.580, 161.080], ["M9", 741.580, 169.080], ["M9", 741.580, 177.080], ["M9", 746.580, 161.080], ["M9", 746.580, 169.080], ["M9", 746.580, 177.080], ["M9", 736.580, 211.080], ["M9", 736.580, 219.080], ["M9", 736.580, 227.080], ["M9", 741.580, 211.080], ["M9", 741.580, 219.080], ["M9", 741.580, 227.080], ["M9", 746.580, 211.080], ["M9", 746.580, 219.080], ["M9", 746.580, 227.080]]
