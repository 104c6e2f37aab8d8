# Top ECO

# No steps on the routed top for now, so that the final stage fills and
# streams the routed top as it is. With the slice's steps (run T19) the
# repairs took setup from -632.7 to -200.7 ps and hold from -139.7 to
# +2.6 ps on the extracted routes, but the route of the changed nets alone
# stopped with DRT-1231 in its third pass on every attempt, 65 minutes
# each, and a route of the whole top takes 9,256 s at 10 threads (run T17).
set eco_steps {}
