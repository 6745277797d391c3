THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_LIST := L R SL
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
CLOCK_PERIOD := 1000
export PLATFORM_DIR VT_LIST DONT_USE THREADS

CHANNEL := build/scb_channel
TOP := build/scb_top

design_files = $(or $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' designs/$(1).json 2>/dev/null),$(wildcard rtl/*.sv))
CHANNEL_RTL := $(call design_files,scb_channel)
TOP_RTL := $(call design_files,scb_top)
COMMON_TCL := $(filter-out flow/common/images.tcl,$(wildcard flow/common/*.tcl))

.DELETE_ON_ERROR:
.PRECIOUS: %.digest
.PHONY: FORCE all channel top views banks images check-floorplan ci ci-function ci-flow ci-top clean-channel clean-top \
	scb_channel-synth scb_channel-floorplan scb_channel-power scb_channel-place \
	scb_top-synth scb_top-floorplan scb_top-power scb_top-place

all: channel top
channel: scb_channel-place views
top: scb_top-place

# a stage's digest is rewritten only when the content of its inputs changed,
# so a stage reruns after a real edit and not after a touch or a checkout.
%.digest: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo "$(DIGEST)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run TOOL ARGS: log and time into the stage's logs/
define run
	@mkdir -p $(@D)/logs
	@echo "$(notdir $@)"
	@/usr/bin/time -f "%e s, %M kB" -o $(@D)/logs/$(basename $(notdir $@)).time \
		$(1) > $(@D)/logs/$(basename $(notdir $@)).log 2>&1 \
		|| { tail -n 20 $(@D)/logs/$(basename $(notdir $@)).log; exit 1; }
	@cat $(@D)/logs/$(basename $(notdir $@)).time
endef

synthesize = env DESIGN=$(1) OUT=$(@D) RTL="$(2)" BLACKBOXES="$(3)" PARAMS="$(4)" \
	CLOCK_PERIOD=$(CLOCK_PERIOD) yosys -c flow/synth.tcl
openroad = env BUILD=$(@D) openroad -no_init -exit $(1)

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

$(CHANNEL)/place.digest: $(CHANNEL)/2_power.odb flow/scb_channel/place.tcl constraints/scb_channel_func.sdc
$(CHANNEL)/3_place.odb: $(CHANNEL)/place.digest
	$(call run,$(call openroad,flow/scb_channel/place.tcl))

VIEW_SOURCE ?= 3_place
$(CHANNEL)/views.digest: DIGEST = $(VIEW_SOURCE)
$(CHANNEL)/views.digest: $(CHANNEL)/$(VIEW_SOURCE).odb flow/scb_channel/views.tcl constraints/scb_channel_func.sdc
$(CHANNEL)/views/scb_channel_%.lib: $(CHANNEL)/views.digest
	$(call run,env BUILD=$(CHANNEL) CORNER=$* SOURCE=$(VIEW_SOURCE) openroad -no_init -exit flow/scb_channel/views.tcl)
$(CHANNEL)/views/scb_channel.lef: $(CHANNEL)/views/scb_channel_slow.lib
	@test -f $@

views: $(CHANNEL)/views/scb_channel.lef $(CHANNEL)/views/scb_channel_fast.lib $(CHANNEL)/views/scb_channel_typical.lib

scb_channel-synth: $(CHANNEL)/1_synth.v
scb_channel-floorplan: $(CHANNEL)/2_floorplan.odb
scb_channel-power: $(CHANNEL)/2_power.odb
scb_channel-place: $(CHANNEL)/3_place.odb

# trial synthesis of other bank counts, for the cell count alone
BANK_TRIALS := 3 5 6
$(foreach count,$(BANK_TRIALS),$(eval $(CHANNEL)/banks_$(count)/synth.digest: DIGEST = NUM_BANKS=$(count)))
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

$(TOP)/place.digest: $(TOP)/2_power.odb flow/scb_top/place.tcl constraints/scb_top_func.sdc $(CHANNEL)/views/scb_channel_slow.lib
$(TOP)/3_place.odb: $(TOP)/place.digest
	$(call run,$(call openroad,flow/scb_top/place.tcl))

scb_top-synth: $(TOP)/1_synth.v
scb_top-floorplan: $(TOP)/2_floorplan.odb
scb_top-power: $(TOP)/2_power.odb
scb_top-place: $(TOP)/3_place.odb

# checks; the place databases precede scan stitching, so their chains are reported as not checked
CHECK_FLOORPLAN = openroad -no_init -exit -python scripts/check_floorplan.py --before-stitch

check-floorplan: $(CHANNEL)/3_place.odb
	$(CHECK_FLOORPLAN) scb_channel $(CHANNEL)/3_place.odb
	@if [ -f $(TOP)/3_place.odb ]; then $(CHECK_FLOORPLAN) scb_top $(TOP)/3_place.odb; fi

ci: ci-function ci-flow ci-top

ci-function:
	signoff run signoff/scb_channel.toml --only lock,design,bench
	signoff run signoff/scb_top.toml --only lock,design,bench

ci-flow: $(CHANNEL)/3_place.odb
	$(CHECK_FLOORPLAN) scb_channel $(CHANNEL)/3_place.odb
	signoff run signoff/scb_channel.toml --early $(CHANNEL)/3_place.odb

ci-top: $(TOP)/1_synth.v
	signoff run signoff/scb_top.toml --early $(TOP)/1_synth.v

# layout pictures for runs/
images: $(CHANNEL)/3_place.odb $(TOP)/3_place.odb
	LEVEL=scb_channel STAGE=3_place QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/images.tcl
	LEVEL=scb_top STAGE=3_place DETAIL="0 160 120 335" QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/images.tcl

clean-channel:
	rm -rf $(CHANNEL)
clean-top:
	rm -rf $(TOP)
