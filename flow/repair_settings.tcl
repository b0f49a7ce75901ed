# Cells barred from repair

# The floorplan and post-placement repair steps do not bar cells themselves,
# so bar the same cells as the other steps, or repair picks the smallest sizes
# and the hold buffers.
set_dont_use $::env(DONT_USE_CELLS)
