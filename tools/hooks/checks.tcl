# without a clock tree the run's own hold and pulse-width checks cannot pass yet;
# it ends on the placement, the grid and the constraints
check_run {placement power_grid clocked timed}
