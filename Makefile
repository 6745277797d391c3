THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_LIST := L R SL
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
CLOCK_PERIOD := 1000
CORNERS := slow
export PLATFORM_DIR VT_LIST DONT_USE THREADS CORNERS

CHANNEL := build/scb_channel
TOP := build/scb_top
CHANNEL_VIEWS := $(CHANNEL)/views/scb_channel.lef $(foreach corner,slow fast typical,$(CHANNEL)/views/scb_channel_$(corner).lib)

design_files = $(or $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' designs/$(1).json 2>/dev/null),$(wildcard rtl/*.sv))
CHANNEL_RTL := $(call design_files,scb_channel)
TOP_RTL := $(call design_files,scb_top)
COMMON_TCL := $(filter-out flow/common/images.tcl flow/common/clock.tcl,$(wildcard flow/common/*.tcl))

.DELETE_ON_ERROR:
.PRECIOUS: %.digest
.PHONY: FORCE ir-sources model all channel top views channel-views banks images check-floorplan ci ci-function ci-flow ci-top clean-channel clean-top \
	scb_channel-synth scb_channel-floorplan scb_channel-power scb_channel-place \
	scb_channel-cts scb_channel-grt scb_channel-route scb_channel-eco scb_channel-eco-rounds scb_channel-final scb_channel-gds \
	scb_top-synth scb_top-floorplan scb_top-power scb_top-place \
	scb_top-cts scb_top-grt scb_top-route scb_top-eco scb_top-eco-rounds scb_top-final scb_top-gds gds signoff

all: channel top
channel: $(CHANNEL)/6_final.gds $(CHANNEL_VIEWS)
top: $(TOP)/6_final.gds
gds: $(CHANNEL)/6_final.gds $(TOP)/6_final.gds

# a stage's digest is rewritten only when the content of its inputs changed,
# so a stage reruns after a real edit and not after a touch or a checkout.
%.digest: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "$(DIGEST)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run TOOL ARGS: log and time into the stage's logs/; the stream to GDS has logs of its own,
# apart from those of the final stage's database
log_name = $(basename $(notdir $@))$(if $(filter %.gds,$@),_gds)
define run
	@mkdir -p $(@D)/logs
	@echo "$(notdir $@)"
	@/usr/bin/time -f "%e s, %M kB" -o $(@D)/logs/$(log_name).time \
		$(1) > $(@D)/logs/$(log_name).log 2>&1 \
		|| { tail -n 20 $(@D)/logs/$(log_name).log; exit 1; }
	@cat $(@D)/logs/$(log_name).time
endef

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# stream DESIGN LEFS GDS: the DEF into GDS with the platform's layer map. the .lyt names its
# LEFs relative to the DEF, so it is written next to it. the SRAM has no layout and stays an empty cell.
stream = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(@D)/klayout.lyt --reference-dir $(@D) --lef-files $(2) && \
	env GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=$(1) -rd in_def=$(@D)/6_final.def \
		-rd in_files="$(3)" -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py

view = env BUILD=$(@D:/views=) LEVEL=$(notdir $(@D:/views=)) CORNER=$(1) SOURCE=$(2) openroad -no_init -exit flow/stages/views.tcl

synthesize = env DESIGN=$(1) OUT=$(@D) RTL="$(2)" BLACKBOXES="$(3)" PARAMS="$(4)" \
	CLOCK_PERIOD=$(CLOCK_PERIOD) yosys -c flow/synth.tcl
openroad = env BUILD=$(@D) openroad -no_init -exit $(1)
# from the clock tree on, both corners are loaded and repaired
openroad_corners = env BUILD=$(@D) LEVEL=$(notdir $(@D)) CORNERS="slow fast" openroad -no_init -exit $(1)

# later ECO rounds on the routed database, each routing only what it touched: clock changes,
# then functional repair timed by their extraction, hold in the shift mode, and slew on the
# extraction of every net
ECO_STEPS := clock:5_2_eco:5_3_eco func:5_3_eco:5_4_eco shift:5_4_eco:5_5_eco slew:5_5_eco:5_6_eco
define eco_round
$(1)/$(3).spef: $(1)/$(3).odb
	@test -f $$@
$(1)/eco_$(4).digest: $(1)/$(3).odb $(1)/$(3).spef flow/stages/eco_round.tcl $(wildcard flow/$(2)/eco.tcl)
$(1)/$(5).odb: $(1)/eco_$(4).digest
	$$(call run,$(6) env STEP=$(4) SOURCE=$(3) TARGET=$(5) $$(call openroad_corners,flow/stages/eco_round.tcl))
endef
# at the top the func round runs once more on the slew round's extraction, since the first times
# the wires behind its new channel-input buffers by the placement estimate (runs/channel_inputs.rst)
define repair_round
$(1)/5_6_eco.spef: $(1)/5_6_eco.odb
	@test -f $$@
$(1)/eco_repair.digest: $(1)/5_6_eco.odb $(1)/5_6_eco.spef flow/stages/eco_round.tcl $(wildcard flow/scb_top/eco.tcl)
$(1)/5_7_eco.odb: $(1)/eco_repair.digest
	$$(call run,$(2) env STEP=func SOURCE=5_6_eco TARGET=5_7_eco $$(call openroad_corners,flow/stages/eco_round.tcl))
endef
eco_rounds = $(foreach step,$(ECO_STEPS),$(call eco_round,$(1),$(2),$(word 2,$(subst :, ,$(step))),$(word 1,$(subst :, ,$(step))),$(word 3,$(subst :, ,$(step))),$(3))$(newline))
define newline


endef

# channel
$(CHANNEL)/synth.digest: $(CHANNEL_RTL) flow/synth.tcl
$(CHANNEL)/1_synth.v: $(CHANNEL)/synth.digest
	$(call run,$(call synthesize,scb_channel,$(CHANNEL_RTL)))

$(CHANNEL)/floorplan.digest: $(CHANNEL)/1_synth.v flow/scb_channel/setup.tcl flow/scb_channel/floorplan.tcl $(COMMON_TCL)
$(CHANNEL)/2_floorplan.odb: $(CHANNEL)/floorplan.digest
	$(call run,$(call openroad,flow/scb_channel/floorplan.tcl))

$(CHANNEL)/power.digest: $(CHANNEL)/2_floorplan.odb flow/scb_channel/power.tcl
$(CHANNEL)/2_power.odb: $(CHANNEL)/power.digest
	$(call run,$(call openroad,flow/scb_channel/power.tcl))

$(CHANNEL)/place.digest: $(CHANNEL)/2_power.odb flow/scb_channel/place.tcl flow/common/scan.tcl constraints/scb_channel_func.sdc
$(CHANNEL)/3_place.odb: $(CHANNEL)/place.digest
	$(call run,$(call openroad,flow/scb_channel/place.tcl))

$(CHANNEL)/cts.digest: $(CHANNEL)/3_place.odb flow/scb_channel/cts.tcl flow/common/clock.tcl constraints/scb_channel_func.sdc
$(CHANNEL)/4_1_cts.odb: $(CHANNEL)/cts.digest
	$(call run,$(call openroad_corners,flow/scb_channel/cts.tcl))

$(CHANNEL)/cts_shift.digest: $(CHANNEL)/4_1_cts.odb flow/stages/cts_shift.tcl constraints/scb_channel_shift.sdc constraints/scb_channel_func.sdc
$(CHANNEL)/4_cts.odb: $(CHANNEL)/cts_shift.digest
	$(call run,$(call openroad_corners,flow/stages/cts_shift.tcl))

$(CHANNEL)/grt.digest: $(CHANNEL)/4_cts.odb flow/stages/grt.tcl constraints/scb_channel_func.sdc
$(CHANNEL)/5_1_grt.odb: $(CHANNEL)/grt.digest
	$(call run,$(call openroad_corners,flow/stages/grt.tcl))

$(CHANNEL)/route.digest: $(CHANNEL)/5_1_grt.odb flow/stages/route.tcl
$(CHANNEL)/5_route.odb: $(CHANNEL)/route.digest
	$(call run,$(call openroad_corners,flow/stages/route.tcl))

$(CHANNEL)/eco.digest: $(CHANNEL)/5_route.odb flow/stages/eco.tcl
$(CHANNEL)/5_2_eco.odb: $(CHANNEL)/eco.digest
	$(call run,$(call openroad_corners,flow/stages/eco.tcl))

$(eval $(call eco_rounds,$(CHANNEL),scb_channel,))

$(CHANNEL)/final.digest: $(CHANNEL)/5_6_eco.odb flow/stages/final.tcl
$(CHANNEL)/6_final.odb: $(CHANNEL)/final.digest
	$(call run,env SOURCE=5_6_eco $(call openroad_corners,flow/stages/final.tcl))
$(CHANNEL)/6_final.def $(CHANNEL)/6_final.v $(CHANNEL)/6_final.spef $(CHANNEL)/clock_tree.txt: $(CHANNEL)/6_final.odb
	@test -f $@

$(CHANNEL)/6_final.gds: $(CHANNEL)/6_final.def
	$(call run,$(call stream,scb_channel,$(KIT_LEFS),$(KIT_GDS)))

VIEW_SOURCE ?= 6_final
$(CHANNEL)/views.digest: private DIGEST = $(VIEW_SOURCE)
$(CHANNEL)/views.digest: $(CHANNEL)/$(VIEW_SOURCE).odb flow/stages/views.tcl constraints/scb_channel_func.sdc \
	$(if $(filter 6_final,$(VIEW_SOURCE)),$(CHANNEL)/6_final.spef)
$(CHANNEL)/views/scb_channel_%.lib: $(CHANNEL)/views.digest
	$(call run,$(call view,$*,$(VIEW_SOURCE)))
$(CHANNEL)/views/scb_channel.lef: $(CHANNEL)/views/scb_channel_slow.lib
	@test -f $@

channel-views: $(CHANNEL_VIEWS)

scb_channel-synth: $(CHANNEL)/1_synth.v
scb_channel-floorplan: $(CHANNEL)/2_floorplan.odb
scb_channel-power: $(CHANNEL)/2_power.odb
scb_channel-place: $(CHANNEL)/3_place.odb
scb_channel-cts: $(CHANNEL)/4_cts.odb
scb_channel-grt: $(CHANNEL)/5_1_grt.odb
scb_channel-route: $(CHANNEL)/5_route.odb
scb_channel-eco: $(CHANNEL)/5_2_eco.odb
scb_channel-eco-rounds: $(CHANNEL)/5_6_eco.odb
scb_channel-final: $(CHANNEL)/6_final.odb
scb_channel-gds: $(CHANNEL)/6_final.gds

# trial synthesis of other bank counts, for the cell count alone
BANK_TRIALS := 3 5 6
$(foreach count,$(BANK_TRIALS),$(eval $(CHANNEL)/banks_$(count)/synth.digest: private DIGEST = NUM_BANKS=$(count)))
$(foreach count,$(BANK_TRIALS),$(CHANNEL)/banks_$(count)/synth.digest): $(CHANNEL_RTL) flow/synth.tcl
$(CHANNEL)/banks_%/1_synth.v: $(CHANNEL)/banks_%/synth.digest
	$(call run,$(call synthesize,scb_channel,$(CHANNEL_RTL),,NUM_BANKS=$*))

banks: $(CHANNEL)/1_synth.v $(foreach count,$(BANK_TRIALS),$(CHANNEL)/banks_$(count)/1_synth.v)
	@grep -H "cells$$" $(CHANNEL)/synth_stat.txt $(CHANNEL)/banks_*/synth_stat.txt

# top
$(TOP)/synth.digest: $(TOP_RTL) flow/synth.tcl
$(TOP)/1_synth.v: $(TOP)/synth.digest
	$(call run,$(call synthesize,scb_top,$(TOP_RTL),scb_channel))

$(TOP)/floorplan.digest: $(TOP)/1_synth.v flow/scb_top/setup.tcl flow/scb_top/floorplan.tcl $(COMMON_TCL) \
	$(CHANNEL)/views/scb_channel.lef $(CHANNEL)/views/scb_channel_slow.lib
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.digest
	$(call run,$(call openroad,flow/scb_top/floorplan.tcl))

$(TOP)/power.digest: $(TOP)/2_floorplan.odb flow/scb_top/power.tcl
$(TOP)/2_power.odb: $(TOP)/power.digest
	$(call run,$(call openroad,flow/scb_top/power.tcl))

$(TOP)/place.digest: $(TOP)/2_power.odb flow/scb_top/place.tcl flow/common/scan.tcl constraints/scb_top_func.sdc $(CHANNEL)/views/scb_channel_slow.lib
$(TOP)/3_place.odb: $(TOP)/place.digest
	$(call run,$(call openroad,flow/scb_top/place.tcl))

$(TOP)/cts.digest: $(TOP)/3_place.odb flow/scb_top/cts.tcl flow/common/clock.tcl constraints/scb_top_func.sdc $(CHANNEL_VIEWS) $(CHANNEL)/clock_tree.txt
$(TOP)/4_1_cts.odb: $(TOP)/cts.digest
	$(call run,$(call openroad_corners,flow/scb_top/cts.tcl))

$(TOP)/cts_shift.digest: $(TOP)/4_1_cts.odb flow/stages/cts_shift.tcl constraints/scb_top_shift.sdc constraints/scb_top_func.sdc
$(TOP)/4_cts.odb: $(TOP)/cts_shift.digest
	$(call run,$(call openroad_corners,flow/stages/cts_shift.tcl))

$(TOP)/grt.digest: $(TOP)/4_cts.odb flow/stages/grt.tcl constraints/scb_top_func.sdc
$(TOP)/5_1_grt.odb: $(TOP)/grt.digest
	$(call run,$(call openroad_corners,flow/stages/grt.tcl))

$(TOP)/route.digest: $(TOP)/5_1_grt.odb flow/stages/route.tcl
$(TOP)/5_route.odb: $(TOP)/route.digest
	$(call run,$(call openroad_corners,flow/stages/route.tcl))

$(TOP)/eco.digest: $(TOP)/5_route.odb flow/stages/eco.tcl
$(TOP)/5_2_eco.odb: $(TOP)/eco.digest
	$(call run,$(call openroad_corners,flow/stages/eco.tcl))

$(eval $(call eco_rounds,$(TOP),scb_top,))
$(eval $(call repair_round,$(TOP),))

# the last round of both tops: hold on the channels' outputs as flat timing reads them
# (runs/hold_round.rst)
$(TOP)/5_7_eco.spef: $(TOP)/5_7_eco.odb
	@test -f $@
$(TOP)/eco_hold.digest: $(TOP)/5_7_eco.odb $(TOP)/5_7_eco.spef flow/stages/eco_round.tcl flow/scb_top/eco.tcl
$(TOP)/5_8_eco.odb: $(TOP)/eco_hold.digest
	$(call run,env STEP=hold SOURCE=5_7_eco TARGET=5_8_eco $(call openroad_corners,flow/stages/eco_round.tcl))

# delay cells on paths short of 10 ps of setup step down in size where hold allows
# (runs/channel_clock_tree.rst)
$(TOP)/5_8_eco.spef: $(TOP)/5_8_eco.odb
	@test -f $@
$(TOP)/eco_setup.digest: $(TOP)/5_8_eco.odb $(TOP)/5_8_eco.spef flow/stages/eco_setup.tcl
$(TOP)/5_9_eco.odb: $(TOP)/eco_setup.digest
	$(call run,env SOURCE=5_8_eco TARGET=5_9_eco $(call openroad_corners,flow/stages/eco_setup.tcl))

$(TOP)/final.digest: $(TOP)/5_9_eco.odb flow/stages/final.tcl
$(TOP)/6_final.odb: $(TOP)/final.digest
	$(call run,env SOURCE=5_9_eco $(call openroad_corners,flow/stages/final.tcl))
$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb
	@test -f $@

# IR feed points (generated, committed): the channel's where the top's via stacks land on its
# straps, the top's where the bump map's pads lie over its M9 straps
ir-sources: $(TOP)/2_power.odb scripts/channel_ir_sources.py scripts/top_ir_sources.py
	openroad -no_init -exit -python scripts/channel_ir_sources.py $(TOP)/2_power.odb signoff/scb_channel_ir_sources.toml
	openroad -no_init -exit -python scripts/top_ir_sources.py $(TOP)/2_power.odb signoff/scb_top_ir_sources.toml

# the channel's GDS is merged in as the layout of its abstract
$(TOP)/6_final.gds: $(TOP)/6_final.def $(CHANNEL)/6_final.gds
	$(call run,$(call stream,scb_top,$(KIT_LEFS) $(CHANNEL)/views/scb_channel.lef,$(KIT_GDS) $(CHANNEL)/6_final.gds))

scb_top-synth: $(TOP)/1_synth.v
scb_top-floorplan: $(TOP)/2_floorplan.odb
scb_top-power: $(TOP)/2_power.odb
scb_top-place: $(TOP)/3_place.odb
scb_top-cts: $(TOP)/4_cts.odb
scb_top-grt: $(TOP)/5_1_grt.odb
scb_top-route: $(TOP)/5_route.odb
scb_top-eco: $(TOP)/5_2_eco.odb
scb_top-eco-rounds: $(TOP)/5_9_eco.odb
scb_top-final: $(TOP)/6_final.odb
scb_top-gds: $(TOP)/6_final.gds

# checks
CHECK_FLOORPLAN = openroad -no_init -exit -python scripts/check_floorplan.py

check-floorplan: $(CHANNEL)/3_place.odb
	$(CHECK_FLOORPLAN) scb_channel $(CHANNEL)/3_place.odb
	@if [ -f $(TOP)/3_place.odb ]; then $(CHECK_FLOORPLAN) scb_top $(TOP)/3_place.odb; fi

# hand-off of the base outline: layout, abstract, timing views, netlist, parasitics, constraints and pins
HANDOFF := build/handoff/base
TOP_VIEWS := $(TOP)/views/scb_top.lef $(foreach corner,slow fast typical,$(TOP)/views/scb_top_$(corner).lib)

$(TOP)/views.digest: $(TOP)/6_final.odb $(TOP)/6_final.spef flow/stages/views.tcl constraints/scb_top_func.sdc $(CHANNEL_VIEWS)
$(TOP)/views/scb_top_%.lib: $(TOP)/views.digest
	$(call run,$(call view,$*,6_final))
$(TOP)/views/scb_top.lef: $(TOP)/views/scb_top_slow.lib
	@test -f $@

# the views target and the hand-off rules of both revisions are in flow/final.mk

# the project's own checks of each revision; the final revision's levels are linked under their base names
FINAL_LEVELS := build/final_levels

$(FINAL_LEVELS):
	mkdir -p $@
	ln -sfn ../scb_channel_final $@/scb_channel
	ln -sfn ../scb_top_final $@/scb_top

ci: ci-function ci-flow ci-top

ci-function:
	signoff run signoff/scb_channel.toml --only lock,design,bench
	signoff run signoff/scb_top.toml --only lock,design,bench,coverage,mutants,faults
	python3 scripts/reset_xcheck.py --netlist none --out $(CHECKS)/ci_reset

# ordering models (rumur), outside CI
model:
	$(MAKE) -C model/murphi

include scripts/checks.mk

ci-flow: $(CHANNEL)/3_place.odb
	$(CHECK_FLOORPLAN) scb_channel $(CHANNEL)/3_place.odb
	signoff run signoff/scb_channel.toml --early $(CHANNEL)/3_place.odb

ci-top: $(TOP)/1_synth.v
	signoff run signoff/scb_top.toml --early $(TOP)/1_synth.v

# pictures of the routed layouts for runs/, and the two tops side by side
LAYOUT_IMAGES := scb_channel scb_top scb_channel_final scb_top_final
images: $(foreach level,$(LAYOUT_IMAGES),build/$(level)/6_final.odb)
	for level in $(LAYOUT_IMAGES); do \
		LEVEL=$$level STAGE=6_final IMAGE=runs/$$level.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/images.tcl; \
	done
	convert runs/scb_top.png runs/scb_top_final.png -background white -splice 8x0 +append runs/scb_top_base_final.png

clean-channel:
	rm -rf $(CHANNEL)
clean-top:
	rm -rf $(TOP)

include flow/final.mk

# both revisions of every level to GDS and their hand-off views from whatever is missing, then
# sign-off of each configuration and the project checks; all run before the verdict. each
# configuration's run starts once its level is built, a top's after its channel's, whose PASS
# its levels check reads, and each revision's checks after its top's run. each writes its exit
# status under build/signoff/status, so that make -j runs them beside the builds still going on.
SIGNOFF_JOBS ?= 4
# SIGNOFF_ARGS=--record writes each run's figures into runs/signoff.csv
SIGNOFF_ARGS ?=
STATUS := build/signoff/status
BASE_CHECKS := $(MAKE) own-checks
FINAL_CHECKS := $(MAKE) own-checks CHECK_BUILD=$(FINAL_LEVELS) CHECKS=build/checks/final TARGET_ARGS=--suffix=_final
SIGNOFF_ITEMS := scb_channel scb_top scb_channel_final scb_top_final checks checks_final targets_final
status = @mkdir -p $(@D); { $(1); echo $$? > $@; }

$(STATUS)/scb_channel: $(CHANNEL)/1_synth.v $(CHANNEL)/6_final.odb $(CHANNEL)/6_final.gds FORCE
	$(call status,signoff run signoff/scb_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS))
$(STATUS)/scb_top: $(TOP)/6_final.odb $(TOP)/6_final.gds $(CHANNEL_VIEWS) $(STATUS)/scb_channel FORCE
	$(call status,signoff run signoff/scb_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS))
$(STATUS)/scb_channel_final: $(FINAL_CHANNEL)/6_final.odb $(FINAL_CHANNEL)/6_final.gds FORCE
	$(call status,signoff run signoff/scb_channel_final.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS))
$(STATUS)/scb_top_final: $(FINAL_TOP)/6_final.odb $(FINAL_TOP)/6_final.gds $(FINAL_CHANNEL_VIEWS) $(STATUS)/scb_channel_final FORCE
	$(call status,signoff run signoff/scb_top_final.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS))
$(STATUS)/checks: $(STATUS)/scb_top FORCE
	$(call status,$(BASE_CHECKS))
$(STATUS)/checks_final: $(STATUS)/scb_top_final $(FINAL_LEVELS) FORCE
	$(call status,$(FINAL_CHECKS))
$(STATUS)/targets_final: $(STATUS)/scb_top $(STATUS)/scb_top_final FORCE
	$(call status,$(MAKE) final-targets)

signoff: views final-views $(foreach item,$(SIGNOFF_ITEMS),$(STATUS)/$(item))
	@failed=""; \
	$(CHECK_FLOORPLAN) scb_channel $(CHANNEL)/6_final.odb || failed="$$failed check_floorplan:scb_channel"; \
	$(CHECK_FLOORPLAN) scb_top $(TOP)/6_final.odb || failed="$$failed check_floorplan:scb_top"; \
	for item in $(SIGNOFF_ITEMS); do \
		status=$$(cat $(STATUS)/$$item); echo "$$item: exit $$status"; \
		[ "$$status" = 0 ] || failed="$$failed $$item"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
