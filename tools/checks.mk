# Simulator command lines of the project's own checks. flow/checks.mk names
# only SIM_RUN: $(call SIM_RUN,TOP,FILE_LIST) compiles the files that
# FILE_LIST names and runs TOP in four states. Timing in the cell models is
# left out, as the netlist runs with zero delays.
SIM_RUN = poppy sim -nospecify --top $(1) -f $(2)

# Testbench runs outside sign-off: $(call BENCH_RUN,TOP,FILE_LIST,PLUSARGS).
# Registers start at 0, because mac_rx_start has no reset and is unknown for
# the first three cycles of the port reset, which the testbench's own
# unknown-value check reports before any case begins.
BENCH_RUN = poppy sim -nospecify --x-initial 0 --threads $(THREADS) --top $(1) -f $(2) $(3)
