# ------------------------------------------------------------------------------
# gate.mk : scan shift and reset simulations of the gate netlist
# ------------------------------------------------------------------------------

POPPY        ?= poppy
PYTHON_EXE   ?= python3
KIT_REF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

GATE_NETLIST ?= build/dme_rp/final/dme_rp.v
GATE_BUILD   ?= build/gate
GATE_THREADS ?= 4
GATE_SEED    ?= 1
GATE_DIR      = $(GATE_BUILD)/$(basename $(notdir $(GATE_NETLIST)))

# Lengths a chain may have; eight values fix each chain's own
SCAN_LENGTHS ?= 3422 3423

# The self-tests break the scan input of the flop at this place in the
# netlist, and the reset of the register behind this output
FAULT_SCAN_FLOP  ?= 12000
FAULT_RESET_PORT ?= rpt_valid

GATE_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Zero delay from the unknown state. The cells' specify blocks are off, and the
# SRAM model is read in its functional form, whose inputs do not pass through
# the delayed nets of a specify block.
GATE_SIM = $(POPPY) sim -nospecify +define+FUNCTIONAL --threads $(GATE_THREADS) \
           --build-threads $(GATE_THREADS) --seed $(GATE_SEED) $(GATE_MODELS)

empty :=
space := $(empty) $(empty)
comma := ,
SCAN_ARGS = +scan_lengths=$(subst $(space),$(comma),$(strip $(SCAN_LENGTHS))) +seed=$(GATE_SEED)

# The netlist is taken as it stands, so that a check never starts the layout
# flow that writes it.
gate_netlist = test -f $(1) || { echo "gate: no netlist $(1)"; exit 1; }; mkdir -p $(GATE_DIR)

# $(1) testbench, $(2) netlist, $(3) log, $(4) plusargs
gate_run = $(call gate_netlist,$(2)) && \
  { /usr/bin/time -f 'elapsed %e s, %M kB' $(GATE_SIM) tb/gate/$(1).sv $(2) --top $(1) $(4) > $(3) 2>&1; }; \
  status=$$?; tail -14 $(3); exit $$status

# A self-test passes only when the check fails on the broken copy
# $(1) testbench, $(2) fault option, $(3) broken copy, $(4) log, $(5) plusargs
gate_selftest = $(call gate_netlist,$(GATE_NETLIST)) && \
  $(PYTHON_EXE) tb/gate/netlist_fault.py $(2) $(GATE_NETLIST) $(3) || exit 1; \
  { $(GATE_SIM) tb/gate/$(1).sv $(3) --top $(1) $(5) > $(4) 2>&1; }; \
  status=$$?; tail -14 $(4); \
  if [ $$status -eq 0 ]; then echo "$(1): passed on the broken copy $(3)"; exit 1; fi; \
  echo "$(1): fails on the broken copy, as it must (exit $$status)"

.PHONY: scan_shift reset_x scan_shift_selftest reset_x_selftest

scan_shift:
	@$(call gate_run,scan_shift_tb,$(GATE_NETLIST),$(GATE_DIR)/scan_shift.log,$(SCAN_ARGS))

reset_x:
	@$(call gate_run,reset_x_tb,$(GATE_NETLIST),$(GATE_DIR)/reset_x.log)

scan_shift_selftest:
	@$(call gate_selftest,scan_shift_tb,--tie-scan $(FAULT_SCAN_FLOP),$(GATE_DIR)/broken_chain.v,$(GATE_DIR)/scan_shift_selftest.log,$(SCAN_ARGS))

reset_x_selftest:
	@$(call gate_selftest,reset_x_tb,--no-reset $(FAULT_RESET_PORT),$(GATE_DIR)/broken_reset.v,$(GATE_DIR)/reset_x_selftest.log)
