# laypnr: repair prices area low
# Every repair stopped early with room left (RSZ-9933), since by default 1% of the period is worth about
# 3% of area. The L has room to 75% and stands at 68%, so area is priced low and repair goes on.
set_opt_config -area_per_period 10

# laypnr: high effort in every stage
# The write path's stage 1 to stage 2 paths swing by some 40 ps at global route with small changes of the
# netlist (-20.6 ps on release 1.3's RTL, -63.0 ps after the handshake mend, R35a). High effort places
# again on the logic that repair rebuilds, and took the mended RTL to -14.4 ps at global route (R35b).
set_effort high
