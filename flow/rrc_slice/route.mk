# global route
export SKIP_INCREMENTAL_REPAIR = 0

# detailed route
