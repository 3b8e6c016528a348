# Detailed route and ECO settings. They have a content sum of their own
# (Makefile, drt.sum), so a change here redoes the detailed route and what
# follows it, never the clock tree or the global route.

# The first full pass stops the detailed route early: with 1 here the router
# ran two iterations (0 and 1) and left 4,834 violations after 2 h 9 min at
# eight threads, with a peak of 43 GB of the machine's 47 GB
# (runs/signoff_first.rst). The router's memory is said to grow with its
# thread count (not measured here), so the count stays at eight. The
# violations left stand in the sign-off's pending list. Raise this (the
# router's default is 64) for the closing route.
export DETAILED_ROUTE_END_ITERATION = 1

# The ECO round (flow/eco.tcl) repairs setup and hold and reroutes the nets
# that it changed. Its detailed route repairs every violation of the database
# as well, so on a route stopped early it would take as long as the route
# itself. With 0 it reports the routed slack and writes the database unchanged.
export ECO_REPAIR = 0
