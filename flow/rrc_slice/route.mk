# global route
# Setup and hold are repaired again on the global routes' parasitics.
export SKIP_INCREMENTAL_REPAIR = 0

# detailed route
# A clean route of the slice takes about five iterations, so a run that has not
# converged after twenty stops there. The Makefile refuses its database when
# violations remain.
export DETAILED_ROUTE_END_ITERATION = 20
