# the stock floorplan and post-placement repairs set no cell list of their own
set_dont_use $::env(DONT_USE_CELLS)
