# OFFSET ECO
# The patch's own paths are repaired on the extracted routes to this setup slack at the
# slow corner, well above the distance of the stage's timing from sign-off's.
set eco_setup_margin 0.30
