# Filler
# Fill goes in before detailed routing, where it routes clean, and the list has no decap cells, which break M1.b
# on this kit.
filler_placement $::env(FILL_CELLS)
global_connect
