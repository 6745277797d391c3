# the final revision's rules use the base rules' variables in their prerequisites, so this
# file is included after them
FINAL_BUILD ?= build
FINAL_CHANNEL := $(FINAL_BUILD)/scb_channel_final
FINAL_TOP := $(FINAL_BUILD)/scb_top_final
FINAL_HANDOFF := $(FINAL_BUILD)/handoff/final
FINAL_VIEW_SOURCE ?= 6_final
FINAL_CHANNEL_VIEWS := $(FINAL_CHANNEL)/views/scb_channel.lef $(foreach corner,slow fast typical,$(FINAL_CHANNEL)/views/scb_channel_$(corner).lib)

.PHONY: final-channel final-top final-views final-ir-sources final-targets \
	scb_channel_final-floorplan scb_channel_final-power scb_channel_final-place scb_channel_final-cts \
	scb_channel_final-grt scb_channel_final-route scb_channel_final-eco scb_channel_final-eco-rounds scb_channel_final-final scb_channel_final-gds \
	scb_top_final-floorplan scb_top_final-power scb_top_final-place scb_top_final-cts \
	scb_top_final-grt scb_top_final-route scb_top_final-eco scb_top_final-eco-rounds scb_top_final-final scb_top_final-gds

final-channel: $(FINAL_CHANNEL)/6_final.gds $(FINAL_CHANNEL_VIEWS)
final-top: $(FINAL_TOP)/6_final.gds

# the base's place stage writes its chain order next to its database
$(CHANNEL)/scan_chains.txt: $(CHANNEL)/3_place.odb
	@test -f $@
$(TOP)/scan_chains.txt: $(TOP)/3_place.odb
	@test -f $@

# every stage of a level reads the base's netlist, chain order and pins through these. the final
# channel runs on four threads, beside the base top, and its routed results repeat at that count.
FINAL_CHANNEL_THREADS := 4
final_channel_env = env BASE_BUILD=$(CHANNEL) SCAN_ORDER=$(CHANNEL)/scan_chains.txt THREADS=$(FINAL_CHANNEL_THREADS)
final_top_env = env BASE_BUILD=$(TOP) SCAN_ORDER=$(TOP)/scan_chains.txt CHANNEL_BUILD=$(FINAL_CHANNEL)

# channel
$(FINAL_CHANNEL)/floorplan.digest: $(CHANNEL)/1_synth.v flow/scb_channel/setup.tcl flow/scb_channel_final/setup.tcl \
	flow/scb_channel_final/floorplan.tcl $(COMMON_TCL)
$(FINAL_CHANNEL)/2_floorplan.odb: $(FINAL_CHANNEL)/floorplan.digest
	$(call run,$(final_channel_env) $(call openroad,flow/scb_channel_final/floorplan.tcl))

$(FINAL_CHANNEL)/power.digest: $(FINAL_CHANNEL)/2_floorplan.odb flow/scb_channel/power.tcl
$(FINAL_CHANNEL)/2_power.odb: $(FINAL_CHANNEL)/power.digest
	$(call run,$(final_channel_env) $(call openroad,flow/scb_channel/power.tcl))

$(FINAL_CHANNEL)/place.digest: $(FINAL_CHANNEL)/2_power.odb flow/scb_channel/place.tcl flow/common/scan.tcl \
	constraints/scb_channel_func.sdc $(CHANNEL)/scan_chains.txt
$(FINAL_CHANNEL)/3_place.odb: $(FINAL_CHANNEL)/place.digest
	$(call run,$(final_channel_env) $(call openroad,flow/scb_channel/place.tcl))

$(FINAL_CHANNEL)/cts.digest: $(FINAL_CHANNEL)/3_place.odb flow/scb_channel/cts.tcl flow/common/clock.tcl constraints/scb_channel_func.sdc
$(FINAL_CHANNEL)/4_1_cts.odb: $(FINAL_CHANNEL)/cts.digest
	$(call run,$(final_channel_env) $(call openroad_corners,flow/scb_channel/cts.tcl))

$(FINAL_CHANNEL)/cts_shift.digest: $(FINAL_CHANNEL)/4_1_cts.odb flow/stages/cts_shift.tcl constraints/scb_channel_shift.sdc \
	constraints/scb_channel_func.sdc
$(FINAL_CHANNEL)/4_cts.odb: $(FINAL_CHANNEL)/cts_shift.digest
	$(call run,$(final_channel_env) $(call openroad_corners,flow/stages/cts_shift.tcl))

$(FINAL_CHANNEL)/grt.digest: $(FINAL_CHANNEL)/4_cts.odb flow/stages/grt.tcl constraints/scb_channel_func.sdc
$(FINAL_CHANNEL)/5_1_grt.odb: $(FINAL_CHANNEL)/grt.digest
	$(call run,$(final_channel_env) $(call openroad_corners,flow/stages/grt.tcl))

$(FINAL_CHANNEL)/route.digest: $(FINAL_CHANNEL)/5_1_grt.odb flow/stages/route.tcl
$(FINAL_CHANNEL)/5_route.odb: $(FINAL_CHANNEL)/route.digest
	$(call run,$(final_channel_env) $(call openroad_corners,flow/stages/route.tcl))

$(FINAL_CHANNEL)/eco.digest: $(FINAL_CHANNEL)/5_route.odb flow/stages/eco.tcl
$(FINAL_CHANNEL)/5_2_eco.odb: $(FINAL_CHANNEL)/eco.digest
	$(call run,$(final_channel_env) $(call openroad_corners,flow/stages/eco.tcl))

$(eval $(call eco_rounds,$(FINAL_CHANNEL),scb_channel,$(final_channel_env)))

# the final channel's last round leaves one marker beside an SRAM, which the marker stage clears
# by moving the buffer behind it (runs/channel_clock_tree.rst). the base channel's rounds end
# without a marker
$(FINAL_CHANNEL)/eco_markers.digest: $(FINAL_CHANNEL)/5_6_eco.odb flow/stages/eco_markers.tcl
$(FINAL_CHANNEL)/5_7_eco.odb: $(FINAL_CHANNEL)/eco_markers.digest
	$(call run,$(final_channel_env) env SOURCE=5_6_eco TARGET=5_7_eco $(call openroad_corners,flow/stages/eco_markers.tcl))

$(FINAL_CHANNEL)/final.digest: $(FINAL_CHANNEL)/5_7_eco.odb flow/stages/final.tcl
$(FINAL_CHANNEL)/6_final.odb: $(FINAL_CHANNEL)/final.digest
	$(call run,$(final_channel_env) env SOURCE=5_7_eco $(call openroad_corners,flow/stages/final.tcl))
$(FINAL_CHANNEL)/6_final.def $(FINAL_CHANNEL)/6_final.v $(FINAL_CHANNEL)/6_final.spef $(FINAL_CHANNEL)/clock_tree.txt: $(FINAL_CHANNEL)/6_final.odb
	@test -f $@

$(FINAL_CHANNEL)/6_final.gds: $(FINAL_CHANNEL)/6_final.def
	$(call run,$(call stream,scb_channel,$(KIT_LEFS),$(KIT_GDS)))

# FINAL_VIEW_SOURCE=3_place gives the top an abstract before the channel is routed
$(FINAL_CHANNEL)/views.digest: private DIGEST = $(FINAL_VIEW_SOURCE)
$(FINAL_CHANNEL)/views.digest: $(FINAL_CHANNEL)/$(FINAL_VIEW_SOURCE).odb flow/stages/views.tcl constraints/scb_channel_func.sdc \
	$(if $(filter 6_final,$(FINAL_VIEW_SOURCE)),$(FINAL_CHANNEL)/6_final.spef)
$(FINAL_CHANNEL)/views/scb_channel_%.lib: $(FINAL_CHANNEL)/views.digest
	$(call run,$(call view,$*,$(FINAL_VIEW_SOURCE)))
$(FINAL_CHANNEL)/views/scb_channel.lef: $(FINAL_CHANNEL)/views/scb_channel_slow.lib
	@test -f $@

scb_channel_final-floorplan: $(FINAL_CHANNEL)/2_floorplan.odb
scb_channel_final-power: $(FINAL_CHANNEL)/2_power.odb
scb_channel_final-place: $(FINAL_CHANNEL)/3_place.odb
scb_channel_final-cts: $(FINAL_CHANNEL)/4_cts.odb
scb_channel_final-grt: $(FINAL_CHANNEL)/5_1_grt.odb
scb_channel_final-route: $(FINAL_CHANNEL)/5_route.odb
scb_channel_final-eco: $(FINAL_CHANNEL)/5_2_eco.odb
scb_channel_final-eco-rounds: $(FINAL_CHANNEL)/5_7_eco.odb
scb_channel_final-final: $(FINAL_CHANNEL)/6_final.odb
scb_channel_final-gds: $(FINAL_CHANNEL)/6_final.gds

# top
$(FINAL_TOP)/floorplan.digest: $(TOP)/1_synth.v $(TOP)/2_floorplan.odb flow/scb_top/setup.tcl flow/scb_top_final/setup.tcl \
	flow/scb_top_final/floorplan.tcl $(COMMON_TCL) $(FINAL_CHANNEL)/views/scb_channel.lef $(FINAL_CHANNEL)/views/scb_channel_slow.lib
$(FINAL_TOP)/2_floorplan.odb: $(FINAL_TOP)/floorplan.digest
	$(call run,$(final_top_env) $(call openroad,flow/scb_top_final/floorplan.tcl))

$(FINAL_TOP)/power.digest: $(FINAL_TOP)/2_floorplan.odb flow/scb_top/power.tcl
$(FINAL_TOP)/2_power.odb: $(FINAL_TOP)/power.digest
	$(call run,$(final_top_env) $(call openroad,flow/scb_top/power.tcl))

$(FINAL_TOP)/place.digest: $(FINAL_TOP)/2_power.odb flow/scb_top/place.tcl flow/common/scan.tcl constraints/scb_top_func.sdc \
	$(FINAL_CHANNEL)/views/scb_channel_slow.lib $(TOP)/scan_chains.txt
$(FINAL_TOP)/3_place.odb: $(FINAL_TOP)/place.digest
	$(call run,$(final_top_env) $(call openroad,flow/scb_top/place.tcl))

$(FINAL_TOP)/cts.digest: $(FINAL_TOP)/3_place.odb flow/scb_top/cts.tcl flow/common/clock.tcl constraints/scb_top_func.sdc \
	$(FINAL_CHANNEL_VIEWS) $(FINAL_CHANNEL)/clock_tree.txt
$(FINAL_TOP)/4_1_cts.odb: $(FINAL_TOP)/cts.digest
	$(call run,$(final_top_env) $(call openroad_corners,flow/scb_top/cts.tcl))

$(FINAL_TOP)/cts_shift.digest: $(FINAL_TOP)/4_1_cts.odb flow/stages/cts_shift.tcl constraints/scb_top_shift.sdc constraints/scb_top_func.sdc
$(FINAL_TOP)/4_cts.odb: $(FINAL_TOP)/cts_shift.digest
	$(call run,$(final_top_env) $(call openroad_corners,flow/stages/cts_shift.tcl))

$(FINAL_TOP)/grt.digest: $(FINAL_TOP)/4_cts.odb flow/stages/grt.tcl constraints/scb_top_func.sdc
$(FINAL_TOP)/5_1_grt.odb: $(FINAL_TOP)/grt.digest
	$(call run,$(final_top_env) $(call openroad_corners,flow/stages/grt.tcl))

$(FINAL_TOP)/route.digest: $(FINAL_TOP)/5_1_grt.odb flow/stages/route.tcl
$(FINAL_TOP)/5_route.odb: $(FINAL_TOP)/route.digest
	$(call run,$(final_top_env) $(call openroad_corners,flow/stages/route.tcl))

$(FINAL_TOP)/eco.digest: $(FINAL_TOP)/5_route.odb flow/stages/eco.tcl
$(FINAL_TOP)/5_2_eco.odb: $(FINAL_TOP)/eco.digest
	$(call run,$(final_top_env) $(call openroad_corners,flow/stages/eco.tcl))

$(eval $(call eco_rounds,$(FINAL_TOP),scb_top,$(final_top_env)))
$(eval $(call repair_round,$(FINAL_TOP),$(final_top_env)))

# the final top's last round: hold on the channels' outputs as flat timing reads them
# (runs/hold_round.rst)
$(FINAL_TOP)/5_7_eco.spef: $(FINAL_TOP)/5_7_eco.odb
	@test -f $@
$(FINAL_TOP)/eco_hold.digest: $(FINAL_TOP)/5_7_eco.odb $(FINAL_TOP)/5_7_eco.spef flow/stages/eco_round.tcl flow/scb_top/eco.tcl
$(FINAL_TOP)/5_8_eco.odb: $(FINAL_TOP)/eco_hold.digest
	$(call run,$(final_top_env) env STEP=hold SOURCE=5_7_eco TARGET=5_8_eco $(call openroad_corners,flow/stages/eco_round.tcl))

$(FINAL_TOP)/5_8_eco.spef: $(FINAL_TOP)/5_8_eco.odb
	@test -f $@
$(FINAL_TOP)/eco_setup.digest: $(FINAL_TOP)/5_8_eco.odb $(FINAL_TOP)/5_8_eco.spef flow/stages/eco_setup.tcl
$(FINAL_TOP)/5_9_eco.odb: $(FINAL_TOP)/eco_setup.digest
	$(call run,$(final_top_env) env SOURCE=5_8_eco TARGET=5_9_eco $(call openroad_corners,flow/stages/eco_setup.tcl))

$(FINAL_TOP)/final.digest: $(FINAL_TOP)/5_9_eco.odb flow/stages/final.tcl
$(FINAL_TOP)/6_final.odb: $(FINAL_TOP)/final.digest
	$(call run,$(final_top_env) env SOURCE=5_9_eco $(call openroad_corners,flow/stages/final.tcl))
$(FINAL_TOP)/6_final.def $(FINAL_TOP)/6_final.v $(FINAL_TOP)/6_final.spef: $(FINAL_TOP)/6_final.odb
	@test -f $@

$(FINAL_TOP)/6_final.gds: $(FINAL_TOP)/6_final.def $(FINAL_CHANNEL)/6_final.gds
	$(call run,$(call stream,scb_top,$(KIT_LEFS) $(FINAL_CHANNEL)/views/scb_channel.lef,$(KIT_GDS) $(FINAL_CHANNEL)/6_final.gds))

$(FINAL_TOP)/views.digest: $(FINAL_TOP)/6_final.odb $(FINAL_TOP)/6_final.spef flow/stages/views.tcl constraints/scb_top_func.sdc \
	$(FINAL_CHANNEL_VIEWS)
$(FINAL_TOP)/views/scb_top_%.lib: $(FINAL_TOP)/views.digest
	$(call run,$(final_top_env) $(call view,$*,6_final))
$(FINAL_TOP)/views/scb_top.lef: $(FINAL_TOP)/views/scb_top_slow.lib
	@test -f $@

scb_top_final-floorplan: $(FINAL_TOP)/2_floorplan.odb
scb_top_final-power: $(FINAL_TOP)/2_power.odb
scb_top_final-place: $(FINAL_TOP)/3_place.odb
scb_top_final-cts: $(FINAL_TOP)/4_cts.odb
scb_top_final-grt: $(FINAL_TOP)/5_1_grt.odb
scb_top_final-route: $(FINAL_TOP)/5_route.odb
scb_top_final-eco: $(FINAL_TOP)/5_2_eco.odb
scb_top_final-eco-rounds: $(FINAL_TOP)/5_9_eco.odb
scb_top_final-final: $(FINAL_TOP)/6_final.odb
scb_top_final-gds: $(FINAL_TOP)/6_final.gds

# IR feed points of the final outline (generated, committed): the channel's under the top's via
# stacks, the top's under the bump map less its east 12 um
final-ir-sources: $(FINAL_TOP)/2_power.odb scripts/channel_ir_sources.py scripts/top_ir_sources.py
	openroad -no_init -exit -python scripts/channel_ir_sources.py $(FINAL_TOP)/2_power.odb signoff/scb_channel_final_ir_sources.toml
	openroad -no_init -exit -python scripts/top_ir_sources.py $(FINAL_TOP)/2_power.odb signoff/scb_top_final_ir_sources.toml

final-targets:
	openroad -no_init -exit -python scripts/final_targets.py --base build --final $(FINAL_BUILD)

# hand-off of each revision: layout, abstract, timing views, netlist, parasitics and constraints of
# each level, and a pin file with edges. the kit has one set of extraction rules, so every corner's
# SPEF is the same extraction under the corner's name.
handoff_files = $(foreach level,scb_channel scb_top,$(addprefix $(1)/$(level),.gds .lef .v .pins \
	$(foreach corner,slow fast typical,_$(corner).lib _$(corner).spef) _func.sdc _shift.sdc))
BASE_HANDOFF_FILES := $(call handoff_files,$(HANDOFF))
FINAL_HANDOFF_FILES := $(call handoff_files,$(FINAL_HANDOFF))

handoff_copy = @mkdir -p $(@D) && cp $< $@

# handoff LEVEL,BUILD,HANDOFF,VIEW_SOURCE
define handoff
$(3)/$(1).gds: $(2)/6_final.gds
	$$(handoff_copy)
$(3)/$(1).v: $(2)/6_final.v
	$$(handoff_copy)
$(3)/$(1)_%.spef: $(2)/6_final.spef
	$$(handoff_copy)
$(3)/$(1)_%.sdc: constraints/$(1)_%.sdc
	$$(handoff_copy)
$(3)/$(1).lef: $(2)/views/$(1).lef
	@test "$(4)" = 6_final || { echo "$$@: hand-off views come from 6_final, not $(4)"; exit 1; }
	$$(handoff_copy)
$(3)/$(1)_%.lib: $(2)/views/$(1)_%.lib
	@test "$(4)" = 6_final || { echo "$$@: hand-off views come from 6_final, not $(4)"; exit 1; }
	$$(handoff_copy)
$(3)/$(1).pins: $(2)/6_final.odb flow/stages/pin_file.tcl
	@mkdir -p $$(@D)
	env ODB=$$< OUT=$$@ openroad -no_init -exit flow/stages/pin_file.tcl
endef
$(eval $(call handoff,scb_channel,$(CHANNEL),$(HANDOFF),$(VIEW_SOURCE)))
$(eval $(call handoff,scb_top,$(TOP),$(HANDOFF),6_final))
$(eval $(call handoff,scb_channel,$(FINAL_CHANNEL),$(FINAL_HANDOFF),$(FINAL_VIEW_SOURCE)))
$(eval $(call handoff,scb_top,$(FINAL_TOP),$(FINAL_HANDOFF),6_final))

# timing views and abstracts are kept, though the hand-off rules reach them through patterns
.SECONDARY: $(CHANNEL_VIEWS) $(TOP_VIEWS) $(FINAL_CHANNEL_VIEWS) $(FINAL_TOP)/views/scb_top.lef \
	$(foreach corner,slow fast typical,$(FINAL_TOP)/views/scb_top_$(corner).lib)

views: $(BASE_HANDOFF_FILES)
	@ls $(HANDOFF)

final-views: $(FINAL_HANDOFF_FILES)
	@ls $(FINAL_HANDOFF)
