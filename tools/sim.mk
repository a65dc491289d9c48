# Simulator commands of the project's checks

# Threads of one check's simulation
SIM_THREADS := 4

# RTL defines of the build, for every run and build of a bench
sim_defines = $(foreach define,$(RTL_DEFINES),+define+$(define) )

# Four-state run of a bench: top module, then sources and plusargs. The cell models run without their
# specify blocks, so that a netlist starts from X and takes no timing checks.
sim_run = $(SIM) sim -nospecify --threads $(SIM_THREADS) $(sim_defines)--top $(1) $(2)

# Sources from a file list, and library files whose modules are used only where instantiated
sim_file_list = -f $(1)
sim_library = $(addprefix -v ,$(1))

# Two-state build of a bench with Verilator's options, tracing activity to the SAIF file that the bench's trace
# module opens: build folder, program name, top module, sources, cell libraries. Netlist names start with an
# underscore, so the trace must keep them.
sim_verilate = $(SIM) verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal $(sim_defines)--top-module $(3) \
    --x-initial unique --x-assign unique -j $(SIM_THREADS) --Mdir $(1) -o $(2) $(4) $(call sim_library,$(5))

# Options of a run of such a build: registers and memories start from random values
SIM_RUN_OPTIONS := +verilator+rand+reset+2
