# Back end of a level: clock tree, routing, fill and GDS, and the hand-off views
#
#   make ecc_channel-cts        build/ecc_channel/6_cts.odb
#   make ecc_channel-route      build/ecc_channel/7_route.odb
#   make ecc_channel-finish     build/ecc_channel/8_final.{odb,def,v,gds}
#   make ecc_channel-eco        build/ecc_channel/9_eco.{odb,def,v,gds}, the final layout
#   make ecc_channel-views      build/ecc_channel/handoff/: LEF, Liberty at SS, TT and FF, netlist, SPEF
#
# Included by the Makefile after its level rules, whose stamps, run macro and
# environment these rules share. Each stage runs as passes of its own, so that
# hold is repaired with only the fast corner loaded.

VIEW_CORNERS := SS TT FF

define backend_rules
$(1)_cts_INPUTS = flow/cts.tcl flow/$(1)/cts.tcl flow/$(1)/floorplan.tcl flow/$(1)/place.tcl $(COMMON) constraints/$(1).func.sdc
$(1)_route_INPUTS = flow/route.tcl flow/$(1)/route.tcl flow/$(1)/cts.tcl flow/$(1)/floorplan.tcl flow/$(1)/place.tcl $(COMMON) constraints/$(1).func.sdc
$(1)_finish_INPUTS = flow/finish.tcl $(COMMON) $$($(1)_BLOCK_GDS)
$(1)_eco_INPUTS = flow/eco.tcl flow/$(1)/route.tcl flow/$(1)/cts.tcl flow/$(1)/floorplan.tcl flow/$(1)/place.tcl \
  $(COMMON) constraints/$(1).func.sdc constraints/$(1).scan_capture.sdc signoff/$(1).toml $$($(1)_BLOCK_VIEWS) $$($(1)_BLOCK_GDS)
$(1)_handoff_INPUTS = flow/views.tcl flow/$(1)/floorplan.tcl flow/$(1)/place.tcl $(COMMON) constraints/$(1).func.sdc

build/$(1)/6_cts.odb: build/$(1)/stamps/cts.sha build/$(1)/5_place.odb
	$$(call run,$(1),6_1_cts,$$($(1)_ENV) PASS=tree openroad -no_init -no_splash -exit flow/cts.tcl)
	$$(call run,$(1),6_2_cts_hold,$$($(1)_ENV) PASS=hold openroad -no_init -no_splash -exit flow/cts.tcl)

build/$(1)/7_route.odb: build/$(1)/stamps/route.sha build/$(1)/6_cts.odb
	$$(call run,$(1),7_1_grt,$$($(1)_ENV) PASS=global openroad -no_init -no_splash -exit flow/route.tcl)
	$$(call run,$(1),7_2_grt_hold,$$($(1)_ENV) PASS=hold openroad -no_init -no_splash -exit flow/route.tcl)
	$$(call run,$(1),7_3_route,$$($(1)_ENV) PASS=detail openroad -no_init -no_splash -exit flow/route.tcl)

build/$(1)/8_final.odb: build/$(1)/stamps/finish.sha build/$(1)/7_route.odb
	$$(call run,$(1),8_final,$$($(1)_ENV) openroad -no_init -no_splash -exit flow/finish.tcl)
build/$(1)/8_final.gds build/$(1)/8_final.def build/$(1)/8_final.v: build/$(1)/8_final.odb

# Levels whose ECO first balances their own clock structure on the
# extraction, and repairs hold a second time on the extraction of its first
# round: the top's first round routes some 760 nets again, which moved hold
# by up to 2.7 ps at FF (-0.7 ps after it in build t29). The second round
# repairs setup between its scan and its functional hold pass, as the first
# does: without that pass its scan hold buffers on egr_chN_ready cost the
# egress registers 4.1 ps of setup at SS (run r2).
ECO_CLOCK_LEVELS := brockville_ecc
ECO_SECOND_LEVELS := brockville_ecc

# Levels whose ECO takes a third round on the extraction of its second, for
# hold alone, routing only the nets that it changes: the second round's route
# of run r5 took a scan hop from log_holding[81] to -7.9 ps at FF. A round
# that finds nothing to repair routes nothing. Setup is then mended on the
# extraction of that route by Vt swaps alone, which need no routing, and a
# last hold pass in the scan mode gives the scan inputs their own margin
# (eco_scan_input_margin), which the earlier rounds of r5 did not have.
ECO_THIRD_LEVELS := brockville_ecc

# ECO on sign-off's extraction of the final layout: hold in the scan modes
# at SS and FF, setup, slew and capacitance at SS, hold in func at SS and
# FF, one detailed route for all passes, fill and the views. Sign-off
# extracts 8_final and 9_eco through its database entry. Scan capture times
# both inputs of every scan mux, so it stands for both scan modes.
$(1)_ECO = $$($(1)_ENV) openroad -no_init -no_splash -exit flow/eco.tcl
$(1)_ECO_SCAN = $$(subst .func.sdc,.scan_capture.sdc,$$($(1)_ECO))
$(1)_EXTRACT = signoff run signoff/$(1).toml --only parasitics -j $(THREADS)
$(1)_BEFORE = build/$(1)/eco/8_final/parasitics
$(1)_AFTER = build/$(1)/eco/9_eco/parasitics
$(1)_ECO_CLOCK = $(filter $(1),$(ECO_CLOCK_LEVELS))
$(1)_ECO_FIRST = $(if $(filter $(1),$(ECO_CLOCK_LEVELS)),9_0_eco_clock,8_final)
$(1)_ECO_SECOND = $(filter $(1),$(ECO_SECOND_LEVELS))
$(1)_ROUND1 = build/$(1)/eco/9_eco_round1/parasitics
$(1)_ECO_THIRD = $(filter $(1),$(ECO_THIRD_LEVELS))
$(1)_ROUND2 = build/$(1)/eco/9_eco_round2/parasitics
$(1)_ROUND3 = build/$(1)/eco/9_eco_round3/parasitics
$(1)_ECO_STAGES = $$(if $$($(1)_ECO_CLOCK),9_0_eco_clock) 9_1_eco_scan_SS 9_1_eco_scan_FF 9_2_eco_setup 9_3_eco_hold_SS 9_3_eco_hold_FF \
  $$(if $$($(1)_ECO_SECOND),9_7_eco2_scan_FF 9_7_eco2_setup 9_7_eco2_hold_FF) \
  $$(if $$($(1)_ECO_THIRD),9_9_eco3_scan_FF 9_9_eco3_hold_FF 9_9_eco3_vt 9_9_eco3_scan_inputs)

build/$(1)/9_eco.odb: build/$(1)/stamps/eco.sha build/$(1)/8_final.odb
	$$(call run,$(1),9_0_extract,$$($(1)_EXTRACT) --out build/$(1)/eco/8_final -D database=build/$(1)/8_final.odb)
	$$(call run,$(1),9_0_eco_before_SS,PASS=report SOURCE=8_final CORNER=SS SPEF=$$($(1)_BEFORE)/SS.spef $$($(1)_ECO))
	$$(call run,$(1),9_0_eco_before_FF,PASS=report SOURCE=8_final CORNER=FF SPEF=$$($(1)_BEFORE)/FF.spef $$($(1)_ECO))
	$$(call run,$(1),9_0_eco_before_scan_SS,PASS=report SOURCE=8_final CORNER=SS SPEF=$$($(1)_BEFORE)/SS.spef $$($(1)_ECO_SCAN))
	$$(call run,$(1),9_0_eco_before_scan_FF,PASS=report SOURCE=8_final CORNER=FF SPEF=$$($(1)_BEFORE)/FF.spef $$($(1)_ECO_SCAN))
	$$(if $$($(1)_ECO_CLOCK),$$(call run,$(1),9_0_eco_clock,PASS=clock STAGE=9_0_eco_clock SOURCE=8_final SPEF=$$($(1)_BEFORE)/SS.spef $$($(1)_ECO)))
	$$(call run,$(1),9_1_eco_scan_SS,PASS=hold STAGE=9_1_eco_scan_SS SOURCE=$$($(1)_ECO_FIRST) CORNER=SS ROUTE=0 SPEF=$$($(1)_BEFORE)/SS.spef $$($(1)_ECO_SCAN))
	$$(call run,$(1),9_1_eco_scan_FF,PASS=hold STAGE=9_1_eco_scan_FF SOURCE=9_1_eco_scan_SS CORNER=FF ROUTE=0 SPEF=$$($(1)_BEFORE)/FF.spef $$($(1)_ECO_SCAN))
	$$(call run,$(1),9_2_eco_setup,PASS=setup STAGE=9_2_eco_setup SOURCE=9_1_eco_scan_FF SPEF=$$($(1)_BEFORE)/SS.spef $$($(1)_ECO))
	$$(call run,$(1),9_3_eco_hold_SS,PASS=hold STAGE=9_3_eco_hold_SS SOURCE=9_2_eco_setup CORNER=SS ROUTE=0 SPEF=$$($(1)_BEFORE)/SS.spef $$($(1)_ECO))
	$$(call run,$(1),9_3_eco_hold_FF,PASS=hold STAGE=9_3_eco_hold_FF SOURCE=9_3_eco_hold_SS CORNER=FF ROUTE=1 SPEF=$$($(1)_BEFORE)/FF.spef $$($(1)_ECO))
	$$(call run,$(1),9_4_eco_finish,PASS=finish SOURCE=9_3_eco_hold_FF $$($(1)_ECO))
	$$(if $$($(1)_ECO_SECOND),$$(call run,$(1),9_6_extract_round1,$$($(1)_EXTRACT) --out build/$(1)/eco/9_eco_round1 -D database=build/$(1)/9_eco.odb))
	$$(if $$($(1)_ECO_SECOND),$$(call run,$(1),9_7_eco2_scan_FF,PASS=hold STAGE=9_7_eco2_scan_FF SOURCE=9_eco CORNER=FF ROUTE=0 SPEF=$$($(1)_ROUND1)/FF.spef $$($(1)_ECO_SCAN)))
	$$(if $$($(1)_ECO_SECOND),$$(call run,$(1),9_7_eco2_setup,PASS=setup STAGE=9_7_eco2_setup SOURCE=9_7_eco2_scan_FF SPEF=$$($(1)_ROUND1)/SS.spef $$($(1)_ECO)))
	$$(if $$($(1)_ECO_SECOND),$$(call run,$(1),9_7_eco2_hold_FF,PASS=hold STAGE=9_7_eco2_hold_FF SOURCE=9_7_eco2_setup CORNER=FF ROUTE=1 SPEF=$$($(1)_ROUND1)/FF.spef $$($(1)_ECO)))
	$$(if $$($(1)_ECO_SECOND),$$(call run,$(1),9_8_eco2_finish,PASS=finish SOURCE=9_7_eco2_hold_FF $$($(1)_ECO)))
	$$(if $$($(1)_ECO_THIRD),$$(call run,$(1),9_8_extract_round2,$$($(1)_EXTRACT) --out build/$(1)/eco/9_eco_round2 -D database=build/$(1)/9_eco.odb))
	$$(if $$($(1)_ECO_THIRD),$$(call run,$(1),9_9_eco3_scan_FF,PASS=hold STAGE=9_9_eco3_scan_FF SOURCE=9_eco CORNER=FF ROUTE=0 SPEF=$$($(1)_ROUND2)/FF.spef $$($(1)_ECO_SCAN)))
	$$(if $$($(1)_ECO_THIRD),$$(call run,$(1),9_9_eco3_hold_FF,PASS=hold STAGE=9_9_eco3_hold_FF SOURCE=9_9_eco3_scan_FF CORNER=FF ROUTE=1 REROUTE_MARKED=0 SPEF=$$($(1)_ROUND2)/FF.spef $$($(1)_ECO)))
	$$(if $$($(1)_ECO_THIRD),$$(call run,$(1),9_9_eco3_finish,PASS=finish SOURCE=9_9_eco3_hold_FF $$($(1)_ECO)))
	$$(if $$($(1)_ECO_THIRD),$$(call run,$(1),9_9_extract_round3,$$($(1)_EXTRACT) --out build/$(1)/eco/9_eco_round3 -D database=build/$(1)/9_eco.odb))
	$$(if $$($(1)_ECO_THIRD),$$(call run,$(1),9_9_eco3_vt,PASS=vt STAGE=9_9_eco3_vt SOURCE=9_eco SPEF=$$($(1)_ROUND3)/SS.spef $$($(1)_ECO)))
	$$(if $$($(1)_ECO_THIRD),$$(call run,$(1),9_9_eco3_vt_apply,PASS=vt_apply STAGE=9_9_eco3_vt SOURCE=9_eco $$($(1)_ECO)))
	$$(if $$($(1)_ECO_THIRD),$$(call run,$(1),9_9_eco3_scan_inputs,PASS=hold STAGE=9_9_eco3_scan_inputs SOURCE=9_9_eco3_vt CORNER=FF ROUTE=1 REROUTE_MARKED=0 SPEF=$$($(1)_ROUND3)/FF.spef $$($(1)_ECO_SCAN)))
	$$(if $$($(1)_ECO_THIRD),$$(call run,$(1),9_9_eco3_vt_finish,PASS=finish SOURCE=9_9_eco3_scan_inputs $$($(1)_ECO)))
build/$(1)/9_eco.gds build/$(1)/9_eco.def build/$(1)/9_eco.v: build/$(1)/9_eco.odb

build/$(1)/reports/9_eco_summary.txt: build/$(1)/9_eco.odb
	$$(call run,$(1),9_5_extract,$$($(1)_EXTRACT) --out build/$(1)/eco/9_eco -D database=build/$(1)/9_eco.odb)
	$$(call run,$(1),9_5_eco_after_SS,PASS=report SOURCE=9_eco CORNER=SS SPEF=$$($(1)_AFTER)/SS.spef $$($(1)_ECO))
	$$(call run,$(1),9_5_eco_after_FF,PASS=report SOURCE=9_eco CORNER=FF SPEF=$$($(1)_AFTER)/FF.spef $$($(1)_ECO))
	$$(call run,$(1),9_5_eco_after_scan_SS,PASS=report SOURCE=9_eco CORNER=SS SPEF=$$($(1)_AFTER)/SS.spef $$($(1)_ECO_SCAN))
	$$(call run,$(1),9_5_eco_after_scan_FF,PASS=report SOURCE=9_eco CORNER=FF SPEF=$$($(1)_AFTER)/FF.spef $$($(1)_ECO_SCAN))
	$$(call run,$(1),9_6_eco_summary,PASS=summary STAGES="$$($(1)_ECO_STAGES)" $$($(1)_ECO))

$(1)_HANDOFF := build/$(1)/handoff/$(1).lef build/$(1)/handoff/$(1).spef \
  $(foreach corner,$(VIEW_CORNERS),build/$(1)/handoff/$(1)_$(corner).lib)

build/$(1)/handoff/$(1).lef: build/$(1)/stamps/handoff.sha build/$(1)/9_eco.odb
	$$(call run,$(1),9_views_lef,$$($(1)_ENV) VIEW=lef openroad -no_init -no_splash -exit flow/views.tcl)
build/$(1)/handoff/$(1).spef: build/$(1)/stamps/handoff.sha build/$(1)/9_eco.odb
	$$(call run,$(1),9_views_spef,$$($(1)_ENV) VIEW=spef openroad -no_init -no_splash -exit flow/views.tcl)
build/$(1)/handoff/$(1).v: build/$(1)/handoff/$(1).spef
build/$(1)/handoff/$(1)_%.lib: build/$(1)/handoff/$(1).spef
	$$(call run,$(1),9_views_$$*,$$($(1)_ENV) VIEW=$$* openroad -no_init -no_splash -exit flow/views.tcl)

$(1)-cts: build/$(1)/6_cts.odb
$(1)-route: build/$(1)/7_route.odb
$(1)-finish: build/$(1)/8_final.odb
$(1)-eco: build/$(1)/reports/9_eco_summary.txt
$(1)-views: $$($(1)_HANDOFF) build/$(1)/reports/9_eco_summary.txt
.PHONY: $(1)-cts $(1)-route $(1)-finish $(1)-eco $(1)-views
endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))
