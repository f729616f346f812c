# ------------------------------------------------------------------------------
# Makefile : synthesis and layout of the DME reply processor
# ------------------------------------------------------------------------------

DESIGN ?= dme_rp

include flow/config.mk
include tools/tools.mk

BUILD   ?= build/$(DESIGN)
NETLIST ?= $(BUILD)/synth/$(DESIGN).v
PNR     := $(BUILD)/pnr
FINAL   := $(BUILD)/final
STAMPS  := $(BUILD)/stamps

DESIGN_JSON := designs/$(DESIGN).json
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

export DESIGN_FILES  := $(RTL_FILES)
export SYNTH_SDC     := $(FUNC_SDC)
export SYNTH_NETLIST := $(NETLIST)
export FINAL_DIR     := $(FINAL)

PYTHON_EXE ?= python3

.PHONY: all synth floorplan place cts global_route route eco clock_report gds picture check early clean FORCE
.DELETE_ON_ERROR:

all: place picture check

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the sums of its inputs change, so a stage is
# redone when an input's content changes and not when only its date does.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); echo '$(SETTINGS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SETTINGS_COMMON = $(DESIGN) $(THREADS) $(KIT_REF) $(NETLIST)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

INPUTS_synth   = $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/config.mk
SETTINGS_synth = $(SETTINGS_COMMON) $(SYNTH_COMMAND)

synth: $(NETLIST)

$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth.sum
	@mkdir -p $(@D)
	$(SYNTH_COMMAND) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040|^area|^wns|^tns" $(BUILD)/synth/synth.log

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# $(1) stage name, $(2) script, $(3) input database or netlist, $(4) more inputs.
# The stamp waits for the input database, so that it sums the new one.
define stage
INPUTS_$(1)   = $(2) flow/load.tcl flow/config.mk tools/tools.mk $(FUNC_SDC) $(3) $(4)
SETTINGS_$(1) = $$(SETTINGS_COMMON) $$(call PNR_COMMAND,$(2),log)
$(STAMPS)/$(1).sum: $(3)
$(PNR)/$(1).odb: $(STAMPS)/$(1).sum
	@mkdir -p $(PNR)
	STAGE_IN=$(3) STAGE_OUT=$$@ PNR_DIR=$(PNR) $$(call PNR_COMMAND,$(2),$(PNR)/$(1).log) > /dev/null \
	  || { tail -30 $(PNR)/$(1).log; exit 1; }
endef

$(eval $(call stage,1_floorplan,flow/floorplan.tcl,$(NETLIST),$(PIN_FILE)))
$(eval $(call stage,2_scan,flow/scan_swap.tcl,$(PNR)/1_floorplan.odb))
$(eval $(call stage,3_pdn,flow/pdn.tcl,$(PNR)/2_scan.odb))
$(eval $(call stage,4_global_place,flow/global_place.tcl,$(PNR)/3_pdn.odb))
$(eval $(call stage,5_stitch,flow/scan_stitch.tcl,$(PNR)/4_global_place.odb))
$(eval $(call stage,6_place,flow/place.tcl,$(PNR)/5_stitch.odb))

$(eval $(call stage,7_cts,flow/cts.tcl,$(PNR)/6_place.odb,flow/corners.tcl))
$(eval $(call stage,8_global_route,flow/global_route.tcl,$(PNR)/7_cts.odb,flow/corners.tcl))
$(eval $(call stage,9_route,flow/route.tcl,$(PNR)/8_global_route.odb,flow/corners.tcl))
$(eval $(call stage,10_eco,flow/eco.tcl,$(PNR)/9_route.odb,flow/corners.tcl $(PNR)/8_global_route.guide))

floorplan: $(PNR)/3_pdn.odb
place: $(PNR)/6_place.odb
cts: $(PNR)/7_cts.odb
global_route: $(PNR)/8_global_route.odb
route: $(PNR)/9_route.odb
eco: $(PNR)/10_eco.odb

# The global routing guides, and the routed DEF and netlist that sign-off
# reads, which the routing stage writes and the ECO stage writes again
$(PNR)/8_global_route.guide: $(PNR)/8_global_route.odb
$(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v: $(PNR)/10_eco.odb

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

# Skew, insertion delay and SRAM clock lead at the slow corner, and clock slew
# at the typical corner, where its limit applies
CLOCK_REPORTS = $(PNR)/7_cts_clock_slow.rpt $(PNR)/7_cts_clock_typ.rpt

clock_report: $(CLOCK_REPORTS)

$(PNR)/7_cts_clock_%.rpt: $(PNR)/7_cts.odb flow/clock_report.tcl flow/corners.tcl
	STAGE_IN=$< STAGE_OUT=$@ REPORT_CORNER=$* $(call PNR_COMMAND,flow/clock_report.tcl,$(PNR)/7_cts_clock_$*.log) > /dev/null

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

gds: $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).png

$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@

$(FINAL)/$(DESIGN).png: $(FINAL)/$(DESIGN).def flow/picture.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(call PICTURE_COMMAND,flow/picture.tcl,$(FINAL)/picture.log) > /dev/null

# The placed DEF, netlist and report are written by the placement stage
$(PNR)/6_place.def $(PNR)/6_place.v $(PNR)/6_place.rpt: $(PNR)/6_place.odb

# ------------------------------------------------------------------------------
# Picture, checks and early sign-off
# ------------------------------------------------------------------------------

picture: $(PNR)/6_place.png

$(PNR)/6_place.png: $(PNR)/6_place.def flow/picture.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(call PICTURE_COMMAND,flow/picture.tcl,$(PNR)/picture.log) > /dev/null

check: $(PNR)/6_place.odb
	STAGE_IN=$< $(call PNR_COMMAND,flow/check_floorplan.tcl,$(PNR)/check.log)

early: $(PNR)/6_place.def
	signoff run signoff/$(DESIGN).toml --early $<

clean:
	rm -rf $(BUILD)/synth $(PNR) $(FINAL) $(STAMPS)

include tools/equiv.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The function checks, the flow at full size as far as it goes, equivalence of
# its last netlist, the early sign-off on the placed DEF, and the floorplan and
# slack checks. Every step runs, and the last line counts them.
CI_OUT   = build/ci
CI_STEPS = ci-function ci-place ci-equiv ci-early ci-floorplan ci-slack

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out $(CI_OUT)/function -j $(THREADS)

ci-place: place picture

# An equivalence that is not proved fails unless signoff/pending lists it as
# equiv_placed, and a listed one that is proved fails too.
ci-equiv:
	@if $(MAKE) --no-print-directory equiv; then result=proved; else result=open; fi; \
	if grep -q '^equiv_placed ' signoff/pending; then listed=listed; else listed=unlisted; fi; \
	echo "equivalence $$result, $$listed"; \
	test "$$result-$$listed" = "proved-unlisted" -o "$$result-$$listed" = "open-listed"

ci-early: $(PNR)/6_place.def
	signoff run signoff/$(DESIGN).toml --early $< --out $(CI_OUT)/early -j $(THREADS)

ci-floorplan: check

ci-slack: $(PNR)/6_place.rpt
	python3 flow/check_slack.py $< signoff/pending
