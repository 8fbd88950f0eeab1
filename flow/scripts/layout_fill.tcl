read_db $::env(LAYOUT_IN)

# FILL
# Filler cells alone, without decaps: these go in after routing and hold
# no metal that could come too close to a wire.
filler_placement $::env(LAYOUT_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(LAYOUT_OUT)
write_def $::env(LAYOUT_DEF)
