# Brockville-ECC implementation flow
#
#   make                      both levels through placement, and the partition's views
#   make ecc_channel-place    one level up to one stage
#   make ci                   the partition through placement, with the checks CI runs
#
# Clock tree, routing, finishing and the hand-off views come from
# flow/backend.mk, which shares these stamps, logs and settings.
#
# Stages rerun when the content of their inputs changes, never on file dates
# alone: each stage depends on a stamp that flow/stamp.sh rewrites only when
# the sha256 of its scripts, RTL, constraints and settings differs.

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
CLOCK_PERIOD_PS := 1000

LEVELS := ecc_channel brockville_ecc
STAGES := synth scan floorplan pdn place

export FLOW_HOME THREADS
export FLOW_DIR := flow

.PHONY: all ci early early-views check images congestion bumps clean-stamps FORCE
all: $(foreach level,$(LEVELS),$(level)-place)

FORCE:

# Inputs every OpenROAD stage reads
COMMON := flow/common.tcl flow/platform.tcl

# The top is built from the routed partition's hand-off views
ABSTRACT_CORNERS := SS TT FF
PARTITION_LEF := build/ecc_channel/handoff/ecc_channel.lef
PARTITION_LIB := build/ecc_channel/handoff/ecc_channel_CORNER.lib
PARTITION_VIEWS := $(PARTITION_LEF) $(foreach corner,$(ABSTRACT_CORNERS),build/ecc_channel/handoff/ecc_channel_$(corner).lib)

brockville_ecc_BLOCK_LEFS := $(PARTITION_LEF)
brockville_ecc_BLOCK_LIBS := $(PARTITION_LIB)
brockville_ecc_BLOCK_VIEWS := $(PARTITION_VIEWS)
brockville_ecc_BLOCK_GDS := build/ecc_channel/9_eco.gds

# One OpenROAD stage of a level: $(1) level, $(2) stage, $(3) database, $(4)
# script, $(5) the stage before
define openroad_stage
build/$(1)/$(3).odb: build/$(1)/stamps/$(2).sha build/$(1)/$(5)
	$$(call run,$(1),$(3),$$($(1)_ENV) openroad -no_init -no_splash -exit flow/$(4).tcl)
$(1)-$(2): build/$(1)/$(3).odb
endef

# One level's stages. $(1) is the level.
define level_rules
$(1)_RTL = $$(shell python3 flow/rtl_files.py $(1))
$(1)_ENV = DESIGN=$(1) LEVEL_DIR=flow/$(1) OUT_DIR=build/$(1) \
  SDC=constraints/$(1).func.sdc CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
  BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$$($(1)_BLOCK_LIBS)" BLOCK_GDS="$$($(1)_BLOCK_GDS)"

$(1)_synth_INPUTS = flow/synth.tcl flow/platform.tcl flow/abc_delay.script flow/rtl_files.py flow/$(1)/synth.tcl $$($(1)_RTL)
$(1)_scan_INPUTS = flow/scan_swap.tcl $(COMMON) $$($(1)_BLOCK_VIEWS)
$(1)_floorplan_INPUTS = flow/floorplan.tcl flow/$(1)/floorplan.tcl $(COMMON)
$(1)_pdn_INPUTS = flow/pdn.tcl flow/$(1)/pdn.tcl flow/$(1)/floorplan.tcl $(COMMON)
$(1)_place_INPUTS = flow/place.tcl flow/scan_stitch.tcl flow/$(1)/place.tcl flow/$(1)/floorplan.tcl $(COMMON) constraints/$(1).func.sdc

build/$(1)/stamps/%.sha: FORCE
	@flow/stamp.sh $$@ "THREADS=$(THREADS)" $$($(1)_$$*_INPUTS)

build/$(1)/1_synth.v: build/$(1)/stamps/synth.sha
	$$(call run,$(1),1_synth,$$($(1)_ENV) RTL_FILES="$$($(1)_RTL)" yosys -c flow/synth.tcl)
$(1)-synth: build/$(1)/1_synth.v

$$(eval $$(call openroad_stage,$(1),scan,2_scan,scan_swap,1_synth.v))
$$(eval $$(call openroad_stage,$(1),floorplan,3_floorplan,floorplan,2_scan.odb))
$$(eval $$(call openroad_stage,$(1),pdn,4_pdn,pdn,3_floorplan.odb))
$$(eval $$(call openroad_stage,$(1),place,5_place,place,4_pdn.odb))

$(1)-congestion: build/$(1)/5_place.odb
	$$(call run,$(1),congestion,$$($(1)_ENV) openroad -no_init -no_splash -exit flow/congestion.tcl)

$(1)-check: build/$(1)/5_place.odb
	$$($(1)_ENV) openroad -no_init -no_splash -exit flow/check_floorplan.tcl

$(1)-ci-checks: build/$(1)/5_place.odb
	@for mode in func scan_shift scan_capture; do \
	  echo "$(1): CI checks, $$$$mode"; \
	  $$($(1)_ENV) CHECK_SDC=constraints/$(1).$$$$mode.sdc openroad -no_init -no_splash -exit flow/ci_checks.tcl \
	    > build/$(1)/logs/ci_$$$$mode.log 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL|PASSED|FAILED)' build/$(1)/logs/ci_$$$$mode.log; \
	  if [ $$$$status -ne 0 ]; then tail -5 build/$(1)/logs/ci_$$$$mode.log; exit 1; fi; \
	done

$(1)-image: build/$(1)/5_place.odb
	$$(call run,$(1),image,$$($(1)_ENV) flow/image.sh 5_place)

.PHONY: $(foreach stage,$(STAGES) congestion check ci-checks image,$(1)-$(stage))
endef

# A stage's log and its run time in build/LEVEL/logs
define run
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if ! $(3) > build/$(1)/logs/$(2).log 2>&1; then \
	  tail -25 build/$(1)/logs/$(2).log; echo "$(1): $(2) failed, see build/$(1)/logs/$(2).log"; exit 1; \
	fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s, $(THREADS) threads" > build/$(1)/logs/$(2).time; \
	cat build/$(1)/logs/$(2).time
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Clock tree, routing, finishing and hand-off views
-include flow/backend.mk

# The top links against the partition's abstract and timing views
build/brockville_ecc/stamps/scan.sha: $(PARTITION_VIEWS)

# Views of the placed partition, for the top's early check in CI
EARLY_VIEWS := build/ecc_channel/views/ecc_channel.lef $(foreach corner,$(ABSTRACT_CORNERS),build/ecc_channel/views/ecc_channel_$(corner).lib)
early-views: $(EARLY_VIEWS)
ecc_channel_early_views_INPUTS = flow/views.tcl flow/ecc_channel/floorplan.tcl flow/ecc_channel/place.tcl $(COMMON) constraints/ecc_channel.func.sdc
build/ecc_channel/stamps/early_views.sha: FORCE
	@flow/stamp.sh $@ $(ecc_channel_early_views_INPUTS)
build/ecc_channel/views/ecc_channel.lef: build/ecc_channel/stamps/early_views.sha build/ecc_channel/5_place.odb
	$(call run,ecc_channel,early_views_lef,$(ecc_channel_ENV) VIEW=lef SOURCE=5_place VIEWS=views openroad -no_init -no_splash -exit flow/views.tcl)
build/ecc_channel/views/ecc_channel_%.lib: build/ecc_channel/stamps/early_views.sha build/ecc_channel/5_place.odb
	$(call run,ecc_channel,early_views_$*,$(ecc_channel_ENV) VIEW=$* SOURCE=5_place VIEWS=views openroad -no_init -no_splash -exit flow/views.tcl)

# Sign-off's feed points at the top, from its grid
bumps: signoff/brockville_ecc.bumps.toml
signoff/brockville_ecc.bumps.toml: build/brockville_ecc/4_pdn.odb flow/bumps.tcl
	$(brockville_ecc_ENV) BUMPS_FILE=$@ openroad -no_init -no_splash -exit flow/bumps.tcl

# Checks
ci:
	flow/ci_place.sh

early: build/ecc_channel/5_place.odb build/brockville_ecc/1_synth.v $(EARLY_VIEWS)
	signoff run signoff/ecc_channel.toml --early build/ecc_channel/5_place.odb
	signoff run signoff/brockville_ecc.toml --early build/brockville_ecc/1_synth.v -D partition_views=build/ecc_channel/views

check: $(foreach level,$(LEVELS),$(level)-check)
congestion: $(foreach level,$(LEVELS),$(level)-congestion)
images: $(foreach level,$(LEVELS),$(level)-image)

# Forget the stamps, so that every stage reruns
clean-stamps:
	rm -rf $(foreach level,$(LEVELS),build/$(level)/stamps)

# The project's own sign-off scripts
include checks/checks.mk

# Hand-off views from the last make signoff run
include flow/handoff.mk

# Protocol models, outside CI
model:
	protocol/run_models.sh

# Landing checks, as CI runs them
test:
	python3 -m unittest discover -s model
	python3 model/gen_vectors.py --check
	tests/run_rs_decoder_tb.sh
	tests/run_ecc_channel_smoke.sh
	signoff run signoff/ecc_channel.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/test_ecc_channel
	signoff run signoff/brockville_ecc.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/test_brockville_ecc
	flow/ci_place.sh

.PHONY: model test
