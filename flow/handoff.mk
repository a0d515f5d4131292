# Hand-off of both levels from the last make signoff run, into build/handoff/
#
#   make handoff RUN=name       the run's name goes into the manifest
#   make handoff-planted        each refusal seen once on a bad input, after
#                               make handoff and with the same HANDOFF_COMMIT
#
# Included by the Makefile after checks/checks.mk. Nothing here builds a
# database: the rules read what make signoff left, and flow/handoff.py
# refuses a database or view that its sign-off run did not judge, or that
# another run made. HANDOFF_COMMIT names the commit of a run made before HEAD.

HANDOFF := build/handoff
HANDOFF_LOGS := build/handoff_logs
comma := ,
export RUN HANDOFF_COMMIT

.PHONY: handoff handoff-planted

# Grid description of a level. $(1) level, $(2) output, $(3) extra settings
define grid_description
	$($(1)_ENV) GRID_FILE=$(2) $(3) openroad -no_init -no_splash -exit -threads $(THREADS) flow/grid_description.tcl
endef

# Per-rail IR maps of a level from sign-off's voltages. The ground rail's
# drop is its rise above 0 V, as a share of the supply.
define ir_maps
	supply=$$(awk '/^Supply voltage/ { print $$4 }' build/signoff/$(1)/ir/VDD.log); \
	if [ -z "$$supply" ]; then echo "handoff: no supply voltage in build/signoff/$(1)/ir/VDD.log"; exit 1; fi; \
	python3 flow/ir_map.py build/signoff/$(1)/ir/VDD.voltage.csv $(HANDOFF)/$(1)_ir_VDD.png --rail $$supply --supply $$supply && \
	python3 flow/ir_map.py build/signoff/$(1)/ir/VSS.voltage.csv $(HANDOFF)/$(1)_ir_VSS.png --rail 0 --supply $$supply
endef

handoff:
	@mkdir -p $(HANDOFF_LOGS)
	python3 flow/handoff.py check
	python3 flow/handoff.py collect
	$(call grid_description,ecc_channel,$(HANDOFF)/ecc_channel_grid.json) > $(HANDOFF_LOGS)/grid_ecc_channel.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/grid_ecc_channel.log; exit 1; }
	$(call grid_description,brockville_ecc,$(HANDOFF)/brockville_ecc_grid.json,BUMPS_FILE=$(HANDOFF)/brockville_ecc.bumps.toml) \
	  > $(HANDOFF_LOGS)/grid_brockville_ecc.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/grid_brockville_ecc.log; exit 1; }
	$(call ir_maps,ecc_channel)
	$(call ir_maps,brockville_ecc)
	$${PYTHON_EXE:?needs the Python with the klayout module} flow/handoff.py gds
	python3 flow/handoff.py views
	python3 flow/handoff.py manifest

# Each plant must fail with its message. $(1) plant, $(2) command run on the
# plant's copy of the build (in $$plant), $(3) extended pattern of its log.
define handoff_planted
	@mkdir -p $(HANDOFF_LOGS); echo "planted $(1)"; \
	plant=$$($(if $(filter gds_merge,$(1)),$$PYTHON_EXE,python3) flow/handoff.py plant $(1)) || exit 1; \
	if HANDOFF_BUILD=$$plant $(2) > $(HANDOFF_LOGS)/planted_$(1).log 2>&1; then \
	  echo "planted $(1): passed on a bad input"; echo $(1) >> $(HANDOFF_LOGS)/planted_missed.txt; \
	elif grep -q -E -- '$(3)' $(HANDOFF_LOGS)/planted_$(1).log; then \
	  echo "planted $(1): failed as it should"; \
	else \
	  tail -5 $(HANDOFF_LOGS)/planted_$(1).log; echo "planted $(1): failed, but without '$(3)'"; \
	  echo $(1) >> $(HANDOFF_LOGS)/planted_missed.txt; \
	fi
endef

ROOT_COMMIT = $(shell git rev-list --max-parents=0 HEAD | tail -1)

handoff-planted:
	@test -f $(HANDOFF)/manifest.json || { echo "handoff-planted: needs the views of make handoff"; exit 1; }
	@rm -f $(HANDOFF_LOGS)/planted_missed.txt
	$(call handoff_planted,record,python3 flow/handoff.py check,no record of a make signoff run)
	$(call handoff_planted,partition_gds,python3 flow/handoff.py check,ecc_channel/9_eco.gds differs from what the sign-off run of ecc_channel read)
	$(call handoff_planted,top_views,python3 flow/handoff.py check,ecc_channel_TT.lib differs from what the sign-off run of brockville_ecc read)
	$(call handoff_planted,stale,python3 flow/handoff.py check,^handoff: refused: ecc_channel was made at .* before make signoff started)
	$(call handoff_planted,export,python3 flow/handoff.py check,final.odb is not the database that the sign-off run of brockville_ecc judged)
	$(call handoff_planted,verdict,python3 flow/handoff.py check,step signoff-brockville_ecc says .SIGNOFF [A-Z]+.$(comma) its report says)
	$(call handoff_planted,commit,HANDOFF_COMMIT=$(ROOT_COMMIT) python3 flow/handoff.py check,is not in commit|at commit [0-9a-f]+ differs)
	$(call handoff_planted,lef_band,python3 flow/handoff.py views,LEF has M6 at \(0.0$(comma) 60.0$(comma) 10.0$(comma) 61.0\)$(comma) inside the band)
	$(call handoff_planted,lef_pin,python3 flow/handoff.py views,LEF pin VDD on M6: 18 rectangles)
	$(call handoff_planted,gds_merge,$$PYTHON_EXE flow/handoff.py gds,the merged ecc_channel cell differs)
	$(call handoff_planted,feed_point,$(brockville_ecc_ENV) GRID_FILE=$$plant/grid.json BUMPS_FILE=$$plant/handoff/brockville_ecc.bumps.toml openroad -no_init -no_splash -exit -threads $(THREADS) flow/grid_description.tcl,feed point VDD M9 \(15.080$(comma) 53.240\) is not on an M9 strap of VDD)
	@if [ -s $(HANDOFF_LOGS)/planted_missed.txt ]; then \
	  echo "handoff-planted: missed:" $$(cat $(HANDOFF_LOGS)/planted_missed.txt); exit 1; fi
	@echo "handoff-planted: every plant failed as it should"
