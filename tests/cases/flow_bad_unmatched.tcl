# Constraint that matches nothing

# Read a constraint on a misspelt port
read_constraints tests/cases/flow_bad_unmatched.sdc
