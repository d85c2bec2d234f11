# ============================================================================
# Makefile : Canary-TSA build from RTL to hand-off views
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD       := build
YOSYS       ?= yosys
OPENROAD    ?= openroad -no_init -no_splash -exit
NUM_THREADS ?= 8
export NUM_THREADS
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

LEVELS := tsa_ingress canary_tsa

tsa_ingress_SDC ?= constraints/tsa_ingress.func.sdc
canary_tsa_SDC  ?= constraints/canary_tsa.func.sdc

# Each level's views come from the database that it is signed off on, its
# touch-up, which for the partition is what the top reads.
# Before the partition is routed they can be written from an earlier
# checkpoint (4_place.odb, 5_cts.odb).
tsa_ingress_ABSTRACT_SOURCE ?= 9_touchup.odb
canary_tsa_ABSTRACT_SOURCE  ?= 9_touchup.odb

PARTITION_VIEWS := $(addprefix $(BUILD)/tsa_ingress/views/, \
                     tsa_ingress.lef tsa_ingress_slow.lib tsa_ingress_fast.lib tsa_ingress_typ.lib \
                     tsa_ingress_slow_clock.txt)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
rtl_files = $(shell echo 'source flow/kit.tcl; source flow/$(1).tcl; puts $$rtl_files' | tclsh)

# The top also reads the partition's views, and its GDS at the end. Its
# touch-up reads the partition's register insertion at fast as well.
macro_views   = $(if $(filter canary_tsa,$(1)),$(PARTITION_VIEWS))
macro_gds     = $(if $(filter canary_tsa,$(1)),$(BUILD)/tsa_ingress/views/tsa_ingress.gds)
touchup_views = $(if $(filter canary_tsa,$(1)),$(BUILD)/tsa_ingress/views/tsa_ingress_fast_clock.txt)

# The views stage copies the layout that belongs to its source database.
view_gds = $(BUILD)/$(1)/$(if $(filter 9_%,$($(1)_ABSTRACT_SOURCE)),touchup.gds,$(if $(filter 8_%,$($(1)_ABSTRACT_SOURCE)),eco.gds,final.gds))

synth_inputs     = $(call rtl_files,$(1))
floorplan_inputs = $(BUILD)/$(1)/1_synth.v $($(1)_SDC) $(macro_views)
pdn_inputs       = $(BUILD)/$(1)/2_floorplan.odb
place_inputs     = $(BUILD)/$(1)/3_pdn.odb $($(1)_SDC) $(macro_views) flow/spares.tcl
cts_inputs       = $(BUILD)/$(1)/4_place.odb $($(1)_SDC) $(macro_views)
groute_inputs    = $(BUILD)/$(1)/5_cts.odb $($(1)_SDC) $(macro_views)
route_inputs     = $(BUILD)/$(1)/6_groute.odb $($(1)_SDC) $(macro_views)
final_inputs     = $(BUILD)/$(1)/6_route.odb $($(1)_SDC) $(macro_views) $(macro_gds) flow/stream.py
views_inputs     = $(BUILD)/$(1)/$($(1)_ABSTRACT_SOURCE) $($(1)_SDC) $(call view_gds,$(1))
eco_inputs       = $(wildcard flow/$(1)_eco.tcl) $(BUILD)/$(1)/7_final.odb $(BUILD)/$(1)/6_route_slow.spef $(BUILD)/$(1)/6_route_fast.spef \
                   $($(1)_SDC) $(macro_views) $(macro_gds) flow/stream.py
touchup_inputs   = $(wildcard flow/$(1)_eco.tcl) $(BUILD)/$(1)/8_eco.odb $(BUILD)/$(1)/8_eco_slow.spef $(BUILD)/$(1)/8_eco_fast.spef \
                   $($(1)_SDC) $(macro_views) $(touchup_views) $(macro_gds) flow/stream.py

synth_tool     = $(YOSYS) -c
floorplan_tool = $(OPENROAD)
pdn_tool       = $(OPENROAD)
place_tool     = $(OPENROAD)
cts_tool       = $(OPENROAD)
groute_tool    = $(OPENROAD)
route_tool     = $(OPENROAD)
final_tool     = $(OPENROAD)
views_tool     = $(OPENROAD)
eco_tool       = $(OPENROAD)
touchup_tool   = $(OPENROAD)

synth_output     = 1_synth.v
floorplan_output = 2_floorplan.odb
pdn_output       = 3_pdn.odb
place_output     = 4_place.odb
cts_output       = 5_cts.odb
groute_output    = 6_groute.odb
route_output     = 6_route.odb
final_output     = 7_final.odb
views_output     = views/$(1).lef
eco_output       = 8_eco.odb
touchup_output   = 9_touchup.odb

STAGES := synth floorplan pdn place cts groute route final views

# Each stage runs flow/STAGE.tcl, except the last layout stage.
script = flow/$(if $(filter final,$(1)),finish,$(1)).tcl

# ----------------------------------------------------------------------------
# Stage rule
# ----------------------------------------------------------------------------
# A stage runs again only when the content of its inputs changed: its stamp
# holds their checksums and is rewritten only when they differ.
define stage_rule
$(BUILD)/$(1)/stamps/$(2).md5: FORCE $(filter $(BUILD)/%,$(call $(2)_inputs,$(1)))
	@mkdir -p $$(@D)
	@md5sum flow/kit.tcl flow/$(1).tcl $(call script,$(2)) $(call $(2)_inputs,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/$(call $(2)_output,$(1)): $(BUILD)/$(1)/stamps/$(2).md5
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/views
	@echo "[$(1)] $(2)"
	@/usr/bin/time -f "$(2) %e s %M kB" -a -o $(BUILD)/$(1)/reports/runtime.txt \
	    env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$($(1)_SDC) ABSTRACT_SOURCE=$($(1)_ABSTRACT_SOURCE) \
	    $($(2)_tool) $(call script,$(2)) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@touch $$@

$(1)-$(2): $(BUILD)/$(1)/$(call $(2)_output,$(1))
.PHONY: $(1)-$(2)
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(level),$(stage)))))

$(filter %.lib %.txt,$(PARTITION_VIEWS)) $(call touchup_views,canary_tsa): $(BUILD)/tsa_ingress/views/tsa_ingress.lef
$(BUILD)/tsa_ingress/final.gds: $(BUILD)/tsa_ingress/7_final.odb
$(BUILD)/canary_tsa/final.gds: $(BUILD)/canary_tsa/7_final.odb
$(BUILD)/tsa_ingress/views/tsa_ingress.gds: $(BUILD)/tsa_ingress/views/tsa_ingress.lef

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# Each level's closing repair runs on its routed database and the route
# stage's extraction of it, and leaves 7_final.odb as it was: electrical
# misses at both levels, and timing misses where the level sets eco_timing.
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),eco)))

define eco_files
$(BUILD)/$(1)/6_route_slow.spef $(BUILD)/$(1)/6_route_fast.spef: $(BUILD)/$(1)/6_route.odb
$(BUILD)/$(1)/eco.gds: $(BUILD)/$(1)/8_eco.odb
$(BUILD)/$(1)/8_eco_slow.spef $(BUILD)/$(1)/8_eco_fast.spef: $(BUILD)/$(1)/8_eco.odb
endef
$(foreach level,$(LEVELS),$(eval $(call eco_files,$(level))))

# Each level's touch-up: one cell at each of a few hold or slew misses that
# the ECO's reroute left, routed without a wide reroute.
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),touchup)))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/touchup.gds: $(BUILD)/$(level)/9_touchup.odb))

# ----------------------------------------------------------------------------
# Whole levels
# ----------------------------------------------------------------------------
$(foreach level,$(LEVELS),$(eval $(level): $(level)-views))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each level's set for chip integration in BUILD/LEVEL/handoff, written from
# the views stage's source database: layout, abstract, SPEF per corner,
# netlist, and the Liberty per corner and the SDC of every mode. The first
# mode's Liberty keeps the plain name that the level above reads. Its inputs are checksummed but
# not made, so a missing database stops the hand-off instead of starting a
# layout stage. checksums.md5 is written last, once the whole set is there.
HANDOFF_MODES := func shift

handoff_sdc    = $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc)
extraction     = $(BUILD)/$(1)/$(if $(filter 7_%,$($(1)_ABSTRACT_SOURCE)),6_route,$(basename $($(1)_ABSTRACT_SOURCE)))
handoff_inputs = $(BUILD)/$(1)/$($(1)_ABSTRACT_SOURCE) $(call view_gds,$(1)) \
                 $(addprefix $(call extraction,$(1)),.spef _slow.spef _fast.spef) \
                 $(call handoff_sdc,$(1)) $(macro_views)
handoff_files  = $(1).gds $(1).lef $(1).v $(foreach corner,slow typ fast,$(1)_$(corner).lib $(1)_$(corner).spef $(1)_$(corner)_clock.txt) \
                 $(foreach mode,$(filter-out func,$(HANDOFF_MODES)),$(foreach corner,slow typ fast,$(1)_$(mode)_$(corner).lib)) \
                 $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)

define handoff_rule
$(BUILD)/$(1)/stamps/handoff.md5: FORCE
	@mkdir -p $$(@D)
	@md5sum flow/kit.tcl flow/$(1).tcl flow/views.tcl $(call handoff_inputs,$(1)) > $$@.new \
	    || { echo "[$(1)] handoff needs the routed database $($(1)_ABSTRACT_SOURCE) with its GDS and extraction"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/handoff/checksums.md5: $(BUILD)/$(1)/stamps/handoff.md5
	@rm -rf $(BUILD)/$(1)/handoff
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "[$(1)] handoff"
	@env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$($(1)_SDC) ABSTRACT_SOURCE=$($(1)_ABSTRACT_SOURCE) \
	    HANDOFF=1 HANDOFF_SDC="$(call handoff_sdc,$(1))" \
	    $(OPENROAD) flow/views.tcl > $(BUILD)/$(1)/logs/handoff.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/logs/handoff.log; exit 1; }
	@cd $(BUILD)/$(1)/handoff && md5sum $(call handoff_files,$(1)) > $$(@F).new && mv $$(@F).new $$(@F)

handoff: $(BUILD)/$(1)/handoff/checksums.md5
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))

# ----------------------------------------------------------------------------
# Antenna probe
# ----------------------------------------------------------------------------
# The kit's antenna deck on the top's merged layout, counting a diode only
# from the layer that joins it to the gate's net. It takes about half an hour
# and does not build the layout.
ANTENNA_GDS     ?= $(call view_gds,canary_tsa)
ANTENNA_THREADS ?= $(NUM_THREADS)

antenna-probe:
	ANTENNA_THREADS=$(ANTENNA_THREADS) scripts/antenna_probe.sh $(ANTENNA_GDS) canary_tsa $(BUILD)/antenna

.PHONY: antenna-probe

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Each step logs to build/test/STEP.log and leaves STEP.pass or STEP.fail,
# which .ci/run counts. Steps that need no layout run side by side.
TEST := $(BUILD)/test

bench-tsa_ingress_command  = signoff run signoff/tsa_ingress.toml --only lock,design,bench,mutants,coverage --out $(TEST)/signoff_tsa_ingress
bench-canary_tsa_command   = signoff run signoff/canary_tsa.toml --only lock,design,bench,mutants,coverage --out $(TEST)/signoff_canary_tsa
flow-tsa_ingress_command   = $(MAKE) --no-print-directory tsa_ingress-place && ! grep -E 'STA-0(366|349|350|351|352|471)' $(BUILD)/tsa_ingress/logs/{floorplan,pdn,place}.log
early-tsa_ingress_command  = signoff run signoff/tsa_ingress.toml --early $(BUILD)/tsa_ingress/4_place.odb --out $(TEST)/early_tsa_ingress
synth-canary_tsa_command   = $(MAKE) --no-print-directory canary_tsa-synth
early-canary_tsa_command   = signoff run signoff/canary_tsa.toml --early $(BUILD)/canary_tsa/1_synth.v --out $(TEST)/early_canary_tsa
floorplan-check_command    = $(OPENROAD) scripts/check_floorplan.tcl
latency-rtl_command        = tests/latency/run.sh
assert-rtl_command         = tests/assert/run.sh
reset-x_command            = tests/reset_x/run.sh
long-counter_command       = WORK=$(BUILD)/long_counter tests/long_counter/run.sh
apb-reset_command          = WORK=$(BUILD)/apb_reset tests/apb_reset/run.sh

TEST_STEPS := bench-tsa_ingress bench-canary_tsa flow-tsa_ingress early-tsa_ingress \
              synth-canary_tsa early-canary_tsa floorplan-check latency-rtl assert-rtl reset-x \
              long-counter apb-reset

test-early-tsa_ingress test-floorplan-check: test-flow-tsa_ingress
test-early-canary_tsa: test-synth-canary_tsa

$(addprefix test-,$(TEST_STEPS)):
	@mkdir -p $(TEST)
	@rm -f $(TEST)/$(@:test-%=%).pass $(TEST)/$(@:test-%=%).fail
	@echo "[test] $(@:test-%=%)"
	@if ( $($(@:test-%=%)_command) ) > $(TEST)/$(@:test-%=%).log 2>&1; \
	 then touch $(TEST)/$(@:test-%=%).pass; \
	 else touch $(TEST)/$(@:test-%=%).fail; false; fi

test: $(addprefix test-,$(TEST_STEPS))

.PHONY: $(addprefix test-,$(TEST_STEPS))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level to GDS, the sign-off command on each, the project's own checks
# on the final databases and netlists, the power breakdown of each level
# against its sign-off figure, and the hand-off views. The
# partition's sign-off runs while the top is built, and ends before the
# top's starts, so that both can record their figures. Every step runs, and
# any failure fails.
FINAL_NETLISTS = $(BUILD)/signoff/canary_tsa/layout/final.v $(BUILD)/signoff/tsa_ingress/layout/final.v
SIGNOFF_CORES           ?= 12
SIGNOFF_BACKGROUND_CORES ?= 6
SIGNOFF_FLAGS            ?=

signoff:
	@mkdir -p $(BUILD)/logs
	@status=0; \
	 $(MAKE) --no-print-directory tsa_ingress-touchup tsa_ingress || status=1; \
	 signoff run signoff/tsa_ingress.toml -j $(SIGNOFF_BACKGROUND_CORES) $(SIGNOFF_FLAGS) \
	     > $(BUILD)/logs/signoff_tsa_ingress.log 2>&1 & partition=$$!; \
	 $(MAKE) --no-print-directory canary_tsa-touchup canary_tsa || status=1; \
	 $(MAKE) --no-print-directory antenna-probe > $(BUILD)/logs/antenna_probe.log 2>&1 & probe=$$!; \
	 wait $$partition || status=1; \
	 cat $(BUILD)/logs/signoff_tsa_ingress.log; \
	 signoff run signoff/canary_tsa.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	 tests/scan/run.sh tsa_ingress $(BUILD)/tsa_ingress/9_touchup.odb || status=1; \
	 tests/scan/run.sh canary_tsa $(BUILD)/canary_tsa/9_touchup.odb $(BUILD)/tsa_ingress/9_touchup.odb || status=1; \
	 NETLIST="$(FINAL_NETLISTS)" tests/latency/run.sh || status=1; \
	 NETLIST="$(FINAL_NETLISTS)" tests/reset_x/run.sh || status=1; \
	 scripts/flat_timing.sh || status=1; \
	 $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	 scripts/clock_groups.sh || status=1; \
	 partition_mw=$$(python3 -c 'import json; print(json.load(open("$(BUILD)/signoff/tsa_ingress/report.json"))["figures"]["power_mw"])') \
	     && scripts/power_breakdown.sh tsa_ingress $$partition_mw \
	     && top_mw=$$(python3 -c 'import json; print(json.load(open("$(BUILD)/signoff/canary_tsa/report.json"))["figures"]["power_mw"])') \
	     && POWER_PARTITION_MW=$$partition_mw scripts/power_breakdown.sh canary_tsa $$top_mw || status=1; \
	 $(MAKE) --no-print-directory handoff || status=1; \
	 wait $$probe || status=1; \
	 tail -20 $(BUILD)/logs/antenna_probe.log; \
	 exit $$status

clean-%:
	rm -rf $(BUILD)/$*

FORCE:

.PHONY: test signoff handoff FORCE $(LEVELS)
