# ==========================================================================
# checks.mk : simulator and timer commands of the own checks
# ==========================================================================

CHECK_THREADS = 4

# --------------------------------------------------------------------------
# Simulation: Poppy, four states, compiled and run in one call
# --------------------------------------------------------------------------

# Poppy exits 1 on $error or a failed assertion. Kit cells come from the
# kit's functional models. Their flops switch 1 ns after the clock edge, so
# that a flop on a deeper branch of a zero-delay clock tree never takes a
# neighbour's new value in the same time step.
KIT_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIMULATE   = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
             -DFUNCTIONAL -DUNIT_DELAY=\#1 $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v

# $(call simulate,TOP,INCLUDE_DIRECTORIES,FILES)
simulate   = $(SIMULATE) --top $(1) $(addprefix -I,$(2)) $(3)

# --------------------------------------------------------------------------
# Flat timing: laypnr on OpenROAD scripts
# --------------------------------------------------------------------------

TIME_FLAT  = laypnr -threads $(CHECK_THREADS) -exit
