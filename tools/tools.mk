# ------------------------------------------------------------------------------
# tools.mk : command lines of the synthesis and layout tools
# ------------------------------------------------------------------------------

GATESYN  ?= gatesyn
EQCHECK  ?= eqcheck
LAYPNR   ?= laypnr
OPENROAD ?= openroad

# Synthesis of the flat block; the script takes its inputs from the environment
SYNTH_COMMAND = $(GATESYN) tools/synth.tcl

# One layout stage: $(1) is the script, $(2) the log
PNR_COMMAND = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)

# Pictures and the open tools' reading of a DEF
PICTURE_COMMAND = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)

# The tree builder spends skew on timing unless it is bounded, which moves
# port registers off the mean arrival; a bound of 0 spends none
export CTS_TOOL_ARGS = -max_skew 0

# Router commands that the layout stages call through hooks
export PNR_HOOKS = tools/pnr_hooks.tcl
