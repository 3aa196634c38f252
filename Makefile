SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_THREADS ?= 8
export FLOW_THREADS
export TMPDIR := /tmp

RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LANE_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/rtm_lane.json'))['files']))")
# the clock library serves only the clock stages
FLOW_LIB := $(filter-out flow/lib/clock.tcl,$(wildcard flow/lib/*.tcl))

LANE := build/rtm_lane
TOP := build/sheriff_rtm
LANE_SDC := constraints/rtm_lane.sdc
TOP_SDC := constraints/sheriff_rtm.sdc
LANE_FLOW := flow/rtm_lane/setup.tcl $(FLOW_LIB)
TOP_FLOW := flow/sheriff_rtm/setup.tcl $(FLOW_LIB)

KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_MACRO_LEFS := $(KIT)/lef/fakeram7_256x256.lef $(KIT)/lef/fakeram7_64x256.lef
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Stages depend on the content of the sources, through a stamp that changes only with it, so that a
# fresh checkout of the same files rebuilds nothing.
src = $(patsubst %,build/stamps/%.sha,$(1))

build/stamps/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

FORCE:

# run one OpenROAD stage script, keeping its log beside the database
stage = $(OPENROAD) -no_init -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# repair after the tree, a session a mode: f200, then shift for the scan paths' hold, then f100
clock_repair = FLOW_LEVEL=$(1) FLOW_MODE=f200 FLOW_FROM=4_1_cts FLOW_TO=4_2_f200 \
	  $(call stage,flow/common/clock_repair.tcl,$(2)/4_2_f200.log) && \
	FLOW_LEVEL=$(1) FLOW_MODE=shift FLOW_FROM=4_2_f200 FLOW_TO=4_3_shift \
	  $(call stage,flow/common/clock_repair.tcl,$(2)/4_3_shift.log) && \
	FLOW_LEVEL=$(1) FLOW_MODE=f100 FLOW_FROM=4_3_shift FLOW_TO=4_cts \
	  $(call stage,flow/common/clock_repair.tcl,$(2)/4_cts.log)

# global route with repair in f200, then hold in shift once more against the routed estimate, in a session
# of its own; the first session's database is kept beside the result under its own name, so that the target
# exists only once the second session has written it
global_route = FLOW_LEVEL=$(1) $(call stage,flow/common/global_route.tcl,$(2)/5_1_global_route.log) && \
	mv $(2)/5_1_global_route.odb $(2)/5_1_global_route_f200.odb && \
	FLOW_LEVEL=$(1) FLOW_MODE=shift FLOW_FROM=5_1_global_route_f200 FLOW_TO=5_1_global_route \
	  $(call stage,flow/common/global_route.tcl,$(2)/5_1_route_hold.log)

# slew and hold repair on the routed database, a session a mode, each session's database kept
ECO_FLOW := flow/common/eco_repair.tcl flow/common/eco_timing.tcl
eco_repair = FLOW_LEVEL=$(1) FLOW_MODE=f200 FLOW_FROM=5_2_route FLOW_TO=5_route_eco_f200 \
	  $(call stage,flow/common/eco_repair.tcl,$(2)/5_eco_f200.log) && \
	FLOW_LEVEL=$(1) FLOW_MODE=shift FLOW_FROM=5_route_eco_f200 FLOW_TO=5_route_eco_shift \
	  $(call stage,flow/common/eco_repair.tcl,$(2)/5_eco_shift.log) && \
	FLOW_LEVEL=$(1) FLOW_MODE=f100 FLOW_FROM=5_route_eco_shift FLOW_TO=$(3) \
	  $(call stage,flow/common/eco_repair.tcl,$(2)/5_eco_f100.log)

# Stream the final DEF with the cells' layouts. KLayout finds the LEFs of its technology file relative
# to the DEF's folder, so a run-time technology file is written beside it.
gds = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(3) --reference-dir $(2) && \
	klayout -zz -rd design_name=$(1) -rd in_def=$(2)/6_final.def -rd in_files="$(4)" -rd seal_file= \
	  -rd out_file=$(2)/6_final.gds -rd tech_file=$(2)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(2)/6_final_gds.log 2>&1 || { tail -20 $(2)/6_final_gds.log; exit 1; }

.PHONY: all ci ci-flow lane top lane-synth lane-floorplan lane-pdn lane-scan lane-place lane-cts lane-route \
	lane-final lane-abstract top-synth top-floorplan top-pdn top-scan top-place top-cts top-route top-final \
	handoff handoff-timing scan-shift four-state clock-switch netlist-cases rtl-probes flat-timing clock-tree \
	utilization slvt-share ir-split analysis-cases flow-cases signoff check-floorplan floorplan-cases clean-lane clean-top

all: lane top

ci:
	bash ci/ci.sh

# synthesis
$(LANE)/1_synth.v: $(call src,$(LANE_RTL)) $(call src,flow/synth/synth.tcl) $(call src,flow/lib/kit.tcl)
	@mkdir -p $(LANE)
	@echo "flow: rtm_lane synthesis"
	@SYNTH_TOP=rtm_lane SYNTH_OUT_DIR=$(LANE) SYNTH_PERIOD_PS=888.889 SYNTH_FILES="$(LANE_RTL)" \
	  $(YOSYS) -c flow/synth/synth.tcl > $(LANE)/1_synth.log 2>&1 || { tail -40 $(LANE)/1_synth.log; exit 1; }

$(TOP)/1_synth.v: $(call src,$(RTL)) $(call src,flow/synth/synth.tcl) $(call src,flow/lib/kit.tcl)
	@mkdir -p $(TOP)
	@echo "flow: sheriff_rtm synthesis"
	@SYNTH_TOP=sheriff_rtm SYNTH_BLACKBOXES=rtm_lane SYNTH_OUT_DIR=$(TOP) SYNTH_PERIOD_PS=888.889 \
	  SYNTH_FILES="$(RTL)" \
	  $(YOSYS) -c flow/synth/synth.tcl > $(TOP)/1_synth.log 2>&1 || { tail -40 $(TOP)/1_synth.log; exit 1; }

$(LANE)/synth_stats.txt: $(LANE)/1_synth.v
$(TOP)/synth_stats.txt: $(TOP)/1_synth.v

# lane
$(LANE)/2_1_floorplan.odb: $(LANE)/1_synth.v $(TOP)/synth_stats.txt $(call src,flow/rtm_lane/floorplan.tcl) $(call src,$(LANE_FLOW))
	@$(call stage,flow/rtm_lane/floorplan.tcl,$(LANE)/2_1_floorplan.log)

# The lane's outline is derived with the top's cell area, so a change of the top logic runs the lane's
# floorplan again. The next stage follows the floorplan's content, so that an unchanged lane goes no further.
$(LANE)/2_2_pdn.odb: $(call src,$(LANE)/2_1_floorplan.odb) $(call src,flow/rtm_lane/pdn.tcl) $(call src,$(LANE_FLOW))
	@$(call stage,flow/rtm_lane/pdn.tcl,$(LANE)/2_2_pdn.log)

$(LANE)/2_3_scan.odb: $(LANE)/2_2_pdn.odb $(call src,flow/rtm_lane/taps_scan.tcl) $(call src,$(LANE_FLOW))
	@$(call stage,flow/rtm_lane/taps_scan.tcl,$(LANE)/2_3_scan.log)

$(LANE)/3_1_global_place.odb: $(LANE)/2_3_scan.odb $(call src,flow/rtm_lane/global_place.tcl) $(call src,$(LANE_SDC)) $(call src,$(LANE_FLOW))
	@$(call stage,flow/rtm_lane/global_place.tcl,$(LANE)/3_1_global_place.log)

$(LANE)/3_place.odb: $(LANE)/3_1_global_place.odb $(call src,flow/rtm_lane/place.tcl) $(call src,$(LANE_SDC)) $(call src,$(LANE_FLOW))
	@$(call stage,flow/rtm_lane/place.tcl,$(LANE)/3_place.log)

# clock tree, routing and the final database
COMMON_FLOW := flow/common/clock_repair.tcl
$(LANE)/4_1_cts.odb: $(LANE)/3_place.odb $(call src,flow/rtm_lane/clock.tcl flow/lib/clock.tcl) $(call src,$(LANE_SDC)) $(call src,$(LANE_FLOW))
	@$(call stage,flow/rtm_lane/clock.tcl,$(LANE)/4_1_cts.log)

$(LANE)/4_cts.odb: $(LANE)/4_1_cts.odb $(call src,flow/common/clock_repair.tcl) $(call src,$(LANE_SDC)) $(call src,$(LANE_FLOW))
	@$(call clock_repair,rtm_lane,$(LANE))

$(LANE)/5_1_global_route.odb: $(LANE)/4_cts.odb $(call src,flow/common/global_route.tcl) $(call src,$(LANE_SDC)) $(call src,$(LANE_FLOW))
	@$(call global_route,rtm_lane,$(LANE))

$(LANE)/5_2_route.odb: $(LANE)/5_1_global_route.odb $(call src,flow/common/route.tcl) $(call src,$(LANE_FLOW))
	@FLOW_LEVEL=rtm_lane $(call stage,flow/common/route.tcl,$(LANE)/5_route.log)
	@mv $(LANE)/5_route.odb $@

$(LANE)/5_route.odb: $(LANE)/5_2_route.odb $(call src,$(ECO_FLOW)) $(call src,$(LANE_SDC)) $(call src,$(LANE_FLOW))
	@$(call eco_repair,rtm_lane,$(LANE),5_route)

$(LANE)/6_final.odb $(LANE)/6_final.def $(LANE)/6_final.v $(LANE)/6_final.spef &: $(LANE)/5_route.odb \
    $(call src,flow/common/final.tcl) $(call src,$(LANE_FLOW))
	@FLOW_LEVEL=rtm_lane $(call stage,flow/common/final.tcl,$(LANE)/6_final.log)

$(LANE)/6_final.gds: $(LANE)/6_final.def
	@$(call gds,rtm_lane,$(LANE),$(KIT_LEFS),$(KIT_GDS))

# timing views from the routed lane, in a session a corner
$(LANE)/rtm_lane.lef $(LANE)/rtm_lane_slow.lib $(LANE)/rtm_lane_slow_arrival.txt &: $(LANE)/6_final.odb $(LANE)/6_final.spef $(call src,flow/rtm_lane/abstract.tcl) \
    $(call src,$(LANE_SDC)) $(call src,$(LANE_FLOW))
	@FLOW_CORNER=ss $(call stage,flow/rtm_lane/abstract.tcl,$(LANE)/abstract_slow.log)

$(LANE)/rtm_lane_typical.lib $(LANE)/rtm_lane_typical_arrival.txt &: $(LANE)/6_final.odb $(LANE)/6_final.spef $(call src,flow/rtm_lane/abstract.tcl) $(call src,$(LANE_SDC)) \
    $(call src,$(LANE_FLOW))
	@FLOW_CORNER=tt $(call stage,flow/rtm_lane/abstract.tcl,$(LANE)/abstract_typical.log)

$(LANE)/rtm_lane_fast.lib $(LANE)/rtm_lane_fast_arrival.txt &: $(LANE)/6_final.odb $(LANE)/6_final.spef $(call src,flow/rtm_lane/abstract.tcl) $(call src,$(LANE_SDC)) \
    $(call src,$(LANE_FLOW))
	@FLOW_CORNER=ff $(call stage,flow/rtm_lane/abstract.tcl,$(LANE)/abstract_fast.log)

LANE_VIEWS := $(LANE)/rtm_lane.lef $(LANE)/rtm_lane_slow.lib $(LANE)/rtm_lane_typical.lib $(LANE)/rtm_lane_fast.lib \
	$(foreach role,slow typical fast,$(LANE)/rtm_lane_$(role)_arrival.txt)

lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_1_floorplan.odb
lane-pdn: $(LANE)/2_2_pdn.odb
lane-scan: $(LANE)/2_3_scan.odb
lane-place: $(LANE)/3_place.odb
lane-cts: $(LANE)/4_cts.odb
lane-route: $(LANE)/5_route.odb
lane-final: $(LANE)/6_final.odb $(LANE)/6_final.gds
lane-abstract: $(LANE_VIEWS)
lane: lane-final lane-abstract

# Top, with the placed lane as a block. The top follows the content of the lane's views, so that a lane
# rebuilt to the same views goes no further.
$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v $(call src,$(LANE_VIEWS)) $(call src,flow/sheriff_rtm/floorplan.tcl) $(call src,$(TOP_FLOW))
	@$(call stage,flow/sheriff_rtm/floorplan.tcl,$(TOP)/2_1_floorplan.log)

$(TOP)/2_2_pdn.odb: $(TOP)/2_1_floorplan.odb $(call src,flow/sheriff_rtm/pdn.tcl) $(call src,$(TOP_FLOW))
	@$(call stage,flow/sheriff_rtm/pdn.tcl,$(TOP)/2_2_pdn.log)

$(TOP)/2_3_scan.odb: $(TOP)/2_2_pdn.odb $(call src,flow/sheriff_rtm/taps_scan.tcl) $(call src,$(TOP_FLOW))
	@$(call stage,flow/sheriff_rtm/taps_scan.tcl,$(TOP)/2_3_scan.log)

$(TOP)/3_1_global_place.odb: $(TOP)/2_3_scan.odb $(call src,flow/sheriff_rtm/global_place.tcl) $(call src,$(TOP_SDC)) $(call src,$(TOP_FLOW))
	@$(call stage,flow/sheriff_rtm/global_place.tcl,$(TOP)/3_1_global_place.log)

$(TOP)/3_place.odb: $(TOP)/3_1_global_place.odb $(call src,flow/sheriff_rtm/place.tcl) $(call src,$(TOP_SDC)) $(call src,$(TOP_FLOW))
	@$(call stage,flow/sheriff_rtm/place.tcl,$(TOP)/3_place.log)

$(TOP)/4_1_cts.odb: $(TOP)/3_place.odb $(call src,flow/sheriff_rtm/clock.tcl flow/lib/clock.tcl) $(call src,$(TOP_SDC)) $(call src,$(TOP_FLOW))
	@$(call stage,flow/sheriff_rtm/clock.tcl,$(TOP)/4_1_cts.log)

$(TOP)/4_cts.odb: $(TOP)/4_1_cts.odb $(call src,flow/common/clock_repair.tcl) $(call src,$(TOP_SDC)) $(call src,$(TOP_FLOW))
	@$(call clock_repair,sheriff_rtm,$(TOP))

$(TOP)/5_1_global_route.odb: $(TOP)/4_cts.odb $(call src,flow/common/global_route.tcl) $(call src,$(TOP_SDC)) $(call src,$(TOP_FLOW))
	@$(call global_route,sheriff_rtm,$(TOP))

# The nets of any violation that the router leaves are routed again in a session of their own. The first
# database is kept beside the result.
$(TOP)/5_2_route.odb: $(TOP)/5_1_global_route.odb $(call src,flow/common/route.tcl flow/common/route_repair.tcl \
    flow/common/eco_route.tcl) $(call src,$(TOP_SDC)) $(call src,$(TOP_FLOW))
	@FLOW_LEVEL=sheriff_rtm $(call stage,flow/common/route.tcl,$(TOP)/5_route.log)
	@cp $(TOP)/5_route.odb $(TOP)/5_route_first.odb
	@FLOW_LEVEL=sheriff_rtm $(call stage,flow/common/route_repair.tcl,$(TOP)/5_route_repair.log)
	@mv $(TOP)/5_route.odb $@

$(TOP)/5_route_eco_f100.odb: $(TOP)/5_2_route.odb $(call src,$(ECO_FLOW)) $(call src,$(TOP_SDC)) $(call src,$(TOP_FLOW))
	@$(call eco_repair,sheriff_rtm,$(TOP),5_route_eco_f100)

# clock stage: port registers onto leaves nearer the mean and the lane clocks balanced in f200, then the
# scan clock in shift
$(TOP)/5_route_clock_shift.odb: $(TOP)/5_route_eco_f100.odb $(call src,flow/sheriff_rtm/clock_eco.tcl flow/common/eco_timing.tcl) \
    $(call src,$(TOP_SDC)) $(call src,$(TOP_FLOW))
	@FLOW_MODE=f200 FLOW_FROM=5_route_eco_f100 FLOW_TO=5_route_clock_f200 \
	  $(call stage,flow/sheriff_rtm/clock_eco.tcl,$(TOP)/5_clock_f200.log)
	@FLOW_MODE=shift FLOW_FROM=5_route_clock_f200 FLOW_TO=5_route_clock_shift \
	  $(call stage,flow/sheriff_rtm/clock_eco.tcl,$(TOP)/5_clock_shift.log)

# setup stage: the last setup misses taken by threshold-voltage swaps in f200 and f100, each swap timed
# against the scan paths in shift
$(TOP)/5_route_setup_shift.odb: $(TOP)/5_route_clock_shift.odb $(call src,flow/common/eco_setup.tcl flow/common/eco_timing.tcl) \
    $(call src,$(TOP_SDC)) $(call src,$(TOP_FLOW))
	@FLOW_LEVEL=sheriff_rtm FLOW_MODE=f200 FLOW_FROM=5_route_clock_shift FLOW_TO=5_route_setup_f200 \
	  $(call stage,flow/common/eco_setup.tcl,$(TOP)/5_setup_f200.log)
	@FLOW_LEVEL=sheriff_rtm FLOW_MODE=f100 FLOW_FROM=5_route_setup_f200 FLOW_TO=5_route_setup_f100 \
	  $(call stage,flow/common/eco_setup.tcl,$(TOP)/5_setup_f100.log)
	@FLOW_LEVEL=sheriff_rtm FLOW_MODE=shift FLOW_FROM=5_route_setup_f100 FLOW_TO=5_route_setup_shift \
	  $(call stage,flow/common/eco_setup.tcl,$(TOP)/5_setup_shift.log)

# slew stage: a repeater halfway along each net that is still over the slew limit, routed in f200, and the
# result timed in shift
$(TOP)/5_route.odb: $(TOP)/5_route_setup_shift.odb $(call src,flow/common/eco_slew.tcl flow/common/eco_timing.tcl) \
    $(call src,$(TOP_SDC)) $(call src,$(TOP_FLOW))
	@FLOW_LEVEL=sheriff_rtm FLOW_MODE=f200 FLOW_FROM=5_route_setup_shift FLOW_TO=5_route_slew_f200 \
	  $(call stage,flow/common/eco_slew.tcl,$(TOP)/5_slew_f200.log)
	@FLOW_LEVEL=sheriff_rtm FLOW_MODE=shift FLOW_FROM=5_route_slew_f200 FLOW_TO=5_route \
	  $(call stage,flow/common/eco_slew.tcl,$(TOP)/5_slew_shift.log)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/5_route.odb \
    $(call src,flow/common/final.tcl) $(call src,$(TOP_FLOW))
	@FLOW_LEVEL=sheriff_rtm $(call stage,flow/common/final.tcl,$(TOP)/6_final.log)

# the macros have no layout in the kit, so their cells stay empty
$(TOP)/6_final.gds: $(TOP)/6_final.def $(LANE)/6_final.gds $(LANE)/rtm_lane.lef
	@export GDS_ALLOW_EMPTY='fakeram7_.*' && \
	  $(call gds,sheriff_rtm,$(TOP),$(KIT_LEFS) $(KIT_MACRO_LEFS) $(abspath $(LANE)/rtm_lane.lef),$(KIT_GDS) $(abspath $(LANE)/6_final.gds))

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_1_floorplan.odb
top-pdn: $(TOP)/2_2_pdn.odb
top-scan: $(TOP)/2_3_scan.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds
top: top-final

# hand-off views of the block for the chip: GDS, LEF, Liberty a corner, netlists, parasitics and the
# constraints of each mode and corner as the final layout resolves them
HANDOFF := build/handoff/sheriff_rtm
TOP_VIEW_INPUTS := $(TOP)/6_final.odb $(TOP)/6_final.spef $(LANE)/6_final.spef $(LANE_VIEWS) \
	$(call src,flow/sheriff_rtm/abstract.tcl $(TOP_SDC) $(TOP_FLOW))

$(HANDOFF)/sheriff_rtm.lef $(HANDOFF)/sheriff_rtm_slow.lib &: $(TOP_VIEW_INPUTS)
	@FLOW_CORNER=ss $(call stage,flow/sheriff_rtm/abstract.tcl,$(TOP)/abstract_slow.log)

$(HANDOFF)/sheriff_rtm_typical.lib: $(TOP_VIEW_INPUTS)
	@FLOW_CORNER=tt $(call stage,flow/sheriff_rtm/abstract.tcl,$(TOP)/abstract_typical.log)

$(HANDOFF)/sheriff_rtm_fast.lib: $(TOP_VIEW_INPUTS)
	@FLOW_CORNER=ff $(call stage,flow/sheriff_rtm/abstract.tcl,$(TOP)/abstract_fast.log)

# constraints a mode and corner, each from a session with that corner alone
HANDOFF_SDC := $(foreach mode,f200 f100 shift,$(foreach role,slow typical fast,$(HANDOFF)/sheriff_rtm_$(mode)_$(role).sdc))
corner_of = $(patsubst slow,ss,$(patsubst typical,tt,$(patsubst fast,ff,$(1))))

$(HANDOFF_SDC): $(HANDOFF)/sheriff_rtm_%.sdc: $(TOP)/6_final.odb $(LANE_VIEWS) $(call src,flow/common/sdc.tcl) $(call src,$(TOP_SDC)) $(call src,$(TOP_FLOW))
	@FLOW_LEVEL=sheriff_rtm FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(call corner_of,$(word 2,$(subst _, ,$*))) \
	  $(call stage,flow/common/sdc.tcl,$(TOP)/sdc_$*.log)

$(HANDOFF)/sheriff_rtm.gds: $(TOP)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.v: build/%/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.spef: build/%/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

handoff: $(HANDOFF)/sheriff_rtm.gds $(HANDOFF)/sheriff_rtm.lef \
	$(foreach role,slow typical fast,$(HANDOFF)/sheriff_rtm_$(role).lib) \
	$(HANDOFF_SDC) \
	$(foreach level,sheriff_rtm rtm_lane,$(HANDOFF)/$(level).v $(HANDOFF)/$(level).spef)

# The delivered constraints at each corner, timed as the chip reads them, with the lanes' timing views, and
# flat at FF, where each lane's clock pin that a budget names stands for the first leaf input behind it.
HANDOFF_TIMING := build/analysis/handoff_timing

handoff-timing: handoff
	@mkdir -p $(HANDOFF_TIMING)
	@for mode in f200 f100; do for role in slow fast; do \
	  HANDOFF_MODE=$$mode HANDOFF_ROLE=$$role HANDOFF_OUT=$(HANDOFF_TIMING) sta -no_init -exit \
	    scripts/handoff_timing.tcl > $(HANDOFF_TIMING)/$${mode}_$$role.log 2>&1 || \
	    { tail -20 $(HANDOFF_TIMING)/$${mode}_$$role.log; exit 1; }; \
	  echo "$$mode $$role, with the lanes' views:"; cat $(HANDOFF_TIMING)/$${mode}_$$role.txt; \
	done; done
	@status=0; for mode in f200 f100; do \
	  $(PYTHON) scripts/flat_timing.py --map-lane-pins --modes $$mode --corners FF \
	    --lane-netlist $(HANDOFF)/rtm_lane.v --top-netlist $(HANDOFF)/sheriff_rtm.v \
	    --lane-spef $(HANDOFF)/rtm_lane.spef --top-spef $(HANDOFF)/sheriff_rtm.spef \
	    --sdc $(HANDOFF)/sheriff_rtm_$${mode}_fast.sdc --out $(HANDOFF_TIMING)/flat_$$mode || status=1; \
	done; exit $$status

# the project's own checks on the final netlists, and their bad cases, each of which must fail
NETSIM := build/netsim
LANE_NETLIST := $(LANE)/6_final.v
TOP_NETLIST := $(TOP)/6_final.v
EXPECT_FAILURE := bash ci/expect_failure.sh

scan-shift: $(LANE_NETLIST) $(TOP_NETLIST)
	$(PYTHON) scripts/scan_shift.py --level rtm_lane --netlist $(LANE_NETLIST) --chains $(LANE)/scan_chains.txt \
	  --work $(NETSIM)/rtm_lane_scan
	$(PYTHON) scripts/scan_shift.py --level sheriff_rtm --netlist $(TOP_NETLIST) --lane-netlist $(LANE_NETLIST) \
	  --chains $(TOP)/scan_chains.txt --lane-chains $(LANE)/scan_chains.txt --work $(NETSIM)/sheriff_rtm_scan

four-state: $(LANE_NETLIST) $(TOP_NETLIST)
	$(PYTHON) scripts/four_state.py --level rtm_lane --netlist $(LANE_NETLIST) --work $(NETSIM)/rtm_lane_four_state
	$(PYTHON) scripts/four_state.py --level sheriff_rtm --netlist $(TOP_NETLIST) --lane-netlist $(LANE_NETLIST) \
	  --work $(NETSIM)/sheriff_rtm_four_state

clock-switch: $(LANE_NETLIST)
	$(PYTHON) scripts/clock_switch.py --lane $(LANE_NETLIST) --out $(NETSIM)/clock_switch

# the bench's RTL-only checks, which name the lanes' internals and so cannot run in sign-off's bench, and a
# count capture that the lane reset clears, which they must catch
rtl-probes:
	$(PYTHON) scripts/rtl_probes.py --work build/rtl_probes/design --test reset_sweep
	@$(EXPECT_FAILURE) tests/cases/rtl_probes/held_cleared_by_reset.expect $(PYTHON) scripts/rtl_probes.py \
	  --work build/rtl_probes/held_cleared_by_reset --test reset_sweep \
	  --patch tests/cases/rtl_probes/held_cleared_by_reset.patch

netlist-cases: $(LANE_NETLIST)
	@for case in tests/cases/scan_shift/*.json; do \
	  $(EXPECT_FAILURE) $${case%.json}.expect $(PYTHON) scripts/scan_shift.py --level rtm_lane \
	    --netlist $(LANE_NETLIST) --chains $(LANE)/scan_chains.txt --case $$case \
	    --work $(NETSIM)/case_$$(basename $$case .json) || exit 1; \
	done
	@for case in tests/cases/four_state/*.json; do \
	  $(EXPECT_FAILURE) $${case%.json}.expect $(PYTHON) scripts/four_state.py --level rtm_lane \
	    --netlist $(LANE_NETLIST) --case $$case --work $(NETSIM)/case_$$(basename $$case .json) || exit 1; \
	done
	@for case in tests/cases/clock_switch/*.edit; do \
	  $(EXPECT_FAILURE) $${case%.edit}.expect $(PYTHON) scripts/clock_switch.py --lane $(LANE_NETLIST) \
	    --edit $$case --lanes 0 --switches 50 --out $(NETSIM)/case_$$(basename $$case .edit) || exit 1; \
	done

# the top's global route may use M8 only as a layer without tracks, and a guide on it, or no guide at all,
# must stop the check
flow-cases: $(TOP)/5_1_global_route.odb
	@for case in tests/cases/guides_below/*.tcl; do \
	  CHECK_DB=$(TOP)/5_1_global_route.odb $(EXPECT_FAILURE) $${case%.tcl}.expect \
	    $(OPENROAD) -no_init -exit $$case || exit 1; \
	done

# the project's own checks across the levels, on the final databases and the sign-off runs
ANALYSIS := build/analysis
SIGNOFF_OUT := build/signoff

flat-timing:
	$(PYTHON) scripts/flat_timing.py --lane-run $(SIGNOFF_OUT)/rtm_lane --top-run $(SIGNOFF_OUT)/sheriff_rtm \
	  --out $(ANALYSIS)/flat

clock-tree:
	$(PYTHON) scripts/clock_tree.py --lane-run $(SIGNOFF_OUT)/rtm_lane --top-run $(SIGNOFF_OUT)/sheriff_rtm \
	  --out $(ANALYSIS)/clock_tree

utilization: $(LANE)/6_final.odb $(TOP)/6_final.odb
	$(PYTHON) scripts/utilization.py --lane $(LANE)/6_final.odb --top $(TOP)/6_final.odb

slvt-share: $(LANE)/6_final.odb $(TOP)/6_final.odb
	$(PYTHON) scripts/slvt_share.py --lane $(LANE)/6_final.odb --top $(TOP)/6_final.odb

ir-split:
	$(PYTHON) scripts/ir_split.py --lane $(SIGNOFF_OUT)/rtm_lane/report.json --top $(SIGNOFF_OUT)/sheriff_rtm/report.json

analysis-cases:
	@$(EXPECT_FAILURE) tests/cases/ir_split/lane_over.expect $(PYTHON) scripts/ir_split.py \
	  --lane tests/cases/ir_split/lane_over_rtm_lane.json --top tests/cases/ir_split/lane_over_sheriff_rtm.json
	@$(EXPECT_FAILURE) tests/cases/slvt_share/slvt_heavy.expect $(PYTHON) scripts/slvt_share.py \
	  --lane tests/cases/slvt_share/slvt_heavy_rtm_lane.json --top tests/cases/slvt_share/slvt_heavy_sheriff_rtm.json
	@$(EXPECT_FAILURE) tests/cases/utilization/lane_sparse.expect $(PYTHON) scripts/utilization.py rtm_lane \
	  --lane tests/cases/utilization/lane_sparse.json
	@$(EXPECT_FAILURE) tests/cases/clock_tree/lane_skew.expect $(PYTHON) scripts/clock_tree.py \
	  --arrivals tests/cases/clock_tree/lane_skew.tsv --modes f200 --corners SS
	@rm -rf $(ANALYSIS)/case_missing_copy
	@$(PYTHON) tests/cases/flat_timing/missing_copy.py $(ANALYSIS)/case_missing_copy
	@$(EXPECT_FAILURE) tests/cases/flat_timing/missing_copy.expect $(PYTHON) scripts/flat_timing.py \
	  --lane-run $(ANALYSIS)/case_missing_copy/rtm_lane --top-run $(ANALYSIS)/case_missing_copy/sheriff_rtm \
	  --sdc tests/cases/flat_timing/missing_copy.sdc --lane-sdc tests/cases/flat_timing/missing_copy_lane.sdc \
	  --modes f200 --corners SS --out $(ANALYSIS)/case_missing_copy/out
	@$(EXPECT_FAILURE) tests/cases/flat_timing/lane_pin_reference.expect $(PYTHON) scripts/flat_timing.py \
	  --lane-run $(ANALYSIS)/case_missing_copy/rtm_lane --top-run $(ANALYSIS)/case_missing_copy/sheriff_rtm \
	  --sdc tests/cases/flat_timing/lane_pin_reference.sdc --lane-sdc tests/cases/flat_timing/missing_copy_lane.sdc \
	  --modes f200 --corners SS --out $(ANALYSIS)/case_missing_copy/reference

# Every level from its sources to GDS, the sign-off command on each level and the checks above. It takes
# hours, so it runs outside CI.
signoff:
	bash ci/signoff.sh

# CI: the lane through placement with its checks, and the top's netlist for the early sign-off run
ci-flow:
	$(MAKE) -j2 $(LANE)/1_synth.v $(TOP)/1_synth.v
	$(MAKE) $(LANE)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py rtm_lane

check-floorplan: $(LANE)/3_place.odb $(TOP)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py rtm_lane sheriff_rtm

# each case must fail the check with the message kept beside it
floorplan-cases:
	@for case in tests/cases/floorplan/*.json; do \
	  level=$$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['design'])" $$case); \
	  if $(PYTHON) scripts/check_floorplan.py --report $$case $$level > $(TMPDIR)/floorplan_case.txt; then \
	    echo "floorplan check passed the bad case $$case"; exit 1; \
	  fi; \
	  grep -F -f $${case%.json}.expect $(TMPDIR)/floorplan_case.txt || \
	    { echo "floorplan check failed $$case for another reason:"; cat $(TMPDIR)/floorplan_case.txt; exit 1; }; \
	done

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)
