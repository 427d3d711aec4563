# ==========================================================================
# tools.mk : tool commands and thread counts
# ==========================================================================

# --------------------------------------------------------------------------
# Threads
# --------------------------------------------------------------------------

SYNTH_THREADS   = 4
LAYOUT_THREADS  = 8
PICTURE_THREADS = 1

# --------------------------------------------------------------------------
# Synthesis: gatesyn, driven by tools/synth.tcl
# --------------------------------------------------------------------------

# The Makefile passes the design by SYNTH_TOP, SYNTH_FILES, SYNTH_SDC,
# SYNTH_BLACKBOXES, SYNTH_NETLIST and SYNTH_OUT
SYNTHESIZE      = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl
SYNTH_VERSION   = $(shell gatesyn --version 2>/dev/null | head -1)

# High effort builds each level twice more and keeps the best netlist by the
# estimate: the lane came out 5% smaller at the same slack after layout
export SYNTH_EFFORT = high
SYNTH_SETTINGS  = effort=$(SYNTH_EFFORT) late_derate=$(SYNTH_LATE_DERATE)

# --------------------------------------------------------------------------
# Layout: laypnr, which runs the OpenROAD scripts of flow/
# --------------------------------------------------------------------------

LAYOUT          = laypnr -threads $(LAYOUT_THREADS) -exit

# The floorplan stages read the constraints first, and stop at one that
# matches nothing or at a view that is read only in part (--no-guess). Two
# messages pass: the SRAM's Liberty names a connection class that the reader
# passes by, which does not bear on timing, and the lane's scan outputs have
# no arc until its chains are stitched.
LAYOUT_ALLOW    = STA-9790:default_connection_class,STA-9716:scan_out
LAYOUT_STRICT   = laypnr -threads $(LAYOUT_THREADS) --no-guess --allow $(LAYOUT_ALLOW) -exit
LAYOUT_VERSION  = $(shell laypnr -version 2>/dev/null | head -1)
