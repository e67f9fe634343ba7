error "no ECO is defined for clp_lane"
