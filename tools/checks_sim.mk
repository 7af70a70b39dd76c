# ------------------------------------------------------------------
# checks_sim.mk   Simulator command line of the project checks
# ------------------------------------------------------------------

# $(call check_simulation,TOP) compiles and runs a bench in four states
# with every register unknown at the start. The checks append their
# file list (-f) and plusargs. Cell models run without their specify
# blocks, as zero-delay models.
check_simulation = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) \
                   -nospecify --top $(1)
