# Revision B guard band

# Read after the level's own constraints. Aging adds hold uncertainty at
# every corner and a tighter data transition limit; setup and the clock
# path limit stay those of Revision A.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
