SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
# Release 1.1 is the configuration cfar. Release 1.2 (cfar_eco1) is an ECO on its hand-off database, release 1.3
# (cfar_eco2) a metal-only ECO on that of release 1.2, and release 1.4 (cfar_eco3) a metal-only ECO on that of 1.3.
CONFIG ?= cfar
BUILD := build/$(CONFIG)
LOGS := $(BUILD)/logs

export NUM_CORES := 8
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export CFAR_BUILD := $(BUILD)

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ORFS_WORK := $(abspath $(BUILD))/orfs
ORFS_NETLIST := $(ORFS_WORK)/results/asap7/cfar/base/1_2_yosys.v
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

# Dates in a checkout are unreliable, so a stage runs when the hash of its inputs and settings differs from the one
# kept beside its output. Arguments: stage name, inputs, output, command, and the folder of the hash and log.
define stage_in
	@mkdir -p $(5)/logs
	@if { sha256sum $(2); echo "$(DONT_USE_CELLS)"; } | cmp -s - $(5)/$(1).sha256 && test -f $(3); then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(5)/$(1).sha256; \
	  echo "$(1): running, log in $(5)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  ( $(4) ) 2>&1 | tee $(5)/logs/$(1).log; \
	  echo "$(1): took $$(( $$(date +%s) - start )) s" | tee -a $(5)/logs/$(1).log; \
	  { sha256sum $(2); echo "$(DONT_USE_CELLS)"; } > $(5)/$(1).sha256; \
	fi
endef
stage = $(call stage_in,$(1),$(2),$(3),$(4),$(BUILD))

CONSTRAINTS := constraints/cfar_func.sdc constraints/cfar_clocks.sdc
STAGE_SCRIPTS := flow/platform.tcl flow/load.tcl $(CONSTRAINTS)

.PHONY: synth floorplan scan_swap global_place scan_stitch place check-floorplan clean-flow

# ORFS keeps its own dated targets, so its work area is cleared whenever the inputs change. Of design.json only the
# RTL list counts, and its files are hashed by name and content, so an edit of the bench entries reruns nothing.
synth:
	$(call stage,synth,$(RTL) flow/config.mk $(CONSTRAINTS),$(BUILD)/synth.v, \
	  rm -rf $(ORFS_WORK) && \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	    "DONT_USE_CELLS=$(DONT_USE_CELLS)" $(ORFS_NETLIST) && \
	  cp $(ORFS_NETLIST) $(BUILD)/synth.v && \
	  cp $(ORFS_WORK)/reports/asap7/cfar/base/synth_stat.txt $(BUILD)/synth_stat.txt)

floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth.v flow/floorplan.tcl flow/platform.tcl,$(BUILD)/floorplan.odb, \
	  CFAR_NETLIST=$(BUILD)/synth.v $(OPENROAD) flow/floorplan.tcl)

scan_swap: floorplan
	$(call stage,scan_swap,$(BUILD)/floorplan.odb flow/scan_swap.tcl $(STAGE_SCRIPTS),$(BUILD)/scan_swap.odb, \
	  CFAR_STAGE_INPUT=floorplan.odb $(OPENROAD) flow/scan_swap.tcl)

global_place: scan_swap
	$(call stage,global_place,$(BUILD)/scan_swap.odb flow/global_place.tcl $(STAGE_SCRIPTS),$(BUILD)/global_place.odb, \
	  CFAR_STAGE_INPUT=scan_swap.odb $(OPENROAD) flow/global_place.tcl)

scan_stitch: global_place
	$(call stage,scan_stitch,$(BUILD)/global_place.odb flow/scan_stitch.tcl $(STAGE_SCRIPTS),$(BUILD)/scan_stitch.odb, \
	  CFAR_STAGE_INPUT=global_place.odb $(OPENROAD) flow/scan_stitch.tcl)

place: scan_stitch
	$(call stage,place,$(BUILD)/scan_stitch.odb flow/place.tcl $(STAGE_SCRIPTS),$(BUILD)/placed.odb, \
	  CFAR_STAGE_INPUT=scan_stitch.odb $(OPENROAD) flow/place.tcl)

# Stages after placement run on their own cores, given as a list for taskset.
BACKEND_CPUS ?= 0-7
PYTHON_EXE ?= python3
BACKEND_OPENROAD := taskset -c $(BACKEND_CPUS) $(OPENROAD)
BACKEND_SCRIPTS := flow/corners.tcl flow/reports.tcl constraints/cfar_func.sdc constraints/cfar_clocks.sdc

.PHONY: clone cts route handoff gds

clone: place
	$(call stage,clone,$(BUILD)/placed.odb $(BUILD)/scan_chains.tsv flow/clone.tcl $(STAGE_SCRIPTS),$(BUILD)/cloned.odb, \
	  CFAR_STAGE_INPUT=placed.odb $(BACKEND_OPENROAD) flow/clone.tcl)

# The tree and its repairs in functional mode, then hold repair in shift mode in a session of its own.
cts: clone
	$(call stage,cts,$(BUILD)/cloned.odb flow/cts.tcl flow/port_clock.tcl flow/useful_skew.tcl flow/shift_hold.tcl constraints/cfar_shift.sdc $(BACKEND_SCRIPTS),$(BUILD)/cts.odb, \
	  CFAR_STAGE_INPUT=cloned.odb $(BACKEND_OPENROAD) flow/cts.tcl && \
	  CFAR_STAGE_INPUT=cts_func.odb $(BACKEND_OPENROAD) flow/shift_hold.tcl)

# Routing, then the ECO on the routed database in the same session (flow/eco.tcl), then fill
route: cts
	$(call stage,route,$(BUILD)/cts.odb flow/route.tcl flow/eco.tcl flow/extract.tcl $(BACKEND_SCRIPTS),$(BUILD)/final.odb, \
	  CFAR_STAGE_INPUT=cts.odb $(BACKEND_OPENROAD) flow/route.tcl)

# Hold ECO on the routed database, in rounds timed on extracted parasitics as sign-off times them. What it changed
# comes from comparing the DEF before and after it.
# On the metal-only ECO the stage only checks (CFAR_HOLD_CHECK_ONLY=1), since no cell may change there.
.PHONY: eco_hold eco1 eco2 eco3
ifeq ($(CONFIG),cfar_eco1)
HOLD_INPUT := eco1
else ifeq ($(CONFIG),cfar_eco2)
HOLD_INPUT := eco2
else ifeq ($(CONFIG),cfar_eco3)
HOLD_INPUT := eco3
else
HOLD_INPUT := final
endif
HOLD_CHECK_ONLY := $(if $(filter cfar_eco2 cfar_eco3,$(CONFIG)),1,0)

eco_hold: $(if $(filter cfar_eco1 cfar_eco2 cfar_eco3,$(CONFIG)),$(HOLD_INPUT),route)
	$(call stage,eco_hold,$(BUILD)/$(HOLD_INPUT).odb flow/eco_hold.tcl flow/hold_timing.tcl flow/copy_timing.tcl flow/extract.tcl flow/compare_def.py constraints/cfar_shift.sdc $(BACKEND_SCRIPTS) $(KIT_SEQUENTIAL),$(BUILD)/eco_hold.odb, \
	  $(KIT_COPY) && \
	  CFAR_HOLD_CHECK_ONLY=$(HOLD_CHECK_ONLY) CFAR_STAGE_INPUT=$(HOLD_INPUT).odb $(BACKEND_OPENROAD) flow/eco_hold.tcl && \
	  taskset -c $(BACKEND_CPUS) $(PYTHON) flow/compare_def.py $(BUILD)/$(HOLD_INPUT).def $(BUILD)/eco_hold.def \
	    $(BUILD)/reports/eco_hold_changes.rpt)

# ECO 1 on the release 1.1 hand-off database: the changed cone of the resynthesized copy, the revision ties and
# the spare groups, placed on sites freed from fill and routed, with the chain table traced from the result.
ECO1_SCRIPTS := flow/eco1_cone.py flow/eco1.tcl flow/chain_table.py tests/floorplan/check_floorplan.py flow/compare_def.py
ECO1_HELD_SCRIPTS := flow/held_nets.py flow/held_route.tcl flow/held_merge.py
ECO1_CONE_FLAGS := --cut 'ahb_regs\.base_read_data' --register 'ahb_regs.data_select[6]$$_SDFFE_PP0P_' --port hrdata \
  --ties 'ahb_regs\.revision\.'
# ECO1_ROUTE=incremental routes the changed nets in the ECO's own session, and may reroute others. ECO1_ROUTE=held
# holds every other net's wiring as special wiring in a scratch session (flow/held_nets.py, flow/held_route.tcl)
# and merges the new wiring into the database (flow/held_merge.py).
ECO1_ROUTE ?= incremental
ECO1_HELD = $(PYTHON) flow/held_nets.py hold --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(BUILD)/eco1_placed.def $(BUILD)/eco1_nets.txt $(BUILD)/eco1_held.def && \
  CFAR_HELD_DEF=$(BUILD)/eco1_held.def CFAR_HELD_ROUTED=$(BUILD)/eco1_held_routed.def \
    CFAR_HELD_DRC=$(BUILD)/reports/eco1_held_drc.rpt $(BACKEND_OPENROAD) flow/held_route.tcl && \
  $(PYTHON) flow/held_nets.py splice $(BUILD)/eco1_placed.def $(BUILD)/eco1_held_routed.def $(BUILD)/eco1_nets.txt \
    $(BUILD)/eco1.def && \
  taskset -c $(BACKEND_CPUS) openroad -python -no_init -exit flow/held_merge.py $(BUILD)/eco1_placed.odb $(BUILD)/eco1.def \
    $(BUILD)/eco1_nets.txt $(BUILD)/eco1.odb &&

ifeq ($(CONFIG),cfar_eco1)
eco1: eco1-synth
	$(MAKE) CONFIG=cfar handoff
	$(call stage,eco1,build/cfar/handoff.odb $(BUILD)/synth.v $(ECO1_SCRIPTS) $(if $(filter held,$(ECO1_ROUTE)),$(ECO1_HELD_SCRIPTS)) $(STAGE_SCRIPTS),$(BUILD)/eco1.odb, \
	  $(PYTHON) flow/eco1_cone.py $(BUILD)/synth.v $(BUILD)/eco1_cone.tcl $(ECO1_CONE_FLAGS) && \
	  CFAR_ECO1_ROUTE=$(ECO1_ROUTE) CFAR_STAGE_INPUT=../cfar/handoff.odb $(BACKEND_OPENROAD) flow/eco1.tcl && \
	  $(if $(filter held,$(ECO1_ROUTE)),$(ECO1_HELD)) \
	  taskset -c $(BACKEND_CPUS) openroad -python -no_init -exit flow/chain_table.py $(BUILD)/eco1.odb $(BUILD)/scan_chains.tsv && \
	  taskset -c $(BACKEND_CPUS) $(PYTHON) flow/compare_def.py build/cfar/handoff.def $(BUILD)/eco1.def \
	    $(BUILD)/reports/eco1_changes.rpt)
else
eco1:
	$(MAKE) CONFIG=cfar_eco1 eco1
endif

# Metal-only ECOs: a netlist patch (flow/metal_eco.tcl) on spare cells, tie cells and existing pins of a hand-off
# database, routed by the held-net method. Nets whose pins change are routed again, or, where they only gained pins,
# keep their wiring and gain a branch. Every other net keeps its wiring. Arguments: the ECO's name, the configuration
# whose hand-off database it starts from, the patch, and the number of held routes that the design-rule check of the
# merged database (flow/metal_eco_check.tcl) may ask for. With 0 (ECO 2, as released in 1.3) the check does not
# run. Otherwise each round that leaves a marker on the ECO's nets adds keep-outs for the next held route, and a
# marker left after the last round fails the stage.
METAL_ECO_SCRIPTS := flow/metal_eco.tcl flow/held_nets.py flow/held_route.tcl flow/held_merge.py flow/chain_table.py \
  flow/compare_def.py flow/metal_eco_check.tcl
ECO_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
held_round = CFAR_HELD_DEF=$(BUILD)/$(1)_held.def CFAR_HELD_ROUTED=$(BUILD)/$(1)_held_routed.def \
	    CFAR_HELD_DRC=$(BUILD)/reports/$(1)_held_drc.rpt CFAR_HELD_KEEPOUT=$(BUILD)/$(1)_keepout.txt \
	    $(BACKEND_OPENROAD) flow/held_route.tcl && \
	  $(PYTHON) flow/held_nets.py splice --branch $(BUILD)/$(1)_branches.txt $(BUILD)/$(1)_placed.def \
	    $(BUILD)/$(1)_held_routed.def $(BUILD)/$(1)_nets.txt $(BUILD)/$(1).def && \
	  taskset -c $(BACKEND_CPUS) openroad -python -no_init -exit flow/held_merge.py $(BUILD)/$(1)_placed.odb $(BUILD)/$(1).def \
	    $(BUILD)/$(1)_wired_nets.txt $(BUILD)/$(1).odb
metal_eco = $(call stage,$(1),build/$(2)/handoff.odb $(BUILD)/synth.v $(3) $(METAL_ECO_SCRIPTS) $(STAGE_SCRIPTS),$(BUILD)/$(1).odb, \
	  CFAR_ECO=$(1) CFAR_ECO_PATCH=$(3) CFAR_STAGE_INPUT=../$(2)/handoff.odb $(BACKEND_OPENROAD) flow/metal_eco.tcl && \
	  $(PYTHON) flow/held_nets.py hold --lef $(ECO_LEF) --branch $(BUILD)/$(1)_branches.txt \
	    $(BUILD)/$(1)_placed.def $(BUILD)/$(1)_nets.txt $(BUILD)/$(1)_held.def && \
	  rm -f $(BUILD)/$(1)_keepout.txt && \
	  if [ $(4) = 0 ]; then \
	    $(call held_round,$(1)) || exit 1; \
	  else \
	    for round in $$(seq 0 $(4)); do \
	      if [ $$round = $(4) ]; then echo "$(1): markers of the ECO left after $(4) held routes"; exit 1; fi; \
	      $(call held_round,$(1)) || exit 1; \
	      status=0; CFAR_ECO=$(1) CFAR_ECO_ROUND=$$round CFAR_STAGE_INPUT=$(1).odb \
	        CFAR_HELD_KEEPOUT=$(BUILD)/$(1)_keepout.txt $(BACKEND_OPENROAD) flow/metal_eco_check.tcl || status=$$?; \
	      if [ $$status = 0 ]; then break; fi; \
	      if [ $$status != 3 ]; then echo "$(1): the design-rule check failed (status $$status)"; exit 1; fi; \
	    done; \
	  fi && \
	  taskset -c $(BACKEND_CPUS) openroad -python -no_init -exit flow/chain_table.py $(BUILD)/$(1).odb $(BUILD)/scan_chains.tsv && \
	  taskset -c $(BACKEND_CPUS) $(PYTHON) flow/compare_def.py build/$(2)/handoff.def $(BUILD)/$(1).def \
	    $(BUILD)/reports/$(1)_changes.rpt)

# ECO 2 on the release 1.2 hand-off database: the patch of eco/eco2/spares.tsv on spare cells and a revision tie.
ifeq ($(CONFIG),cfar_eco2)
eco2: eco2-synth
	$(MAKE) CONFIG=cfar_eco1 handoff
	$(call metal_eco,eco2,cfar_eco1,eco/eco2/spares.tsv,0)
else
eco2:
	$(MAKE) CONFIG=cfar_eco2 eco2
endif

# ECO 3 on the release 1.3 hand-off database: the peer reset views' flops and two gates of the command crossing
# rewired, and the revision ties moved, by the patch of eco/eco3/rewire.tsv.
ifeq ($(CONFIG),cfar_eco3)
eco3: eco3-synth
	$(MAKE) CONFIG=cfar_eco2 handoff
	$(call metal_eco,eco3,cfar_eco2,eco/eco3/rewire.tsv,4)
else
eco3:
	$(MAKE) CONFIG=cfar_eco3 eco3
endif

# The hand-off database names nets apart from instances, so that its netlist can be read.
handoff: eco_hold
	$(call stage,handoff,$(BUILD)/eco_hold.odb flow/handoff.tcl flow/extract.tcl,$(BUILD)/handoff.odb, \
	  CFAR_STAGE_INPUT=eco_hold.odb $(BACKEND_OPENROAD) flow/handoff.tcl)

gds: handoff
	$(call stage,gds,$(BUILD)/handoff.def flow/gds.py,$(BUILD)/final.gds, \
	  taskset -c $(BACKEND_CPUS) $(PYTHON_EXE) flow/gds.py $(BUILD)/handoff.def $(BUILD)/final.gds)

# Feed points of static IR drop, where the chip's M8 straps cross the M7 supply pins. The output is committed.
.PHONY: ir-sources
ir-sources: floorplan
	openroad -python -no_init -exit flow/ir_sources.py $(BUILD)/floorplan.odb signoff/cfar.power.toml

check-floorplan:
	openroad -python -no_init -exit tests/floorplan/check_floorplan.py $(BUILD)

clean-flow:
	rm -rf $(BUILD)

# CHECKS
.PHONY: ci function function-all model-test reset-x check-placed early picture

SIGNOFF_CORES ?= 6

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function: $(if $(filter cfar_eco1,$(CONFIG)),eco1-sources) $(if $(filter cfar_eco2,$(CONFIG)),eco2-sources) $(if $(filter cfar_eco3,$(CONFIG)),eco3-sources)
	signoff run signoff/$(CONFIG).toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) \
	  --out build/ci/function_$(CONFIG)

# Mutants and coverage run on the first and the last configuration only, to keep CI within its time. Releases 1.2
# and 1.3 get the lock, design and bench checks. The two halves run side by side, and the reset race simulation
# follows in the second, because it reads the 1.3 and 1.4 copies that its sources targets rewrite.
.PHONY: function-first function-last
function-all:
	$(MAKE) -j 2 function-first function-last

function-first:
	$(MAKE) CONFIG=cfar function
	$(MAKE) CONFIG=cfar_eco1 function FUNCTION_CHECKS=lock,design,bench

function-last:
	$(MAKE) CONFIG=cfar_eco3 function
	$(MAKE) CONFIG=cfar_eco2 function FUNCTION_CHECKS=lock,design,bench
	$(MAKE) reset-race

ifeq ($(CONFIG),cfar_eco2)
model-test: eco2-sources
	$(PYTHON) $(ECO2_SOURCES)/model/cfar_model.py --self-test
else ifeq ($(CONFIG),cfar_eco3)
model-test: eco3-sources
	$(PYTHON) $(ECO3_SOURCES)/model/cfar_model.py --self-test
else
model-test:
	$(PYTHON) model/cfar_model.py --self-test
endif

ifeq ($(CONFIG),cfar_eco1)
reset-x: eco1-sources
	$(ECO1)/src/tests/reset_x/run.sh $(ECO1)/src/rtl
else ifeq ($(CONFIG),cfar_eco2)
reset-x: eco2-sources
	$(ECO2)/src/tests/reset_x/run.sh $(ECO2)/src/rtl
else ifeq ($(CONFIG),cfar_eco3)
reset-x: eco3-sources
	$(ECO3)/src/tests/reset_x/run.sh $(ECO3)/src/rtl
else
reset-x:
	tests/reset_x/run.sh
endif

# The reset race simulation (tests/reset_race) lets a reset pin fall inside the setup window of the other clock's
# edge. It must pass on the release 1.4 copy and fail on real trials of the release 1.3 copy, which shows the race.
.PHONY: reset-race
reset-race: eco2-sources eco3-sources
	mkdir -p build/reset_race
	tests/reset_race/run.sh $(ECO3_SOURCES) build/reset_race/release_1_4 | tee build/reset_race/release_1_4.log | tail -n 1
	tests/reset_race/run.sh $(ECO2_SOURCES) build/reset_race/release_1_3 > build/reset_race/release_1_3.log 2>&1 || true; \
	tail -n 1 build/reset_race/release_1_3.log; \
	grep -Eq '^RESET_RACE FAIL: .*failed [1-9][0-9]* of' build/reset_race/release_1_3.log || \
	  { echo "RESET_RACE FAIL: the release 1.3 copy failed no trial, so the race was not shown"; exit 1; }

# Sign-off's equivalence check leaves one register of release 1.4 undecided (signoff/pending). This proof of its
# next state, with a control that must differ, stands in for that item.
.PHONY: equiv-point
equiv-point: views
	tests/equiv_point/run.sh $(BUILD)/synth.v $(VIEWS)/cfar.v $(BUILD)/equiv_point \
	  'ahb_regs.command_guard_rows[2]' 'ahb_regs.command_guard_rows[1]'

check-placed: place
	CFAR_DATABASE=$(BUILD)/placed.odb $(OPENROAD) flow/check_placed.tcl

early: place
	signoff run signoff/cfar.toml --early $(BUILD)/placed.odb -j $(SIGNOFF_CORES) --out build/ci/early

picture: place
	openroad -python -no_init -exit flow/picture.py $(BUILD)/placed.odb runs/placed.png

# The sign-off function checks of the four configurations in two halves, and the flow, side by side: 6, 6 and 8
# threads on 15 cores.
ci:
	$(MAKE) -j 2 function-all flow-checks
	$(MAKE) model-test reset-x
	$(MAKE) CONFIG=cfar_eco1 reset-x
	$(MAKE) CONFIG=cfar_eco2 model-test reset-x
	$(MAKE) CONFIG=cfar_eco3 model-test reset-x

.PHONY: flow-checks
flow-checks: place
	$(MAKE) check-placed early check-floorplan

# HAND-OFF VIEWS
# Each Liberty view is written in a session with only its corner loaded. The SDC of each mode that the sign-off
# configuration defines is written with every corner that sign-off times.
VIEWS := $(BUILD)/views
VIEW_MODES = $(shell $(PYTHON) -c 'import tomllib; print(" ".join(mode["name"] for mode in tomllib.load(open("signoff/$(CONFIG).toml", "rb"))["mode"]))')
VIEW_CORNERS := SS TT FF
KIT_SEQUENTIAL := $(foreach vt,LVT RVT SLVT,$(foreach corner,$(VIEW_CORNERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
.PHONY: views

# OpenSTA disables a clock gate's rising arc when the condition on its falling arc is held at 1, as scan_en holds it
# in shift mode, and every gated register then goes unclocked. The hold ECO, the SDC writer and the readback read
# copies of the sequential libraries without that condition, and the copy fails if the condition is not found.
KIT_COPY = mkdir -p $(BUILD)/kit && \
  for library in $(KIT_SEQUENTIAL); do \
    sed '/when : "(ENA) + (!ENA \* SE)";/d' $$library > $(BUILD)/kit/$$(basename $$library); \
    ! cmp -s $$library $(BUILD)/kit/$$(basename $$library) || { echo "no clock-gate condition in $$library"; exit 1; }; \
  done

views: handoff gds
	$(call stage,views,$(BUILD)/handoff.odb flow/views.tcl flow/platform.tcl,$(VIEWS)/cfar.spef, \
	  CFAR_STAGE_INPUT=handoff.odb $(BACKEND_OPENROAD) flow/views.tcl)
	$(call stage,view_sdc,$(VIEWS)/cfar.spef flow/view_sdc.tcl $(wildcard constraints/*.sdc) $(KIT_SEQUENTIAL),$(BUILD)/view_liberty.sdc, \
	  $(KIT_COPY) && \
	  for mode in $(VIEW_MODES); do \
	    CFAR_VIEW_MODE=$$mode CFAR_VIEW_CORNERS="$(VIEW_CORNERS)" CFAR_STAGE_INPUT=handoff.odb $(BACKEND_OPENROAD) flow/view_sdc.tcl || exit 1; \
	  done)
	$(call stage,view_liberty_ss,$(VIEWS)/cfar.spef flow/view_liberty.tcl flow/corner_liberty.tcl $(BUILD)/view_liberty.sdc,$(VIEWS)/cfar_SS.lib, \
	  CFAR_VIEW_CORNER=SS CFAR_STAGE_INPUT=handoff.odb $(BACKEND_OPENROAD) flow/view_liberty.tcl)
	$(call stage,view_liberty_ff,$(VIEWS)/cfar.spef flow/view_liberty.tcl flow/corner_liberty.tcl $(BUILD)/view_liberty.sdc,$(VIEWS)/cfar_FF.lib, \
	  CFAR_VIEW_CORNER=FF CFAR_STAGE_INPUT=handoff.odb $(BACKEND_OPENROAD) flow/view_liberty.tcl)
	ln -f $(BUILD)/handoff.odb $(VIEWS)/cfar.odb
	ln -f $(BUILD)/final.gds $(VIEWS)/cfar.gds

# OWN CHECKS ON THE LAYOUT
.PHONY: check-fanout scan-shift metrics stage-slack readback flat-timing signoff

# The ECO keeps release 1.1's register cloning and floorplan, so those are judged on the 1.1 build, and its chain
# table is traced from its own database.
ifneq ($(filter cfar_eco1 cfar_eco2 cfar_eco3,$(CONFIG)),)
FANOUT_DATABASES := build/cfar/cloned.odb $(BUILD)/handoff.odb
CHAIN_TABLE := $(BUILD)/scan_chains.tsv
else
FANOUT_DATABASES := $(BUILD)/cloned.odb $(BUILD)/handoff.odb
CHAIN_TABLE := $(BUILD)/cloned_chains.tsv
endif

check-fanout: handoff
	for database in $(FANOUT_DATABASES); do \
	  CFAR_DATABASE=$$database $(OPENROAD) tests/fanout/check_fanout.tcl || exit 1; \
	done

scan-shift: handoff
	tests/scan_shift/run.sh $(BUILD)/handoff.odb $(CHAIN_TABLE) $(BUILD)/scan_shift

metrics: handoff
	openroad -python -no_init -exit tests/metrics/check_metrics.py build/cfar/scan_swap.odb --floorplan
	openroad -python -no_init -exit tests/metrics/check_metrics.py $(BUILD)/handoff.odb

# Releases 1.3 and 1.4 use the patched stage table, which puts the spare flop of DONE_OVERRUN into the hclk register
# stage.
ifeq ($(CONFIG),cfar_eco2)
stage-slack: handoff eco2-sources
	CFAR_DATABASE=$(BUILD)/handoff.odb CFAR_SPEF=$(BUILD)/handoff.spef $(OPENROAD) $(ECO2_SOURCES)/tests/stage_slack/stage_slack.tcl
else ifeq ($(CONFIG),cfar_eco3)
stage-slack: handoff eco3-sources
	CFAR_DATABASE=$(BUILD)/handoff.odb CFAR_SPEF=$(BUILD)/handoff.spef $(OPENROAD) $(ECO3_SOURCES)/tests/stage_slack/stage_slack.tcl
else
stage-slack: handoff
	CFAR_DATABASE=$(BUILD)/handoff.odb CFAR_SPEF=$(BUILD)/handoff.spef $(OPENROAD) tests/stage_slack/stage_slack.tcl
endif

# The hand-off SDC of each mode, read in a fresh sta session a corner with the hand-off netlist and SPEF, against
# the sign-off run's worst slack
SIGNOFF_OUT := build/signoff/$(CONFIG)

readback: views
	@test -n "$(VIEW_MODES)" || { echo "READBACK: no modes read from signoff/$(CONFIG).toml"; exit 1; }
	@failed=0; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(LOGS)/readback_$${mode}_$$corner.log; \
	    CFAR_READBACK_MODE=$$mode CFAR_READBACK_CORNER=$$corner CFAR_MAIN_MODE=$(firstword $(VIEW_MODES)) \
	      CFAR_SIGNOFF_OUT=$(SIGNOFF_OUT) taskset -c $(BACKEND_CPUS) sta -no_init -no_splash -threads $(NUM_CORES) \
	      -exit tests/views/readback.tcl > $$log 2>&1 || failed=1; \
	    grep '^READBACK' $$log || { echo "READBACK $$mode $$corner: no result, see $$log"; failed=1; }; \
	  done; \
	done; \
	test $$failed = 0

# The hand-off netlist and SPEF under a top with a register on every port, timed flat at SS and FF in each mode beside
# the block alone. FLAT_SDC_DIR points the check at other SDC files, FLAT_TOP_FLAGS passes options to the top's
# generator (--clock-driver CELL).
FLAT := $(BUILD)/flat
FLAT_SDC_DIR ?= $(VIEWS)
FLAT_TOP_FLAGS ?=

flat-timing: views
	@test -n "$(VIEW_MODES)" || { echo "FLAT FAIL: no modes read from signoff/$(CONFIG).toml"; exit 1; }
	@mkdir -p $(FLAT) $(LOGS)
	$(PYTHON) tests/flat/top_netlist.py $(VIEWS)/cfar.v $(FLAT_SDC_DIR)/cfar_$(firstword $(VIEW_MODES)).sdc \
	  $(FLAT)/cfar_top.v --spef $(VIEWS)/cfar.spef $(FLAT)/cfar_top.spef $(FLAT_TOP_FLAGS)
	@failed=0; \
	for mode in $(VIEW_MODES); do \
	  for corner in SS FF; do \
	    rm -f $(FLAT)/block_$${mode}_$$corner.tsv; \
	    for view in block flat; do \
	      log=$(LOGS)/flat_$${view}_$${mode}_$$corner.log; \
	      CFAR_FLAT_VIEW=$$view CFAR_FLAT_MODE=$$mode CFAR_FLAT_CORNER=$$corner CFAR_VIEWS=$(VIEWS) \
	        CFAR_FLAT_SDC=$(FLAT_SDC_DIR)/cfar_$$mode.sdc CFAR_KIT=$(BUILD)/kit CFAR_FLAT_DIR=$(FLAT) \
	        taskset -c $(BACKEND_CPUS) sta -no_init -no_splash -threads $(NUM_CORES) -exit tests/flat/flat_timing.tcl \
	        > $$log 2>&1 || failed=1; \
	      if [ $$view = flat ]; then sed -n '/^Flat timing/,/^worst internal hold, flat/p' $$log; fi; \
	      grep '^FLAT' $$log || { echo "FLAT FAIL $$mode $$corner ($$view): no result, see $$log"; failed=1; }; \
	    done; \
	  done; \
	done; \
	if [ $$failed = 0 ]; then echo "FLAT PASS: no internal hold below zero in the flat run"; \
	else echo "FLAT FAIL: see the lines above and $(LOGS)/flat_*.log"; exit 1; fi

# Everything from a clean checkout to GDS, then the sign-off command and our own checks, for release 1.1 and the
# three ECOs on it. Each own check runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-fanout scan-shift metrics stage-slack reset-x readback flat-timing port-slack

# make signoff runs the four configurations' stages, sign-off runs and own checks side by side as flow/signoff.sh
# schedules them; its log is build/schedule/schedule.log. make signoff-config does one configuration alone.
.PHONY: signoff-config signoff-command
signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" BACKEND_CPUS=$(BACKEND_CPUS) SIDE_CPUS=$(SIDE_CPUS) flow/signoff.sh

SIDE_CPUS ?= 8-14

signoff-command: gds views $(if $(filter cfar_eco1,$(CONFIG)),eco1-sources) $(if $(filter cfar_eco2,$(CONFIG)),eco2-sources) $(if $(filter cfar_eco3,$(CONFIG)),eco3-sources)
	signoff run signoff/$(CONFIG).toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

signoff-config: gds views $(if $(filter cfar_eco1,$(CONFIG)),eco1-sources) $(if $(filter cfar_eco2,$(CONFIG)),eco2-sources) $(if $(filter cfar_eco3,$(CONFIG)),eco3-sources)
	rm -f $(BUILD)/signoff.failed
	signoff run signoff/$(CONFIG).toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || touch $(BUILD)/signoff.failed
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || { echo "$$check FAILED"; touch $(BUILD)/signoff.failed; }; \
	done
	! test -e $(BUILD)/signoff.failed || { rm -f $(BUILD)/signoff.failed; echo "$(CONFIG): FAIL"; exit 1; }
	@echo "$(CONFIG): PASS"

# INTEGRATION FIGURES
# These read the hand-off database, its SPEF and the sign-off output as they stand and never start a stage, so they
# can be run on a database that was built elsewhere. They are not part of make signoff.
.PHONY: clock-report port-slack eco2-paths eco3-paths

clock-report:
	for corner in SS FF; do \
	  CFAR_DATABASE=$(BUILD)/handoff.odb CFAR_SPEF=$(BUILD)/handoff.spef CFAR_CTS_LOG=build/cfar/logs/cts.log CFAR_CORNER=$$corner \
	    $(OPENROAD) tests/clocks/clock_report.tcl || exit 1; \
	done

port-slack:
	for corner in SS FF; do \
	  CFAR_DATABASE=$(BUILD)/handoff.odb CFAR_SPEF=$(BUILD)/handoff.spef CFAR_SIGNOFF=$(SIGNOFF_OUT) CFAR_CORNER=$$corner \
	    $(OPENROAD) tests/ports/port_slack.tcl || exit 1; \
	done

# Setup and hold of the release 1.3 overrun register's paths and scan hops, in both modes at SS and FF, and the
# arrivals on the hclk leaf that it joined, in release 1.2 and 1.3
eco2-paths:
	for mode in func shift; do \
	  for corner in SS FF; do \
	    CFAR_DATABASE=build/cfar_eco2/handoff.odb CFAR_SPEF=build/cfar_eco2/handoff.spef CFAR_CORNER=$$corner \
	      CFAR_MODE=$$mode CFAR_KIT=build/cfar_eco2/kit $(OPENROAD) tests/sta/eco2_paths.tcl || exit 1; \
	  done; \
	done
	for build in build/cfar_eco1 build/cfar_eco2; do \
	  for corner in SS FF; do \
	    CFAR_DATABASE=$$build/handoff.odb CFAR_SPEF=$$build/handoff.spef CFAR_CORNER=$$corner \
	      CFAR_LEAF=clknet_2_0__leaf_hclk_regs $(OPENROAD) tests/clocks/leaf_skew.tcl || exit 1; \
	  done; \
	done

# Setup and hold in func mode at SS and FF of the paths that release 1.4 rewired: the reset pins into the views'
# first flops, the views' own paths, the held set's gate enable and the command type's next state
eco3-paths:
	for corner in SS FF; do \
	  CFAR_DATABASE=build/cfar_eco3/handoff.odb CFAR_SPEF=build/cfar_eco3/handoff.spef CFAR_CORNER=$$corner \
	    $(OPENROAD) tests/sta/eco3_paths.tcl || exit 1; \
	done

# ECO 1 SOURCES
# A copy is made afresh in a folder of its own and takes the place of the old one only where they differ, so a run
# that reads the old copy beside it is not disturbed.
swap_sources = if diff -r -q $(1) $(1).new > /dev/null 2>&1; then rm -rf $(1).new; else rm -rf $(1) && mv $(1).new $(1); fi

# Release 1.2 builds from a copy of the frozen sources with the patches of eco/eco1 applied. The copy is made
# afresh each time, so a patch that no longer applies, or a file that it cannot find, stops the target.
ECO1 := build/cfar_eco1
ECO1_SOURCES := $(ECO1)/src
ECO1_PATCHES := rtl.patch bench.patch reset_x.patch
ECO1_JSON := designs/cfar_eco1.json
ECO1_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_JSON)"))["files"]))')
ECO1_ORFS := $(abspath $(ECO1))/orfs
ECO1_NETLIST := $(ECO1_ORFS)/results/asap7/cfar/base/1_2_yosys.v

.PHONY: eco1-sources eco1-synth

eco1-sources:
	rm -rf $(ECO1_SOURCES).new
	mkdir -p $(ECO1_SOURCES).new/tests
	cp -r rtl tb sim $(ECO1_SOURCES).new/
	cp -r tests/reset_x $(ECO1_SOURCES).new/tests/
	cp eco/eco1/cfar_revision.v $(ECO1_SOURCES).new/rtl/
	for patch in $(ECO1_PATCHES); do \
	  test -f eco/eco1/$$patch || { echo "eco1-sources: eco/eco1/$$patch is missing"; exit 1; }; \
	done
	for patch in eco/eco1/*.patch; do \
	  patch -d $(ECO1_SOURCES).new -p1 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch || { echo "eco1-sources: $$patch failed"; exit 1; }; \
	done
	$(call swap_sources,$(ECO1_SOURCES))

# The same synthesis as the synth target, on the patched copy and in a work area of its own
eco1-synth: eco1-sources
	$(call patched_synth,ECO1)

# Copies for the releases that patch the model and the stage table as well. Arguments: the copy's folder, the
# patches that must exist, and the patch folders, whose patches are applied in this order.
patched_sources = rm -rf $(1).new && \
  mkdir -p $(1).new/tests $(1).new/flow && \
  cp -r rtl tb sim model constraints $(1).new/ && \
  cp -r tests/reset_x tests/stage_slack $(1).new/tests/ && \
  cp flow/platform.tcl $(1).new/flow/ && \
  cp eco/eco1/cfar_revision.v $(1).new/rtl/ && \
  for patch in $(2); do \
    test -f $$patch || { echo "$@: $$patch is missing"; exit 1; }; \
  done && \
  for patch in $(addsuffix /*.patch,$(3)); do \
    patch -d $(1).new -p1 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch || { echo "$@: $$patch failed"; exit 1; }; \
  done && \
  $(call swap_sources,$(1))

# The same synthesis as the synth target, on such a copy and in a work area of its own. Argument: the prefix of
# the release's variables (ECO1, ECO2, ECO3).
patched_synth = $(call stage_in,synth,$($(1)_RTL) flow/config.mk $(CONSTRAINTS),$($(1))/synth.v, \
  rm -rf $($(1)_ORFS) && \
  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) DESIGN_JSON=$(abspath $($(1)_JSON)) \
    WORK_HOME=$($(1)_ORFS) "DONT_USE_CELLS=$(DONT_USE_CELLS)" $($(1)_NETLIST) && \
  cp $($(1)_NETLIST) $($(1))/synth.v && \
  cp $($(1)_ORFS)/reports/asap7/cfar/base/synth_stat.txt $($(1))/synth_stat.txt,$($(1)))

# ECO 2 SOURCES
# Release 1.3 builds from a copy with the patches of eco/eco1 and then those of eco/eco2 applied, made afresh each
# time like the release 1.2 copy. The model and the stage table are copied too, since this ECO patches them, and
# the stage table's constraints and platform script beside it.
ECO2 := build/cfar_eco2
ECO2_SOURCES := $(ECO2)/src
ECO2_PATCHES := rtl.patch bench.patch model.patch reset_x.patch stage_slack.patch
ECO2_JSON := designs/cfar_eco2.json
ECO2_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_JSON)"))["files"]))')
ECO2_ORFS := $(abspath $(ECO2))/orfs
ECO2_NETLIST := $(ECO2_ORFS)/results/asap7/cfar/base/1_2_yosys.v

.PHONY: eco2-sources eco2-synth

eco2-sources:
	$(call patched_sources,$(ECO2_SOURCES),$(addprefix eco/eco1/,$(ECO1_PATCHES)) $(addprefix eco/eco2/,$(ECO2_PATCHES)),eco/eco1 eco/eco2)

eco2-synth: eco2-sources
	$(call patched_synth,ECO2)

# ECO 3 SOURCES
# Release 1.4 builds from a copy with the patches of eco/eco1, eco/eco2 and eco/eco3 applied in that order, made
# afresh each time like the release 1.3 copy.
ECO3 := build/cfar_eco3
ECO3_SOURCES := $(ECO3)/src
ECO3_PATCHES := rtl.patch bench.patch reset_x.patch
ECO3_JSON := designs/cfar_eco3.json
ECO3_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO3_JSON)"))["files"]))')
ECO3_ORFS := $(abspath $(ECO3))/orfs
ECO3_NETLIST := $(ECO3_ORFS)/results/asap7/cfar/base/1_2_yosys.v

.PHONY: eco3-sources eco3-synth

eco3-sources:
	$(call patched_sources,$(ECO3_SOURCES),$(addprefix eco/eco1/,$(ECO1_PATCHES)) $(addprefix eco/eco2/,$(ECO2_PATCHES)) \
	  $(addprefix eco/eco3/,$(ECO3_PATCHES)),eco/eco1 eco/eco2 eco/eco3)

eco3-synth: eco3-sources
	$(call patched_synth,ECO3)
