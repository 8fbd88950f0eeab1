# CORNERS
# Every step after placement times the slow and the fast corner together:
# setup is repaired at both, hold mainly binds at the fast one.
define_corners slow fast
foreach lib $::env(LAYOUT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LAYOUT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
