# Binner detailed routing settings

# The router held 41,206 MB in the route stage and 46,534 MB in the post-route ECO on 8 threads in run
# signoff_release, which leaves little of a 47 GiB machine (the Makefile checks memory and swap first).
set route_threads 8

# With full-width via stacks the router stalled at 16,000 markers, most of them M3 shorts against the stacks.
# With the stacks thinned it runs on, and the cap only bounds a pass that stops converging.
set route_end_iteration 20
