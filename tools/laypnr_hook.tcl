# Layout stage hook

# Under --no-guess a run ends with laypnr's own checks. Only placement and the grid are checked,
# because before the clock tree the unbuffered clock net fails pulse width at thousands of pins.
check_run {placement power_grid}
