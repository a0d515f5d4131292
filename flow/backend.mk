# Back end of a level: clock tree, routing, fill and GDS, and the hand-off views
#
#   make ecc_channel-cts        build/ecc_channel/6_cts.odb
#   make ecc_channel-route      build/ecc_channel/7_route.odb
#   make ecc_channel-finish     build/ecc_channel/8_final.{odb,def,v,gds}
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

$(1)_HANDOFF := build/$(1)/handoff/$(1).lef build/$(1)/handoff/$(1).spef \
  $(foreach corner,$(VIEW_CORNERS),build/$(1)/handoff/$(1)_$(corner).lib)

build/$(1)/handoff/$(1).lef: build/$(1)/stamps/handoff.sha build/$(1)/8_final.odb
	$$(call run,$(1),9_views_lef,$$($(1)_ENV) VIEW=lef openroad -no_init -no_splash -exit flow/views.tcl)
build/$(1)/handoff/$(1).spef: build/$(1)/stamps/handoff.sha build/$(1)/8_final.odb
	$$(call run,$(1),9_views_spef,$$($(1)_ENV) VIEW=spef openroad -no_init -no_splash -exit flow/views.tcl)
build/$(1)/handoff/$(1).v: build/$(1)/handoff/$(1).spef
build/$(1)/handoff/$(1)_%.lib: build/$(1)/handoff/$(1).spef
	$$(call run,$(1),9_views_$$*,$$($(1)_ENV) VIEW=$$* openroad -no_init -no_splash -exit flow/views.tcl)

$(1)-cts: build/$(1)/6_cts.odb
$(1)-route: build/$(1)/7_route.odb
$(1)-finish: build/$(1)/8_final.odb
$(1)-views: $$($(1)_HANDOFF)
.PHONY: $(1)-cts $(1)-route $(1)-finish $(1)-views
endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))
