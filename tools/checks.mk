# Project check tools

POPPY ?= poppy
LAYPNR ?= laypnr
CHECK_THREADS ?= 4

# Simulate a testbench: $(1) its top, $(2) its files
# The simulator runs in four states from unknown registers, with the cell models' timing
# off, and ends with status 1 on $error or a failed assertion.
check_simulate = nice $(POPPY) sim -nospecify --threads $(CHECK_THREADS) --top $(1) \
	$(addprefix -v ,$(CHECK_CELL_MODELS)) $(2)

# Include folder of a testbench
check_include = -I $(1)

# Run a layout or timing script of OpenROAD commands
check_layout_script = nice $(LAYPNR) -threads $(CHECK_THREADS) -exit $(1)
