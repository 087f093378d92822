# Read by every layout stage after its set-up

# Under --no-guess a run ends with laypnr's own checks. Before the clock tree only placement and
# the grid are meaningful: the unbuffered clock net fails pulse width at thousands of pins.
check_run {placement power_grid}
