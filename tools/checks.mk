# Simulator command line of the project's own checks. flow/checks.mk names
# only this variable: $(call SIM_RUN,TOP,FILE_LIST) compiles the files that
# FILE_LIST names and runs TOP in four states. Timing in the cell models is
# left out, as the netlist runs with zero delays.
SIM_RUN = poppy sim -nospecify --top $(1) -f $(2)
