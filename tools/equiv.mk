# ------------------------------------------------------------------------------
# equiv.mk : equivalence of the last netlist of the flow with the RTL
# ------------------------------------------------------------------------------

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
EQUIV_DIR     = $(shell realpath -m $(BUILD))/equiv
EQUIV_NETLIST = $(FINAL)/$(DESIGN).v

# The golden's unknown values are free in both revisions
EQUIV_GOLDEN_X = free

.PHONY: equiv

equiv: $(EQUIV_NETLIST) $(NETLIST) tools/equiv.yaml
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(DESIGN_TOP) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@SLOW_LIB@|$(SLOW_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_SLOW_LIB)|' -e 's|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|' \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -15 $(EQUIV_DIR)/equiv.log; exit $$status
