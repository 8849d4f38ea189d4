# laypnr: repair prices area low
# Every repair stopped early with room left (RSZ-9933), since by default 1% of the period is worth about
# 3% of area. The L has room to 75% and stands at 68%, so area is priced low and repair goes on.
set_opt_config -area_per_period 10
