# simulator of the own checks: four states, kit cell models without timing
SIM = poppy
SIM_THREADS ?= 4
SIM_RUN = $(SIM) sim -nospecify --threads $(SIM_THREADS) +define+FUNCTIONAL
# net activity of the testbench's design from a start time in ps
SIM_ACTIVITY = --activity {activity} --activity-scope como_rbf_tb.dut --activity-from {start_ps}
