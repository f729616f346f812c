# ------------------------------------------------------------------------------
# Makefile : synthesis and layout of both revisions
# ------------------------------------------------------------------------------

# DESIGN selects the revision: dme_rp (DME) or dme_rp_tacan (DME/TACAN). Both
# have the top module dme_rp, and the stages name their files by DESIGN.
DESIGN    ?= dme_rp
REVISIONS := dme_rp dme_rp_tacan
export DESIGN

# A revision's own settings override the common ones. The base has none, so
# its stamps sum the same inputs as before the second revision.
REVISION_CONFIG := $(wildcard flow/$(DESIGN).mk)

include flow/config.mk
include $(REVISION_CONFIG)
include tools/tools.mk

BUILD_ROOT ?= build
BUILD      ?= $(BUILD_ROOT)/$(DESIGN)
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

.PHONY: all synth floorplan place cts global_route route eco fix clock_report gds handoff picture doc_picture check check_selftest \
        check_routed check_routed_selftest check_overflow shift_slack shift_slack_selftest power_sources early signoff clean FORCE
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

INPUTS_synth   = $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/config.mk $(REVISION_CONFIG)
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
INPUTS_$(1)   = $(2) flow/load.tcl flow/rc.tcl flow/config.mk tools/tools.mk $(FUNC_SDC) $(3) $(4) $(REVISION_CONFIG)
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
$(eval $(call stage,6_place,flow/place.tcl,$(PNR)/5_stitch.odb,flow/repair.tcl))

$(eval $(call stage,7_cts,flow/cts.tcl,$(PNR)/6_place.odb,flow/corners.tcl flow/repair.tcl))
$(eval $(call stage,8_global_route,flow/global_route.tcl,$(PNR)/7_cts.odb,flow/corners.tcl flow/repair.tcl $(PNR_HOOKS)))
$(eval $(call stage,9_route,flow/route.tcl,$(PNR)/8_global_route.odb,flow/corners.tcl))
$(eval $(call stage,10_eco,flow/eco.tcl,$(PNR)/9_route.odb,flow/corners.tcl $(PNR)/8_global_route.guide $(PNR_HOOKS)))
$(eval $(call stage,11_fix,flow/fix.tcl,$(PNR)/10_eco.odb,flow/corners.tcl flow/repair.tcl $(PNR)/8_global_route.guide $(PNR_HOOKS)))

floorplan: $(PNR)/3_pdn.odb
place: $(PNR)/6_place.odb
cts: $(PNR)/7_cts.odb
global_route: $(PNR)/8_global_route.odb
route: $(PNR)/9_route.odb
eco: $(PNR)/10_eco.odb
fix: $(PNR)/11_fix.odb

# The global routing guides, and the routed DEF and netlist that sign-off
# reads, which the routing stage writes and the ECO and fix stages write again
$(PNR)/8_global_route.guide $(PNR)/8_global_route.rpt: $(PNR)/8_global_route.odb
$(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v: $(PNR)/11_fix.odb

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

# The picture in the README: the final layout's, scaled and reduced in
# colours (ImageMagick), committed as doc/layout.png
DOC_PICTURE ?= doc/layout$(subst dme_rp,,$(DESIGN)).png

doc_picture: $(FINAL)/$(DESIGN).png
	convert $< -resize 1400x -colors 128 $(DOC_PICTURE)

# The placed DEF, netlist and report are written by the placement stage
$(PNR)/6_place.def $(PNR)/6_place.v $(PNR)/6_place.rpt: $(PNR)/6_place.odb

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_FILES   := $(HANDOFF)/$(DESIGN).lef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
                   $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc

INPUTS_handoff   = flow/handoff.tcl flow/corners.tcl flow/rc.tcl flow/config.mk tools/tools.mk $(FUNC_SDC) $(PNR_HOOKS) \
                   $(PNR)/11_fix.odb $(REVISION_CONFIG)
SETTINGS_handoff = $(SETTINGS_COMMON) $(call PNR_COMMAND,flow/handoff.tcl,log)
$(STAMPS)/handoff.sum: $(PNR)/11_fix.odb

handoff: $(HANDOFF_FILES)

$(HANDOFF)/$(DESIGN).lef: $(STAMPS)/handoff.sum
	@mkdir -p $(@D)
	STAGE_IN=$(PNR)/11_fix.odb HANDOFF_DIR=$(@D) HANDOFF_VIEW=abstract \
	  $(call PNR_COMMAND,flow/handoff.tcl,$(PNR)/handoff_abstract.log) > /dev/null \
	  || { tail -30 $(PNR)/handoff_abstract.log; exit 1; }

# Each corner's model is written in a session with only that corner loaded.
# With the slow and fast corners loaded together, the fast model took the
# slow corner's minimum period.
$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(STAMPS)/handoff.sum
	@mkdir -p $(@D)
	STAGE_IN=$(PNR)/11_fix.odb HANDOFF_DIR=$(@D) HANDOFF_VIEW=$* \
	  $(call PNR_COMMAND,flow/handoff.tcl,$(PNR)/handoff_$*.log) > /dev/null \
	  || { tail -30 $(PNR)/handoff_$*.log; exit 1; }

$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).gds: $(HANDOFF)/%: $(FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

# Each mode's SDC is written in a session of its own from its source, on the
# parasitics of the slow and fast corners, with every port delay resolved
HANDOFF_SDC_SPEF := $(foreach corner,$(filter slow_% fast_%,$(HANDOFF_CORNERS)),$(HANDOFF)/$(DESIGN)_$(corner).spef)

$(HANDOFF)/%.sdc: constraints/%.sdc $(STAMPS)/handoff.sum $(HANDOFF_SDC_SPEF)
	@mkdir -p $(@D)
	STAGE_IN=$(PNR)/11_fix.odb HANDOFF_DIR=$(@D) HANDOFF_VIEW=sdc HANDOFF_SDC=$< \
	  $(call PNR_COMMAND,flow/handoff.tcl,$(PNR)/handoff_$*_sdc.log) > /dev/null \
	  || { tail -30 $(PNR)/handoff_$*_sdc.log; exit 1; }

# Each hand-off SDC and its source are read back in the open timer on the
# hand-off netlist and parasitics, one corner a session, four sessions side
# by side. The self-test changes one port delay and hands off a source as it
# is, and passes only if the check fails on both.
STA                ?= sta
HANDOFF_CHECK      := $(PNR)/handoff_check
HANDOFF_CHECK_JOBS := 4
HANDOFF_CHECK_IN   := $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc $(HANDOFF)/$(DESIGN).v $(HANDOFF_SDC_SPEF) \
                      flow/check_handoff_sdc.py flow/check_handoff_sdc.tcl

.PHONY: check_handoff_sdc check_handoff_sdc_selftest

check_handoff_sdc: $(HANDOFF_CHECK_IN)
	STA="$(STA)" $(PYTHON_EXE) flow/check_handoff_sdc.py --jobs $(HANDOFF_CHECK_JOBS) $(HANDOFF) $(HANDOFF_CHECK) func shift

check_handoff_sdc_selftest: $(HANDOFF_CHECK_IN)
	STA="$(STA)" $(PYTHON_EXE) flow/check_handoff_sdc.py --selftest --jobs $(HANDOFF_CHECK_JOBS) $(HANDOFF) $(HANDOFF_CHECK)/selftest

# ------------------------------------------------------------------------------
# Picture, checks and early sign-off
# ------------------------------------------------------------------------------

picture: $(PNR)/6_place.png

$(PNR)/6_place.png: $(PNR)/6_place.def flow/picture.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(call PICTURE_COMMAND,flow/picture.tcl,$(PNR)/picture.log) > /dev/null

FLOORPLAN_PENDING = PENDING_FILE=signoff/pending PENDING_KEY=$(PENDING_PREFIX)utilization

check: $(PNR)/6_place.odb
	STAGE_IN=$< $(FLOORPLAN_PENDING) $(call PNR_COMMAND,flow/check_floorplan.tcl,$(PNR)/check.log)

# The floorplan check's self-test: with a utilization target ten points
# below the layout's and no open items, the check must fail on utilization,
# and with any target in tolerance and the item listed, it must fail too
check_selftest: $(PNR)/6_place.odb
	@printf '' > $(PNR)/check_selftest_none
	@printf '$(PENDING_PREFIX)utilization  listed\n' > $(PNR)/check_selftest_listed
	@if STAGE_IN=$< CORE_UTILIZATION=$$(($(CORE_UTILIZATION) - 10)) PENDING_FILE=$(PNR)/check_selftest_none \
	  PENDING_KEY=$(PENDING_PREFIX)utilization \
	  $(call PNR_COMMAND,flow/check_floorplan.tcl,$(PNR)/check_selftest.log) > /dev/null; then \
	  echo "check_selftest: the floorplan check passed a utilization target 10 points off"; exit 1; \
	elif grep -q "utilization .* is more than .* not listed" $(PNR)/check_selftest.log; then \
	  echo "check_selftest: the utilization target 10 points off failed the check, as it must"; \
	else echo "check_selftest: the check stopped without a utilization failure"; exit 1; fi
	@if STAGE_IN=$< UTILIZATION_TOLERANCE=100 PENDING_FILE=$(PNR)/check_selftest_listed \
	  PENDING_KEY=$(PENDING_PREFIX)utilization \
	  $(call PNR_COMMAND,flow/check_floorplan.tcl,$(PNR)/check_selftest_listed.log) > /dev/null; then \
	  echo "check_selftest: the floorplan check passed a met utilization listed as open"; exit 1; \
	elif grep -q "open item .*utilization must go" $(PNR)/check_selftest_listed.log; then \
	  echo "check_selftest: a met utilization listed as open failed the check, as it must"; \
	else echo "check_selftest: the check stopped without failing on the listed item"; exit 1; fi

# Supplies, wiring, macros and router violations of the routed database; the
# self-test plants one fault of each kind and passes only if all are found
check_routed: $(PNR)/11_fix.odb
	STAGE_IN=$< DRC_REPORT=$(PNR)/11_fix_drc.rpt $(call PNR_COMMAND,flow/check_routed.tcl,$(PNR)/check_routed.log)

check_routed_selftest: $(PNR)/11_fix.odb
	STAGE_IN=$< DRC_REPORT=$(PNR)/11_fix_drc.rpt CHECK_FAULTS=1 \
	  $(call PNR_COMMAND,flow/check_routed.tcl,$(PNR)/check_routed_selftest.log)

# Scan shift timing of the fixed database at the slow and fast corners, on
# the fix stage's last parasitics, against the open items as for the
# functional slack. No layout stage reads the shift constraints. The
# self-test moves the scan inputs' earliest change 5 ns ahead of the clock
# edge, which no chain head holds, and passes only if the check then fails on
# hold.
SHIFT_CORNERS := slow fast
SHIFT_SPEF    := $(foreach corner,$(SHIFT_CORNERS),$(PNR)/11_fix_$(corner).spef)
SHIFT_INPUTS  := $(PNR)/11_fix.odb $(SHIFT_SPEF) flow/shift_slack.tcl $(PNR_HOOKS) tools/tools.mk

$(SHIFT_SPEF): $(PNR)/11_fix.odb

$(PNR)/11_fix_shift.rpt: constraints/shift.sdc $(SHIFT_INPUTS)
	STAGE_IN=$(PNR)/11_fix.odb STAGE_OUT=$@ SHIFT_SDC=$< \
	  $(call PNR_COMMAND,flow/shift_slack.tcl,$(PNR)/shift_slack.log) > /dev/null \
	  || { tail -30 $(PNR)/shift_slack.log; exit 1; }

$(PNR)/shift_selftest.sdc: constraints/shift.sdc
	{ cat $<; echo 'set_input_delay {*}$$core -min -5.0 [get_ports scan_in*]'; } > $@

$(PNR)/11_fix_shift_selftest.rpt: $(PNR)/shift_selftest.sdc $(SHIFT_INPUTS)
	STAGE_IN=$(PNR)/11_fix.odb STAGE_OUT=$@ SHIFT_SDC=$< \
	  $(call PNR_COMMAND,flow/shift_slack.tcl,$(PNR)/shift_slack_selftest.log) > /dev/null \
	  || { tail -30 $(PNR)/shift_slack_selftest.log; exit 1; }

shift_slack: $(PNR)/11_fix_shift.rpt flow/check_slack.py
	python3 flow/check_slack.py $< signoff/pending $(PENDING_PREFIX)shift $(SHIFT_CORNERS)

shift_slack_selftest: $(PNR)/11_fix_shift_selftest.rpt flow/check_slack.py
	python3 flow/check_slack.py --selftest
	@if python3 flow/check_slack.py $< /dev/null shift $(SHIFT_CORNERS) > $(PNR)/shift_slack_selftest.txt; then \
	  cat $(PNR)/shift_slack_selftest.txt; \
	  echo "shift_slack_selftest: the check passed scan inputs that change 5 ns before the clock edge"; exit 1; \
	elif grep -q "^FAIL  hold slack" $(PNR)/shift_slack_selftest.txt; then \
	  cat $(PNR)/shift_slack_selftest.txt; \
	  echo "shift_slack_selftest: scan inputs that change 5 ns before the clock edge failed the check on hold, as they must"; \
	else cat $(PNR)/shift_slack_selftest.txt; \
	  echo "shift_slack_selftest: the check stopped without a hold failure"; exit 1; fi

# Gcell edges over the adjusted capacity after the final global route, against
# the open items, and the check's self-test on bad reports. The open items of
# the own checks carry the revision's prefix (PENDING_PREFIX), none for the base.
check_overflow: $(PNR)/8_global_route.rpt flow/check_overflow.py
	python3 flow/check_overflow.py --selftest
	python3 flow/check_overflow.py $< signoff/pending $(PENDING_PREFIX)global_route_overflow

# Feed points of the sign-off power and IR-drop checks, at the strap ends of
# the final layout
power_sources: $(FINAL)/$(DESIGN).def flow/power_sources.py
	$(PYTHON_EXE) flow/power_sources.py $< signoff/$(DESIGN)_power.toml

early: $(PNR)/6_place.def
	signoff run signoff/$(DESIGN).toml --early $<

clean:
	rm -rf $(BUILD)/synth $(PNR) $(FINAL) $(HANDOFF) $(STAMPS)

# The gate-level checks read the final netlist of the revision being built
GATE_NETLIST ?= $(FINAL)/$(DESIGN).v
GATE_BUILD   ?= $(BUILD_ROOT)/gate

include tools/equiv.mk
include tools/gate.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Both revisions run side by side, each on CI_THREADS of the machine's 15
# cores, with every line led by the revision's name and a log of each in
# $(BUILD_ROOT)/ci. The stamps hold the thread count, so a later build on the
# default count redoes these stages.
CI_THREADS ?= 7
CI_RUNS     = $(addprefix ci-run-,$(REVISIONS))

.PHONY: ci ci-steps $(CI_RUNS)

ci:
	@$(MAKE) --no-print-directory -k -j $(words $(REVISIONS)) $(CI_RUNS); status=$$?; \
	for revision in $(REVISIONS); do grep -h "^ci $$revision:" $(BUILD_ROOT)/ci/$$revision.log \
	  || echo "ci $$revision: no count"; done; \
	exit $$status

$(CI_RUNS): ci-run-%:
	@mkdir -p $(BUILD_ROOT)/ci
	@{ $(MAKE) --no-print-directory -j 1 DESIGN=$* BUILD=$(BUILD_ROOT)/$* THREADS=$(CI_THREADS) ci-steps 2>&1; \
	  echo $$? > $(BUILD_ROOT)/ci/$*.status; } | tee $(BUILD_ROOT)/ci/$*.log | sed -u 's/^/$* | /'
	@test "$$(cat $(BUILD_ROOT)/ci/$*.status)" = 0

# One revision: the function checks, the flow at full size through detailed
# routing, the ECO and the fix stage, equivalence of the routed netlist, the
# early sign-off on the placed DEF, the floorplan, routing, slack and overflow
# checks, shift slack, and the gate-level scan and reset checks with their
# self-tests.
# Every step runs, and the last line counts them.
CI_OUT   = $(BUILD_ROOT)/ci/$(DESIGN)
CI_STEPS = ci-function ci-layout ci-equiv ci-early ci-floorplan ci-routed ci-slack ci-shift ci-gate

.PHONY: $(CI_STEPS) equiv_listed

ci-steps:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci $(DESIGN): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function -j $(THREADS)

ci-layout: place picture fix gds

# An equivalence that is not proved fails unless signoff/pending lists it as
# equiv_routed, and a listed one that is proved fails too.
ci-equiv: equiv_listed

equiv_listed:
	@if $(MAKE) --no-print-directory equiv; then result=proved; else result=open; fi; \
	if grep -q '^$(PENDING_PREFIX)equiv_routed ' signoff/pending; then listed=listed; else listed=unlisted; fi; \
	echo "equivalence $$result, $$listed"; \
	test "$$result-$$listed" = "proved-unlisted" -o "$$result-$$listed" = "open-listed"

ci-early: $(PNR)/6_place.def
	signoff run signoff/$(DESIGN).toml --early $< --out $(CI_OUT)/early -j $(THREADS)

ci-floorplan: check check_selftest

ci-routed: check_routed check_routed_selftest

ci-slack: $(PNR)/6_place.rpt $(PNR)/11_fix.odb
	python3 flow/check_slack.py $(PNR)/6_place.rpt signoff/pending $(PENDING_PREFIX)placed
	python3 flow/check_slack.py $(PNR)/11_fix.rpt signoff/pending $(PENDING_PREFIX)routed
	$(MAKE) --no-print-directory check_overflow

ci-shift: shift_slack shift_slack_selftest

ci-gate: $(FINAL)/$(DESIGN).v
	$(MAKE) --no-print-directory scan_shift reset_x scan_shift_selftest reset_x_selftest

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Jobs of a sign-off run. They change no figure, and are not in the stamps,
# so a sign-off run may take more of the machine than the layout stages.
SIGNOFF_JOBS ?= $(THREADS)

# Both revisions in turn, the base first: the DME/TACAN configuration compares
# its pins and outline with the base's final DEF (FROZEN_START). A revision
# that fails does not stop the next.
.PHONY: signoff-revision

signoff:
	@status=0; \
	for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory DESIGN=$$revision BUILD=$(BUILD_ROOT)/$$revision signoff-revision || status=1; \
	done; \
	$(MAKE) --no-print-directory compare_abstracts || status=1; \
	exit $$status

# Every result from the sources to GDS and the hand-off views, the own
# checks, then the whole sign-off run. Its verdict is the last line; an open
# item keeps it at OPEN.
# The equivalence counts as in CI: an open one passes only where it is listed.
signoff-revision: fix gds picture power_sources handoff $(FROZEN_START)
	$(MAKE) --no-print-directory check check_selftest check_routed check_routed_selftest check_overflow equiv_listed
	$(MAKE) --no-print-directory check_handoff_sdc check_handoff_sdc_selftest
	$(MAKE) --no-print-directory scan_shift reset_x scan_shift_selftest reset_x_selftest
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory check_current

# The release bars of both revisions, on what 'make signoff' built: nothing
# may be open. Run after 'make signoff' in the same checkout.
.PHONY: release release-revision

release:
	@status=0; \
	for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory DESIGN=$$revision BUILD=$(BUILD_ROOT)/$$revision release-revision || status=1; \
	done; \
	exit $$status

release-revision: fix gds power_sources $(FROZEN_START)
	signoff run signoff/$(DESIGN).toml --release -j $(SIGNOFF_JOBS)

# Current density of the grid from the sign-off run's IR-drop results, which
# every sign-off run writes anew, against the kit's limits
SIGNOFF_IR ?= $(BUILD_ROOT)/signoff/$(DESIGN)/ir

.PHONY: check_current compare_abstracts

check_current: $(FINAL)/$(DESIGN).def flow/check_current.py
	python3 flow/check_current.py $(TECH_LEF) $< $(SRAM_LEF) $(SIGNOFF_IR)/VDD.current.csv $(SIGNOFF_IR)/VSS.current.csv

# Outline, pins and supply pins of both revisions' abstracts
compare_abstracts: flow/compare_abstracts.py
	python3 flow/compare_abstracts.py $(BUILD_ROOT)/dme_rp/handoff/dme_rp.lef $(BUILD_ROOT)/dme_rp_tacan/handoff/dme_rp_tacan.lef

# The base's final DEF, which a revision's [frozen] table starts from. The
# base's own make decides from its stamps whether anything is redone.
ifdef FROZEN_START
$(FROZEN_START): FORCE
	$(MAKE) --no-print-directory DESIGN=$(FROZEN_BASE) BUILD=$(BUILD_ROOT)/$(FROZEN_BASE) fix
endif
