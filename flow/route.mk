# Detailed route and ECO settings. They have a content sum of their own
# (Makefile, drt.sum), so a change here redoes the detailed route and what
# follows it, never the clock tree or the global route.

# The first full pass stops the detailed route after its first iteration.
# That iteration took 1 h 38 min at eight threads, with a peak of 42 GB of
# the machine's 47 GB, on the first global route (runs/route_first.rst); the
# router's memory grows with its threads, so more threads are not an option,
# and a converged route and a whole sign-off run do not fit in one working
# session together. The violations left stand in the
# sign-off's pending list with their count. Raise this (the router's default
# is 64) for the closing route.
export DETAILED_ROUTE_END_ITERATION = 1

# The ECO round (flow/eco.tcl) repairs setup and hold and reroutes the nets
# that it changed. Its detailed route repairs every violation of the database
# as well, so on a route stopped early it would take as long as the route
# itself. With 0 it reports the routed slack and writes the database unchanged.
export ECO_REPAIR = 0
